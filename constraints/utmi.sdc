# UTMI+ port against utmi_clk at the pins, in the func and mbist modes

set utmi_inputs [get_ports {utmi_data[*] utmi_txready utmi_rxactive utmi_rxvalid utmi_rxvalidh utmi_rxerror
  utmi_linestate[*]}]
set utmi_outputs [get_ports {utmi_data[*] utmi_txvalid utmi_txvalidh utmi_opmode[*] utmi_xcvrselect[*]
  utmi_termselect utmi_suspend_n utmi_reset}]
set_input_delay -clock utmi_clk -max 14.0 $utmi_inputs
set_input_delay -clock utmi_clk -min 2.0 $utmi_inputs
set_output_delay -clock utmi_clk -max 15.0 $utmi_outputs
set_output_delay -clock utmi_clk -min 0.0 $utmi_outputs

# Line state is also sampled on core_clk through synchronizers, because the PHY may stop utmi_clk in suspend,
# and utmi_data[7:0] reach the scan inputs of the chain heads, which take them only in scan mode. The monitor
# waits 16 core cycles for a line state to settle, so these wires need only the budget of a utmi_clk register
# behind the same pads: one PHY period, the 14 ns input delay included.
set_max_delay 33.333 -ignore_clock_latency -from $utmi_inputs -to [get_clocks core_clk]

# utmi_suspend_n and utmi_reset are levels from core_clk registers, which the PHY takes with its clock stopped.
# They get the budget of any UTMI output: one PHY period, the 15 ns output delay included.
set_max_delay 33.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports {utmi_suspend_n utmi_reset}]

# The boundary register samples the pads on TCK (SAMPLE) while the PHY runs. The sample is asynchronous and needs
# only what EXTEST gives the same pads, 70 ns (the TCK period less the 30 ns JTAG budget), after the 14 ns input delay.
set_max_delay 84.0 -ignore_clock_latency -from $utmi_inputs -to [get_clocks jtag_tck]
