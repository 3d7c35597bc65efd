# Memory BIST mode: March C- at the functional core clock

# Core clock, 125 MHz unless core_period is set before this file is read
if {![info exists ::core_period]} {
  set ::core_period 8.0
}
create_clock -name core_clk -period $::core_period [get_ports core_clk]

# Forwarded eMMC clock, toggled by a core_clk register every second cycle
create_generated_clock -name emmc_clk -source [get_ports core_clk] -divide_by 4 [get_ports emmc_clk]

# Returned eMMC clock, which clocks the eMMC input captures. It is created on the emmc_clk pad's own pin, where the
# clock turns back into the chip, because the timer follows no clock out through a pad and back in at the same pin.
# Its edges are the pin's edges, the reference of the eMMC input delays, and once the tree is built each has the slew
# with which the pad drives the pin (returned_edge.sdc, after the board load). The capture registers' clock
# multiplexer passes it while test mode, EXTEST and CLAMP are off, as below.
create_generated_clock -name emmc_clk_return -source [get_ports emmc_clk] -master_clock emmc_clk -divide_by 1 \
  [get_pins u_pads.u_pad_e09_emmc_clk/pad]

# PHY clock
create_clock -name utmi_clk -period 33.333 [get_ports utmi_clk]

# Test clock
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/board.sdc
source constraints/returned_edge.sdc

# Scan stays off while the memories run their test
set_case_analysis 0 [get_ports scan_en]
# The scan input behind a falling-edge eMMC flop has half a core cycle. Scan enable is held at 0 here, so no flop
# takes its scan input in this mode.
set_false_path -from [get_cells {u_core.u_emmc.falling_*}] -to [get_pins */SCD]
# The TAP leaves test mode off under MBIST_CONTROL
set_case_analysis 0 [get_pins -of_objects [get_nets u_core.u_tap.test_mode] -filter "direction == output"]
# MBIST_CONTROL holds the BIST port of every SRAM enabled
set_case_analysis 1 [get_pins -of_objects [get_nets u_core.u_bist.u_march.bist_en] -filter "direction == output"]

# EXTEST and CLAMP are loaded only through the TAP, never in this mode, so every output pad
# takes its functional value. Left free, the update-stage selects would time as TCK paths to every pad.
set_case_analysis 0 [get_pins -of_objects [get_nets u_core.u_tap.extest] -filter "direction == output"]
# CLAMP selects the same pad multiplexers as EXTEST
set_case_analysis 0 [get_pins -of_objects [get_nets u_core.u_tap.clamp] -filter "direction == output"]

source constraints/crossings.sdc

source constraints/utmi.sdc
source constraints/emmc.sdc
source constraints/jtag.sdc
source constraints/asynchronous.sdc
