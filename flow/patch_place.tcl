# Functional ECO: the new cells placed among the locked old ones

source flow/platform.tcl
set eco_dir build/eco
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
read_db $eco_dir/8_1_patch.odb
source flow/patch_lock.tcl
set block [ord::get_db_block]

# Fill cells out until the final stage fills the rows again
remove_fillers

set new_cells {}
set old_cells {}
foreach inst [$block getInsts] {
  switch -- [$inst getPlacementStatus] {
    NONE - UNPLACED { lappend new_cells $inst }
    default { lappend old_cells $inst }
  }
}
set before [placed_cells]

# Each new cell starts at the mean place of the driver of each input and the loads of each output
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set neighbours [dict create]
foreach inst $new_cells {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isOutputSignal] != $output} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours $inst $list
}
set where [dict create]
foreach inst $old_cells {
  dict set where $inst [centre $inst]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $where $other]} {
        lassign [dict get $where $other] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count > 0} {
      dict set where $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $where $inst]} {
    error "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $where $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legal sites for the new cells alone
lassign [place_new_cells $before] resized moved

# The SRAMs' abstracts carry no antenna values, so a new gate that an SRAM drives gets a diode beside its pin, as
# the release's global route gave every such gate
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set before [placed_cells]
set diodes 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
        set diode [odb::dbInst_create $block $diode_master "[$inst getName]_diode_[[$iterm getMTerm] getName]"]
        [$diode findITerm A] connect $net
        set box [$iterm getBBox]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        incr diodes
      }
    }
  }
}
if {$diodes > 0} {
  lassign [place_new_cells $before] resized moved_by_diodes
  set moved [concat $moved $moved_by_diodes]
}

# The cones hang on register outputs that the release had buffered to the fanout limit of 8. Where a net now passes
# it, its new loads go behind one buffer of their own at their mean place.
set file [open $eco_dir/8_1_patch.nets]
set nets [split [string trim [read $file]] "\n"]
close $file
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set buffers 0
set before [placed_cells]
foreach name $nets {
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set old_loads [llength [$net getBTerms]]
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    if {[dict exists $is_new [$inst getName]]} {
      lappend new_loads $iterm
    } else {
      incr old_loads
    }
  }
  if {$old_loads + [llength $new_loads] <= 8} {
    continue
  }
  if {$old_loads > 7 || [llength $new_loads] > 8} {
    error "$name: $old_loads old and [llength $new_loads] new loads need more than one buffer"
  }
  set pins {}
  set x 0
  set y 0
  foreach iterm $new_loads {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [centre [$iterm getInst]] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $new_loads]
  set micron [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name eco1_fanout -net_name eco1_fanout \
    -location [list [expr {double($x) / $count / $micron}] [expr {double($y) / $count / $micron}]]
  incr buffers
}
lassign [place_new_cells $before] resized moved_again
set moved [lsort -unique [concat $moved $moved_again]]
puts "place: [llength $new_cells] new cells placed, $diodes diodes at SRAM outputs, $buffers fanout buffers,\
  [llength $moved] old cells moved"
check_placement -verbose
global_connect

# Every net of a new cell or a moved old one joins those of the patch for the router
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]] && [lsearch -exact $moved [$inst getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets [string map {\\ {}} [$net getName]]
    }
  }
}
set file [open $eco_dir/8_2_place.nets w]
puts $file [join [lsort -unique $nets] "\n"]
close $file

write_db $eco_dir/8_2_place.odb
