Two faults left by release 3.0's mends
======================================

Release 3.0 as signed off in ``closure_3_0c`` still failed two cases at its pins with legal input. A Bulk-Only
command whose data-out phase must end in an EP2 halt hung after a CSW whose ACK was lost, and in UAS the READY IU of a
younger tag could reach the host ahead of the Response IU that aborts the owner of its pipe. Both are mended in the
RTL, each has a case in the testbench that fails on ``dec9db9`` and passes on the mended RTL, and the layout was built
again from the mended sources and signed off in the whole run ``closure_3_0e``.

Cases
-----

=====================  ========  ===========================================================================
case                   run       first lines on the RTL of ``dec9db9`` (case alone, ``make bench-case``)
=====================  ========  ===========================================================================
``csw_lost_halt_out``  bot       data-out packet 1 of BOT 2a tag 2 of 1024 bytes out: no STALL after 2501 PINGs
                                 and NAKed OUTs, and the same for the READ(10) and TEST UNIT READY parts
``abort_owner_order``  emmcerr   WRITE READY for tag 2b00 reached the host before the Response IU of 2d00,
                                 while the transfer of aborted tag 2a00 is open; EP4 took packet 1 of aborted
                                 tag 2a00 90.8 us after the abort; LBA 500 holds 128 wrong bytes
=====================  ========  ===========================================================================

``csw_lost_halt_out`` sends a READ(10) of one block whose CSW ACK is lost, then one of three commands with 512 or 1024
bytes out: a WRITE(10) of one block (Ho > Do), a READ(10) of one block (Ho <> Di) and a TEST UNIT READY. It expects
the STALL on EP2 after 512 bytes or none, GET_STATUS with EP2 halted, the old CSW with the old PID at the first IN on
EP1 after the host's CLEAR_FEATURE(HALT), and then the CSW with status 00h, 02h or 01h and residue 512. The old RTL sent
NAK to every later packet, about 2,500 in a row, in all three parts.

``abort_owner_order`` runs six rounds: a write and a read, each with the owner's transfer held after one, two and
three packets. Tag A owns the pipe, tag B waits for it, 19 TEST UNIT READY commands fill the immediate queue, and
ABORT TASK of A follows 60 us later. The case reads EP1 as the host sees it and fails on any READY IU of that pipe
between the abort and its Response IU, on any packet of A taken after the abort, and on B's data read back from LBA
500 to 503. The old RTL sent, on EP1, the Sense IUs of 2C00h to 2C11h, then WRITE READY of 2B00h, the Sense IU of
2C12h and only then the Response IU of 2D00h, and EP4 took A's held packet as B's first sector. In the read rounds B's
command goes in 2 us after A's READ READY rather than 2 us after A's command, because the eMMC host may otherwise
complete B's device task first, and B then owns the pipe before A.

Causes and mends
----------------

- The transport asked for a command's EP2 halt only when the sequencer took the CSW from its idle state. Since the
  status phase ends at a CSW's first send without an ACK, that CSW's copy keeps the sequencer waiting for an IN on EP1,
  which a host in its data-out phase never sends. The EP2 halt now goes out once the command's CSW is built, even
  while the copy waits (``stat_builder``'s ``csw_waiting``, the oldest built IU that the sequencer has not taken).
  The EP1 halt still waits for the sequencer, since the host's next IN on EP1 moves the copy on.
- Nothing held the next READY IU of a pipe for an aborted owner, and the status pick's turns between the immediate
  queue and the eligible tags let it go before the abort's Response IU. An abort of a tag that has its READY IU and
  an open transfer now marks the Response IU's word in the immediate queue with that pipe, and the pipe counts as
  held while the word waits or stands in the status request. The turns are unchanged.

The interface's paragraph on a lost CSW ACK (Command Status Wrapper), Order of a task and Task management now state
these rules, and its open point on an aborted pipe owner is gone.

The testbench
-------------

With the two cases, the bot run's watchdog is 12 ms and the emmcerr run's 11 ms. The twelve runs passed in sign-off's
bench check on the mended sources before the layout (``bench_3_0d``, 17 of 17 items, 628 s of runs against 480 s
before the cases), and the mutant check there passed with the same three survivors as release 3.0 (``mutants_3_0d``,
2 of 2 items in 3,369 s beside other runs; survivors 10, 24 and 95, see ``runs/mutant_survivors.rst``).

The layout
----------

The first whole run on the mended sources (``closure_3_0d``, ``make signoff SIGNOFF_ARGS="--record -j 14"`` in a clean
clone of ``6bb72d5``) was stopped after its clock check failed::

    FAIL  clocks       26 of 29 items passed, 476 s
        fail port_skew/shift/slow_1p08V_125C/core_clk: 1.6959 ns (at most 1.2), scan_lockup_1_2/GATE_N at 4.22,
        mean 2.524; 1 of 8820 port registers over

In shift mode the reset input reaches every register through the reset bypass, so each register whose reset comes
from it is a register of a port path, and its clock must arrive within 3% of the 40 ns shift period of their mean. The
scan stitching gave a lock-up latch the reset of the flop before it. With the new flops the chain order changed, and
latch 1_2 now follows a flop of the UTMI tree whose reset is the port's. The latch opens on the falling clock edge,
which the ``core_clk`` pad passes 0.72 ns later than the rising one (1.011 ns against 0.295 ns at the slow corner), and
so came 1.7 ns after the mean. A trial that placed the latch beside the flop before it, on the same tree leaf cluster,
moved its arrival only to 4.116 ns, and was dropped. The latch needs no reset, since it only passes the chain's bit,
so each lock-up latch now has its reset tied high by a tie cell of its own (``flow/scan_stitch.tcl``). With that the
clock check passed 29 of 29 on the new layout before the whole run reached it (``clocks_3_0e``).

``make signoff SIGNOFF_ARGS="--record -j 14"`` in a clean clone of ``478c886`` then built the flow, ran the project's
own checks and the whole sign-off run ``closure_3_0e``, about 3 hours 10 minutes in all beside the view and clock
runs above (``runs/closure_3_0e_signoff.txt``)::

    PASS  slack        84 of 84 items passed, 326 s
    PASS  clocks       29 of 29 items passed, 1157 s
    PASS  bench        17 of 17 items passed, 1266 s
    PASS  drc          3 of 3 items passed, 6288 s
    PASS  mutants      2 of 2 items passed, 7090 s
    PASS  faults       16 of 16 items passed, 1321 s
    SIGNOFF PASS kourou_udc_125: 30 passed; not applicable: frozen, rebuilt, levels, record

Current density and the power-integrity step passed in the same make. Against release 3.0's earlier layout:

=================================  ==================  ==================
figure                             ``closure_3_0c``    ``closure_3_0e``
=================================  ==================  ==================
worst setup slack (slow, func)     +0.109 ns           +0.225 ns
worst hold slack (fast)            +0.073 ns           +0.058 ns
core clock insertion, skew         2.578 ns, 0.433 ns  2.511 ns, 0.504 ns
cell area                          974,785 um2         978,432 um2
utilization                        50.88%              50.99%
power in the workload (slow)       43.92 mW            43.78 mW
static drop, VDD and VSS           0.164%, 0.125%      0.178%, 0.127%
current density, most of limit     27.4%               30.6%
bench runs                         480 s               708 s
=================================  ==================  ==================

What was not done
-----------------

- No release run (``make release``) was made on the ``closure_3_0e`` build.
- The protocol models were not changed or run again for these rules (*kourou-udc protocol models*).
- The comparison of the slow Liberty model against sign-off's timing in *kourou-udc integration notes* (Hand-off
  views) is that of the earlier layout. The views of this layout were written and read back (``views_3_0e``).
- The returned eMMC clock's falling-edge captures have 0.418 ns (fast) and 0.992 ns (slow) of hold slack on this
  layout (``returned_clock_3_0e``), against 0.886 ns and 2.026 ns on the earlier one. The pad's falling input delay
  at the edges that the pad drives, which sign-off leaves out, is estimated from its Liberty table at about 0.46 ns
  (fast) and 1.07 ns (slow) more than at an ideal edge, so by that estimate their hold is missed by about 0.04 ns and
  0.08 ns. This is not a timed result, and no constraint or layout change was made for it.
