# Floorplan: outline, pad ring, macros and placement guides

source flow/platform.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
  read_lef $memories/lef/$macro.lef
}
read_verilog $flow_dir/1_synth.v
link_design kourou_udc
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# Outline: the core plus, on each side, 40 um of core ring, 180 um of pad cell and 140 um of bond pad and seal ring.
# The core is set from the routed cells: 0.995 mm2 of cells and diodes with 0.818 mm2 of macros filled 53.7% of a
# 1,840 um square (run routed), so the core is 1,880 um, fixed at RTL freeze. Macros, guides and blockages keep the
# places of the 1,840 um plan (the plan's 1,760 um layout stretched by 1840/1760); the 40 um gained lie along the east
# and north edges.
set core_side 1880.0
set core_margin 360.0
set die_side [expr {$core_side + 2 * $core_margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]

# Tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows 140 um inside the die edge
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# Pads by the port on their pad pin, supply pads by master in name order
source flow/pads.tcl
set block [ord::get_db_block]
set supply_pads {}
foreach {supply master} $supply_masters {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  dict set supply_pads $supply [lsort -dictionary $found]
}
foreach {side row} $pad_rows {
  set names {}
  foreach entry [dict get $pad_sides $side] {
    if {[dict exists $supply_pads $entry]} {
      set left [dict get $supply_pads $entry]
      if {![llength $left]} {
        error "no $entry pad left for the $side side"
      }
      lappend names [lindex $left 0]
      dict set supply_pads $entry [lrange $left 1 end]
      continue
    }
    set port [$block findBTerm $entry]
    if {$port eq "NULL"} {
      error "no port $entry for the $side side"
    }
    set pad ""
    foreach iterm [[$port getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad"} {
        set pad [[$iterm getInst] getName]
      }
    }
    if {$pad eq ""} {
      error "port $entry reaches no pad"
    }
    lappend names $pad
  }
  if {$side in $pad_reversed} {
    set names [lreverse $names]
  }
  place_pads -row $row $names
}
dict for {supply left} $supply_pads {
  if {[llength $left]} {
    error "$supply pads without a place: $left"
  }
}

# Corners, I/O fill between every two pads, abutted rails and bond pads
place_corners sg13g2_Corner
foreach {side row} $pad_rows {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads
remove_io_rows

# Macros in core coordinates: name pattern, lower-left corner and orientation. The status SRAM stands against the
# west edge just below the USB side, pins down to the parser. At the USB side's south edge it took 417 of the
# 544 um through which the USB side's traffic passes the banks, and its two side channels overflowed.
set core [[$block getCoreArea] ll]
set core_x [ord::dbu_to_microns [lindex $core 0]]
set core_y [ord::dbu_to_microns [lindex $core 1]]
set macro_places {
  {*u_buf.bank\[0\]*}      543.64   825.91 MX
  {*u_buf.bank\[1\]*}      543.64  1109.58 R0
  {*u_buf.bank\[2\]*}      543.64  1330.15 MX
  {*u_buf.bank\[3\]*}      543.64  1613.83 R0
  {*u_buf.bank\[4\]*}     1188.30   825.91 MX
  {*u_buf.bank\[5\]*}     1188.30  1109.58 R0
  {*u_buf.bank\[6\]*}     1188.30  1330.15 MX
  {*u_buf.bank\[7\]*}     1188.30  1613.83 R0
  {*u_task.ctx_cmd.*}      295.61   397.27 R0
  {*u_task.ctx_prog.*}     295.61   481.63 MX
  {*u_stat.mem.*}            0.00   620.00 R0
}
set placed {}
foreach {pattern x y orientation} $macro_places {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  # Lower-left corner on the site and row grid
  set x [expr {$core_x + round($x / 0.48) * 0.48}]
  set y [expr {$core_y + round($y / 3.78) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend placed [$inst getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# No rows within 20 um of a macro, and the pin channels kept light for the macros' own buffers
cut_rows -halo_width_x 20 -halo_width_y 20
foreach {x y} {543.64 1017.25 1188.30 1017.25 543.64 1521.49 1188.30 1521.49} {
  set x1 [expr {$core_x + $x}]
  set y1 [expr {$core_y + $y}]
  create_blockage -region [list $x1 $y1 [expr {$x1 + 416.64}] [expr {$y1 + 92.0}]] -max_density 40
}

source flow/spares.tcl

write_db $flow_dir/2_1_floorplan.odb
