# Scan settings shared by the flop swap, the stitching and the chain check

# Plain flop and its scan twin
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The TAP and the boundary register stay out of scan, and so does every synchronizer's first stage,
# whose output must feed its second stage alone. So do the TAP's other data registers on TCK (MBIST_CONTROL,
# MBIST_STATUS and their synchronizers), which the swap finds by their clock.
set scan_excluded {u_core.u_tap.* u_core.u_bsr.* *.stage1*}
set scan_excluded_clock jtag_tck

# Spare registers of the islands stay out of the chains
set scan_spares {spare_*}

# Eight chains in on utmi_data[7:0], out through the placeholders that drive utmi_data[15:8] in test mode
set scan_chains 8
set scan_inputs {utmi_data[0] utmi_data[1] utmi_data[2] utmi_data[3] utmi_data[4] utmi_data[5] utmi_data[6] utmi_data[7]}
set scan_placeholders {*scan*}

# Chains are balanced within 5% and ordered in bands of this height
set scan_band 60.0

set lockup_latch sg13g2_dllrq_1
set lockup_tie sg13g2_tiehi

# Each chain ends in a buffer that drives its scan output placeholder net
set scan_out_buffer sg13g2_buf_1

# The clock tree of a flop: its clock traced back through buffers, inverters and gates to a root
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# True where a flop's clock passes an odd number of inverters from its root, as for the falling-edge eMMC outputs
proc clock_inverted {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $inverted
}
