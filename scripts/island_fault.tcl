# Planted fault of the island check: a copy of a database with one island's tie cut, or with the island removed

read_db $::env(ISLAND_FAULT_FROM)
set block [ord::get_db_block]
set island spare_07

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
} else {
  error "ISLAND_FAULT is tie or island, not $::env(ISLAND_FAULT)"
}

write_db $::env(ISLAND_FAULT_DB)
