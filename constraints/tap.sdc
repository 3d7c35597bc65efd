# TAP mode: the boundary register drives and samples the pads (EXTEST, CLAMP)

# Test clock
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]

# Core clock, 125 MHz unless core_period is set before this file is read
if {![info exists ::core_period]} {
  set ::core_period 8.0
}
create_clock -name core_clk -period $::core_period [get_ports core_clk]

# PHY clock
create_clock -name utmi_clk -period 33.333 [get_ports utmi_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/board.sdc

# Scan stays off under the boundary instructions
set_case_analysis 0 [get_ports scan_en]
# The scan input behind a falling-edge eMMC flop has half a core cycle. Scan enable is held at 0 here, so no flop
# takes its scan input in this mode.
set_false_path -from [get_cells {u_core.u_emmc.falling_*}] -to [get_pins */SCD]
# The TAP leaves test mode off under EXTEST and CLAMP
set_case_analysis 0 [get_pins -of_objects [get_nets u_core.u_tap.test_mode] -filter "direction == output"]
# EXTEST holds the update stage of the boundary register on every output pad. CLAMP selects the same
# multiplexers, so the one case covers both instructions and the functional paths to the pads are left out.
set_case_analysis 1 [get_pins -of_objects [get_nets u_core.u_tap.extest] -filter "direction == output"]

# EXTEST and CLAMP also turn the eMMC capture registers from the returned clock to core_clk at their clock
# multiplexer, because the emmc_clk pin now follows the boundary register and returns no clock. They run on core_clk
# with the rest of the functional logic.

source constraints/crossings.sdc

# Under EXTEST and CLAMP the eMMC capture registers take core_clk through their multiplexer, the falling-edge ones half
# a cycle ahead of the eMMC host's registers. They capture the boundary register's own drive, which the host never
# uses: nothing held behind the pads is used until the TAP leaves EXTEST or CLAMP and the chip is reset.
set_false_path -from [get_cells {u_core.u_emmc.falling_capture_*}] -to [get_clocks core_clk]

# Every pad against TCK at the pins
set tap_inputs [get_ports {core_rst_n jtag_trst_n strap_* emmc_cmd emmc_dat[*] utmi_data[*] utmi_txready
  utmi_rxactive utmi_rxvalid utmi_rxvalidh utmi_rxerror utmi_linestate[*]}]
set tap_outputs [get_ports {emmc_rst_n emmc_clk emmc_cmd emmc_dat[*] utmi_data[*] utmi_txvalid utmi_txvalidh
  utmi_opmode[*] utmi_xcvrselect[*] utmi_termselect utmi_suspend_n utmi_reset}]
set_input_delay -clock jtag_tck -max 30.0 $tap_inputs
set_input_delay -clock jtag_tck -min 0.0 $tap_inputs
set_output_delay -clock jtag_tck -max 30.0 $tap_outputs
set_output_delay -clock jtag_tck -min 0.0 $tap_outputs

# The functional registers behind the input pads keep running on their own clocks, and nothing they take is used
# before the TAP leaves EXTEST or CLAMP and the chip is reset. A pin changes once a TCK cycle here, so each wire is
# held to that cycle: the 30 ns input delay and the 70 ns that the boundary register's own capture has.
set_max_delay 100.0 -ignore_clock_latency -from $tap_inputs -to [get_clocks {core_clk utmi_clk}]

source constraints/jtag.sdc
