# Functional ECO: the router over the nets whose pins changed, then antenna repair

source flow/platform.tcl
set eco_dir build/eco
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
read_db $eco_dir/8_2_place.odb
source $platform/setRC.tcl
source flow/patch_lock.tcl
set block [ord::get_db_block]

# Layers and adjustments of the release's global route
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Old wires of the touched nets go, so that none is left on a pin that changed hands
set file [open $eco_dir/8_2_place.nets]
set names [split [string trim [read $file]] "\n"]
close $file
global_route -start_incremental
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
puts "route: [llength $names] nets routed again, $rerouted of them had wires"

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $eco_dir/reports/patch_route_drc.rpt -verbose 1

# Diodes on the nets that still break the antenna rules, placed with the old cells locked, then the router again
set antennas [check_antennas -report_file $eco_dir/reports/patch_antenna.rpt]
set round 0
while {$antennas > 0 && $round < 3} {
  incr round
  set before [placed_cells]
  repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
  place_new_cells $before
  global_connect
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $eco_dir/reports/patch_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $eco_dir/reports/patch_antenna.rpt]
}
puts "antenna violations: $antennas"
check_placement -verbose

write_db $eco_dir/8_3_route.odb
write_def $eco_dir/8_3_route.def
