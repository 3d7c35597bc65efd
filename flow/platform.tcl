# Kit views and corners

# Databases of every stage
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}

# Core clock period of a speed grade, read by the mode constraints
if {[info exists ::env(CORE_PERIOD)]} {
  set ::core_period $::env(CORE_PERIOD)
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Slow corner for setup, fast for hold
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $memories/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $memories/lib/${macro}_fast_1p32V_m55C.lib
}

# Pads, fillers and the clock gates stay where the netlist puts them
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

set_thread_count 8
