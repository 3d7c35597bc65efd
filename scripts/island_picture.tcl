# Picture of the spare-cell islands and revision cells on the placed floorplan: openroad -exit
# scripts/island_picture.tcl, with QT_QPA_PLATFORM=offscreen, and PICTURE for another file than runs/spare_islands.png

set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set picture runs/spare_islands.png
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
read_def $flow_dir/3_5_place.def
source flow/clocks.tcl

# Islands by the domain of their registers' clock
set block [ord::get_db_block]
set phy_clock [[[$block findInst $utmi_clock_mux] findITerm X] getNet]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_dff_0$} [$inst getName] -> island]} {
    dict set domains $island [expr {[[$inst findITerm CLK] getNet] eq $phy_clock ? "utmi_clk" : "core_clk"}]
  }
}
if {![dict size $domains]} {
  error "no spare islands in $flow_dir/3_5_place.def"
}

# Highlight groups: green for core_clk islands, pink for utmi_clk islands, yellow for the revision cells
set groups {core_clk 0 utmi_clk 3 revision 1}
set colors {core_clk green utmi_clk magenta revision yellow}
set highlights {}
set outlines [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([0-9]+)_} $name -> island]} {
    set kind [dict get $domains $island]
    set key $island
  } elseif {[string match u_core.u_tap.u_revision.* $name]} {
    set kind revision
    set key revision
  } else {
    continue
  }
  lappend highlights $name [dict get $groups $kind]
  set box [$inst getBBox]
  if {![dict exists $outlines $key]} {
    dict set outlines $key [list $kind [$box xMax] [$box yMin] [$box yMax]]
  }
  lassign [dict get $outlines $key] kind x y1 y2
  dict set outlines $key [list $kind [expr {max($x, [$box xMax])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($y2, [$box yMax])}]]
}

# Island numbers beside the islands, and a key below the die
set labels {}
dict for {key outline} $outlines {
  lassign $outline kind x y1 y2
  set y [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]
  lappend labels [expr {[ord::dbu_to_microns $x] + 6.0}] $y {left center} $key [dict get $colors $kind] 14
}
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set key_y -60.0
foreach {kind text} {core_clk "islands clocked by core_clk" utmi_clk "islands clocked by utmi_clk"
                     revision "revision tie pairs"} {
  set x [expr {$die_width * ([lsearch $colors $kind] / 2) / 3.0 + 40.0}]
  lappend labels $x $key_y {left center} $text [dict get $colors $kind] 16
}

# Only the GUI draws highlights and labels, so the picture is taken in it, with the layers, nets and the other
# standard cells off
file delete $picture
gui::show {
  foreach {name group} $highlights {
    gui::highlight_inst $name $group
  }
  foreach {x y anchor text color size} $labels {
    add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
  }
  gui::set_display_controls Layers/* visible false
  gui::set_display_controls Nets/* visible false
  gui::set_display_controls Instances/StdCells/* visible false
  save_image -area [list 0 -120 $die_width [ord::dbu_to_microns [$die yMax]]] -resolution 2.6 $picture
} false
if {![file exists $picture]} {
  error "no picture written to $picture"
}
puts "$picture: [dict size $domains] islands, [expr {[llength $highlights] / 2}] cells highlighted"
