Functional ECO, release 1.1
===========================

Release 1.1 reads the device status with CMD13 after every CMD6 of the eMMC bus setup and fails the step on
SWITCH_ERROR (*kourou-udc interface*, section Identification and bus setup), and its IDCODE version is 1h. The RTL
change is ``eco/rtl.patch`` (``emmc_init``, ``emmc_host``, ``tap_ctrl``) and the testbench change ``eco/tb.patch``,
both applied by ``make eco-sources`` to a copy of release 1.0's frozen sources in ``build/eco/src``. The layout is
release 1.0's routed chip ``7_eco``, rebuilt byte for byte (``make release-1.0-check``), with the changed logic
taken in as new cells. Run ``eco_1_1`` is the build of commit ``14f3d6d``; its layout was rebuilt unchanged by the
whole run ``closure_1_1`` (``signoff.rst``).

Stages
------

Each stage writes its own database under ``build/eco``, and ``make functional-eco`` runs them all. The stage
scripts are ``flow/patch*.tcl``, with ``scripts/eco_cones.py`` for the edit list and ``tools/eco_points.sh`` for the
proof.

==================  =====================================================================================  =======
stage               what it does                                                                           time
==================  =====================================================================================  =======
``eco-synth``       synthesis of the patched RTL with release 1.0's script and constraints                 9 s
``eco-points``      proof of release 1.0's synthesis against the patched one, registers paired by name:    5 s
                    75 of 30,763 compare points differ, all register inputs
``8_1_patch``       the 75 points' fan-in cones from the patched netlist as 471 new cells, bounded by the  5 s
                    layout's registers, and the old cones swept from the disconnected nets (338 cells)
``8_2_place``       the new cells at the mean place of their neighbours, legalized with every old cell     2 s
                    locked, and a buffer on the new loads of the 16 register outputs that passed the
                    fanout limit of 8
``8_3_route``       the router over the nets whose pins changed, with the rest of the wiring kept          4 s
``8_4_repair``      setup and hold repair on sign-off's own extraction of ``8_3_route``, old registers     26 s
                    kept in their cells, and the router again
``8_eco``           the release's fill cells, the final DEF, netlist and constraints                       10 s
GDS                 seal ring and fill, as for release 1.0                                                 15 min
==================  =====================================================================================  =======

The 75 points are the registers of ``u_emmc.u_init`` (``step``, ``ddr``, ``error_event``, ``waiting``), the command
register of ``u_emmc.u_cmd`` that takes the new CMD13 (``shift``, ``crc``, ``count``, ``index``, ``response``,
``state[0]``) and ``u_tap.idcode_shift[27]`` and ``[28]``. No output port and no macro pin changed, and no register
was added: the four new steps take spare codes of the 5-bit step register. The IDCODE version bit now resets to 1,
so synthesis gives its register the name of a set flop holding the complement. The ECO renames the register and its
output net in the layout to match, and the frozen check lists both names.

Counts
------

Sign-off's frozen check of run ``closure_1_1`` compares ``8_eco`` with release 1.0's rebuilt ``7_eco``:

==================  ======  ================================================================================
figure              value   cells or nets
==================  ======  ================================================================================
cells_added         488     471 cone cells, 16 fanout buffers and the renamed register
cells_removed       339     313 gates, 22 rebuffer, 2 fanout and 1 slew buffers of the old cones, and the
                            register's old name
cells_resized       3       ``_26456_`` or2_1 to or2_2, ``hold20161`` dlygate4sd1 to dlygate4sd3,
                            ``rebuffer4259`` inv_1 to inv_2
cells_moved         0
nets_rerouted       1,177   350 nets of release 1.0 (257 whose pins changed, about 86 neighbours that the
                            router moved and 7 of the repair), 488 new nets and 339 removed ones
==================  ======  ================================================================================

The die, rows, tracks, pins, power grid, pads, macros and the clock tree's cells and sinks are unchanged. The router
did move the wires of eight clock leaf nets (``clknet_leaf_119``, ``243``, ``247``, ``251``, ``290`` and ``295`` of the
core clock, and two leaves of a gated clock). Fill cells are placed anew: 1,089 removed, 1,058 added and 168 of
another width in place.

Timing before and after
-----------------------

Slack on sign-off's own extraction, worst over the mode's paths:

=====  ======  =====================  =================
check  corner  mode                   1.0 to 1.1 (ns)
=====  ======  =====================  =================
setup  slow    func, mbist            0.0716 to 0.1507
setup  slow    tap                    0.0716 to 0.1089
setup  slow    shift                  1.1195 to 1.1195
hold   fast    every mode             0.0412 to 0.0412
=====  ======  =====================  =================

Release 1.0's worst setup path (``u_task.u_dout.owner[2]`` to a slot register) is outside the patch. The repair's
setup margin of 0.08 ns reached it through two resized gates, so it gained. The shift and hold paths are
untouched.

Attempts that failed
--------------------

* With the repair's setup margin at release 1.0's 0.05 ns, the untouched worst path lost 1.2 ps (+0.0704 ns),
  because new wires beside the clock trunk added 2.6 fF to an upper clock buffer's net. A margin of 0.08 ns, met by
  two resizes, made up for it.
* A hold repair that padded every endpoint up to its margin, not only those under it, cost shift-mode setup 0.15 ns,
  so the repair mends only the endpoints under the margin.
* Sixteen register outputs that release 1.0 had buffered to the fanout limit passed it with the new loads, and the
  electrical check failed. A fanout repair over the whole design broke setup and was rolled back. The place stage
  now gives the new loads of each such net one buffer of their own.
* The first repair met the worst setup path by resizing its launching flop, which changed a load of the clock tree.
  Registers now keep their cells in the repair, and the path is met by two gates.

Testbench
---------

The eMMC device model takes ``+emmc_refuse_switch=N`` (1 HS_TIMING, 2 the 8-bit SDR bus width, 3 the 8-bit DDR bus
width, 4 CMDQ_MODE_EN). It leaves EXT_CSD as it was, answers the CMD6 with a clean R1b, and reports SWITCH_ERROR in
the status of the next command, until the next hardware reset. It also fails the run if its clock passes 26 MHz while
HS_TIMING is 0. The reference model gives the identification's commands and arguments, its end state (3, 6 or 7) and
the eMMC error count from the refused switch, the two enables and what the device offers. Every run compares the last
identification that the monitor saw with it, and checks that the commands up to the status read after HS_TIMING run
at 399 kHz and that the clock moves to 28.75 MHz only after that response.

=============  ======================  ====================================================================
run            refused switch          what the host does with the failed device
=============  ======================  ====================================================================
``enum``       HS_TIMING               the whole enumeration test, then a BOT READ that a Mass Storage
                                       Reset ends, and a TEST UNIT READY whose status shows the READ ended
``mbist``      8-bit SDR bus width     after the BIST test and a chip reset, a BOT WRITE whose data packet
                                       is taken, ended by a Mass Storage Reset
``errors``     8-bit DDR bus width     a UAS READ that ABORT TASK ends, then a chip reset and the run's own
                                       test
``cmdq16``     CMDQ_MODE_EN            a UAS WRITE whose data is taken before ABORT TASK, then a chip reset
                                       and the run's own test
=============  ======================  ====================================================================

Each case checks state 7, an error count of exactly 1, a queue depth of 0, the exact command sequence, and that no
eMMC command follows the failure. The expected IDCODE moved to 14B55FFDh in the ``jtag`` and ``resets`` runs, and no
other check changed. The monitor now drops a frame or data block that a device reset cuts short: the longer bus setup
moves the chip reset of the ``resets`` run into a command frame, and release 1.0's testbench already failed that run
on the patched RTL with a CRC7 error on the cut frame. The planted fault of a host that ignores SWITCH_ERROR
(``tests/faults/eco1_ignore_switch_error.patch``) fails the four refusal runs and passes the other eight.

The twelve runs have 77.2 ms of chip time, 12.1 ms more than release 1.0's bench on the same RTL. No run covers a
device without DDR or command queuing (state 6), although the reference model gives their identification, and the
open-drain CMD of the status read after HS_TIMING is not observed, only its clock.

Checks
------

The patched netlist (``8_1_patch``) and the final one (``8_eco``) both prove equivalent to the patched RTL
(``make eco-equiv``), and release 1.0's netlist fails that proof, as it should. ``tools/eco_points.sh`` stops when
the proof gives no verdict. The router reported no violation after each routing stage, and check_antennas none.
``make release-1.0-check`` was seen to fail on a copy of ``7_eco.def`` with one byte added.

On release 1.1 the whole run ``closure_1_1`` gave DRC clean with the extra rules and density, LVS 26 of 26, the
frozen check 7 of 7, equivalence with the patched synthesis and the RTL check against the patched RTL, and every
own check passing (``signoff.rst``). Its slack table above is the same as run ``eco_1_1``'s, since the rebuilt DEF
was identical.
