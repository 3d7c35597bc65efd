Bounds for the 125 MHz speed grade
==================================

Release 2.1's constraints wrote thirteen ``set_max_delay`` bounds as a port budget plus one functional core period:
20.695 ns on the boundary register's sample of the scan inputs, 22.695 and 23.695 ns on the UTMI side, 25 ns on the
eMMC sample, 38.695 ns in the TAP mode and 8.695 ns on every crossing and asynchronous input. At 8.000 ns the shift
sample of ``utmi_data[4]``, which had +0.618 ns behind 3.7 ns of hold delay, would miss by 0.077 ns. We now write
each bound from what its paths must meet. Only crossings whose own logic counts core cycles still follow the core
clock, and they read the period of the mode's own ``core_clk`` (8.695 ns, 8.0 ns at 125 MHz, 40 ns in scan mode)
rather than ``core_period``, which scan mode does not set.

The boundary register captures on the rising TCK edge. In the TAP mode a pin settles within the 30 ns JTAG budget,
so a capture cell has 70 ns of the 100 ns period, and the TAP mode already times every pad that way. A SAMPLE while
the chip runs is asynchronous and needs no more than that, and with SCAN_MODE loaded the boundary register is not
selected at all. Every sample bound is therefore 70 ns after the port's own input delay. The Gray pointers, the
flush handshake and the MBIST control and status registers are the places where the core period is real.

Bounds
------

Old and new bounds in ns. "T" is the mode's core period. Every bound that got looser is marked with the amount.

============  ====================================  ======  ================  ==========================================
constraints   paths                                 old     new               what they must meet
============  ====================================  ======  ================  ==========================================
shift         scan-mode pads to the boundary        20.695  82.0 (+61.305)    70 ns after the 12 ns input delay. No
              register, TRST to the TAP                                       sample is taken under SCAN_MODE
utmi          UTMI inputs to ``core_clk``           22.695  33.333 (+10.638)  one PHY period, 14 ns input delay
              (line-state synchronizers,                                      included, as a ``utmi_clk`` register
              chain-head scan inputs)                                         behind the pad
utmi          ``core_clk`` to ``utmi_suspend_n``,   23.695  33.333 (+9.638)   one PHY period, 15 ns output delay
              ``utmi_reset``                                                  included, as any UTMI output
utmi          UTMI inputs to the boundary register  22.695  84.0 (+61.305)    70 ns after the 14 ns input delay
emmc          eMMC inputs to the boundary register  25.0    86.0 (+61.0)      70 ns after the 7 ns input delay and the
                                                                              forwarded clock's 8.4 ns lag
tap           TAP-mode pins to ``core_clk`` and     38.695  100.0 (+61.305)   one TCK period, 30 ns input delay
              ``utmi_clk`` registers                                          included. Nothing they take is used
asynchronous  ``core_rst_n``, ``jtag_trst_n``,      8.695   70.0 (+61.305)    TRST released at the TAP within 70 ns.
              ``strap_*`` (func, mbist)                                       Resets pass synchronizers, straps are
                                                                              static
crossings     ``core_clk`` to ``utmi_clk``          8.695   T                 Gray pointers from ``core_clk`` step every
                                                                              core cycle
crossings     ``utmi_clk`` to ``core_clk``          8.695   T                 flush acknowledge and need levels, counted
                                                                              in core cycles
crossings     ``core_clk`` to ``jtag_tck``          8.695   70.0 (+61.305)    samples of core outputs and of the
                                                                              ``core_clk`` pin
crossings     MBIST ``done``, ``running``,          8.695   2T (+8.695)       fail flags are final two core cycles
              ``fail`` to ``jtag_tck`` (new,                                  before ``done`` rises
              ``-through``)
crossings     ``jtag_tck`` to ``core_clk``          8.695   T                 MBIST_CONTROL mask within a core cycle of
                                                                              the start, which is taken a cycle late
crossings     ``utmi_clk`` to ``jtag_tck``          8.695   70.0 (+61.305)    samples of PHY outputs and of the
                                                                              ``utmi_clk`` pin
crossings     ``jtag_tck`` to ``utmi_clk``          8.695   33.333 (+24.638)  no register path. A level would get one
                                                                              PHY period
============  ====================================  ======  ================  ==========================================

At 8.0 ns the bounds that follow T tighten by 0.695 ns and the MBIST status bound by 1.39 ns. The eMMC multicycles
(setup 2, hold 1) count core cycles, not nanoseconds, and stay as they are.

Results
-------

``bounds_3_0a`` is ``make detail`` at 8.695 ns from commit 1226b35, then ``make constraints``. ``bounds_3_0b`` is
``make SPEED=125 -o build/flow_125/3_5_place.odb constraints`` at 1226b35 on an 8.0 ns placement built from the
sources before these changes. The "old" columns read the constraints of b6195e8 on the same two placements. Every
mode ended ``constraints complete`` with both sets, so every name in them matches an object and no endpoint is
untimed. Worst setup slack in ns, on placement wires with ideal clocks:

=====  ===========  =========================  ===========  =========================
mode   8.695 old    8.695 new, bounds_3_0a     8.0 old      8.0 new, bounds_3_0b
=====  ===========  =========================  ===========  =========================
func   -4.664       -4.506                     -5.583       -5.583
shift  -4.664       +14.828                    -4.326       +13.818
mbist  -4.664       -4.506                     -5.583       -5.583
tap    -4.664       +0.638                     -4.326       -0.042
=====  ===========  =========================  ===========  =========================

With the old bounds the worst path at 8.695 ns in every mode, and at 8.0 ns in shift and tap, was the boundary
register's sample of the ``core_clk`` pin, held to the crossing bound::

    core_clk -> u_core.u_bsr.shift_stage[101]/D   required 8.447   arrival 13.111   slack -4.664   (8.695, old)
    core_clk -> u_core.u_bsr.shift_stage[101]/D   required 69.752  arrival 13.111   slack +56.641  (8.695, new)

What is left is not a bound. In func and mbist it is the eMMC outputs against the forwarded clock, which is ideal
before the tree (``emmc_dat[3]``, -4.506 ns; ``emmc_cmd``, -5.583 ns at 8.0 ns). At 8.0 ns the TAP mode's -0.042 ns
is the core reset's recovery at ``u_core.u_task.u_issue.context_read``. The tightest bounded paths are now::

    u_cdc.u_tx_fifo.g_row[23].row_data[2] -> u_cdc.u_tx_fifo.read_binary[5]   T      +2.884 (8.695)
    u_cdc.u_tx_fifo.g_row[22].row_data[0] -> u_cdc.u_tx_fifo.read_binary[2]   T      +1.191 (8.0)
    utmi_linestate[0] -> u_linemon.g_line_sync[0].u_line_sync.stage1          33.333 +15.245 (8.695)

The boundary register's samples of the UTMI data pads have about 65 ns of slack in the shift, func and TAP modes,
so the hold delay on those pads no longer counts against a bound that follows the core clock. Their TAP-mode hold
still needs it.

Run ``bounds_3_0c`` repeated the check at 8.0 ns on a placement made with these bounds, the placed database of the
survey run ``speed_3_0`` (``make SPEED=125 -o build/flow_125/3_5_place.odb constraints`` at ``c531e8a``). Every mode
again ended ``constraints complete``, with worst setup slack -5.010 ns in func and mbist (the eMMC outputs against the
ideal forwarded clock), +14.712 ns in shift and +0.134 ns in tap.

Sign-off's early check on the 8.695 ns placement (``make -o build/flow/3_5_place.odb early``) passed lock, sdc,
constrained and exceptions in every mode::

    SIGNOFF PARTIAL kourou_udc (not signed off): 4 passed; not applicable: placement; not run: design, bench, ...

Its figures line reads ``timed_endpoints=1.0552e+05 exceptions=38 excepted_endpoints=3626 max_delays_ns=601.42
multicycles=3``.

Side effects and what was not checked
-------------------------------------

The looser strap bound let the placement of ``bounds_3_0a`` lengthen the straps' paths into the descriptor logic.
``strap_bot_only`` to ``u_core.u_usb.u_ep0.state[0]`` is 9.447 ns there, which the old 8.695 ns bound would fail by
1.375 ns. The straps are constant while the chip runs, so nothing samples that path in time.

Not checked here:

- The clock tree, routing and sign-off timing. The ``core_clk`` pin's sample and the eMMC sample's 8.4 ns lag are
  figures with ideal clocks, and the lag is release 2.1's.
- Sign-off's early check at 8.0 ns, since the speed grade has no sign-off configuration yet.
- The flush handshake's 12-cycle wait at 8.0 ns. It is 96 ns against two PHY periods of 66.7 ns (104 ns at
  8.695 ns), and the one-core-period bound on its levels assumes that margin. The RTL's derivation of it was not
  repeated.
