# Detailed placement that moves only new and resized cells

# Placed cells by name, with their cell and place
proc placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $cells
}

# Cells of the snapshot that kept their cell are locked while the others find legal sites. Returns the resized and
# the moved cells of the snapshot.
proc place_new_cells {before} {
  set block [ord::get_db_block]
  set locked {}
  set resized {}
  dict for {name place} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] ne [lindex $place 0]} {
      lappend resized $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  dict for {name place} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $place 1]} {
      lappend moved $name
    }
  }
  return [list $resized $moved]
}
