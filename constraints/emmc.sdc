# eMMC port against the forwarded clock at the emmc_clk pin, in the func and mbist modes

# Data on both edges
set_output_delay -clock emmc_clk -max 7.0 [get_ports {emmc_dat[*]}]
set_output_delay -clock emmc_clk -min 0.0 [get_ports {emmc_dat[*]}]
set_output_delay -clock emmc_clk -clock_fall -add_delay -max 7.0 [get_ports {emmc_dat[*]}]
set_output_delay -clock emmc_clk -clock_fall -add_delay -min 0.0 [get_ports {emmc_dat[*]}]
set_input_delay -clock emmc_clk -max 7.0 [get_ports {emmc_dat[*]}]
set_input_delay -clock emmc_clk -min 0.0 [get_ports {emmc_dat[*]}]
set_input_delay -clock emmc_clk -clock_fall -add_delay -max 7.0 [get_ports {emmc_dat[*]}]
set_input_delay -clock emmc_clk -clock_fall -add_delay -min 0.0 [get_ports {emmc_dat[*]}]

# Command and device reset on the rising edge
set_output_delay -clock emmc_clk -max 7.0 [get_ports {emmc_cmd emmc_rst_n}]
set_output_delay -clock emmc_clk -min 0.0 [get_ports {emmc_cmd emmc_rst_n}]
set_input_delay -clock emmc_clk -max 7.0 [get_ports emmc_cmd]
set_input_delay -clock emmc_clk -min 0.0 [get_ports emmc_cmd]

# Output registers load only in the core cycle before each emmc_clk edge (a testbench assertion proves it), so hold
# has one core cycle
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_ports {emmc_dat[*] emmc_cmd emmc_rst_n}]

# Input registers load only two core cycles after the launching emmc_clk edge (a testbench assertion proves it)
set_multicycle_path -setup -end 2 -from [get_ports {emmc_dat[*] emmc_cmd}] -to [get_clocks core_clk]

# Hold of that two-cycle capture stays at the launching edge
set_multicycle_path -hold -end 1 -from [get_ports {emmc_dat[*] emmc_cmd}] -to [get_clocks core_clk]

# The boundary register samples the pads on TCK (SAMPLE) while the device runs. The sample is asynchronous and needs
# only what EXTEST gives the same pads, 70 ns (the TCK period less the 30 ns JTAG budget). The 7 ns input delay
# counts from the forwarded clock at its pin, which lags the core clock by up to 8.4 ns at the slow corner, so the
# bound is 85.4 ns rounded up.
set_max_delay 86.0 -ignore_clock_latency -from [get_ports {emmc_dat[*] emmc_cmd}] -to [get_clocks jtag_tck]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks emmc_clk] -to [get_clocks jtag_tck]
