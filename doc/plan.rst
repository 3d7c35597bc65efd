=========================
kourou-udc specification
=========================

kourou-udc is a full chip on IHP SG13G2 that bridges USB 2.0 high speed to one eMMC 5.1 device. The host sees a
mass-storage device with Bulk-Only Transport (BOT) and USB Attached SCSI (UAS). We parse both transports in hardware,
keep up to ``TAGS`` commands in flight, move sectors through eight SRAM banks and queue the transfers in the device with
eMMC command queuing. The chip is rated for 125 C junction and fifteen years, so the core supply grid is sized for
electromigration at that rating.

The ports, registers and formats that a user sees are in the interface document (*kourou-udc interface*). This
document gives the structure, the clocking, the floorplan and the budgets behind them.

Design
======

Data flow
---------

A UAS read of one sector runs like this. The host sends a 32-byte Command IU on the command pipe (EP2 OUT). The
transport parser decodes READ(10), takes a free entry in the task table and writes the command context into the
``ctx_cmd`` SRAM. The task table reserves a buffer slot and hands a device task to the eMMC host, which queues it in the
device with CMD44 and CMD45, polls the queue with CMD13 and runs it with CMD46. The sector lands in the slot through the
eMMC port of the crossbar. The completion makes the entry eligible for its READ READY IU, which goes out on the status
pipe (EP1 IN). The host then reads the sector on the data-in pipe (EP3 IN). When the ACK of the last data-in packet has
crossed back, the tag is complete and its Sense IU follows on the status pipe.

A write runs the other way: WRITE READY first, then the data-out packets (EP4 OUT) into reserved slots, then a device
task with CMD47, and the Sense IU once the device has left busy after the last sector.

BOT uses the same machinery with one command at a time. The CBW arrives on EP2 OUT, data moves on EP1 IN or EP2 OUT, and a
13-byte CSW takes the place of the Sense IU.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 56 12

   * - unit
     - prefix
     - clock
     - job
     - cells (estimate)
   * - packet engine
     - usb\_
     - UTMI
     - UTMI+ 16-bit link, chirp, PIDs, CRC5 and CRC16, handshakes with PING and NYET, endpoint 0 with descriptors and vendor requests, bulk endpoints 1 IN, 2 OUT, 3 IN, 4 OUT
     - 5,500
   * - crossing
     - cdc\_
     - both
     - asynchronous FIFOs for received packets, transmit data and events, and the two-sided flush
     - 1,500
   * - transport
     - msc\_
     - core
     - BOT CBW and CSW, UAS IUs, READ and WRITE (10 and 16) decode, CHECK CONDITION for other opcodes, the USB-side data and status sequencer
     - 4,500
   * - task table
     - task\_
     - core
     - ``TAGS`` entries, age matrix, slot reservation, task splitting, immediate responses, two context SRAMs
     - 5,500
   * - sector buffer
     - buf\_
     - core
     - eight banks, slot allocator, two-port crossbar
     - 3,500
   * - eMMC host
     - emmc\_
     - core
     - identification, 8-bit DDR, command queuing, task ID map
     - 6,000
   * - status builder
     - stat\_
     - core
     - Sense, Response and READY IUs and CSWs in the status SRAM
     - 1,500
   * - configuration
     - cfg\_
     - core
     - vendor registers
     - 800
   * - test
     - tap\_, bist\_
     - TCK, core
     - IEEE 1149.1-2013 TAP, boundary register, memory BIST
     - 2,700

The estimate adds up to about 31,000 cells at ``TAGS`` = 32. The age matrix holds TAGS x (TAGS - 1) / 2 bits (496 at
32), and the per-entry state grows with it, so ``TAGS`` is the knob that moves the size. It is accepted from 16 to 48 and
is set after the first synthesis to come nearest 31,000 cells.

Clocks
======

=============  ===========================  ============================  ==========================================
clock          source                       period                        used by
=============  ===========================  ============================  ==========================================
``core_clk``   pad, southwest corner        8.000 ns (125 MHz), 40 ns in  every unit but the packet engine and TAP
                                            scan shift
``utmi_clk``   PHY, west edge               33.333 ns, asynchronous       packet engine, UTMI side of the FIFOs
``jtag_tck``   south edge                   100 ns, asynchronous          TAP, boundary register, BIST registers
``emmc_clk``   pad, east edge               4 x ``core_clk`` (32.0 ns)    forwarded to the device, returned to the
                                                                          eMMC input captures
=============  ===========================  ============================  ==========================================

``emmc_clk`` is a register output that toggles every second core cycle during data transfer and every half of the
identification divide during identification (157 core cycles, 398 kHz at 125 MHz). Its pad is a bidirectional cell with
the output always enabled, and the pad's input brings the clock back as the returned clock, which clocks the eMMC
input captures and nothing else. Every eMMC pin is timed against the clock at the ``emmc_clk`` pin.

eMMC output and input timing
----------------------------

At 125 MHz ``emmc_clk`` runs at 31.25 MHz (32.0 ns), and the device's budget at the pins is 0 to 7 ns of input and
output delay, on both edges for DAT and on the rising edge for CMD and ``emmc_rst_n``. The figures below are from run
``emmc_3_0`` (``make THREADS=4 detail speed-survey`` at ``4bc21d2``), on the placed database with an ideal
``core_clk`` and the forwarded clock's own path, from its divider register through the pad, as its latency: 4.67 to
4.92 ns at the slow corner and 1.78 to 2.13 ns at the fast one.

Outputs leave from falling-edge registers. Each unit loads its staging register (a rising-edge ``core_clk`` register)
at the core edge that makes an ``emmc_clk`` edge, with the value for the next edge, and the launch registers in the
eMMC host (``falling_launch_*``) copy the staging registers on the falling core edge 4 ns later, with nothing between
them. A pin therefore changes 4 ns after one ``emmc_clk`` edge and 12 ns before the next. Setup at the device has
12 - 7 - 0.26 = 4.74 ns for the difference between the data path (launch register, boundary multiplexer, pad) and the
forwarded clock's path, and hold has the 4 ns of the launch less the same difference the other way. The testbench's
eMMC monitor asks for at least one core cycle of lead, and the launch gives 12 ns. The chip reset clears the launch
registers asynchronously to their staging registers' reset values, so ``emmc_rst_n`` is low and CMD and DAT are off as
soon as ``core_rst_n`` is low, whether ``core_clk`` runs or not. Their reset is the eMMC side's chip reset
(``u_reset_emmc_side_chip``), whose rising-edge stage releases them half a core cycle (4 ns) before their first
falling edge, so the timer's recovery and removal checks on them have half a cycle. The constraints state the
launch as a setup multicycle of two core cycles (a hold multicycle of one), which the assertion ``launch_after_edge``
proves.

Inputs are captured on the returned clock, whose edge at a capture register follows the pin's edge by the pad's input,
the clock multiplexer ``u_return_mux`` and the capture tree, and which therefore follows the forwarded clock at every
corner. Each bit is taken at the first returned edge after its valid window opens:

==========================  ==========================  =================================================
bit                         capture register            edge
==========================  ==========================  =================================================
DAT, DDR, rising edge       ``falling_capture_dat``     next falling edge, 16 ns later
DAT, DDR, falling edge      ``capture_dat``             next rising edge, 16 ns later
DAT, SDR                    ``capture_dat``             next rising edge, 32 ns later
CMD, DAT0 busy and token    ``capture_cmd``,            next rising edge, one clock later (2.5 us in
                            ``capture_dat``             identification, which the open-drain CMD needs)
==========================  ==========================  =================================================

A DDR bit launched at a pin edge is valid at the capture register from 7 ns plus the data pad's delay after that edge
until 16 ns plus the shortest data path, and the capturing edge comes 16 ns plus the returned clock's path after it.
On the placed run, counted from the returned edge as it arrives at the registers, the window opens at 10.82 ns
(``emmc_dat[0]``, slow corner) and closes at 16.18 ns (``emmc_dat[4]``, fast corner). The returned clock's own path
is 1.10 ns to the rising-edge captures and 2.51 ns to the falling-edge ones at the slow corner (0.44 and 0.96 ns at the
fast corner), with the pad's input, the multiplexer and the inverter of the falling-edge registers but no tree yet.
Setup has more than 4.5 ns to spare, so the hold repair after the tree can delay the DAT and CMD inputs by the returned
clock's path and more.

The timer follows no clock out through a pad and back in at the same pin, so ``emmc_clk_return`` is created on the
``emmc_clk`` pad's pin with the forwarded clock as its master. Its edges are the pin's edges, which the input delays
count from. A clock that starts at a pin has an ideal edge there, but the pad drives the pin into the board's 8 pF
with a slow one, and the pad's input buffer is late by more as the edge is slower: at the slow corner its falling
delay is 2.23 ns at the pin's 3.01 ns edge, against 0.68 ns at the first edge of its table. Once the tree is built the
constraints therefore give the returned clock, by pad Liberty, the pad's own slew at the pin, rounded up to 0.01 ns
(3.19 ns rising and 3.02 ns falling at the slow corner, 2.08 and 1.93 ns typical, 1.48 and 1.38 ns fast), and
``make returned-clock`` holds that table to the layout's slews. The same gap means that the timer does not know how
late the returned edge comes against ``core_clk``, so the transfer into ``core_clk`` is bounded instead of being timed
by the clocks' phase.

The transfer takes a capture into ``core_clk`` (``dat_in_q``, ``cmd_in_q``) in the core cycle that ends two core cycles,
16 ns, after the core edge that made the capturing ``emmc_clk`` edge, and only then. The assertions
``transfer_two_after_edge`` and ``transfer_from_edge`` prove the cycle and the choice of capture register. Counted from
that core edge, the latest capture changes at the slow corner after 4.92 ns of forwarded path and 3.75 ns of returned
path from the pin's real edge through the capture tree (run ``returned_clock_3_0f``), and its path to the core
register must then meet setup within what the 16 ns leave, with 0.6 ns of skew and 0.26 ns of uncertainty:
16 - 9.5 = 6.5 ns, bounded at 6.0 ns in the constraints. The next
change of the same capture comes 32 ns after its edge, 16 ns after the transfer, so hold at the fast corner has about
16 ns plus the returned edge's lateness (2.1 to 3 ns), and the constraints leave it unchecked.

Because the capture and the transfer take one or two eMMC half periods longer than the earlier capture on
``core_clk``, a receiver that starts listening right after the host's own last bit first sees that bit again. The
CMD receiver therefore never takes the first sample after a command as a start bit, and waits one sample longer for
its time-out at the fast rate, and the CRC status of a write skips one sample in DDR and two in SDR.

The margins of the placed design in run ``emmc_3_0``, with the returned clock's edge still ideal at the pin:

=============================================  ============================  ============  ============
check                                          worst end                     slow (ns)     fast (ns)
=============================================  ============================  ============  ============
output setup                                   ``emmc_dat[7]``, ``[1]``      +3.381        +3.956
output hold                                    ``emmc_cmd``                  +1.613        +2.852
input setup                                    ``capture_dat[0]``            +4.551        +5.474
input hold, returned clock ideal at the pin    ``falling_capture_dat[4]``    +0.611        +0.233
input hold, returned path before tree, repair  ``falling_capture_dat[4]``    -1.981        -0.747
transfer, against the 6.0 ns bound             ``cmd_in_q``                  +4.196        +5.253
=============================================  ============================  ============  ============

At the pin's real edge the falling-edge captures' clock comes later by the pad's slower input, and their hold on the
layout signed off before that edge was timed, that of ``closure_3_0e``, was -0.601 ns (slow) and -0.327 ns (fast).
The timing ECO repairs it at that edge. On the signed-off layout of ``closure_3_0h`` the captures' hold is +1.739 ns
(slow) and +0.641 ns (fast) for the falling-edge registers and +0.383 and +0.128 ns for the rising-edge ones, and their
setup +1.159 and +4.216 ns, and +0.274 and +3.776 ns (run ``returned_clock_3_0h``). The hold buffers sit ahead of
the point where a bit's rising and falling captures part, so the rising captures' setup pays for the falling ones'
hold.

In scan mode and while the TAP drives the pads (EXTEST, CLAMP) the ``emmc_clk`` pin is driven by a scan register or
the boundary register and returns no clock, so ``u_return_mux`` gives the capture registers ``core_clk``, as the PHY
domain's test multiplexer does. Its select is test mode, EXTEST or CLAMP, all TAP registers, and each mode's
constraints say which clock the capture registers see. In the same modes the pads take the staging registers, since
a launch half a 40 ns shift clock late would leave the tester's 12 ns output budget no room. The falling-edge
registers, twelve launch and eight capture registers (``u_core.u_emmc.falling_*``), are stitched at the heads of the
scan chains, each on the chain with the nearest rising-edge flop. A group of falling-edge flops at a head shifts one
clock fewer than its flops, because the tester changes the scan input after the rising edge and the first of them
takes it half a clock later, in the same clock as a rising-edge head would. Their scan paths have half a core cycle
in the functional, BIST and TAP modes, where scan enable is held at 0, and those modes' constraints drop them.

Resets
======

==========  ========================================================  ===============================================
domain      asserted by                                               clears
==========  ========================================================  ===============================================
chip        ``core_rst_n`` pad, asynchronous assert, synchronized     core and UTMI domains, line-state monitor,
            release into each domain                                  configuration, eMMC bus setup; not the TAP
core        chip reset, or Bulk-Only Mass Storage Reset on EP0        transport, task table, buffer, status builder,
                                                                      core side of every FIFO, eMMC queue state
UTMI        chip reset only, held until ``utmi_clk`` has run 16       packet engine
            edges
TAP         ``jtag_trst_n``, or five TCK cycles with TMS high         TAP and boundary register only
==========  ========================================================  ===============================================

The chip and core resets each have one two-stage synchronizer (``reset_sync``) on ``core_clk`` in the test region.
Its output does not drive the units directly. It feeds one release stage (``reset_stage``) in every floorplan region
that the reset clears: a single register ``release_n`` with asynchronous assert and synchronous release, placed among
its loads, so that every recovery path from it is short and local. The stages of one reset all take the same
synchronizer output, so every unit leaves that reset in the same core cycle. A unit's reset rises after the third
rising ``core_clk`` edge once the pad or the Mass Storage Reset request has released it, one cycle later than from the
synchronizer alone. Assertion is not delayed, because the synchronizer's output clears every stage at once. The UTMI
domain keeps its own synchronizer and has no stage.

=============================  =====  ==========================================================================
stage                          reset  units
=============================  =====  ==========================================================================
``u_reset_usb_side_chip``      chip   line-state monitor, configuration registers
``u_reset_usb_side_core``      core   core side of the crossing FIFOs and the flush handshake
``u_reset_control_core``       core   transport, task table, status builder
``u_reset_bank_array_core``    core   sector buffer with its spine
``u_reset_emmc_side_chip``     chip   eMMC host's bus setup, identification, pins and the task in execution
``u_reset_emmc_side_core``     core   eMMC host's queue side
``u_reset_test_chip``          chip   BIST controller
=============================  =====  ==========================================================================

A USB bus reset is not a domain reset. The line-state machine runs the chirp, then clears the address, configuration,
toggles, halts and endpoint state in one cycle and sends a bus-reset event to the core. The core answers it exactly as
it answers a core reset for the data path. It flushes both sides of every crossing FIFO, drops every task and slot, and
the eMMC host discards the device queue with CMD48, so no word of an old read can leave under a new CRC and no old
device task can run. The bulk endpoints NAK until the flush and the discard have finished.

Whenever either side of a crossing FIFO resets or the core requests a flush, both sides flush through a request and
acknowledge handshake and show full and empty until the acknowledge returns. The first access after release therefore
finds both pointers at zero. While the logic behind a crossing is in reset, the other side takes no transfer into it
and the packet engine NAKs the bulk endpoints.

The handshake counts two waits of twelve core cycles. After a core reset the request stands at once, but an
acknowledge from before the reset may still be on its way back. The core therefore trusts an acknowledge only after the
first wait, when the request has passed the UTMI side's synchronizer and that side holds its pointers at zero. Once it
has the acknowledge, the core zeroes its own pointers and holds the request for the second wait, so that the zeroed
Gray pointers reach the UTMI side's synchronizers before that side is released. Each wait covers one level crossing
into the UTMI domain. The level arrives within one core period (the crossing bound, 8.0 ns) and passes a two-stage
synchronizer within two PHY periods (66.7 ns), 74.7 ns in all. Twelve cycles are 96.0 ns at 8.000 ns, which leaves
21.3 ns (104.3 ns and 29.0 ns at 8.695 ns). Twelve cycles would still do at a core period of 6.1 ns.

On a core reset the eMMC host ends any transfer in flight, waits for busy, sends CMD48 to discard the whole device
queue and keeps the bus setup (width, DDR, queue enable), which sits on the chip reset.

A line-state monitor on ``core_clk`` samples ``utmi_linestate`` through synchronizers, because the PHY may stop
``utmi_clk`` while ``utmi_suspend_n`` is low. It detects resume and reset during suspend and raises
``utmi_suspend_n``. It also drives ``utmi_reset`` to the PHY after a chip reset.

In test mode every domain's asynchronous reset comes straight from the ``core_rst_n`` pad through a multiplexer in each
reset synchronizer and each release stage, and the Mass Storage Reset request is gated off, so a shifted value never
resets a domain. ``jtag_trst_n`` needs a board pull-down, because the kit has no pull cells.

Modes
=====

=========  =========================  ============================================================================
mode       constraints                clocks and case analysis
=========  =========================  ============================================================================
func       ``constraints/func.sdc``   core ``core_period`` (8.000 ns), UTMI 33.333 ns, TCK 100 ns, eMMC generated;
                                      test mode, scan enable and BIST enable at 0
shift      ``constraints/shift.sdc``  core 40 ns clocks every scan flop, the UTMI domain through the test clock
                                      multiplexer; TCK 100 ns; UTMI 33.333 ns on its pad; test mode 1, resets from
                                      the pad
mbist      ``constraints/mbist.sdc``  core ``core_period``, TCK, UTMI and eMMC generated; BIST enable 1 at every
                                      SRAM
tap        ``constraints/tap.sdc``    TCK 100 ns, core ``core_period``, UTMI 33.333 ns; the boundary register drives
                                      the pads (EXTEST, CLAMP)
=========  =========================  ============================================================================

In shift mode both trees carry ``core_clk``, so capture paths between the core and UTMI trees are real at test. The
shift constraints therefore leave scan enable free, and both shift and capture paths are timed at 40 ns, including
those that cross from one tree to the other. Their hold is repaired like any other.

Pipelining rules
================

Every unit keeps to these rules.

- Each SRAM data output drives exactly one register, placed at the macro's pins, with no gate, multiplexer or clock
  gate in front of it. The 512x32 read access is 6.4 to 6.7 ns at the slow corner, which leaves about 0.7 ns for wire
  and setup after derate and uncertainty.
- That register loads every cycle. This is safe because the macro holds its output until the next read, and every
  port takes its read data exactly one cycle after the access. A register loaded only on a functional read would
  miss the BIST reads, because the ports are idle during memory BIST.
- SRAM inputs come from registers through at most one 2:1 multiplexer.
- The crossbar grants each bank to one port a cycle, registers the bank inputs and outputs and each port's 8:1 read
  multiplexer. Each port keeps a small word FIFO, so a lost arbitration stalls nobody.
- A slot belongs to one side at a time. The eMMC host never starts a block without a reserved slot. A long command is
  split into device tasks of at most four sectors, each issued only when its slots are reserved.
- Four slots stay reserved for the read that owns the data-in pipe until its last device task has been issued, and
  four for the write that owns the data-out pipe. Without them, other commands can take every slot while the owner
  still needs more, and nothing can drain.
- A received data-out packet is written behind a committed pointer and counts only when its end-of-packet mark shows a
  good CRC and a new toggle. A bad or repeated packet rewinds to the committed pointer.
- A data-in packet is sent again from the start of its slot until its ACK has crossed back. Only then is the slot
  freed.
- A tag completes when its last data has crossed both sides: a write at the end of the device's busy, a read when the
  ACK of its last data-in packet returns. In UAS, if the last data-in packet has gone out without an ACK and no
  repeated IN comes within the lost-ACK time (a vendor register), the read completes without the ACK, because a host
  whose ACK was corrupted on the bus has its data and will not ask again. The packet and its slot stay ready for a
  replay until the ACK arrives or the copy is discarded at an IN to another endpoint (see Protocol rules).
- Only a completed tag is eligible for the oldest pick of its Sense IU or CSW.

Completion to status
--------------------

A decoded eMMC completion reaches the first word of its status IU in at most six core cycles when nothing contends:

=====  ==========================================================================================
cycle  step
=====  ==========================================================================================
1      the eMMC host registers the completion and looks up the entry in the task ID map
2      the task table updates the entry's state
3      the age matrix picks the oldest eligible entry
4      the status builder forms word 0 (IU ID and host tag, both in registers)
5      word 0 is written into the status SRAM
=====  ==========================================================================================

For a write the IU is the Sense IU. For a read it is the READ READY IU, and the Sense IU follows the last data-in ACK.
The path has one cycle to spare. An assertion in the RTL follows every uncontended completion in every testbench run
and requires the status request in cycle 3 and the write of word 0 in cycle 5.

Context SRAMs
-------------

Each context SRAM has a registered arbiter with fixed priority. Reads for the eMMC issue path go first, and the
parser's context write waits behind its input FIFO. Each field has exactly one writer, and writes use the macro's bit
mask. The fields that change on every sector (state, slot pointers, device task ID) live in registers, so the SRAMs see
a few accesses per command.

Protocol rules
==============

The ordering and replay rules were checked in two models before the RTL relied on them, one of the messages between
host, engine, table, buffer and eMMC device, and one of the completion-to-status pipeline cycle by cycle
(*Protocol models*). Most rules below are ones the models had to fix. Rule 12 follows the RTL rather than the
pipeline model, and rule 17 covers endpoint 0, which the models leave out. The RTL follows every rule here.

Slots and pipes
---------------

1. While the entry that owns the data-in pipe still has device tasks to issue, another entry reserves slots only if
   four slots stay free after its reservation. Otherwise the others can take every slot the owner needs, and nothing
   drains.
2. A device task is issued only with all its slots reserved, and each block goes into the slot reserved for that
   sector.
3. The data-in pipe has one owner at a time. READ READY is formed only while the pipe has no owner, the entry takes
   the pipe when its READ READY is picked, and it lets go when its last sector is handed to the USB side, before that
   sector's ACK. The next READ READY can therefore be formed while the owner's last packet waits for the host, and it
   can reach the host before the owner's Sense IU. The sequencer sends a data-in sector only for the owner whose READ
   READY the host has ACKed, and it drops that record when the entry leaves the pipe, with or without its last sector,
   because a failed owner's entry can be given to the next read before that read's READ READY has gone out.
   A failed entry that had its READ READY keeps the next READ READY back until its own Sense IU is taken, and a
   failed write that had its WRITE READY and still had device tasks to issue does the same for WRITE READY. The host
   queues each pipe's transfers in READY order and the failed transfer stays open until its CHECK CONDITION, so a
   READY IU ahead of it would hand the younger tag's data to the failed one. An entry aborted under the same
   conditions holds the pipe until the abort's Response IU is taken from the immediate queue. The Response IU's queue
   word carries the pipe, because the entry itself may be released before that IU's turn comes.
4. A read becomes eligible for READ READY when its first device task completes, and for its Sense IU or CSW at
   ``din_done`` of its last sector. A write becomes eligible for its Sense IU when its last device task completes.

Lost ACK and replay
-------------------

5. The lost-ACK timer runs in UAS only. It starts at the first failed send of a tag's last data-in packet, that is an
   ``EV_IN_FAIL`` on EP3 with argument bit 4 clear, and restarts only at a later failed send on EP3. Until the engine
   has taken the give-up of rule 6, an IN to another endpoint gets NAK and leaves the copy at the head of the transmit
   path, so the copy is ready at the host's next IN on EP3 and the status polls leave the timer running. Otherwise each
   poll discards the copy, the core reads and pushes it again from its first word, and under steady polls it reaches
   EP3 only after the timer has run out. The timeout must be longer than the longest gap a host leaves before it
   retries an IN whose data it did not receive.
6. At the timeout the core sends ``din_done`` without the ACK, so the tag completes, and tells the engine with
   ``CEV_IN_GIVE_UP``. The packet stays in the transmit path for a replay. It leaves at its ACK, or when the engine,
   having taken the give-up, discards a waiting copy for an IN to another endpoint and reports it with bits 4 and 5 of
   ``EV_IN_FAIL``. The core answers that event by dropping the packet, not by pushing it again, which is the one
   exception to the rule that a failed packet is pushed again. Without the drop, the one-packet transmit path keeps the
   tag's Sense IU out for good. The abort of a read (task management) withdraws its data-in packet in flight in the
   same way with ``CEV_IN_WITHDRAW``, sent or not, and the core drops it at that discard. Without it, the packet holds
   the transmit path and the Response IU never goes out.
7. When the engine discards a given-up copy, or a withdrawn one that went out without an ACK, it advances the EP3 data
   toggle as the ACK would have, because the host did take the packet. Otherwise the first sector of the next read
   goes out with the old toggle, and the host takes it for a repeat and drops it. A withdrawn packet that never went
   out leaves the toggle.
8. The slot of a tag's last data-in packet is freed only at its ACK or at the discard of a given-up copy, never at the
   timeout, so a replay never reads a slot that was handed out again. The tag completes once, at the ACK or at the
   timeout, whichever comes first.
9. BOT needs no timer. The host's next IN, which asks for the CSW, gets the same packet with the same toggle, ACKs it
   and drops it. A CSW whose ACK is lost ends the status phase at that send, so the next CBW is taken, and the
   host's next IN on EP1 gets the CSW again with the old toggle, ACKs it and drops it. The next command's EP2 halt
   is requested once its CSW is built, not when the sequencer takes it, since a host in its data-out phase sends no
   IN on EP1 until EP2 stalls. A repeated OUT packet (toggle
   unchanged) is ACKed and dropped whatever the room, and a new OUT packet is NAKed while the receive FIFO cannot take
   a whole packet. Until a packet with the new toggle arrives, a PING is ACKed even without room, so that the host
   can send its repeat.

Resets and order
----------------

10. A USB bus reset flushes both sides of the receive, transmit and event FIFOs, drops every entry and slot, ends the
    eMMC transfer in flight and discards the whole device queue with CMD48. No CMD13, CMD44 or CMD46 goes out before
    that CMD48 completes. Without the flush, a command IU left in the receive FIFO is parsed after the reset and runs
    a command that no one waits for.
11. The order of a status IU on EP1 and the ACK of the command OUT that caused it is free. A host whose ACK was lost
    may receive READ READY or TASK SET FULL before its repeated OUT is ACKed, and must accept it.

Status pick
-----------

12. The status request is taken from the oldest entry eligible for READ READY, WRITE READY or status, or from the
    head of the immediate-response queue. While both have work they take turns, starting with an entry after reset. An
    immediate answer such as TASK SET FULL must not wait behind a stream of completions, and the six-cycle point is
    stated for a completion without contention, so the turns leave it as it is. The pipeline model still checks the
    earlier rule, which served the queue only in a cycle with no eligible entry.
13. One registered status request sits between the pick and the status builder, and the pick waits while it is full.
    The builder takes a request only when it is idle or writes the last word of the IU before, so word 0 of every IU,
    written two cycles after its request is taken, finds the status SRAM port free. The picked entry waits in the
    request, and no stage stalls.
14. An entry is retired when the builder takes the request for its Sense IU or CSW. The request carries the host tag,
    loaded from the entry at the pick, and the builder keeps it from then on, so a new command can take the entry in
    the next cycle. The CSW tag comes from the transport, which holds the CBW until the next CBW arrives.
15. Each entry state has at most one writer per cycle. Cycle 2 writes it only from active, the pick only from an
    eligible state and ``din_done`` only from the data state.
16. The task ID is freed by the completion's map lookup in cycle 1, and the eMMC host writes that map entry again only
    after it. At the CMD line's pace this holds by hundreds of cycles.

Endpoint 0
----------

17. The engine passes an endpoint 0 event to the core only while no flush runs, and the request's status stage gets
    NAK until its event is queued. SET_CONFIGURATION, SET_INTERFACE and the Mass Storage Reset each start a flush and
    hold their status stage until that flush is over. Otherwise the host's next request can queue its event ahead of
    the flush, which clears it, and a vendor write or a change of setting completes on the bus without reaching the
    core.

Each counterexample that the models found with a rule turned off is a testbench case, listed with the models.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - instances
     - macro
     - contents
   * - ``u_buf.bank[0..7]``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - sector buffer, four 512-byte slots each, 32 slots
   * - ``u_task.ctx_cmd``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - per tag, written once when the command is taken: LBA and transfer length
   * - ``u_task.ctx_prog``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - per tag, written by the split: next LBA and sectors left
   * - ``u_stat.mem``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Sense, Response and READY IUs, CSWs, and the BOT sense data

Direction, LUN and the failed flag of each tag sit in registers beside its state, because the 64-bit context word is
full with the LBA and the length. A failed device task ends its tag in CHECK CONDITION, MEDIUM ERROR (ASC 11h for a
read, 0Ch for a write).

Every macro sits behind a wrapper (``mem_512x32``, ``mem_64x64``) that ties ``A_DLY`` high, brings out the BIST port
and compares March reads locally. The wrapper's output register is the one register behind the data output, and it
serves the port and the March compare alike. The compare takes it a cycle after it loads, three register stages after
the read.

Throughput
==========

A high-speed microframe is 125 us, or 7,500 byte times, and a bulk transaction costs about 55 byte times of protocol
overhead beside its payload. A single-sector UAS task puts four packets on the bus: the 32-byte Command IU, the 4-byte
READ READY or WRITE READY IU, the 512-byte data packet and the 16-byte Sense IU, 784 byte times in all. One microframe
therefore holds at most 7,500 / 784 = 9.6 such tasks, that is 9.6 data packets and 38 bulk packets, whatever the
device does.

The eMMC bus gives a similar ceiling. At 31.25 MHz and 8-bit DDR a sector takes 256 clocks of data, 16 of CRC and 2 of
start and end bits, 274 clocks or 8.77 us, so the data lines alone could carry 14.3 sectors a microframe. Each device
task adds its queue and execute commands, and the execute command needs the data lines idle, so a mix of reads and
writes stays near 10 sectors per microframe.

At 125 MHz the USB side needs one 32-bit word every 8.3 core cycles (60 Mbyte/s) and the eMMC side one every 8. A
sector occupies a bank port for 128 cycles, so both ports are served at once with room to spare.

The specification's goal counts every bulk packet the device accepts or sends (13 per microframe). Thirteen 512-byte
packets, the high-speed bulk maximum, is out of reach for the sustained workload on the USB bus itself, so the workload
reports the data and eMMC rates beside the goal and the run record compares them with the ceilings above.

Pads
====

There are 80 pads: 58 signal, six core VDD, six core VSS, five IOVDD and five IOVSS. Pad cells start 140 um inside the
die edge (70 um of bond pad and 70 um for the seal ring). Every signal pad except the five TAP pins has boundary cells.
The north side carries two I/O supply pairs because its sixteen bidirectional outputs switch together, and every side
carries at least one core supply pad per rail. The order of pads on each side is in the interface document.

In scan mode ``utmi_data[7:0]`` are the eight scan inputs and ``utmi_data[15:8]`` the eight scan outputs. Outputs are
held to an 8 pF board load, which stays inside the bidirectional pads' output tables with the pad's own pin and wire.
Pad inputs are constrained with a board input transition inside the pad tables' 3.5 ns range.

Floorplan
=========

The die is the core plus 720 um in each direction: on each side 40 um for the core ring, 180 um of pad cell and
140 um for the bond pad and seal ring. The plan started from a 1,760 um square core. The first placement of the real
netlist filled 54% of it before the clock tree and hold repair, so the core grew to 1,840 um. The first routed chip
filled 53.7% of that, and the core was fixed at RTL freeze at 1,880 um with a 2,600 um die (derived under Sizes and
margins). The 22 pads of the north side need 22 x 80 = 1,760 um of pad row between two 180 um corner
cells, so the die could not shrink below 2,400 um in any case.

Core coordinates start at the core's southwest corner. The regions are the plan's, stretched by 1,840 / 1,760. At
1,880 um the macros and regions keep these places, and the outer regions reach the east and north edges at 1,880 um.

==============  ==========================================  ===========================================================
region          place (um)                                  contents
==============  ==========================================  ===========================================================
bank array      x 544 to 1,605, y 826 to 1,814              two columns of four banks; in each column an MX bank (pins
                                                            up) under an R0 bank (pins down) around a 92 um pin
                                                            channel, the two pairs back to back; a 228 um spine between
                                                            the columns for the bank registers and port multiplexers
USB side        x 0 to 544, y 941 to 1,880                  packet engine, crossing FIFOs, configuration; status SRAM
                                                            below it against the west edge (y 620 to 811), pins down
                                                            toward the parser
control         x 261 to 1,150, y 157 to 826                transport, task table; the two context SRAMs back to back,
                                                            the lower R0 with pins toward the parser, the upper MX with
                                                            pins toward the task table, 40 um halo on pin sides
eMMC side       x 1,605 to 1,880 above y 826, and           eMMC host, its DDR registers next to the east pads
                x 1,150 to 1,880 below it
test            x 0 to 418, y 0 to 418                      clock and reset entry, TAP, BIST controller
==============  ==========================================  ===========================================================

The status SRAM first sat at the USB side's south edge, where it took 417 of the 544 um that the traffic between
the USB side and the control region must pass, and global routing overflowed by 6,108 tracks beside it (run record
*Global route and the status SRAM*). Against the west edge it leaves that path free.

The banks stay in the northeast, far from the clock pad, because the board footprint fixes the clock and reset pads
in the southwest corner. Macros are R0 or MX only, on the manufacturing grid, with a 20 um halo on pinless edges. The
spine holds about 670 registers, 350 multiplexers, two 32-bit 8:1 read multiplexers and a hold buffer at each SRAM
input, about 61,000 um2 against 160 x 895 um of rows, or 43% before the clock tree.

Clock tree
==========

``core_clk`` enters in the southwest corner. The trunk from the pad to its first buffers uses a non-default rule of
twice the minimum width and spacing, and is the only net with that rule below the clock root. Pre-placed buffers carry
it diagonally to a root near the south edge of the bank array, and the tree builder balances every sink below that
root, the SRAM clock pins included. ``utmi_clk`` gets its own tree in the northwest and ``jtag_tck`` one that follows
the pad ring, because boundary cells sit at every pad. Scan chains are ordered by tree, and a chain that must change
tree passes a lock-up latch (``sg13g2_dllrq_1``).

Power grid
==========

Metal1 carries the cell rails. Metal5 carries horizontal straps, including straps over every SRAM that cross its Metal4
supply pins (VDD!, VDDARRAY!, VSS!). TopMetal1 carries vertical straps and the east and west sides of the core ring,
TopMetal2 horizontal straps and the north and south sides. The twelve core supply pads feed the ring. Signals stay on
Metal1 to Metal5, so the Metal5 straps over the banks are narrow and regular to leave tracks for the crossbar. Metal1
rails reach the grid only where TopMetal1 straps cross them, so a TopMetal1 strap runs over the spine and over every
channel that holds rows.

Test
====

The TAP follows IEEE 1149.1-2013 with a 5-bit instruction register: BYPASS, IDCODE, SAMPLE/PRELOAD, EXTEST, CLAMP, and
the private SCAN_MODE, MBIST_CONTROL and MBIST_STATUS. SCAN_MODE sets test mode, which turns the UTMI data pads into
scan ports, takes scan enable from its pad and clocks the UTMI domain from ``core_clk``. The TAP and the boundary
register are not scanned. Eight chains are stitched by location after global placement, ordered by clock tree and
balanced within 5%, and none ends on a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` behind the
``clk_gate`` wrapper, with the test enable on scan enable.

Memory BIST runs March C- on all eleven SRAMs through their BIST ports at 125 MHz, at most four SRAMs at a time (banks
0 to 3, banks 4 to 7, then the two context SRAMs with the status SRAM). An access costs about 40 pJ, so four SRAMs at
one access a cycle draw about 4 x 125 MHz x 40 pJ = 20 mW, far above their share in the workload. Each SRAM's supply
connection is sized for one access every cycle.

Spare cells and revision bits
=============================

Release 2.0 keeps release 1.1's function, pads, outline and floorplan, and is laid out so that a later fix can be
made in the metal layers alone. Release 1.1's fix of 75 register inputs needed new cells and so every layer. Two
additions serve such fixes: islands of spare cells spread over the core, and revision bits whose value a metal change
can move.

Spare-cell islands
------------------

An island contains 15 cells:

==========================================================  ======  ============================================
cells                                                       count   use
==========================================================  ======  ============================================
``sg13g2_sdfrbpq_1``                                        2       a register with reset
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``     2 each  simple gates
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``   1 each  selection, AND-OR terms, parity, a buffer
``sg13g2_xor2_1``, ``sg13g2_buf_2``
``sg13g2_tielo``, ``sg13g2_tiehi``                          1 each  the island's own ties
==========================================================  ======  ============================================

The cells of an island take 64.8 um of row, about 245 um2. Instances are named ``spare_KK_CELL`` after the island's
number (``spare_07_dff_0``, ``spare_07_nand2_1``, ``spare_07_tielo``), and the tie cells drive ``spare_KK_low`` and
``spare_KK_high``. Every input of a spare gate is on ``spare_KK_low`` and every output is open. A spare register has D,
SCD and SCE on ``spare_KK_low`` and RESET_B on ``spare_KK_high``.

The clock pin of a spare register is a normal sink of the free-running tree of the domain around its island
(``utmi_clk`` in the packet engine's part of the USB side, ``core_clk`` elsewhere), and the tree builder balances it
with the rest. A tied clock would leave two unclocked register pins an island, which the constraint check of every
mode rejects. A fix could not clock a spare register later either, because a leaf net already has up to eight sinks
near the 150 ps slew limit and a metal-only change cannot add a buffer. Spare registers stay out of the scan chains,
so the stitch query leaves out spare cells by name and the scan check counts them apart. The repair stages leave
spare cells and revision cells alone by name, without dont-touch on the registers, which would stop the tree builder.

The islands are placed and fixed at the floorplan, before global placement. The floorplan script finds the
standard-cell rows and blockages by query and hands them to ``scripts/spare_islands.py``, which samples every second row
at 10 um steps and chooses island places (two whole rows, every 60 sites) so that each sample lies within 300 um
(Manhattan) of an island's outline, less the sampling steps. A plain greedy cover took 43 islands. Starts from a
centred square lattice of 600 um pitch, completed greedily, pruned of islands that others make redundant, and then
pairs of islands merged into one place where one place reaches both pairs' own samples, took 29. The 300 um bound
keeps a fix's new wire to about 0.1 ns, a little over 1% of the 8.000 ns period. Islands beyond those of the cover go
to the control region (transport parser and task table), two of every three, and then to the eMMC side, each farthest
from the islands so far.

The count is set from release 2.0's placed cell area, so that the routed utilization stays at or under 52.0%. Release
1.1's routed layout used 51.72% of the core, and every island adds 245 um2, 0.007% of it. With 30 islands, one beyond
the cover, release 2.0's placed design used 48.5% and its routed layout 51.81% (run ``closure_2_0``), which leaves
about 6,600 um2 to the limit. Release 2.0 has 30 islands. Their lower-left corners in core coordinates, as the floorplan script placed them, are
below. Island 06 is the one beyond the cover, in the task table's region. The islands in the packet engine's part
of the USB side (14, 19 and 22) take ``utmi_clk``.

======  ==========  =========  ========  ======  ==========  =========  ========  ======  ==========  =========  ========
island  x (um)      y (um)     clock     island  x (um)      y (um)     clock     island  x (um)      y (um)     clock
======  ==========  =========  ========  ======  ==========  =========  ========  ======  ==========  =========  ========
00      202.56      0.00       core_clk  10      755.04      665.28     core_clk  20      1845.12     1270.08    core_clk
01      807.36      0.00       core_clk  11      1359.84     665.28     core_clk  21      0.96        1421.28    core_clk
02      1354.56     60.48      core_clk  12      1845.12     665.28     core_clk  22      461.76      1542.24    utmi_clk
03      1845.12     60.48      core_clk  13      0.96        846.72     core_clk  23      1066.56     1542.24    core_clk
04      576.96      241.92     core_clk  14      489.60      967.68     utmi_clk  24      1671.36     1542.24    core_clk
05      0.96        272.16     core_clk  15      1068.48     967.68     core_clk  25      1066.56     1572.48    core_clk
06      317.76      302.40     core_clk  16      1626.72     997.92     core_clk  26      173.76      1844.64    core_clk
07      1066.56     362.88     core_clk  17      980.16      1058.40    core_clk  27      749.76      1844.64    core_clk
08      1671.36     362.88     core_clk  18      1124.16     1058.40    core_clk  28      1354.56     1844.64    core_clk
09      288.96      574.56     core_clk  19      288.96      1118.88    utmi_clk  29      1845.12     1844.64    core_clk
======  ==========  =========  ========  ======  ==========  =========  ========  ======  ==========  =========  ========

A fix takes the island nearest to the logic it changes. The spare's inputs are cut from ``spare_KK_low`` in metal and
wired to the logic, and its output is routed to its new loads. The revision bits are moved in the same metal change.

Revision bits
-------------

The IDCODE version field (bits 31:28) comes from the ``revision_id`` wrapper in the TAP. Each bit has a
``sg13g2_tiehi`` (``hi_N``) and a ``sg13g2_tielo`` (``lo_N``), placed side by side and fixed in the test region beside
the TAP. The bit's net leaves from the cell of the release's value, and the other cell of the pair drives a net that
nothing reads, so a later revision changes a bit by moving one connection in metal. Synthesis keeps both cells and
does not carry the constant into the IDCODE register. Release 2.0 takes bit 1 from ``hi_1`` and the other bits from
their tie-low cells, so it reads version 2h (IDCODE 24B55FFDh). Release 3.0 takes bit 2 from ``hi_2`` and reads
version 4h (IDCODE 44B55FFDh).

The version bits of the IDCODE shift register reset to a fixed 0h and take the revision nets only at Capture-DR. A
reset value taken from the nets would make synthesis choose a set or a reset flop by the release's value (release 1.1
had to swap that register's cell), and a metal-only change cannot swap a cell. IEEE 1149.1 always passes Capture-DR
before Shift-DR, so the 0h is never shifted out.

The floorplan check in CI holds the island count, their mix, places and ties, the 300 um rule and the revision
pairs. A netlist copy with one revision bit moved to the other cell of its pair must read the changed IDCODE in the
boundary-scan run and fail it.

Sizes and margins
=================

Core area
---------

The nine 512x32 macros measure 416.64 x 191.34 um (79,720 um2 each) and the two 64x64 macros 784.48 x 64.36 um
(50,490 um2 each), 0.818 mm2 in all. The plan estimated 0.80 mm2 of cells after scan, tree and repair, which gave
1.62 mm2 / 0.52 = 3.11 mm2 of core at 52% utilization, the 1,760 um square.

The first placement of the real netlist (run ``place_repair_tck_out``) had 0.83 mm2 of placed and repaired cells, or
53.9% of that core before the clock tree and hold repair. Allowing 0.09 mm2 for the tree and for hold buffers at the
SRAM inputs and along the chains, the routed cells come to about 0.92 mm2, and (0.92 + 0.83) / 0.52 = 3.37 mm2, a core
of 1,835 um, and the core was first set to 1,840 um.

The outline is fixed at RTL freeze from the routed cell area, so that the routed utilization (cells and macros over
the core area) is at most 52%. The first routed chip at 1,840 um (run ``routed``) had 0.995 mm2 of cells with antenna
diodes, so (0.995 + 0.818) / 0.52 = 3.49 mm2, a core of 1,868 um. The tree and repair add cells on a larger core too,
so the core is 1,880 um and the die 2,600 um. The routed chip on that outline (run ``routed_1880``) has 1.000 mm2 of
cells and reads 51.6%.

SRAM read path
--------------

With a 6.7 ns access, 5% late derate on it (0.33 ns) and 0.26 ns of setup uncertainty, 8.000 - 7.02 - 0.26 = 0.72 ns
remain for the wire to the capture register and its setup, about 0.5 ns after setup. The capture register must sit at
the macro's pins.

Clock insertion
---------------

The insertion budget at the slow corner is 3.5 ns from the pad: about 0.3 ns for the pad, 0.5 ns for the 1.9 mm
trunk, and 1.8 ns below the root through five fanout-8 levels and a clock gate. Skew is held to 0.6 ns.

The tree is balanced on placement estimates, and the routed wires can bring an SRAM's clock pin in ahead of every
register's. The timing ECO therefore times the clock pins on sign-off's extraction and gives such an SRAM a buffer
at its pin, just enough to bring it level with the earliest register. The SRAM read path gives up that delay, about
0.2 ns for a ``buf_2`` (run ``closure_3_0h``).

Static IR drop
--------------

The limit is 2% per rail at 1.25 times peak power. Static drop scales with current, so the limit at the workload's own
power is 2% / 1.25 = 1.6%, or 17.3 mV of 1.08 V at the slow corner, where power and drop are taken.

Current density
---------------

Every core grid segment and via must carry at most 60% of the technology LEF's DC limit at 1.25 times the workload
current, that is at most 48% of the limit at the workload current itself.

============  ====================  ======================  ===============================
layer         LEF DC limit          60% at 1.25x peak       equivalent at the workload
============  ====================  ======================  ===============================
Metal1        1 mA/um               0.6 mA/um               0.48 mA/um
Metal2-5      2 mA/um               1.2 mA/um               0.96 mA/um
Via1-4        0.4 mA per cut        0.24 mA                 0.192 mA
TopVia1       1.4 mA per cut        0.84 mA                 0.672 mA
TopMetal1     15 mA/um              9 mA/um                 7.2 mA/um
TopVia2       10 mA per cut         6 mA                    4.8 mA
TopMetal2     16 mA/um              9.6 mA/um               7.68 mA/um
============  ====================  ======================  ===============================

The figures that depend on SRAM current rest on the SRAM Liberty models and are marked as estimates in the reports.
