# Falling edge of the returned eMMC clock at one corner: the emmc_clk pad's edge rate, which sign-off's clock ignores,
# and the hold slack of the falling-edge captures that this edge clocks

source flow/view_corner.tcl
read_db $::env(VIEW_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Edge rate at the pad, min:max, which the pad's input buffer sees on the way back in
report_slews [get_ports emmc_clk]

# The clock's own edge at the pad pin, as the timer takes it
report_checks -path_delay min -to [get_cells -hierarchical *falling_capture_dat*] -group_path_count 1 -digits 3 \
  -fields {slew}
set path [find_timing_paths -path_delay min -to [get_cells -hierarchical *falling_capture_dat*]]
puts [format "RETURNED CLOCK falling-capture hold slack %.3f ns" [get_property $path slack]]
