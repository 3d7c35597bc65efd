Release 2.1, the metal-only fix
===============================

Release 2.1 fails a bus-setup switch's step when the status of the CMD13 after it carries SWITCH_ERROR or any bit of
the error mask that the command queue applies to its own responses (E4380000h: bits 31, 30, 29, 26, 21, 20 and 19).
Release 2.0 checked SWITCH_ERROR alone, so a device that reported ERROR or CC_ERROR there went on, and the read
cleared the bit (*kourou-udc interface*, section Identification and bus setup). The IDCODE version moves from 2h to
3h (34B55FFDh). The change is made on release 2.0's routed chip in Metal1 to Metal4 and Via1 to Via3 alone, as on a
wafer lot held before metallization: every cell and its place, the clock tree and every layer from Via4 up stay as
release 2.0's.

Sources
-------

``rtl/``, ``tb/`` and ``design.json`` are release 2.0's. ``eco/rtl.patch`` changes two lines: the init sequence's
``switch_error`` input takes ``cmd_resp_arg[7] | (|(cmd_resp_arg & STATUS_ERRORS))`` in ``emmc_host``, and revision
bit 0 moves from ``lo_0`` to ``hi_0`` in ``revision_id``. ``eco/tb.patch`` lets the eMMC device model report a chosen
status bit after a chosen switch and holds the reference model to the new rule. The bench keeps its twelve runs:

==========  =====================  ===========================================  ====================================
run         release 1.1's refusal  new case                                     checked
==========  =====================  ===========================================  ====================================
``enum``    HS_TIMING              CC_ERROR (bit 20) after the 8-bit SDR        state 7, error count 1, the host's
                                   switch                                       Mass Storage Reset, no further eMMC
                                                                                command
``mbist``   8-bit SDR              ERROR (bit 19) after HS_TIMING, the clock    as above, with a BOT READ
                                   held at 399 kHz
``cmdq16``  CMDQ_MODE_EN           EXCEPTION_EVENT (bit 6) after the DDR        the step goes on and the queue
                                   switch                                       traffic runs
==========  =====================  ===========================================  ====================================

Two planted faults in the patched copy fail the bench: a host that checks SWITCH_ERROR alone again fails ``enum``
and ``mbist``, and a host that fails on every status bit fails ``cmdq16``. Release 1.1's fault that ignores
SWITCH_ERROR still applies to the patched copy and fails four runs. Mutants and coverage were run on the patched
sources: 29 of 30 mutants caught (19 of 20 in control logic), with the known survivors 23 and 95, and 95.7% of lines
and 92.7% of branches. The status mask's bits 31, 30, 29, 26 and 21 have no case of their own, and no mutant of the
random draw touched the new line; the faults above guard it.

Stages
------

``make signoff`` first rebuilds release 2.0 from synthesis to its GDS and holds it to the signed-off build
``closure_2_0``: ``7_eco``'s database, DEF, netlist and constraints to ``eco/release_2_0.sha256``, and its GDS
geometry to ``eco/release_2_0_gds.sha256``, a sha256 and shape count for each of its 56 layers and datatypes, both
recorded from the ``closure_2_0`` build, which still existed (``make release-2.0-check``). The fix then runs in
stages of its own under ``build/eco``:

==================  ==============================================================================================
stage               what it does
==================  ==============================================================================================
``eco-synth``       synthesis of the patched RTL with release 2.0's script and constraints
``eco-points``      proof of release 2.0's synthesis against the patched one: 8 of 30,763 compare points differ,
                    ``u_init.step[4:0]``, ``ddr`` and ``error_event`` and ``u_tap.idcode_shift[28]``
``8_1_spares``      ``flow/spare_fix.tcl``: the switch check and the queue's ``command_good`` found by query, every
                    changed point checked to lie behind them or behind revision bit 0, the spare multiplexer of the
                    island with the shortest reach joined, revision bit 0 moved, and the stubs of the pins that
                    leave a net taken
``8_2_scratch``     ``flow/spare_route.tcl``: the new branches routed on Metal2 to Metal4 with every other net
                    dont_touch
``8_3_splice``      ``flow/spare_splice.tcl``: the branches written into ``8_1_spares``, each changed net checked to
                    keep its old metal and to join its pins
``8_eco``           ``flow/spare_final.tcl``: timing on extracted wires, antennas, the router's rule check, the final
                    DEF, netlist and constraints
GDS                 seal ring and fill by the same scripts as release 2.0's
==================  ==============================================================================================

The stages from ``8_1_spares`` to ``8_eco`` take about ten seconds together, the GDS about eight minutes.

The change
----------

Synthesis built the init sequence's failure as ``NAND2(~link_failed, NAND3(switch_error, step[4], decode))``, and the
queue already forms ``command_good = ~(link_failed | status_bad)`` in one NOR4 (``_41150_``, net ``_16536_``). With
``switch_error' = SWITCH_ERROR | ~command_good`` the step fails on ``link_failed | (status_step & (SWITCH_ERROR |
status_bad))``, the patched RTL's function, because ``link_failed`` already fails it. One multiplexer gives that:

========  =================  =================  ===========================================================
island    cell               master             connections
========  =================  =================  ===========================================================
02        ``spare_02_mux2``  ``sg13g2_mux2_1``  ``S`` = ``_16536_`` (command_good), ``A1`` =
                                                ``u_cmd.shift[7]`` (SWITCH_ERROR), ``A0`` = ``spare_02_high``,
                                                ``X`` = ``u_emmc.switch_status_error`` into the check's NAND3
                                                (``_42865_/A``)
========  =================  =================  ===========================================================

The multiplexer uses all three inputs, so no input is left on a tie. The stage lists the used spare in
``build/eco/spares_used.txt``, and the island check holds it to that list and every other spare of the 30 islands
to its tie. The reach of the five nearest candidates was 890 um (island 02), 925 um (11), 946 um (07), 1,322 um (08)
and 2,362 um (03): the fix's three nets lie in the eMMC host between 570 and 870 um up the die, and no island is
closer than about 150 um to them. Revision bit 0's net ``_23826_`` leaves ``lo_0`` for ``hi_0``, the cell beside it,
and the two cells swap nets, so that ``lo_0`` drives the unread net that ``hi_0`` had.

Wiring of the changed nets:

======================================  ==========  ================  ================  ===========================
net                                     old pieces  stub taken        branch            split or lengthened
======================================  ==========  ================  ================  ===========================
``u_cmd.shift[7]`` (SWITCH_ERROR)       43          6, the stub to    193 um, 5 vias    none
                                                    ``_42865_``
``_16536_`` (command_good)              11          none              196 um, 4 vias    none
``u_emmc.switch_status_error`` (new)    0           none              502 um, 6 vias    none
``spare_02_high``                       13          none              16 um, 2 vias     one Metal3 segment split
``spare_02_low``                        90          7, the three      none              none
                                                    input stubs
``_23826_`` (revision bit 0)            7           3, the via stack  51 um, 2 vias     the Metal3 segment
                                                    on ``lo_0``       (49 um of it the  lengthened by 1.9 um to
                                                                      lengthened        ``hi_0``
                                                                      segment)
======================================  ==========  ================  ================  ===========================

The scratch route moved no other net. Every old shape of a changed net is still covered by its new wire, and the
router's check finds no violation and no antenna on the spliced layout. Sign-off's frozen check counts 6 nets
rerouted and no cell added, removed, resized or moved. The picture ``fix_branches.png`` shows the five nets of the
switch fix, with the used multiplexer highlighted at the bottom.

Masks
-----

The mask-change list compares release 2.1's GDS with release 2.0's record. Ten layers and datatypes differ, all
within Metal1 to Metal4 and Via1 to Via3, so the fix needs seven new masks: Metal1, Via1, Metal2, Via2, Metal3,
Via3 and Metal4.

===================  ============  ============
layer                release 2.0   release 2.1
===================  ============  ============
Metal1.drawing       9,171,574     9,171,575
Via1.drawing         3,838,623     3,838,624
Metal2.drawing       4,353,486     4,353,493
Metal2.filler        502,254       502,245
Via2.drawing         2,408,474     2,408,477
Metal3.drawing       1,845,223     1,845,241
Metal3.filler        410,625       410,579
Via3.drawing         1,510,376     1,510,381
Metal4.drawing       283,078       283,089
Metal4.filler        490,445       490,407
===================  ============  ============

The fill script runs on the whole merged GDS, but its Activ and GatPoly fill follows the cells alone and each metal
layer's fill follows that layer's own shapes, so only the fill of Metal2 to Metal4 changed, and every layer below
Metal1, Metal1's fill and every layer from Via4 up equal release 2.0's. Metal4 and Via3 could not be left as they
were (see the tries below).

Timing against release 2.0
--------------------------

Sign-off's timing of release 2.1 (``closure_2_1b``) equals release 2.0's (``closure_2_0``) to the picosecond:

================  ==============  ==============
figure            release 2.0     release 2.1
================  ==============  ==============
setup func        +0.153 ns       +0.153 ns
setup mbist       +0.153 ns       +0.153 ns
setup tap         +0.092 ns       +0.092 ns
setup shift       +0.618 ns       +0.618 ns
hold              +0.070 ns       +0.070 ns
================  ==============  ==============

The new paths are far from binding. Through ``switch_status_error`` the worst setup slack is 4.14 ns and the worst
hold slack 0.71 ns on the final stage's own extraction. Through the check's input in release 2.0 they were 6.10 and
0.44 ns on sign-off's parasitics of ``closure_2_0``.

Sign-off
--------

The whole run ``closure_2_1b`` (``make signoff SIGNOFF_ARGS="--record -j 14"`` from a clean clone of ``91987f8``,
97 minutes) ended ``SIGNOFF PASS kourou_udc_eco2: 31 passed; not applicable: rebuilt, levels, record``, with every
own check passing on release 2.1's layout, and the release run ``release_2_1`` on the same build, in a checkout of
the record commit ``125c492``, ended ``SIGNOFF PASS kourou_udc_eco2: 32 passed; not applicable: rebuilt, levels``
(``signoff.rst``). DRC and LVS of the sealed, filled GDS are clean in both.

The first whole run ``closure_2_1`` (``c1622ae``, 126 minutes) ended ``SIGNOFF FAIL kourou_udc_eco2`` with 30 passed
and its faults check failed: the fault ``mask_change_activ`` planted its Activ square into a GDS that only the fault's
own build made, so its command did not read the planted copy. The fault now plants the square into ``8_eco.gds``
itself; on that run's build it passed clean and failed with the square. ``closure_2_1b`` then passed it.

Tries that failed
-----------------

=====  ========================================================  ==================================================
try    scratch route or check                                    outcome
=====  ========================================================  ==================================================
1      incremental global route session, the changed nets'       the session removed the wires of the nets whose
       pins joined again inside it                               pins changed (GRT-1278), and the router routed the
                                                                 tie nets ``spare_02_high`` and ``_23826_`` anew
2      as 1, the changed nets' old wire marked FIXED             the global router removed the FIXED wire of four
                                                                 nets (GRT-1344)
3      no global route, detailed route up to Metal5              the old wire stayed, but two branches climbed to
                                                                 Metal5 through Via4
4      as 3, detailed route up to Metal4                         the router routed 10,315 held nets anew, every net
                                                                 with wire on Metal5
5      global route on Metal2 to Metal3 only                     the detailed branches still used Metal4, and six
                                                                 pieces went to Via4 and Metal5
6      global route on Metal2 to Metal4 (taken)                  no other net moved, no branch above Metal4; the
                                                                 router split one old segment and lengthened
                                                                 another, so old metal is judged by area
=====  ========================================================  ==================================================

Three checks of the fix failed on the way and were mended at their cause. The splice first wrote both an old Metal3
segment of ``_23826_`` and the router's longer copy of it, which the router's check marked as an overlap of the net
with itself; the splice now drops an old piece that the router replaced. The first stub cut took the whole wire of
``_23826_``, which has one pin left once ``lo_0`` leaves it; the bit's net now loses only the via stack on ``lo_0``.
Sign-off's frozen check counted ``lo_0`` as removed once it drove nothing (``cells_removed`` 1); the tie cells now
swap nets. The equivalence proof rejected the cut core, because it left out the island's tie cell that the
multiplexer's ``A0`` now reads; the tie cells now stay in it, and it proves ``8_eco.v`` equal to the patched RTL.
