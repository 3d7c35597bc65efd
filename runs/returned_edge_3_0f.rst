The returned eMMC clock at the pad's real edge
==============================================

Release 3.0 as signed off in ``closure_3_0e`` timed the eMMC captures from an ideal edge of the returned clock at the
``emmc_clk`` pad's pin. The constraints now give that clock the edge with which the pad drives the pin, sign-off
times every capture from it, the timing ECO repairs their hold at it, and the layout was signed off again in the whole
run ``closure_3_0f``.

Cause
-----

``emmc_clk_return`` is a generated clock on the pad's pin (``u_pads.u_pad_e09_emmc_clk/pad``), because the timer
follows no clock out through a pad and back in at the same pin. A clock that starts at a pin gets an ideal edge
there, so the pad's input buffer (``pad`` to ``p2c`` of ``sg13g2_IOPadInOut16mA``) was timed at a step. The pad
drives the pin into the board's 8 pF with a slow edge, and the buffer's delay grows with it, most of all on the
falling edge, which clocks the eight falling-edge captures (``falling_capture_dat``).

The pad's slew at its pin, 10% to 90% as the pad's Liberty measures it, on the extraction of ``closure_3_0e``
(run ``returned_clock_3_0f_before``):

======================  ============  ============  ====================================================
corner                  rise (ns)     fall (ns)     ``p2c`` falling delay, step edge and real edge (ns)
======================  ============  ============  ====================================================
slow, 1.08 V, 125 C     3.185         3.011         0.68 at 0.12 ns (the table's first edge), 2.229 at 3.011
typical, 1.2 V, 25 C    2.080         1.924
fast, 1.32 V, -40 C     1.473         1.373         0.244 at 0, 0.982 at 1.373
======================  ============  ============  ====================================================

The slews at the chip's port, which the earlier returned-clock report printed (2.26 ns slow and 1.03 ns fast,
falling), are the same edges measured 20% to 80% in the standard cells' thresholds, since a port has no library of
its own. Read in the pad's 10% to 90% table they gave an estimate of the buffer's extra delay that was too low, and
the estimated shortfall of hold (0.04 and 0.08 ns) was far smaller than the timed one below.

Mend
----

- ``constraints/returned_edge.sdc``, sourced by the func and mbist modes after the board load, gives
  ``emmc_clk_return`` a transition, rising and falling, for each pad Liberty: the pad's slew at its pin rounded up to
  0.01 ns (3.19 and 3.02 ns slow, 2.08 and 1.93 typical, 1.48 and 1.38 fast). It does so only once the tree is built
  (``::clock_tree_built``), with one pad Liberty loaded, which is how sign-off reads the constraints. There the clocks
  are propagated and the timer takes the transition as the edge at the clock's own pin. Before the tree an ideal
  clock's transition would stand for the edge at the registers, so none is given there. Synthesis wrote the same
  netlist as before, byte for byte.
- The layout steps' timer takes no transition from a propagated clock. ``flow/returned_edge.tcl`` therefore sets the
  same slews on the pin itself (``set_assigned_transition``), scene by scene, in the timing ECO, and in the one-corner
  session that writes the Liberty models, whose return latency now starts from that edge.
- ``make returned-clock`` (``scripts/returned_clock.tcl``) measures the pad's slew at its pin at each corner and
  fails when the table is below it or more than 0.01 ns above it. It then times every capture on the returned clock
  at that edge, falling and rising apart, and fails on any hold or setup slack below 0. ``make signoff`` runs it after
  the sign-off command, on sign-off's extraction.
- The bound on the transfer into ``core_clk`` (``constraints/emmc.sdc``) was counted again from the real edge: the
  return path to the falling captures is 3.75 ns at the slow corner (run ``returned_clock_3_0f_eco``), against the
  3.5 ns of pad, multiplexer, inverter and tree that the bound's comment had counted. That leaves 6.4 ns, and the
  bound stays at 6 ns.

Two other ways were tried on the layout of ``closure_3_0e`` and dropped:

- The transition read in the constraints from the timer itself (the pin's slew property). At the slow and fast
  corners that query left the delays of every later level at zero in the same session, hold times included, so the
  timing read afterwards was wrong.
- The timer following the clock from the pad's own output back in through its input buffer
  (``sta_internal_bidirect_instance_paths_enabled``). It gave the buffer the real edge, but it also opened a path from
  every bidirectional pad's output back in through its input. In the ECO the DAT output enable then reached the DAT
  captures with -13.9 ns of setup at the slow corner, and the PHY's transmit data reached the scan inputs of the
  eMMC launch registers through the UTMI data pads (-5.8 ns), none of which is a transfer of the design.

Before and after
----------------

======================================  ========================  ==========  ==========  ==========
check                                   run                       slow (ns)   typ (ns)    fast (ns)
======================================  ========================  ==========  ==========  ==========
sign-off hold, ``closure_3_0e`` layout  ``slack_3_0e_edge``       -0.601      -0.447      -0.327
own check, falling-capture hold, same   ``returned_clock_3_0f_``  -0.590      -0.441      -0.324
                                        ``before``
own check, falling-capture hold, ECO    ``returned_clock_3_0f_``  +1.919      +1.087      +0.669
of that layout with the edge            ``eco``
own check, rising-capture setup, same   ``returned_clock_3_0f_``  +0.499      +2.590      +3.819
                                        ``eco``
======================================  ========================  ==========  ==========  ==========

With the new constraints, sign-off's slack check failed on the layout of ``closure_3_0e`` in both modes that have the
returned clock (``hold/func`` and ``hold/mbist`` at every corner, 7 or 8 endpoints, all ``falling_capture_dat``), with
setup still met at +0.225 ns. On that layout's ECO with the edge (run ``eco_edge_probe``, checked as
``slack_3_0f_eco``), the parasitics, slack, clocks, electrical, sdc, constrained and exceptions checks passed, 7 of 7
(setup +0.225 ns, hold +0.058 ns). The ECO inserted 291 hold buffers against 253 before. Its repair delays the DAT
inputs ahead of the point where the rising and falling captures of a bit part, so the falling captures' hold ends well
above what they need. The rising captures' setup at the slow corner falls from +2.492 to +0.499 ns.

The returned-clock check was seen to fail on two bad inputs: the layout of ``closure_3_0e`` above (``RETURNED CLOCK
MISS`` at each corner, exit 1 from make), and a copy of the constraints whose fast falling edge was 1.03 ns
(``the constraints' fall edge 1.03 ns is not the pad's 1.373 ns rounded up``).

The whole run
-------------

``closure_3_0f``: ``make signoff SIGNOFF_ARGS="--record -j 14"`` in a clean clone of ``949e680`` with an empty build
gave ``SIGNOFF PASS kourou_udc_125: 30 passed`` (record ``039f14d``), and the current-density, power-integrity and
returned-clock checks after it passed. Synthesis, the placement and the routed ``6_final`` were byte-identical to
those of ``closure_3_0e``, and ``7_eco.def`` to that of ``eco_edge_probe``, so the layout differs from the one signed
off before by the timing ECO alone. The returned-clock check on it (run ``returned_clock_3_0f``):

======================  ==========  ==========  ==========
check                   slow (ns)   typ (ns)    fast (ns)
======================  ==========  ==========  ==========
falling-capture hold    +1.919      +1.087      +0.669
falling-capture setup   +1.266      +3.115      +4.203
rising-capture hold     +0.384      +0.228      +0.128
rising-capture setup    +0.499      +2.590      +3.819
return path, falling    3.747       2.380       1.598
return path, rising     1.536       0.953       0.612
======================  ==========  ==========  ==========

The return paths run from the pin's edge to the latest capture register's clock pin. The hold of the rising-edge
captures is that of their scan inputs, whose functional data paths have more. The other figures are in the README and
``runs/runs.csv``, the excerpt in ``runs/closure_3_0f_signoff.txt``. The hand-off views were written and read back
from the layout of ``eco_edge_probe`` with the extraction of ``slack_3_0f_eco`` (run ``views_3_0f``). The
comparison of the Liberty models with sign-off's timing, port by port, was not made again.
