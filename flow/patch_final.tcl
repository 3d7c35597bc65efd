# Functional ECO: fill cells, then the final database, DEF, netlist and constraints

source flow/platform.tcl
set eco_dir build/eco
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
read_db $eco_dir/8_4_repair.odb
source flow/scenes.tcl
source $platform/setRC.tcl

# The release's plain fill cells; they are named by row and site, so untouched gaps get the same ones again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $eco_dir/reports/patch_final_drc.rpt
check_antennas -report_file $eco_dir/reports/patch_final_antenna.rpt

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes
report_design_area

write_db $eco_dir/8_eco.odb
write_def $eco_dir/8_eco.def
# Bond pads, corners, I/O fill, fill cells and diodes are layout alone
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_antennanp} $eco_dir/8_eco.v
set_mode func
write_sdc $eco_dir/8_eco.sdc
