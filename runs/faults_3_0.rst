Twelve faults at the pins of release 3.0
========================================

Twelve faults of release 3.0 were seen at the chip's pins with legal input: USB retries, UAS aborts and failed tasks,
a slot deadlock, the eMMC queue's flush after a reset, the eMMC pins in a chip reset and the overlapped-tag check of
commands that the parser answers at once. Each has a case of its own in the testbench (``tb/cases_*.svh``), which a
run of ``design.json`` calls after its test, and each case failed on the RTL of release 3.0 and passes on the mended
RTL. The layout was then built again from the mended sources and signed off in the whole run ``closure_3_0c``.

Cases and runs
--------------

=============================  ========  =============================================================================
case                           run       first line on the RTL of release 3.0 (case alone, ``make bench-case``)
=============================  ========  =============================================================================
``query_task``                 uas       QUERY TASK of live tag 0101h answered 05, expected 08h (FUNCTION SUCCEEDED)
``out_repeat``                 bot       CBW of BOT READ(10) tag 1 not taken (1) after 2499 PINGs and NAKed OUTs
``csw_ack_lost``               bot       CBW of BOT WRITE(10) tag 2 not taken (1) after 2500 PINGs and NAKed OUTs
``reset_execute``              errors    CMD48 while task 0 executes with 4 blocks to go, without a CMD12
``replay_polls``               longread  last packet of tag 221 not received in 10 retries over 20.6 us
``sixteen_mixed``              uas       9 commands outstanding after 1 ms, no eMMC command for 836 us
``abort_held_packet``          longread  no Response IU for the ABORT TASK of tag 230
``failed_order``               emmcerr   READ READY IU for tag 41 before the CHECK CONDITION of tag 40, whose transfer
                                         is open after 2048 of 4096 bytes
``abort_dout_late``            emmcerr   Sense IU of tag 51 after 1536 of 2048 bytes (the late packet of the aborted
                                         write taken as the next write's)
``abort_meets_completion``     uas       rtl/chk_status_latency.sv: status request of an uncontended completion not
                                         taken in cycle 3
``reset_clock_stopped``        resets    emmc_rst_n 1 with core_rst_n low and core_clk stopped
``overlap_immediate``          uas       Sense IU for tag 200 ahead of the Response IU that its overlapped command is
                                         owed
=============================  ========  =============================================================================

The four-state reset check (``make x-check``) gained a phase before the first ``core_clk`` edge. On the old RTL it
ended ``X CHECK FAIL: 10 unknown pad samples``, all from that phase.

With the twelve runs calling their cases, the testbench on the old RTL fails six runs (``bench_faults_base``): bot,
uas, errors, resets, longread and emmcerr, with the lines above among their first errors. On the mended RTL all
twelve runs pass in the simulator (``bench_faults``).

Causes and mends
----------------

- QUERY TASK answered 05h (FUNCTION FAILED) for a live task. It now answers 08h (FUNCTION SUCCEEDED), and the three
  expectations of 05h in the uas and emmcerr runs now expect 08h.
- A repeated OUT packet got NAK while the core had no room, because the engine decided at the token from the room
  alone. A good packet with the old toggle is now ACKed and dropped whatever the room, and a PING is ACKed while a
  repeat can still come.
- Bulk-Only left its status phase only at the CSW's ACK. The phase now ends at the CSW's first send without an ACK,
  so the next CBW is taken, and the copy that stays in the transmit path is ACKed and dropped by the host.
- The flush after a reset chose CMD12 only from whether the DAT lines moved data. The eMMC host now records a device
  task in execution from its CMD46 or CMD47 to its last block or a CMD12, on the chip reset, and the flush sends
  CMD12 whenever that record is set.
- Each IN on EP1 discarded a waiting data-in repeat, which the core then read and pushed again, so under status polls
  the copy reached EP3 too late. An IN on EP1 now gets NAK and leaves the repeat ready until the engine has taken the
  core's give-up.
- The task issue's pick preferred the data-in owner, which gave up for want of slots again and again, so the data-out
  owner's filled write, whose issue frees four slots, was never picked. After a give-up the owners lose their
  precedence until an operation goes ahead.
- The sequencer held an aborted read's packet in flight for good. The abort now withdraws it (``CEV_IN_WITHDRAW``),
  the engine discards it at the next IN on EP1, and the Response IU goes out.
- A failed tag's pipe counted as free at its release, so a younger READY IU came before the failed tag's CHECK
  CONDITION. A failed tag whose transfer is open at the host now holds the next READY IU of its pipe until its Sense
  IU is taken.
- The data-out pipe passed to the next write at the pick of its WRITE READY, so EP4 took a late packet of the
  aborted write for it. EP4 now accepts data only once every picked WRITE READY IU has been ACKed.
- The status latency checker matched a request to the tracked completion by entry alone, and an immediate answer
  carries entry 0. A request now counts as the entry's own only if the entry was eligible at the pick, and the
  checker's planted fault (``tests/faults/status_latency.patch``) still fails the workload run.
- The falling-edge eMMC launch registers had no reset. The chip reset now clears them asynchronously, so
  ``emmc_rst_n`` is low and CMD and DAT are off with ``core_clk`` stopped.
- In UAS the parser answered rows 2 to 7 of the SCSI commands table at once. Those check conditions now pass through
  the task table's overlapped-tag check.

The testbench
-------------

The testbench's own race in the resets run was mended with them: the eMMC monitor counts a CMD44 against a reset's
owed discard only if its start bit came after the testbench set the flag, and it accepts a CMD12 ahead of the
whole-queue CMD48. A device already configured in high speed is started again with SET_INTERFACE when a case
connects, since a bus reset costs 3 ms of idle bus. While ``reset_execute`` aborts a write, the eMMC device model
takes a block that ends with a spoiled CRC as a rejected block (negative CRC status) rather than as an error, because
the host spoils the CRC of a block that the abort has starved. Outside that window a wrong CRC still fails the run.

The layout and its sign-off
---------------------------

``make signoff SIGNOFF_ARGS="--record -j 14"`` in a clean clone of ``19e0f44`` built the flow from synthesis to the
sealed and filled GDS in about 15 minutes, ran the project's own checks in 19 and then the whole sign-off run
(``closure_3_0c``), which took about 2 hours 17 minutes beside other runs::

    PASS  slack        84 of 84 items passed, 261 s
    PASS  bench        17 of 17 items passed, 996 s
    PASS  gatesim      24 of 24 items passed, 5035 s
    PASS  mutants      2 of 2 items passed, 5586 s
    PASS  drc          3 of 3 items passed, 7373 s
    PASS  faults       16 of 16 items passed, 731 s
    SIGNOFF PASS kourou_udc_125: 30 passed; not applicable: frozen, rebuilt, levels, record

The layout is the one that the unfinished run ``closure_faults`` had built from ``a4b0b88``, which differs from
``19e0f44`` only in documents: its routed DEF and netlist have the same checksums. Against release 3.0's first
layout (``closure_3_0``):

=================================  ==================  ==================
figure                             ``closure_3_0``     ``closure_3_0c``
=================================  ==================  ==================
worst setup slack (slow, func)     +0.158 ns           +0.109 ns
worst hold slack (fast)            +0.068 ns           +0.073 ns
cell area                          972,308 um2         974,785 um2
power in the workload (slow)       43.6 mW             43.92 mW
static drop at 1.25 times, VDD     0.216%              0.205%
=================================  ==================  ==================

The mends cost 0.049 ns of setup at the slow corner and 2,477 um2 of cells.

Current density (``make current-density``) used at most 27.4% of its limit (Metal1, VSS), and the power-integrity
step read 0.1636% (VDD) and 0.1251% (VSS) of drop at the workload's power with the SRAMs' access power put in. The
full report is in the run's excerpt, ``runs/closure_3_0c_signoff.txt``.

The release run ``release_3_0`` (``signoff run signoff/kourou_udc_125.toml --release -j 14``, which ``make release
RELEASE_ARGS="-j 14"`` runs) on the same build, in a checkout of the record commit ``0ea946d``, took 76 minutes and
ended ``SIGNOFF PASS kourou_udc_125: 31 passed; not applicable: frozen, rebuilt, levels``, with the record check 21 of
21 (``runs/release_3_0_signoff.txt``).

What was not done
-----------------

- The protocol models were not changed or run again for the new rules (*kourou-udc protocol models*, section What
  the models leave out).
- ``abort_meets_completion`` reaches the race through a window calibrated on this RTL's latencies. If they move by
  more than about 12 ns, the case can pass without meeting the race.
- An aborted task that owns a data pipe holds no READY IU back, and its Response IU can come after the next tag's
  READY IU while the immediate queue has lost its turn (*kourou-udc interface*, open points). No case shows it.
  It is mended since, with a case (``runs/faults_3_0b.rst``).
