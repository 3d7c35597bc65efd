# Liberty model of the chip at one corner, timed in functional mode on sign-off's parasitics

source flow/view_corner.tcl
read_db $::env(VIEW_DB)

# One corner a session, because with several loaded the fast model would take the slow corner's clock-to-output
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

write_timing_model -library_name kourou_udc_$corner $::env(VIEW_LIBERTY)
