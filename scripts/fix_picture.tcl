# Picture of release 2.1's changed nets on the routed layout: openroad -exit scripts/fix_picture.tcl, with
# QT_QPA_PLATFORM=offscreen, and PICTURE for another file than runs/fix_branches.png

set eco_dir build/eco
set picture runs/fix_branches.png
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
  read_lef $platform/lef/$lef.lef
}
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $memories/lef/$macro.lef
}
read_def $eco_dir/8_eco.def
set block [ord::get_db_block]

# Changed nets of the switch fix in their own colours, the revision bit left out, and the area around them
set nets {}
set names [open $eco_dir/changed_nets.txt]
while {[gets $names name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $eco_dir/8_eco.def"
  }
  set revision 0
  foreach iterm [$net getITerms] {
    if {[string match *u_revision* [[$iterm getInst] getName]]} {
      set revision 1
    }
  }
  if {!$revision} {
    lappend nets $net
  }
}
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
foreach net $nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x1 [expr {min($x1, [ord::dbu_to_microns [$box xMin]])}]
    set y1 [expr {min($y1, [ord::dbu_to_microns [$box yMin]])}]
    set x2 [expr {max($x2, [ord::dbu_to_microns [$box xMax]])}]
    set y2 [expr {max($y2, [ord::dbu_to_microns [$box yMax]])}]
  }
}

# Only the GUI draws highlights, so the picture is taken in it, with the layers, other nets and cells off and the
# used spare highlighted
file delete $picture
gui::show {
  set group 0
  foreach net $nets {
    gui::highlight_net [$net getName] $group
    incr group
  }
  foreach line [split [string trim [read [open $eco_dir/spares_used.txt]]] "\n"] {
    if {![string match #* $line]} {
      gui::highlight_inst [lindex [split $line "\t"] 1] 7
    }
  }
  gui::set_display_controls Layers/* visible false
  gui::set_display_controls Nets/* visible false
  gui::set_display_controls Instances/StdCells/* visible false
  save_image -area [list [expr {$x1 - 20}] [expr {$y1 - 20}] [expr {$x2 + 20}] [expr {$y2 + 20}]] -resolution 0.25 \
    $picture
} false
if {![file exists $picture]} {
  error "no picture written to $picture"
}
puts "$picture: [llength $nets] nets in [format {%.0f %.0f %.0f %.0f} $x1 $y1 $x2 $y2] um"
