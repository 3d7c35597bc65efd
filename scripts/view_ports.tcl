# Ports of the chip's netlist view, bit by bit, with their direction

proc netlist_ports {netlist} {
  set ports [dict create]
  set file [open $netlist]
  set in_top 0
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+kourou_udc\s} $line]} {
      set in_top 1
    } elseif {$in_top && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction bus high low name]} {
      if {$bus eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {$in_top && [regexp {^endmodule} $line]} {
      break
    }
  }
  close $file
  if {[dict size $ports] == 0} {
    error "no ports of kourou_udc in $netlist"
  }
  return $ports
}
