# Clock structure shared by the tree and the later stages

# Core clock trunk: buffer places in core microns, from the pad to the root below the bank array
set trunk_cell sg13g2_buf_16
set trunk_places {
  20.0   20.0
  240.0  580.0
  600.0  700.0
  1075.0 785.0
}

# PHY clock multiplexer (core_clk in scan mode), placed beside the utmi_clk pad, and the scan clock branch
# from the core_clk pad to its scan input, east of the status SRAM
set utmi_clock_mux u_core.u_reset.u_utmi_clk_mux.u_cell
set utmi_mux_scan_pin A1
set utmi_mux_place {25.0 1000.0}
set scan_branch_places {
  20.0  60.0
  440.0 600.0
}

# Tree cells and aims at the slow corner
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_skew 0.3
set tree_slew 0.23

# Net on the core-side pin of a clock port's pad
proc pad_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  error "$port reaches no pad"
}

# eMMC capture clock multiplexer (core_clk in scan mode and under the TAP), whose output is a tree root of its own
set emmc_clock_mux u_core.u_emmc.u_return_mux.u_cell

# A clock pin of a register, latch, gate or SRAM, an input of a clock multiplexer, or the inverter of the falling-edge
# eMMC launch registers
proc is_clock_load {iterm} {
  set inst [$iterm getInst]
  expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$inst getName] in [list $::utmi_clock_mux $::emmc_clock_mux]
    || [string match sg13g2_inv_* [[$inst getMaster] getName]]}
}

# A clock net and every net behind its clock gates, buffers and inverters
proc clock_network {net} {
  set found [list $net]
  set search [list $net]
  while {[llength $search]} {
    set search [lassign $search current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [[$inst findITerm [expr {[string match *_inv_* $master] ? "Y" : "X"}]] getNet]
      } else {
        continue
      }
      if {$output ne "NULL" && $output ni $found} {
        lappend found $output
        lappend search $output
      }
    }
  }
  return $found
}
