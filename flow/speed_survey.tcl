# Placed timing of one mode at one corner, for the speed survey
#
# One corner a session, because a forwarded clock's latency mixes the corners when both are loaded. On the placed
# database the core clock stays ideal, and emmc_clk takes the delay from its divider through the pad as source
# latency, so an eMMC port is timed by the difference between the data and clock pad paths.

set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
if {[info exists ::env(CORE_PERIOD)]} {
  set ::core_period $::env(CORE_PERIOD)
}
set mode $::env(SURVEY_MODE)
set corner $::env(SURVEY_CORNER)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set_thread_count 4

# One corner's views
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach macro $macros {
    read_liberty $memories/lib/${macro}_slow_1p08V_125C.lib
  }
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  foreach macro $macros {
    read_liberty $memories/lib/${macro}_fast_1p32V_m55C.lib
  }
}

# The placed database unless SURVEY_STAGE names a later one, whose clock trees are timed as built
set stage 3_5_place
if {[info exists ::env(SURVEY_STAGE)]} {
  set stage $::env(SURVEY_STAGE)
}
read_db $flow_dir/$stage.odb
set out $flow_dir/survey/$stage
file mkdir $out
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# The forwarded clock's latency from its divider register through the pad, which the ideal core clock leaves out, as
# a source latency of emmc_clk
proc path_span {path_end} {
  set points [get_property $path_end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}
if {$stage ne "3_5_place"} {
  set_propagated_clock [all_clocks]
} elseif {[llength [get_clocks -quiet emmc_clk]]} {
  # The returned clock starts at the pad's pin, so the path ends at the pad's input and the pad's own arc is added
  set clock_pad_in [get_pins u_pads.u_pad_*_emmc_clk/c2p]
  set pad_arc [get_timing_edges -from $clock_pad_in -to [get_pins u_pads.u_pad_*_emmc_clk/pad]]
  set late [expr {[path_span [lindex [find_timing_paths -unconstrained -path_delay max -through $clock_pad_in] 0]] \
    + max([get_property $pad_arc delay_max_rise], [get_property $pad_arc delay_max_fall])}]
  set early [expr {[path_span [lindex [find_timing_paths -unconstrained -path_delay min -through $clock_pad_in] 0]] \
    + min([get_property $pad_arc delay_min_rise], [get_property $pad_arc delay_min_fall])}]
  puts [format "emmc_clk latency from its divider at the %s corner: %.3f to %.3f ns" $corner $early $late]
  set_clock_latency -source -late $late [get_clocks emmc_clk]
  set_clock_latency -source -early $early [get_clocks emmc_clk]
}

# What a path end is: a port, a clock source, a register, or the master of a macro
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [get_name [get_property [get_property $pin instance] cell]]
  if {[string match RM_IHPSG13_* $master]} {
    return $master
  }
  return register
}

proc path_row {path_end} {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set levels 0
  set cell_delay 0.0
  set wire_delay 0.0
  # The start's own delay (clock to output, or an SRAM's access) counts as cell delay on a one-cycle path of one clock
  set points [get_property $path_end points]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] eq [get_name $end_clock] \
    && ![$path_end is_path_delay]} {
    set launch [expr {([$path_end target_clk_time] + [$path_end source_clk_latency]) * 1e9 \
      - [get_property $end_clock period]}]
    set cell_delay [expr {[get_property [lindex $points 0] arrival] - $launch}]
  }
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      # A step into a cell's input or a port is wire, a step to a cell's output is the cell
      if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
        set wire_delay [expr {$wire_delay + $step}]
      } else {
        set cell_delay [expr {$cell_delay + $step}]
        incr levels
      }
    }
    set previous [list $pin $arrival]
  }
  set bound [expr {[$path_end is_path_delay] ? "max_delay" : "-"}]
  return [format "%s\t%s\t%s\t%s\t%.3f\t%s\t%d\t%.3f\t%.3f" $start [pin_kind $start_pin] $end [pin_kind $end_pin] \
    [get_property $path_end slack] $bound $levels $cell_delay $wire_delay]
}

# Every endpoint within 5% of the core period, and the worst 300 of each path group: start, end, slack, whether a
# max-delay bound sets it, levels of logic, and the delay of cells and of wires along the path
set name ${mode}_$corner
set margin [expr {0.05 * $::core_period}]
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set seen {}
set file [open $out/$name.ends.tsv w]
puts $file "start\tstart_kind\tend\tend_kind\tslack\tbound\tlevels\tcell_ns\twire_ns"
set misses 0
lappend path_ends {*}[find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1]

# The worst paths into and out of each kind of SRAM, which may lie outside both lists
set memories_512 [get_cells -hierarchical * -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
set memories_64 [get_cells -hierarchical * -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"]
set memory_inputs [get_pins -of_objects [concat $memories_512 $memories_64] -filter "direction == input"]
lappend path_ends {*}[find_timing_paths -path_delay max -to $memory_inputs -group_path_count 50 -endpoint_path_count 1]
foreach memories [list $memories_512 $memories_64] {
  lappend path_ends {*}[find_timing_paths -path_delay max -from $memories -group_path_count 50 -endpoint_path_count 1]
}

# And the worst ends of each unit of the core
set units {}
foreach register [get_cells u_core.u_*] {
  dict set units [join [lrange [split [get_full_name $register] .] 0 1] .] 1
}
foreach unit [dict keys $units] {
  lappend path_ends {*}[find_timing_paths -path_delay max -to [get_cells $unit.*] -group_path_count 30 \
    -endpoint_path_count 1]
}

foreach path_end $path_ends {
  set end [get_full_name [get_property $path_end endpoint]]
  if {[dict exists $seen $end]} {
    continue
  }
  dict set seen $end 1
  if {[get_property $path_end slack] < 0.0} {
    incr misses
  }
  puts $file [path_row $path_end]
}
close $file
puts "$name: $misses endpoints miss setup"

# The worst paths in full
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
  > $out/$name.paths.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# eMMC inputs into their capture registers on the returned clock: the latest arrival here, the earliest at the fast
# corner. Then the worst setup and hold of the eMMC outputs, the input captures and the transfer into core_clk.
if {$mode eq "func"} {
  set emmc_inputs [get_ports {emmc_dat[*] emmc_cmd}]
  report_checks -path_delay max -from $emmc_inputs -to [all_registers -data_pins] -group_path_count 20 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $out/${name}_emmc_in_max.txt
  report_checks -path_delay min -from $emmc_inputs -to [all_registers -data_pins] -group_path_count 20 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $out/${name}_emmc_in_min.txt
  set emmc_outputs [get_ports {emmc_dat[*] emmc_cmd emmc_rst_n}]
  set captures [get_pins -of_objects [get_cells u_core.u_emmc.*capture_*] -filter "direction == input"]
  set groups [list outputs [list -to $emmc_outputs] inputs [list -from $emmc_inputs -to $captures] \
    transfer [list -from [get_clocks emmc_clk_return] -to [get_clocks core_clk]]]
  foreach {group selection} $groups {
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -path_delay $delay {*}$selection] 0]
      if {$path_end eq ""} {
        continue
      }
      puts [format "eMMC %s %s at the %s corner: %.3f ns, %s" $group [expr {$delay eq "max" ? "setup" : "hold"}] \
        $corner [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }
    report_checks -path_delay min_max {*}$selection -format full_clock_expanded -digits 3 \
      > $out/${name}_emmc_$group.txt
  }
}

# The boundary register's sample of the UTMI data pads in shift mode
if {$mode eq "shift"} {
  report_checks -path_delay max -through [get_ports {utmi_data[*]}] -group_path_count 16 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $out/${name}_utmi_sample.txt
  report_checks -path_delay max -from [get_ports {utmi_data[4]}] -fields {fanout cap slew input_pins} -digits 3 \
    > $out/${name}_utmi_data4.txt
}
