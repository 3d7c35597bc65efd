Placed timing at 8.000 ns
=========================

Before the 125 MHz work starts we measured where release 3.0's sources miss at an 8.000 ns core clock. The sources
are release 2.1's function at IDCODE 44B55FFDh with the restated bounds of ``runs/bounds_3_0.rst``. Nothing in the
RTL was changed for speed. The run decides which RTL changes the speed work makes, and it fixes nothing itself.

Run ``speed_3_0`` is ``make SPEED=125 detail speed-survey`` in a clean clone of ``c531e8a`` with ``build/`` empty,
so synthesis, the floorplan, placement and its repair all ran with ``core_clk`` at 8.000 ns and ``emmc_clk`` at
32.0 ns, and scan shift at 40 ns. ``make SPEED=125 tree-repair speed-survey SURVEY_STAGE=4_2_repair`` then built the
clock trees and repaired setup and hold on the same build (run ``speed_3_0_tree``). The summaries were made again with
``scripts/speed_survey.py`` of ``2e8be48``, which only adds the list of logic paths. Each mode is timed in a session
of its own at one corner (``flow/speed_survey.tcl``), with the 5% on-chip variation and the 0.26 ns setup
uncertainty of ``constraints/board.sdc`` and the mode files. On the placed database the core clock is ideal, and
``emmc_clk`` gets the delay from its divider register through its pad as source latency: 4.08 to 4.87 ns at the slow
corner and 1.52 to 2.07 ns at the fast one. After the tree every clock is propagated.

Synthesis gave 34,017 cells (34,253 at 8.695 ns in CI run ``ci_3_0a``), and placement used 48% of the core with
1,703,237 um2, against 1,709,449 um2 at 8.695 ns in ``ci_3_0a``. The period costs no area at this stage.

Misses by cause
---------------

Setup ends at the slow corner, worst slack and total negative slack in ns. "Near" counts ends with less than 0.40 ns
(5% of the period) of slack.

=================================  =====================================  =====================================
cause                              placed (``speed_3_0``)                 after the tree (``speed_3_0_tree``)
=================================  =====================================  =====================================
eMMC outputs (func, mbist)         9 miss, worst -0.931, total -6.426     8 miss, worst -0.366, total -1.729
eMMC inputs (func, mbist)          8 miss, worst -0.463, total -1.002     9 miss, worst -1.090, total -7.453
512x32 reads                       none, worst +0.134, 184 near           none, worst +0.047, 356 near
64x64 reads                        none, worst +0.989                     none, worst +1.020
BIST data into the SRAMs           none, worst +2.086                     none, worst +1.010
restated bounds                    none, worst +2.432 (func, tap),        none, worst +2.509 (func, tap)
                                   +39.343 (shift)
reset release (recovery)           none, worst +0.451                     none, worst +0.032, 91 near
logic of ``u_msc``                 none, worst +0.352, 1 near             none, worst +0.389, 1 near
logic of ``u_task``                none, worst +0.949                     none, worst +0.715
logic of ``u_emmc``                none, worst +0.734                     none, worst +0.915
logic of ``u_cdc``                 none, worst +0.734                     none, worst +1.624
other units                        none, +3.4 and more                    none, +3.4 and more
=================================  =====================================  =====================================

Worst setup slack of each mode, in ns:

=====  ===============  ======================
mode   placed           after the tree
=====  ===============  ======================
func   -0.931           -1.090
mbist  -0.931           -1.090
tap    +0.134           +0.032
shift  +14.712          +9.759
=====  ===============  ======================

Only the eMMC ports miss. Every register path inside the core meets 8.000 ns once placed and repaired, the SRAM reads
with the least room. The TAP mode's worst path in release 2.1, BIST data into ``A_BIST_DIN``, has +2.1 ns placed and
+1.0 ns after the tree, and the worst of release 2.1's functional mode was an eMMC output, as it is here. Setup usually
reads about 0.6 ns worse after global routing than after the tree, so the SRAM reads and the reset release, with under
0.05 ns after the tree, are where routing will bite next.

Worst paths
-----------

The ten worst register paths of the placed run all start at a 512x32 SRAM and end at the register behind it, with
about 7.2 ns of cell delay (the SRAM's access of 6.8 ns with its late derate, then up to three gates) and 0.06 ns of
wire delay (1%). The estimate puts each wire's load into the delay of its driver, so the wire column is the
interconnect alone. The same paths lead after the tree, with the core reset's release beside them.

==  ====================================  =================================  ======  ======  =====  =====
#   start                                 end                                slack   levels  cell   wire
==  ====================================  =================================  ======  ======  =====  =====
1   ``bank[2].u_mem.u_macro/A_DOUT[12]``  ``bank[2].u_mem.dout_sample[12]``  +0.134  3       7.217  0.056
2   ``bank[1].u_mem.u_macro/A_DOUT[12]``  ``bank[1].u_mem.dout_sample[12]``  +0.158  3       7.182  0.064
3   ``bank[1].u_mem.u_macro/A_DOUT[15]``  ``bank[1].u_mem.dout_sample[15]``  +0.159  3       7.182  0.067
4   ``bank[1].u_mem.u_macro/A_DOUT[14]``  ``bank[1].u_mem.dout_sample[14]``  +0.160  2       7.189  0.060
5   ``bank[3].u_mem.u_macro/A_DOUT[10]``  ``bank[3].u_mem.dout_sample[10]``  +0.160  3       7.186  0.058
6   ``bank[3].u_mem.u_macro/A_DOUT[9]``   ``bank[3].u_mem.dout_sample[9]``   +0.164  3       7.173  0.060
7   ``bank[1].u_mem.u_macro/A_DOUT[13]``  ``bank[1].u_mem.dout_sample[13]``  +0.172  3       7.172  0.064
8   ``bank[2].u_mem.u_macro/A_DOUT[15]``  ``bank[2].u_mem.dout_sample[15]``  +0.172  3       7.174  0.060
9   ``bank[3].u_mem.u_macro/A_DOUT[11]``  ``bank[3].u_mem.dout_sample[11]``  +0.173  3       7.175  0.059
10  ``bank[2].u_mem.u_macro/A_DOUT[14]``  ``bank[2].u_mem.dout_sample[14]``  +0.174  3       7.171  0.061
==  ====================================  =================================  ======  ======  =====  =====

All names are under ``u_core.u_buf``. Each ``A_DOUT`` pin of a bank feeds two registers, the bank's ``rdata`` and the
BIST compare register ``dout_sample`` in ``rtl/mem_512x32.sv``. ``dout_sample`` loads only on its enable, and the
flop has no enable pin, so synthesis puts an AND-OR gate in front of it, and the repair adds an inverter pair to drive
both loads. Taking one register per pin, with the BIST compare reading ``rdata``, would remove the gate and the pair.

The worst logic paths between flip-flops come next, with 20 to 49 levels and almost all of their delay in cells:

==========================================  ==========================================  ======  ======  =====  =====
start                                       end                                         slack   levels  cell   wire
==========================================  ==========================================  ======  ======  =====  =====
``u_msc.u_parser.blocks[0]``                ``u_msc.u_parser.out_of_range``             +0.352  49      7.034  0.009
``u_msc.u_parser.outcome[2]``               ``u_msc.u_bot.residue[31]``                 +0.679  32      6.682  0.014
``u_msc.u_tx.issued[3]``                    ``u_cdc.u_rx_fifo.read_gray[3]``            +0.734  20      6.519  0.110
``u_emmc.u_xfer.fill[1]``                   ``u_emmc.u_queue.xfer_write``               +0.734  18      6.413  0.213
==========================================  ==========================================  ======  ======  =====  =====

- ``out_of_range`` adds the 32-bit LBA and block count and tests the carry and the sum in the same cycle, a 33-bit
  carry chain followed by a 32-bit zero test.
- ``residue`` subtracts the sense length from the transfer length when the parser's outcome selects it, a 32-bit
  subtract behind a select.
- ``read_gray`` of the receive FIFO is the read pointer's increment, which depends on the transmit sequencer's issue
  count, then its Gray code.
- The eMMC queue's next state decodes the transfer FIFO's fill level (``xfer_idle``) into the data event and from
  there into several state registers.

Each has more than 0.35 ns placed and more than 0.38 ns after the tree, so none needs a change for the speed grade
unless routing takes more than that.

eMMC ports
----------

Outputs launch on the core edge one cycle ahead of the ``emmc_clk`` edge. The worst, ``emmc_dat[7]``, leaves its
register, passes the boundary register's output multiplexer and the pad in 5.75 ns, while the clock's own path from
its divider through its pad takes 4.08 ns at its earliest. That 1.67 ns of difference is more than the 0.74 ns that
8.000 - 7 - 0.26 leaves, so the output misses by 0.93 ns placed and 0.37 ns after the tree. The plan's change, to
launch on the falling core edge after the previous ``emmc_clk`` edge, gives about 4 ns.

Inputs are captured two core cycles after the core edge that launched the ``emmc_clk`` edge. The window in which a
device bit is valid at the capture registers, counted from the launching core edge as it arrives at those registers:

=======================  ===================================  ===================================  =======
run                      opens (slow corner, latest bit)      closes (fast corner, next bit)       width
=======================  ===================================  ===================================  =======
``speed_3_0``, placed    15.873 ns (``emmc_dat[0]``)          17.664 ns (``emmc_dat[4]``)          1.79 ns
``speed_3_0_tree``       16.716 ns (``emmc_dat[0]``)          17.760 ns (``emmc_dat[3]``)          1.04 ns
plan's estimate          about 16.4 ns                        about 18.1 ns                        1.7 ns
=======================  ===================================  ===================================  =======

The window closes 16.0 ns (one eMMC half-period) after it would open for the next bit, plus the fast corner's
earliest arrival: 1.66 and 1.76 ns from the launching edge, against the plan's 2.1 ns. It opens where the plan
expected on the placed run and 0.3 ns later after the tree. The core edges at 12, 16 and 20 ns lie outside the
window after the tree, so the two-cycle capture at 16 ns misses setup (-1.090 ns with setup time, uncertainty and
variation) while its hold at the fast corner passes by 1.85 ns (1.71 ns placed). On the placed run the 16 ns edge falls just inside the
window, 0.127 ns after it opens, which is less than the capture register's setup and the uncertainty. No core edge
gives setup and hold at both corners, which confirms row G3: the inputs need the clock returned from the ``emmc_clk``
pad.

Shift sample of ``utmi_data[4]``
--------------------------------

Under the restated bound (82 ns from the pin, 70 ns after the 12 ns input delay) the boundary register's shift-mode
sample of ``utmi_data[4]`` has +65.872 ns placed (arrival 15.822 ns) and +62.215 ns after the tree (arrival
19.513 ns). After the tree, the hold repair has put seven delay cells straight behind the pad, six
``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd1_1``, 3.52 ns in all, ahead of the buffer that feeds the
boundary register's capture gate, the packet engine's ``u_usb.u_rx.data_q[4]`` and one more buffer. The pad's own
output drives nothing else, so every load of the pad waits behind the hold delay that its fastest hold check needs.
Against the old 20.695 ns
bound the same path would have had +0.91 ns, and against 20.000 ns +0.22 ns, so the bound, not the delay, set release
2.1's margin. The placement of that hold delay is still to be planned again with the routed tree of the speed grade.

Not covered
-----------

- Routing, extraction and sign-off timing. All figures are from placement estimates.
- The core reset's release is repaired as a chain of up to 54 buffers from the synchronizer (38 after the tree), and
  its 91 near ends after the tree make it a candidate for a reset tree of its own.
- Hold was repaired only after the tree, and the placed hold figures were not read.
- The survey has no sign-off configuration of the speed grade yet, so sign-off itself did not time these layouts.
