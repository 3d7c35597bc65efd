# Global placement, timing driven, from a start inside the unit guides

source flow/platform.tcl
read_db $flow_dir/2_3_pdn.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# Signals on Metal2 to Metal5, Metal1 left to the cells and rails
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Guides are soft: each unit's cells start at random spots in its boxes, and other cells anywhere in the core
source flow/guides.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set everywhere [list [list 0 0 [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]]
expr {srand(1)}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst isFixed]} {
    continue
  }
  set boxes $everywhere
  foreach {name patterns guide} $guides {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set boxes $guide
      }
    }
  }
  set total 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set total [expr {$total + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set pick [expr {rand() * $total}]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set pick [expr {$pick - ($x2 - $x1) * ($y2 - $y1)}]
    if {$pick <= 0} {
      break
    }
  }
  set x [expr {$core_x + $x1 + rand() * ($x2 - $x1)}]
  set y [expr {$core_y + $y1 + rand() * ($y2 - $y1)}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Cells take about a third of the free core, and at a target density of 0.65 they drew together in the west and
# the centre, leaving the east strip and the eMMC pads' registers far apart; 0.5 spreads them over the plan's regions.
global_placement -timing_driven -skip_initial_place -density 0.5

# Each SRAM data output has one register. The placer draws a few of them towards the read multiplexers in the
# spine, up to 250 um from the pin, and a 512x32 read leaves no time for that wire and its buffer. A register more
# than 50 um from its pin goes to the first row outside the macro's 20 um halo at the pin, and its output net carries
# the distance.
set pinned {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set outline [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set register [[lindex $loads 0] getInst]
    if {[[$register getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$register getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= [ord::microns_to_dbu 50.0]} {
      continue
    }
    set x [expr {$pin_x - [[$register getMaster] getWidth] / 2}]
    if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
      set y [expr {[$outline yMin] - [ord::microns_to_dbu 24.0]}]
    } else {
      set y [expr {[$outline yMax] + [ord::microns_to_dbu 20.0]}]
    }
    $register setLocation $x $y
    lappend pinned $register
  }
}

puts "SRAM read data registers moved to their pins: [llength $pinned]"

write_db $flow_dir/3_1_global.odb
