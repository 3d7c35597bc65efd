# Synthesis of kourou_udc at the slow corner
# Words: netlist, stages folder, report folder, constraints, then the RTL files

lassign $argv netlist stages reports constraints
set sources [lrange $argv 4 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count 8

# Libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $memories/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $memories/lef/$macro.lef
}

# Pads only where the RTL places them, so no input pad is taken for a buffer
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sighold sg13g2_dfrbp_2}

read_rtl -top kourou_udc {*}$sources

# Registers keep their names and polarity for the register-paired checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# Enables of eight bits and more become clock gates with a scan enable, which the scan step ties to scan_en
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# A speed grade's core clock period, read by the constraints
if {[info exists ::env(CORE_PERIOD)]} {
  set ::core_period $::env(CORE_PERIOD)
}
read_sdc -read_dir [file dirname $constraints] $constraints

synthesize -stages $stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
