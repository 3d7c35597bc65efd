# Splice of the scratch route's branches into the fix's database, where every changed net keeps its old metal

source flow/platform.tcl
source flow/wires.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/8_1_spares.odb
set block [ord::get_db_block]

set added [dict create]
set dropped [dict create]
set branches [open $eco_dir/branches.txt]
while {[gets $branches line] >= 0} {
  lassign [split $line "\t"] name change piece
  if {$change eq "add"} {
    dict lappend added $name $piece
  } else {
    dict lappend dropped $name $piece
  }
}
close $branches

set failures 0
set names [open $eco_dir/changed_nets.txt]
while {[gets $names name] >= 0} {
  set net [$block findNet $name]
  set old [wire_pieces $net]
  set pieces {}
  set drop {}
  if {[dict exists $dropped $name]} {
    set drop [dict get $dropped $name]
  }
  foreach piece $old {
    if {$piece ni $drop} {
      lappend pieces $piece
    }
  }
  set add {}
  if {[dict exists $added $name]} {
    set add [dict get $added $name]
  }
  write_pieces $net [concat $pieces $add]

  # Every old shape again, and every pin joined by metal
  set pieces [wire_pieces $net]
  set shapes [pieces_shapes $block $pieces]
  set missing 0
  foreach shape [pieces_shapes $block $old] {
    if {![covered $shape $shapes]} {
      incr missing
    }
  }
  set open [open_pins $net $pieces]
  puts [format "%-40s old %3d  added %3d  split or lengthened %d  uncovered %d  open pins %d %s" $name \
    [llength $old] [llength $add] [llength $drop] $missing [llength $open] $open]
  if {$missing > 0 || [llength $open] > 0} {
    incr failures
  }
}
close $names
if {$failures > 0} {
  error "$failures changed nets lost old metal or left a pin open"
}
write_db $eco_dir/8_3_splice.odb
