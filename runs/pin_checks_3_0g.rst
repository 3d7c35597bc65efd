Two faults at the pins that the testbench missed
================================================

Two one-line faults in the RTL passed every run of the testbench on ``36e622b``. Neither is in the design, and each
changes what the chip shows at its pins, so the testbench now checks both. The RTL is unchanged.

=====================================  ==================  ===================================================
fault (planted in a copy)              seen at             testbench of ``36e622b`` / of ``796338e``
=====================================  ==================  ===================================================
``emmc_queue``: the CMD48 that         ``emmc_cmd``        emmcerr, errors and uas pass / emmcerr fails with 9
discards one device task sets bit 21                       errors, the first ``CMD48 argument 00210002 sets
(``{11'd1, discard_id, ...}``)                             bits outside its fields``
``usb_ep0``: GET_STATUS of the device  ``utmi_data``       enum passes / enum fails with ``GET_STATUS of the
is answered with STALL                                     device: result 2, 0 bytes``
=====================================  ==================  ===================================================

Each line is a run of the simulator on the RTL copy at 8.000 ns (``make bench-period PERIOD_NS=8.0`` in the copy).

The eMMC argument
-----------------

The device model reads only the task ID and the operation of a CMD48, and the bus monitor checked a command's CRC,
end bit and timing, so no bit outside those fields could fail a run. The monitor now holds every queue command to
the table under Command queuing in *kourou-udc interface*: CMD44 sets nothing but the direction, the task ID and a
block count of 1 to 4, CMD46 and CMD47 nothing but the task ID, CMD48 nothing but the task ID and operation 2, or
operation 1 with task 0. CMD12 must be 00010000h and CMD13 with the queue-status bit 00018000h. The table's CMD48 row
now says that its other bits are 0, which the RTL already sends.

Only the emmcerr run discards a single device task (ABORT TASK SET and ABORT TASK of queued tasks), so that run is the
one that catches this fault. We planted one bad argument of each other kind in copies of ``emmc_queue`` and saw every
rule fail at least once:

============================================  ===============  ===============================================
plant                                         run              first line
============================================  ===============  ===============================================
CMD44 bit 31 set                              workload         ``CMD44 argument 80000001 sets bits outside its
                                                               fields``
CMD44 block count with bit 3 set              workload         ``CMD44 block count 9``
CMD46 and CMD47 bit 0 set                     workload         ``CMD47 argument 00000001 sets bits outside its
                                                               fields``
CMD13 queue status with bit 1 set             workload         ``CMD13 queue status argument 00018002``
CMD12 bit 2 set                               errors, emmcerr  ``CMD12 argument 00010004``
whole-queue CMD48 naming task 1               resets           ``CMD48 operation 1 for task 1``
============================================  ===============  ===============================================

The CMD12 plant passes the resets and longread runs, which send no CMD12.

GET_STATUS
----------

The testbench asked for the status of endpoints only. The enum run now reads GET_STATUS of the device (2 bytes, bit
0 equal to ``strap_self_powered``, every other bit 0), of the interface (0000h) and of endpoint 0 in both
directions (not halted), as the table of standard requests in *kourou-udc interface* gives them. The bench holds
``strap_self_powered`` at 1 in that run, so a device status that ignored the strap and always showed self-powered
would still pass. No run sets the strap to 0 before a GET_STATUS.

Sign-off
--------

Both plants are faults in the sign-off configuration (``tests/faults/discard_argument_bit.patch`` and
``tests/faults/device_status_stall.patch``), each of which must fail the bench check. The whole run ``closure_3_0g``
(``make signoff SIGNOFF_ARGS="--record -j 14"`` in a clean clone of ``95938b5``, excerpt in
``runs/closure_3_0g_signoff.txt``) ended ``SIGNOFF PASS kourou_udc_125: 30 passed``::

    PASS  bench        17 of 17 items passed, 726 s
    PASS  coverage     3 of 3 items passed, 1047 s
    PASS  mutants      2 of 2 items passed, 5550 s
    PASS  faults       18 of 18 items passed, 772 s
            device_status_stall: caught by bench:run/test=enum,...: BENCH FAIL: 1 errors in test enum
            discard_argument_bit: caught by bench:run/test=emmcerr,...: BENCH FAIL: 9 errors in test emmcerr

=====================  =====================  =====================
figure                 ``closure_3_0f``       ``closure_3_0g``
=====================  =====================  =====================
bench runs             684 s of runs          452 s of runs
line coverage          96.1%                  96.3%
branch coverage        93.3%                  93.4%
mutants                28 of 30, 19 of 20     28 of 30, 19 of 20
faults                 16 of 16               18 of 18
=====================  =====================  =====================

The survivors are still 10, 24 and 95 (``runs/mutant_survivors.rst``). With the RTL and the layout's scripts
unchanged, the layout's 19 recorded figures came out equal to those of ``closure_3_0f``, so ``runs/signoff.csv`` is
unchanged, and the own checks that ``make signoff`` runs after the sign-off command (current density, power integrity
and the returned clock) gave the same figures. The bench's time depends on the machine's load.

The release run on the same build (``make release RELEASE_ARGS="-j 14"`` in that clone, run ``release_3_0g``, excerpt
in ``runs/release_3_0g_signoff.txt``) ended ``SIGNOFF PASS kourou_udc_125: 31 passed``, with the record compared (21
of 21) and the faults 18 of 18.
