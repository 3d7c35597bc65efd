A read after a failed read that gets its entry
==============================================

Release 3.0 as signed off in ``closure_3_0g`` failed a UAS case at its pins with legal input. A READ(10) whose second
or third device task meets a read CRC error after its READ READY has been ACKed ends with CHECK CONDITION, as it
should. The next read that takes the data-in pipe and is given the failed read's task entry then never gets its READ
READY: the chip executes its device tasks on the eMMC bus, but every IN on EP1 gets NAK from then on. A host that
sends one read at a time meets this at its first read error past the first device task, because a new command gets
the lowest free entry. The cause is mended in the RTL (``d970d8f``), the case ``failed_entry_reuse`` fails on the RTL
of ``c949146`` and passes on the mended RTL (``e7ba732``), and the layout was built again from the mended sources and
signed off in the whole run ``closure_3_0h``.

The case
--------

``failed_entry_reuse`` runs in the emmcerr run after ``abort_owner_order``. Each round first runs the schedule until
nothing is outstanding, so that the failing command gets entry 0 and the next command takes it again.

=====  ============================================  =========================================  ===============
round  failing command                               next command, sent with nothing live       EP3 read early
=====  ============================================  =========================================  ===============
1      read, 11 blocks, bad CRC16 at block 4         read, 5 blocks, at once                    no
2      read, 12 blocks, bad CRC16 at block 8         read, 1 block, 20 us later                 yes
3      read, 5 blocks, bad CRC16 at block 4          read, 8 blocks, 5 us later                 no
4      read, 8 blocks, bad CRC16 at block 4, after   read, 4 blocks, 2 us later                 yes
       another read owned the data-in pipe
5      write, 8 blocks, bad CRC status at block 4    write, 3 blocks, 3 us later                n/a
=====  ============================================  =========================================  ===============

A round checks that the failing command had its READY IU, met its eMMC error and got its CHECK CONDITION, and that
the next command gets its own READY IU, its sectors (read back against the reference data, or written into the
device model) and a Sense IU with GOOD. The UAS driver reads EP3 for a tag only after its READ READY. In rounds 2 and
4 it also sends INs on EP3 while a read waits for its READ READY, and a sector that comes is an error naming its tag
and LBA. Every wait is bounded (400 us for the failing command, 250 us for the next).

On the RTL of ``c949146`` with the testbench of ``e7ba732`` (``make bench-period PERIOD_NS=8.0
BENCH_RUNS=emmcerr`` in a copy) the emmcerr run fails with six errors and nothing else::

    ERROR 8870034.5 ns tb: entry reuse round 1: no READ READY for tag 103 in 250 us
    ERROR 9090133.5 ns tb: LBA 3448 of tag 107 came on EP3 before its READ READY
    ERROR 9093166.1 ns tb: entry reuse round 2: a sector of tag 107 came on EP3 before its READ READY
    ERROR 9460206.7 ns tb: entry reuse round 3: no READ READY for tag 111 in 250 us
    ERROR 9757207.4 ns tb: LBA 3512 of tag 115 came on EP3 before its READ READY
    ERROR 9796139.9 ns tb: entry reuse round 4: a sector of tag 115 came on EP3 before its READ READY
    BENCH FAIL: 6 errors in test emmcerr

Every read round fails: without the early INs on EP3 the status pipe NAKs for good, and with them the new read's
first sector comes before its READ READY. The write round passes before and after the mend. On the mended RTL all
twelve runs pass (run ``bench_3_0h_simulator``).

Cause and mend
--------------

The sequencer lets a data-in sector go in UAS only for the entry whose READ READY the host has ACKed, and keeps that
entry in a record (``ready_valid``, ``ready_entry`` in ``msc_tx_seq``). The record ended only at the owner's last
sector, at the abort of its task or at a core abort. A read that fails after its READ READY hands no last sector, so
its record outlived the read and its entry. The next read given that entry takes the pipe, and the task table offers
its first sector one cycle before its READ READY IU reaches the sequencer. The sequencer took the sector, and with one
packet in flight the READY IU then waited behind a data packet for EP3 that the host does not ask for before it has
that READY.

The record now lasts only while its entry owns the data-in pipe. The task table gives the sequencer its one-hot pipe
owner (``din_owner_hot``), the record ends in the cycle after its entry leaves the pipe, and an ACKed READ READY of an
entry that no longer owns the pipe sets no record. This covers every way in which an owner leaves the pipe without its
last sector: a failed device task, an abort of its task, and the abort of every task. The plan's rule 3 under Slots and pipes
(*kourou-udc specification*) states the record's end.

The data-out side keeps no such record. The task table hands EP4 a slot only when every WRITE READY IU picked so far
has been ACKed, which is a count, not an entry, and a stopped owner's slot is asked back with ``dout_cancel``. Round 5
is the case's check of that side.

The layout
----------

The first layout of the mended sources (run ``layout_3_0h_first``, ``make build/flow/7_eco.gds`` and the own checks in
a clone of ``d970d8f``) passed sign-off's slack check (setup +0.152 ns, hold +0.064 ns, ``slack_3_0h_first``) but
failed the project's clock check::

    core_clk insertion 2.564 ns (limit 3.5), skew 0.649 ns (limit 0.6), earliest sink 1.915 ns
    Error: clock_check.tcl, 41 core_clk misses its insertion or skew limit

The tree is balanced on placement estimates, where the skew was 0.375 ns. After routing, the context SRAM
``ctx_prog`` came in 0.155 ns earlier than its estimate (2.077 to 1.922 ns) and the parser's gated branch 0.136 ns
later (2.429 to 2.565 ns). The six SRAMs on two leaves (both context SRAMs, the status SRAM and banks 0 to 2) took
their clock at 1.92 to 2.01 ns, while the earliest register took it at 2.08 ns, so the skew over every sink was set by
an SRAM. On the layout of ``closure_3_0g`` the SRAMs were the earliest sinks too, at 2.015 ns against 2.511 ns.

The timing ECO (``f747084``) now times every core clock pin on sign-off's extraction, and an SRAM whose clock pin is
ahead of the earliest register's gets a buffer of its own at the pin, the least delay of ``buf_2``, ``buf_1`` and
``dlygate4sd1_1`` that brings it level with that register. On this layout ``ctx_prog`` took the delay gate and the
other five a ``buf_2``, about 0.2 ns each on sign-off's extraction. With the buffers the clock check reads::

    core_clk insertion 2.563 ns (limit 3.5), skew 0.490 ns (limit 0.6), earliest sink 2.073 ns

The first whole run on that layout (``closure_3_0h_stopped``, in a clean clone of ``f747084``) failed sign-off's
electrical check and was stopped after its bench check had passed 17 of 17::

    FAIL  electrical   33 of 37 items passed, 125 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_buf.bank[1].u_mem.u_macro/A_BIST_DIN[12]
        0.6203 ns (at most 0.5952), u_core.u_buf.bank[1].u_mem.u_macro/A_BIST_DIN[13] 0.6202 ns (at most 0.5952)

The net is bank 1's BIST data, driven by a ``buf_2`` from 480 um away, the same in the layout without the SRAM clock
buffers, where the electrical check had not been run. The placement repair keeps slews at 40% of the limit on
placement estimates, and the timing ECO had repaired only timing on the routed wires. It now first repairs slews,
loads and fanout on sign-off's parasitics with a 10% margin (``48c7996``). On this layout that resized 36 cells and
buffered 37 nets, and sign-off's electrical check passed 37 of 37 with the slack check at setup +0.066 ns and hold
+0.064 ns (``slack_3_0h``). The read paths of the buffered SRAMs gave up their delay, and banks 0 and 1 now hold two
of the five worst setup paths (+0.095 and +0.119 ns, against +0.066 ns at the task table).

The whole run
-------------

``make signoff SIGNOFF_ARGS="--record -j 14"`` in a clean clone of ``48c7996`` then built the flow, ran the project's
own checks and the whole sign-off run ``closure_3_0h``, about 1 hour 50 minutes in all
(``runs/closure_3_0h_signoff.txt``)::

    core_clk insertion 2.563 ns (limit 3.5), skew 0.490 ns (limit 0.6), earliest sink 2.073 ns
    PASS  electrical   37 of 37 items passed, 113 s
    PASS  slack        84 of 84 items passed, 124 s
    PASS  bench        17 of 17 items passed, 1592 s
    PASS  mutants      2 of 2 items passed, 4074 s
    PASS  faults       18 of 18 items passed, 873 s
    SIGNOFF PASS kourou_udc_125: 30 passed; not applicable: frozen, rebuilt, levels, record

Current density, the power-integrity step and the returned-clock check passed in the same make. Its layout is
byte-identical to that of ``eco_slew`` (``7_eco.def``), on which the views and the picture were made. Against the
layout of ``closure_3_0g``:

=================================  ==================  ==================
figure                             ``closure_3_0g``    ``closure_3_0h``
=================================  ==================  ==================
worst setup slack (slow, func)     +0.225 ns           +0.066 ns
worst hold slack (fast)            +0.058 ns           +0.064 ns
core clock insertion, skew         2.511 ns, 0.504 ns  2.563 ns, 0.490 ns
cell area                          979,079 um2         988,995 um2
utilization                        51.01%              51.29%
power in the workload (slow)       43.79 mW            43.59 mW
static drop, VDD and VSS           0.178%, 0.127%      0.179%, 0.145%
current density, most of limit     30.6%               31.8%
falling eMMC captures' hold, slow  +1.919 ns           +1.739 ns
and fast                           +0.669 ns           +0.641 ns
rising eMMC captures' setup, slow  +0.499 ns           +0.274 ns
bench runs                         452 s               272 s
coverage, lines and branches       96.3%, 93.4%        96.3%, 93.4%
mutants, all and control logic     28 of 30, 19 of 20  28 of 30, 18 of 20
=================================  ==================  ==================

The new survivor, 99, loads the record's entry while the READ READY IU is still in flight, when no sector can be
taken, and no run at the pins can tell it from the RTL (``runs/mutant_survivors.rst``).

What was not done
-----------------

- The protocol models were not changed or run again for this rule (*kourou-udc protocol models*). The message model
  has no failed device task.
- No release run (``make release``) passed on the ``closure_3_0h`` build. The one started there
  (``release_3_0h_stopped``, ``make release RELEASE_ARGS="-j 14"`` in its clone at ``887f327``) passed every check up
  to its mutants and goals, and was then killed by the machine's memory limit while a CI run shared the machine, before
  its faults, record and release checks. It was not run again.
