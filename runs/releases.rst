Releases and their rebuilds
===========================

Every release is built by ``make signoff`` at its release commit, and its figures of record are those of its whole
run. This file keeps how each is rebuilt and the figures of releases 2.0 and 2.1. Release 3.0's are in the README.

Rebuilding a release
--------------------

Each release is rebuilt from its release commit in a clean clone with ``build/`` empty, by ``make signoff
SIGNOFF_ARGS="--record -j 8"`` there (about two and a half hours), as its whole run of record was made. The record
that the run writes into ``runs/signoff.csv`` must then equal the release's committed record (the record column
below: ``git diff RECORD -- runs/signoff.csv`` shows nothing for the release's rows), and ``make release`` runs the
release bars against it. A plain ``make signoff`` fails its record check at the release commits of 1.1 and 2.0,
because their records were committed after them: at ``67762b0`` ``runs/signoff.csv`` has no row for
``kourou_udc_eco1``, and at ``eb2651f`` it holds release 1.0's figures.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 24 32 16

   * - release
     - commit
     - record
     - sign-off configuration
     - verdict of the whole run
     - layout and IDCODE
   * - 1.0
     - ``e6895f3``
     - ``e6895f3``
     - ``signoff/kourou_udc.toml``
     - ``SIGNOFF PASS kourou_udc``, 30 passed (run ``closure``); release run 31 passed
     - ``build/flow/7_eco``, 04B55FFDh
   * - 1.1
     - ``67762b0``
     - ``8f234cf``
     - ``signoff/kourou_udc_eco1.toml``
     - ``SIGNOFF PASS kourou_udc_eco1``, 31 passed (run ``closure_1_1``); release run 32 passed
     - ``build/eco/8_eco``, 14B55FFDh
   * - 2.0
     - ``eb2651f``
     - ``976e785``
     - ``signoff/kourou_udc.toml``
     - ``SIGNOFF PASS kourou_udc``, 30 passed (run ``closure_2_0``); release run 31 passed (run ``release_2_0``)
     - ``build/flow/7_eco``, 24B55FFDh
   * - 2.1
     - ``91987f8``
     - ``125c492``
     - ``signoff/kourou_udc_eco2.toml``
     - ``SIGNOFF PASS kourou_udc_eco2``, 31 passed (run ``closure_2_1b``); release run 32 passed (run ``release_2_1``)
     - ``build/eco/8_eco``, 34B55FFDh
   * - 3.0
     - ``48c7996``
     - ``887f327``
     - ``signoff/kourou_udc_125.toml``
     - ``SIGNOFF PASS kourou_udc_125: 30 passed`` (run ``closure_3_0h``); no release run (``release_3_0h_stopped`` was killed before its faults and record checks)
     - ``build/flow/7_eco``, 44B55FFDh

Release 3.0 is built by ``make signoff`` at ``48c7996`` or at a later commit of main that leaves the RTL, the
testbench, the sign-off configuration, the modes' constraints and the layout's scripts as they are there (the later
commits change records and documents). ``48c7996`` holds the mend of the data-in sequencer's READ READY record, the
case ``failed_entry_reuse`` and the timing ECO's SRAM clock buffers and slew repair (``runs/faults_3_0c.rst``). The
layout that ``closure_3_0h`` built there (run with ``--record``) gave the record ``887f327``. The layout of
``closure_3_0g`` (``95938b5``, record ``039f14d``, the same as ``closure_3_0f`` at ``949e680``) is superseded: its RTL
keeps the READ READY record of a read that failed after it, and the next read given that read's entry never gets its
own READ READY. The layout of ``closure_3_0e`` (``478c886``, record ``52d124b``) is superseded too: its eMMC captures
miss hold at the returned clock's real edge (``runs/returned_edge_3_0f.rst``). Release 3.0's first layout, built from
``19e0f44`` and signed off in ``closure_3_0c`` with its release run ``release_3_0`` (record ``0ea946d``), is
superseded as well: two faults of its RTL are mended since (``runs/faults_3_0b.rst``).

At ``e6895f3`` ``make signoff`` builds release 1.0 and signs it off. At ``67762b0`` it rebuilds release 1.0, checks it
against the checksums of its signed-off build, makes release 1.1 from it by the functional ECO and signs that off
(``make RELEASE=1.0 signoff`` there signs off release 1.0 instead). Run ``rebuild_1_1`` rebuilt release 1.1 so in
this round (``make signoff SIGNOFF_ARGS="-j 8"`` in a clean clone of ``67762b0``, 95 minutes): release 1.0's
``7_eco`` database, DEF, netlist and constraints equalled their checksums, every own check passed on release 1.1's
layout, and sign-off ended ``SIGNOFF FAIL kourou_udc_eco1 (not signed off): 31 passed; failed: record`` only because
the clone had no record row; its 19 figures equal release 1.1's committed record. With that record taken into the
clone, the release bars passed on the same build (``SIGNOFF PASS kourou_udc_eco1: 32 passed``, run
``rebuild_1_1_release``, ``runs/signoff.rst``). Release 1.0's figures were setup +0.072 ns, shift
+1.120 ns and hold +0.041 ns, clock insertion 2.140 ns and skew 0.326 ns, IR drop at 1.25 times peak power 0.180% on
VDD and 0.139% on VSS, and 39.8 mW. Release 1.1's were setup +0.151 ns (func, mbist) and +0.109 ns (tap), shift
+1.120 ns and hold +0.041 ns, with 39.5 mW (``runs/signoff.rst``).

Release 1.1's README gave its routed utilization as 51.7%, from ``closure_1_1``'s own check. That check read
``build/flow/7_eco.odb`` whatever release it was run for, so the figure was release 1.0's (51.68%). Measured on its
own layout (``build/eco/8_eco.odb`` of the ``closure_1_1`` build), release 1.1 used 51.72% of the core, 1,004,167 um2
of cells with 818,457 um2 of macros. The check now reads the layout of the release it is run for.

Main no longer builds any of these releases. Releases 1.0 to 2.1 are rebuilt from their own commits, each with
the sign-off configuration ``signoff/kourou_udc.toml`` (``kourou_udc_eco1.toml`` and ``kourou_udc_eco2.toml`` for
1.1 and 2.1) and the limits ``signoff/kourou_udc.limits.toml`` that the commit holds. Main holds release 3.0, the
125 MHz speed grade, with the one level ``kourou_udc_125``; the 115 MHz level and its limits left main after
``e04c788``. Release 2.1's metal-only stages, release 2.0's checksums and GDS record and the second sign-off level
left main after ``c414d54``, which is the last commit that builds release 2.1 and the one to use for its rebuild
(its release commit ``91987f8`` builds the same chip, and ``c414d54`` adds only records).

Each release is rebuilt under the lock that it was signed off under. Sign-off's lock check compares the project with
the lock in force when it runs, and that lock now holds the speed grade's limits and no longer holds ``rtl/``,
``tb/`` and ``design.json``. A rebuild of release 2.1 or an earlier one must therefore run with the lock of its own
time, which its release commit holds as its own copies of the locked files: ``signoff/kourou_udc.limits.toml`` and,
for every release up to 2.1, ``rtl/``, ``tb/`` and ``design.json``. Against the present lock, ``signoff lock`` in a
clone of ``c414d54`` fails on one file alone, the speed grade's ``signoff/kourou_udc_125.limits.toml``, which that
commit lacks.

Release 2.1's figures
---------------------

Release 2.1's figures come from the whole run ``closure_2_1b`` (``make signoff SIGNOFF_ARGS="--record -j 14"`` from a
clean clone of ``91987f8`` with ``build/`` empty) and the project's own checks in it, on release 2.1's layout.

================================================  ====================  ===================  ===========================
target (specification)                            limit                 measured             run
================================================  ====================  ===================  ===========================
core clock setup, slow corner, 5% OCV, 0.26 ns    slack >= 0, release   +0.153 ns (func,     ``closure_2_1b`` (sign-off)
uncertainty (func, mbist, tap)                    2.0's held            mbist), +0.092 ns
                                                                        (tap), as 2.0
hold, every mode, fast corner                     slack >= 0, release   +0.070 ns, as 2.0    ``closure_2_1b`` (sign-off)
                                                  2.0's held
scan shift at 25 MHz, slow corner                 slack >= 0, release   +0.618 ns, as 2.0    ``closure_2_1b`` (sign-off)
                                                  2.0's held
cells added, removed, resized or moved            0                     0, 0, 0, 0           ``closure_2_1b`` (frozen)
nets rerouted                                     50 at most            6                    ``closure_2_1b`` (frozen)
layers from Via4 up, placement, pins, outline,    unchanged             unchanged            ``closure_2_1b`` (frozen)
clock tree
mask layers changed                               Metal1 to Metal4,     Metal1 to Metal4,    ``closure_2_1b``
                                                  Via1 to Via3          Via1 to Via3         (``make mask-changes``)
release 2.0 rebuilt, database and GDS layers      its checksums         equal, 56 layers     ``closure_2_1b``
core clock insertion from the pad                 3.5 ns at most        2.429 ns             ``closure_2_1b`` (own check)
core clock skew                                   0.6 ns at most        0.451 ns             ``closure_2_1b`` (own check)
core clock trunk width, pad to first buffers      twice the least       twice, 3,344 um      ``closure_2_1b`` (own check)
core utilization, routed                          52%                   51.81%               ``closure_2_1b`` (own check)
spare-cell islands, used spare listed             28 to 32              30, one used         ``closure_2_1b`` (own check)
farthest standard cell from an island             300 um                292.9 um             ``closure_2_1b`` (own check)
IDCODE from the revision bits                     34B55FFDh, moved bit  34B55FFDh, bit 2     ``closure_2_1b`` (own checks
                                                  caught                caught               and sign-off faults)
signal routing layers                             Metal1 to Metal5      Metal2 to Metal5     ``closure_2_1b`` (own check)
static IR drop at 1.25x peak power                2% per rail           0.184% VDD,          ``closure_2_1b``
                                                                        0.141% VSS
grid current density at 1.25x peak                60% of the LEF limit  20.6% of that        ``closure_2_1b``
DRC of the sealed, filled GDS, extra rules and    clean                 clean                ``closure_2_1b`` (sign-off)
density
LVS                                               clean                 clean                ``closure_2_1b`` (sign-off)
equivalence of the final netlist and patched RTL  proven                proven               ``closure_2_1b`` (sign-off)
gate-level runs, synthesized and final            pass                  24 of 24             ``closure_2_1b`` (sign-off)
bulk packets per microframe, sustained workload   13 at least           30.50                ``closure_2_1b`` (sign-off)
workload power, slow corner                       reported              39.4 mW              ``closure_2_1b`` (sign-off)
cells (estimate, ceiling 62,000)                  about 31,000          34,291 at TAGS = 16  ``closure_2_1b`` (sign-off)
die area                                          6.76 mm2 at most      6.76 mm2             ``closure_2_1b`` (sign-off)
line and branch coverage of the RTL               90%                   95.7% and 92.7%      ``closure_2_1b`` (sign-off)
mutants caught (all, control logic)               26 of 30, 14 of 20    29 of 30, 19 of 20   ``closure_2_1b`` (sign-off)
CI wall time                                      20 minutes            9 min 42 s           ``ci_2_1`` (``.ci/run``)
================================================  ====================  ===================  ===========================

Release 2.0's figures
---------------------

The figures of release 2.0 come from its whole sign-off run ``closure_2_0`` (``make signoff SIGNOFF_ARGS="--record -j
8"`` from a clean checkout of ``eb2651f`` with ``build/`` empty) and the project's own checks in that run, unless the
run column names another.

================================================  ====================  ===================  ===========================
target (specification)                            limit                 measured             run
================================================  ====================  ===================  ===========================
core clock setup, slow corner, 5% OCV, 0.26 ns    slack >= 0, and       +0.153 ns (func,     ``closure_2_0`` (sign-off)
uncertainty (func, mbist, tap)                    release 1.0's         mbist), +0.092 ns
                                                  +0.072 ns held        (tap)
hold, every mode, fast corner                     slack >= 0, +0.041    +0.070 ns            ``closure_2_0`` (sign-off)
                                                  ns held
scan shift at 25 MHz, slow corner                 slack >= 0, +1.120    +0.618 ns, short of  ``closure_2_0`` (sign-off)
                                                  ns held               release 1.0's
core clock insertion from the pad                 3.5 ns at most        2.429 ns             ``closure_2_0`` (own check)
core clock skew                                   0.6 ns at most        0.451 ns             ``closure_2_0`` (own check)
core clock trunk width, pad to first buffers      twice the least       twice, 3,344 um      ``closure_2_0`` (own check)
core utilization, routed                          52%                   51.81%               ``closure_2_0`` (own check)
spare-cell islands                                28 to 32              30, 7,348 um2        ``closure_2_0`` (own check,
                                                                                             ``make check-islands``)
farthest standard cell from an island             300 um                292.9 um             ``closure_2_0`` (own check,
                                                                                             ``make check-islands``)
IDCODE version from the revision bits             2h, moved bit caught  2h (24B55FFDh),      ``closure_2_0`` (own checks
                                                                        3h caught            and sign-off faults)
signal routing layers                             Metal1 to Metal5      Metal2 to Metal5     ``closure_2_0`` (own check,
                                                                                             ``make signal-layers``)
static IR drop at 1.25x peak power                2% per rail           0.184% VDD,          ``closure_2_0``
                                                                        0.141% VSS           (``make power-integrity``)
grid current density at 1.25x peak                60% of the LEF limit  20.6% of that        ``closure_2_0``
                                                                                             (``make power-integrity``)
DRC of the sealed, filled GDS, extra rules and    clean                 clean                ``closure_2_0`` (sign-off)
density
LVS                                               clean                 clean                ``closure_2_0`` (sign-off)
gate-level runs, synthesized and final            pass                  24 of 24             ``closure_2_0`` (sign-off)
bulk packets per microframe, sustained workload   13 at least           30.50                ``closure_2_0`` (sign-off)
workload power, slow corner                       reported              39.4 mW              ``closure_2_0`` (sign-off)
cells (estimate, ceiling 62,000)                  about 31,000          34,264 at TAGS = 16  ``closure_2_0`` (sign-off)
die area                                          6.76 mm2 at most      6.76 mm2             ``closure_2_0`` (sign-off)
router violations                                 0                     0                    ``closure_2_0`` (sign-off)
memory BIST and boundary scan on the final        pass, IDCODE          pass, 24B55FFDh      ``closure_2_0`` (own checks)
netlist, BSDL run on the final netlist            24B55FFDh
line and branch coverage of the RTL               90%                   95.7% and 92.7%      ``closure_2_0`` (sign-off)
mutants caught (all, control logic)               26 of 30, 14 of 20    29 of 30, 19 of 20   ``closure_2_0`` (sign-off)
CI wall time                                      20 minutes            13 minutes           ``.ci/run`` at ``b17068c``
================================================  ====================  ===================  ===========================
