# Static IR drop and per-segment currents of the core supplies, at a given power for every instance

set layout $::env(IR_DEF)
set power_file $::env(IR_POWER)
set out_dir $::env(IR_OUT)
set supply 1.08

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count 1
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
  read_lef $platform/lef/$lef.lef
}
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $memories/lef/$macro.lef
}
read_def $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and cut resistances are the technology LEF's, as sign-off takes them
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts "[$layer getName] [$layer getResistance] ohm"
  }
}

foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# Instance powers, in watts, by name without escapes
set watts {}
set table [open $power_file]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name value
  dict set watts $name $value
}
close $table

set total 0.0
set given 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
    incr given
  }
}
if {$given != [dict size $watts]} {
  error "[expr {[dict size $watts] - $given}] instances of $power_file are not in $layout"
}
puts [format "power given to %d instances: %.4f mW" $given [expr {$total * 1000}]]

# Each net is fed at its pad pins, the six bond pads' TopMetal2 squares, which are its only ports
foreach name {VDD VSS} {
  set pins 0
  foreach port [[$block findNet $name] getBTerms] {
    incr pins [llength [$port getBPins]]
  }
  puts "$name fed at $pins pad pins"
  analyze_power_grid -net $name -voltage_file $out_dir/$name.voltage.csv -enable_em -em_outfile $out_dir/$name.current.csv
}
