Power over the workload window, with counted SRAM power
=======================================================

Sign-off's power check on run ``routed_eco`` gave the eleven SRAMs 18 uW in the workload, about their leakage alone,
where 63 sectors a millisecond written once and read once at 29 to 37 pJ an access come to about 0.5 mW. Two runs
followed on the same routed chip (``7_eco``, RTL ``0336659``):

* ``power_window``: ``signoff run signoff/kourou_udc.toml --only power,ir -j 3 --record`` with the workload window and
  ``macro_mw`` in the configuration's ``[power]`` table (commit ``1a3683e``), in ``build/power_signoff``
* ``power_integrity``: ``make power-integrity SIGNOFF_OUT=build/power_signoff`` on that output, in
  ``build/power_integrity``

Cause
-----

The SRAM Liberty gives the clock pin's energy by ``A_MEN``, ``A_WEN`` and ``A_REN`` together. The power analysis takes
the duty of such a condition as the product of the pins' own duties, which is right only for independent pins. We
showed this on one 512x32 macro in the power analysis alone, with each enable's duty set by hand. Over the macro with
every enable low, ``A_MEN`` at 0.006 and ``A_WEN`` and ``A_REN`` at 0.003 (bank 0's duties in ``routed_eco``) added
0.47 uW, while ``A_MEN`` and ``A_WEN`` held high added 4.03 mW, which is 35.05 pJ a cycle at 115 MHz. The access
energy is counted in full for a held state and at the product of the duties for a real workload, where ``A_WEN`` and
``A_REN`` are asserted only with ``A_MEN``.

The check also took its activity over the whole run, 4,446,664 ns, because the configuration named no window. The
bench's window of sustained traffic is the last 1,000,000 ns of it, and the SRAMs' accesses in it come 2.7 times as
often as over the whole run (bank 1: 1,152 writes in the window, 1,920 in the whole run). This was the larger error
for the chip as a whole, because the pads and the logic are also far busier in the window.

Fix
---

The configuration now names the window (``from_ns = "workload_start_ns"``, ``to_ns = "workload_end_ns"``), and adds the
busiest SRAM's counted access power to every SRAM of its kind (0.080 mW to each 512x32, 0.006 mW to each 64x64).
``make power-integrity`` counts each SRAM's reads and writes from sign-off's windowed activity, prices them with the
slow corner Liberty, replaces the SRAM rows of sign-off's instance power, solves the grid as sign-off does and runs the
current-density check on the result. It fails if a ``macro_mw`` falls below the count.

Before the configuration was changed, the counts were taken from a rerun of the ``routed_eco`` workload binary with the
window given. They equal the counts in ``power_window`` to the access (bank 1 ``A_WEN``: 0.0100178 of 114,995.5 cycles,
1,152 writes).

From sign-off's log of ``power_window``::

    PASS  power        5 of 5 items passed, 1891 s
            note: activity is counted from 3.28466e+06 to 4.28466e+06 ns of the run's 4.44666e+06
    PASS  ir           2 of 2 items passed, 2358 s
    figures: power_mw=40.016

From ``make power-integrity``::

    u_core.u_buf.bank[1].u_mem.u_macro          1152    1152     0.0740     1.31    0.0753      0.00440
    all SRAMs                                   8627    8406     0.5490    12.41    0.5615      0.03475
    VDD  worst 1.569 mV (0.1453%) at the workload's power, 0.1816% at 1.25 times, at _37330_ ...  pass
    VSS  worst 1.209 mV (0.1119%) at the workload's power, 0.1399% at 1.25 times, at clkbuf_leaf_0_core_clk_root_net ...
    991103 segments judged, 0 over the limit, 0 not matched to the layout

Before and after
----------------

========================================  ====================  =====================  =====================
figure                                    ``routed_eco``        ``power_window``       ``power_integrity``
========================================  ====================  =====================  =====================
power covers                              whole run, 4.45 ms    window, 1 ms           window, 1 ms
chip power                                26.34 mW              40.02 mW               39.81 mW
pads                                      7.56 mW               19.64 mW               19.64 mW
SRAMs                                     0.018 mW              0.767 mW               0.561 mW (counted)
core, pads left out                       18.78 mW              20.38 mW               20.17 mW
VDD drop at the workload's power          0.139% (1.50 mV)      0.146% (1.58 mV)       0.145% (1.57 mV)
VSS drop at the workload's power          0.107% (1.15 mV)      0.113% (1.22 mV)       0.112% (1.21 mV)
worst current density, core grid          34.8% (Metal1)        34.8% (Metal1)         34.8% (Metal1)
worst over a bank                         1.3% (TopVia1)        1.4% (TopVia1)         1.4% (TopVia1)
worst over a context SRAM                 1.9% (TopVia1)        2.0% (TopVia1)         2.0% (TopVia1)
========================================  ====================  =====================  =====================

The drop limit at the workload's power is 1.6%, and the current-density figures are shares of 60% of the LEF limit at
1.25 times the current. The SRAM currents are small beside the logic's, so the straps over the banks stay near 1% of
their limit. The worst Metal1 segment carries the same 0.043 mA in all three runs. It lies on the rail just west of
bank 2 and is judged at the 0.26 um width of a tie cell's supply pin.

The grid was solved by OpenROAD, as sign-off solves it. With sign-off's own instance powers of ``routed_eco`` the new
script gave sign-off's figures and per-segment currents exactly (1.50 mV and 1.15 mV, 494,675 and 496,428 resistors).
The router's own solver on the same powers gave 1.62 mV and 1.28 mV with 216,086 and 224,178 resistors, because it
lumps the Metal1 rails into about a sixteenth of the segments.

Failures and what was not checked
---------------------------------

``make power-integrity`` on the output of ``routed_eco``, whose power covers the whole run, fails at once::

    ERROR: sign-off's power covers 4446664 ns, not the workload window of 1000000 ns (3284664 to 4284664 ns); its
    [power] table must name the window
    POWER INTEGRITY FAIL

With 0.060 mW as the 512x32 setting it fails on the count::

    ERROR: build/probe/low_macro.toml adds 0.06 mW to each RM_IHPSG13_1P_512x32_c2_bm_bist, below the busiest
    instance's 0.0740 mW
    POWER INTEGRITY FAIL

The SRAM figures rest on the kit's Liberty energies and leakage, and the currents inside the SRAM outlines on the LEF
abstract's pins, so they are estimates. Memory BIST, four SRAMs at one access a cycle, and the I/O supplies were not
analysed. The sign-off figure ``power_mw`` in ``runs/signoff.csv`` is now the window's 40.016 mW.
