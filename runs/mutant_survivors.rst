Mutant survivors of the frozen RTL
==================================

The sign-off command's mutant check on the frozen RTL caught 28 of the 30 mutants of its draw over all modules and 18
of the 20 in control logic, and left four survivors::

    23  rtl/task_front.sv:96: bit 2 of a constant inverted in 'state <= IDLE;', in the logic of u_core.u_task.u_front.state
    27  rtl/bist_ctrl.sv:64: u_core.u_bist.start_seen is never reset
    95  rtl/udc_reset.sv:31: u_core.u_emmc.u_dat.u_crc.scan_enable stuck at 0
    102 rtl/buf_port.sv:67: 'write_pointer == 1'(i)' stuck at 1 in 'push & (write_pointer == 1'(i))', in the logic of u_core.u_buf.u_ep.entry[0].load

Each was worked out from the RTL, then planted by hand in a copy of the RTL outside the repository
(a scratch folder in the build cache). The testbench was built from that copy with the options of the sign-off
bench check and run from the project's root as that check runs it::

    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
      --top-module kourou_udc_tb -o bench --x-initial unique --x-assign unique -Itb -IRTL_COPY \
      MODELS.sv RTL_COPY/*.sv (in design.json order) tb/*.sv (in design.json order)
    make -C OBJ -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1
    OBJ/bench +verilator+seed+1 +verilator+rand+reset+1 +test=NAME +period_ns=8.695

``MODELS.sv`` is the sign-off command's own copy of the SRAM and pad models from its last run. For the analysis, a
probe (a monitor of the FIFO and arbiter signals in a scratch copy of the testbench, not committed) printed the
events quoted below. The plants were:

====  ==========================================================================================================
\#    plant
====  ==========================================================================================================
23    ``state <= state_t'(3'b100);`` in the ``clear`` branch of ``task_front``, so an abort sends the intake to
      TM_ANSWER instead of IDLE
27    ``start_seen`` moved into a register of its own without reset, still loading ``control_core[0]`` every
      cycle, as the check does when it cuts a register's reset
95    ``.scan_enable (1'b0)`` at ``u_crc`` in ``emmc_dat_phy``
102   a copy of ``buf_port`` for ``u_ep`` alone, with ``load`` of entry 0 equal to ``push``
====  ==========================================================================================================

Memory BIST start after a reset (27)
------------------------------------

The start of a March run is the rising edge of ``start_seen``, the start bit after its synchronizers. Without its
reset the register keeps its old value through a chip reset that sees no ``core_clk`` edge, while the synchronizers
behind it are cleared. If it held a 1, the first cycle after the reset then shows a rising edge that the start bit
never made, and a run starts with the group mask still cleared, which ends at once with done set. In functional mode
the reset release waits for two clock edges, which clear the register anyway, so this can only happen in test mode,
where every reset follows ``core_rst_n`` directly.

The ``mbist`` run now ends with that case, after its three-group run has left the start bit at 1. The bench holds
``core_clk`` low, writes MBIST_CONTROL to 0, loads SCAN_MODE, pulses ``core_rst_n`` for 200 ns, lets the clock run
again and reads MBIST_STATUS, which must be 0 because the start bit did not rise after the reset. The case adds about
10 us of chip time.

Stray RESPONSE IU after an abort (23)
-------------------------------------

With the mutant, the cycle after every abort (bus reset, SET_CONFIGURATION, SET_INTERFACE) finds the intake in
TM_ANSWER. For one cycle it offers the immediate queue a RESPONSE IU with the parser's stale host tag and answer, and
pulses ``tm_ready``, which the parser ignores because it was cleared by the same abort. Its aborts go to entries that
the abort has already freed, and are cleared again when an entry is taken. The IU reaches the status ring and is
dropped by the transmit sequencer, which drops every IU during the 64 cycles of the quiet window after an abort. A
drop takes three cycles, so even a full ring of 16 IUs is gone within 48. A scratch case that filled the ring with
RESPONSE IUs of 20 QUERY TASK functions while the host held the status pipe, then sent SET_INTERFACE, saw the last
drop (the stray IU) 47 cycles after the abort::

    1213635.5 PROBE abort_all
    1213644.2 PROBE own push state 4 resp 1 tag 219 code 00
    1214044.2 PROBE take_iu kind 3 drop 1 quiet 1

and the status pipe NAKed afterwards. We found no sequence in which the stray IU or its aborts reach a pin, so no
new case was written. The ``uas`` and ``emmcerr`` runs, which check that nothing is answered after SET_INTERFACE, pass
with the mutant in. The sign-off command's proof of this mutant did not finish within its time limit.

Scan enable of the CRC clock gates (95)
---------------------------------------

``scan_enable`` is ``scan_en`` and test mode together, so it is 0 in every functional run and in every test-mode run
that leaves ``scan_en`` low. With it high, a clock gate only lets every clock through, which in the netlist shifts
the scan chains. The RTL has no chains, so the only change the mutant makes is that the two CRC banks stop stepping
while ``scan_en`` is high in test mode. Both banks are cleared at the start of every data transfer and are read only
inside one, so that difference never reaches a pin. Functional traffic during shift is not specified, and a case
that compares CRC errors across a shift would check the RTL against itself. So this mutant has no observable
behaviour in any run of the RTL testbench, and no case was written. In the netlist the same fault would stop the
chain through those flip-flops, which the project's scan-shift simulation of the netlist covers. The sign-off command
sets aside a mutant that shows only when a clock gate's test pin rises where ``[[inserted]]`` holds its input at 0,
which ``scan_en`` is, but its analysis ran out of its time limit on this design in both runs below, so it counted
as a survivor.

Same-bank collision at an eMMC write fetch (102)
------------------------------------------------

The eMMC port's two-word request FIFO loads entry 0 on every push with the mutant. This spoils a request only when
entry 0 holds the head, the head loses a same-bank collision to the USB port, and the next request is pushed into
entry 1 in that same cycle. The head is then overwritten by the request behind it, which breaks the rule in *kourou-udc
interface*, section Requests that meet (the loser waits at the head of its FIFO, and reads return in order), and the
sector written to the device carries a wrong word. Back-to-back pushes on that port come only from the four words
that a write task fetches ahead when it starts, so a collision has to fall on the second or fourth cycle of that
burst, with the USB port's request on the same bank and its turn to win. The probe on the clean RTL, before the new
case, counted every eMMC port request that lost its bank, and every push while the head was waiting:

======================================  ===========  ====================
run                                     lost a bank  push while waiting
======================================  ===========  ====================
``workload``                            19           0
``uas``                                 56           0
``emmcerr``                             21           0
``resets``                              6            0
``longread``                            23           0
``cmdq16``                              0            0
64-sector BOT write and read (scratch)  0            0
======================================  ===========  ====================

Every lost arbitration fell on a single request in steady streaming, eight cycles after the one before it, never in a
fetch burst, so the existing runs cannot reach the fault. The USB port does make bursts of its own: when the host
takes a READ READY, the transmit sequencer loads the read's data-in packet into the transmit FIFO at about a word a
cycle. The new case at the start of the ``uas`` run uses that. It sends a write and then eight single-sector reads
while the device is still being identified, so the write takes the first slot and the last read the ninth, in the same
bank. It takes the reads' data until only the last one is left, sends the write's data, and takes the last READ READY
16 PHY clocks after the write's CMD13. The read's packet is then loaded from that bank from about 36 core cycles before
the write's first fetch. A sweep of that delay with the probe in place found the collision from 10 to at least 24 PHY
clocks, and none at 8. The case ends by comparing the written sector in the device model with the reference model.
It adds 0.33 ms of chip time to the ``uas`` run (7.25 to 7.58 ms, about 2 s).

The case is timed, and its reach depends on the slot order of the RTL, which the specification leaves free. A change
ahead of it in the ``uas`` run, in enumeration or in identification can move the fetch out of the window, and the run
will then pass without a collision. After such a change the mutant should be planted again to see that the run still
fails with it.

Results
-------

=======  ===========================================  ==============  ==============================================
mutant   case                                         clean RTL       mutant planted by hand
=======  ===========================================  ==============  ==============================================
27       ``mbist``, chip reset in test mode after     BENCH PASS      BENCH FAIL, ``MBIST_STATUS 0001 after a chip
         the start bit fell                                           reset with the start bit low``
102      ``uas``, bank collision at a write fetch     BENCH PASS      BENCH FAIL, ``LBA 7100 holds 4 wrong bytes in
                                                                      the eMMC device``
23       none, not observable at the pins             ``uas`` passes  ``uas``, ``emmcerr`` and the scratch ring case
                                                                      pass
95       none, not observable in the RTL              ``mbist``       ``mbist`` passes
                                                      passes
=======  ===========================================  ==============  ==============================================

Sign-off's run
--------------

The sign-off command was run on the worktree with ``signoff run signoff/kourou_udc.toml --only design,bench,mutants``,
first at the commit with the ``mbist`` case and the workload prints, before the ``uas`` case existed (``--out
build/sig_mut``, 3 cores). Its draw is the same as before, and mutant 27 now fails the ``mbist`` run::

    PASS  bench        17 of 17 items passed, 376 s
            note: the runs took 426 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 3474 s
    all 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
    control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

======================  ==============  ==============  ==============
draw                    before          with ``mbist``  with ``uas``
                                        case            case
======================  ==============  ==============  ==============
all modules             28 of 30        29 of 30        29 of 30
control logic           18 of 20        18 of 20        19 of 20
======================  ==============  ==============  ==============

It was run again at the commit with the ``uas`` case (``--out build/sig_mut2``, 4 cores). The bench check took 304 s
and the mutant check 2,518 s, and mutant 102 now fails the ``uas`` run with ``LBA 7100 holds 4 wrong bytes in the eMMC
device``::

    PASS  mutants      2 of 2 items passed, 2518 s
    all 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
    control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    note: survivor 23 (all): rtl/task_front.sv:96: bit 2 of a constant inverted in 'state <= IDLE;' ...
    note: survivor 95 (control): rtl/udc_reset.sv:31: u_core.u_emmc.u_dat.u_crc.scan_enable stuck at 0

Both runs end SIGNOFF PARTIAL, as every run with ``--only`` does. Coverage and the gate-level runs were not repeated
with the new cases.

What remains
------------

Mutants 23 and 95 stay survivors. Neither changes anything that the specification defines at the pins of the RTL, so
no testbench case can catch them. They would leave the draw only if the sign-off command's proof of 23 or its
set-aside analysis of 95 finished on this design. The case for 102 is timed, and the mutant should be planted again
whenever the start of the ``uas`` run changes.

Release 1.1
-----------

The patched RTL and testbench of release 1.1 gave the same draw's verdicts in the whole run ``closure_1_1`` and in CI
at ``67762b0``: 29 of 30 caught and 19 of 20 in control logic, with 23 and 95 the only survivors. The draw holds two
mutants of ``tap_ctrl`` and one of ``emmc_init``, all caught, the first two by the ``mbist`` run with its refused bus
width and the third by the ``workload`` run. The timed case for 102 still catches it in the ``uas`` run, although the
identification ahead of it is 250 us longer, and 27 is caught by the ``mbist`` run.

Release 3.0
-----------

The whole run ``closure_faults`` on the mended RTL of release 3.0 drew a new sample, in which 28 of 30 and 19 of 20
were caught. Three mutants survived::

    10  rtl/task_table.sv:858: bit 5 of '~abort' stuck at 1, in the logic of u_core.u_task.dout_failed_open
    24  rtl/task_front.sv:102: bit 2 of a constant inverted in 'state <= IDLE;', in the logic of u_core.u_task.u_front.state
    95  rtl/udc_reset.sv:31: u_core.u_emmc.u_dat.u_crc.scan_enable stuck at 0

Mutant 24 is mutant 23 above, moved by the lines added to ``task_front``, and its analysis still holds. The stray
RESPONSE IU after an abort is pushed one cycle after ``abort_all`` and dropped in the quiet window, and its aborts
land only on free entries. A scratch case that filled the status ring with 20 INQUIRY answers while the host held the
status pipe, then sent SET_INTERFACE and required a NAK on EP1 for 20 us, passed with and without the mutant (the
project's simulator on a copy of the RTL with the mutant planted). The one lasting change is the turn between tags and
immediate answers, which the dropped IU hands to the tags. Seeing it needs a tag and an immediate answer both waiting
at the first status pick after the abort, and *kourou-udc interface* does not say whether that turn survives a
SET_INTERFACE or a bus reset. No case was written.

The whole run ``closure_3_0e`` on the sources that also mend a Bulk-Only EP2 halt and an aborted pipe owner's
Response IU (``runs/faults_3_0b.rst``) drew the same sample, with the same three survivors, and 10 now stands at
``rtl/task_table.sv:887`` (also in ``mutants_3_0d``). The readings below were not repeated on those sources.

Mutant 10 keeps entry 5's failed write holding the next WRITE READY IU after the write is aborted. A write has at most
one device task in flight, and its failed flag is set only by a completion, so a failed and aborted write has nothing
in flight. It leaves the data-out pipe at the next packet boundary, its slots go back in one free operation, and the
entry is released. The extra hold therefore lasts a few tens of core cycles, and delays a younger write's WRITE READY
IU only if that write becomes eligible inside it. The host sees the IU only at its next IN on EP1, about 1 us later,
and the documents give no bound on the READY latency, so no case at the pins can judge it. This comes from reading
the RTL. The mutant was not simulated.

Mutant 95 escaped because no run raised ``scan_en`` in test mode. In the flattened design of the mutant check the
mutated net is the scan enable shared by every clock gate, not only by the two CRC gates. A scan shift phase at the
end of the ``mbist`` run was tried: SCAN_MODE through the TAP, ``scan_en`` high and 40 core cycles in which a probe,
bound by the kit cell's name to every ``sg13g2_slgcp_1`` (162 in the RTL, in the flattened design and in the routed
netlist), counted every rising clock edge that the gated clock missed. On the mutant check's own flattened design,
rebuilt with that testbench, the run with the mutant failed with::

    ERROR 255220.0 ns tb: scan shift: clock gates missed 6480 clock edges, the first at
    kourou_udc_tb.dut.u_core.u_task.u_tags.entry[9].u_gate.u_cell.u_clock_gate_probe (SCE 0)

and passed without it, as did the ``mbist`` run on the RTL and on the routed netlist of ``closure_faults``. The
sign-off command's design check then failed on the bind, in a CI run at ``552bc6d``::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/kourou_udc_tb.sv:154 bind sg13g2_slgcp_1

The same run's bench check, beside a sign-off run's DRC, reported 1,926 s of runs with the probe, against 492 s in ``vbench_faults``. The probe was taken out
again, so mutant 95 stays a survivor. A check of the clock gates in shift that sign-off accepts must come from the
pins, and at the RTL no pin shows a closed gate, since the chains exist only in the netlist. There the project's
scan-shift simulation of the routed netlist flushes every chain.

=======  ================================================  =============  ==========================================
mutant   case                                              clean RTL      mutant
=======  ================================================  =============  ==========================================
10       none, a delay of tens of cycles with no bound     not run        not simulated
24       none, not observable at the pins                  scratch case   scratch case passes
                                                           passes
95       none, the probe that caught it reached inside     BENCH PASS     BENCH FAIL with the probe, 6,480 missed
         the design                                                       edges
=======  ================================================  =============  ==========================================

Release 3.0 with the data-in record bound to the pipe
-----------------------------------------------------

The whole run ``closure_3_0h`` on the sources that bind the sequencer's READ READY record to the data-in pipe's owner
(``runs/faults_3_0c.rst``) drew a new sample, in which 28 of 30 and 18 of 20 were caught. Four mutants survived::

    10  rtl/task_table.sv:890: bit 5 of '~abort' stuck at 1, in the logic of u_core.u_task.dout_failed_open
    24  rtl/task_front.sv:102: bit 2 of a constant inverted in 'state <= IDLE;', in the logic of u_core.u_task.u_front.state
    95  rtl/udc_reset.sv:31: u_core.u_emmc.u_dat.u_crc.scan_enable stuck at 0
    99  rtl/msc_tx_seq.sv:486: u_core.u_msc.u_tx.our_ack inverted in 'our_ack && source == SOURCE_IU', in the logic of u_core.u_msc.u_tx.ready_entry

Mutants 10, 24 and 95 are those above, 10 moved by the port added to ``task_table``. Mutant 99 loads ``ready_entry``
with the entry of the last READ READY IU taken on every cycle but its ACK, while ``ready_valid`` still follows the ACK.
``ready_entry`` then holds that IU's entry from the cycle after the sequencer takes it, where the mended RTL loads it
at the ACK, and both hold the same entry from the ACK on. The two differ only while a READ READY IU is in flight or
after one that was never ACKed. A READ READY IU in flight keeps the sequencer out of its idle state, where alone a
data-in sector is taken, and the record of the pipe's previous owner has ended by then: that owner left the pipe
before the IU could be formed, and the sequencer sent its last sector before it could take the IU. An IU is retried
until its ACK and is given up only at a core abort, which clears ``ready_valid``, or dropped in the quiet window or in
BOT, where no sector waits for a READ READY. So no run at the pins can tell the mutant from the RTL. This comes from
reading the RTL. The mutant was also planted by hand in a copy (``ready_entry`` in a register of its own, loaded on
``!abort && !our_ack && source == SOURCE_IU && is_read_ready``), and the uas, emmcerr, workload, longread, errors,
resets and cmdq16 runs passed with it (``make bench-period PERIOD_NS=8.0`` in the copy, run ``mutant_99_planted``).

=======  ================================================  =============  ==========================================
mutant   case                                              clean RTL      mutant
=======  ================================================  =============  ==========================================
99       none, the record's entry differs only while no    BENCH PASS     seven UAS runs pass
         sector can be taken
=======  ================================================  =============  ==========================================
