# Edge of the returned eMMC clock at the emmc_clk pad's pin, in the layout's own timing
#
# constraints/returned_edge.sdc gives that edge as the returned clock's transition, by pad Liberty, in a session of
# one corner once the tree is built. The timer of the layout steps takes no transition from a propagated clock, so
# they set the same slews on the pin itself, read from that table after the constraints: the pad's input buffer then
# sees the pin's real edge, early and late.

set returned_edge_pin u_pads.u_pad_e09_emmc_clk/pad

# The table's slews for one pad Liberty, on the pin in one scene, or in the only one
proc set_returned_edge {library {scene ""}} {
  if {![info exists ::returned_edge_slew($library)]} {
    error "no edge of the returned eMMC clock for the pad Liberty $library"
  }
  lassign $::returned_edge_slew($library) rise fall
  set where {}
  if {$scene ne ""} {
    set where [list -scene $scene]
  }
  set_assigned_transition -rise {*}$where $rise [get_pins $::returned_edge_pin]
  set_assigned_transition -fall {*}$where $fall [get_pins $::returned_edge_pin]
  puts [format "returned clock edge at %s, %s: rise %.2f ns, fall %.2f ns" $::returned_edge_pin \
    [expr {$scene eq "" ? $library : $scene}] $rise $fall]
}

# The one pad Liberty of a session of one corner
proc returned_edge_library {} {
  set libraries [get_libs sg13g2_io_*]
  if {[llength $libraries] != 1} {
    error "the returned eMMC clock's edge needs one pad Liberty, and [llength $libraries] are loaded"
  }
  return [get_name $libraries]
}
