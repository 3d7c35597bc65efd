# Functional ECO: setup and hold repair on sign-off's extraction of the routed patch, the router again over the
# changed nets

source flow/platform.tcl
set eco_dir build/eco
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
read_db $eco_dir/8_3_route.odb
source $platform/setRC.tcl
source flow/patch_lock.tcl
set block [ord::get_db_block]

# Sign-off's parasitics of this very layout, as in the release's timing ECO
set parasitics $eco_dir/patch_signoff/parasitics
read_spef -name slow_wires $parasitics/slow_1p08V_125C.spef
read_spef -name fast_wires $parasitics/fast_1p32V_m40C.spef
set scene_spef(slow) slow_wires
set scene_spef(fast) fast_wires
source flow/scenes.tcl
report_scenes

# Pins of every signal net with their cells and places, to find the nets that the repair changes or moves
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Setup first, then hold; only new and resized cells move. The new wires beside the clock trunk made the worst
# path (u_task.u_dout, untouched) 1.2 ps later at sign-off than in the release, so setup aims 0.08 ns past zero.
# Hold repair mends only ends under the margin: padding ends that met it put nine delay buffers on the boundary
# register's paths and took 0.15 ns from shift-mode setup.
# Registers keep their cells, so that the clock tree's loads stay as built.
set pins_before [net_pins]
set before [placed_cells]
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend registers $inst
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 0.08 -skip_gate_cloning -skip_cell_moves
repair_timing -hold -hold_margin 0.03 -hold_missed_only -skip_cell_moves
foreach inst $registers {
  $inst setDoNotTouch 0
}
lassign [place_new_cells $before] resized moved
global_connect

set changed 0
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
global_route -end_incremental
set added 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "repair: $added cells added, [llength $resized] resized, [llength $moved] old cells moved, $changed nets changed"
report_scenes

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $eco_dir/reports/patch_repair_drc.rpt -verbose 1
set antennas [check_antennas -report_file $eco_dir/reports/patch_repair_antenna.rpt]
set round 0
while {$antennas > 0 && $round < 3} {
  incr round
  set before [placed_cells]
  repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
  place_new_cells $before
  global_connect
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $eco_dir/reports/patch_repair_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $eco_dir/reports/patch_repair_antenna.rpt]
}
puts "antenna violations: $antennas"
check_placement -verbose

write_db $eco_dir/8_4_repair.odb
