# Returned eMMC clock for the chip's timing model, read after func.sdc

# The model relates every check to a clock port, and the timer traces no clock out through the emmc_clk pad and
# back in at the same pin. For the model alone the returned clock is therefore derived from core_clk and left ideal,
# with a latency of the forward path to the emmc_clk pin plus the return path to the capture registers. The model
# script measures both on the propagated clocks of func.sdc, the return path from the pin's real edge, and sets them
# in ::emmc_return_latency, indexed by edge and by min or max.
create_generated_clock -name emmc_clk_return -source [get_ports core_clk] -master_clock core_clk -divide_by 4 \
  [get_pins u_pads.u_pad_e09_emmc_clk/pad]
foreach edge {rise fall} {
  foreach delay {min max} {
    set_clock_latency -$edge -$delay $::emmc_return_latency($edge,$delay) [get_clocks emmc_clk_return]
  }
}
