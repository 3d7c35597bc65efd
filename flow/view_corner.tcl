# Kit views of the one corner named in VIEW_CORNER, for the hand-off views and their checks

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set corner $::env(VIEW_CORNER)

# The kit's fast SRAM corner is at -55 C, the fast logic corner at -40 C
array set corner_views {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![info exists corner_views($corner)]} {
  error "unknown corner $corner"
}
lassign $corner_views($corner) cells pads memory
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/sg13g2_io_$pads.lib
foreach macro $macros {
  read_liberty $memories/lib/${macro}_$memory.lib
}

set threads 3
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
