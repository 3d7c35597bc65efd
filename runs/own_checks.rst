The project's own checks on the routed chip
===========================================

These checks cover what the sign-off command does not: a scan shift through every chain, a four-state run from X in
which no pad drive or enable stays unknown after reset, the testbench's memory BIST and boundary-scan runs on the
routed netlist, a boundary-scan run driven by the BSDL, the pinout, the routed core utilization, the core clock's
insertion and skew, and the signal layers of the routed DEF. Each has a make target, and ``make signoff`` runs them all before the sign-off command. Logs go to
``build/owncheck``. The runs below were made on run ``routed_eco`` (1,880 um core, RTL ``0336659``), on its routed
database, DEF, netlist and chain report, with four simulator threads. The current-density check read the currents of
the whole sign-off run on the same layout. The simulator and router versions are in the tools' notes. The
last column keeps the figures of run ``routed`` at 1,840 um where they differ.

Results
-------

=========================  ======================  =======  ========  ======================================  ==============
run                        target                  result   time      figures                                 at 1,840 um
=========================  ======================  =======  ========  ======================================  ==============
own_clock                  ``clock-check``         pass     30 s      insertion 2.140 ns, skew 0.326 ns       2.362, 0.432
own_clock_trunk            ``clock-check``         pass     1 s       pad net and three trunk nets, 2,595 um
                                                                      at twice the least width
own_scan_shift             ``scan-check``          pass     3 s       eight chains of 1,136 or 1,137 flops,   1,134 or 1,135
                                                                      89 or 90 bits checked at each end
own_x_check_rtl            ``x-check``             pass     1 s       37 pads, 111,592 samples from 200 to
                                                                      21,000 ns
own_x_check_netlist        ``x-check``             pass     2 s       the same 37 pads and samples on the
                                                                      netlist
own_netlist_mbist          ``netlist-bench``       pass     12 s      MBIST_STATUS 0001 after 144 us
own_netlist_jtag           ``netlist-bench``       pass     130 s     IDCODE, BYPASS, SAMPLE, EXTEST and
                                                                      CLAMP, then 12 packets and 4 sectors
own_bsdl_check             ``bsdl-check``          pass     3 s       103 cells, 32 opcodes and IDCODE from
                                                                      the BSDL, 2,509 comparisons
own_pinout                 ``pinout-check``        pass     4 s       80 pads: 58 signal, 6 VDD, 6 VSS, 10
                                                                      I/O supply; ``doc/pinout.rst`` current
own_utilization            ``utilization-check``   pass     2 s       51.68% against 52%                      53.67% (fail)
own_signal_layers          ``signal-layers``       pass     1 s       48,682 nets, no wire or via above
                                                                      Metal5; 58 signal port pins, all on
                                                                      bond pads
own_current_density        ``current-density``     pass     160 s     991,103 grid segments, worst 34.8% of
                                                                      the 60% limit (Metal1)
own_views_gds              ``views``               pass     6 s       top cell ``kourou_udc``, 2,600 um
                                                                      square, seal ring, fill on 7 layers
own_views_lef              ``views``               pass     1 s       outline 2,600 um, 58 signal and 4
                                                                      supply pins on 80 shapes, every
                                                                      routing layer blocked
own_views_liberty          ``views``               pass     1 s       each corner: 58 pins, 255 arc sets
                                                                      93 setup, 74 hold, 74 clock to output
own_views_spef             ``views``               pass     2 s       each corner: 48,740 nets, 83 drivers
                                                                      unannotated, all on bond-pad nets
=========================  ======================  =======  ========  ======================================  ==============

Returned eMMC clock
-------------------

``make returned-clock`` (``scripts/returned_clock.tcl``) runs after the sign-off command, on its extraction, at the
slow, typical and fast corners. It reads the ``emmc_clk`` pad's slew at its own pin from the pad's Liberty at the
extracted load, and fails when the constraints' table of that edge (``constraints/returned_edge.sdc``) is below it or
more than 0.01 ns above it. It then sets that slew on the pin and times every capture on the returned clock, the
eight falling-edge and nine rising-edge registers apart, and fails on any hold or setup slack below 0. On the layout
of run ``closure_3_0f`` it passed at all three corners (run ``returned_clock_3_0f``, figures in
``runs/returned_edge_3_0f.rst``).

Scan shift
----------

The testbench (``tests/scan_shift_tb.sv``) starts the routed netlist from X, loads SCAN_MODE through the TAP with the
testbench's own TAP driver, holds ``core_rst_n`` high and ``scan_en`` high, and clocks ``core_clk`` at 40 ns. Each
chain gets 0011 repeated for 48 bits, then a single one at a place of its own (bit 51 + 4 x chain), so a swapped pair
of chains also fails. After every rising edge the bit that left each chain on ``utmi_data[15:8]`` is compared with the
bit sent on ``utmi_data[7:0]`` exactly as many clocks earlier as the chain's length in ``scan_chains.txt``. The
lock-up latch in chain 1 adds no clock, as intended. The kit's cell models ran as they are, at zero delay, and no bit
was lost behind the clock tree.

X check
-------

``tests/x_check_tb.sv`` binds a probe to every output, tri-state and bidirectional pad cell, so that the RTL and the
netlist are checked by the same code. At every falling edge of ``core_clk`` and ``utmi_clk`` each probe fails on an
unknown enable, or on unknown data while the pad is enabled. The chip reset and the TAP reset are low from 0 to
1,000 ns, the checks start at 200 ns and go on for 20 us after the release, which covers the 1,024-cycle
``utmi_reset`` pulse. Data of a bidirectional pad that is turned off is not judged, because it drives nothing.
``core_clk`` starts only at 100 ns, so that the chip reset first meets a stopped clock. At 98 ns ``emmc_rst_n`` and
``emmc_clk`` must be low and the CMD and DAT pads off, which the testbench finds by driving each of those pins to 1 and
then to 0 and reading it back.

Netlist runs of the testbench
-----------------------------

``netlist-bench`` runs the testbench's ``+test=mbist`` and ``+test=jtag`` on the Makefile's final netlist,
``$(LAYOUT).v`` (``build/flow/7_eco.v``), with the kit's cell, pad and SRAM models (the SRAM's behavioural core), at
zero delay and from X, with ``+period_ns=8.695``. Both print ``BENCH PASS``. These are the runs that the exit
criteria ask for: memory BIST and boundary scan in simulation on the final netlist.

The logs in ``build/owncheck`` do not name the netlist that they read. They were written between 22:46:49 and
22:52:25, after ``7_eco.v`` was written at 22:46:24, and the Makefile has given ``$(LAYOUT).v`` as the netlist since
the timing ECO was added, so these runs read ``7_eco.v`` and not ``6_final.v``. To settle it, ``scan-check``,
``x-check`` and ``netlist-bench`` were run again with ``FLOW_DIR`` on the same build, where ``GATE_NETLIST`` expands
to ``build/flow/7_eco.v``. They printed the same lines as before (``MBIST_STATUS 0001 after 144 us`` at 256,573 ns,
12 packets and 4 sectors at 4,518,257.9 ns in the jtag run, the same chain lengths, and ``X CHECK PASS`` on the same
111,592 samples). The simulator ran with three threads in these runs.

Boundary scan against the BSDL
------------------------------

The BSDL is written by hand, so ``make bsdl-check`` tests the routed netlist against what the file says rather than
against a second copy of the cell order. ``scripts/bsdl.py`` reads ``doc/bsdl/kourou_udc.bsd``, fails on any statement
or attribute that it cannot read, checks the file for consistency (cell numbers 0 to 102 exactly once, control cells
that exist and are control cells, cells for every bit of every signal port but the TAP's, as its direction asks, a pin
for every port) and compares its ports with the top module of ``7_eco.v``. It then writes
``build/owncheck/bsdl.svh``: the opcodes with the length of the register each selects, the instruction capture, the
IDCODE, and each cell's function, pin, control cell, disable value and result, and safe value. The port connections of
``tests/bsdl_tb.sv`` are macros of that file too, so a pin that the BSDL lacks does not compile.

The testbench runs ``7_eco.v`` with the kit's cell, pad and SRAM models at zero delay from X, with TCK at 10 MHz and
the chip reset held, and the core and UTMI clocks run in reset first. It checks:

* the IDCODE selected by the TAP reset, BYPASS of one bit capturing 0, and the instruction capture;
* the instruction register length, by shifting 16 bits through it;
* the register length of every opcode in the BSDL (EXTEST, SAMPLE and PRELOAD 103 bits, IDCODE 32, MBIST_CONTROL 4,
  MBIST_STATUS 13, CLAMP, SCAN_MODE and 25 BYPASS opcodes one bit);
* SAMPLE with the chip in reset: every bidirectional pin off and its control cell at the disable value, every
  two-state output cell holding its pin, then 16 patterns on the input and bidirectional pins, in which each pin
  carries a code of its own, captured in the cells that the BSDL names;
* PRELOAD and EXTEST with 16 patterns in which each cell carries a code of its own: every output pin at its cell's
  value, every three-state pin driven or at Z as its control cell says, and every input cell holding its pin (the
  bench's value where the pin is off, the output cell's value where it is driven);
* the safe values: every pin in the state they give, both when they are shifted in and after a TAP reset without
  PRELOAD;
* CLAMP driving the preloaded values, also after a data scan.

::

    IDCODE 04b55ffd
    register lengths of 33 opcodes
    ...
    2509 checks, 103 cells, 53 pins, 33 opcodes
    BSDL CHECK PASS

The run found no difference between the BSDL and the chip. The 33 rows of opcodes include SAMPLE and PRELOAD,
which share 00010.

Pinout
------

``doc/pinout.rst`` is generated by ``scripts/pinout.py`` (``make pinout``), and ``make pinout-check`` fails unless
the committed file is what the layout gives. The script reads the routed DEF (pad cells, bond pads, ports and the nets
on the pad pins) and the sizes from the pad and bond-pad LEFs. It finds each pad's side from the die edge nearest to
it, its place along the side, its bond pad in front of it and the net on both, and fails unless:

* there are 58 signal pads, six VDD, six VSS and ten I/O supply pads, with a VDD and a VSS pad on every side;
* UTMI data is on the north side, the other UTMI pins on the west, eMMC on the east, and JTAG, straps and
  ``scan_en`` on the south, with ``core_clk`` and ``core_rst_n`` the two pads next to the southwest corner;
* each side's order is that of the pad table in ``flow/pads.tcl``, each signal pad stands at the side and place
  that its name in ``rtl/pad_ring.sv`` gives, and each place holds the pad cell that the pad ring puts there;
* the pad numbers are those of the BSDL's pin map;
* every port has exactly one pad and a pin on its bond pad, and every signal pad but the TAP's has boundary cells.

Scan inputs come from the chain report, and each chain's output is the UTMI data pad eight above its input, as the
scan check shows. The supply pads are placed by type in name order, so their instance names do not match their places
(``u_pad_e02_vss`` is pad 3, on the south side). The script therefore judges a supply pad by its cell and net only.

Core utilization
----------------

``scripts/utilization_check.tcl`` reads the routed database and adds every core cell and macro, without fill cells::

    utilization 51.68% (limit 52.0%)
    core utilization met

On the 1,840 um core of run ``routed`` the same sum was 53.67% (cells 995,412 um2 with 15,382 um2 of antenna diodes),
a miss of the specification's 52%. The placed design had read 49.6%, and the clock trees, hold repair and antenna
repair added about four points where that outline allowed 2.5. The core was then sized from the routed cells to
1,880 um, where the routed cells grew by only 0.5%.

Clock trunk
-----------

``scripts/clock_trunk.py`` reads the routed DEF and the technology LEF. The net from the ``core_clk`` pad to the first
trunk buffer and each net between trunk buffers must carry a non-default rule of at least twice the layer's least
width on every layer that its wires use. The router narrows a wire where it enters a pin, and such pieces pass up to
2 um long::

    _00604_: rule clock_trunk, 748.4 um of wire at the rule's width
    core_clk_trunk_0_net: rule clock_trunk, 794.2 um of wire at the rule's width
    core_clk_trunk_1_net: rule clock_trunk, 474.8 um of wire at the rule's width
    core_clk_trunk_2_net: rule clock_trunk, 577.5 um of wire at the rule's width
    CLOCK TRUNK PASS: 4 nets from the pad to the root at twice the least width or more

Signal layers
-------------

The specification routes signals on Metal1 to Metal5. Sign-off's routing check counts the ports' pins too, and these
lie on the bond pads' TopMetal2 opening. ``scripts/signal_layers.py`` reads the routed DEF and the technology LEF,
fails on any wire, patch or via of a signal net above Metal5, and lets a port pin above Metal5 pass only inside a bond
pad::

    top signal layer Metal5; 48682 nets, 80 bond pads, 58 signal port pins on them
    SIGNAL LAYERS PASS: no signal wire or via above Metal5; port pins above it lie on bond pads

Current density
---------------

``scripts/current_density.py`` reads sign-off's per-segment supply currents (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``, in amperes at the workload's power), the routed DEF, the technology LEF and the LEFs of the
cells, pads and SRAMs. A segment on one layer takes its width from the special wire or via enclosure under it, or from
a cell's, pad's or SRAM's supply pin where no special shape lies, and a segment between two layers takes the cuts of
the via array there. The solver splits an array into cuts and then lumps the cuts that lie within its node pitch (up
to 10 um), so one array shows as several via segments whose two ends need not lie at one point. Each cut of the DEF is
therefore given to the nearest via segment on its own cut layer, a cut that two vias of a stack share is counted once,
and a segment that gets no cut this way is judged as one cut. The density is 1.25 times the current over the width or
the cuts, against 60% of the layer's ``DCCURRENTDENSITY AVERAGE``. A segment that lies on no shape at all fails the
check, as does an unreadable file or an SRAM without an outline. ``make current-density`` reads
``$(SIGNOFF_OUT)/ir`` (by default ``build/signoff/kourou_udc``) and ``$(LAYOUT).def``.

On the currents of the whole sign-off run on ``routed_eco`` (``build/signoff``), read with ``7_eco.def``, all
991,103 segments of both nets were judged and none is over. The worst use of the 60% limit is on the Metal1 rails
and cell pins, and everything above Metal1 stays below 6%::

    layer       segments        limit    worst     use  over
    Metal1        589332   0.6 mA/um    0.2085   34.8%     0
    Via1           72549  0.24 mA/cut   0.0124    5.2%     0
    Metal2         24969   1.2 mA/um    0.0299    2.5%     0
    Via2           38853  0.24 mA/cut   0.0044    1.8%     0
    Metal3         25902   1.2 mA/um    0.0050    0.4%     0
    Via3           38853  0.24 mA/cut   0.0044    1.8%     0
    Metal4         32489   1.2 mA/um    0.0303    2.5%     0
    Via4           58655  0.24 mA/cut   0.0058    2.4%     0
    Metal5         35873   1.2 mA/um    0.0259    2.2%     0
    TopVia1        40205  0.84 mA/cut   0.0242    2.9%     0
    TopMetal1      14152     9 mA/um    0.3209    3.6%     0
    TopVia2         3675     6 mA/cut   0.3267    5.4%     0
    TopMetal2      13064   9.6 mA/um    0.1639    1.7%     0
    991103 segments judged, 0 over the limit, 0 not matched to the layout
    CURRENT DENSITY PASS

The pad cells' own supply rails (2,532 segments, judged on their pin widths) reach 13.9% at most, on TopMetal1. The
check was first run on the currents of run ``sig_full`` with that run's own DEF (Metal1 at 23.3%). With ``7_eco.def``
in place of that DEF, 52,898 Metal1 pieces of the older cells' supply pins found no shape and the check failed, as it
should, because the ECO had moved cells.

Segments inside an SRAM outline carry the current that the SRAM Liberty power models give, and those figures rest on
them: 33,311 segments on Metal4 to TopMetal2, at most 2.9% of the limit. In the workload the eleven SRAMs draw 18 uW
in all by their models, far below the plan's 40 pJ per access, so these figures are only as good as the models. They
would stay under the limit even at 30 times their current.

Hand-off views
--------------

``make views`` was run on ``7_eco`` with the parasitics of the whole sign-off run (``SIGNOFF_OUT`` on
``build/signoff/kourou_udc``) and three threads, in 45 s. It copies the GDS, sign-off's SPEF and the constraints,
writes the LEF abstract, the netlist and a Liberty model at each corner, and reads every view back. The SPEF files
are sign-off's extraction, not a new one, so the models are timed on the same parasitics as the sign-off run.

The SPEF check at first failed on ``7_eco.v``: that netlist leaves out the 2,805 antenna diodes, which the
SPEF names, and the timer warned on about 2,000 pins and nodes that it could not find (the warnings stop at 1,000 a
kind). The view's netlist is therefore written from the routed database with the diodes kept, and it reads with no
warning. Even so, 83 drivers have no parasitics at each corner. They are the 58 port nets, which run from the bond
pad straight into the pad cell's pin with no wire, so the extraction writes nothing for them. The check lets a
driver without parasitics pass only where its net joins one chip port and one pad cell's ``pad`` pin and nothing
else::

    slow_1p08V_125C: kourou_udc_slow_1p08V_125C.spef on kourou_udc.v, 48740 nets
    drivers without parasitics: 83, all on bond pad nets: 83; in part: 0
    SPEF CHECK PASS

The Liberty models differ by corner as they should (``emmc_clk`` from ``core_clk``, the first entry of its rise
table: 5.85 ns slow, 3.53 ns typical, 2.38 ns fast), and each has the same 255 arc sets::

    library kourou_udc_slow_1p08V_125C, cell kourou_udc: 58 signal pins
    255 arc sets: 93 setup, 74 hold, 74 clock to output, 14 others (clock tree, period, width)
    LIBERTY CHECK PASS

The LEF and GDS checks read::

    macro kourou_udc, class BLOCK, 2600.0 x 2600.0 um
    58 signal pins, 4 supply pins, 80 pin shapes on TopMetal2
    obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    LEF CHECK PASS

    top cell kourou_udc: (0.0 0.0) to (2600.0 2600.0) um
    seal ring: (0.0 0.0) to (2600.0 2600.0) um
    fill on 7 layers: 1/22 5/22 8/22 10/22 30/22 50/22 67/22
    GDS CHECK PASS

A SPEF cut before its 44,000th net (4,683 nets left out, the file still well formed) fails as it should::

    drivers without parasitics: 4766, all on bond pad nets: 83; in part: 0
    fault: no parasitics on the net of u_core.u_emmc.u_queue.u_map.g_record\[11\].record\[3\]$_DFF_P_/Q
    ...
    SPEF CHECK FAIL: 4683 faults at slow_1p08V_125C

The SDC files are copied as they stand and have no read-back of their own here. The Liberty models were not
compared with the chip's own timing path by path, and no tool of chip integration has read the views.

Failing on bad inputs
---------------------

=============================  =================================================  ==================================
run                            bad input                                          what failed
=============================  =================================================  ==================================
own_scan_length_off_by_one     chain 3 given as 1,136 flops in a copy of the      26 mismatches, ``SCAN FAIL``,
                               chain report (``SCAN_CHAINS=``)                    exit 2 from make
own_scan_chain_cut             one scan input in chain 3 tied to 0 in a copy of   25 mismatches, ``SCAN FAIL``
                               the netlist (``GATE_NETLIST=``)
own_x_check_before_reset       reset asserted at 200 ns, checks from 0 ns         574 unknown samples, first
                               (``X_CHECK_ARGS='+reset_at_ns=200                  ``jtag_tdo`` enable and
                               +check_from_ns=0'``)                               ``emmc_rst_n`` data at 8.7 ns
own_netlist_bist_stuck_bit     bank 0's ``A_BIST_DIN[31]`` tied to 0 in a copy    MBIST_STATUS 0005 (bank 0 fails),
                               of the netlist                                     ``BENCH FAIL``
own_utilization_limit_50       ``UTILIZATION_LIMIT=50``                           53.67% above 50.0%
own_clock_trunk_no_rule        the pad net's rule taken off in a copy of the      no non-default rule on the pad
                               routed DEF                                         net, CLOCK TRUNK FAIL
own_clock_trunk_narrow         the rule's Metal4 width set to 0.30 um in a copy   0.300 um against a least width
                                                                                  of 0.200 um, CLOCK TRUNK FAIL
own_clock_trunk_taper          a 93 um Metal4 piece of the pad net marked as      93.24 um narrowed to the
                               narrowed (TAPER) in a copy                         default width, CLOCK TRUNK FAIL
own_signal_layers_wire         one Metal2 via of net ``_00001_`` replaced by a    a wire on TopMetal1, exit 1
                               TopMetal1 segment in a copy of the routed DEF
own_signal_layers_pin          ``core_clk``'s pin moved 300 um off its bond pad   a port pin above Metal5 outside
                               in a copy of the routed DEF                        a bond pad, exit 1
own_signal_layers_empty        a DEF with no sections                             no COMPONENTS section, exit 1
own_current_density_x100       one VDD Metal1 segment's current multiplied by     ``2327.2%`` of the limit, 1 over,
                               100 in a copy of ``VDD.current.csv``               ``CURRENT DENSITY FAIL``, exit 1
own_current_density_missing    a current file that does not exist                 ``cannot read``,
                                                                                  ``CURRENT DENSITY FAIL``, exit 1
own_bsdl_swapped_inputs        cells 4 and 5 (``strap_product_id`` 2 and 1)       32 mismatches in SAMPLE and
                               swapped in a copy of the BSDL (``BSDL=``,          EXTEST, ``BSDL CHECK FAIL``,
                               ``tests/cases/bsdl_swapped_inputs.patch``)         exit 2 from make
own_bsdl_wrong_control         cell 9 (``emmc_dat(7)`` output) given control      15 mismatches, ``emmc_dat(7)``
                               cell 13 in place of 10                             driven where Z was expected,
                               (``bsdl_wrong_control.patch``)                     ``BSDL CHECK FAIL``
own_bsdl_swapped_outputs       cells 94 and 95 (``utmi_opmode`` 1 and 0)          26 mismatches in EXTEST,
                               swapped (``bsdl_swapped_outputs.patch``)           ``BSDL CHECK FAIL``
own_bsdl_wrong_safe_value      control cell 10 given safe value 1                 ``emmc_dat(7)`` off after a TAP
                               (``bsdl_wrong_safe_value.patch``)                  reset, ``BSDL CHECK FAIL``
own_pinout_moved_pad           ``core_rst_n``'s pad cell and bond pad swapped     8 problems: corner pads, pad
                               with ``jtag_tck``'s in a copy of ``7_eco.def``     table, pad ring, pin map, ports
                               (``LAYOUT=``)                                      off their bond pads,
                                                                                  ``PINOUT FAIL``, exit 2 from make
own_pinout_supply_type         the west VDD pad given the VSS cell in a copy of   5 VDD and 7 VSS pads, no VDD on
                               ``7_eco.def``                                      the west, ``PINOUT FAIL``
own_pinout_stale               one place changed in ``doc/pinout.rst``            file differs from the layout,
                                                                                  ``PINOUT FAIL``
own_views_spef_half            the slow SPEF cut to its first 30 MB               syntax error at the end of the
                               (``VIEW_SPEF_DIR=``), through ``make``             file, make stops, no log kept
own_views_spef_nets            the slow SPEF cut before its 44,000th net          4,683 drivers without parasitics,
                               (``VIEW_SPEF_DIR=``), through ``make``             ``SPEF CHECK FAIL``, exit 2
own_views_spef_netlist         ``7_eco.v``, which has no antenna diodes, in       2,002 pins and nodes not found,
                               place of the view's netlist                        ``SPEF CHECK FAIL``
own_views_spef_open_output     release 2.0's view netlist with the output of      ``no parasitics on the net of
                               ``load_slew10934`` left open, typical SPEF         load_slew10934/X`` and three
                                                                                  read warnings, not counted among
                                                                                  the 394 open outputs of spare
                                                                                  and revision cells, ``SPEF CHECK
                                                                                  FAIL``
own_views_lef_outline          ``SIZE 2600 BY 2500`` and ``jtag_tdo`` taken out   two faults, ``LEF CHECK FAIL``
                               in a copy of the LEF
own_views_liberty_direction    ``utmi_reset`` made an input in a copy of the      one fault, ``LIBERTY CHECK FAIL``
                               slow model
own_returned_clock_old        the layout of ``closure_3_0e``, whose captures     falling-capture hold -0.590,
                               were repaired before the pin's real edge was       -0.441 and -0.324 ns, ``RETURNED
                               timed                                              CLOCK MISS`` at each corner, exit
                                                                                  1 from make
own_returned_clock_table       the fast falling edge given as 1.03 ns in a copy   ``the constraints' fall edge 1.03
                               of ``constraints/returned_edge.sdc``               ns is not the pad's 1.373 ns
                                                                                  rounded up``, exit 1
own_views_gds_fill             ``7_eco_merged.gds``, before fill                  no fill, ``GDS CHECK FAIL``
own_views_gds_top              ``sealring.gds``                                   top cell ``sealring_top``,
                                                                                  ``GDS CHECK FAIL``
=============================  =================================================  ==================================

For example, the chain of 1,136 flops reports its second bit one clock late::

    ERROR: tests/scan_shift_tb.sv:137: chain 3: bit 1 of the stream leaves as 1 after 1137 clocks, sent 0

The swapped inputs show in the first SAMPLE pattern, and the wrong control cell in the first EXTEST::

    ERROR: tests/bsdl_tb.sv:94: SAMPLE pattern 0: cell 4 of strap_product_id(1) is 1, expected 0
    ERROR: tests/bsdl_tb.sv:94: EXTEST after PRELOAD: emmc_dat(7) with control cell 13 at 0 is 0, expected z

The moved pad fails every check that sees the order::

    ERROR: the two pads at the southwest corner are ['core_clk', 'jtag_tck'], not core_clk and core_rst_n
    ERROR: south place 2 holds u_pads.u_pad_s05_jtag_tck, not u_pad_s02_core_rst_n
    ERROR: core_rst_n is pad 5, pin 2 in the BSDL
    PINOUT FAIL: 8 problems

The utilization check also failed at its true limit on the 1,840 um core, as above. With ``UTILIZATION_LIMIT=54`` it
passed there, which shows that the comparison follows the figure. The bad inputs of the first five rows were run on
run ``routed``, those of the trunk and layer checks on run ``routed_1880``.

Planted faults in the sign-off run
----------------------------------

Every whole sign-off run plants one bad input for each own check, and the three assertion faults, as its
``faults`` check (the ``[[fault]]`` entries of the sign-off configuration). Each fault is planted in a throw-away copy
of the project and its build. An own check must pass in a clean copy and fail in the planted one, printing the line
that the entry gives, and an assertion fault must turn a passing run of the testbench into a failing one.

A copy holds the committed files and the small built files. When ``build/`` holds more than 3 GB, larger built files
are copied only if a fault names them, so each entry names the routed views that it reads. Sign-off's own output is
never copied, so the current-density fault reads a sample of the grid's currents (``tests/current_sample``, every
hundredth TopMetal1 and TopMetal2 segment of the whole run on ``routed_eco``, made by ``make current-sample``). The
commands give make ``-o build/flow/7_eco.odb``, because the routed database's rule reaches back to the ECO and to
the sign-off configuration, and the ECO must never run in a copy.

======================  =====================  =====================================  ============================  ========
fault                   check                  planted                                what failed                   time
======================  =====================  =====================================  ============================  ========
status_latency          bench                  ``tests/faults/status_latency.patch``  ``request_in_cycle3``         393 s
oldest_pick             bench                  ``tests/faults/oldest_pick.patch``     ``new_entry_youngest``        266 s
emmc_capture            bench                  ``tests/faults/emmc_capture.patch``    ``data_before_rise``          191 s
clock_trunk_no_rule     ``clock-check``        the pad net's rule taken off in        ``_00604_ has no non-default  21, 22 s
                                               ``7_eco.def``                          rule``
signal_layers_pin       ``signal-layers``      ``core_clk``'s pin moved to the die's  a port pin above Metal5       7, 8 s
                                               centre in ``7_eco.def``                outside a bond pad
utilization_limit       ``utilization-check``  the script's limit patched to 50%      51.68% above 50.0%            2, 3 s
current_density_spike   ``current-density``    0.5 A on the first VDD segment of the  1 of 315 segments over        11, 11 s
                                               sample
scan_length_off_by_one  ``scan-check``         chain 3 one flop short in              ``SCAN FAIL: 27 errors``      6, 7 s
                                               ``scan_chains.txt``
termselect_reset        ``x-check``            ``utmi_termselect`` left out of the    216 unknown samples of its    8, 4 s
                                               reset (``termselect_reset.patch``)     pad from 200 ns (RTL run)
netlist_bist_stuck_bit  ``netlist-bench``      bank 0's ``A_BIST_DIN[31]`` tied to 0  ``MBIST_STATUS 0005``,        16, 15 s
                        (MBIST run)            in ``7_eco.v``                         ``BENCH FAIL``
======================  =====================  =====================================  ============================  ========

Times are the clean and the planted run of each own check, or the planted testbench run, from
``signoff run --only faults`` on three cores, with ``build/`` over 3 GB. The check passed all ten::

    PASS  faults       10 of 10 items passed, 849 s

It passed in the same way with ``build/`` under 3 GB, where the copies hold every built file (851 s).

The clean testbench run (589 s) took most of that time. A failed assertion stops a planted run, so those runs end
sooner. A whole run takes the clean testbench from its own ``bench`` check, or runs it again in a copy when ``build/``
is over 3 GB. The gate-level faults are cheap. The scan and X checks take seconds on the routed netlist, and the
netlist fault runs only ``+test=mbist`` (``NETLIST_RUNS=mbist``), which fails at 257 us.

Not checked
-----------

The scan check shifts only. Capture cycles and an ATPG pattern set are not run. The X check covers 20 us after reset
with the PHY and eMMC inputs idle, so it does not reach traffic. The netlist runs are at zero delay, without SDF, and
take the SRAMs' behavioural model. The BSDL check does not judge what the output and control cells capture in
EXTEST (the core's own outputs), reads the MBIST registers only for their length, and sees the core's outputs in
SAMPLE only at their reset values. The BSDL check ran with three simulator threads.

The planted faults leave some parts unexercised in a whole run. The clock check's insertion and skew pass in the
planted copy, and only its trunk part fails there. The boundary-scan run of the netlist is not planted, and the
current-density fault judges the sample, not the whole run's currents.

Release 2.0: islands and revision bits
--------------------------------------

``make check-islands`` holds the spare-cell islands and the revision pairs on a database, the routed ``7_eco`` unless
``ISLAND_DB`` names another, and ``make check-floorplan`` runs the same script on the placed design in CI. It checks
the island count against the floorplan script, each island's mix and cell places, that every spare cell is fixed, the
ties (every spare input on its island's low net, registers' reset on the high net, tie nets driven by the island's
own cells and loading nothing outside it, spare outputs open), every spare register's clock traced back through the
tree to its domain's root without a clock gate, the spare registers out of the chain report with their scan pins on
the low net, the 300 um rule from every placed standard cell's centre to the nearest island outline, and the four
revision pairs, side by side in one row, fixed, with exactly one loaded cell each and those cells reading 2h. On the
placed design of release 2.0 it printed::

    spare islands: 30
    scan flops 9095 in chains, spare registers 60 apart
    farthest standard cell rebuffer9448, 296.7 um from an island
    revision bits read 2h
    floorplan and scan targets met

and on the routed layout ``rebuffer4623`` at 292.9 um, ending ``spare islands and revision pairs met``. It takes
about a second.

Planted inputs, each on a copy of the database written by ``make island-fault`` or by hand, all failed:

==================================================  ====================================================================
bad input                                           failure
==================================================  ====================================================================
island 07's ``nand2_0`` input A cut from its tie    ``FAIL spare_07_nand2_0 A is on nothing, not spare_07_low`` (the
net, routed layout                                  sign-off fault ``island_tie_cut``)
island 07 removed, placed design                    ``FAIL 29 spare islands, the floorplan places 30``, ``FAIL spare_07
                                                    at 1066.56 362.88 is missing`` and ``FAIL 3350 standard cells
                                                    farther than 300 um from every island``
revision bit 0 moved to ``hi_0``                    ``revision bits read 3h, not 2h``
==================================================  ====================================================================

A spare gate moved one site and unfixed, a wrong cell type or an extra cell in an island, a register reset on the low
net, an output driving a tie net, a tie net loading a cell outside its island, a dont-touch register, a register
clock on the other domain's tree or behind a clock gate, a spare named in the chain report, and a revision cell out
of its row were each planted by hand once and each gave its own ``FAIL`` line.

The revision bits have their own planted fault. ``make revision-fault-netlist`` copies a gate netlist with version
bit 0 moved from ``lo_0`` to ``hi_0`` (version 3h). On the synthesized netlist of release 2.0 the boundary-scan run
(``make netlist-bench NETLIST_RUNS=jtag``) failed with ``ERROR ... tb: IDCODE 34b55ffd`` and ``BENCH FAIL: 2 errors
in test jtag``, and the BSDL run (``make bsdl-check``) with ``IDCODE bit 28 is 1, expected 0`` and ``BSDL CHECK FAIL:
2 errors``, where both passed on the netlist as written. Sign-off runs both on the routed netlist as the faults
``revision_bit_jtag`` and ``revision_bit_bsdl``.

Not checked: dont-touch on the spare gates and tie nets (the check holds their masters, places and connections
instead), and that a revision cell's loads are the IDCODE capture logic, which the boundary-scan runs cover. The
island mix and cell order stand in ``flow/spare_mix.tcl``, which the floorplan script and the check both read, so the
check holds each island to that file and cannot see a wrong mix in it. Moving the mix there left the floorplan as it
was: ``make floorplan`` on a clone, synthesis included, gave a ``2_1_floorplan.odb`` and a ``spare_islands.txt``
whose sha256 equal those of the ``closure_2_0`` build, and the check printed the same lines on a copy of that
build's routed database.

Release 2.1: GDS geometry and mask changes
------------------------------------------

A metal-only fix must leave every mask below Metal1 and from Via4 up exactly as release 2.0 was made. The GDS file
itself carries timestamps, so ``scripts/gds_layers.py`` reduces it to one line for each layer and datatype of the
flattened top cell: the kit's layer name, a sha256 and the number of shapes. Every shape is written in top-cell
coordinates (a polygon in KLayout's normalized form, a text with its string, place and size), and the lines of a
layer are sorted before they are hashed. Shape order, cell names, hierarchy and timestamps therefore do not count.
Shapes are not merged, because a merge of the 17 million contacts alone took a minute, so a shape laid exactly over
an equal one still changes the count.

``make gds-record`` wrote ``eco/release_2_0_gds.sha256`` from ``7_eco.gds`` of the ``closure_2_0`` build: 56 layers
and datatypes, 71,993,731 shapes. ``make gds-base-check`` holds a rebuilt release 2.0 to that record, and
``make mask-changes`` compares the fix's ``build/eco/8_eco.gds`` with it and writes ``build/eco/mask_changes.txt``
(these targets and the record stay in ``c414d54`` and left main with release 2.1's other stages).
The list fails when a layer outside Metal1 to Metal4 and Via1 to Via3 differs, in any datatype and fill included,
and also when no layer differs at all. The record was made with ``FLOW_DIR`` on the ``closure_2_0`` build and make's
``-o`` on that build's ``7_eco.gds``, because the GDS rule reaches back through the whole flow and would run it again
there for any newer script::

    /var/cache/kourou-udc/closure_2_0/flow/7_eco.gds: 56 layers, 71993731 shapes, 65 s with 4 processes
    wrote eco/release_2_0_gds.sha256: 56 layers

A run takes 64 to 75 s with four processes on four cores, of which reading the file takes 2 s and the contact layer
(17.3 million shapes) about 60 s in one process. Each process peaks at about 3.5 GB.

The record is stable. Three records of the same file gave the same lines, and ``compare`` passed on a byte copy and
on a copy that KLayout wrote again with every cell renamed, the 55,159 arrays of ``fill_metal2_narrow`` flattened into
382,199 shapes of the top cell, and the top cell's Metal2 shapes put back in reverse order::

    build/gds_layers/rewritten.gds: 56 layers, 71993731 shapes, 70 s with 4 processes
    GDS LAYERS PASS: 56 layers equal to eco/release_2_0_gds.sha256

Planted inputs, each a copy of release 2.0's ``7_eco.gds`` made by ``make mask-fault`` (a 1 um square on
``MASK_FAULT_LAYER`` at ``MASK_FAULT_PLACE``, which must be free of that layer) or by hand:

========================  ====================================  ==================================================
run                       input                                 result
========================  ====================================  ==================================================
own_mask_activ            a square on Activ (1/0) at (700,      ``1/0 Activ.drawing 5574733 5574734 no``, ``MASK
                          700), the default of ``make           CHANGES FAIL: 1 of 1 changed layers lie outside
                          mask-fault``                          Metal1 to Metal4 and Via1 to Via3``, exit 2 from
                                                                make; the comparison printed ``GDS LAYERS FAIL: 1
                                                                of 56 recorded layers differ, are missing or
                                                                extra``
own_mask_gatpoly          a square on GatPoly (5/0) at          ``5/0 GatPoly.drawing 4342520 4342521 no``,
                          (1000.5, 1001.5)                      ``MASK CHANGES FAIL``
own_mask_unchanged        release 2.0's GDS as it is            ``MASK CHANGES FAIL: no layer differs from release
                                                                2.0``, while ``make gds-base-check`` passed on it
own_mask_metal2           a square on Metal2 (10/0) at          ``10/0 Metal2.drawing 4353486 4353487 yes``,
                          (1000.5, 1001.5)                      ``MASK CHANGES PASS: 1 layers changed``
own_gds_extra_missing     EdgeSeal.boundary (39/4) emptied      ``missing 39/4`` and ``extra 235/5``, ``GDS LAYERS
                          and a square on 235/5, which          FAIL: 2 of 56``, ``MASK CHANGES FAIL: 2 of 2``
                          release 2.0 lacks
own_mask_fault_occupied   a square on Metal2 at (1300, 1300),   ``make mask-fault`` stopped with ``10/0 already
                          where Metal2 already lies             has a shape at (1300.0, 1300.0)``
========================  ====================================  ==================================================

Not checked: the fix's own GDS did not exist yet, so the list has not run on release 2.1. Because shapes are not
merged, a layer that a changed tool writes with other shapes but the same area fails too. Labels and pin shapes count
as layers, so a changed label on a layer above Metal4 also fails the list.

Release 2.1: used spare cells
-----------------------------

A metal fix connects some spare cells, so ``make check-islands`` takes the list of the cells that it uses in
``ISLAND_USED``. A used cell must keep its master and place and carry exactly the listed connections, and every other
spare cell is held as before, tied and unused. The list has one line a cell, with tab-separated fields, and lines
starting with ``#`` are skipped:

=====================================  ========================================================================
field                                  example
=====================================  ========================================================================
island                                 ``spare_02``
cell                                   ``spare_02_mux2``
master                                 ``sg13g2_mux2_1``
``PIN=NET`` for every signal pin,      ``A0=u_core.u_emmc.u_cmd.response\[2\]``, ``A1=spare_02_low``,
``-`` for an open pin                  ``S=u_core.u_emmc.u_cmd.response\[1\]``, ``X=spare_02_mux2_out``
=====================================  ========================================================================

Net names are written as the database holds them, with their backslashes. The example is
``tests/cases/island_used_mux2.tsv``. ``make island-fault ISLAND_FAULT=used`` wires island 02's multiplexer that way
in a copy of a database (select and ``A0`` on two response bits of the eMMC host's command unit, the output on a
net of its own, ``A1`` left on its tie), and ``ISLAND_FAULT=wired`` also puts ``spare_02_nand2_0`` input A on a
response bit. The runs below read copies of ``7_eco.odb`` of the ``closure_2_0`` build, and each takes about a
second:

==================  =====================================  =============================================================
database            list                                   result
==================  =====================================  =============================================================
release 2.0         none                                   ``spare islands and revision pairs met``, as before
used                ``island_used_mux2.tsv``               ``used spare cells listed: 1``, met
used                none, or only a comment                ``FAIL spare_02_mux2 A0 is on
                                                           u_core.u_emmc.u_cmd.response\[2\], not spare_02_low`` and
                                                           the same for S
wired               ``island_used_mux2.tsv``               ``FAIL spare_02_nand2_0 A is on
                                                           u_core.u_emmc.u_cmd.response\[2\], not spare_02_low``
release 2.0         ``island_used_mux2.tsv``               three failures, for example ``FAIL spare_02_mux2 X is on -,
                                                           not on spare_02_mux2_out as listed``
used                S given as response bit 0              ``FAIL spare_02_mux2 S is on
                                                           u_core.u_emmc.u_cmd.response\[1\], not on
                                                           u_core.u_emmc.u_cmd.response\[0\] as listed``
used                master given as ``sg13g2_mux4_1``      ``FAIL spare_02_mux2 is listed as sg13g2_mux4_1, not
                                                           sg13g2_mux2_1``
used                a second line for ``spare_02_mux4``    ``FAIL spare_02_mux4 is listed as used, but is no spare cell
                                                           of the island mix``
used                fields split by spaces                 ``FAIL ...: not a used spare cell: ...``, then the two
                                                           failures of the unlisted multiplexer
used                a file that does not exist             ``FAIL no list of used spare cells ...``
==================  =====================================  =============================================================

Every failing run ended with ``Error: ... island or revision targets missed`` and exit 2 from make (exit 1 for the
missing file, run without make, because make itself stops on a missing prerequisite).

Not checked: no used spare register was planted, so a used register's clock is held only to the list and not traced
back to its tree. The check does not ask whether a used gate's unused inputs sit on the tie of their non-controlling
value, only that they match the list. The revision pairs are still held to version 2h, so the check fails on
release 2.1's layout, which reads 3h, until the version it expects follows the release.
