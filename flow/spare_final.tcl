# Final views of release 2.1: database, DEF, netlist and constraints, with timing on extracted wires, antennas and
# the router's rule check

source flow/platform.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/8_3_splice.odb
source flow/scenes.tcl
source $platform/setRC.tcl

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes
foreach mode {func tap} {
  set_mode $mode
  report_checks -through u_core.u_emmc.switch_status_error -scenes ${mode}_slow -format end -group_path_count 3
  report_checks -through u_core.u_emmc.switch_status_error -scenes ${mode}_fast -path_delay min -format end \
    -group_path_count 3
}
set_mode func
report_design_area

# An antenna on a changed net is broken by a layer change in its branch, never by a diode, so any violation stops here
set antennas [check_antennas -report_file $eco_dir/reports/antenna.rpt]
puts "antenna violations: $antennas"
detailed_route -check_only -output_drc $eco_dir/reports/drc.rpt
if {$antennas > 0} {
  error "antenna violations: $antennas"
}

write_db $eco_dir/8_eco.odb
write_def $eco_dir/8_eco.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_antennanp} $eco_dir/8_eco.v
write_sdc $eco_dir/8_eco.sdc
