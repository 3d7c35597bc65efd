# Scratch route of the fix's new branches: every net but the changed ones is dont_touch, the changed ones keep their
# wire and gain only what joins their new pins. Only the branches leave this session, for the splice.

source flow/platform.tcl
source flow/wires.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/8_1_spares.odb
set block [ord::get_db_block]

set changed {}
set names [open $eco_dir/changed_nets.txt]
while {[gets $names name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  lappend changed $net
}
close $names

# Every net's wire, by its length and shape count, to see what the router moved
proc wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $signatures
}
set before [wire_signatures]
foreach net $changed {
  set old([$net getName]) [wire_pieces $net]
}

# Hold
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {$net in $changed} {
    $net setDoNotTouch 0
  } elseif {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "nets held: $held, changed: [llength $changed]"

set_routing_layers -signal Metal2-Metal4
global_route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $eco_dir/reports/scratch_drc.rpt -verbose 1

# Branches: the changed nets' new pieces. The router may split an old piece, or lengthen it where a branch meets its
# end, so an old piece that it dropped is listed too, and old metal is judged by area: an old shape that the new wire
# does not cover fails the stage.
set after [wire_signatures]
set moved {}
dict for {name signature} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
    if {[$block findNet $name] ni $changed} {
      lappend moved $name
    }
  }
}
puts "other nets whose wire changed in the scratch route: [llength $moved] [lrange $moved 0 19]"

set branches [open $eco_dir/branches.txt w]
set lost 0
set upper 0
foreach net $changed {
  set name [$net getName]
  set pieces [wire_pieces $net]
  set old_shapes [pieces_shapes $block $old($name)]
  set new_shapes [pieces_shapes $block $pieces]
  foreach shape $old_shapes {
    if {![covered $shape $new_shapes]} {
      puts "old shape of $name not covered: $shape"
      incr lost
    }
  }
  set count 0
  foreach piece $pieces {
    if {$piece ni $old($name)} {
      puts $branches "$name\tadd\t$piece"
      incr count
      if {[lindex $piece 0] eq "via" && [lindex $piece 1] ni {Metal1 Metal2 Metal3}} {
        incr upper
      } elseif {[lindex $piece 1] ni {Metal1 Metal2 Metal3 Metal4}} {
        incr upper
      }
    }
  }
  set dropped 0
  foreach piece $old($name) {
    if {$piece ni $pieces} {
      puts $branches "$name\tdrop\t$piece"
      incr dropped
    }
  }
  puts "branch of $name: $count pieces added, $dropped old pieces split or lengthened"
}
close $branches
if {$lost > 0 || [llength $moved] > 0 || $upper > 0} {
  write_db $eco_dir/8_2_scratch_failed.odb
  error "the scratch route left $lost old shapes of the changed nets uncovered, moved [llength $moved] other nets\
    and put $upper branch pieces on Via4 or above"
}
write_db $eco_dir/8_2_scratch.odb
