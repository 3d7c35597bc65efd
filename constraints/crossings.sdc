# Crossings between core_clk, utmi_clk and jtag_tck, which are asynchronous to each other in every mode
#
# Each pair of clocks is bounded by the needs of its most demanding crossing, with clock latency left out, and hold
# is not checked across it. A core period is read from the mode's own core_clk, which runs at 40 ns in scan mode.

set core_clock_period [get_property [get_clocks core_clk] period]

# Core to PHY domain. The Gray pointers from core_clk can step every core cycle, so each bit must land within one
# core period for the synchronized pointer to read as one of two neighbouring values.
set_max_delay $core_clock_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks utmi_clk]

# PHY to core domain. The flush handshake times its waits in core cycles, so its acknowledge and need levels must
# reach their synchronizers within one core period. FIFO words and Gray pointers from utmi_clk have longer.
set_max_delay $core_clock_period -ignore_clock_latency -from [get_clocks utmi_clk] -to [get_clocks core_clk]

# Core to TAP, the boundary register's samples of core outputs and of the core_clk pin. A sample needs only what
# EXTEST gives a pin: 70 ns, the TCK period less the 30 ns JTAG budget.
set_max_delay 70.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]

# MBIST status into TCK. The fail flags are final two core cycles before done rises, so the status bits must differ
# in delay by less than two core periods.
set bist_status [get_nets {u_core.u_bist.u_march.done u_core.u_bist.u_march.running u_core.u_bist.u_march.fail*}]
set_max_delay [expr {2 * $core_clock_period}] -ignore_clock_latency -through $bist_status -to [get_clocks jtag_tck]

# TAP to core, MBIST_CONTROL. The sequencer takes the start one core cycle late, so the group mask must reach its
# synchronizers within one core period of the start bit.
set_max_delay $core_clock_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]

# PHY to TAP, the boundary register's samples of PHY outputs and of the utmi_clk pin, as for the core
set_max_delay 70.0 -ignore_clock_latency -from [get_clocks utmi_clk] -to [get_clocks jtag_tck]

# TAP to PHY domain. No register path crosses here, only pins that the TAP mode times against TCK and bounds as
# inputs. A level into a PHY synchronizer would get one PHY period.
set_max_delay 33.333 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks utmi_clk]

# No hold between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {utmi_clk jtag_tck}]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks utmi_clk] -to [get_clocks {core_clk jtag_tck}]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks {core_clk utmi_clk}]
