# Returned eMMC clock at one corner: the emmc_clk pad's own edge at its pin against the constraints' table of that
# edge, then the hold and setup slack of every capture on the returned clock at that edge, each judged against 0.
# Any miss ends the script with an error, after the figures.

source flow/view_corner.tcl
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
# As sign-off reads the constraints: parasitics first, tree built
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/returned_edge.tcl
set library [returned_edge_library]
set misses {}

# The pad's output slew at its pin, min:max, before the table's slews are set there
set slews_file $::env(OWN_OUT)/returned_slews_$corner.txt
report_slews -digits 3 [get_pins $returned_edge_pin] > $slews_file
set channel [open $slews_file]
set slews [read $channel]
close $channel
if {![regexp {driver\s+\^\s+[-0-9.]+:([-0-9.]+)\s+v\s+[-0-9.]+:([-0-9.]+)} $slews -> pad(rise) pad(fall)]} {
  error "no slew of the pad's output at $returned_edge_pin in: $slews"
}
lassign $returned_edge_slew($library) table(rise) table(fall)
foreach edge {rise fall} {
  puts [format "RETURNED CLOCK %s edge at the pin %.3f ns, constraints %.2f ns" $edge $pad($edge) $table($edge)]
  # The table rounds the pad's slew up to 0.01 ns
  if {$table($edge) < $pad($edge) || $table($edge) - $pad($edge) > 0.01} {
    lappend misses "the constraints' $edge edge $table($edge) ns is not the pad's $pad($edge) ns rounded up"
  }
}

# Every capture at the pin's edge: the falling-edge registers and the rising-edge ones apart
set_returned_edge $library
set captures [all_registers -edge_triggered -clock emmc_clk_return]
foreach side {falling rising} {
  set registers($side) {}
}
foreach register $captures {
  set side [expr {[string match *falling_capture* [get_full_name $register]] ? "falling" : "rising"}]
  lappend registers($side) $register
}
foreach side {falling rising} {
  if {[llength $registers($side)] == 0} {
    error "no $side-edge capture register on emmc_clk_return"
  }
  foreach {check delay} {hold min setup max} {
    set paths [find_timing_paths -path_delay $delay -to $registers($side) -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "no $check path to the $side-edge captures"
    }
    set worst {}
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    puts [format "RETURNED CLOCK %s-capture %s slack %.3f ns (%d registers, worst %s)" $side $check $worst \
      [llength $registers($side)] $end]
    if {$worst < 0} {
      lappend misses "$side-capture $check slack $worst ns at $end"
    }
  }
}
# The return path from the pin's edge to the capture registers' clock pins, the latest of each side. Every capture
# cell takes the rising edge of its clock pin, and one in the second half period comes from the pin's falling edge.
set half_period [expr {[get_property [get_clocks emmc_clk_return] period] / 2.0}]
foreach side {falling rising} {
  set latest 0.0
  foreach pin [all_registers -edge_triggered -clock emmc_clk_return -clock_pins] {
    if {[string match *falling_capture* [get_full_name $pin]] != ($side eq "falling")} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival >= $half_period} {
      set arrival [expr {$arrival - $half_period}]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  puts [format "RETURNED CLOCK %s-capture clock %.3f ns after the pin's edge, at the latest" $side $latest]
}
report_checks -path_delay min -to $registers(falling) -group_path_count 1 -digits 3 -fields {slew} \
  -format full_clock_expanded

if {[llength $misses]} {
  error "RETURNED CLOCK MISS at $corner: [join $misses {; }]"
}
puts "RETURNED CLOCK PASS at $corner"
