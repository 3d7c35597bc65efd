# Functional ECO on the released chip: new cones at the changed points, then the old cones swept

source flow/platform.tcl
set eco_dir build/eco
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
read_db $flow_dir/7_eco.odb
set block [ord::get_db_block]

# Edit list of the cones
set cells {}
set connections {}
set points {}
set renames {}
set file [open $eco_dir/8_1_patch.edits]
while {[gets $file line] >= 0} {
  set words [split [string trim $line] " "]
  switch -- [lindex $words 0] {
    cell { lappend cells [lrange $words 1 end] }
    connect { lappend connections [lrange $words 1 end] }
    point { lappend points [lrange $words 1 end] }
    rename - rename_net { lappend renames $words }
  }
}
close $file

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# A net of the edit list: a new one by name, or the one on a pin of the layout
proc edit_net {words} {
  lassign $words kind name pin
  if {$kind eq "net"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      lappend ::new_nets $net
    }
    return $net
  }
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin has no net"
  }
  dict set ::touched [$net getName] 1
  return $net
}

set new_nets {}
set touched [dict create]
foreach cell $cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  odb::dbInst_create $block $master $name
}
foreach connection $connections {
  set iterm [[find_inst [lindex $connection 0]] findITerm [lindex $connection 1]]
  $iterm connect [edit_net [lrange $connection 2 end]]
}

# Changed points onto the new cones; a scan flop keeps its scan data and enable
set old_nets {}
foreach point $points {
  set iterm [[find_inst [lindex $point 0]] findITerm [lindex $point 1]]
  set net [edit_net [lrange $point 2 end]]
  set old [$iterm getNet]
  if {$old eq $net} {
    continue
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
    dict set touched [$old getName] 1
  }
  $iterm connect $net
}
puts "patch: [llength $cells] cells, [llength $new_nets] new nets, [llength $points] points reconnected"

# Dead logic from the disconnected nets back: a gate goes once none of its outputs has a load, and diodes alone
# count as none. Registers, clock gates, the clock tree, scan, pads, macros, taps and fill are never taken.
proc keeps {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIXED"} {
    return 1
  }
  if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|antenna|fill|decap)} [$master getName]]} {
    return 1
  }
  if {[string match *scan* [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc is_diode {iterm} {
  return [string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]
}

proc loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![is_diode $iterm]} {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}

set removed {}
set pending {}
foreach net $old_nets {
  lappend pending [$net getName]
}
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [loads $net]] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] > 1 || ([llength $drivers] == 1 && [keeps [lindex $drivers 0]])} {
    continue
  }
  if {[llength $drivers] == 1} {
    set driver [lindex $drivers 0]
    set inputs {}
    set live 0
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq $net} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set live 1
      } else {
        lappend inputs [$other getName]
      }
    }
    if {$live} {
      continue
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      dict set touched $input 1
      lappend pending $input
    }
  }
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "sweep: [llength $removed] cells removed"

# Names of the new netlist for a register whose kind changed, and for its output net. The database keeps the
# brackets of a name escaped, and the extraction loses the pins of an instance whose brackets are not.
foreach words $renames {
  if {[lindex $words 0] eq "rename"} {
    [find_inst [lindex $words 1]] rename [string map {[ \\[ ] \\]} [lindex $words 2]]
  } else {
    set net [[[find_inst [lindex $words 1]] findITerm [lindex $words 2]] getNet]
    dict unset touched [$net getName]
    $net rename [lindex $words 3]
    dict set touched [$net getName] 1
  }
  puts "renamed: [join [lrange $words 1 end] " "]"
}

global_connect

# Cells added and removed, and the nets whose pins changed, for the later stages and the run record
proc write_names {path names} {
  set file [open $path w]
  foreach name [lsort $names] {
    puts $file [string map {\\ {}} $name]
  }
  close $file
}
set added {}
foreach cell $cells {
  lappend added [lindex $cell 0]
}
write_names $eco_dir/8_1_patch.added $added
write_names $eco_dir/8_1_patch.removed $removed
set nets {}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    lappend nets $name
  }
}
foreach net $new_nets {
  lappend nets [$net getName]
}
write_names $eco_dir/8_1_patch.nets $nets

write_db $eco_dir/8_1_patch.odb
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_antennanp} \
  $eco_dir/8_1_patch.v
