Power integrity
===============

The core of kourou-udc is fed from six VDD and six VSS pads, at least one of each on every side, through a ring of
TopMetal1 and TopMetal2 in the 40 um between the core and the pad cells. From the ring, 6 um straps run every 60 um
on TopMetal1 (vertical) and TopMetal2 (horizontal), and the Metal1 cell rails reach the grid where TopMetal1 crosses
them. The SRAMs block Metal1 to Metal4, so each one is fed by 2 um Metal5 straps across its Metal4 supply pins, every
20 um over the banks and the status SRAM and every 12 um over the two context SRAMs, with TopVia1 up to the TopMetal1
straps above. The specification names these straps as the risk, because the current of the banks and of the logic
between them comes in through a few of them, and they share Metal5 with the crossbar's routing.

The specification allows a static drop of at most 2% per rail, and at most 60% of the technology LEF's DC current
density on every core grid segment and via, both at 1.25 times peak power. Its sections on static IR drop and current
density derive the limits at the workload's own power.

Release 3.0 at 125 MHz
----------------------

The whole run ``closure_3_0`` measured the speed grade's workload at 125 MHz at the slow corner: 43.6 mW in all, of
which 21.4 mW are the pads and 6.6 mW the clock trees. The static drop at that power is 1.87 mV (0.173%) on VDD and
1.37 mV (0.127%) on VSS, 0.216% and 0.159% at 1.25 times the power, against 2%. The worst core grid segment carries
32.4% of its limit at 1.25 times the power, a Metal1 rail, and the segments inside the SRAM outlines, which rest on the
SRAM Liberty power and LEF pins and are estimates, 3.1% at most. Each 512x32 draws 0.0785 mW and each 64x64 0.0057 mW
in the workload, counted from its reads and writes. The sections below give release 2.1's figures at 115 MHz from run
``power_window``, which were not redone unit by unit for release 3.0.

Peak power
----------

Peak power is the power of the testbench's sustained workload: all 16 tags outstanding, back-to-back single-sector
reads and writes over UAS, and both ports of the sector buffer streaming. The workload prints its window, from
3,284,664 ns to 4,284,664 ns of the run, which is eight microframes after every tag is first outstanding. In that
window the eMMC bus moves 7.88 sectors per microframe.

Sign-off measures power on the final netlist with extracted parasitics at the slow corner (1.08 V, 125 C). Its
configuration takes the activity of this window alone. Before run ``power_window`` it took the activity of the whole
4.45 ms run, with its reset, enumeration and eMMC identification, which gave 26.3 mW instead of 40.0 mW.

Workload power
--------------

The table is sign-off's power of every instance in run ``power_window``, summed by the unit's hierarchy, with the
SRAMs set as the next section says. Registers, clock gates and SRAMs keep their unit's hierarchy in the netlist. Most
combinational cells lost theirs in synthesis, so they are counted apart, and so is the clock tree, whose buffers
are placed at the top.

==============================================  =====  ======================================================
part                                            mW     holds
==============================================  =====  ======================================================
pads (``u_pads``)                               19.64  the 80 pad cells, outputs into 8 pF board loads
clock tree                                      5.69   buffers of ``core_clk``, ``utmi_clk`` and ``jtag_tck``
task table (``u_task``)                         3.92
eMMC host (``u_emmc``)                          3.35
sector buffer (``u_buf``)                       1.90   crossbar and bank registers, not the banks
transport parser (``u_msc``)                    1.28
status builder (``u_stat``)                     0.97   without its SRAM
packet engine (``u_usb``)                       0.65
combinational cells without hierarchy           0.63
SRAMs, all eleven                               0.56   estimate, see below
crossing FIFOs (``u_cdc``)                      0.55
test (``u_bist``, ``u_tap``, ``u_bsr``)         0.38
others (``u_cfg``, ``u_linemon``, ``u_reset``)  0.29
core, pads left out                             20.17
chip                                            39.81
==============================================  =====  ======================================================

The pads draw half of the chip's power. The IR drop and current density below cover the core grid and leave the pads'
own current out, as sign-off does.

SRAM power
----------

The SRAM Liberty files price a clock edge by the state of ``A_MEN``, ``A_WEN`` and ``A_REN`` together: at the slow
corner a write of a 512x32 costs 35.05 pJ (``A_MEN & A_WEN & !A_REN``) and a read 29.17 pJ
(``A_MEN & !A_WEN & A_REN``). The power analysis knows only each pin's own duty and multiplies them as if they were
independent. In the workload ``A_WEN`` and ``A_REN`` are only asserted with ``A_MEN``, so for bank 1, whose
``A_MEN`` is high in 2.0% of the cycles, it counts a write in 0.02% of the cycles where there is one in 1.0%.
Nearly half of the little that it does count goes to states with ``A_WEN`` or ``A_REN`` but no ``A_MEN``, which never
occur. Sign-off therefore found the eleven SRAMs at 18 uW over the whole run and 35 uW over the window, little more
than their leakage.

We count each SRAM's accesses instead. The number of cycles in the window with ``A_WEN`` or ``A_REN`` high is its
duty in sign-off's activity times the cycles of its ``A_CLK``, and each is priced with the Liberty energy above. The
Liberty leakage is added. ``make power-integrity`` does this from sign-off's own activity and writes the power of every
core instance, with these rows replaced, for the grid analysis.

==============================  ======  ======  ==========  ================
instance                        writes  reads   mW          sign-off's mW
==============================  ======  ======  ==========  ================
``u_buf.bank[0]``               1,024   1,024   0.0671      0.0040
``u_buf.bank[1]``               1,152   1,152   0.0753      0.0044
``u_buf.bank[2]``               1,024   1,024   0.0671      0.0041
``u_buf.bank[3]``               1,024   896     0.0633      0.0039
``u_buf.bank[4]``               1,152   900     0.0679      0.0040
``u_buf.bank[5]``               1,152   1,024   0.0715      0.0042
``u_buf.bank[6]``               896     1,001   0.0619      0.0038
``u_buf.bank[7]``               768     896     0.0544      0.0033
``u_stat.mem``                  311     305     0.0211      0.0018
``u_task.ctx_cmd``              61      92      0.0059      0.0007
``u_task.ctx_prog``             63      92      0.0060      0.0007
all eleven                      8,627   8,406   0.5615      0.0348
==============================  ======  ======  ==========  ================

The banks took 8,192 writes and 7,917 reads in the window, 64 and 62 sectors of 128 words, which matches the 63
sectors that the eMMC bus moved. A 64x64 access costs 41.60 pJ (write) or 32.96 pJ (read). Leakage is 1.31 uW for a
512x32 and 0.33 uW for a 64x64.

Sign-off's own power adds a fixed amount to every instance of a macro (``macro_mw`` in its configuration). It adds
0.080 mW to each 512x32 and 0.006 mW to each 64x64, which covers the busiest bank (0.074 mW of accesses) and the
busier context SRAM (0.0057 mW). This overstates the other SRAMs, the status SRAM most, by 0.21 mW in all, so
sign-off's IR figure is slightly above ours. ``make power-integrity`` fails if a setting falls below its count.

Static IR drop
--------------

The drop is solved on the routed layout (``7_eco``) with each rail fed at its six pads' TopMetal2 squares, the sheet
and cut resistances of the technology LEF, and every core instance's power, as sign-off does. Static drop scales with
current, so the figure at 1.25 times peak power is 1.25 times the drop at the workload's power.

===================  ===================================================  =======  ================  ================
run                  power                                                core mW  VDD at 1.25x      VSS at 1.25x
===================  ===================================================  =======  ================  ================
``routed_eco``       sign-off, whole run, SRAMs by Liberty                18.78    0.173% (1.87 mV)  0.133% (1.44 mV)
``power_window``     sign-off, window, SRAMs by Liberty and ``macro_mw``  20.38    0.183% (1.98 mV)  0.141% (1.52 mV)
``power_integrity``  window, SRAMs by counted accesses                    20.17    0.182% (1.96 mV)  0.140% (1.51 mV)
===================  ===================================================  =======  ================  ================

Against the limit of 2% both rails have more than ten times the margin. At the workload's own power the figures are
0.145% for VDD and 0.112% for VSS in run ``power_integrity``, and sign-off's check in run ``power_window`` reads
0.146% and 0.113% against its 1.6%. The worst VDD node is at cell ``_37330_`` (1473.98, 759.62) and the worst VSS
node at ``clkbuf_leaf_0_core_clk_root_net`` (1472.88, 1126.83), both in the logic south of the bank array where the
crossbar ports and the eMMC side meet, far from the pads. The SRAM currents move neither place.

Current density
---------------

``scripts/current_density.py`` judges every segment and via of the solved grid at 1.25 times its current against
60% of the LEF's ``DCCURRENTDENSITY AVERAGE``. A wire takes its width from the special wire or via under it, or from
the cell, pad or SRAM supply pin where no special shape lies, and a via segment takes the cuts of the via array there.
The table is run ``power_integrity``. All 991,103 segments of VDD and VSS were judged and none is over its limit.

=========  ========  ===========  =====  =====================================================================
layer      segments  worst        use    worst place
=========  ========  ===========  =====  =====================================================================
Metal1     589,332   0.209 mA/um  34.8%  VSS rail at (862.84, 1874.57) west of bank 2, a tie cell's pin
Via1       72,549    0.012 mA     5.2%   VSS at (797.54, 982.80)
Metal2     24,969    0.030 mA/um  2.5%   VDD via enclosure at (2007.34, 1273.86)
Via2       38,853    0.004 mA     1.8%   VDD stack at (1467.34, 1130.22)
Metal3     25,902    0.005 mA/um  0.4%   VDD via enclosure at (2007.34, 1273.86)
Via3       38,853    0.004 mA     1.8%   VDD stack at (1467.34, 1130.22)
Metal4     32,489    0.032 mA/um  2.7%   VSS pin of the status SRAM at (371.71, 1078.47)
Via4       58,655    0.006 mA     2.4%   VDD stack at (1467.34, 1130.22)
Metal5     35,873    0.028 mA/um  2.3%   VSS strap over the status SRAM at (378.42, 1086.80)
TopVia1    40,205    0.025 mA     3.0%   VDD over the status SRAM at (747.90, 992.80)
TopMetal1  14,152    0.342 mA/um  3.8%   VSS ring where the west VSS pad enters, (309, 1292)
TopVia2    3,675     0.350 mA     5.8%   VDD ring where the west VDD pad enters, (334, 1538)
TopMetal2  13,064    0.175 mA/um  1.8%   VDD strap near the southeast VDD pad, (2267.64, 438.00)
=========  ========  ===========  =====  =====================================================================

Via figures are per cut. The straps over the SRAMs carry their own current and the current that passes over them to
the logic around. Over the banks the worst segment uses 1.4% of the limit (bank 7, the TopVia1 array at (1935.9,
2080.94), 0.019 mA), and over the context SRAMs 2.0% (``u_task.ctx_prog``, the TopVia1 array at (734.83, 880.94),
0.014 mA). In every SRAM the worst place is where its Metal5 straps meet TopMetal1:

=====================  ======  ======  ======  =======  =========  =======  =========
SRAM                   Metal4  Via4    Metal5  TopVia1  TopMetal1  TopVia2  TopMetal2
=====================  ======  ======  ======  =======  =========  =======  =========
banks 0 to 7, worst    1.1%    0.3%    1.0%    1.4%     0.4%       0.2%     0.6%
status SRAM            2.7%    0.6%    2.3%    3.0%     0.4%       0.6%     1.5%
``u_task.ctx_cmd``     1.2%    0.3%    1.3%    1.8%     0.2%       0.2%     0.5%
``u_task.ctx_prog``    1.7%    0.4%    1.2%    2.0%     0.4%       0.2%     0.6%
=====================  ======  ======  ======  =======  =========  =======  =========

The status SRAM lies at the west edge of the core beside the west supply pads, so the straps over it also carry the
current that those pads send on to the logic around it. The pad cells' own rails, outside the core grid, reach 15.4%
on a TopMetal1 pad pin at (2311, 2279). The Metal1 rails hold the worst figure of the chip, as in run ``routed_eco``,
and the current density rests there on the logic's power rather than on the SRAMs.

Estimates
---------

These figures rest on the SRAM models, and are estimates:

* the SRAM power, which takes its energy per access and its leakage from the kit's Liberty at the slow corner and
  was not measured on the macro
* the current of every segment inside an SRAM outline (its Metal4 pins, Via4 and the Metal5 straps over it, and the
  vias up to TopMetal1), because the current enters the grid at the pins of the LEF abstract and the macro's own
  supply wiring is not in the analysis
* the SRAMs' share of the IR drop and of the current of the straps that feed them, which is 0.56 mW of the core's
  20.17 mW

Every power figure comes from a run of the workload without cell delays, so glitches are left out.

Closure run
-----------

The whole sign-off run ``closure`` ran ``make power-integrity`` again after the testbench's own waits were cut, which
moved the workload window 250 us earlier (3,034,730 to 4,034,730 ns). Sign-off's power over the new window was
39.8 mW, and the figures here moved little: IR drop at 1.25 times 0.180% on VDD
(1.557 mV at the workload's power) and 0.139% on VSS, and 34.7% of the current limit at worst, on the same Metal1
rail. No segment or via is over its limit. The tables above remain those of run ``power_integrity``.

Release 1.1
-----------

The whole run ``closure_1_1`` ran it on release 1.1's layout, whose workload window starts 250 us later again
(3,284,731 to 4,284,731 ns) because of the status read after HS_TIMING at 399 kHz. Sign-off's power over it was
39.5 mW, the busiest bank SRAM drew 0.070 mW and the busiest context SRAM 0.006 mW, both under their ``macro_mw``
settings, and IR drop at 1.25 times was 0.180% on VDD (1.556 mV at the workload's power) and 0.139% on VSS, with
34.7% of the current limit at worst on the same Metal1 rail and no segment or via over its limit.

Release 2.0
-----------

The whole run ``closure_2_0`` ran it on release 2.0's layout, with the same workload window as release 1.1
(3,284,731 to 4,284,731 ns). Sign-off's power over it was 39.4 mW, the busiest bank SRAM drew 0.070 mW and the
busiest context SRAM 0.006 mW, both under their ``macro_mw`` settings, and IR drop at 1.25 times was 0.184% on VDD
(1.593 mV at the workload's power) and 0.141% on VSS. The worst segment used 20.6% of the current limit, on a
Metal1 rail, and no segment or via is over its limit. The layout is new, so the worst places moved: release 1.1's
worst segment (34.7%) was a cell's supply pin drawing 0.043 mA, and release 2.0's draws 0.026 mA.

Rebuilding the figures
----------------------

``make power-integrity`` rebuilds every figure of run ``power_integrity`` from the committed scripts, the routed DEF
and sign-off's output (``$(SIGNOFF_OUT)``, by default ``build/signoff/kourou_udc``), so it runs after the sign-off
command, and ``make signoff`` calls it. It fails when sign-off's power does not cover exactly the workload window,
when an SRAM's ``A_MEN`` duty differs from the sum of its ``A_WEN`` and ``A_REN`` duties, when a ``macro_mw`` setting
falls below its count, when an SRAM's BIST port is enabled in the workload, when a rail's drop at 1.25 times exceeds
2%, when a segment exceeds its current limit, and when a file is missing or cannot be read. The grid is solved by
OpenROAD, which sign-off runs, so that the segments and figures are those of sign-off's own analysis.

Not analysed here: memory BIST, in which four SRAMs take one access a cycle (about 18 mW), is no part of the workload
and so of peak power, and the I/O supplies, which feed no core cell.
