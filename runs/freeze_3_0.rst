RTL freeze of the 125 MHz speed grade
=====================================

The speed grade's RTL changes (SRAM read registers, reset release stages, the parser and residue splits, the eMMC
falling-edge launch and returned-clock capture) were judged at global route, as the plan's freeze criterion asks:
on the database with clock trees and repair, globally routed, at the slow corner with scan flops, clock gates, OCV
and uncertainty, every register path in every mode at +0.20 ns or more, and the eMMC ports met at both corners.
Each run is ``make THREADS=8 global-route`` and ``make speed-survey SURVEY_STAGE=5_1_grt`` in a worktree of the
commit named, with ``build/`` empty. The survey times each mode in a session of its own at one corner
(``flow/speed_survey.tcl``), with every clock propagated.

Runs
----

``grt_3_0a`` (``14775f8``) is the sources with nothing changed for speed, at 8.000 ns. ``grt_3_0b`` carries the SRAM
read registers, the reset stages and the two splits, with the flow of ``4a8d068``. ``grt_3_0c`` (``4a8d068``) and
``grt_3_0d`` (``199b183``) add the eMMC change. ``flow_3_0e`` (``2933b77``) is the whole flow of the frozen sources,
``make THREADS=8 gds``, surveyed after the tree and at global route.

Setup at the slow corner by cause, worst slack in ns (all modes; shift has more than 0.4 ns everywhere):

=================================  ==============  ==============  ==============  ==========================
cause                              ``grt_3_0a``    ``grt_3_0b``    ``grt_3_0d``    ``flow_3_0e``, tree / GRT
=================================  ==============  ==============  ==============  ==========================
eMMC inputs                        -2.036 (9)      -1.033 (9)      +2.106          +1.768 / +1.846
eMMC outputs                       -0.366 (4)      -0.685 (8)      +0.256          +0.321 / +0.190
512x32 reads                       +0.067          +0.280          +0.089          +0.096 / -0.056 (1)
logic of ``u_task``                +0.356          +0.903          +0.171          +1.297 / +0.991
logic of ``u_msc``                 +0.539          +0.758          +0.839          +0.569 / +0.364
64x64 reads                        +0.961          +1.657          +1.324          +1.691 / +1.677
reset release (recovery)           +1.114          +1.645          +1.368          +1.528 / +1.130
BIST data into the SRAMs           +2.694          +2.284          +1.419          +2.274 / +2.048
=================================  ==============  ==============  ==============  ==========================

Misses in parentheses. ``grt_3_0b`` still had the eMMC ports of the old RTL. On ``grt_3_0d`` and ``flow_3_0e`` the eMMC
ports meet at both corners (ns, slow and fast, global route of ``flow_3_0e``):

=========================================  ========  ========
check                                      slow      fast
=========================================  ========  ========
output setup (falling-edge launch)         +0.190    +1.117
output hold                                +1.440    +2.977
input hold (returned clock)                +0.474    +0.215
transfer into ``core_clk`` (6.0 ns bound)  +4.242    +5.307
=========================================  ========  ========

Worst register paths at global route of ``flow_3_0e``::

  -0.056 func  levels  1  u_core.u_buf.bank[3].u_mem.u_macro/A_DOUT[15] -> u_core.u_buf.bank[3].u_mem.dout[15]/D
   0.052 func  levels  1  u_core.u_buf.bank[1].u_mem.u_macro/A_DOUT[15] -> u_core.u_buf.bank[1].u_mem.dout[15]/D
   0.165 func  levels  1  u_core.u_buf.bank[0].u_mem.u_macro/A_DOUT[15] -> u_core.u_buf.bank[0].u_mem.dout[15]/D

The loss from the tree to global route at 8.000 ns, on ``flow_3_0e``, is 0.15 ns on the worst SRAM read, 0.21 ns on
the parser and 0.13 ns on the eMMC outputs, much less than the 0.6 ns that the plan allowed. The router's own
extraction of the routed chip then gives +0.221 ns of setup and +0.056 ns of hold in every mode (``6_final``), with
no router violation.

What each run found
-------------------

``grt_3_0a`` kept the eMMC ports as the survey found them, and the 512x32 reads had +0.067 ns with 359 ends near.
With one register per SRAM output, the reads still had +0.102 ns: the SRAM's clock pin was up to 0.45 ns later than
its read registers' on some banks, and a few registers sat 250 um from their pin behind a wire buffer. Registers
more than 50 um from their pin now move to the first row outside the macro's halo, which ``grt_3_0b`` shows. Moving
every register to the pin edge and holding it there (two tries) made the BIST data fan-out and the reset tree worse
(-0.343 and -1.43 ns), because the pin channels filled up, and a move into the macro's 20 um halo was undone by
legalization 155 um away. ``grt_3_0b`` also moved the SRAM clock pins one tree level up where the parent net had room
under the fanout limit of 8, and gave the other macros' read registers a clock buffer of their own. Both moves took
the skew over all core clock sinks to 0.72 ns on the routed layout, and buffers alone to 0.70 ns, against the 0.6 ns
limit, so the project's clock check stopped the first whole run. The final flow keeps the macro clock pins on their
leaves and buffers a group of read registers only where its clock comes less than 0.25 ns after the macro's and
within 0.2 ns of the tree's earliest sink. On this layout no group qualifies, because the SRAM clock pins are the
tree's earliest sinks by themselves (run ``flow_3_0f``).

``grt_3_0c`` was the first run with the eMMC change and missed by up to -3.80 ns for two reasons. The inverter that
clocks the falling-edge launch registers had stayed on the core clock pad's net, outside the tree, with 7.0 ns of
latency and 2.9 ns of slew at its flops, and the eMMC capture multiplexer had no tree. Both now join the tree, the
multiplexer's output as a root of its own. The scan paths from the falling-edge flops to the next rising-edge flop
have half a core cycle in the functional modes; the stitching now puts each on the chain with the nearest rising-edge
flop, and the functional, BIST and TAP constraints drop those paths, whose scan input is never selected with scan
enable at 0. In scan shift the eMMC outputs launched half a 40 ns cycle late and missed the tester's 12 ns budget by
5.9 ns, so the pads take the staging registers in scan mode and under the TAP.

``grt_3_0d`` met every mode but TAP, where the falling-edge captures fed the eMMC host's registers half a cycle later
(-1.842 ns). Under EXTEST and CLAMP those captures carry the boundary register's own drive, which nothing uses before
the chip is reset, so the TAP constraints drop those transfers.

``flow_3_0f`` (``d532a86``) is the flow of the whole run, with the final clock step. At global route its worst
register path is again the read of bank 3's pin 15 (-0.186 ns), the next read has +0.121 ns, the eMMC outputs miss by
0.142 ns on two ends (+0.964 at the fast corner's setup), and every other group has more than +0.45 ns. The eMMC
inputs have +0.590 and +0.278 ns of hold and the transfer +4.081 ns. The router's own extraction of the routed chip
gives +0.005 ns of setup and +0.057 ns of hold before the timing ECO, and the clock check gives 2.246 ns of insertion
and 0.505 ns of skew.

Freeze
------

The sources were frozen at ``2933b77``. The freeze criterion is not fully met: on ``grt_3_0d`` a 512x32 read had
+0.089 ns and the task table's overlapped-tag check +0.171 ns, and on ``flow_3_0e`` one read is 0.056 ns short at
global route. The misses are on the read register's wire from SRAM output pin 15 of three banks, which the routed
timing and the timing ECO see with extracted wires, and no further RTL change reaches them. The routed result is in
the run record of the whole sign-off run.

Outline
-------

The routed design of ``flow_3_0e`` uses 51% of release 2.1's 1,880 um core (1,794,042 um2 of cells and macros in
the router's report), below the 52% target, so the outline stays at a 1,880 um core in a 2,600 um die
(6,760,000 um2, against the limit of 7,075,600 um2).

Shift sample
------------

On ``flow_3_0e`` the hold repair puts five delay cells behind the ``utmi_data[4]`` pad, ahead of its three loads:
the scan chain head, the packet engine's capture register and the boundary register's sample. Each has a hold check
that needs them: the first two in scan mode, where they take ``core_clk`` with no input delay, and the sample in the
TAP mode, which took 3.85 ns of delay of its own when it was moved ahead of the chain (run ``shift_probe`` of release
2.0). The shift sample keeps +62.4 ns against its 82 ns bound.

Not checked here: hold at the fast corner beyond the eMMC ports, which the flow repairs and sign-off judges.
