Whole sign-off of the routed chip
=================================

Release 2.1, run ``closure_2_1b``
---------------------------------

Run ``closure_2_1b`` is ``make signoff SIGNOFF_ARGS="--record -j 14"`` from a clean clone of ``91987f8`` with
``build/`` empty (97 minutes, from 09:45 to 11:22). It rebuilt release 2.0 from the frozen sources through its GDS,
found ``7_eco``'s database, DEF, netlist and constraints equal to ``eco/release_2_0.sha256`` and the GDS's 56 layers
equal to ``eco/release_2_0_gds.sha256``, made release 2.1 by the metal-only stages (``release_2_1.rst``), listed the
changed masks, ran every own check on release 2.1's layout and the sign-off command on
``signoff/kourou_udc_eco2.toml``. The last line::

    SIGNOFF PASS kourou_udc_eco2: 31 passed; not applicable: rebuilt, levels, record

Its 19 figures went to ``runs/signoff.csv`` (commit ``125c492``).

==============  ==========================================================================================
check           result
==============  ==========================================================================================
slack           84 of 84: setup +0.153 ns (slow, func and mbist), +0.092 ns (tap), +0.618 ns (shift), hold
                +0.070 ns (fast, every mode), release 2.0's to the picosecond
frozen          13 of 13 against release 2.0's rebuilt ``7_eco`` DEF: base layers, placement, ports, pins, pin
                order, outline, clock tree and each layer from Via4 to TopMetal2, 0 changes each
goals           cells added, removed, resized and moved 0 each (0 at most), nets rerouted 6 (50 at most),
                bulk packets 30.50 per microframe (13 at least), die 6.76 mm2 (6.76 at most)
drc             pass: 863 rules and density; the 1,026 Pad.fR markers where the kit's bond pad meets its own
                I/O cell, noted and not counted, as in the releases before
lvs             26 of 26
equiv, rtl      pass: the final netlist against the patched synthesis and against the patched RTL
ir              VDD 0.149% (1.60 mV) and VSS 0.113% at the workload's power, against 1.6%
power           39.4 mW at the slow corner over the workload window, 0.77 mW of it in the SRAMs by their
                counted accesses, 19.4 mW in the pads
gatesim         24 of 24, the patched synthesis and the final netlist, three random starts and all ones
mutants         29 of 30 caught, and 19 of 20 in control logic; survivors 23 and 95
coverage        95.7% of lines, 92.7% of branches
faults          19 of 19, among them the fix's own: two host faults, the changed points outside the fix, a
                branch left out of the splice, an Activ square in the GDS and revision bit 2 moved
bench           17 of 17; the twelve runs took 136 s in this check
others          lock, design, size, structure, crossings, placement, macros, grid, routing, antenna,
                corners, parasitics, electrical, clocks, sdc, constrained, exceptions pass
==============  ==========================================================================================

The own checks in the same run all passed on release 2.1's layout: core clock insertion 2.429 ns and skew 0.451 ns,
four trunk nets at the rule's width, scan shift through eight chains of 1,136 and 1,137 flops, the X check on the
patched RTL and the netlist, memory BIST and boundary scan on the final netlist, the BSDL run with
``doc/bsdl/kourou_udc_2_1.bsd`` (IDCODE 34B55FFDh), the pinout, utilization 51.81%, signal layers, the islands with
one used spare listed and revision bits 3h, current density (20.6% of the 60% limit at worst, on a Metal1 rail) and
power integrity (IR at 1.25 times 0.184% on VDD and 0.141% on VSS).

The release run ``release_2_1`` (``make release``, ``signoff run signoff/kourou_udc_eco2.toml --release -j 14 --out
build/release/2.1``) ran on the same build in a checkout of the record commit ``125c492``, from 11:37 to 12:37. Its
last line::

    SIGNOFF PASS kourou_udc_eco2: 32 passed; not applicable: rebuilt, levels

Its record check found the 21 figures of ``closure_2_1b`` again. The first whole run ``closure_2_1``, at ``c1622ae``,
failed on its faults check alone (``release_2_1.rst``).

Release 2.0, run ``closure_2_0``
--------------------------------

Run ``closure_2_0`` is ``make signoff SIGNOFF_ARGS="--record -j 8"`` from a clean clone of ``eb2651f`` with
``build/`` empty (99 minutes). It built release 2.0 from synthesis through the timing ECO and the GDS, ran every own
check, the sign-off command on ``signoff/kourou_udc.toml`` and the current-density and power-integrity checks. The
last line::

    SIGNOFF PASS kourou_udc: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures went to ``runs/signoff.csv`` (commit ``976e785``). The release run ``release_2_0`` (``signoff run
signoff/kourou_udc.toml --release -j 8 --out build/release``) then ran on the same build, in a checkout of ``d0d802a``,
whose changes after ``eb2651f`` are records and documents only (68 minutes). Its last line::

    SIGNOFF PASS kourou_udc: 31 passed; not applicable: frozen, rebuilt, levels

Its DRC leaves out the kit's extra rules, as a release of over 10,000 cells does, and its record check found the 21
figures of ``closure_2_0`` again. ``make views`` then built release 2.0's hand-off views on the same build and read
each one back (``release_2_0.rst``). The first whole run ``closure_2_0a`` and the first release run, which failed on
its record check alone, are described in ``release_2_0.rst`` with the figures of all three releases.

Release 1.1 rebuilt, run ``rebuild_1_1``
----------------------------------------

Run ``rebuild_1_1`` is ``make signoff SIGNOFF_ARGS="-j 8"`` in a clean clone of release 1.1's commit ``67762b0``
with ``build/`` empty (95 minutes, beside no other run). It rebuilt release 1.0 from synthesis through its timing ECO,
found its ``7_eco`` database, DEF, netlist and constraints equal to their checksums, made release 1.1 by the functional
ECO, and ran every own check on it (clock, scan, X, netlist MBIST and JTAG, BSDL, pinout, utilization, signal layers,
current density, power integrity), all passing. Sign-off ended::

    SIGNOFF FAIL kourou_udc_eco1 (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The record check failed because the clone's ``runs/signoff.csv`` has no row for ``kourou_udc_eco1``: release 1.1's
record was committed after its release commit (``8f234cf``). The run's 19 recorded figures equal that record, among
them setup +0.108908 ns, hold +0.041231 ns, 34,332 cells, 1,004,167 um2 of cells and 39.489 mW. The README's
section Releases now gives the rebuild as ``make signoff SIGNOFF_ARGS="--record -j 8"``, with the record compared
against the committed one.

With ``runs/signoff.csv`` taken from ``8f234cf`` into the clone, the release run ``rebuild_1_1_release``
(``signoff run signoff/kourou_udc_eco1.toml --release -j 8 --out build/release/1.1``, 67 minutes) on the same build
ended::

    SIGNOFF PASS kourou_udc_eco1: 32 passed; not applicable: rebuilt, levels

Release 1.1, run ``closure_1_1``
--------------------------------

Run ``closure_1_1`` is ``make signoff SIGNOFF_ARGS="--record -j 8"`` from a clean clone of ``67762b0`` with
``build/`` empty, started at 12:41 and ended at 15:17 (156 minutes, 2.5 hours of it in the sign-off command, on a
machine shared with other runs). It rebuilt release 1.0 from synthesis through its timing ECO, and ``make
release-1.0-check`` found ``7_eco`` (database, DEF, netlist and constraints) equal to the checksums of release 1.0's
signed-off build. It then made release 1.1 (``runs/eco_release_1_1.rst``), whose DEF and netlist came out byte for
byte as in run ``eco_1_1``, ran the project's own checks on it, the sign-off command on
``signoff/kourou_udc_eco1.toml``, and the current-density and power-integrity checks on its output. The last line::

    SIGNOFF PASS kourou_udc_eco1: 31 passed; not applicable: rebuilt, levels, record

Its figures went to ``runs/signoff.csv`` under ``kourou_udc_eco1``, which is why the record check was not
applicable.

==============  ==========================================================================================
check           result
==============  ==========================================================================================
slack           84 of 84: setup +0.151 ns (slow, func and mbist), +0.109 ns (tap), +1.120 ns (shift,
                1.1195 as in release 1.0), hold +0.041 ns (fast, every mode, as in release 1.0)
frozen          7 of 7 against release 1.0's rebuilt ``7_eco``: ports, pins, pin order, outline, clock tree
                and placement unchanged but for the 339 listed removals and the renamed register
goals           cells added 488 (600 at most), removed 339 (600), resized 3 (20), moved 0 (0), nets rerouted
                1,177 (1,500), bulk packets 30.50 per microframe (13 at least), die 6.76 mm2 (6.76 at most)
drc             pass: main rules, the groups of extra rules and density; the 1,026 Pad.fR markers where the
                kit's bond pad meets its own I/O cell, noted and not counted, as in release 1.0
lvs             26 of 26
equiv, rtl      pass: the final netlist against the patched synthesis and against the patched RTL
ir              VDD 0.145% (1.57 mV) and VSS 0.112% at the workload's power, against 1.6%
power           39.5 mW at the slow corner over the workload window, 0.77 mW of it in the SRAMs by their
                counted accesses, 19.3 mW in the pads
gatesim         24 of 24, the patched synthesis and the final netlist, three random starts and all ones
mutants         29 of 30 caught, and 19 of 20 in control logic; survivors 23 and 95, as in CI at ``b61bf6d``
coverage        95.7% of lines, 92.7% of branches
faults          11 of 11: the three checker faults and a host that ignores SWITCH_ERROR, planted in the
                patched sources, and a bad input to each of seven own checks on release 1.1's layout
bench           17 of 17; the twelve runs took 264 s together
others          lock, design, size, structure, crossings, placement, macros, grid, routing, antenna,
                corners, parasitics, electrical, clocks, sdc, constrained, exceptions pass
==============  ==========================================================================================

The own checks in the same run all passed on release 1.1: core clock insertion 2.140 ns and skew 0.325 ns, four
trunk nets at the rule's width, scan shift through eight chains of 1,136 and 1,137 flops, the X check on the patched
RTL and the netlist, memory BIST (MBIST_STATUS 0001 after 144 us) and boundary scan on the final netlist, the BSDL run
with ``doc/bsdl/kourou_udc_1_1.bsd`` (IDCODE 14B55FFDh), the pinout, utilization 51.68%, signal layers, current
density on sign-off's currents (34.7% of the 60% limit at worst, on a Metal1 rail) and power integrity (IR at 1.25
times 0.180% on VDD and 0.139% on VSS, no segment over its limit). These are release 1.0's figures to within a
picosecond and a hundredth of a percent, because the ECO changed no clock-tree cell and moved no cell. ``make views``
then built every hand-off view of release 1.1 into ``build/views/1.1`` and read each one back (GDS, LEF, and the
Liberty and SPEF of each corner).

The workload window starts 0.3 ms later than in release 1.0 (3.285 ms), because of the status read after HS_TIMING
at 399 kHz, and its figures moved a little with it: 30.50 bulk packets per microframe (30.00 in release 1.0), 7.75
data packets (7.62) and 7.63 eMMC sectors (8.00).

The release run (``make release``, ``signoff run signoff/kourou_udc_eco1.toml --release --out build/release/1.1``)
started on the same build when the whole run had ended, at 15:17, and ended at 16:19. Its last line::

    SIGNOFF PASS kourou_udc_eco1: 32 passed; not applicable: rebuilt, levels

Its DRC left out the kit's extra rules, as a release of over 10,000 cells does, and its record check found the 21
figures that the whole run had written to ``runs/signoff.csv`` again. Its mutants, coverage, gate-level runs and
faults gave the whole run's results.

Release 1.0, closure run
------------------------

Run ``closure`` is ``make signoff SIGNOFF_ARGS="--record -j 8"`` from a clean clone with ``build/`` empty. It
rebuilt the chip from synthesis through the timing ECO, the GDS with seal ring and fill, and the project's own
checks, then ran the sign-off command whole and the current-density and power-integrity checks on its output. The
clone was made at ``22001bf`` and moved to ``04dd252`` while synthesis ran, before the sign-off command started. That
commit only takes the DRC row out of ``signoff/pending`` (``fill_drc.rst``), and no make target reads that file. The
flow gave the same ``7_eco`` DEF and netlist, byte for byte, as the build of run ``routed_eco`` (SHA-256
``0fbaca26...`` for the DEF), so the layout, its parasitics and its timing are those of ``routed_eco``, and only the
fill, the testbench and the sign-off configuration changed. The last line::

    SIGNOFF PASS kourou_udc: 30 passed; not applicable: frozen, rebuilt, levels, record

The whole run started at 04:08 and ended at 07:47, of which the sign-off command took three hours from 04:47 on a
machine shared with the release run. Mutants (2.7 hours) and DRC with the extra rules (2.4 hours) took longest.

==============  ==========================================================================================
check           result
==============  ==========================================================================================
slack           84 of 84: setup +0.072 ns (slow, func, mbist and tap), +1.120 ns (shift), hold +0.041 ns (fast),
                the same as ``routed_eco`` to the picosecond
drc             pass: main rules, the six groups of extra rules and density; 1026 Pad.fR markers where the
                kit's bond pad meets its own I/O cell, noted and not counted
lvs             26 of 26
ir              VDD 0.145% (1.57 mV) at the workload's power, against 1.6%
power           39.8 mW at the slow corner over the workload window, 0.77 mW of it in the SRAMs by their
                counted accesses (``macro_mw``), 19.7 mW in the pads
gatesim         24 of 24, the synthesized and the final netlist, three random starts and all ones
mutants         28 of 30 caught, and 18 of 20 in control logic; survivors 23, 27, 95 and 102
coverage        95.5% of lines, 92.3% of branches
faults          10 of 10: the three checker faults and a bad input to each of seven own checks
bench           17 of 17; the twelve runs took 300 s
goals           bulk packets 30.00 per microframe (13 at least), die 6.76 mm2 (6.76 at most)
others          lock, design, size, structure, crossings, placement, macros, grid, routing, antenna,
                corners, parasitics, electrical, clocks, sdc, constrained, exceptions, equiv, rtl pass
==============  ==========================================================================================

The own checks in the same run all passed: core clock insertion 2.140 ns and skew 0.326 ns, four trunk nets at the
rule's width (2,595 um), scan shift through eight chains of 1,136 and 1,137 flops, the X check on the RTL and the
netlist, memory BIST (MBIST_STATUS 0001 after 144 us) and boundary scan on the final netlist, the BSDL run, the
pinout, utilization 51.68%, signal layers, current density on sign-off's currents (34.7% of the 60% limit at worst,
on a Metal1 rail) and power integrity (IR at 1.25 times 0.180% on VDD and 0.139% on VSS, no segment over its
limit). ``make views`` then built and read back every hand-off view.

The release run (``make release``, ``signoff run --release -j 6 --out build/release``) was started on the same build
when the whole run began, because a run after it would not have ended in the time left, and ran beside it. Its last
line::

    SIGNOFF PASS kourou_udc: 31 passed; not applicable: frozen, rebuilt, levels

Its DRC leaves out the kit's extra rules, as a release of over 10,000 cells does, and its record check found the
figures that the whole run had written to ``runs/signoff.csv`` again.

First whole run, ``routed_eco``
-------------------------------

The sign-off command ran whole on run ``routed_eco`` (``signoff run signoff/kourou_udc.toml --record``, commit
``24a3274``, RTL ``0336659``), in all four modes at the slow, typical and fast corners, and wrote its main figures
to ``runs/signoff.csv``, which that command generates. It took 2 hours on a shared machine, most of it in DRC and the
gate-level runs. Its last line::

    SIGNOFF FAIL kourou_udc (not signed off): 27 passed; failed: routing; open: drc; not applicable: frozen, rebuilt,
    levels, faults, record

==============  ==========================================================================================
check           result
==============  ==========================================================================================
slack           84 of 84: setup +0.072 ns (slow, func, mbist and tap), +1.120 ns (shift), hold +0.041 ns (fast)
clocks          35 of 35, every clock slew and port register within its bound
electrical      37 of 37
lvs             26 of 26
ir              VDD 0.139% (1.5 mV), VSS 0.107%, against 1.6%
power           26.3 mW at the slow corner over the workload, 18 uW of it in the SRAMs by their models
gatesim         24 of 24, the synthesized and the final netlist, three random starts and all ones
mutants         28 of 30 caught, and 18 of 20 in control logic
coverage        95.5% of lines, 92.3% of branches
rtl, equiv      pass, with the rewritten registers listed under ``[[retimed]]``
routing         fail: ``top_layer``, the 58 signal ports' pins on the bond pads' TopMetal2
drc             fail, listed: fill faults alone (below)
others          lock, design, size, structure, crossings, placement, macros, grid, antenna, corners,
                parasitics, sdc, constrained, exceptions, goals pass
==============  ==========================================================================================

DRC
~~~

Every marker is on fill::

    rule/GFil.j: 59547 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
    rule/M2Fil.b: 1 of 'Min. Metal2:filler space = 0.42' at (2194.05, 824.70)
    rule/M2Fil.h: 4 of 'Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area: 25.00'
    rule/M3Fil.h: 2 of 'Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 um2 chip area: 25.00'
    rule/metal1_filler_Offgrid: 5816, metal3_filler_Offgrid: 72404, metal4_filler_Offgrid: 65012,
         metal5_filler_Offgrid: 96268

The GatPoly bars and the Activ squares of the fill share one grid, so a bar ends exactly on a square's edge where the
rule asks for 0.18 um beyond it. The 1 um squares of Metal2 to Metal5 were laid on a grid of their own for each piece
of the free area, which put some off the 5 nm grid and two Metal2 arrays 0.32 um apart. Metal1 fill has the same free
origin. The density windows that miss lie over the bank array, where the SRAMs keep Metal2 and Metal3 fill out.

After this run the small squares were put on one 1.5 um grid. A die-wide check of the filled GDS then found no two fill
shapes under 0.42 um apart on any layer, and no fill touching a pad or SRAM shape. A DRC run of sign-off on that GDS
(``--only drc``) was started and had not finished when these records were written. By then its density part had
marked M2Fil.h in 5 windows and M3Fil.h in 2, and five of its six groups of extra rules had marked nothing, M2Fil.b
included. Its other parts had not ended, so GFil.j and the grid rules were not yet read on it. The GatPoly fill, the Metal1
fill's origin and the Metal2 and Metal3 density were mended after it (``fill_drc.rst``).

Routing
~~~~~~~

``top_layer`` counts port pins as nets above Metal5, and the kit draws each port's bond-pad opening on TopMetal2. The
router's wires stay on Metal2 to Metal5, which ``make signal-layers`` shows on the routed DEF (``own_checks.rst``).
The item was listed as a fault of the check. The locked limits no longer hold ``top_layer``, and ``make
signal-layers`` is the measure of the specification's signal layers.

Estimates
~~~~~~~~~

IR drop and current density take the SRAMs' current from their Liberty power models, which give all eleven 18 uW in
the workload. The figures inside the SRAM outlines are therefore estimates.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``0336659``, the RTL of this run. The routed chip has 1.003 mm2 of cells (antenna diodes
included) and 0.818 mm2 of macros, 51.7% of its 1,880 um square core, against the specification's 52%. The die is
2,600 um, the core plus 720 um, above the 2,400 um that the north pad row needs. A later RTL change must name the
report, review or failing test that calls for it in its commit message.
