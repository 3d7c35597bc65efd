# Timing ECO on the routed chip, timed on sign-off's own extraction at each corner

source flow/platform.tcl
read_db $flow_dir/6_final.odb
source $platform/setRC.tcl

# Sign-off extracts with its own via resistances and times the slow corner with 12% more capacitance, the fast one
# with 12% less. The last misses of the routed chip were all there, on long chains of weak cells, so the repair
# reads sign-off's parasitics of this very layout instead of extracting anew.
set parasitics $flow_dir/eco_signoff/parasitics
read_spef -name slow_wires $parasitics/slow_1p08V_125C.spef
read_spef -name fast_wires $parasitics/fast_1p32V_m40C.spef
set scene_spef(slow) slow_wires
set scene_spef(fast) fast_wires
source flow/scenes.tcl
# The eMMC captures' hold at the returned clock's real edge, in the two modes that have that clock
source flow/returned_edge.tcl
foreach mode {func mbist} {
  foreach corner {slow fast} {
    set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
    set_returned_edge [file rootname [file tail [lindex $libs 1]]] ${mode}_$corner
  }
}
report_scenes

# Pads' core-side data pins lie 40 um and more outside the rows, and a weak buffer there slows the whole pad: the
# repair leaves buf_1 and buf_2 on these nets, so they become buf_4 first
remove_fillers
global_route -start_incremental
set pad_drivers 0
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm c2p]
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    replace_cell [[$driver getInst] getName] sg13g2_buf_4
    incr pad_drivers
  }
}
puts "pad drivers sized up: $pad_drivers"

# SRAM clock pins behind the registers'. The tree is balanced on placement estimates, and the routed wires can bring
# an SRAM's clock pin in ahead of every register's, where it widens the skew that the specification bounds. Such an
# SRAM gets a buffer of its own at the pin, the least delay from the list below that brings the pin level with the
# earliest register; the read paths out of it give up that much.
source flow/clocks.tcl
set delay_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
proc rise_arrival {iterm} {
  set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [[$iterm getInst] getName]"
  }
  return $arrival
}
set block [ord::get_db_block]
set core_root [[[$block findInst core_clk_root] findITerm X] getNet]
set register_earliest ""
set macro_pins {}
foreach net [clock_network $core_root] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$master isBlock]} {
      if {$pin_name eq "A_CLK"} {
        lappend macro_pins $iterm
      }
      continue
    }
    if {$pin_name ne "CLK" || [string match *lgcp* [$master getName]]} {
      continue
    }
    set arrival [rise_arrival $iterm]
    if {$register_earliest eq "" || $arrival < $register_earliest} {
      set register_earliest $arrival
    }
  }
}
puts [format "earliest register clock pin at %.3f ns" $register_earliest]
set delayed 0
foreach pin $macro_pins {
  set macro [$pin getInst]
  set arrival [rise_arrival $pin]
  if {$arrival >= $register_earliest} {
    continue
  }
  set name sram_clock_$delayed
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] $name]
  set to [odb::dbNet_create $block ${name}_net]
  $to setSigType CLOCK
  set from [$pin getNet]
  $pin disconnect
  $pin connect $to
  [$buffer findITerm A] connect $from
  [$buffer findITerm X] connect $to
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  foreach cell [lrange $delay_cells 1 end] {
    if {[rise_arrival $pin] >= $register_earliest} {
      break
    }
    replace_cell $name $cell
  }
  puts [format "%s clock pin %.3f ns, %.3f ns behind %s" [$macro getName] $arrival [rise_arrival $pin] \
    [[$buffer getMaster] getName]]
  incr delayed
}
puts "SRAM clock buffers: $delayed"
detailed_placement
global_connect

# The SRAMs' output nets and their loads stay as placed through the setup repair. Sized up there, a load 200 um from
# its pin moved away from its antenna diode and took the net past the outputs' 64 fF limit, and moving such loads
# beside the pins crowded the pin channels.
set held {}
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lappend held $net
    foreach load [$net getITerms] {
      if {[$load getInst] ne $macro} {
        lappend held [$load getInst]
      }
    }
  }
}
set held [lsort -unique $held]
set released {}
foreach object $held {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend released $object
  }
}
puts "SRAM output nets and loads held: [llength $released]"

# Slews and loads on sign-off's parasitics, which judges them there. A bank's BIST data net, driven by a buf_2 from
# 480 um away, ended 4% over its pins' slew limit when the routed wires were only repaired for timing.
repair_design -slew_margin 10 -cap_margin 10

# Setup first, then hold with its margin into the SRAMs, each ending with the cells legal. A first setup round at a
# margin of 0.1 ns was taken back whole, as it ended worse than it began, so the margin rises in a second round.
repair_timing -setup -setup_margin 0.05 -skip_gate_cloning
repair_timing -setup -setup_margin 0.1 -skip_gate_cloning
foreach object $released {
  $object setDoNotTouch 0
}
repair_timing -hold -hold_margin 0.03
detailed_placement
global_connect
global_route -end_incremental
report_scenes

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $flow_dir/reports/eco_antenna.rpt]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
  detailed_placement
  global_connect
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $flow_dir/reports/eco_antenna.rpt]
}
puts "antenna violations: $antennas"

# Plain fill cells again; sign-off times the result
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $flow_dir/reports/eco_drc.rpt
report_design_area

write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_antennanp} $flow_dir/7_eco.v
set_mode func
write_sdc $flow_dir/7_eco.sdc
