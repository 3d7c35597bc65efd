# The netlist view and one corner's SPEF read back together by the timer

source flow/view_corner.tcl
read_verilog $::env(VIEW_NETLIST)
link_design kourou_udc

# Every name in the SPEF must be found in the netlist
utl::teeStringBegin
read_spef $::env(VIEW_SPEF)
set read_messages [utl::teeStringEnd]
set faults {}
foreach line [split $read_messages \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    lappend faults "read: $line"
  }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# A port's net between its bond pad and its pad cell has no wire: the bond pad covers the pad's pin, so the
# extraction writes no net for it. Any other driver without parasitics fails.
proc bond_pad_net {driver} {
  set port [get_ports -quiet $driver]
  if {$port ne ""} {
    set net [get_nets -quiet [get_name $port]]
  } else {
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
      return 0
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} {
    return 0
  }
  set ports [get_ports -quiet -of_objects $net]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $ports] != 1 || [llength $pins] != 1} {
    return 0
  }
  set pad [lindex $pins 0]
  return [expr {[get_name $pad] eq "pad" && [string match sg13g2_IOPad* [get_name [get_property [get_property $pad instance] cell]]]}]
}

# A spare cell's output and that of the unused cell of a revision pair are left open, so they have no wire to
# extract. An open output of any other cell fails.
proc open_output {driver} {
  set pin [get_pins -quiet $driver]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    return 0
  }
  set owner [get_name [get_property $pin instance]]
  if {![string match spare_* $owner] && ![string match u_core.u_tap.u_revision.* $owner]} {
    return 0
  }
  # The timer names an unconnected pin's net NULL
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return 1
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0}]
}

set section ""
set unannotated -1
set partial -1
set bond_pad_drivers 0
set open_outputs 0
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set unannotated $count
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set partial $count
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section eq "full"} {
    if {[bond_pad_net $driver]} {
      incr bond_pad_drivers
    } elseif {[open_output $driver]} {
      incr open_outputs
    } else {
      lappend faults "no parasitics on the net of $driver"
    }
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section eq "partial"} {
    lappend faults "parasitics in part on the net of $driver"
  } elseif {[string trim $line] ne ""} {
    lappend faults "unread report line: $line"
  }
}
if {$unannotated < 0 || $partial < 0} {
  lappend faults "no annotation report"
}

set nets [llength [get_nets *]]
puts "$corner: [file tail $::env(VIEW_SPEF)] on [file tail $::env(VIEW_NETLIST)], $nets nets"
puts "drivers without parasitics: $unannotated, on bond pad nets: $bond_pad_drivers, open outputs: $open_outputs; in part: $partial"
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "fault: $fault"
  }
  error "SPEF CHECK FAIL: [llength $faults] faults at $corner"
}
puts "SPEF CHECK PASS"
