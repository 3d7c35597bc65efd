# Spare-cell islands and revision cells, placed and fixed ahead of global placement

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set site_width 0.48
set row_height 3.78

# Island mix in two rows
source flow/spare_mix.tcl
set island_width 33.6

# Count from release 2.0's placed cell area, so that the routed core stays at or under 52% (plan, Spare cells)
set island_count 30

# Rows and blockages in core microns, for the cover of every row within 300 um of an island's outline. The sampling
# steps along and across the rows come off the reach.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [format {[%.2f, %.2f, %.2f]} [expr {[ord::dbu_to_microns [$box yMin]] - $core_y}] \
    [expr {[ord::dbu_to_microns [$box xMin]] - $core_x}] [expr {[ord::dbu_to_microns [$box xMax]] - $core_x}]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [format {[%.2f, %.2f, %.2f, %.2f]} [expr {[ord::dbu_to_microns [$box xMin]] - $core_x}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $core_y}] [expr {[ord::dbu_to_microns [$box xMax]] - $core_x}] \
    [expr {[ord::dbu_to_microns [$box yMax]] - $core_y}]]
}

# Clock trunk buffers, the PHY clock multiplexer and the revision cells keep their places
source flow/clocks.tcl
set revision_place {288.0 37.8}
set busy {}
foreach {x y} [concat $trunk_places $scan_branch_places $utmi_mux_place $revision_place] {
  lappend busy "\[$x, $y\]"
}

# Transport parser and task table first, then the eMMC host
set likely {[[[261, 157, 1150, 826]], [[1605, 826, 1880, 1880], [1150, 0, 1880, 826]]]}

set setup [open $flow_dir/spare_rows.json w]
puts $setup "{\"rows\": \[[join $rows ,]\], \"blockages\": \[[join $blockages ,]\], \"busy\": \[[join $busy ,]\],"
puts $setup " \"likely\": $likely, \"count\": $island_count, \"reach\": 300.0, \"sample_step\": 10.0, \"sample_rows\": 2,"
puts $setup " \"island_width\": $island_width, \"island_height\": [expr {2 * $row_height}], \"row_height\": $row_height,"
puts $setup " \"site_width\": $site_width}"
close $setup
puts [exec python3 scripts/spare_islands.py $flow_dir/spare_rows.json $flow_dir/spare_islands.txt]
set islands {}
set places [open $flow_dir/spare_islands.txt]
while {[gets $places line] >= 0} {
  lappend islands $line
}
close $places

# Clock roots of the two free-running domains: the core clock's pad and the PHY clock multiplexer. Islands in the
# packet engine's part of the USB side take the PHY clock.
set core_clock [[[$block findInst u_pads.u_pad_s01_core_clk] findITerm p2c] getNet]
set phy_clock [[[$block findInst $utmi_clock_mux] findITerm X] getNet]
set packet_engine_box {200 780 560 1880}

proc fix_cell {inst x y} {
  set row [expr {round($y / $::row_height)}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [ord::microns_to_dbu [expr {$::core_x + $x}]] [ord::microns_to_dbu [expr {$::core_y + $y}]]
  $inst setPlacementStatus FIRM
}

# Every spare input tied low, outputs open; registers reset high and clocked by their domain's tree
set number 0
foreach island $islands {
  lassign $island x y
  set prefix [format spare_%02d $number]
  lassign $packet_engine_box bx1 by1 bx2 by2
  set clock [expr {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2 ? $phy_clock : $core_clock}]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set row_y $y
  foreach row $island_rows {
    set cell_x $x
    foreach {name master_name} $row {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {$pin eq "CLK"} {
          $iterm connect $clock
        } elseif {$pin eq "RESET_B"} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      if {$name eq "tielo"} {
        [$inst findITerm L_LO] connect $low
      } elseif {$name eq "tiehi"} {
        [$inst findITerm L_HI] connect $high
      }
      if {![string match dff_* $name]} {
        $inst setDoNotTouch 1
      }
      fix_cell $inst $cell_x $row_y
      set cell_x [expr {$cell_x + [ord::dbu_to_microns [$master getWidth]]}]
    }
    set row_y [expr {$row_y + $row_height}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts [format "%s at %.2f %.2f on %s" $prefix $x $y [$clock getName]]
  incr number
}

# Revision cells: the four tie pairs side by side beside the TAP, each pair's nets left as synthesis wrote them
lassign $revision_place x y
foreach bit {0 1 2 3} {
  foreach level {hi lo} {
    set inst [$block findInst u_core.u_tap.u_revision.${level}_$bit]
    if {$inst eq "NULL"} {
      error "no revision cell u_core.u_tap.u_revision.${level}_$bit"
    }
    fix_cell $inst $x $y
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  }
}
puts "spare islands: $number, revision pairs: 4"
