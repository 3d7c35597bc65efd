Testbench at the core clock period of its run
=============================================

The testbench runs at the core clock period that ``+period_ns`` gives it (sign-off adds ``+period_ns=8.695``, the first
clock of ``design.json``). Until now the bench still expected some values of the 115 MHz chip as literals, so a run
at 8.000 ns would have held the faster chip to 288 core periods of identification clock (434 kHz) and to a lost-ACK
timeout of 460 us. Every such value now comes from the period by the rules of *kourou-udc interface*, section Core
clock rate, and each rule is written once, in ``tb/udc_tb_pkg.sv``. The RTL stays at 8.695 ns, so a run at 8.000 ns
must fail.

What was searched
-----------------

We read all eight bench files (``kourou_udc_tb.sv``, ``udc_tb_pkg.sv``, ``udc_ref_model.sv``, ``utmi_phy.sv``,
``usb_host.sv``, ``jtag_driver.sv``, ``emmc_monitor.sv`` and ``emmc_device.sv``) for 8.695, 115, 28.75, 399, 288 and
E09Ch, for every delay, time-out, watchdog and tolerance, and for every count of core cycles. These are the values
that depend on the core clock's rate:

==========================  =======================  =================================  ==========  ==========
place                       old literal              rule or fixed count                8.695 ns    8.000 ns
==========================  =======================  =================================  ==========  ==========
top level, eMMC monitor     period default 8.695,    ``core_period_ns()``, one default  8.695 ns    8.000 ns
                            read in two places
``check_identification``    ``core_period * 288.0``  smallest even N with f / N at      288,        314,
                                                     most 400 kHz, times the period     2,504.2 ns  2,512.0 ns
``check_identification``    ``core_period * 4.0``    transfer clock, 4 core cycles      34.78 ns    32.00 ns
``test_enum`` (two places)  ``16'he09c``             500 f                              E09Ch       F424h
monitor's ``late_change``   ``core_period - 0.01``   at least 1 core cycle, less 10 ps  8.685 ns    7.990 ns
``test_mbist``, least time  100 us                   3/4 of 3 groups of 5,120 cycles    100.2 us    92.2 us
                                                     (11,520 cycles)
monitor's clock class       1,000 ns (two places)    above 1 us is the identification   1,000 ns    1,000 ns
                                                     clock (at most 400 kHz, while
                                                     f / 4 is above 1 MHz)
``test_longread``, 03h      ``16'd4000``             kept, 4,000 core cycles            34.8 us     32.0 us
                                                     (stimulus)
comment, two error texts    399 kHz, 28.75 MHz       named as the identification and    --          --
                                                     transfer clocks
==========================  =======================  =================================  ==========  ==========

Two groups of memory BIST take 10,240 cycles, so the least time of three still tells three groups from two. The
least time of 100 us becomes 100.2 us at 8.695 ns, slightly tighter. The section Core clock rate now also names the
eMMC outputs' lead of at least one core cycle, and ties the eMMC section's 144 cycles and 399 kHz to N / 2 and f / N.

The rest does not depend on the core period and was left as it is: the 1% tolerance on the clock period, the 500 ns
open-drain rise, the eMMC device model's own times (7 ns output, 150 ns pull-up, 1 us plus 250 ns per task ID to
ready, 400 ns busy, 26 MHz without HS_TIMING), the PHY's 3 ns outputs, its clock and its 1.5 us restart, and the host's
times on ``utmi_clk``. The bench's own watchdogs and time-outs (1 to 14 ms a run plus 4 ms a failed identification,
``uas_run`` limits of 1 to 6 ms, 4 ms for an identification, 400 us for memory BIST, 40 us for the CMD44 gate) stay in
time. At 8.000 ns all core-clock work gets faster, and only the identification clock slows, by 0.3% against an
identification of about 2.9 ms.

Results
-------

``bench_3_0a`` is sign-off at 8.695 ns on ``1e15a6f``, with four cores:

.. code-block:: text

   signoff run signoff/kourou_udc.toml -j 4 --only design,bench --out build/so_bench
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 73 s
   signoff run signoff/kourou_udc.toml -j 4 --only bench,mutants,coverage --out build/so_mut
   PASS  bench        17 of 17 items passed, 207 s
   PASS  coverage     3 of 3 items passed, 264 s
   PASS  mutants      2 of 2 items passed, 1679 s

==============================  ======================  ======================
figure                          ``release_2_1``         ``bench_3_0a``
==============================  ======================  ======================
mutants caught, all             29 of 30                29 of 30
mutants caught, control logic   19 of 20                19 of 20
survivors                       23, 95                  23, 95
lines covered                   95.7%                   95.7% (3,475 of 3,631)
branches covered                92.7%                   92.7% (1,555 of 1,678)
==============================  ======================  ======================

``period_8_0`` is ``make bench-period PERIOD_NS=8.0`` on the same sources, the simulator's twelve runs on the RTL
built for 8.695 ns. All twelve fail, each on the identification clock (288 core periods where the rule gives 314),
and ``enum``, the only run that reads register 03h, also on the timeout's reset value:

.. code-block:: text

   workload  ERROR 4236931.0 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
   enum      ERROR 4128946.8 ns tb: lost-ACK timeout e09c after reset, expected f424
             ERROR 4174346.2 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
             ERROR 7143517.4 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
   bot       ERROR 4976116.0 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
   uas       ERROR 7478848.0 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
   errors    ERROR 2699431.0 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
             ERROR 6944225.8 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
   resets    ERROR 10802238.6 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
   suspend   ERROR 8962529.4 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
   jtag      ERROR 3248773.0 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
   mbist     ERROR 2924732.1 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
             ERROR 5630680.2 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
   longread  ERROR 8695629.5 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
   cmdq16    ERROR 2706164.9 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
             ERROR 5669918.5 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0
   emmcerr   ERROR 5080348.2 ns tb: identification command 0 (CMD0) at a clock period of 2304.0 ns, expected 2512.0

No other error came in these runs. The same target at ``PERIOD_NS=8.695`` passed all twelve runs, in about 3 minutes
for each set. The memory BIST took 144 us at 8.695 ns and 132 us at 8.000 ns against least times of 100.2 and 92.2 us.
The new least time was also seen to fail: with the third group's mask bit tied low in a copy of ``rtl/bist_ctrl.sv``,
``mbist`` failed with ``memory BIST of three groups done after 96 us`` at 8.695 ns and ``after 84 us`` at 8.000 ns.

Open points
-----------

- ``uas_bank_collision`` waits 12 us after the eighth read block and 16 PHY clocks after a CMD13, to place a
  data-in fetch within a few core cycles of the write's first fetch from the same bank. Those waits were set at
  8.695 ns and follow no rule, and no check shows whether the fetches met. Whether the collision still happens on
  the speed grade's RTL is unchecked.
- The mutant and coverage run took 28 minutes on four cores, 1,679 s of them in the mutants.
