# Placed design and flow settings against the floorplan and scan targets

source flow/platform.tcl
read_db $flow_dir/3_5_place.odb
source flow/pads.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc um {value} {
  ord::dbu_to_microns $value
}

# Utilization: cells and macros over the core, at most the frozen 52%
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization > 52.0} {
  fail [format "utilization %.1f%% above 52%%" $utilization]
}

# Macros: R0 or MX as planned, on the manufacturing grid, inside the core, apart, and no cell within 20 um
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 11} {
  fail "[llength $macros] macros, not 11"
}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {[regexp {bank\[([0-9])\]} $name -> bank]} {
    set wanted [expr {$bank % 2 ? "R0" : "MX"}]
  } elseif {[string match *ctx_prog* $name]} {
    set wanted MX
  } else {
    set wanted R0
  }
  if {$orientation ne $wanted} {
    fail "$name is $orientation, not $wanted"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$near xMin] && [$box xMin] < [$near xMax] && [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
set keep_out [ord::microns_to_dbu 20.0]
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $keep_out && [$cell xMin] < [$box xMax] + $keep_out &&
        [$cell yMax] > [$box yMin] - $keep_out && [$cell yMin] < [$box yMax] + $keep_out} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells within 20 um of a macro"
}

# Pin sides: each signal pad on its side, in the order of the pad table
set die [$block getDieArea]
set middle [expr {([$die xMax] + [$die xMin]) / 2}]
foreach side {south east north west} {
  set along {}
  foreach entry [dict get $pad_sides $side] {
    if {[dict exists $supply_masters $entry]} {
      continue
    }
    set port [$block findBTerm $entry]
    set pad ""
    foreach iterm [[$port getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} {
      fail "$entry reaches no pad"
      continue
    }
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$nearest ne $side} {
      fail "$entry is on the $nearest side, not $side"
    }
    lappend along [expr {$side in {south north} ? $x : $y}]
  }
  set order [expr {$side in $pad_reversed ? "-decreasing" : "-increasing"}]
  if {$along ne [lsort -integer $order $along]} {
    fail "pads on the $side side are out of the table's order"
  }
}

# Chains: eight, balanced within 5%, each from its scan input pad through SCD links to its placeholder net
set report [open $flow_dir/scan_chains.txt]
set lengths {}
foreach line [split [string trim [read $report]] \n] {
  lassign $line word chain length input placeholder tail last
  set net ""
  foreach iterm [[[$block findBTerm $input] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  set count 0
  while {$net ne "" && [string map {\\ {}} [$net getName]] ne [string map {\\ {}} $tail]} {
    set next ""
    # Repair buffers and inverter pairs may stand between two links, and the chain's own buffer before its tail,
    # so the search goes on through buffers and inverters and counts the inversions
    set search [list [list $net 0]]
    while {$next eq "" && [llength $search]} {
      set search [lassign $search current]
      lassign $current current inverted
      if {[string map {\\ {}} [$current getName]] eq [string map {\\ {}} $tail]} {
        set next $current
        if {$inverted} {
          fail "chain $chain reaches its tail inverted"
        }
        break
      }
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
          if {$inverted} {
            fail "chain $chain reaches [$inst getName] inverted"
          }
          set next [[$inst findITerm Q] getNet]
          incr count
          foreach pattern $scan_excluded {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
              fail "chain $chain passes [$inst getName], which stays out of scan"
            }
          }
        } elseif {$pin eq "D" && $master eq $lockup_latch} {
          if {$inverted} {
            fail "chain $chain reaches [$inst getName] inverted"
          }
          set next [[$inst findITerm Q] getNet]
        } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend search [list $output $inverted]
          }
        } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend search [list $output [expr {!$inverted}]]
          }
        }
      }
    }
    set net $next
  }
  if {$net eq ""} {
    fail "chain $chain breaks after $count flops"
  } elseif {$count != $length} {
    fail "chain $chain has $count flops, its record $length"
  }
  lappend lengths $count
}
close $report
if {[llength $lengths] != $scan_chains} {
  fail "[llength $lengths] chains, not $scan_chains"
} elseif {[tcl::mathfunc::max {*}$lengths] > 1.05 * [tcl::mathfunc::min {*}$lengths]} {
  fail "chains of $lengths flops are not within 5%"
}

# Routing layers: signals on Metal5 and below in every stage's settings
foreach script [glob flow/*.tcl] {
  set text [read [open $script]]
  foreach {match layers} [regexp -all -inline -- {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    if {![regexp {^Metal[1-5]-Metal[1-5]$} $layers]} {
      fail "$script routes signals on $layers"
    }
  }
}

# Spare-cell islands and revision pairs
source scripts/check_islands.tcl

if {[llength $failures]} {
  error "[llength $failures] floorplan or scan targets missed"
}
puts "floorplan and scan targets met"
