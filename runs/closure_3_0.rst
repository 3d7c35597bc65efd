Whole run of release 3.0
========================

Run ``closure_3_0`` is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean clone of ``d532a86`` with ``build/``
empty: synthesis, the floorplan, scan, placement, the clock trees, routing, the timing ECO on sign-off's parasitics,
fill and seal ring, the project's own checks, the whole sign-off run of ``kourou_udc_125``, then current density and
power integrity.

The first two tries stopped in the project's own checks, before the sign-off command ran. The clock check found
0.72 ns and then 0.70 ns of skew over the core clock's sinks, from the flow's moves for the SRAM reads, and the flow
was changed (``runs/freeze_3_0.rst``). On ``d532a86`` the flow ran through, and the scan shift simulation failed seven
chains by one bit: a group of falling-edge flops at a chain head shifts one clock fewer than its flops, and the
testbench changed the scan inputs at the falling edge, where they raced the head flops. The chain lengths and the
testbench were corrected (``f9e98ab``, ``4ba21dd``), the clone was brought to ``4ba21dd``, which changes nothing that
the flow reads, and ``make signoff`` was run again on the same build. It went on from the scan check.

The run ended::

    SIGNOFF FAIL kourou_udc_125 (not signed off): 24 passed; failed: crossings, clocks; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, rebuilt, levels, record


Own checks
----------

=====================================  ===========================================================================
check                                  result
=====================================  ===========================================================================
clock insertion and skew               2.246 ns of insertion (limit 3.5), 0.505 ns of skew (limit 0.6)
clock trunk                            four nets from the pad to the root at twice the least width
scan shift through every chain         SCAN PASS, eight chains of 1,094 to 1,097 shift clocks
four-state reset, RTL and netlist      X CHECK PASS on both
memory BIST on the routed netlist      BENCH PASS, all eleven SRAMs
boundary scan on the routed netlist    BENCH PASS, IDCODE 44B55FFDh; BSDL CHECK PASS
pinout                                 PINOUT PASS
utilization                            50.81% of the 1,880 um core (limit 52.0%)
signal layers                          SIGNAL LAYERS PASS, nothing above Metal5 but the bond pads
spare islands and revision pairs       30 islands, farthest cell 292.9 um from one (limit 300 um)
current density at 1.25 times          CURRENT DENSITY PASS, worst Metal1 segment at 32.4% of the limit, SRAM
                                       segments (estimates) at 3.1% at most
=====================================  ===========================================================================

Sign-off's checks
-----------------

Setup has +0.158 ns in the functional, BIST and TAP modes at the slow corner and +1.068 ns in shift; hold has
+0.068 ns at the fast corner. The chip's workload power at the slow corner is 43.6 mW (21.4 mW in the pads, 6.6 mW in
the clock trees), and the static drop at 1.25 times that power is 0.216% on VDD and 0.159% on VSS against 2%. Slack,
electrical, corners, DRC with density (0 violations), LVS (26 of 26), the grid, IR, routing, antennas, equivalence, the
register-paired RTL check, the goals (31 bulk packets per microframe, a 6,760,000 um2 die) and all 16 faults passed.
The excerpt of the report is ``runs/closure_3_0_signoff.txt``.

The two failed checks were the sign-off configuration's, not the layout's. The crossings check found 51 crossings in
the functional and BIST modes with no entry: the eMMC captures on the returned clock into the core clock, and the
host's own drive returned by the pads into the captures. The clocks check found the falling-edge launch registers
1.6 to 1.8 ns from the core clock's mean and the capture registers in shift mode up to 3.3 ns from it, because they
are clocked half a period later or through the capture multiplexer. Both go under the configuration's
``[[crossing]]`` and ``[[timing.offset]]`` entries with their reasons (``a837224``), and ``signoff run --only
crossings,clocks`` on the same build (run ``closure_3_0_fix``) then passed both: crossings 23 of 23, clocks 29 of 29.
The whole run was not repeated with the corrected configuration.

The resets run, coverage, mutants and the netlist runs of resets are open on the frozen testbench's race, as
``signoff/pending`` says.

Hand-off views
--------------

``make -k views`` on the same build wrote and read back the GDS (GDS CHECK PASS), the LEF abstract (LEF CHECK PASS),
the netlist and the SPEF at three corners (SPEF CHECK PASS each), and the constraints of every mode. The Liberty
models were not written: the router's timing-model command stopped with an internal error (``no entry found for
key``) after warning that the returned clock's pin has no way from its master, at the first corner.
