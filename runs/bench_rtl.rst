Testbench on the RTL
====================

The eleven runs of the top-level testbench were run by the sign-off command's bench check (``--only design,bench``,
Verilator) on the RTL at ``TAGS`` = 16.

First run
---------

Six runs failed. Five of them (``uas``, ``errors``, ``resets``, ``suspend``, ``longread``) reported every UAS read
sector after the first one byte late, for example::

    ref_model: UAS read tag 3: LBA 208 word 0 is d20003fe, expected 00d30003

A trace of the same run showed the right bytes at every stage: the eMMC device sent ``03 00 d3 00`` for LBA 208, the
eMMC host wrote ``00d30003`` into word 0 of the slot, and the data-in packet on the UTMI bus carried ``03 00 d3 00``
with a good CRC. The fault was in the testbench. It dropped each checked sector from its buffer with the slice
``[512:$]``, which must give an empty queue when the buffer holds exactly 512 bytes, and Verilator 5.046 returns the
last element instead. The four-state simulator gives the empty queue, which is why it passed. The testbench now pops
512 bytes. The sixth run (``enum``) expected a queue cap written as 0 to read back as 1, which the register no longer
does (a written 0 now means no cap of its own), and its expectation was changed with the interface document.

Second run
----------

The three assertion checkers were then connected inside the RTL (six-cycle completion-to-status point, one-cycle
oldest pick, eMMC capture loads). Two of their rules were narrower than the specification and fired on correct
behaviour. In identification the eMMC inputs are taken in the last core cycle before the rising edge, not two cycles
after an edge, and in BOT a done entry alone asks for status. A third rule took any later status request of a
completed entry for the completion's own (a WRITE READY, or a request held by a full status ring), and the checker now
ends its measurement at any other claim on the status path.

Result
------

All eleven runs pass (``signoff run --only design,bench``, 16 of 16 items). The sustained workload keeps 16 tags
outstanding with back-to-back single-sector UAS reads and writes and prints:

================================  =========  =================================================
figure                            measured   against
================================  =========  =================================================
bulk packets per microframe       30.63      goal 13 (every bulk packet accepted or sent)
data packets per microframe       7.75       ceiling 9.6 of the USB bus for this workload
eMMC sectors per microframe       7.88       ceiling about 10 of the eMMC bus
window                            1.0 ms     3,284,700 to 4,284,700 ns, eight microframes
================================  =========  =================================================

The data rate reaches 81% of the bus ceiling, and *Workload throughput* shows from the run's own
counts what holds it there. The runs take 216 to 270 s of processor time together against the
40 s aim, because each data run waits about 2.9 ms of chip time for eMMC identification at 399 kHz and the suspend
and bus-reset cases wait 3 ms by protocol, at about 0.3 ms of chip time a second. This stays open in ``tb/pending``.
Gate-level runs were not made yet.
