# The chip's Liberty model at one corner read back by the timer

source scripts/view_ports.tcl
set ports [netlist_ports $::env(VIEW_NETLIST)]
set liberty $::env(VIEW_LIBERTY)
set name [file rootname [file tail $liberty]]
set lib_directions {input input output output inout bidirect}

read_liberty $liberty
set cell [get_lib_cells -quiet $name/kourou_udc]
if {$cell eq ""} {
  error "LIBERTY CHECK FAIL: no cell kourou_udc in library $name"
}
set faults {}

# Pins against the netlist's ports, bus members one by one
set pins 0
foreach pin [get_lib_pins -quiet $name/kourou_udc/*] {
  set pin_name [get_name $pin]
  set direction [get_property $pin direction]
  if {$direction in {power ground}} {
    continue
  }
  if {![dict exists $ports $pin_name]} {
    if {![dict exists $ports "$pin_name\[0\]"]} {
      lappend faults "pin $pin_name is not a port of the netlist"
    }
    continue
  }
  incr pins
  set wanted [dict get $lib_directions [dict get $ports $pin_name]]
  if {$direction ne $wanted} {
    lappend faults "$pin_name is $direction, the netlist has $wanted"
  }
}
if {$pins != [dict size $ports]} {
  lappend faults "$pins pins for [dict size $ports] ports"
}

# Arcs by kind. Every output and inout must be reached by one, every inout must have its setup and hold, and an
# arc may only start at a clock input.
array set roles {setup 0 hold 0 {Reg Clk to Q} 0 other 0}
set driven {}
set checked {}
set clocks {}
foreach pin [get_lib_pins -quiet $name/kourou_udc/*] {
  if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
    lappend clocks [get_name $pin]
  }
}
set arc_sets [$cell timing_arc_sets]
foreach arc_set $arc_sets {
  set role [$arc_set role]
  if {[info exists roles($role)]} {
    incr roles($role)
  } else {
    incr roles(other)
  }
  set to [[$arc_set to] name]
  set from [[$arc_set from] name]
  if {$role eq "Reg Clk to Q" || $role eq "combinational"} {
    lappend driven $to
  }
  if {$role in {setup hold}} {
    lappend checked "$to $role"
  }
  if {$role in {setup hold {Reg Clk to Q}} && $from ni $clocks} {
    lappend faults "$role arc of $to starts at $from, which is no clock input"
  }
}
dict for {port direction} $ports {
  if {$direction ne "input" && $port ni $driven} {
    lappend faults "output $port has no arc into it"
  }
  if {$direction eq "inout"} {
    foreach role {setup hold} {
      if {"$port $role" ni $checked} {
        lappend faults "inout $port has no $role arc"
      }
    }
  }
}
foreach role {setup hold {Reg Clk to Q}} {
  if {$roles($role) == 0} {
    lappend faults "no $role arc"
  }
}

puts "library $name, cell kourou_udc: $pins signal pins"
puts [format "%d arc sets: %d setup, %d hold, %d clock to output, %d others (clock tree, period, width)" \
  [llength $arc_sets] $roles(setup) $roles(hold) $roles(Reg\ Clk\ to\ Q) $roles(other)]
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "fault: $fault"
  }
  error "LIBERTY CHECK FAIL: [llength $faults] faults in $name"
}
puts "LIBERTY CHECK PASS"
