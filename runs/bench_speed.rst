Testbench run time
==================

Sign-off's bench check builds the testbench in Verilator 5.046 (``--timing``, one thread, ``-O1``) and runs the
twelve plusargs entries of ``design.json`` each as a process of its own. Its note puts their sum at 451 s against
the 40 s that it asks for, and the gate-level, coverage and mutant checks repeat the same runs. We measured where
the time goes, cut what the bench owns, and left the RTL as it is.

Where the time goes
-------------------

Every run costs about 6 s of processor time per millisecond of chip time, whatever it does, so the time is the chip
time of the runs (75.2 ms in all) times the cost of a core cycle. A profile of the workload run (``perf`` on the
bench binary built as sign-off builds it) gave this split of the samples:

================================================  =======
code                                              samples
================================================  =======
the design's own logic and its trigger checks     74%
the simulator's scheduling of waiting processes   11%
the bench's top level, pins and pads              7%
the host and PHY models                           3%
the eMMC device model and monitor                 2%
the reference model                               under 0.5%
other                                             3%
================================================  =======

The bus models are not per bit. The PHY model moves a 16-bit word per ``utmi_clk`` and the eMMC device a beat per
``emmc_clk`` edge, and the reference model only runs when a sector is checked. Most of the design's registers are
evaluated in the simulator's active region, where each iteration tests about 200 triggers, so a clock edge costs
about 20 us of processor time whether or not traffic moves. TCK ran at 10 MHz through every run, although only
jtag and mbist use the TAP for more than its reset.

Of the 75.2 ms of chip time, most is set by the RTL and the protocols rather than by the tests:

- The eMMC host identifies the device in every run that moves data, about 2.9 ms from reset before its first queued
  task. It waits 8 plus 160 clocks at 399 kHz, then sends CMD0, CMD1 until ready, CMD2, CMD3, CMD9, CMD7 and the
  CMD6 that sets HS_TIMING at 399 kHz, and only then switches to core_clk/4. In the bot run the host's commands ended
  at 0.54 ms (CMD0), 0.68 and 0.95 (CMD1 busy, then ready), 1.22 (CMD2), 1.71 (CMD3), 1.97 (CMD9), 2.46 (CMD7) and
  2.74 ms (CMD6), and the first CMD44 came at 2.91 ms.
- A high-speed device learns of a bus reset only after 3.0 ms of idle bus, and of a suspend the same way (Universal
  Serial Bus Specification, Revision 2.0, sections 7.1.7.5 and 7.1.7.6). The RTL waits 3.0016 ms, then 100.3 us
  before it samples the line, and sends Chirp K for the least 1.0 ms. The resets run waits this once and suspend
  twice.
- longread moved 240 sectors in and out, and the read ran at 2 to 4 packets per microframe, 10 ms of chip time.

The bench's own waits are already shorter than the standard where the device allows it: the host holds resume K
for 100 us (the host must hold it 20 ms), chirps each K and J for 10 us (40 to 60 us) and skips the 100 ms attach
debounce.

Changes
-------

All changes are in the testbench (``tb/``), and the RTL is unchanged.

- The eMMC device model answers its first CMD1 ready, as a device may. enum, which ends before identification does,
  keeps one busy answer, so the busy branch of the host's CMD1 loop is still run, and so does uas, whose traffic at
  that phase holds a status request back from the status builder once (the ``else`` of ``if (sreq_ready)`` in
  ``task_table.sv``), which no other run does. This saves 270 us in the other identifications.
- The suspend run enters its first suspend straight after the connection, so its 3 ms of idle bus fall inside the
  eMMC identification, and moves its first traffic after the resume (-1.7 ms).
- The jtag run scans the boundary register (SAMPLE, EXTEST, CLAMP) before any traffic, inside the 400 us that the
  eMMC host waits before its first command, and then resets the chip and runs its traffic with BYPASS selected. It
  used to identify the device, scan, reset and connect again (-1.3 ms). The PHY pins show J under SAMPLE, because SE0
  on an unconnected device starts a chirp that changes the outputs being sampled.
- longread moves 96 sectors instead of 240 with the same slow host. That is three times the 32 slots, so every slot
  still fills and the failing case of the design review (block 84 with no slot) is passed well before the end
  (-8.4 ms).
- TCK stops low between JTAG steps outside the jtag and mbist runs, which the TAP allows. The JTAG driver counts
  its steps in progress and the bench clocks TCK only while one waits on it. jtag and mbist keep TCK free, so
  sign-off still sees the 100 ns period applied.
- The jtag and longread watchdogs follow their shorter runs (6 and 12 ms).

Result
------

Both columns come from sign-off's own bench check, ``signoff run signoff/kourou_udc.toml --only design,bench``, with
four cores, before (at ``9a6f219``) and after the changes. The machine was shared with other jobs at a load of 8 to
11 on its 15 cores, so the wall time of one run moves by 15% or more between measurements, and the chip time is the
exact figure.

==================================  ===========  ==========  ===========  ==========
run                                 chip before  chip after  wall before  wall after
==================================  ===========  ==========  ===========  ==========
test=workload                       4.45 ms      4.17 ms     26.1 s       26.5 s
test=enum                           1.25 ms      1.25 ms     6.8 s        7.9 s
test=bot                            5.36 ms      5.10 ms     32.9 s       31.9 s
test=uas                            7.25 ms      7.25 ms     43.4 s       44.7 s
test=errors                         4.49 ms      4.34 ms     25.4 s       28.0 s
test=resets                         11.32 ms     10.80 ms    67.3 s       65.0 s
test=suspend                        10.70 ms     8.99 ms     67.8 s       54.6 s
test=jtag                           4.52 ms      3.22 ms     26.6 s       19.1 s
test=mbist                          0.26 ms      0.26 ms     1.7 s        1.5 s
test=longread                       17.07 ms     8.69 ms     101.6 s      55.4 s
test=cmdq16,cmdq_depth=16           3.17 ms      2.91 ms     18.4 s       16.0 s
test=emmcerr,emmc_bad_read_crc=1    5.39 ms      5.14 ms     34.5 s       33.3 s
total (sign-off's note)             75.2 ms      62.1 ms     451 s        383 s
==================================  ===========  ==========  ===========  ==========

Sign-off's lines after the change::

    PASS  bench        17 of 17 items passed, 161 s
            note: the runs took 383 s in all; over 40 s makes gatesim and mutants slow

An earlier sign-off run of the same tree, but for the busy answer in uas (0.25 ms less), took 322 s. To take the
load out, both builds were also run at once on each test, two tests at a time: 447 s before and 364 s after (that
earlier tree), 19% less, close to the 17% less chip time. The gain from stopping TCK is small: enum, whose chip
time did not change, ran 12.79 G instructions before and 12.29 G after (cachegrind), 4% less. One paired run of the
workload had shown 26 s against 20 s, which was the load.

The workload's figures move a little, because its window now starts 250 us earlier: 30.00 bulk and 7.62 data
packets and 8.00 eMMC sectors per microframe over 3,034,700 to 4,034,700 ns, against 30.63, 7.75 and 7.88 before.

Gate level, mutants and CI
--------------------------

The gate-level runs go at about 8 us of chip time a second. Their longest run was longread at 17.1 ms, about 36
minutes, and it is now resets at 10.8 ms, about 23 minutes. The twelve runs hold 17% less chip time for each of the
eight starts.

The mutant check runs the runs of each mutant in order of length until one fails, and every run of a survivor.
Taking the catching run of each mutant of the last whole sign-off, the mutant runs fall only from 709 to 665 ms of
chip time (6%): most mutants are caught by mbist, enum or cmdq16, whose chip time hardly changed, and the four
survivors, which run all twelve, make up 37% of it. With the bench and coverage checks down by 17%, the mutant
check by 6% and the flow, equivalence and early checks (about 9 minutes) unchanged, ``make ci`` should take about
45 minutes against 45 to 52 before, still more than twice the specification's 20. Each survivor that a short run
catches takes 62 ms of chip time, about 6 minutes of processor time, out of the mutant check.

What remains
------------

The 40 s aim is missed by a factor of eight, and it cannot be met from the bench. Of the 61.9 ms that remain, about
38 ms are the RTL's own waits: ten identifications of about 2.6 ms, three 3 ms idle periods before a suspend or a
reset and the chirps that the identification does not hide. At about 6 s of processor time per millisecond that
alone is about 230 s.

Two changes in the eMMC host would shorten every identification, and neither was made, because the RTL is frozen
and either one means a new synthesis and layout:

- The e-MMC 5.1 standard (JESD84-B51, its section on device identification mode) holds only the identification
  mode to the 400 kHz open-drain clock, which is CMD0, CMD1, CMD2 and CMD3. Once CMD3 has given the device its
  address it is in stand-by, in data transfer mode, and the host may clock it at up to 26 MHz before HS_TIMING and
  52 MHz after. The RTL has only 399 kHz and core_clk/4 (28.75 MHz, above 26 MHz), so it must send CMD9, CMD7 and
  the HS_TIMING switch slowly. A third rate at or below 26 MHz from CMD3 on would save about 0.9 ms per
  identification.
- The 160 clocks after the reset pulse could be about 80 (the standard asks for 74 clocks and 200 us from RST_n to
  the first command), another 0.2 ms.

Together about 11 ms over the twelve runs, some 65 s, which would still leave the bench above 300 s. The USB waits
are already the least that the standard allows a device.

Sign-off's coverage check (``--only coverage``), run before uas kept its busy answer, passed with 95.47% of lines
and 92.23% of branches, against 95.47% and 92.29% in the last whole sign-off. The one branch lost was the held
status request named above, and a coverage build of uas with the busy answer reaches it again. The mutant check was
not rerun, and no gate-level run was made, so the figures for them above are estimates from the chip time. Every
mutant that the last whole sign-off caught was caught by a run that keeps its cases (none by longread or suspend),
but whether each is still caught is unchecked.
