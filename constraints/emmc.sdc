# eMMC port at the emmc_clk pin, in the func and mbist modes

# Outputs against the forwarded clock, data on both edges
set_output_delay -clock emmc_clk -max 7.0 [get_ports {emmc_dat[*]}]
set_output_delay -clock emmc_clk -min 0.0 [get_ports {emmc_dat[*]}]
set_output_delay -clock emmc_clk -clock_fall -add_delay -max 7.0 [get_ports {emmc_dat[*]}]
set_output_delay -clock emmc_clk -clock_fall -add_delay -min 0.0 [get_ports {emmc_dat[*]}]

# Command and device reset on the rising edge
set_output_delay -clock emmc_clk -max 7.0 [get_ports {emmc_cmd emmc_rst_n}]
set_output_delay -clock emmc_clk -min 0.0 [get_ports {emmc_cmd emmc_rst_n}]

# The output registers launch on the falling core_clk edge half a core cycle after an emmc_clk edge, and only there
# (a testbench assertion proves it), so setup runs 12 ns from that launch to the next emmc_clk edge. Left alone, the
# timer would take the falling edge 4 ns ahead of the capturing edge.
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_ports {emmc_dat[*] emmc_cmd emmc_rst_n}]
# Hold of the same launch is checked against the emmc_clk edge 4 ns before it, which the setup multicycle moved on
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_ports {emmc_dat[*] emmc_cmd emmc_rst_n}]

# Inputs against the returned clock, which has the pin's edges: data on both edges, command on the rising edge. The
# rising-edge capture takes the falling edge's bit in DDR and the rising edge's bit otherwise, and the falling-edge
# capture takes the rising edge's bit, so every pair of edges is timed; each pair that carries no bit has more room
# than the one that does.
set_input_delay -clock emmc_clk_return -max 7.0 [get_ports {emmc_dat[*]}]
set_input_delay -clock emmc_clk_return -min 0.0 [get_ports {emmc_dat[*]}]
set_input_delay -clock emmc_clk_return -clock_fall -add_delay -max 7.0 [get_ports {emmc_dat[*]}]
set_input_delay -clock emmc_clk_return -clock_fall -add_delay -min 0.0 [get_ports {emmc_dat[*]}]
set_input_delay -clock emmc_clk_return -max 7.0 [get_ports emmc_cmd]
set_input_delay -clock emmc_clk_return -min 0.0 [get_ports emmc_cmd]

# Transfer into core_clk. A capture is taken into core_clk two core cycles, 16 ns, after the core edge that made its
# emmc_clk edge, and only then (a testbench assertion proves it). The timer cannot trace the returned edge's lateness
# through the pad, so the path from the capture register is bounded by what the 16 ns leave at the slow corner: the
# divider and the pad out (4.9 ns), then from the pin's real edge the pad in, clock multiplexer, falling-edge inverter
# and capture clock tree (3.8 ns, make returned-clock), 0.6 ns of skew and the uncertainty, 9.6 ns in all. That
# leaves 6.4 ns, rounded down to 6 ns.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks emmc_clk_return] -to [get_clocks core_clk]
# The capture holds its bit for 32 ns, until the same returned edge comes again, long after the transfer
set_false_path -hold -from [get_clocks emmc_clk_return] -to [get_clocks core_clk]

# Scan chains reach the capture registers from a UTMI data pad at a chain head, and leave them for the PHY domain
# through a lock-up latch. Neither carries functional data, and each gets the bound of the UTMI pads' other loads,
# one PHY period.
set_max_delay 33.333 -ignore_clock_latency -from [get_clocks utmi_clk] -to [get_clocks emmc_clk_return]
set_max_delay 33.333 -ignore_clock_latency -from [get_clocks emmc_clk_return] -to [get_clocks utmi_clk]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks utmi_clk] -to [get_clocks emmc_clk_return]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks emmc_clk_return] -to [get_clocks utmi_clk]

# The boundary register samples the pads on TCK (SAMPLE) while the device runs. The sample is asynchronous and needs
# only what EXTEST gives the same pads, 70 ns (the TCK period less the 30 ns JTAG budget). The 7 ns input delay counts
# from the clock at its pin, so the bound is 77 ns.
set_max_delay 77.0 -ignore_clock_latency -from [get_ports {emmc_dat[*] emmc_cmd}] -to [get_clocks jtag_tck]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks {emmc_clk emmc_clk_return}] -to [get_clocks jtag_tck]
