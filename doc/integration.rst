=============================
kourou-udc integration notes
=============================

kourou-udc sits on a board between a UTMI+ PHY and one eMMC 5.1 device, with a JTAG header and a few straps. The
chip needs a handful of board parts and a set power-up order to behave as *kourou-udc interface* describes, and a
few of its identifiers are placeholders that the owner replaces before production. The budgets behind these notes
are in *kourou-udc specification*.

Board
=====

Supplies and signal levels
--------------------------

The core runs from VDD at 1.2 V and the pads from IOVDD at 3.3 V. The chip is signed off at the kit's three corners,
and its timing holds only inside them:

===================  =======  =======  ===========
corner               VDD      IOVDD    temperature
===================  =======  =======  ===========
``slow_1p08V_125C``  1.08 V   3.0 V    125 C
``typ_1p20V_25C``    1.20 V   3.3 V    25 C
``fast_1p32V_m40C``  1.32 V   3.6 V    -40 C
===================  =======  =======  ===========

Every signal pad switches at IOVDD, so the PHY's UTMI+ interface, the eMMC device's VCCQ and the JTAG header must
all work at 3.3 V. Each side has at least one VDD and one VSS pad, and the north side, whose sixteen bidirectional
data pads switch together, has two IOVDD and IOVSS pairs. The IR drop was analysed with the current entering at all six VDD and six VSS bond
pads, so every supply pad must be bonded.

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

During identification, up to the switch to high-speed timing, the host drives CMD open drain at 398 kHz, and a 1
after a 0 rises through the board pull-up. We sample CMD on the rising edge of the clock returned from the
``emmc_clk`` pin, a full 2.5 us period after the device launched the bit. The testbench's device model gives the
released line 150 ns to read 1, which is what a pull-up of about 10 kohm on 15 pF gives. A slower rise than that is
not covered. From the clock switch on, CMD is push-pull at 31.25 MHz and the pull-up only holds the idle level.

The eMMC clock pad
------------------

The ``emmc_clk`` pad is a bidirectional cell (``sg13g2_IOPadInOut16mA``) with its output always enabled, at the same
site as the output cell of earlier releases. Its input returns the clock as it stands on the pin, and the eMMC inputs
are captured on that returned clock, so the capture follows the pad's delay at every corner. The chip always drives
the pin, and the board must never drive it. The 7 ns input budget counts from the clock at the chip's pin, so the
round trip of the clock and data traces to the device comes out of it, and the pin's load must stay inside the 8 pF
of the timing. The pad's input buffer is late by more as the pin's edge is slower, and the chip is timed at the edge
that the pad gives 8 pF (3.19 ns rising and 3.02 ns falling at the slow corner, 10% to 90%): a heavier load on the
pin delays the captures' clock and takes hold margin from the eMMC inputs. The BSDL keeps ``emmc_clk`` an output with one output cell, as the boundary register neither samples the
pad's input nor turns its output off.

Identification starts with CMD0, so a device that kept its power through a chip reset is returned to the idle state
even where its RST_n function is left disabled in EXT_CSD. The chip never changes that setting.

Loads and transitions
---------------------

Every output pad is a 16 mA cell, and the timing assumes an 8 pF board load on every output, inside the pads' 10 pF
output tables with the pad's own pin and wire. The 4 mA cells would take about 10 ns into that load, longer than the
eMMC budget. Every input is timed with a board transition of up to 3.5 ns, the range of the pad tables, never with a
driving cell into the board load. A board with more load or slower edges is outside the signed-off timing.

The port budgets of the UTMI+, eMMC and JTAG interfaces are in *kourou-udc interface*, section Port timing.

Power-up and reset
==================

The chip has no power-on reset of its own. Every register outside the TAP is cleared by ``core_rst_n`` alone, and the
TAP by ``jtag_trst_n`` or by TMS, so the board must hold ``core_rst_n`` low until both supplies are inside their
range. The design asks for no order between VDD and IOVDD. Any order that the kit's pad cells need was not checked.

The order at power-up is:

#. VDD and IOVDD ramp with ``core_rst_n`` held low by the board and ``jtag_trst_n`` held low by its pull-down.
#. ``core_clk`` starts at 125 MHz and the PHY and the eMMC device are powered. The straps are settled.
#. ``core_rst_n`` rises. Its release is synchronized into each domain, so ``core_clk`` must already run.

From the release on, the chip runs its own sequence:

=======================================  ==================================================================
event                                    time after ``core_rst_n`` rises
=======================================  ==================================================================
``utmi_reset`` falls                     1,024 core cycles (8.2 us)
UTMI domain leaves reset                 once ``utmi_clk`` has run 16 edges, about 21 PHY clock edges
                                         after the core domain
``emmc_rst_n`` low, ``emmc_clk`` at      from the release for 8 clocks (20 us)
398 kHz
CMD0 to the eMMC device                  after 160 more clocks with ``emmc_rst_n`` high, about 422 us
CMD1 repeated until the device is        up to 4,096 times, after which identification fails and the eMMC
ready (OCR bit 31)                       host stays in state 7 until the next chip reset
=======================================  ==================================================================

The host can enumerate the chip as soon as the UTMI domain is out of reset. Commands are taken at once and wait for
the eMMC identification to finish. The rest of the identification steps and the reset of each domain alone are in
*kourou-udc interface*, sections Identification and bus setup, and Resets.

A later chip reset runs the same sequence. ``core_rst_n`` does not reset the TAP, so a chip left in EXTEST or CLAMP
keeps its pads under the boundary register through it.

Clocks
======

``core_clk`` (125 MHz, 25 MHz in scan shift) and ``core_rst_n`` enter on the first two pads of the south side, in the
southwest corner. Their place is fixed by the board footprint of the previous part and is not to be moved, although the
sector buffer banks sit in the far northeast. The clock trunk is drawn wide to carry the clock across the die within
its insertion budget.

``utmi_clk`` comes from the PHY at 30 MHz and ``jtag_tck`` from the tester at up to 10 MHz. The three clocks are
asynchronous to each other. ``emmc_clk`` is an output, a quarter of ``core_clk`` in data transfer, which its pad
also returns to the eMMC input captures (see The eMMC clock pad).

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

UTMI+ PHY
=========

The PHY must offer UTMI+ level 0 with a 16-bit data bus and a 30 MHz ``utmi_clk``. The chip has no pin to select the
bus width, so the PHY is strapped to 16-bit mode on the board and must provide ``utmi_txvalidh`` and
``utmi_rxvalidh``. ``utmi_data[15:0]`` is bidirectional, driven by the chip only while it transmits.

``utmi_clk`` may stop while ``utmi_suspend_n`` is low. The chip watches ``utmi_linestate`` on ``core_clk`` then, and
raises ``utmi_suspend_n`` when the line leaves J, so the PHY must keep reporting the line state with its clock stopped.
``utmi_linestate`` is synchronized inside and may change at any time.

A PHY that keeps its clock stopped after ``utmi_reset`` falls leaves the USB side in reset.

Host software
=============

The vendor registers reset with the chip only, so a Bulk-Only Mass Storage Reset or a bus reset keeps whatever the
host driver wrote, and the USB error count keeps counting. Two settings matter to the driver.

* The lost-ACK timeout (register 03h, 500 us after reset) must be longer than the longest time the host controller
  leaves before it retries an IN on the data-in pipe whose data it did not receive. A UAS host also polls the status
  pipe meanwhile, and once the timeout has passed such an IN ends the last packet of the read. A host that missed
  that packet then loses the sector while its Sense IU says GOOD. Writing 0 turns the timeout off, and a read whose
  last ACK is lost then stays open until the host asks on the data-in pipe again or aborts the task. The abort ends
  the waiting packet at the host's next IN on the status pipe, and the Response IU follows. The chip counts a packet
  that went out as received and advances the data-in toggle, so a host that aborts a read after a packet it did not
  receive must reset the toggle with CLEAR_FEATURE(ENDPOINT_HALT) on the data-in pipe before the next read.
* The queue cap (register 02h) limits the device tasks in the eMMC queue. Written as 0 it reads back 0 and leaves the
  device's own CMDQ_DEPTH in force.

SET_CONFIGURATION, SET_INTERFACE and the Mass Storage Reset flush the chip's crossing FIFOs, and their status stage
gets NAK until the flush is over, a few round trips between the two clock domains.

Revisions
=========

Every release has the same pins in the same pad order, and releases 1.0 to 2.1 also share the pad ring and the
outline. Release 1.1 was made as an ECO on release 1.0's routed chip and differs from it only in a few hundred cells
of the eMMC host and the TAP. Release 2.0 is a new layout of release 1.1's function on the same floorplan, with
spare-cell islands and metal-programmable revision bits added, and is the base for later fixes in the metal layers
alone. Release 2.1 is the first such fix. Release 3.0, the 125 MHz
speed grade, is a new layout of release 2.1's function. Software and testers tell the releases apart by the IDCODE's
version field:

========  ===========  =====================================================  ==============================
release   IDCODE       change                                                 BSDL
========  ===========  =====================================================  ==============================
1.0       04B55FFDh    first release                                          ``doc/bsdl/kourou_udc.bsd``
1.1       14B55FFDh    the device status is read with CMD13 after every       ``doc/bsdl/kourou_udc_1_1.bsd``
                       CMD6 of the bus setup, and a refused switch fails
                       identification
2.0       24B55FFDh    release 1.1's function on a new base with spare-cell   ``doc/bsdl/kourou_udc_2_0.bsd``
                       islands and revision bits (see Metal-only fixes)
2.1       34B55FFDh    the status read after each switch also fails the       ``doc/bsdl/kourou_udc_2_1.bsd``
                       step on the queue's error mask (ERROR, CC_ERROR and
                       five more bits); a fix in Metal1 to Metal4 alone
3.0       44B55FFDh    release 2.1's function with the core at 125 MHz, a     ``doc/bsdl/kourou_udc_3_0.bsd``
                       new eMMC timing and a later reset release (see
                       Release 3.0 on a board); signed off in closure_3_0h
========  ===========  =====================================================  ==============================

Each revision has its own BSDL file, which differ only in the version bits of IDCODE_REGISTER. A file with the
version field left open would also pass a boundary-scan tool's IDCODE test on the wrong revision, and the version is
the only way to see from outside which identification a chip runs. A board test that must accept several revisions
should load the file that matches the IDCODE it reads.

With a device that takes every switch, release 1.1 identifies it in four more commands (250 us more, nearly all of it
the CMD13 after HS_TIMING at 399 kHz) and then behaves exactly as release 1.0. A device that refuses a switch leaves
release 1.1 in eMMC state 7, where release 1.0 went on in a mode that the device had not taken. Release 2.0 behaves
as release 1.1 at every pin except in its IDCODE. Release 2.1 behaves as release 2.0 except with a device that
reports an error bit of the mask E4380000h in the status after a switch, which release 2.0 took as good and release
2.1 treats as a refused switch (state 7). Release 3.0 behaves as release 2.1 at every pin except where the next
section says.

Release 3.0 on a board
----------------------

Release 3.0 keeps release 2.1's pins, pad order, supplies and board parts, and its outline unless the routed layout
at 125 MHz needs a larger core (a 2,660 um die at most). Its core clock is 125 MHz (8.000 ns) in the functional,
memory BIST and TAP modes, and scan shift stays at up to 25 MHz. Every count that *kourou-udc
interface* fixes in core cycles is unchanged, so the times behind it are 8% shorter. The changes that a board, its
software or its tester can see are these:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 2.1 (115 MHz)
     - release 3.0 (125 MHz)
   * - ``emmc_clk`` in data transfer
     - 28.75 MHz (34.78 ns)
     - 31.25 MHz (32.0 ns)
   * - eMMC outputs
     - DAT changes one core cycle (8.7 ns) ahead of each ``emmc_clk`` edge, CMD and ``emmc_rst_n`` 8.7 ns ahead of
       each falling edge
     - DAT changes 4 ns after each ``emmc_clk`` edge, 12 ns ahead of the next, and CMD and ``emmc_rst_n`` 4 ns after
       each falling edge, 12 ns ahead of the rising edge that samples them
   * - eMMC inputs
     - captured on ``core_clk`` two core cycles (17.4 ns) after the core edge that made the ``emmc_clk`` edge
     - captured on the clock returned from the ``emmc_clk`` pad (see The eMMC clock pad), a DDR bit 16 ns after its
       own edge at the pin
   * - ``emmc_clk`` pad
     - output cell
     - bidirectional cell with its output always enabled, never to be driven by the board
   * - eMMC budgets at the pins
     - 0 to 7 ns of input and output delay against the clock at the ``emmc_clk`` pin
     - the same
   * - release of the chip and core resets
     - every core unit after the second rising ``core_clk`` edge once ``core_rst_n`` has risen
     - every core unit one core cycle later, after the third edge, all in the same cycle
   * - identification clock
     - divide 288, 399.3 kHz
     - divide 314, 398.1 kHz
   * - lost-ACK timeout (register 03h) after reset
     - E09Ch (57,500 core cycles, 500 us)
     - F424h (62,500 core cycles, 500 us)
   * - IDCODE
     - 34B55FFDh
     - 44B55FFDh, with its own BSDL file

Host software that writes the lost-ACK timeout must count it in core cycles of the part it drives, because the value
that gives 500 us on release 2.1 gives 460 us on release 3.0. The rules that derive the rate-dependent values are in
*kourou-udc interface*, section Core clock rate.

Metal-only fixes
================

A fix on release 2.0 changes only the metal layers and keeps every base layer of the chip. It takes its new logic
from spare cells already placed in the core, and it changes the IDCODE's version field in the same metal change.

Spare-cell islands
------------------

The core holds 30 spare-cell islands, placed and fixed at the floorplan so that no standard cell lies farther than
300 um (Manhattan) from the nearest one. Each island contains:

=========================================================  ======  ===============================================
cell                                                       count   connections in release 2.0
=========================================================  ======  ===============================================
``sg13g2_sdfrbpq_1``                                       2       D, SCD and SCE low, RESET_B high, CLK on the
                                                                   clock tree
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``    2 each  every input low, output open
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``,                     1 each  every input low, output open
``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_2``
``sg13g2_tielo``, ``sg13g2_tiehi``                         1 each  the island's own ties
=========================================================  ======  ===============================================

Instances are named ``spare_KK_CELL`` after the island's number KK (for example ``spare_07_dff_0``,
``spare_07_nand2_1`` and ``spare_07_tielo``), and the island's tie nets are ``spare_KK_low`` and ``spare_KK_high``.
The clock pin of a spare register is a sink of the free-running clock tree of the domain around its island
(``utmi_clk`` in the packet engine's part of the USB side, ``core_clk`` elsewhere), balanced with the other sinks, so
a fix never has to add a load to a clock net. Spare registers are not on the scan chains, and a register that a fix
takes into use stays off them.

A fix uses an island near the logic it changes. The spare's input is cut from the tie net in metal and wired to the
logic, and its output is routed to its new loads.

Release 2.1 takes the multiplexer of island 02 (``spare_02_mux2``, at x = 1,726 um and y = 427 um on the die), the
island with the shortest reach to the three nets it joins. The multiplexer selects SWITCH_ERROR (``A1``, the
command shift register's bit 7) while the queue's ``command_good`` (``S``) is high and the island's tie-high net
(``A0``) otherwise, and drives the switch check's input in place of bit 7. Every other spare of every island is unused.

Revision bits
-------------

The version field (IDCODE bits 31:28) comes from four pairs of tie cells beside the TAP, ``hi_N`` and ``lo_N`` in
``u_core.u_tap.u_revision`` for bit N. Each bit's net leaves from the cell of the release's value, and the other cell
of the pair drives a net of its own that nothing reads. Release 2.0 takes bit 1 from ``hi_1`` and bits 0, 2 and 3
from ``lo_0``, ``lo_2`` and ``lo_3``. Release 2.1 takes bit 0 from ``hi_0`` as well (version 3h). Release 3.0, a
new layout, takes bit 2 from ``hi_2`` and the other bits from their lo cells (version 4h).

A fix that changes the version moves one connection per bit in the metal layers, from the lo cell to the hi cell of
the pair or back. Release 2.1's version 3h moved bit 0 from ``lo_0`` to ``hi_0`` and reads 34B55FFDh. The version
field is loaded only at Capture-DR, and the version bits of the IDCODE shift register reset to 0h, so no register
changes with the release. The 0h never reaches TDO, because Capture-DR always comes before Shift-DR. Every fixed
revision gets its own BSDL file and a row in the table above.

Test
====

Every test mode is entered through the TAP, so the tester must drive ``jtag_trst_n`` high against its pull-down. The
instructions, their opcodes and the registers behind them are in *kourou-udc interface*, section Test access port,
and the BSDL describes the boundary register for boundary-scan tools.

Scan
----

SCAN_MODE (opcode 01000) sets test mode, which holds until another instruction is loaded or the TAP is reset. In
test mode the eight chains take their inputs on ``utmi_data[7:0]`` and drive their outputs on ``utmi_data[15:8]``,
``scan_en`` from its pad selects shift, the UTMI domain is clocked from ``core_clk``, and every domain's reset follows
``core_rst_n`` directly. A scan session runs as follows:

#. With ``core_clk`` running and ``jtag_trst_n`` high, load SCAN_MODE and leave the TAP in Run-Test/Idle.
#. Hold ``core_rst_n`` high, since every scan flop has its asynchronous reset on it in test mode.
#. Shift with ``scan_en`` high at up to 25 MHz on ``core_clk``, then capture with ``scan_en`` low at the same rate.
#. Give a chip reset before functional use. The chains leave every register in an arbitrary state, and the UTMI
   clock multiplexer, which switches back when test mode ends, has no glitch protection.

The TAP, the boundary register, the memory BIST registers on TCK and the first stage of every synchronizer are not
on the chains. The chains were stitched by location after placement, and their lengths come from the layout's chain
report (run ``closure_3_0``). Twenty falling-edge eMMC registers stand at the heads of seven chains, and such a group
shifts one clock fewer than its flops, because its first flop takes the scan input half a clock after it changes, in
the same clock as a rising-edge head would:

=====  ==================  ===================  =====  =============================
chain  scan in             scan out             flops  shift clocks (falling heads)
=====  ==================  ===================  =====  =============================
0      ``utmi_data[0]``    ``utmi_data[8]``     1,097  1,096 (3)
1      ``utmi_data[1]``    ``utmi_data[9]``     1,094  1,094
2      ``utmi_data[2]``    ``utmi_data[10]``    1,096  1,095 (2)
3      ``utmi_data[3]``    ``utmi_data[11]``    1,098  1,097 (3)
4      ``utmi_data[4]``    ``utmi_data[12]``    1,097  1,096 (3)
5      ``utmi_data[5]``    ``utmi_data[13]``    1,097  1,096 (3)
6      ``utmi_data[6]``    ``utmi_data[14]``    1,097  1,096 (3)
7      ``utmi_data[7]``    ``utmi_data[15]``    1,098  1,097 (3)
=====  ==================  ===================  =====  =============================

That is 8,774 flops, and a full load takes 1,097 clocks, 43.9 us at 25 MHz, while the previous pattern is unloaded.
Three lock-up latches stand where a chain passes from one clock tree to another, and add no clock to it.

Shift and capture are signed off in the shift mode at 40 ns, with 12 ns of input and output delay at every pad
against ``core_clk``. A scan input may change at a rising edge of ``core_clk`` at the pin and must be settled 12 ns
after it, and a scan output is valid from 12 ns before the next rising edge. Shift through every chain has been
simulated on release 3.0's routed netlist, with the scan inputs changed a quarter clock after the rising edge. Capture cycles and a pattern set have not been
run, and no fault coverage has been measured.

Memory BIST
-----------

The BIST runs March C- over all 11 SRAMs at the functional 125 MHz, in three groups one after another: banks 0 to 3,
banks 4 to 7, and the two context SRAMs with the status SRAM. The groups are selected in MBIST_CONTROL and the result
is read from MBIST_STATUS, whose bits are listed in *kourou-udc interface*, section Memory BIST. A run goes as
follows, with ``core_rst_n`` released, ``core_clk`` at 125 MHz and no USB traffic:

#. Load MBIST_CONTROL (01001) and shift Eh into it, which sets the three group bits and leaves the start bit
   (bit 0, shifted first) at 0.
#. Shift Fh into MBIST_CONTROL. The rising start bit starts the run.
#. Load MBIST_STATUS (01010) and read its 13 bits until ``done`` is 1 and ``running`` is 0. The status reaches TCK
   through synchronizers, so leave at least two TCK cycles in Run-Test/Idle before each Capture-DR.
#. Bits 2 to 12 are the fail flags, one per SRAM. A passing run reads 0001h.

March C- makes ten accesses at each address (w0, r0 w1, r1 w0, r0 w1, r1 w0, r0), and each group runs over 512
addresses at one access a cycle. The 64-word context SRAMs take part only below address 64, inside the 512-address
pass of their group. So the run time is

* 10 x 512 = 5,120 core cycles a group, 40.96 us at 125 MHz, and
* 3 x 5,120 = 15,360 core cycles for all three groups, 122.88 us,

with about a dozen core cycles more for the start synchronizer and the drain behind the last read, and two TCK cycles
before ``done`` can be captured. The testbench's run polls about every 10 us. On the RTL at 8.000 ns it found the BIST
done after 132 us (run record *Testbench at the core clock period of its run*). On release 2.1's routed netlist at
115 MHz it read 0001h at its first poll after 144 us, a figure that release 3.0's sign-off run will replace. The March
writes every word, so the SRAM contents are lost. Give a chip reset before functional use.

Placeholders to replace before production
=========================================

These values let the chip enumerate and pass its tests. None of them belongs to the chip's owner, and each must be
replaced by the owner's own value before production.

====================================  ===============================  =============================================
item                                  value now                        where
====================================  ===============================  =============================================
USB idVendor                          1209h                            descriptor ROM (``usb_descriptors``, word 2)
USB idProduct                         0000h to 0007h, low three bits   descriptor ROM, word 2
                                      from ``strap_product_id``
product string (iProduct 1)           "kourou-udc"                     descriptor ROM, words 31 to 36
serial number string (iSerialNumber   "000000000001"                   descriptor ROM, words 37 to 43
2)
IDCODE manufacturer field             7FEh (bank 16, code 7Eh)         ``tap_ctrl`` and the BSDL's IDCODE_REGISTER
====================================  ===============================  =============================================

Every chip reports the same serial number string, because the descriptor ROM is logic of the chip. A string of another length
also changes its descriptor's length byte and the directory entry in ``usb_descriptors``. The ROM is addressed in
64 words, and words 44 to 63 are free. There is no manufacturer string (iManufacturer is 0).

Hand-off views
==============

``make views`` builds release 3.0's views below into ``build/views`` after the sign-off run, from the routed, sealed
and filled chip (``build/flow/7_eco``), and reads each one back with a tool. It runs after ``make signoff``, because
the SPEF files and the Liberty models are taken from sign-off's own extraction of the layout, and it stops if that
extraction is missing or older than the routed DEF. The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and a check keeps its log in ``checks`` only when it passes. Release 2.1's views come from its
metal-only fix, ``build/eco/8_eco``, in a clone of ``c414d54``, and release 2.0's by ``make RELEASE=2.0 views``
there. The views of releases 1.0 and 1.1 are built the same way in a clone of their release commits (run record
*Releases and their rebuilds*).

==============================  ===========================================================================
view                            contents
==============================  ===========================================================================
``kourou_udc.gds``              the chip with seal ring and fill, top cell ``kourou_udc``, 2,600 um square
``kourou_udc.lef``              the die as a block: outline, the 58 signal pins and the VDD, VSS, IOVDD and
                                IOVSS pins on the bond pads (TopMetal2), and every layer blocked over the die
``kourou_udc.v``                the netlist with pads and antenna diodes, without bond pads, corner cells and
                                fill
``kourou_udc_CORNER.lib``       one Liberty model a corner, in functional mode
``kourou_udc_CORNER.spef``      the parasitics at each corner, from sign-off's own extraction
``constraints/``                the SDC of each mode (``func``, ``shift``, ``mbist``, ``tap``) with the files
                                that they source as ``constraints/NAME.sdc``, to be read from
                                ``build/views``
pinout                          *kourou-udc pinout*, generated from the routed DEF by ``make pinout`` and
                                checked by ``make pinout-check``
BSDL                            ``doc/bsdl/kourou_udc_3_0.bsd`` (one file a release, see Revisions), written
                                by hand and run against the routed netlist by ``make bsdl-check``
IR and current density          sign-off's ``ir`` folder, and ``make current-density`` on its currents
==============================  ===========================================================================

Each view comes from the layout and is read back as follows. The file names are those of ``7_eco``, and release
2.1's views come the same way from ``8_eco``.

===================================  ===========================================  ==========================================
view                                 source                                       read back by
===================================  ===========================================  ==========================================
``kourou_udc.gds``                   copy of ``7_eco.gds``, with seal ring and    KLayout (``scripts/check_gds.py``): one
                                     fill                                         top cell ``kourou_udc``, 2,600 um square
                                                                                  at the origin, the seal ring at the die
                                                                                  edge, fill present
``kourou_udc.lef``                   abstract of the routed database, every       the router in a session of its own
                                     layer closed over the die                    (``scripts/check_lef.tcl``): outline, the
                                     (``flow/views.tcl``)                         netlist's 58 ports with their directions,
                                                                                  four supplies, pins on the bond pads,
                                                                                  obstructions on every routing layer
``kourou_udc.v``                     netlist of the routed database with pads     read with each SPEF (below)
                                     and antenna diodes, without bond pads,
                                     corners and fill (``flow/views.tcl``)
``kourou_udc_CORNER.lib``            timing model in functional mode, one corner  the timer (``scripts/check_liberty.tcl``):
                                     a session, on that corner's SPEF             pins against the netlist's ports, arcs by
                                     (``flow/timing_model.tcl``)                  kind, an arc into every output, setup
                                                                                  and hold on every inout, and every arc
                                                                                  from a clock input
``kourou_udc_CORNER.spef``           copy of sign-off's extraction                the timer with the netlist
                                                                                  (``scripts/check_spef.tcl``): every name
                                                                                  found, every driver annotated except
                                                                                  those of the bond-pad nets and the open
                                                                                  outputs of spare and unused revision
                                                                                  cells, which have no wire
``constraints/*.sdc``                copy of ``constraints/``, one file a mode    sign-off in every mode, and ``make
                                     with the files that it sources               constraints``
===================================  ===========================================  ==========================================

``constraints/func.sdc`` has no ``set_driving_cell``, so the models are written from it as it stands, with one
change for the returned eMMC clock.

A Liberty model can relate a check only to a clock input of the cell, and the timer follows no clock out through the
``emmc_clk`` pad and back in at the same pin. ``flow/timing_model.tcl`` therefore first times the chip with
``func.sdc`` and measures two latencies for each edge of the ``emmc_clk`` pin: ``core_clk`` to the pin, and the pin to
the capture flops, from the edge with which the pad drives the pin (``flow/returned_edge.tcl``).
``constraints/model.sdc`` then defines ``emmc_clk_return`` again, divided by 4 from ``core_clk`` on the same pad pin,
as an ideal clock whose latency is their sum. The checks of ``emmc_cmd`` and ``emmc_dat`` come out against
``core_clk``, and the pin's own timing is the check less the forward delay that ``emmc_clk``'s own arc gives. At the
slow corner the sum is 8.69 to 9.67 ns for the rising edge and 10.52 to 11.68 ns for the falling one, whose return
path holds the pad's slower falling input (run ``views_3_0h``). ``model.sdc`` is read by this step alone and is not
one of the modes.

The slow model of run ``views_3_0c`` (``make views`` on the build of ``closure_3_0c``, release 3.0's earlier layout)
against sign-off's timing of the same ports, in the same session, is given below, with the returned clock's edge
still ideal at the pin in both. This comparison was not made again on the present layout, whose views (run
``views_3_0h``) passed the same read-back checks. The model's
figures are looked up at the constraints' edges (3.5 ns for setup and clock-to-output, 0.5 ns for hold) and 8 pF.
An eMMC check at the pin is the model's check less ``emmc_clk``'s forward delay (7.25 ns early, 8.08 ns late).

==========================  ============================  =======================  ==========================
port                        model (ns)                    sign-off (ns)            difference
==========================  ============================  =======================  ==========================
``emmc_dat[0]`` setup       -0.50 against ``core_clk``    7.06 before the pin's    0.26, the setup
                                                          rise, so -0.19           uncertainty
``emmc_dat[0]`` hold        5.59 (falling capture)        -2.26 after the pin's    0.05, the hold
                                                          fall, so 5.64            uncertainty
``emmc_cmd`` setup          -3.26                         4.29, so -2.96           0.30
``emmc_cmd`` hold           7.60                          -0.43, so 7.65           0.05
``emmc_clk`` out            7.43 to 7.65                  7.10 to 8.08             on-chip variation (5%)
``emmc_cmd`` out            6.21 to 10.68                 5.90 to 11.25            on-chip variation
``emmc_dat[0]`` out         7.18 to 11.35                 6.82 to 11.96            on-chip variation
``utmi_rxvalid`` setup      5.80                          6.07                     0.26, the setup uncertainty
``utmi_txvalid`` out        6.72 to 6.94                  6.39 to 7.29             on-chip variation
==========================  ============================  =======================  ==========================

So the model's checks carry the constraints' on-chip variation but not the clock uncertainty, which is the
integrator's own, and its clock-to-output arcs carry neither. The eMMC outputs are timed from the falling
``core_clk`` edge, as the chip launches them.

Some points matter when the views are used:

* The Liberty models are written with one corner loaded in each session, so the fast model carries the fast
  clock-to-output times. They leave out the timing exceptions written with ``-through`` or ``-to``, the eMMC
  multicycles among them, so the models hold those pins to tighter times than the chip's own sign-off does. Their
  voltage maps give IOVDD the core voltage, although their delays come from the pads' own corners.
* The 58 port nets run from the bond pad straight into the pad cell's pin, with no wire, so the SPEF has no entry
  for them and the timer reports their drivers as unannotated. Every other net is in the SPEF.
* The netlist keeps the antenna diodes because the SPEF names their pins. The project's own gate-level runs use
  the layout's own netlist (``8_eco.v``, ``7_eco.v``), the same netlist without the diodes.
* The fast model takes its SRAM delays at -55 C (see below).
* The checks of the falling-edge eMMC captures are written as ``setup_falling`` and ``hold_falling`` of
  ``core_clk``, because the returned clock's falling edge makes them. That edge follows a rising ``core_clk`` edge
  (16 ns after the one that makes the rising edge), so an integrator must read these checks against that rising
  edge. The model cannot carry the divide by 4 either, so every eMMC check needs the integrator's own multicycle.
* The returned clock's latency is measured from the ``emmc_clk`` pad pin's real edge into 8 pF, as sign-off times
  it, so the model holds the pad's input buffer at that edge. A board with another load on the pin changes that
  latency, and the model does not follow.
* The model's constrained-pin tables end at 0.6 ns, so the 3.5 ns board edges of the constraints lie outside them.

Figures that rest on SRAM models
================================

The eleven SRAMs are the kit's RM_IHPSG13 macros, which come as a Liberty model, a LEF abstract, a GDS and a
behavioural Verilog model. Sign-off sees them only through the Liberty model and the LEF abstract, so every figure
below rests on those and is an estimate.

* SRAM timing. The read access (6.4 to 6.7 ns at the slow corner) sets the capture path at every macro output, and
  the SRAM input hold (about 0.8 ns at the slow corner) sets the hold buffers at every macro input. The kit has no
  SRAM view at -40 C. Its fast SRAM corner is 1.32 V at -55 C, and that view stands in at the chip's fast corner
  (1.32 V, -40 C) for hold, for the fast Liberty model of the chip and for the fast SPEF check.
* SRAM power. The Liberty model gives each access a scalar energy on the clock pin, selected by the enables, with no
  dependence on slew or load (29 pJ a read and 35 pJ a write for the 512x32 macro at the slow corner), and a
  leakage of 1.3 uW. In the sustained workload at 115 MHz these tables gave the eleven SRAMs 18 uW in all (run
  ``routed_eco``), a figure that release 3.0's sign-off run will replace. Their share of the workload's power, and so
  of the 1.25 times peak power on which the IR-drop and current-density limits are scaled, is an estimate.
* IR drop and current density near the banks. The current of each macro enters the grid at the Metal4 supply pins of
  its LEF abstract (VDD!, VDDARRAY!, VSS!), as the model gives it. The macro's own grid is not analysed. The current
  density check's segments inside the SRAM outlines carry only that current. On the 115 MHz layout there were 33,311
  of them, at most 2.9% of the limit, and release 3.0's sign-off run will replace these figures.
* Memory BIST power. Four SRAMs at one access a cycle take 4 x 125 MHz x 35 pJ = 17.5 mW by the model's write
  energy, near the plan's estimate of 20 mW at 40 pJ an access. Each SRAM's supply connection is sized for the plan's
  figure. No IR analysis was run with the BIST's activity.
* Routing around the banks follows the LEF blockages, which take Metal1 to Metal4 over each macro.
