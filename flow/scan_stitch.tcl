# Scan stitching by location: eight balanced chains, ordered by clock tree

source flow/platform.tcl
read_db $flow_dir/3_1_global.odb
source flow/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops by tree, each tree in bands of rows, alternate bands run back. Falling-edge flops go to the chain
# heads, one chain after another: between two rising-edge flops one would take its bit in the same shift cycle as
# the next flop and shorten the chain by one.
set flops {}
set falling {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]] && ![string match $scan_spares [$inst getName]]} {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $scan_band)}]
    set along [expr {$band % 2 ? -$x : $x}]
    set entry [list [clock_root [$inst findITerm CLK]] $band $along $inst]
    if {[clock_inverted [$inst findITerm CLK]]} {
      lappend falling $entry
    } else {
      lappend flops $entry
    }
  }
}
set falling [lsort -integer -index 2 $falling]
set falling [lsort -integer -index 1 $falling]
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -index 0 $flops]
set total [llength $flops]
if {$total < $scan_chains} {
  error "only $total scan flops"
}

# Chain heads at the scan input pads, tails at the placeholders behind the scan output pads
set heads {}
foreach port $scan_inputs {
  set head ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set head [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  if {$head eq "" || $head eq "NULL"} {
    error "scan input $port reaches no pad"
  }
  lappend heads $head
}
set tails {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [string match $scan_placeholders [$inst getName]]} {
    lappend tails [list [string map {\\ {}} [$inst getName]] $inst]
  }
}
set tails [lsort -dictionary -index 0 $tails]
if {[llength $tails] != $scan_chains} {
  error "[llength $tails] scan placeholders for $scan_chains chains"
}

# Output net of a flop, made where only Q_N was used
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# Rising-edge flops by chain, then each falling-edge flop to the chain with the nearest rising-edge flop, at most
# an even share a chain. In functional use the path from the last falling-edge flop to the chain's first
# rising-edge flop has half a core cycle, so the chain's rising part is turned round to start at the flop nearest to
# it; the turn costs one long wire with a whole cycle.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set rising_by_chain {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chains}]
  lappend rising_by_chain [lrange $flops $start [expr {$end - 1}]]
  set start $end
}
set share [expr {([llength $falling] + $scan_chains - 1) / $scan_chains}]
set falling_by_chain [lrepeat $scan_chains {}]
foreach entry $falling {
  set inst [lindex $entry 3]
  set best -1
  set best_distance 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[llength [lindex $falling_by_chain $chain]] >= $share} {
      continue
    }
    foreach member [lindex $rising_by_chain $chain] {
      set d [distance $inst [lindex $member 3]]
      if {$best < 0 || $d < $best_distance} {
        set best $chain
        set best_distance $d
      }
    }
  }
  lset falling_by_chain $best [concat [lindex $falling_by_chain $best] [list $entry]]
}

set report [open $flow_dir/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set from [lindex $heads $chain]
  set tree ""
  set previous ""
  set members {}
  foreach entry [lindex $falling_by_chain $chain] {
    lappend members [concat $entry 1]
  }
  set heads_falling [llength $members]
  set rising [lindex $rising_by_chain $chain]
  if {$heads_falling} {
    set last [lindex $members end 3]
    set turn 0
    set turn_distance -1
    for {set index 0} {$index < [llength $rising]} {incr index} {
      set d [distance $last [lindex $rising $index 3]]
      if {$turn_distance < 0 || $d < $turn_distance} {
        set turn $index
        set turn_distance $d
      }
    }
    set rising [concat [lrange $rising $turn end] [lrange $rising 0 [expr {$turn - 1}]]]
  }
  foreach entry $rising {
    lappend members [concat $entry 0]
  }
  set previous_falling 0
  foreach member $members {
    lassign $member root band along inst inverted
    # A lock-up latch, open while the clock is low, where the chain passes to another tree. After a falling-edge
    # flop the next one has half a shift cycle already. Its reset is tied off: taken from the flop, it made the latch a
    # register of the reset port, whose clock arrival is held to the mean, and the latch opens on the falling edge,
    # which the clock pad passes 0.7 ns later than the rising one.
    if {$previous ne "" && $root ne $tree && !$previous_falling} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_$chain\_$lockups"]
      [$latch findITerm D] connect $from
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie [odb::dbInst_create $block [$db findMaster $lockup_tie] "scan_lockup_$chain\_$lockups\_tie"]
      set high [odb::dbNet_create $block "scan_lockup_$chain\_$lockups\_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      set from [odb::dbNet_create $block "scan_lockup_$chain\_$lockups\_q"]
      [$latch findITerm Q] connect $from
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      $tie setLocation {*}[$inst getLocation]
      $tie setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SCD] connect $from
    set from [output_net $inst]
    set tree $root
    set previous $inst
    set previous_falling $inverted
  }
  # A buffer from the last flop takes the tie's place on the placeholder net, so the flop keeps its own loads
  # and the equivalence check can tie the placeholder low again by taking the buffer out
  lassign [lindex $tails $chain] name tie
  set tail [[$tie findITerm L_LO] getNet]
  set location [$tie getLocation]
  odb::dbInst_destroy $tie
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] [string map {_tie_ _buffer_} $name]]
  [$buffer findITerm A] connect $from
  [$buffer findITerm X] connect $tail
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts $report "chain $chain [llength $members] [lindex $scan_inputs $chain] [$buffer getName] [$tail getName] [$previous getName]"
  if {$heads_falling} {
    puts "chain $chain starts with $heads_falling falling-edge flops"
  }
}
close $report
puts "scan chains: $scan_chains of [expr {$total + [llength $falling]}] flops ([llength $falling] falling-edge at the heads), $lockups lock-up latches"

write_db $flow_dir/3_2_stitch.odb
