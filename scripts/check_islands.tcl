# Spare-cell islands and revision pairs, on the placed database or any later one

# Alone on the database in ISLAND_DB, or sourced by the floorplan check
set islands_alone [expr {![info exists failures]}]
if {$islands_alone} {
  source flow/platform.tcl
  read_db $::env(ISLAND_DB)
  set failures {}
  proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
  }
}
source flow/scan.tcl
source flow/clocks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

# Settings of the floorplan's island script, read from its text
set spare_script [open flow/spares.tcl]
set spare_text [read $spare_script]
close $spare_script
proc spare_setting {name} {
  if {![regexp "\nset $name (\[^\n\]+)" $::spare_text -> value] || [catch {lindex $value 0} value] ||
      ![llength $value] || [lsearch -not [lmap number $value {string is double -strict $number}] 1] >= 0} {
    fail "flow/spares.tcl sets no numbers in $name"
    return ""
  }
  return $value
}

# Island mix from the floorplan's own file: name, master and row within the island, in their order along the row
source flow/spare_mix.tcl
set island_mix {}
set row 0
foreach cells $island_rows {
  foreach {name master} $cells {
    lappend island_mix $name $master $row
  }
  incr row
}

# Rows by their lower edge, for the sites of fixed cells
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set row_height [[[ord::get_db] findMaster sg13g2_inv_2] getHeight]
proc row_fault {inst} {
  set box [$inst getBBox]
  if {[$box xMin] < [$::core xMin] || [$box yMin] < [$::core yMin] || [$box xMax] > [$::core xMax] ||
      [$box yMax] > [$::core yMax]} {
    return "leaves the core"
  }
  if {![dict exists $::rows_at [$box yMin]]} {
    return "is on no row"
  }
  foreach row [dict get $::rows_at [$box yMin]] {
    lassign $row x1 x2 step orient
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && ([$box xMin] - $x1) % $step == 0} {
      if {[$inst getOrient] ni [list $orient [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]]} {
        return "is [$inst getOrient] on a $orient row"
      }
      return ""
    }
  }
  return "is off the sites of its row"
}
proc place_text {x y} {
  format "(%.2f, %.2f)" [ord::dbu_to_microns [expr {$x - $::core_x}]] [ord::dbu_to_microns [expr {$y - $::core_y}]]
}

# Spare cells by island
set spare_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> island name]} {
    dict set spare_cells $island $name $inst
  }
}

# Spare cells that a metal fix uses, from the list in ISLAND_USED: one line a cell, tab-separated, with its island
# (spare_NN), cell, master, function and then PIN=NET for every signal pin (- for an open pin). Every other spare
# stays tied.
set used [dict create]
set used_list [expr {[info exists ::env(ISLAND_USED)] ? $::env(ISLAND_USED) : ""}]
if {$used_list ne ""} {
  if {[catch {open $used_list} file]} {
    fail "no list of used spare cells $used_list"
  } else {
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      set fields [split $line \t]
      lassign $fields island cell master function
      set pins [dict create]
      foreach field [lrange $fields 4 end] {
        if {![regexp {^([^=]+)=(.+)$} $field -> pin net] || [dict exists $pins $pin]} {
          set pins {}
          break
        }
        dict set pins $pin $net
      }
      if {![regexp {^spare_[0-9]+$} $island] || ![string match ${island}_* $cell] || $master eq "" ||
          ![dict size $pins]} {
        fail "$used_list: not a used spare cell: $line"
      } elseif {[dict exists $used $cell]} {
        fail "$used_list: $cell is listed twice"
      } else {
        dict set used $cell [list $master $pins]
      }
    }
    close $file
  }
  puts "used spare cells listed: [dict size $used]"
}
set used_seen {}

# Count: 28 to 32, and as many as the floorplan places
set island_count [dict size $spare_cells]
puts "spare islands: $island_count"
if {$island_count < 28 || $island_count > 32} {
  fail "$island_count spare islands, not 28 to 32"
}
set planned [spare_setting island_count]
if {$planned ne "" && $island_count != $planned} {
  fail "$island_count spare islands, the floorplan places $planned"
}

# Places that the floorplan recorded, in core microns
set record $flow_dir/spare_islands.txt
set places [dict create]
if {[catch {open $record} file]} {
  fail "no island places in $record"
} else {
  set index 0
  foreach line [split [string trim [read $file]] \n] {
    lassign $line x y
    if {[llength $line] != 2 || ![string is double -strict $x] || ![string is double -strict $y]} {
      fail "$record: not an island place: $line"
    }
    dict set places [format %02d $index] $line
    incr index
  }
  close $file
  foreach island [dict keys $places] {
    if {![dict exists $spare_cells $island]} {
      fail "spare_$island at [dict get $places $island] is missing"
    }
  }
}

# Clock roots of the free-running domains, the PHY clock for islands in the packet engine's box
set core_clock [pad_net core_clk]
set utmi_mux [$block findInst $utmi_clock_mux]
set phy_clock NULL
if {$utmi_mux eq "NULL" || [set phy_clock [[$utmi_mux findITerm X] getNet]] eq "NULL"} {
  fail "no PHY clock multiplexer output $utmi_clock_mux"
}
set packet_engine_box [spare_setting packet_engine_box]
if {[llength $packet_engine_box] != 4} {
  fail "the packet engine's box in flow/spares.tcl is not four numbers: $packet_engine_box"
}

# Every island: mix, fixed places on rows, ties, open outputs and register clocks
set outlines {}
set spare_registers {}
foreach island [lsort [dict keys $spare_cells]] {
  set prefix spare_$island
  set cells [dict get $spare_cells $island]
  foreach name [dict keys $cells] {
    if {[lsearch -exact [lmap {cell master row} $island_mix {set cell}] $name] < 0} {
      fail "${prefix}_$name is not in the island mix"
    }
  }

  # Outline for the reach of the islands
  set outline {}
  foreach {name master row} $island_mix {
    if {![dict exists $cells $name]} {
      continue
    }
    set box [[dict get $cells $name] getBBox]
    if {![llength $outline]} {
      set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $outline x1 y1 x2 y2
    set outline [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] \
      [expr {max($y2, [$box yMax])}]]
  }
  lappend outlines {*}$outline

  # Place as recorded, or the outline's corner for an island that the record lacks
  if {[dict exists $places $island]} {
    lassign [dict get $places $island] x y
  } else {
    fail "$prefix is not in the floorplan's record"
    lassign $outline x y
    set x [ord::dbu_to_microns [expr {$x - $core_x}]]
    set y [ord::dbu_to_microns [expr {$y - $core_y}]]
  }
  set island_x [expr {$core_x + [ord::microns_to_dbu $x]}]
  set island_y [expr {$core_y + [ord::microns_to_dbu $y]}]
  lassign $packet_engine_box x1 y1 x2 y2
  set domain core_clk
  if {[llength $packet_engine_box] == 4 && $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
    set domain utmi_clk
  }
  set low [$block findNet ${prefix}_low]
  set high [$block findNet ${prefix}_high]

  set along [dict create 0 $island_x 1 $island_x]
  foreach {name master_name row} $island_mix {
    set master [[ord::get_db] findMaster $master_name]
    set x [dict get $along $row]
    set y [expr {$island_y + $row * $row_height}]
    dict set along $row [expr {$x + [$master getWidth]}]
    if {![dict exists $cells $name]} {
      fail "${prefix}_$name is missing"
      continue
    }
    set inst [dict get $cells $name]
    set cell [$inst getName]
    if {[[$inst getMaster] getName] ne $master_name} {
      fail "$cell is [[$inst getMaster] getName], not $master_name"
    }

    # Place
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$cell is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      fail "$cell is at [place_text [$box xMin] [$box yMin]], not [place_text $x $y]"
    }
    set fault [row_fault $inst]
    if {$fault ne ""} {
      fail "$cell $fault"
    }

    # A used cell: its master and exactly the listed connections
    if {[dict exists $used $cell]} {
      lappend used_seen $cell
      lassign [dict get $used $cell] listed_master listed_pins
      if {$listed_master ne $master_name} {
        fail "$cell is listed as $listed_master, not $master_name"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {![dict exists $listed_pins $pin]} {
          fail "$cell $pin is on $net_name, which the list of used cells does not give"
        } elseif {[dict get $listed_pins $pin] ne $net_name} {
          fail "$cell $pin is on $net_name, not on [dict get $listed_pins $pin] as listed"
        }
        dict unset listed_pins $pin
      }
      foreach pin [dict keys $listed_pins] {
        fail "$cell has no signal pin $pin, which the list of used cells names"
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend spare_registers $inst
      }
      continue
    }

    # Pins: outputs open but for the ties, the clock on its domain's tree, reset high, every other input low
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        if {$name eq "tielo" || $name eq "tiehi"} {
          set wanted [expr {$name eq "tielo" ? $low : $high}]
          if {$net eq "NULL" || $net ne $wanted} {
            fail "$cell $pin drives $net_name, not its island's tie net"
          }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          fail "$cell $pin drives $net_name"
        }
      } elseif {$pin eq "CLK"} {
        lappend spare_registers $inst
        set root [expr {$domain eq "utmi_clk" ? $phy_clock : $core_clock}]
        set blocker ""
        while {$net ne "NULL" && $net ne $core_clock && $net ne $phy_clock} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            break
          }
          set blocker [$driver getInst]
          if {![regexp {^sg13g2_(buf|inv)_} [[$blocker getMaster] getName]]} {
            break
          }
          set net [[$blocker findITerm A] getNet]
        }
        if {$net eq "NULL" || $net ne $root} {
          if {$net ne "NULL" && ($net eq $core_clock || $net eq $phy_clock)} {
            set reason "a tree of the other domain"
          } elseif {$blocker ne "" && $blocker ne "NULL"} {
            set reason "$net_name behind [[$blocker getMaster] getName] [$blocker getName]"
          } else {
            set reason $net_name
          }
          fail "$cell CLK is on $reason, not on the free-running $domain tree"
        }
        if {[$inst isDoNotTouch]} {
          fail "$cell is dont-touch, which keeps it off the clock tree"
        }
      } elseif {$pin eq "RESET_B"} {
        if {$net eq "NULL" || $net ne $high} {
          fail "$cell RESET_B is on $net_name, not ${prefix}_high"
        }
      } elseif {$net eq "NULL" || $net ne $low} {
        fail "$cell $pin is on $net_name, not ${prefix}_low"
      }
    }
  }

  # Tie nets: driven by the island's own cell, loaded within the island alone
  foreach {net level tie} [list $low low tielo $high high tiehi] {
    if {$net eq "NULL"} {
      fail "${prefix}_$level is missing"
      continue
    }
    foreach iterm [$net getITerms] {
      set owner [[$iterm getInst] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        if {$owner ne "${prefix}_$tie"} {
          fail "${prefix}_$level is driven by $owner $pin"
        }
      } elseif {![string match ${prefix}_* $owner]} {
        fail "${prefix}_$level reaches $owner $pin outside its island"
      }
    }
    if {[llength [$net getBTerms]]} {
      fail "${prefix}_$level reaches a port"
    }
  }
}

# Listed cells that the islands lack
foreach cell [dict keys $used] {
  if {$cell ni $used_seen} {
    fail "$cell is listed as used, but is no spare cell of the island mix"
  }
}

# Scan: spare registers out of the chains, every other scan flop in them
set scan_masters [dict values $scan_twins]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match $scan_spares [$inst getName]]} {
    incr scan_flops
  }
}
set chained 0
if {[catch {open $flow_dir/scan_chains.txt} file]} {
  fail "no chain record $flow_dir/scan_chains.txt"
} else {
  foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^chain (\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> chain length]} {
      fail "scan_chains.txt: not a chain line: $line"
      continue
    }
    incr chained $length
    foreach word [lrange $line 3 end] {
      if {[string match $scan_spares [string map {\\ {}} $word]]} {
        fail "chain $chain names $word, which stays out of scan"
      }
    }
  }
  close $file
}
puts "scan flops $chained in chains, spare registers [llength $spare_registers] apart"
if {$chained != $scan_flops} {
  fail "$scan_flops scan flops outside the islands, the chains hold $chained"
}

# Reach: every placed standard cell within 300 um of an island's outline, from the cell's centre
set reach [ord::microns_to_dbu 300.0]
set farthest -1
set farthest_cell ""
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced] ||
      [string match $scan_spares [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach {x1 y1 x2 y2} $outlines {
    set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
  if {$nearest > $reach} {
    incr beyond
  }
}
if {$farthest_cell eq ""} {
  fail "no placed standard cell to measure"
} elseif {$farthest eq "inf"} {
  fail "no island outline to measure from"
} else {
  puts [format "farthest standard cell %s, %.1f um from an island" $farthest_cell [ord::dbu_to_microns $farthest]]
  if {$beyond} {
    fail [format "%d standard cells farther than 300 um from every island, %s at %.1f um" $beyond $farthest_cell \
      [ord::dbu_to_microns $farthest]]
  }
}

# Revision pairs beside the TAP in the order hi_0 lo_0 hi_1 lo_1 and on, reading the release's version (4h in release
# 3.0 unless REVISION_VERSION gives another)
set release_version [expr {[info exists ::env(REVISION_VERSION)] ? $::env(REVISION_VERSION) : 4}]
set version 0
set readable 1
lassign [spare_setting revision_place] x y
set x [expr {$core_x + [ord::microns_to_dbu [expr {$x eq "" ? 0 : $x}]]}]
set y [expr {$core_y + [ord::microns_to_dbu [expr {$y eq "" ? 0 : $y}]]}]
foreach bit {0 1 2 3} {
  set pair [dict create]
  set loaded {}
  foreach level {hi lo} {
    set name u_core.u_tap.u_revision.${level}_$bit
    set master [[ord::get_db] findMaster sg13g2_tie$level]
    set wanted_x $x
    set x [expr {$x + [$master getWidth]}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$name is missing"
      set readable 0
      continue
    }
    dict set pair $level [$inst getBBox]
    if {[[$inst getMaster] getName] ne [$master getName]} {
      fail "$name is [[$inst getMaster] getName], not [$master getName]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] != $wanted_x || [$box yMin] != $y} {
      fail "$name is at [place_text [$box xMin] [$box yMin]], not [place_text $wanted_x $y]"
    }
    set fault [row_fault $inst]
    if {$fault ne ""} {
      fail "$name $fault"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL" &&
          [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded $level
      }
    }
  }
  if {[dict size $pair] == 2} {
    set hi [dict get $pair hi]
    set lo [dict get $pair lo]
    if {[$hi yMin] != [$lo yMin] || ([$hi xMax] != [$lo xMin] && [$lo xMax] != [$hi xMin])} {
      fail "revision bit $bit: its tie-high and tie-low cells are not side by side in one row"
    }
  }
  if {[llength $loaded] != 1} {
    fail "revision bit $bit has loads on [llength $loaded] cells of its pair, not one"
    set readable 0
  } elseif {$loaded eq "hi"} {
    set version [expr {$version | 1 << $bit}]
  }
}
if {$readable} {
  puts [format "revision bits read %Xh" $version]
  if {$version != $release_version} {
    fail [format "revision bits read %Xh, not %Xh" $version $release_version]
  }
}

if {$islands_alone} {
  if {[llength $failures]} {
    error "[llength $failures] island or revision targets missed"
  }
  puts "spare islands and revision pairs met"
}
