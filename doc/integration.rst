=============================
kourou-udc integration notes
=============================

kourou-udc sits on a board between a UTMI+ PHY and one eMMC 5.1 device, with a JTAG header and a few straps. This
document lists what the board and the chip integrator must provide for the chip to behave as *kourou-udc interface*
describes, what must be replaced before production, and which hand-off views exist. The budgets behind it are in
*kourou-udc specification*.

Board
=====

Pull resistors
--------------

The kit's pad library has no pull cells, so every input that can float needs a resistor on the board.

====================  ============  ==============================================================================
pin                   board part    reason
====================  ============  ==============================================================================
``jtag_trst_n``       pull-down     A floating TRST can leave SCAN_MODE or CLAMP in the instruction register at
                                    power-up. Held low, the TAP stays reset and the pads stay functional. The
                                    BSDL states the same.
``jtag_tms``,         pull-up       IEEE 1149.1 expects an undriven TMS and TDI to read as 1.
``jtag_tdi``
``scan_en``           pull-down or  Read only in test mode, but it must not float.
                      tie low
``emmc_cmd``          pull-up       Identification runs the CMD line open drain (see below).
``emmc_dat[7:0]``     pull-ups      The lines idle high between blocks. The host waits for a low start bit and for
                                    the end of busy on DAT0.
straps                tie high or   Read continuously (see Straps).
                      low
====================  ============  ==============================================================================

The eMMC CMD line
-----------------

During identification, up to the switch to high-speed timing, the host drives CMD open drain at 399 kHz, and a 1
after a 0 rises through the board pull-up. We sample CMD at the core edge that raises ``emmc_clk``, a full 2.5 us
period after the device launched the bit. The testbench's device model gives the released line 150 ns to read 1,
which is what a pull-up of about 10 kohm on 15 pF gives. A slower rise than that is not covered. From the clock
switch on, CMD is push-pull at 28.75 MHz and the pull-up only holds the idle level.

Identification starts with CMD0, so a device that kept its power through a chip reset is returned to the idle state
even where its RST_n function is left disabled in EXT_CSD. The chip never changes that setting.

Loads and transitions
---------------------

Every output pad is a 16 mA cell, and the timing assumes an 8 pF board load on every output, inside the pads' 10 pF
output tables with the pad's own pin and wire. The 4 mA cells would take about 10 ns into that load, longer than the
eMMC budget. Every input is timed with a board transition of up to 3.5 ns, the range of the pad tables, never with a
driving cell into the board load. A board with more load or slower edges is outside the signed-off timing.

The port budgets of the UTMI+, eMMC and JTAG interfaces are in *kourou-udc interface*, section Port timing.

UTMI+ PHY
=========

The PHY must offer UTMI+ level 0 with a 16-bit data bus and a 30 MHz ``utmi_clk``. The chip has no pin to select the
bus width, so the PHY is strapped to 16-bit mode on the board and must provide ``utmi_txvalidh`` and
``utmi_rxvalidh``. ``utmi_data[15:0]`` is bidirectional, driven by the chip only while it transmits.

``utmi_clk`` may stop while ``utmi_suspend_n`` is low. The chip watches ``utmi_linestate`` on ``core_clk`` then, and
raises ``utmi_suspend_n`` when the line leaves J, so the PHY must keep reporting the line state with its clock stopped.
``utmi_linestate`` is synchronized inside and may change at any time.

After the chip reset the chip holds ``utmi_reset`` high for 1,024 core cycles (8.9 us). The packet engine leaves reset
only after ``utmi_clk`` has run 16 edges, so a PHY that keeps its clock stopped leaves the USB side in reset. The PHY
clock and the core clock are asynchronous to each other.

Clocks and reset
================

``core_clk`` (115 MHz, 25 MHz in scan shift) and ``core_rst_n`` enter on the first two pads of the south side, in the
southwest corner. Their place is fixed by the board footprint of the previous part and is not to be moved, although the
sector buffer banks sit in the far northeast. The clock trunk is drawn wide to carry the clock across the die within
its insertion budget.

``core_rst_n`` is asynchronous and active low. Its release is synchronized to each clock, so ``core_clk`` must run
while it is released, and the UTMI side needs ``utmi_clk`` as well. It does not reset the TAP. ``jtag_tck`` runs up to
10 MHz and is asynchronous to both other clocks.

Straps
======

The straps are read continuously and must stay constant while the chip runs. The sign-off treats them as static.

=========================  ======================================================================================
strap                      effect
=========================  ======================================================================================
``strap_write_protect``    1: every WRITE ends in CHECK CONDITION, DATA PROTECT, WRITE PROTECTED
``strap_bot_only``         1: the configuration descriptor leaves out the UAS alternate setting, and
                           SET_INTERFACE(1) is refused
``strap_self_powered``     bit 6 of bmAttributes and bit 0 of the device's GET_STATUS
``strap_product_id[2:0]``  low three bits of idProduct
=========================  ======================================================================================

Host software
=============

The vendor registers reset with the chip only, so a Bulk-Only Mass Storage Reset or a bus reset keeps whatever the
host driver wrote, and the USB error count keeps counting. Two settings matter to the driver.

* The lost-ACK timeout (register 03h, 500 us after reset) must be longer than the longest time the host controller
  leaves before it retries an IN on the data-in pipe whose data it did not receive. A UAS host also polls the status
  pipe meanwhile, and once the timeout has passed such an IN ends the last packet of the read. A host that missed
  that packet then loses the sector while its Sense IU says GOOD. Writing 0 turns the timeout off, and a read whose
  last ACK is lost then stays open until the host asks on the data-in pipe again or aborts the task.
* The queue cap (register 02h) limits the device tasks in the eMMC queue. Written as 0 it reads back 0 and leaves the
  device's own CMDQ_DEPTH in force.

SET_CONFIGURATION, SET_INTERFACE and the Mass Storage Reset flush the chip's crossing FIFOs, and their status stage
gets NAK until the flush is over, a few round trips between the two clock domains.

Placeholders to replace before production
=========================================

These values let the chip enumerate and pass its tests. None of them belongs to the chip's owner, and each must be
replaced by the owner's own value before production.

====================================  ===============================  =============================================
item                                  value now                        where
====================================  ===============================  =============================================
USB idVendor                          1209h                            descriptor ROM (``usb_descriptors``)
USB idProduct                         0000h to 0007h from the straps   descriptor ROM
IDCODE manufacturer field             7FEh (bank 16, code 7Eh)         ``tap_ctrl`` and the BSDL
product and serial number strings     "kourou-udc", "000000000001"     descriptor ROM
====================================  ===============================  =============================================

Every chip reports the same serial number string.

Hand-off views
==============

The Makefile runs synthesis and the layout flow through detailed placement. The views that chip integration takes
stand as follows.

==========  ==============================================  ==================================================
view        source                                          state
==========  ==============================================  ==================================================
netlist     ``make synth`` (synthesized), ``make detail``   the synthesized netlist exists; the placed and
            (placed and stitched)                           stitched netlist comes with the placement run
SDC         ``constraints/``, one file per mode (func,      exist and are checked on the placed design by
            shift, mbist, tap)                              ``make constraints``
GDS         none yet                                        not built; the flow stops before routing, seal
                                                            ring and fill
LEF         none yet                                        not built
Liberty     none yet                                        not built
SPEF        none yet                                        not built; extraction follows routing
BSDL        written by hand, beside the documents           exists; ``make bsdl-check`` runs it on the routed
                                                            netlist
pinout      ``make pinout`` from the routed DEF             ``doc/pinout.rst``; ``make pinout-check`` checks it
==========  ==============================================  ==================================================

Figures that rest on SRAM models
================================

The eleven SRAMs are the kit's RM_IHPSG13 macros, and sign-off sees them only through their Liberty and LEF
abstracts. Every figure below therefore rests on those models and is marked as an estimate in the reports.

* SRAM timing. The read access (6.4 to 6.6 ns at the slow corner) sets the capture path at every macro output, and the
  SRAM input hold (about 0.8 ns at the slow corner) sets the hold buffers at every macro input. The kit characterizes
  the SRAMs at the fast corner at -55 C, while the chip's fast corner is -40 C.
* Power. The SRAMs' internal and leakage power in the workload come from their Liberty tables, and so does their share
  of peak power, on which the IR-drop and current-density limits are scaled (1.25 times peak power).
* Static IR drop and current density near the banks. The current of each macro enters the grid at its Metal4 supply
  pins (VDD!, VDDARRAY!, VSS!), as the model gives it. The macro's own grid is not analysed.
* Memory BIST power. Four SRAMs at one access a cycle draw about 18 mW by the plan's estimate of 40 pJ an access, and
  each SRAM's supply connection is sized for that.
* Routing around the banks follows the LEF blockages, which take Metal1 to Metal4 over each macro.
