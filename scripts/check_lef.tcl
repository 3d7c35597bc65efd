# The chip's LEF abstract read back by the router in a session of its own

source scripts/view_ports.tcl
set ports [netlist_ports $::env(VIEW_NETLIST)]
set die_um $::env(DIE_UM)
set supplies {VDD POWER IOVDD POWER VSS GROUND IOVSS GROUND}
# Bond pads lie in the outer 140 um of the die
set pad_ring_um 140.0

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster kourou_udc]
if {$master eq "NULL" || $master eq ""} {
  error "no macro kourou_udc in $::env(VIEW_LEF)"
}
set faults {}

# Outline
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "macro kourou_udc, class %s, %.1f x %.1f um" [$master getType] $width $height]
if {$width != $die_um || $height != $die_um} {
  lappend faults "outline $width x $height um, die $die_um um"
}

# Pins against the netlist's ports and the four supplies
set lef_directions {input INPUT output OUTPUT inout INOUT}
set signal_pins 0
set supply_pins 0
set shapes 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {[dict exists $supplies $name]} {
    incr supply_pins
    if {$type ne [dict get $supplies $name]} {
      lappend faults "$name is $type"
    }
  } elseif {[dict exists $ports $name]} {
    incr signal_pins
    set wanted [dict get $lef_directions [dict get $ports $name]]
    if {[$mterm getIoType] ne $wanted} {
      lappend faults "$name is [$mterm getIoType], the netlist has $wanted"
    }
  } else {
    lappend faults "pin $name is not a port of the netlist"
    continue
  }
  set boxes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr boxes
      set x0 [expr {double([$box xMin]) / $dbu}]
      set y0 [expr {double([$box yMin]) / $dbu}]
      set x1 [expr {double([$box xMax]) / $dbu}]
      set y1 [expr {double([$box yMax]) / $dbu}]
      set edge [expr {min($x0, $y0, $die_um - $x1, $die_um - $y1)}]
      if {$x0 < 0 || $y0 < 0 || $x1 > $die_um || $y1 > $die_um || $edge > $pad_ring_um} {
        lappend faults "$name has a shape at ($x0 $y0 $x1 $y1) off the bond pad ring"
      }
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        lappend faults "$name has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
  if {$boxes == 0} {
    lappend faults "$name has no shape"
  }
  incr shapes $boxes
}
puts "$signal_pins signal pins, $supply_pins supply pins, $shapes pin shapes on TopMetal2"
dict for {name direction} $ports {
  if {[$master findMTerm $name] eq "NULL"} {
    lappend faults "port $name has no pin"
  }
}
foreach {name type} $supplies {
  if {[$master findMTerm $name] eq "NULL"} {
    lappend faults "supply $name has no pin"
  }
}

# Obstructions on every routing layer
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $blocked} {
    lappend blocked $layer
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    lappend faults "no obstruction on [$layer getName]"
  }
}
puts "obstructions on [join $blocked {, }]"

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "fault: $fault"
  }
  error "LEF CHECK FAIL: [llength $faults] faults in $::env(VIEW_LEF)"
}
puts "LEF CHECK PASS"
