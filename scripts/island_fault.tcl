# Planted fault of the island check: a copy of a database with one island's tie cut, the island removed, or one
# island's multiplexer wired as a metal fix would use it

read_db $::env(ISLAND_FAULT_FROM)
set block [ord::get_db_block]
set island [expr {$::env(ISLAND_FAULT) in {used wired} ? "spare_02" : "spare_07"}]

set cells {}
foreach inst [$block getInsts] {
  if {[string match ${island}_* [$inst getName]]} {
    lappend cells $inst
  }
}
if {![llength $cells]} {
  error "no island $island in $::env(ISLAND_FAULT_FROM)"
}

# The floorplan sets dont-touch on the island's gates and tie nets, and the database refuses to edit those
foreach inst $cells {
  $inst setDoNotTouch 0
}
foreach level {low high} {
  set net [$block findNet ${island}_$level]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}

if {$::env(ISLAND_FAULT) eq "island"} {
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach level {low high} {
    set net [$block findNet ${island}_$level]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  puts "$island removed, [llength $cells] cells"
} elseif {$::env(ISLAND_FAULT) eq "tie"} {
  set iterm [[$block findInst ${island}_nand2_0] findITerm A]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${island}_low"} {
    error "${island}_nand2_0 A is not on ${island}_low"
  }
  $iterm disconnect
  puts "${island}_nand2_0 A cut from ${island}_low"
} elseif {$::env(ISLAND_FAULT) in {used wired}} {
  # Select and one data input on two response bits, the output on a net of its own, the other input left on its tie
  set mux [$block findInst ${island}_mux2]
  foreach {pin net_name} {S {u_core.u_emmc.u_cmd.response\[1\]} A0 {u_core.u_emmc.u_cmd.response\[2\]}} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name"
    }
    [$mux findITerm $pin] disconnect
    [$mux findITerm $pin] connect $net
  }
  [$mux findITerm X] connect [odb::dbNet_create $block ${island}_mux2_out]
  puts "${island}_mux2 on response bits 1 and 2, output ${island}_mux2_out"

  # An unused spare on a response bit too
  if {$::env(ISLAND_FAULT) eq "wired"} {
    set iterm [[$block findInst ${island}_nand2_0] findITerm A]
    $iterm disconnect
    $iterm connect [$block findNet {u_core.u_emmc.u_cmd.response\[2\]}]
    puts "${island}_nand2_0 A on response bit 2"
  }
} else {
  error "ISLAND_FAULT is tie, island, used or wired, not $::env(ISLAND_FAULT)"
}

write_db $::env(ISLAND_FAULT_DB)
