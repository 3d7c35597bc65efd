# Liberty model of the chip at one corner, timed in functional mode on sign-off's parasitics

source flow/view_corner.tcl
read_db $::env(VIEW_DB)

# One corner a session, because with several loaded the fast model would take the slow corner's clock-to-output
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation
# The returned clock from the emmc_clk pad pin's real edge, so that its latency holds the pad's input buffer at it
source flow/returned_edge.tcl
set_returned_edge [returned_edge_library]

# Returned clock's latency by edge of the emmc_clk pin
set half_period [expr {[get_property [get_clocks emmc_clk_return] period] / 2.0}]
foreach delay {min max} {
  foreach edge {rise fall} {
    set forward($edge,$delay) [get_property [get_ports emmc_clk] arrival_${delay}_$edge]
    if {$edge eq "fall"} {
      set forward($edge,$delay) [expr {$forward($edge,$delay) - $half_period}]
    }
  }
}

# Return path to the capture flops, at their active edge. Every flop cell here takes the rising edge of its clock
# pin, and a rising edge in the second half period comes from the falling edge of the pin.
foreach pin [all_registers -edge_triggered -clock emmc_clk_return -clock_pins] {
  foreach delay {min max} {
    set arrival [get_property $pin arrival_${delay}_rise]
    set source rise
    if {$arrival >= $half_period} {
      set source fall
      set arrival [expr {$arrival - $half_period}]
    }
    set key $source,$delay
    if {![info exists back($key)]} {
      set back($key) $arrival
    } elseif {$delay eq "min"} {
      set back($key) [expr {min($back($key), $arrival)}]
    } else {
      set back($key) [expr {max($back($key), $arrival)}]
    }
  }
}

foreach key [lsort [array names forward]] {
  set ::emmc_return_latency($key) [expr {$forward($key) + $back($key)}]
  puts [format "emmc_clk_return %s latency %.3f ns: %.3f to the pin, %.3f back to the registers" \
    $key $::emmc_return_latency($key) $forward($key) $back($key)]
}
read_sdc constraints/model.sdc

write_timing_model -library_name kourou_udc_$corner $::env(VIEW_LIBERTY)
