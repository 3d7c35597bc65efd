# Release 2.1 in the netlist of release 2.0's routed chip: the switch check's status error from a spare multiplexer,
# and revision bit 0 from its tie-high cell. Pins that leave a net take their stubs with them; the new pins are
# routed by the next stage.

source flow/platform.tcl
source flow/wires.tcl
set eco_dir $::env(ECO_DIR)
read_db $flow_dir/7_eco.odb
set block [ord::get_db_block]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The one gate that reads every net of the list, as the synthesis of release 2.0 left it
proc reader_of {master names} {
  set nets {}
  foreach name $names {
    lappend nets [find_net $name]
  }
  set found {}
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    set all 1
    foreach net $nets {
      if {$net ni $inputs} {
        set all 0
      }
    }
    if {$all && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] $master gates read $names"
  }
  return [lindex $found 0]
}

# Changed logic
#
# The init sequence fails a switch's step on link_failed | (status_step & switch_error), which synthesis built as
# NAND2(~link_failed, NAND3(switch_error, step[4], decode)). The queue already forms
# command_good = ~(link_failed | status_bad) in one NOR4. With switch_error' = SWITCH_ERROR | ~command_good the step
# fails on link_failed | (status_step & (SWITCH_ERROR | status_bad)), the patched RTL's function, since link_failed
# already fails it. A multiplexer gives switch_error' = command_good ? SWITCH_ERROR : 1.
set switch_error [find_net {u_core.u_emmc.u_cmd.shift[7]}]
set check [reader_of sg13g2_nand3_1 {{u_core.u_emmc.u_cmd.shift[7]} {u_core.u_emmc.u_init.step[4]}}]
set check_pin {}
foreach pin [$check getITerms] {
  if {[$pin getNet] eq $switch_error} {
    set check_pin $pin
  }
}
set status_gate [reader_of sg13g2_nor4_1 {{u_core.u_emmc.u_cmd.shift[29]} {u_core.u_emmc.u_cmd.shift[30]} \
  {u_core.u_emmc.u_cmd.shift[31]}}]
set command_good [[$status_gate findITerm Y] getNet]
puts "switch check [$check getName], command_good [$command_good getName] from [$status_gate getName]"

# The patched synthesis names the registers whose logic changed. Each must lie behind the switch check or behind
# revision bit 0, or the change reaches logic that this fix leaves as it was.
proc registers_after {net} {
  set found {}
  set seen [list $net]
  for {set index 0} {$index < [llength $seen] && $index < 5000} {incr index} {
    foreach iterm [[lindex $seen $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        lappend found [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}]
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ni $seen} {
          lappend seen [$pin getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}
set reached [concat [registers_after [[$check findITerm Y] getNet]] \
  [registers_after [[[$block findInst u_core.u_tap.u_revision.lo_0] findITerm L_LO] getNet]]]
set points [open $eco_dir/points/points.txt]
set unreached 0
while {[gets $points line] >= 0} {
  lassign $line kind name
  if {$kind ne "register" || $name ni $reached} {
    puts "changed point not behind the fix: $line"
    incr unreached
  }
}
close $points
if {$unreached > 0} {
  error "$unreached changed points of the patched synthesis lie outside this fix"
}

# Island
#
# The multiplexer of the island whose reach to the three nets is shortest: to the nearest piece of wire of the two
# nets that it reads, once the check's stub has left the status bit's net, and to the check's input pin.
$check_pin disconnect
set left_shapes [pin_shapes $check_pin]
lassign [cut_stub $switch_error [wire_pieces $switch_error] $left_shapes] switch_pieces switch_stub

proc reach {x y pieces} {
  set best {}
  foreach piece $pieces {
    foreach shape [piece_shapes [ord::get_db_block] $piece] {
      lassign $shape layer x1 y1 x2 y2
      set distance [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
  }
  return $best
}

set check_box [$check_pin getBBox]
set choices {}
foreach inst [$block getInsts] {
  if {![string match spare_*_mux2 [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set to_check [expr {abs($x - ([$check_box xMin] + [$check_box xMax]) / 2) + \
    abs($y - ([$check_box yMin] + [$check_box yMax]) / 2)}]
  set total [expr {[reach $x $y $switch_pieces] + [reach $x $y [wire_pieces $command_good]] + $to_check}]
  lappend choices [list $total [$inst getName]]
}
set choices [lsort -integer -index 0 $choices]
foreach choice [lrange $choices 0 4] {
  puts [format "island candidate %s: %.1f um of reach" [lindex $choice 1] [ord::dbu_to_microns [lindex $choice 0]]]
}
set mux [$block findInst [lindex $choices 0 1]]
set island [string range [$mux getName] 0 7]

# Netlist edits
#
# The multiplexer's inputs leave the island's tie-low net, A0 takes the tie-high net, and its output drives the
# check's input on a new net.
# Spare and revision cells and their nets are dont_touch to every repair, and are released for the edit alone
set lo_0 [$block findInst u_core.u_tap.u_revision.lo_0]
set hi_0 [$block findInst u_core.u_tap.u_revision.hi_0]
set lo_pin [$lo_0 findITerm L_LO]
set hi_pin [$hi_0 findITerm L_HI]
set version_0 [$lo_pin getNet]
set unread [$hi_pin getNet]
set low [find_net ${island}_low]
set high [find_net ${island}_high]
set released {}
foreach object [list $mux $check $low $high $switch_error $command_good $lo_0 $hi_0 $version_0 $unread] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend released $object
  }
}

write_pieces $switch_error $switch_pieces
set low_pieces [wire_pieces $low]
set removed {}
foreach pin {A0 A1 S} {
  set iterm [$mux findITerm $pin]
  $iterm disconnect
  lassign [cut_stub $low $low_pieces [pin_shapes $iterm]] low_pieces stub
  lappend removed {*}$stub
}
write_pieces $low $low_pieces

[$mux findITerm A0] connect $high
[$mux findITerm A1] connect $switch_error
[$mux findITerm S] connect $command_good
set status_error [odb::dbNet_create $block u_core.u_emmc.switch_status_error]
[$mux findITerm X] connect $status_error
$check_pin connect $status_error

# Revision bit 0 leaves its tie-low cell for its tie-high cell. The two cells swap nets, so that the tie-low cell
# drives the unread, unwired net that the tie-high cell had, as the unused cell of every pair does. The bit's wire
# stays for the tie-high cell beside the old one, less the via on the tie-low cell's pin.
if {[llength [$unread getITerms]] != 1 || [$unread getWire] ne "NULL"} {
  error "hi_0's own net [$unread getName] is read or wired"
}
$lo_pin disconnect
lassign [cut_pin $version_0 [wire_pieces $version_0] [pin_shapes $lo_pin]] version_pieces version_stub
write_pieces $version_0 $version_pieces
$hi_pin disconnect
$hi_pin connect $version_0
$lo_pin connect $unread

foreach object $released {
  $object setDoNotTouch 1
}
$status_error setDoNotTouch 1

# Used spares, and every stub taken
set used [open $eco_dir/spares_used.txt w]
puts $used "# island\tcell\tmaster\tfunction\tconnections"
set connections {}
foreach pin {A0 A1 S X} {
  lappend connections "$pin=[[[$mux findITerm $pin] getNet] getName]"
}
puts $used [join [list $island [$mux getName] [[$mux getMaster] getName] \
  "switch status error: S ? A1 : A0, SWITCH_ERROR unless the queue's command_good" {*}$connections] "\t"]
close $used

set stubs [open $eco_dir/stubs.txt w]
foreach {net pieces} [list [$switch_error getName] $switch_stub [$low getName] $removed \
  [$version_0 getName] $version_stub] {
  foreach piece $pieces {
    puts $stubs "$net\t$piece"
  }
  puts "stub of $net: [llength $pieces] pieces taken"
}
close $stubs

set changed [open $eco_dir/changed_nets.txt w]
foreach net [list $switch_error $command_good $status_error $high $low $version_0] {
  puts $changed [$net getName]
}
close $changed

write_db $eco_dir/8_1_spares.odb
