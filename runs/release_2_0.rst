Release 2.0
===========

Release 2.0 is a new base for later metal-only fixes. It keeps release 1.1's function, pad ring, pins, outline and
floorplan, and adds 30 spare-cell islands and four metal-programmable revision bits (*kourou-udc specification*,
section Spare cells and revision bits). The whole flow ran again from synthesis to GDS.

Sources
-------

``rtl/`` and ``tb/`` took release 1.1's two patches unchanged (commit ``da3c375``). The changes after that are the new
``rtl/revision_id.sv`` and the IDCODE register in ``rtl/tap_ctrl.sv``, whose version bits reset to 0h and take the
revision nets at Capture-DR. The testbench differs from release 1.1's patched testbench only in the expected IDCODE.
``diff -r`` of release 1.1's ``tb/`` with ``eco/tb.patch`` applied (commit ``e05babe``) against release 2.0's ``tb/``
gives one file and four lines::

    diff -r tb/kourou_udc_tb.sv
    1984c1984  capture[31:0] !== 32'h14b5_5ffd  ->  32'h24b5_5ffd   (first scan after TRST)
    1987c1987  capture[31:0] !== 32'h14b5_5ffd  ->  32'h24b5_5ffd   (first scan after the TMS reset)
    2217c2217  out[31:0] !== 32'h14b5_5ffd      ->  32'h24b5_5ffd   (IDCODE after TRST)
    2338c2338  out[31:0] !== 32'h14b5_5ffd      ->  32'h24b5_5ffd   (IDCODE unchanged by the later scans)

Spare and revision cells
------------------------

=========================  =====  =========  ==================================================================
cells                      count  area um2   place
=========================  =====  =========  ==================================================================
spare-cell islands         30     7,348      15 cells each (244.9 um2), fixed at the floorplan, 29 for the
                                             300 um reach and one in the task table's region
spare registers            60     (in the    on the core_clk tree (54) or the utmi_clk tree (6), out of the
                                  islands)   scan chains
revision tie cells         8      58         four ``sg13g2_tiehi``/``sg13g2_tielo`` pairs in one row beside the
                                             TAP, bit 1 from ``hi_1``, bits 0, 2 and 3 from their ``lo`` cells
=========================  =====  =========  ==================================================================

The cover of the rows was the work. A plain greedy cover of samples every second row and 10 um took 43 islands for
the 300 um rule, far over the 28 to 32 that the core's 52% leaves room for. Greedy completions of a centred square
lattice at 600 um pitch, tried at 196 offsets, and then merging two islands into one place wherever one place reaches
the samples only those two reached, took 29 (``scripts/spare_islands.py``, 50 s). The floorplan check of the placed
design measures every standard cell against the islands' outlines: the farthest, ``rebuffer9448``, lies 296.7 um
from an island, and after routing ``rebuffer4623`` lies 292.9 um away. The picture of the placed islands is
``spare_islands.png`` (green on core_clk, magenta on utmi_clk, yellow the revision cells).

Timing closure
--------------

The flow to ``6_final`` ran unchanged and ended 0.047 ns short at the slow corner on its own extraction, where release
1.0's had met by 0.076 ns. The timing ECO on sign-off's parasitics of ``6_final`` then took six tries, each judged by
``signoff run --only slack,electrical`` on ``7_eco``:

=====  ============================================  ========  =======  =======  ======  =====================
try    change                                        func      tap      shift    hold    electrical
=====  ============================================  ========  =======  =======  ======  =====================
1      release 1.0's ECO as it stood                 -0.036    +0.039   +0.468   +0.070  pass
2      pad drivers sized up, second setup round at   +0.165    +0.084   +0.763   +0.070  6 SRAM outputs over
       0.1 ns                                                                            64 fF
3      pad drivers, one setup round                  -0.022    -0.022   +0.760   +0.070  7 over
4      SRAM output loads moved beside their pins     -0.195    -0.195   +0.411   +0.070  17 over, to 148.6 fF
5      as 2, SRAM output nets held                   +0.154    +0.088   +0.768   +0.070  5 over
6      as 2, SRAM output nets and loads held         +0.153    +0.092   +0.618   +0.070  pass
=====  ============================================  ========  =======  =======  ======  =====================

Slacks in ns, setup at the slow corner and hold at the fast one; func is the worse of the register and output checks.

Try 1 missed on ``emmc_dat[0]``. Its path runs from ``emmc_dat_out[0]`` through a mux and a ``buf_1`` that drives
61 fF of wire to the pad's core-side pin, so the pad's input slew was 0.39 ns. The repair left that buffer alone at any
area price (``set_opt_config -area_per_period 30`` in a session of its own changed nothing). As ``buf_4`` it gains
0.17 ns. The ECO now sizes every ``buf_1`` and ``buf_2`` on a pad's ``c2p`` net up to ``buf_4`` before the repair
(four of them).

A single setup round at a 0.1 ns margin was taken back whole by the repair, as it ended worse than it began, so the
ECO runs a round at 0.05 ns and then one at 0.1 ns. In tries 2, 3 and 5 the repair sized up the first load of SRAM
data outputs that placement had put 200 um from their pins, in the channel between the bank columns. The bigger cell
moved off its antenna diode on legalization, and the net passed the outputs' 64 fF limit
(``bank[5]`` ``A_DOUT[11]`` at 77.6 fF). Moving those 237 loads beside their pins instead (try 4) crowded the pin
channels and made it far worse. Try 6 holds the SRAMs' output nets and their loads as placed through the setup repair,
and the repair works behind them.

The shift slack falls short of release 1.0's +1.120 ns. Its path is the boundary register's sample of ``utmi_data[4]``
in scan mode (``set_max_delay 20.695``), which runs through six delay cells (3.7 ns in try 6) that the hold repair
put on the pad's core-side net. The delay sits ahead of the branch to the boundary register, so the sample pays it
too. In release 1.0 that net drove an inverter directly, with no delay cell ahead of the branch.

A probe, ``shift_probe``, tested whether the shift slack could be won back by moving the boundary samples ahead of
that delay. On a copy of ``closure_2_0``'s ``6_final`` with its sign-off parasitics, a step in the timing ECO moved
each boundary sample gate behind a delay cell of its pad's buffer chain to the last net of the same polarity ahead of
the first delay cell (15 samples; ``utmi_rxvalidh`` had no such net), and the ECO then ran as in try 6.
``signoff run --only parasitics,timing`` on the result gave:

======================  ========  =======  =======  ======
probe                   func      tap      shift    hold
======================  ========  =======  =======  ======
try 6 (release 2.0)     +0.153    +0.092   +0.618   +0.070
samples moved           +0.075    +0.103   +0.919   +0.070
======================  ========  =======  =======  ======

Once moved, the sample of ``utmi_data[4]`` missed its TAP-mode hold by 0.68 ns at the fast corner (the pad's input is
held 0 ns after TCK, and TCK reaches ``shift_stage[69]`` 0.87 ns after the TCK port there), and the hold repair gave the
branch seven delay cells of its own, 3.85 ns at the slow corner. So the shift slack is bounded by the boundary
register's own TAP-mode hold as much as by the shared delay: the probe gained 0.30 ns and still fell short of
+1.120 ns, while the repair's different course left the functional setup slack at +0.075 ns, half of try 6's. The
flow was not changed, and release 2.0 keeps try 6's layout.

Whole runs
----------

The first whole run, ``closure_2_0a`` (``make signoff SIGNOFF_ARGS="--record -j 8"`` from a clean clone of
``b17068c``, 114 minutes), built the same ``7_eco`` as try 6, byte for byte, and every own check passed on it. It
ended ``SIGNOFF FAIL kourou_udc (not signed off): 28 passed; failed: rtl, faults``, for two causes:

* The bench had lost release 1.1's refused-switch runs. Release 1.1's four refusal cases (``+emmc_refuse_switch``
  in the enum, errors, mbist and cmdq16 runs) were plusargs of its own design file, which left main with release
  1.1's configuration, and ``design.json`` still listed the runs without them. The planted fault
  ``ignore_switch_error`` then passed the bench (``no item of bench went from pass to fail``). ``design.json`` now
  lists the four cases as release 1.1 did.
* Sign-off's register-by-register comparison found 34 registers whose next state differs from the RTL from matching
  start states: the task table's ``done[15:0]`` and ``eligible[15:0]`` and the data-in path's ``place_last[1:0]``.
  Release 1.1's synthesis had passed the same check. The equivalence check of the placed netlist against the RTL
  proves them equal (``make equiv``, also in CI), so they are listed under ``[[retimed]]`` as the transmit
  sequencer's registers were in release 1.0.

The second whole run, ``closure_2_0`` (``make signoff SIGNOFF_ARGS="--record -j 8"`` from a clean clone of
``eb2651f`` with ``build/`` empty, 99 minutes), built the same ``7_eco`` DEF and netlist again and ended::

    SIGNOFF PASS kourou_udc: 30 passed; not applicable: frozen, rebuilt, levels, record

with every own check passing. The switch-error fault was caught in the enum run with a refused switch, and the faults
check passed 14 of 14, the island and both revision-bit faults among them. The release run (``signoff run
--release``) ran beside it on the first whole run's build, whose DEF and netlist are the same and whose GDS differs
only in 351 timestamp records. It ended ``SIGNOFF FAIL kourou_udc (not signed off): 30 passed; failed: record``,
because ``runs/signoff.csv`` still held release 1.0's figures (workload from 3.0347 ms, 8 eMMC sectors a
microframe, 3,598 excepted endpoints, where release 2.0 gives 3.2847 ms, 7.63 and 3,602).

The record then took ``closure_2_0``'s figures (commit ``976e785``), and the release run ``release_2_0``
(``signoff run signoff/kourou_udc.toml --release -j 8 --out build/release``) ran on ``closure_2_0``'s own build, in a
checkout of ``d0d802a`` whose changes after ``eb2651f`` are records and documents only. In 68 minutes it ended::

    SIGNOFF PASS kourou_udc: 31 passed; not applicable: frozen, rebuilt, levels

Its record check found the 21 figures of ``closure_2_0`` again. Its DRC left out the kit's extra rules, as a release
of over 10,000 cells does; the whole run ``closure_2_0`` had run them and found the GDS clean.

==============================  =============  =============  =============
figure                          release 1.0    release 1.1    release 2.0
==============================  =============  =============  =============
setup, func and mbist (ns)      +0.072         +0.151         +0.153
setup, tap (ns)                 +0.072         +0.109         +0.092
setup, shift (ns)               +1.120         +1.120         +0.618
hold, every mode (ns)           +0.041         +0.041         +0.070
clock insertion, skew (ns)      2.140, 0.326   2.140, 0.325   2.429, 0.451
routed utilization              51.68%         51.72%         51.81%
power (mW)                      39.8           39.5           39.4
IR drop at 1.25x, VDD and VSS   0.180, 0.139%  0.180, 0.139%  0.184, 0.141%
current density, worst          34.7%          34.7%          20.6%
==============================  =============  =============  =============

Release 1.1's utilization is measured on its own layout here. Its record gave 51.68%, release 1.0's figure, because
the check read ``build/flow/7_eco.odb`` for either release. The clock tree is release 2.0's own: the latest sink is
``u_buf.u_up.entry[1].word[24]``, not a spare register. The core clock pad's net is at the trunk rule's width over
1,486 um, where release 1.1's was 748 um, because placement put the boundary register's sample gate on that net
590 um farther north.

Views
-----

``make views`` (run ``views_2_0``) then built release 2.0's hand-off views on ``closure_2_0``'s build and read each
one back: the sealed and filled GDS (2,600 um square, fill on seven layers), the LEF abstract (58 signal pins, 4
supply pins, 80 pin shapes on TopMetal2), the netlist, and Liberty and SPEF at the slow, typical and fast corners,
each corner's Liberty written in a session of its own (255 arc sets each; the first entry of ``emmc_clk``'s rise
delay table is 2.33, 3.48 and 5.79 ns from fast to slow). The SPEF check first failed at all three corners: the 390 outputs of the
spare cells and the 4 of the unused revision cells are open, so they have no wire to extract. The check now counts
an open output of a spare or revision cell apart and fails any other (commit ``460e6e1``), and it passed with 394 such
outputs and 83 bond pad nets at each corner.

Releases 1.0 and 1.1 were rebuilt from release 1.1's commit by run ``rebuild_1_1`` (``signoff.rst``): release
1.0's layout equalled its checksums, and release 1.1 passed every check but the record, whose row that commit lacks;
its figures equal the committed record, and with that record the release bars passed on the rebuilt 1.1. Release
1.0's own sign-off was not run again in this round.
