Workload throughput
===================

The sustained workload (``+test=workload``) keeps all 16 tags outstanding with back-to-back single-sector UAS reads
and writes, and measures eight microframes once every tag has completed once. It moves 7.75 data packets per
microframe against the 9.6 that the bus holds for single-sector tasks, and 7.88 eMMC sectors against about 10. The
run now also prints where the bus time and the eMMC clocks of its window go. Every figure below comes from that one
run, on the frozen RTL with the testbench at the commit that added the prints, in the simulator that the sign-off
command uses for the bench::

    FIGURE data_packets_per_microframe 7.75
    FIGURE emmc_sectors_per_microframe 7.88
    workload: USB bus 117.6 us in transactions, 13.4 us of them NAKed or PING (7.2 us PING), 7.4 us waiting for SOF, host idle 0.0 us
    workload: IN NAKs status 5.88, data-in 3.88; OUT NAKs 0.00, NYETs 11.50, PINGs 11.38
    workload: tags outstanding 16.00 of 16, device tasks queued 9.15
    workload: eMMC clocks 60.6% data, 1.7% busy, 64.4% command line; CMD44 7.88, CMD46 4.13, CMD47 3.88, CMD13 0.88

The prints did not move the figures, which were 30.63, 7.75 and 7.88 before them too.

Where the microframe goes
-------------------------

The host model never waits for work. Each microframe holds 117.6 us of transactions and 7.4 us in which the model
waits for SOF (the SOF itself, and its rule that no transaction may run into the next one), so the bus has no idle
time left. The microframe splits as follows:

=========================================  ========  =======  =============================================
use, per microframe                        time      share    count
=========================================  ========  =======  =============================================
transactions that moved a packet           104.2 us  83.4%    30.63 packets, 7.75 of them sectors
PING after a NYET                          7.2 us    5.8%     11.38 PINGs, 11.50 NYETs
NAKed IN polls                             6.2 us    5.0%     5.88 on the status pipe, 3.88 on data-in
SOF and the wait before it                 7.4 us    5.9%     one SOF
=========================================  ========  =======  =============================================

At the 55 byte times of overhead that the ceiling assumes, a single-sector task takes 13.07 us of bus time, and the
model takes 13.45 us (104.2 us over 7.75 tasks), so its packet gaps add about 3%. With no NAK at all, the bus with
this host model would hold (125 - 7.4 - 7.2) / 13.45 = 8.2 tasks per microframe, not 9.6. The rest of the shortfall
is the NAKed polls.

Causes
------

The device answers every OUT on the command and data-out pipes with NYET (11.50 NYETs for 7.75 command IUs and 3.88
data-out packets), so the model PINGs before each following OUT. Together with the SOF rule this takes 11.7% of the
microframe, and it comes from the host model and the protocol, not from a lack of work.

The NAKed polls are the device having nothing ready when the model's round robin asks: no status IU and no data-in
packet yet. They come from the eMMC side, not from the tag count or the device queue. All 16 tags are outstanding at
every sample, and 9.15 device tasks on average are queued in the device (depth 32), so the eMMC host always has
queued work. What limits the eMMC side is its command line. A single-sector task costs three command exchanges
(CMD44, CMD45 and CMD46 or CMD47, about 3.7 us each), and the execute command needs the data lines idle. The data
lines carry a sector 60.6% of the time and busy 1.7%, and the command line is busy 64.4% of the clocks. At 7.88
sectors per microframe a sector takes 15.9 us of the data lines against 9.53 us of data, 3.7 us of execute command
and 0.3 us of busy, so the data lines wait about 2.4 us per sector while tasks are queued. The likely cause is the
command line, which also carries the queue commands of the next tasks, so an execute command often has to wait for
one of them to end.

So the two sides hold each other near 81%. The eMMC bus, with its three commands per sector, runs at 7.88 sectors
per microframe with a full queue, and the USB bus, with this host model's PINGs and SOF rule, would not hold more than
8.2 even if the device were always ready. Neither the tag count nor the device queue depth is the limit. Longer
tasks (two or more sectors per command) would share the queue commands over more data, and a host that sent the next
OUT without waiting for PING after NYET would recover most of the 7.2 us of PINGs.

What was not checked
--------------------

The split of the eMMC idle time between command-line contention and the device model's readiness delay (1 us after
CMD45 plus 250 ns per task ID modulo 4) was not measured directly. No run with other tag counts or task lengths was
made, because the bench's runs are already far over their time aim.
