# Edge of the returned eMMC clock at the emmc_clk pad's pin, in the func and mbist modes, after board.sdc

# The returned clock starts at the pad's pin, where the timer gives a clock an ideal edge, so the pad's input buffer
# would be timed at a step and pass the clock on too early. The pin's real edge is the one with which the pad's own
# output drives it into the board's load: its slew at the pin, 10% to 90% as the pad's Liberty measures it, in ns,
# rising and falling, at each corner of the pad Liberty. make returned-clock measures it on the layout and fails
# when a value here is below it or more than 0.01 ns above it.
array set returned_edge_slew {
  sg13g2_io_slow_1p08V_3p0V_125C {3.19 3.02}
  sg13g2_io_typ_1p2V_3p3V_25C    {2.08 1.93}
  sg13g2_io_fast_1p32V_3p6V_m40C {1.48 1.38}
}
# Once the tree is built the clocks are propagated, and the timer takes a clock's transition as its edge at the clock's
# own pin. Before it, an ideal clock's transition would stand for the edge at the registers, so none is given there.
# With several corners' pad Liberty in one session, one transition can't serve them all: such a session follows the
# clock through the pad's own output instead (the flow's scenes).
set pad_libraries [get_libs sg13g2_io_*]
if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength $pad_libraries] == 1} {
  set pad_library [get_name $pad_libraries]
  if {![info exists returned_edge_slew($pad_library)]} {
    error "no edge of the returned eMMC clock for the pad Liberty $pad_library"
  }
  lassign $returned_edge_slew($pad_library) rise fall
  set_clock_transition -rise $rise [get_clocks emmc_clk_return]
  set_clock_transition -fall $fall [get_clocks emmc_clk_return]
}
