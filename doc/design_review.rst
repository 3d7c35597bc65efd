=============
Design review
=============

The plan's review worked concrete cases through the plan before design work, and a second reading of the plan and the
requirements added five cases (R1 to R5). The spare-cell islands and revision bits of release 2.0 had a review of
their own (S1 to S5), and so did release 2.1's metal-only fix (F1 to F5). Each row gives the failing case, its severity, what was done, and the testbench run
(``+test=NAME``) or flow run that covers it. A run that is still open is listed in ``signoff/pending``.

Ordinary operation
==================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - failing case
     - severity
     - fix or reason
     - covered by
   * - O1
     - A UAS READ(10) got its GOOD Sense IU before READ READY and data; a long BOT read sent its CSW during the data
       phase.
     - serious
     - A read's completion produces READ READY; the tag completes only when the ACK of its last data-in packet
       returns.
     - ``uas`` (READY, data, Sense order per tag); ``bot`` (64-sector READ(10), CSW after the last packet)
   * - O2
     - A 240-sector BOT read with a slow host filled all 32 slots and block 84 had nowhere to go.
     - serious
     - Long commands split into device tasks of at most four sectors, each issued with its slots reserved.
     - ``longread`` (96 sectors, three times the 32 slots, host polling at 2 to 4 packets per microframe)
   * - O3
     - A parser context write and a CMD44 context read met on one SRAM port; one SRAM had three writers.
     - serious
     - Registered fixed-priority arbiter per context SRAM, one writer per field through the bit mask, per-sector fields
       in registers; the outcome is stated in the interface document.
     - ``uas`` (Command IU in the same cycle as an eMMC queue command)
   * - O4
     - A bus reset held the chirp logic in reset, so no Chirp K was sent and the port stayed at full speed.
     - serious
     - The bus reset is a one-cycle clear after the chirp; the line-state logic resets only with the chip.
     - ``enum`` (attach, chirp, high speed); ``resets`` (second bus reset in mid-traffic)
   * - O5
     - Counting command and status IUs lets a slow design print 13 packets per microframe.
     - serious as raised, no change to the metric
     - The requirement words the goal as bulk packets, and the bus holds at most 9.6 data packets per microframe in
       this workload. The host model runs at full bus rate and the data and eMMC rates are printed beside the goal.
     - ``workload``
   * - O6
     - With more than 32 tags the completion knows the device task ID, and a search for the entry would take tens of
       cycles.
     - minor
     - Register map from device task ID to entry, written at CMD44 and read in completion cycle 1.
     - six-cycle assertion in every run

Limits, errors and mode changes
===============================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - failing case
     - severity
     - fix or reason
     - covered by
   * - L1
     - One-sided resets left stale FIFO words, re-ran an old WRITE, sent a stale CSW, and left 32 device tasks queued.
     - serious
     - Two-sided FIFO flush by handshake on either side's reset; status builder and FIFO core side in the core reset;
       CMD48 discard before any new CMD44.
     - ``resets`` (each reset with both FIFOs half full, first access after each)
   * - L2
     - The PHY stopped ``utmi_clk`` in suspend and nothing saw resume or reset.
     - serious
     - Line-state monitor on ``core_clk`` raises ``utmi_suspend_n``; ``utmi_reset`` driven from the core domain.
     - ``suspend`` (PHY model stops its clock; resume, and reset in suspend)
   * - L3
     - A data-out packet with a bit error was already in its slot; a refused data-in packet was resent after the slot
       had been refilled.
     - serious
     - End-of-packet mark with CRC and toggle verdict, committed pointer with rewind, data-in resent from the slot start
       until the ACK returns.
     - ``errors`` (CRC error in first, middle and last packet; refused data-in; data checked at both ends)
   * - L4
     - With every tag busy no TASK SET FULL was sent; a device with queue depth 16 refused task ID 16.
     - serious
     - Immediate-response queue; device queue capped at the CMDQ_DEPTH read at identification. The proposed floor of
       32 tags was not taken, because TASK SET FULL keeps a smaller table correct.
     - ``uas`` (one command more than ``TAGS``, task management with every tag busy); ``cmdq16``
   * - L5
     - Shifting through reset synchronizers fired a domain's reset in mid-shift.
     - serious
     - In test mode every reset comes from the pad through a multiplexer; functional reset requests gated off.
     - scan shift simulation through every chain on the final netlist
   * - L6
     - A chain from the UTMI tree into the core tree had 1.3 ns of skew in shift.
     - minor
     - Chains ordered by tree, lock-up latch where a chain changes tree.
     - shift-mode hold at sign-off; scan shift simulation
   * - L7
     - A floating ``jtag_trst_n`` could leave SCAN_MODE or CLAMP selected at power-up.
     - minor
     - Board pull-down on ``jtag_trst_n``, stated in the BSDL and the integration notes.
     - ``jtag`` (power-up with TRST low, then BYPASS and functional traffic)

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - failing case
     - severity
     - fix or reason
     - covered by
   * - B1
     - A 2,200 um die put the pad cells at the edge, under the seal ring.
     - serious
     - Die is core plus 720 um (2,600 um for the 1,880 um core), pads 140 um inside the edge.
     - DRC of the sealed and filled GDS
   * - B2
     - A 120 um spine needed 85% of its rows; a 50 um pin channel had 10 um of rows; the context SRAM channel had none.
     - serious
     - 200 um spine, 80 um pin channels with rows only for their banks' buffers, context SRAMs back to back.
     - first placement's utilization by region and the global-route congestion map
   * - B3
     - eMMC output setup had 1.435 ns, output hold failed by 0.6 to 0.8 ns, next-edge input capture failed by 5 ns.
     - serious
     - Output hold multicycle 1, input capture two core cycles after the launching edge (setup 2, hold 1), both
       proved by assertions on the load enables.
     - eMMC timing in func and mbist (run ``routed_eco``, met); the load-enable assertions in every run
   * - B4
     - A driving cell into 10 pF gave input transitions beyond the pad tables; 10 pF sat at the end of the output
       tables.
     - serious
     - Board input transition within 3.5 ns on pad inputs; 8 pF load.
     - electrical check at sign-off (run ``routed_eco``, passed)
   * - B5
     - mbist had no forwarded eMMC clock, shift no TCK.
     - serious
     - mbist creates ``emmc_clk``; shift defines ``jtag_tck`` and ``utmi_clk`` on their pads.
     - sdc and constrained checks in every mode (``signoff run --early`` in CI)
   * - B6
     - The insertion split gave the trunk 1.3 ns and the tree 1.5 ns.
     - minor
     - Budget restated as 0.3 pad, 0.5 trunk, 1.8 below the root, within 3.5 ns.
     - insertion and skew script on the routed layout (run ``routed_eco``, 2.140 ns and 0.326 ns)
   * - B7
     - Every SRAM input was about 0.45 ns short of hold at the slow corner.
     - minor
     - Hold buffers counted in the spine sizing.
     - hold at sign-off in every mode (run ``routed_eco``, +0.041 ns)
   * - B8
     - One I/O supply pair on the north side for sixteen outputs, none on the west.
     - minor
     - Two pairs on the north and one on every other side.
     - pad table in the interface document; floorplan check in CI
   * - B9
     - Spine rows had no supply where no TopMetal1 strap crossed them.
     - minor
     - TopMetal1 strap over the spine and every channel with rows.
     - grid check at sign-off (run ``routed_eco``, passed)

Second reading of the plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - Tag 0 reads eight sectors and tags 1 to 8 four each. Tag 0 owns the data-in pipe after its first four
       sectors, but tags 1 to 8 hold all 32 slots, so nothing drains.
     - serious
     - Four slots stay reserved for the read that owns the data-in pipe until its last device task is issued.
     - ``longread`` (tag 0 with 8 sectors, tags 1 to 8 with 4)
   * - R2
     - In identification the open-drain CMD line rises through the pull-up for about 150 ns, and capture two core
       cycles after the edge reads a late 1 as 0.
     - serious
     - In identification the CMD input loads in the last core cycle before the next rising edge.
     - device model with the open-drain rise in every run; the capture assertion
   * - R3
     - A corrupted ACK on the last data-in packet of a UAS read: the host waits on the status pipe and the chip waits
       for a repeated IN.
     - serious
     - After the lost-ACK time without a repeated IN the tag completes and its Sense IU goes out; the packet stays ready
       for a replay.
     - ``longread`` (lost ACK on the last data-in packet)
   * - R4
     - A bus reset during a read left prefetched words in the transmit FIFO and old tasks in the device queue.
     - serious
     - A bus reset starts the same two-sided flush and CMD48 discard as a core reset; bulk endpoints NAK until both
       finish.
     - ``resets`` (bus reset with a partly filled transmit FIFO)
   * - R5
     - Capture paths between the core and UTMI trees in test mode were timed in no mode.
     - serious
     - The shift constraints leave scan enable free, so shift and capture are both timed at 40 ns, across trees too.
     - shift-mode setup and hold at sign-off (run ``routed_eco``, +1.120 ns and +0.041 ns)

Release 2.0
===========

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - With each spare register's clock tied low, the placed design has two unclocked register pins an island, so the
       constraint check of every mode fails in CI, as do sign-off's constrained and early checks.
     - serious
     - The clock pin of every spare register is a sink of the free-running tree of its domain, balanced by the tree
       builder.
     - constraint check of every mode on the placed design and sign-off's early check, in CI (run ``ci_2_0``);
       sign-off's constrained and sdc checks in the whole run ``closure_2_0``
   * - S2
     - A fix cannot clock a spare register from a leaf net later. A leaf has up to eight sinks, the fanout limit, with
       its clock pins near the 150 ps slew limit, and it may be gated or of another clock, while a metal-only change
       cannot add a buffer.
     - serious
     - As S1, the spare registers are on the tree from the start.
     - sign-off's electrical (37 of 37), clocks and slack checks in ``closure_2_0``; skew over every sink in the
       clock check, 0.451 ns; the island check traces each spare register's clock to its domain's root
   * - S3
     - The stitch query takes every ``sg13g2_sdfrbp*`` cell, so the spare registers join the chains, each island a
       clock group of its own with a lock-up latch, and a tied clock cuts every chain through one.
     - serious
     - The stitch query leaves out spare cells by name, and the scan check counts them apart.
     - scan shift through every chain in ``closure_2_0`` (eight chains of 1,136 and 1,137 flops); the floorplan
       and island check counts the 60 spare registers apart, in CI and on the routed layout
   * - S4
     - A version bit that changes from 0 to 1 in the IDCODE reset value turns its register into a set flop, as in
       release 1.1, a cell change that a metal-only fix cannot make.
     - serious
     - The version bits reset to a fixed 0h and take the revision nets only at Capture-DR, which IEEE 1149.1 always
       passes before Shift-DR.
     - planted faults ``revision_bit_jtag`` and ``revision_bit_bsdl``: a netlist copy with bit 0 moved from
       ``lo_0`` to ``hi_0`` reads 34B55FFDh and fails the ``jtag`` run and the BSDL run (``closure_2_0``); BSDL
       run on the final netlist, 24B55FFDh
   * - S5
     - The utilization check read release 1.0's database for release 1.1 too, so release 1.1's 51.68% was release
       1.0's figure. Release 1.1 adds about 1,210 um2 and 32 islands 7,840 um2 more, about 51.94%, which leaves
       about 2,100 um2 to the limit against a 2,500 um2 spread between routed runs on this outline.
     - minor
     - The check measures the layout of the release it is run for, and the island count is set from release 2.0's
       placed area.
     - utilization check on release 2.0's routed layout, 51.81% with 30 islands (``closure_2_0``); release 1.1
       measured on its own layout, 51.72% where 51.68% had been given

The review also found that the tie net of an island, with about 30 loads, does not trip the fanout check, because
constant pins are exempt, and that 28 to 32 islands can meet the 300 um rule on this floorplan.

Release 2.1, the metal-only fix
===============================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - failing case
     - severity
     - fix or reason
     - covered by
   * - F1
     - The fix reads response bits, so those nets gain a pin. Routing a changed net again from scratch drops its old
       wiring, and a net with a Metal5 or Via4 segment then changes a frozen layer while its old loads see new
       delays.
     - serious
     - Every changed net keeps its release 2.0 shapes. The new branches are routed on Metal2 to Metal4 in a scratch
       session where every other net is dont_touch, and only they are spliced into the database. A net that loses a
       pin loses only that pin's stub.
     - the scratch stage fails on any other net whose wire moved (none), any old shape left uncovered and any branch
       piece on Via4 or above; the splice checks each changed net's old metal and pins, and failed once when the
       branches were left out (planted fault ``splice_branch_left_out``); sign-off's frozen check on the layers
       from Via4 up, 0 changes, and ``nets_rerouted`` 6 (``closure_2_1b``)
   * - F2
     - A mask-change list against a rebuilt release 2.0 GDS would pass even if a cell view, the fill script or a tool
       had changed since release 2.0, because both GDS would carry the change.
     - serious
     - Release 2.0's GDS geometry is recorded as a checksum for each layer and datatype from the signed-off build
       ``closure_2_0``. The rebuilt base is held to it, and release 2.1 is compared with it.
     - ``make release-2.0-check`` inside ``make signoff`` (checksums of ``7_eco`` and 56 GDS layers); the
       mask-change list in ``closure_2_1b`` and its planted faults (an Activ or GatPoly square, and no change at all)
   * - F3
     - After a failed step the host sends a Mass Storage Reset, a core reset. If that reset cleared state 7 and sent
       CMD48, the count would climb and the step's outcome would not hold.
     - not a fault
     - A core reset keeps the identification's result, as the interface document says. The new cases use release
       1.1's refusal checks.
     - ``enum`` (CC_ERROR after the 8-bit SDR switch) and ``mbist`` (ERROR after HS_TIMING), each followed by a Mass
       Storage Reset and checked for state 7, an error count of 1 and no further eMMC command; ``cmdq16``
       (EXCEPTION_EVENT after the DDR switch does not fail the step); planted fault
       ``status_switch_error_only`` (named ``eco2_status_switch_error_only`` in release 2.1)
   * - F4
     - Release 2.1 reads 34B55FFDh, while release 2.0's BSDL expects version 0010, so board test of a 2.1 part fails
       its IDCODE.
     - minor
     - Release 2.1 has its own BSDL file with version 0011.
     - the BSDL run on release 2.1's final netlist with ``doc/bsdl/kourou_udc_2_1.bsd`` and the ``jtag`` netlist
       run, both reading 34B55FFDh; planted faults ``revision_bit_jtag`` and ``revision_bit_bsdl`` with bit 2 moved
       (74B55FFDh) (``closure_2_1b``)
   * - F5
     - Release 2.1's configuration has a new name but includes the limits file of ``kourou_udc``, which might fail
       the lock check.
     - not a fault
     - Release 1.1's configuration ``kourou_udc_eco1`` did the same, and its whole run and release run passed the
       lock check.
     - sign-off's lock check in ``closure_2_1b`` and ``release_2_1``, and in CI (``ci_2_1``)

Release 3.0, the 125 MHz speed grade
====================================

The speed grade's review came in two parts: the move to 8.000 ns before the testbench was locked (G1 to G5), and the
changes that the placed survey called for (H1 to H6). Runs named here are listed in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - failing case
     - severity
     - fix or reason
     - covered by
   * - G1
     - The testbench expects every identification command at 288 core periods within 1%. At 8.000 ns that divide
       gives 434 kHz, above the 400 kHz that identification allows, and the divide of 314 that gives 398 kHz fails
       a testbench frozen at 288.
     - serious
     - The interface document states the rule once (*kourou-udc interface*, section Core clock rate): the smallest
       even divide that gives at most 400 kHz. The testbench derives the expected divide from ``+period_ns`` by it,
       and the RTL takes the divide from ``udc_pkg::CORE_PERIOD_NS``.
     - the twelve runs at 8.695 ns (``bench_3_0a``); the runs at 8.000 ns on the 8.695 ns RTL fail on the
       identification period (``period_8_0``, ``runs/bench_period.rst``)
   * - G2
     - The testbench expects the lost-ACK timeout to reset to E09Ch and the IDCODE 34B55FFDh, so a frozen release 2.1
       testbench fails release 3.0 or holds it to 460 us.
     - serious
     - The timeout is stated as 500 us, counted in core cycles from the period, and the testbench derives E09Ch or
       F424h from ``+period_ns``. IDCODE 44B55FFDh, with its own BSDL file.
     - ``bench_3_0a`` (``enum`` reads the reset value, ``jtag`` the IDCODE); ``period_8_0`` fails on the reset value
   * - G3
     - A device bit is valid at the capture register only from about 16.4 to 18.1 ns after the launching core edge,
       and no core edge falls inside, so neither a falling-edge nor a two-cycle capture holds at both corners.
     - serious
     - Inputs are captured on the clock returned from the ``emmc_clk`` pad, now a bidirectional cell with its output
       always enabled, and taken into ``core_clk`` two core cycles after the capturing edge, which the assertions of
       ``chk_emmc_capture`` hold. Outputs launch on the falling core edge after each ``emmc_clk`` edge. At global
       route the inputs have +2.106 ns of setup and +0.849 ns (slow) and +0.392 ns (fast) of hold, the outputs
       +0.256 and +1.083 ns of setup, and the transfer +4.234 ns against its 6.0 ns bound.
     - ``grt_3_0d`` (``runs/freeze_3_0.rst``); every testbench run but ``resets`` (``bench_3_0c``); the capture
       fault (``tests/faults/emmc_capture.patch``) fails every run
   * - G4
     - Bounds written as a port budget plus one functional core period shrink with the period: the shift sample of
       ``utmi_data[4]`` would miss a 20.000 ns bound behind its hold delay.
     - serious
     - Every such bound is restated from what its path must meet, with the reason beside it, and only the
       crossings whose own logic counts core cycles follow the core clock (``runs/bounds_3_0.rst``). On the speed
       grade's layout the hold repair puts five delay cells behind the ``utmi_data[4]`` pad, ahead of its three
       loads, and each load's hold check needs them: the scan chain head and the packet engine's capture register in
       scan mode, where they take ``core_clk`` with no input delay, and the boundary register's sample in the TAP
       mode. The shift sample keeps +62.4 ns against its 82 ns bound.
     - the constraint check of every mode (``bounds_3_0a``, ``bounds_3_0c``, CI); ``flow_3_0e`` (section Shift
       sample of ``runs/freeze_3_0.rst``)
   * - G5
     - The plan took +0.153 ns as the worst slack at 8.695 ns, but the TAP mode had +0.092 ns.
     - minor
     - The survey reads every mode. At 8.000 ns only the eMMC ports miss in func and mbist, the TAP mode's worst is an
       SRAM read (+0.134 ns placed, +0.032 ns after the tree on the core reset's release), and shift has more than
       9 ns.
     - ``speed_3_0`` and ``speed_3_0_tree`` (section Misses by cause)

Release 3.0, the changes that the placed survey calls for
==========================================================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - failing case
     - severity
     - fix or reason
     - covered by
   * - H1
     - A register behind an SRAM output that loads only on a functional read never loads during memory BIST, so the
       BIST would compare stale data and fail every SRAM.
     - serious
     - Each data output of every SRAM drives exactly one register in its wrapper, loaded every cycle, with no gate in
       front of it. The macro holds its output between reads, so every port still reads its data one cycle after
       the access. The synthesized netlist has one flop D pin on each of the 416 outputs, and the SRAM clock pins
       take the tree one level early (or the read registers one buffer late), which took the 512x32 reads from
       +0.067 to +0.280 ns at global route.
     - ``mbist`` (all eleven SRAMs pass); ``grt_3_0a``, ``grt_3_0b``, ``grt_3_0d``
   * - H2
     - The ``emmc_clk`` pad had no input to return the clock from, and in scan shift and under the TAP the pin carries
       no clock.
     - serious
     - The pad is ``sg13g2_IOPadInOut16mA`` at the same site, output always enabled, stated in the pinout, the BSDL
       of release 3.0 and the integration notes. The capture registers take ``core_clk`` through the multiplexer
       ``u_return_mux`` in scan mode and under EXTEST or CLAMP, and the shift and TAP constraints say so. The
       multiplexer's output is a clock tree root of its own.
     - the constraint check of every mode (CI); ``jtag`` and ``mbist``; ``grt_3_0d``
   * - H3
     - A freeze at +0.40 ns after the tree is weaker than the routing loss that the plan expects.
     - serious
     - The freeze is judged at global route. On ``grt_3_0d`` every register path in every mode meets but two are
       short of +0.20 ns: a 512x32 read (+0.089 ns) and the task table's overlapped-tag check (+0.171 ns). Both
       were left to the routed timing, where the slow corner's worst is +0.221 ns (``flow_3_0e``).
     - ``runs/freeze_3_0.rst`` (``grt_3_0a`` to ``grt_3_0d``, ``flow_3_0e``)
   * - H4
     - The falling-edge output setup of 4.4 ns took release 2.1's pad-path difference.
     - minor
     - Derived again in the specification (section Clocks) from the placed paths: about 3.4 ns placed, and +0.256 ns at
       global route once the clock tree's latency to the launch registers is counted.
     - ``emmc_3_0`` (placed), ``grt_3_0d``
   * - H5
     - A falling-edge flop between two rising-edge flops of a chain takes its bit in the same shift cycle as the
       next flop, which breaks the shift simulation's length count.
     - minor
     - The falling-edge eMMC flops (``falling_*``) stand at the chain heads, each on the chain with the nearest
       rising-edge flop, and the chain turns round to start beside it. The review's premise that a head keeps its
       bit does not hold either: a group of falling-edge flops at a head shifts one clock fewer than its flops,
       because the tester changes the scan input after the rising edge. The chain lengths of the scan check
       follow that, and the shift simulation drives the inputs a quarter clock after the rising edge (at the
       falling edge they raced the head flops and lost a bit). Their scan path has half a core cycle in the
       functional modes, where scan enable is held at 0, and the constraints drop it there with that reason.
     - the scan shift simulation of ``make signoff``
   * - H6
     - Comparing the read register a cycle later would move the last fail bit to one cycle before ``done``.
     - minor
     - The BIST compares the read register in the cycle in which it compared ``dout_sample``, so the drain and the
       two-period bound on the MBIST status stay.
     - ``mbist``; the netlist BIST run of ``make signoff``
