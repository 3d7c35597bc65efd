# Scan mode: every scan register on core_clk at 25 MHz, in shift and in capture.
# Scan enable stays free, so that shift paths and capture paths, those between the core and UTMI trees
# included, are both timed and get their hold repaired.

# Core clock, which also reaches the PHY domain through the test clock multiplexer
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# PHY clock on its pad
create_clock -name utmi_clk -period 33.333 [get_ports utmi_clk]

# Test clock
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/board.sdc

# SCAN_MODE in the TAP holds test mode, which muxes the scan pads, the PHY domain clock and every reset
set_case_analysis 1 [get_pins -of_objects [get_nets u_core.u_tap.test_mode] -filter "direction == output"]

# Test mode also turns the eMMC capture registers from the returned clock to core_clk at their clock multiplexer, so
# they shift and capture on core_clk like every other scan register. The emmc_clk pin is a scan register's output
# here and returns no clock.

# SCAN_MODE is a private instruction of its own, so EXTEST and CLAMP are off and the pads follow the scan multiplexer
set_case_analysis 0 [get_pins -of_objects [get_nets u_core.u_tap.extest] -filter "direction == output"]
# CLAMP selects the same pad multiplexers as EXTEST
set_case_analysis 0 [get_pins -of_objects [get_nets u_core.u_tap.clamp] -filter "direction == output"]

source constraints/crossings.sdc

# Scan pads and every other pad against the core clock pad
set shift_inputs [get_ports {scan_en core_rst_n jtag_trst_n strap_* emmc_cmd emmc_dat[*] utmi_data[*] utmi_txready
  utmi_rxactive utmi_rxvalid utmi_rxvalidh utmi_rxerror utmi_linestate[*]}]
set shift_outputs [get_ports {emmc_rst_n emmc_clk emmc_cmd emmc_dat[*] utmi_data[*] utmi_txvalid utmi_txvalidh
  utmi_opmode[*] utmi_xcvrselect[*] utmi_termselect utmi_suspend_n utmi_reset}]
set_input_delay -clock core_clk -max 12.0 $shift_inputs
set_input_delay -clock core_clk -min 0.0 $shift_inputs
set_output_delay -clock core_clk -max 12.0 $shift_outputs
set_output_delay -clock core_clk -min 0.0 $shift_outputs

# The boundary register samples the pads on TCK, and TRST releases the TAP. SCAN_MODE selects the bypass register,
# so no sample is taken in this mode, and these paths need only what EXTEST gives them: 70 ns (the TCK period less
# the 30 ns JTAG budget) after the 12 ns input delay.
set_max_delay 82.0 -ignore_clock_latency -from $shift_inputs -to [get_clocks jtag_tck]

source constraints/jtag.sdc
