# Clock trees: the core clock's trunk from its corner pad, then a tree below each root

source flow/platform.tcl
source flow/clocks.tcl
read_db $flow_dir/3_5_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# A chain of fixed buffers from a net, which takes over the given loads; returns the buffers
proc buffer_chain {from places names loads} {
  set block [ord::get_db_block]
  set buffers {}
  foreach {x y} $places name $names {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell] $name]
    set to [odb::dbNet_create $block ${name}_net]
    $to setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $to
    }
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $to
    $buffer setLocation [ord::microns_to_dbu [expr {$::core_x + $x}]] [ord::microns_to_dbu [expr {$::core_y + $y}]]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set from $to
  }
  return $buffers
}

# Core clock trunk: buffers on a diagonal from the southwest pad to a root below the bank array's south edge.
# The way bends west of the context SRAMs, so no trunk buffer lands in their keep-out, and stays monotone,
# so its length is that of the straight line. Every clock load moves to the root, and a data load of the pad
# (the boundary register's sample) stays.
set pad_net [pad_net core_clk]
set clock_loads {}
foreach iterm [$pad_net getITerms] {
  if {![$iterm isOutputSignal] && [is_clock_load $iterm]} {
    lappend clock_loads $iterm
  }
}
set names {}
for {set index 0} {$index < [llength $trunk_places] / 2 - 1} {incr index} {
  lappend names core_clk_trunk_$index
}
lappend names core_clk_root
set trunk_buffers [buffer_chain $pad_net $trunk_places $names $clock_loads]
set root_net [[[lindex $trunk_buffers end] findITerm X] getNet]

# Scan clock branch: the PHY clock multiplexer's core_clk input comes straight from the pad along the west edge.
# Below the root, the multiplexer and the PHY tree behind it would come on top of the core tree's latency,
# and in scan mode the PHY registers would take their clock 2 ns after the core registers.
set clock_mux [$block findInst $utmi_clock_mux]
if {$clock_mux eq "NULL"} {
  error "no PHY clock multiplexer $utmi_clock_mux"
}
set names {}
for {set index 0} {$index < [llength $scan_branch_places] / 2} {incr index} {
  lappend names core_clk_scan_$index
}
set scan_buffers [buffer_chain $pad_net $scan_branch_places $names [list [$clock_mux findITerm $utmi_mux_scan_pin]]]

# Trunk and branch nets up to the root's input and the multiplexer
set fixed_buffers [concat $trunk_buffers $scan_buffers]
set fixed_nets [list $pad_net]
foreach buffer $fixed_buffers {
  set net [[$buffer findITerm X] getNet]
  if {$net ne $root_net} {
    lappend fixed_nets $net
  }
}

# PHY clock multiplexer next to the utmi_clk pad, so that its tree starts in the northwest with the PHY logic
lassign $utmi_mux_place x y
$clock_mux setLocation [ord::microns_to_dbu [expr {$core_x + $x}]] [ord::microns_to_dbu [expr {$core_y + $y}]]
$clock_mux setPlacementStatus PLACED

detailed_placement
foreach buffer $fixed_buffers {
  $buffer setPlacementStatus FIRM
  set_dont_touch [$buffer getName]
}
foreach net $fixed_nets {
  set_dont_touch [$net getName]
}

# Trunk wires from the pad to the root at twice the least width and spacing on every layer
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list $pad_net]
foreach buffer [lrange $trunk_buffers 0 end-1] {
  lappend trunk_nets [[$buffer findITerm X] getNet]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "core_clk trunk: [llength $trunk_buffers] buffers, nets [lmap net $trunk_nets {$net getName}]"

# Roots of the trees: the core trunk's end, the PHY multiplexer's output, the TCK pad and the eMMC capture
# multiplexer's output
set emmc_mux [$block findInst $emmc_clock_mux]
if {$emmc_mux eq "NULL"} {
  error "no eMMC capture clock multiplexer $emmc_clock_mux"
}
set roots [list $root_net [[$clock_mux findITerm X] getNet] [pad_net jtag_tck] [[$emmc_mux findITerm X] getNet]]

# Trees behind the clock gates and the TCK inverter come first, so that the trees from the roots can balance
# their delay; built in one call, each gated branch starts at a leaf of the root's tree and ends 0.4 ns late.
set branches {}
foreach root $roots {
  foreach net [lrange [clock_network $root] 1 end] {
    lappend branches [$net getName]
  }
}
puts "gated and inverted branches: [llength $branches]"

# Clusters of at most 8 sinks for the kit's fanout limit, skew bounded, no rule on any tree net.
# The slew aim keeps register clock pins near 140 ps at the typical corner, under sign-off's 150 ps with its extra
# wire capacitance.
set tree_options [list -buf_list $tree_cells -sink_clustering_size 8 -max_skew $tree_skew -max_slew $tree_slew -apply_ndr none]
clock_tree_synthesis -clk_nets $branches {*}$tree_options
clock_tree_synthesis -clk_nets [lmap net $roots {$net getName}] {*}$tree_options

# SRAM reads against the tree. A 512x32 read takes up to 7.0 ns with the late derate, so its read data registers
# need their clock no earlier than the macro's. Where a group of them on one leaf net takes its clock less than
# 0.25 ns after the macro, and no more than 0.2 ns after the tree's earliest clock pin, it gets a buffer of its own,
# about 0.3 ns late, which the paths out of the registers have to spare. Buffering every group, or moving the macros' clock pins a level up as well, took the skew over all
# sinks to 0.70 and 0.72 ns, beyond the 0.6 ns limit.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_arrival {iterm} {
  set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [[$iterm getInst] getName]"
  }
  return $arrival
}
proc read_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf} $master]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
          lappend registers $inst
        }
      }
    }
  }
  return [lsort -unique $registers]
}
# The earliest register or SRAM clock pin of the core tree, against which the skew limit counts
set earliest ""
foreach inst [$block getInsts] {
  set pin [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "A_CLK" : "CLK"}]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [string match *lgcp* [[$inst getMaster] getName]]
      || ![string match *core_clk* [[$pin getNet] getName]]} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
}
puts "earliest core clock pin at [format %.3f $earliest] ns"

set delayed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_arrival [clock_arrival [$macro findITerm A_CLK]]

  # Read data registers by clock net, eight at most to a buffer
  set groups [dict create]
  foreach register [read_registers $macro] {
    dict lappend groups [[[$register findITerm CLK] getNet] getName] $register
  }
  dict for {net registers} $groups {
    set latest 0.0
    foreach register $registers {
      set latest [expr {max($latest, [clock_arrival [$register findITerm CLK]])}]
    }
    if {$latest - $macro_arrival >= 0.25 || $latest > $earliest + 0.2} {
      continue
    }
    for {set first 0} {$first < [llength $registers]} {incr first 8} {
      set chunk [lrange $registers $first [expr {$first + 7}]]
      set x 0.0
      set y 0.0
      foreach register $chunk {
        lassign [$register getLocation] rx ry
        set x [expr {$x + [ord::dbu_to_microns $rx] / [llength $chunk]}]
        set y [expr {$y + [ord::dbu_to_microns $ry] / [llength $chunk]}]
      }
      set name read_clock_$delayed
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
      set to [odb::dbNet_create $block ${name}_net]
      $to setSigType CLOCK
      [$buffer findITerm A] connect [$block findNet $net]
      [$buffer findITerm X] connect $to
      foreach register $chunk {
        set clock_pin [$register findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $to
      }
      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $buffer setPlacementStatus PLACED
      incr delayed
    }
  }
}
puts "read data register clock buffers: $delayed"

# Trunk and tree at the slow and fast corners, from the clock pads
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Insertion from the pads and skew at the slow corner, rising edges, without the variation derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_clock_latency -corner slow -digits 3

write_db $flow_dir/4_1_clock.odb
