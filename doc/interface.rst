=====================
kourou-udc interface
=====================

To a USB host, kourou-udc is a high-speed mass-storage device with one logical unit that speaks Bulk-Only Transport
(BOT) and USB Attached SCSI (UAS). To an eMMC 5.1 device, it is a host that identifies the device once, switches it to
an 8-bit DDR bus and then moves sectors only through the device's command queue. A board sees the chip through its 80
pads, a UTMI+ PHY on one side and the eMMC device on the other, and a test engineer through the IEEE 1149.1 TAP. Every
rule below is taken from the RTL. The structure behind it is in the specification (*kourou-udc specification*), and the
board and integration requirements are in *kourou-udc integration notes*.

Pins
====

==========================  =====  ======  ==========================================================================
pin                         dir    side    function
==========================  =====  ======  ==========================================================================
``core_clk``                in     south   core clock, 125 MHz (25 MHz in scan shift)
``core_rst_n``              in     south   chip reset, active low, asynchronous assert
``jtag_tck``                in     south   test clock, up to 10 MHz
``jtag_tms``                in     south   test mode select
``jtag_tdi``                in     south   test data in
``jtag_tdo``                out    south   test data out, driven only in Shift-IR and Shift-DR
``jtag_trst_n``             in     south   TAP reset, active low. Needs a board pull-down
``scan_en``                 in     south   scan enable, read only in test mode
``strap_write_protect``     in     south   1: every WRITE ends in CHECK CONDITION, DATA PROTECT
``strap_bot_only``          in     south   1: the UAS alternate setting is not offered
``strap_self_powered``      in     south   reported in the configuration descriptor
``strap_product_id[2:0]``   in     south   low bits of the USB product ID
``emmc_rst_n``              out    east    eMMC hardware reset
``emmc_clk``                out    east    eMMC clock, 398 kHz in identification, 31.25 MHz in transfer
``emmc_cmd``                inout  east    eMMC command line (open drain in identification)
``emmc_dat[7:0]``           inout  east    eMMC data, 8-bit DDR
``utmi_data[15:0]``         inout  north   UTMI+ data. Scan inputs [7:0] and scan outputs [15:8] in test mode
``utmi_clk``                in     west    PHY clock, 30 MHz
``utmi_txvalid``            out    west    UTMI+ transmit valid, low byte
``utmi_txvalidh``           out    west    UTMI+ transmit valid, high byte
``utmi_txready``            in     west    UTMI+ transmit ready
``utmi_rxactive``           in     west    UTMI+ receive active
``utmi_rxvalid``            in     west    UTMI+ receive valid, low byte
``utmi_rxvalidh``           in     west    UTMI+ receive valid, high byte
``utmi_rxerror``            in     west    UTMI+ receive error
``utmi_linestate[1:0]``     in     west    UTMI+ line state
``utmi_opmode[1:0]``        out    west    UTMI+ operational mode
``utmi_xcvrselect[1:0]``    out    west    UTMI+ transceiver select
``utmi_termselect``         out    west    UTMI+ termination select
``utmi_suspend_n``          out    west    UTMI+ suspend, active low
``utmi_reset``              out    west    PHY reset
==========================  =====  ======  ==========================================================================

Pad order
---------

=========================  =====================================================================================
side                       pads, in order from the corner named first
=========================  =====================================================================================
south, from the west (20)  ``core_clk``, ``core_rst_n``, VSS, VDD, ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``,
                           ``jtag_tdo``, ``jtag_trst_n``, IOVSS, ``scan_en``, ``strap_write_protect``,
                           ``strap_bot_only``, ``strap_self_powered``, VDD, VSS, ``strap_product_id[2:0]``, IOVDD
east, from the south (17)  VDD, VSS, ``emmc_rst_n``, ``emmc_dat[7:4]``, IOVSS, ``emmc_clk``, IOVDD, ``emmc_cmd``,
                           ``emmc_dat[3:0]``, VSS, VDD
north, from the east (22)  IOVSS, VSS, ``utmi_data[15:12]``, IOVDD, ``utmi_data[11:8]``, VDD, ``utmi_data[7:4]``,
                           IOVSS, ``utmi_data[3:0]``, IOVDD
west, from the north (21)  IOVSS, ``utmi_txvalid``, ``utmi_txvalidh``, ``utmi_txready``, ``utmi_rxactive``,
                           ``utmi_rxvalid``, ``utmi_rxvalidh``, ``utmi_rxerror``, VDD, ``utmi_clk``, VSS,
                           ``utmi_linestate[1:0]``, ``utmi_opmode[1:0]``, ``utmi_xcvrselect[1:0]``,
                           ``utmi_termselect``, ``utmi_suspend_n``, ``utmi_reset``, IOVDD
=========================  =====================================================================================

Port timing
===========

All figures hold at the slow corner (1.08 V, 125 C) with 5% on-chip variation, and hold also at the fast corner.

==================  ===================  =====================================================================
interface           reference            budget
==================  ===================  =====================================================================
UTMI+ inputs        ``utmi_clk`` at pin  valid 14 ns after the edge at the latest, held 2 ns after it
UTMI+ outputs       ``utmi_clk`` at pin  15 ns of external setup
eMMC data           ``emmc_clk`` pin,    7 ns in and out against each edge (DDR)
                    both edges
eMMC command,       ``emmc_clk`` pin,    7 ns in and out
reset               rising edge
JTAG                ``jtag_tck`` at pin  30 ns in and out
every output        board                8 pF load
every input         board                transition up to 3.5 ns
==================  ===================  =====================================================================

Core clock rate
===============

The chip runs at one core clock period, 8.000 ns (125 MHz), which the RTL holds in ``udc_pkg::CORE_PERIOD_NS``. A
value that the interface fixes in time or in frequency is counted in core cycles from that period by the rules below,
where f is the core clock rate in whole megahertz (1000 divided by the period in ns, rounded to the nearest integer).
The testbench derives its expected values from the period that it runs at by the same rules.

======================================  ===============================================  ==========================
value                                   rule                                             at 8.000 ns (f = 125)
======================================  ===============================================  ==========================
identification clock divide N           the smallest even N with f / N at most 400 kHz   314 (398.1 kHz)
``emmc_clk`` half period in             N / 2 core cycles                                157 (1.256 us)
identification
lost-ACK timeout at reset (03h)         500 us, that is 500 f core cycles                62,500 (F424h)
transfer clock                          f / 4                                            31.25 MHz (32.0 ns)
======================================  ===============================================  ==========================

Every other count in this document is fixed in core cycles, whatever the period (the 4-cycle Mass Storage Reset, the
16 cycles of ``utmi_suspend_n`` before a resume is taken, the 128 cycles between status polls, the 1,024 cycles of
``utmi_reset``, the 5,120 cycles of a BIST group). The times given beside them are at 125 MHz. Counts of
``utmi_clk`` or ``emmc_clk`` cycles do not depend on the core period.

USB device
==========

Link and speed
--------------

The packet engine runs UTMI+ level 0 with a 16-bit data bus on ``utmi_clk`` (30 MHz). After the chip reset it sits
in the full-speed idle state with full-speed terminations (``utmi_xcvrselect`` = 01, ``utmi_termselect`` = 1,
``utmi_opmode`` = 00), so the PHY connects the device. Every bus reset runs the high-speed detection handshake, and a
host that answers the chirp gets a high-speed device. Times below count PHY clock cycles, and each minimum carries
500 ppm of margin for a fast PHY clock.

=======================================  ==================  ===============================================
event                                    PHY cycles          time
=======================================  ==================  ===============================================
SE0 seen as a bus reset (full speed,     76                  2.53 us of SE0
suspend)
device Chirp K                           30,016              1.0005 ms, starting about 2.6 us after SE0
wait for the host's chirps               up to 30,016        then high speed, or full speed without them
each host K or J counted                 76                  2.53 us. Three K-J pairs select high speed
idle before suspend (full speed) or      90,048              3.0016 ms without bus activity
reversion to full speed (high speed)
reversion to the line sample             3,008               100.3 us. SE0 means reset, J suspend
=======================================  ==================  ===============================================

During the chirp the engine drives ``utmi_opmode`` = 10 and ``utmi_xcvrselect`` = 00 and sends K by holding
``utmi_txvalid`` and ``utmi_txvalidh`` with data 0000h. In high speed it drives ``utmi_termselect`` = 0. A high-speed
device learns of a bus reset only through the 3 ms reversion, so its Chirp K starts about 3.10 ms after the host's SE0
began. A run without the host's chirps ends in full speed. In both cases the end of the handshake gives a one-cycle
clear of the address, configuration, alternate setting, endpoint 0 state, data toggles, halts and pending
transactions, and sends a bus-reset event to the core, which flushes the crossing FIFOs and drops every task (see
Resets).

After 3 ms of idle the engine enters suspend and asks the core-side line monitor to drive ``utmi_suspend_n`` low. The
monitor samples ``utmi_linestate`` on ``core_clk``, because the PHY may stop ``utmi_clk``. A line state other than J
for 16 core cycles raises ``utmi_suspend_n`` again. A K held for 2.53 us then resumes at the speed used before, and an
SE0 held as long runs a bus reset. Remote wakeup is not offered.

A data packet that the engine sends starts 4 PHY cycles after ``utmi_rxactive`` falls at the end of the token, a
handshake 3 cycles after it. Both are counted in rising ``utmi_clk`` edges, from the first edge with ``utmi_rxactive``
low to the first edge with ``utmi_txvalid`` high. After an OUT token or an IN data packet the engine waits 48 cycles (1.6 us) in high speed
and 42 cycles (1.4 us) in full speed for the host's packet before it gives up.

Descriptors
-----------

=========================  ==================================================================================
field                      value
=========================  ==================================================================================
bcdUSB                     0200h (device and device qualifier)
class, subclass, protocol  00h, 00h, 00h (class per interface)
bMaxPacketSize0            64
idVendor                   1209h, a placeholder (see *kourou-udc integration notes*)
idProduct                  0000h + ``strap_product_id`` (0000h to 0007h), a placeholder
bcdDevice                  0100h
strings                    iManufacturer 0, iProduct 1, iSerialNumber 2
configurations             one, bConfigurationValue 1, iConfiguration 0
wTotalLength               85 bytes, or 32 with ``strap_bot_only`` = 1 (alternate setting 1 left out)
bmAttributes               80h, with bit 6 set when ``strap_self_powered`` = 1
bMaxPower                  FAh (500 mA)
string 0                   LANGID 0409h
string 1                   "kourou-udc"
string 2                   "000000000001"
=========================  ==================================================================================

The configuration has one interface (number 0) with two alternate settings. Every bulk endpoint has wMaxPacketSize
512 in high speed and 64 in full speed, and bInterval 0. The other-speed configuration (type 07h) has the same
content with the packet sizes of the speed not in use, and the device qualifier reports one configuration and a
64-byte endpoint 0.

=========  =======================  ===========  ==================================================================
setting    class, subclass, proto.  endpoints    order in the descriptor
=========  =======================  ===========  ==================================================================
0 (BOT)    08h, 06h, 50h            2            81h bulk IN, 02h bulk OUT
1 (UAS)    08h, 06h, 62h            4            02h with pipe usage 1 (command), 81h with pipe usage 2 (status),
                                                 83h with pipe usage 3 (data-in), 04h with pipe usage 4 (data-out)
=========  =======================  ===========  ==================================================================

Each UAS endpoint descriptor is followed by a 4-byte pipe usage descriptor (type 24h, pipe ID, reserved byte).
GET_DESCRIPTOR ignores the descriptor index of the device and configuration descriptors and the language ID of
strings. Descriptor types other than 01h, 02h, 03h, 06h and 07h, and string indices above 2, are answered with STALL.

Endpoints
---------

==========  =======  ========================  ===============================  ==============================
endpoint    type     max packet (high, full)   BOT (setting 0)                  UAS (setting 1)
==========  =======  ========================  ===============================  ==============================
0           control  64, 64                    requests below                   requests below
1 IN        bulk     512, 64                   bulk-in, data-in and CSW         status pipe (pipe ID 2)
2 OUT       bulk     512, 64                   bulk-out, CBW and data-out       command pipe (pipe ID 1)
3 IN        bulk     512, 64                   not present                      data-in pipe (pipe ID 3)
4 OUT       bulk     512, 64                   not present                      data-out pipe (pipe ID 4)
==========  =======  ========================  ===============================  ==============================

Bulk tokens are answered only while the device is configured, EP3 and EP4 only in alternate setting 1. The core
moves sectors only in 512-byte packets, so only high-speed bulk transfers carry data (see Open points).

A bulk OUT or PING is answered as follows, in this order.

==================================================================  ==========================================
condition                                                           handshake
==================================================================  ==========================================
endpoint halted                                                     STALL
a flush is running                                                  NAK (PING: NAK)
good data packet with the old toggle (a repeat)                     ACK, and the packet is discarded
the receive FIFO holds more than four entries, the core has no      NAK (PING: NAK unless a repeat can come)
room for the endpoint, or the core's room has not yet dropped
since the last accepted packet
good data packet with the expected toggle                           NYET in high speed, ACK in full speed
                                                                    (PING with room: ACK)
CRC error, bit-stuff error or more than the maximum packet size     none, and the packet is discarded
==================================================================  ==========================================

Because every good new packet in high speed gets NYET, the host sends PING before each further OUT packet.

A host that lost the NYET or ACK of a packet sends the same packet again, and it gets ACK even while the core has no
room, because the core already has its data. A PING carries no toggle, so a repeat can still come from the moment a
packet is accepted until the next good packet with the new toggle arrives. In that time a PING is ACKed whatever the
room. If the host had seen the handshake, its next packet is new, and it is NAKed while there is no room.

A bulk IN is answered with STALL when the endpoint is halted and with NAK while a flush or a discard runs. It is
answered with data when the packet at the head of the transmit path belongs to this endpoint and is ready (its end
is in the crossing FIFO or 24 words are). The data PID follows the endpoint toggle, which flips on the host's ACK. An
IN without an ACK within 1.6 us leaves the toggle unchanged, and the core offers the same packet again, so the
host's next IN gets it with the same PID. An IN for the other IN endpoint gets NAK meanwhile, and the repeat stays
ready for its own endpoint. Only a packet that the core has given up or withdrawn is discarded at such an IN (see
Lost ACK on the last data-in packet and Task management). A packet whose words do not reach the PHY in time is
closed with an inverted CRC, so the host drops it and the replay starts clean.

Requests on endpoint 0
----------------------

A good 8-byte SETUP in DATA0 is always ACKed and replaces any transfer in progress. An IN data stage is sent in
packets of up to 64 bytes and is at most wLength long. The status stage of a request without data is a zero-length
DATA1 IN. Any request that the table does not list, or that fails its condition, is answered with STALL.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - request
     - type, code
     - condition
     - effect
   * - GET_STATUS (device)
     - 80h, 00h
     - none
     - 2 bytes: bit 0 = ``strap_self_powered``, remote wakeup 0
   * - GET_STATUS (interface)
     - 81h, 00h
     - configured, wIndex 0
     - 2 bytes, 0000h
   * - GET_STATUS (endpoint)
     - 82h, 00h
     - wIndex names endpoint 0 (00h, 80h), or 81h, 02h when configured, or 83h, 04h in setting 1
     - 2 bytes: bit 0 = halt
   * - CLEAR_FEATURE (endpoint)
     - 02h, 01h
     - wValue 0 (ENDPOINT_HALT), endpoint as above
     - clears the halt and the data toggle, and tells the core
   * - SET_FEATURE (endpoint)
     - 02h, 03h
     - wValue 0, endpoint as above
     - sets the halt (no effect on endpoint 0)
   * - SET_ADDRESS
     - 00h, 05h
     - wValue 0 to 127
     - address taken after the status stage
   * - GET_DESCRIPTOR
     - 80h, 06h
     - a descriptor listed above
     - the descriptor
   * - GET_CONFIGURATION
     - 80h, 08h
     - none
     - 1 byte, 0 or 1
   * - SET_CONFIGURATION
     - 00h, 09h
     - wValue 0 or 1
     - configured or not, setting 0, halts and toggles cleared. The core flushes, drops every task and uses BOT
   * - GET_INTERFACE
     - 81h, 0Ah
     - configured, wIndex 0
     - 1 byte, the alternate setting
   * - SET_INTERFACE
     - 01h, 0Bh
     - configured, wIndex 0, wValue 0, or 1 when ``strap_bot_only`` = 0
     - halts and toggles cleared. The core flushes, drops every task and uses UAS for setting 1 when ``uas_enable``
       is set, BOT otherwise
   * - Get Max LUN
     - A1h, FEh
     - configured, wIndex 0, wLength not 0
     - 1 byte, 00h
   * - Bulk-Only Mass Storage Reset
     - 21h, FFh
     - configured, wIndex 0, wLength 0
     - core reset
   * - vendor write
     - 40h, 01h
     - wLength 0
     - register wIndex[7:0] := wValue
   * - vendor read
     - C0h, 02h
     - wLength 2
     - 2 bytes, register wIndex[7:0], little-endian. The data stage gets NAK until the core answers

The device answers SET_FEATURE for the device (remote wakeup, test modes) and every other standard request with
STALL. Vendor requests ignore wIndex[15:8], so address 0105h reaches register 05h.

Six requests also send an event to the core: CLEAR_FEATURE of a bulk endpoint, SET_CONFIGURATION, SET_INTERFACE, the
Mass Storage Reset and both vendor requests. The engine queues such an event only while no flush of the crossing FIFOs
runs, and the request's status stage gets NAK until its event is queued, so no event is lost to a flush.
SET_CONFIGURATION, SET_INTERFACE and the Mass Storage Reset each start a flush, and their status stage gets NAK until
that flush is over. The host's next request therefore cannot queue its event ahead of the flush, which would clear it.

Vendor configuration registers
==============================

The registers hold 16 bits at 8-bit addresses and are reached only through the vendor requests on endpoint 0. They are
cleared by the chip reset only, except where the table says otherwise. A write to a read-only or unmapped address is
ignored, and a read of an unmapped address returns 0000h. A write takes effect in the core cycle after the event
reaches the core, and a read returns the value two core cycles after it.

=======  ====================  ======  ========  =========================================================
address  name                  access  reset     content
=======  ====================  ======  ========  =========================================================
00h      chip ID               RO      4B01h     fixed
01h      control               RW      0007h     bit 0 ``uas_enable``, bit 1 ``cmdq_enable``, bit 2
                                                 ``ddr_enable``, bits 15:3 read 0
02h      queue cap             RW      0020h     bits 5:0 largest number of device tasks in the eMMC queue,
                                                 0 for no cap of its own
03h      lost-ACK timeout      RW      F424h     core cycles, 500 us at reset (62,500, see Core clock rate), 0
                                                 turns the timer off
04h      status                RO      note 1    bit 0 ``strap_write_protect``, bits 3:1 ``strap_product_id``,
                                                 bits 7:4 eMMC state, bits 15:8 read 0
05h      queue depth           RO      0000h     bits 5:0 effective device queue depth, 0 until the eMMC bus
                                                 is set up
06h      USB error count       RO      0000h     saturating count, see note 2
07h      eMMC error count      RO      0000h     saturating count, see note 3
=======  ====================  ======  ========  =========================================================

A queue cap written as 0 reads back 0 and sets no cap of its own, so the device's CMDQ_DEPTH decides. A value above
32 becomes 32. The effective queue depth is the smaller of a cap other than 0 and the device's CMDQ_DEPTH + 1, and it
applies to the next device task ID handed out, while tasks already in the device stay. ``uas_enable`` takes effect at
the next SET_INTERFACE. ``cmdq_enable`` and ``ddr_enable`` are read only during identification, which follows the
chip reset, so a write changes nothing once that step has passed (see Open points). The lost-ACK timeout is used as
described in Lost ACK on the last data-in packet, and a new value applies from the next start of the timer.

Note 1. The status register shows the straps as they are now, with the eMMC state in bits 7:4.

========  =================================================================
state     meaning
========  =================================================================
0         reset pulse and power-up wait
1         identification
2         bus setup (clock, width, EXT_CSD, DDR, command queuing)
3         ready, no device task in the device
4         ready, device tasks in the device
5         discarding the device queue after a core reset or an abort
6         no command queuing (device or ``cmdq_enable``), no command is served
7         identification failed, until the chip reset
========  =================================================================

Note 2. The USB error count adds one for each bulk OUT data packet that the engine takes for the core and marks bad:
a CRC error, a receive error from the PHY (``utmi_rxerror``, a bit-stuff error for example), a data PID other than
DATA0 or DATA1, or more than the maximum packet size. A packet answered with NAK or STALL, a good repeat with the old
toggle and an IN packet that the host did not ACK are not counted. Like every vendor register, the count is cleared
only by the chip reset.

Note 3. The eMMC error count adds one for each failed identification step, failed queuing or execute command, CMD13
that failed on the line, and data transfer with a CRC, token or time-out error.

SCSI commands
=============

The transport decodes five operation codes. Every other code is rejected with CHECK CONDITION.

==========  ==============  ========================================================================
opcode      command         fields used
==========  ==============  ========================================================================
28h         READ(10)        LBA in CDB bytes 2 to 5, transfer length in bytes 7 and 8
2Ah         WRITE(10)       as READ(10)
88h         READ(16)        LBA in bytes 2 to 9 (bytes 2 to 5 must be 0), transfer length in 10 to 13
8Ah         WRITE(16)       as READ(16)
03h         REQUEST SENSE   allocation length in byte 4 (BOT only)
==========  ==============  ========================================================================

Other CDB fields (protection, DPO, FUA, group number, control) are ignored. A transfer length of 0 completes with GOOD
and moves no data. A command is checked in the order of the next table, and the first row that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 6 44 22 28

   * - order
     - case
     - status
     - sense key / ASC / ASCQ
   * - 1
     - BOT: CBW not exactly 31 bytes or wrong signature. UAS: an IU other than a Command IU of at least 32 bytes or
       a Task Management IU of at least 16 bytes
     - BOT: invalid CBW, no CSW. UAS: IU discarded, no answer
     - none
   * - 2
     - LUN not 0 (in BOT the whole bCBWLUN byte, in UAS bytes 8 to 15 of the Command IU)
     - CHECK CONDITION
     - 5h / 25h / 00h, LOGICAL UNIT NOT SUPPORTED
   * - 3
     - operation code not in the table above (REQUEST SENSE included, in UAS)
     - CHECK CONDITION
     - 5h / 20h / 00h, INVALID COMMAND OPERATION CODE
   * - 4
     - BOT only: dCBWDataTransferLength and direction disagree with the command (see Bulk-Only Transport)
     - phase error (CSW status 02h)
     - 5h / 24h / 00h, INVALID FIELD IN CDB
   * - 5
     - REQUEST SENSE (BOT)
     - GOOD, with sense data
     - none
   * - 6
     - READ or WRITE whose last block lies at 2\ :sup:`32` or above (a 16-byte CDB with LBA bits 63:32 set, or LBA
       plus transfer length above 2\ :sup:`32`)
     - CHECK CONDITION
     - 5h / 21h / 00h, LOGICAL BLOCK ADDRESS OUT OF RANGE
   * - 7
     - WRITE while ``strap_write_protect`` = 1
     - CHECK CONDITION
     - 7h / 27h / 00h, WRITE PROTECTED
   * - 8
     - a device task of the command failed on the eMMC bus
     - CHECK CONDITION
     - 3h / 11h / 00h (read), 3h / 0Ch / 00h (write), MEDIUM ERROR
   * - 9
     - every other command
     - GOOD
     - none

Rows 1 to 7 are answered at once, without a task table entry, so such a command gets its CHECK CONDITION also when all
16 tasks are busy, not TASK SET FULL. The range check knows no device capacity, so an access
past the end of the device is passed to the eMMC device, and a device that rejects it ends the command in row 8.

Bulk-Only Transport
===================

In alternate setting 0, and in setting 1 while ``uas_enable`` is 0, the transport runs BOT with one command at a time.
EP2 accepts a packet for the parser only while no command is in progress, and every sector moves in one 512-byte
packet on EP1 or EP2. A command is in progress until its CSW has been ACKed or sent once without an ACK.

Command Block Wrapper
---------------------

A CBW is valid when its packet has exactly 31 bytes and starts with dCBWSignature 43425355h. The parser then reads
dCBWTag, dCBWDataTransferLength, bit 7 of bmCBWFlags (1 = data to the host), the whole bCBWLUN byte and the CDB from
byte 15. bCBWCBLength and the reserved bits are not checked. A packet that the engine marked bad never reaches the
parser, and the host's retry is taken instead.

An invalid CBW halts EP1 and EP2 and gets no CSW. While the transport is in that state, every CLEAR_FEATURE(HALT) of
EP1 or EP2 is followed by a new halt of the same endpoint. Only a Bulk-Only Mass Storage Reset, a bus reset,
SET_CONFIGURATION or SET_INTERFACE ends it.

Data phase and residue
----------------------

The host's length (Hn none, Hi in, Ho out) is compared with what the command moves (Dn, Di, Do), counting a READ or
WRITE as 512 bytes per block and a REQUEST SENSE as its sense bytes. The cases of the Bulk-Only specification come out
as follows.

=========================================================  ===============================================
case                                                       outcome
=========================================================  ===============================================
Hn = Dn, Hi = Di, Ho = Do (1, 6, 12)                       data, CSW status 00h or 01h, residue 0
Hi > Dn, Hi > Di (4, 5)                                    data, then EP1 halted. The CSW follows the host's
                                                           CLEAR_FEATURE(HALT) of EP1
Ho > Dn, Ho > Do (9, 11)                                   data, then EP2 halted. The CSW follows at once
Hn < Di, Hn < Do, Hi < Di, Ho < Do, Hi <> Do, Ho <> Di     no data, CHECK CONDITION 5h / 24h / 00h, CSW
(2, 3, 7, 8, 10, 13)                                       status 02h (phase error)
=========================================================  ===============================================

Case 7 or 13 applies when the block count exceeds dCBWDataTransferLength / 512 rounded down. A command answered at
once with CHECK CONDITION moves no data, and the halt rule above applies with the whole length as residue. A phase
error halts the endpoint of the host's direction in the same way when the length is not 0.

dCSWDataResidue is dCBWDataTransferLength less 512 for each sector moved, or less the sense bytes sent. A data-in
sector counts as moved at the ACK of its packet. A data-out sector counts when its good 512-byte packet is
received.

Command Status Wrapper
----------------------

==========  =====  ==============================================================================
bytes       field  value
==========  =====  ==============================================================================
0 to 3      sig.   53425355h
4 to 7      tag    dCBWTag of the command
8 to 11     res.   dCSWDataResidue as above
12          stat.  00h GOOD, 01h any other SCSI status, 02h phase error
==========  =====  ==============================================================================

The CSW of a READ follows the ACK of its last data packet, and that of a WRITE follows the end of the device's busy
after the last sector. A host that lost the ACK of the last data packet and sends an IN for the CSW gets the data
packet again with the same PID, ACKs it, drops it and then gets the CSW.

When the host's ACK of a CSW is lost, the host has its CSW and sends the next CBW, which is taken. The CSW stays in
the transmit path until an ACK. The host's next IN on EP1, for the data or the CSW of the next command, gets it again
with the old PID, ACKs it and drops it. Such a copy may carry the residue of the next command. An EP2 halt of the next
command does not wait for that IN: EP2 is halted as soon as the command's CSW is ready, after the data that the command
takes. After the host's CLEAR_FEATURE(HALT) of EP2, its IN on EP1 gets the old copy and the next IN the new CSW.

REQUEST SENSE
-------------

REQUEST SENSE sends min(allocation length, 18) bytes of fixed-format sense data on EP1, then a CSW with status 00h.
The sense data are those of the last CSW with status other than GOOD since the last core reset, NO SENSE (70h, key 0)
after it. A command that ends with GOOD does not clear them (see Open points). The layout is that of bytes 16 to 33
of the Sense IU below.

A Bulk-Only Mass Storage Reset resets the core (see Resets). It leaves the halts of EP1 and EP2 and their toggles as
they were, so the host clears them as the Bulk-Only specification asks.

USB Attached SCSI
=================

In alternate setting 1 with ``uas_enable`` = 1, the transport runs UAS with up to 16 tasks (``TAGS`` = 16). The command
pipe is EP2, the status pipe EP1, the data-in pipe EP3 and the data-out pipe EP4. EP1 and EP3 share one transmit path
that holds one packet at a time, so a packet offered on one of them waits for the host's IN there, and INs on the
other get NAK meanwhile, except for the discard of a given-up or withdrawn packet described above. Queued IUs go
before data-in sectors when both are ready.

Information units
-----------------

All multi-byte fields are big-endian. Bytes not listed are 0 in the device's IUs and ignored in the host's.

=====================  ========  =============================================================================
IU                     length    fields
=====================  ========  =============================================================================
Command (01h, host)    32 or     2 to 3 tag, 4 task attribute (ignored), 6 additional CDB length (ignored),
                       more      8 to 15 LUN, 16 to 31 CDB. Bytes past 31 are ignored
Task Management        16 or     2 to 3 tag, 4 function, 6 to 7 tag of the managed task, 8 to 15 LUN.
(05h, host)            more      Bytes past 15 are ignored
Sense (03h)            16 or 34  2 to 3 tag, 4 to 5 status qualifier 0000h, 6 status, 14 to 15 length
                                 (0 or 18), 16 to 33 sense data when the status is CHECK CONDITION
Response (04h)         8         2 to 3 tag, 4 to 6 additional response information 000000h, 7 response code
READ READY (06h)       4         2 to 3 tag
WRITE READY (07h)      4         2 to 3 tag
=====================  ========  =============================================================================

The sense data have the fixed format with response code 70h. Byte 18 carries the sense key in bits 3:0, byte 23 the
additional length 0Ah, byte 28 the ASC and byte 29 the ASCQ. All other bytes, the information field included, are 0.

Status values are 00h GOOD, 02h CHECK CONDITION and 28h TASK SET FULL. The sense keys and codes are those of the SCSI
commands table.

Order of a task
---------------

A read of tag T runs as follows. Its first device task finishes on the eMMC bus, and once no other tag owns the
data-in pipe, T takes the pipe and its READ READY IU is built. After the host has ACKed READ READY, T's sectors follow
on EP3 in order, one 512-byte packet each. After the ACK of the last one (or the lost-ACK timeout) T completes and its
Sense IU is built. Data of a later device task of T is sent as soon as it is in the buffer. T owns the data-in pipe
until its last sector has been handed to the USB side.

A write of tag T gets its WRITE READY IU once the slots of its first device task are reserved and no other tag owns
the data-out pipe. EP4 NAKs until the host has ACKed that IU (and every WRITE READY IU before it), and then accepts one
512-byte packet for each reserved slot and NAKs while none is free. Each device task of up to four sectors is queued on
the eMMC bus when its sectors are in the buffer. T completes at the end of the device's busy after its last sector, and
its Sense IU is built.

A tag that fails after its READY IU, while its transfer is still open at the host, holds the next READY IU of its pipe
back until its own Sense IU with CHECK CONDITION has been built. The host queues the transfers of a pipe in READY order
and ends the failed one at that Sense IU, so the younger tag's data never lands in it. A failed read holds the data-in
pipe in this way, and a failed write holds the data-out pipe only if it had device tasks left to issue, since otherwise
the host has sent all its data. A tag that is aborted after its READY IU holds its pipe in the same way until the
Response IU of the abort has been built (see Task management).

Among tags eligible for a READ READY, WRITE READY or Sense IU, the one whose command arrived first is served first.
Immediate answers (TASK SET FULL, overlapped tag, check conditions, task management) are served in the order they
were queued. While both kinds wait, they take turns: after an IU for a tag the next IU built is a waiting immediate
answer, and after an immediate answer it is the oldest eligible tag's. A tag goes first after reset. A tag whose READY
IU is held back by a failed or aborted tag is not eligible, so the turns never put that READY IU ahead of the Sense IU
or Response IU that holds it. IUs are sent in the order they were built.

A tag is free for a new command as soon as the status builder takes its Sense IU, which is before the host receives
it. A Command IU whose tag belongs to a live task gets a Response IU with OVERLAPPED TAG ATTEMPTED (0Ah) and
that tag, and the live task goes on. A Command IU that finds all 16 tasks busy gets a Sense IU with status TASK SET FULL
and no sense data. The overlap check comes first, ahead of TASK SET FULL and of rows 2 to 7 of the SCSI commands
table, so a check condition is sent only for a tag that no live task holds.

The order in which a status IU on EP1 and the handshake of the command OUT packet that caused it reach the host is
free. After a lost ACK of a Command IU, the host can receive its READ READY, WRITE READY or TASK SET FULL before its
repeated OUT is ACKed, and must accept it.

Task management
---------------

A Task Management IU is answered with a Response IU through the immediate queue. It needs no task entry, so it is
answered also when all tasks are busy.

========  ======================  =============================================================  =============
function  name                    action                                                         response
========  ======================  =============================================================  =============
01h       ABORT TASK              aborts the live task with the managed tag, unless its status   00h
                                  is already due
02h       ABORT TASK SET          aborts every live task whose status is not yet due             00h
04h       CLEAR TASK SET          as 02h                                                         00h
08h       LOGICAL UNIT RESET      as 02h                                                         00h
80h       QUERY TASK              none                                                           08h if a live
                                                                                                 task has the
                                                                                                 tag, else 00h
other     (not supported)         none                                                           04h
any       LUN not 0               none                                                           09h
========  ======================  =============================================================  =============

The LUN (bytes 8 to 15) is checked before the function, as for a command, and an IU whose LUN is not 0 gets
INCORRECT LOGICAL UNIT NUMBER (09h) and aborts nothing.

A task whose status is already due is not aborted, and its Sense IU is sent. An aborted task gets no IU. Its tag is
free for a new command at once, its queued device tasks are discarded with CMD48 one at a time, and its entry is
released once nothing of it remains in flight. A completion and an abort of the same task in one cycle end with the
abort.

An aborted or failed write that owns the data-out pipe gives the pipe up at the next packet boundary. The slot that
EP4 holds for its next packet is handed back unused, a packet already arriving is taken and then dropped with the
task, and the next write gets its WRITE READY IU. A packet that the host still sends for the stopped write after that
boundary gets NAK, since EP4 waits for the ACK of the next WRITE READY IU (see Order of a task), and the host ends that
transfer when it receives the Response IU or the CHECK CONDITION. The next write's WRITE READY IU is built only after
that Response IU, so no packet of the stopped write is taken for another command. An aborted read holds the next READ
READY IU in the same way.

When a read is aborted while one of its data-in packets holds the transmit path, the core withdraws that packet
(core event ``CEV_IN_WITHDRAW``), whether it still waits for its first IN or is a repeat whose ACK was lost. The
host's next IN on EP1 gets NAK, the packet is discarded and its slot freed, and the Response IU follows. A packet that
went out on EP3 without an ACK counts as received, so its discard advances the EP3 toggle as the ACK would have. A
packet that never went out leaves the toggle. An IN on EP3 before that discard still gets the packet, and its ACK
ends it in the same way.

Lost ACK on the last data-in packet
-----------------------------------

When the host's ACK of a tag's last data-in packet is lost and the host does not ask again, the tag would never
complete. In UAS the core therefore runs a timer on that packet, loaded from the lost-ACK timeout register. It starts
at the first send of the packet on EP3 that gets no ACK, and restarts only at a later such send. From that first send
the packet is a repeat. INs on EP1 get NAK while it waits and leave the timer running, and the repeat stays ready for
the host's next IN on EP3 (see Endpoints). With the register at 0 the timer never starts, and such a tag waits for
the host's next IN on EP3 or for an abort (see Task management). In BOT no timer runs, because the host's IN for the
CSW gets the data packet again (see Command Status Wrapper).

At the timeout the tag completes as if the ACK had come, and its Sense IU is built. The packet and its slot stay for a
replay, and the core tells the engine that it gives the packet up (core event ``CEV_IN_GIVE_UP``). The slot is freed
only when the packet leaves, so a replay never reads a slot that was handed out again.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event
     - outcome
   * - ACK before the timeout
     - Sector delivered, slot freed, tag completes, timer stopped.
   * - IN on EP3 without an ACK before the timeout
     - Copy offered again, timer restarted.
   * - IN on EP1 while the repeat waits, before the timeout
     - The IN gets NAK, the copy stays ready for EP3, timer keeps running.
   * - Timeout, no verdict in that cycle
     - Tag completes and its Sense IU is built. The copy and the slot stay.
   * - ACK or failure in the cycle the timer runs out
     - The verdict wins, as in the rows around it.
   * - ACK after the timeout
     - Copy leaves, slot freed, no second completion.
   * - IN on EP3 without an ACK after the timeout
     - Copy offered again, no timer.
   * - IN on EP1 while the repeat waits, after the engine has taken the give-up
     - Copy discarded, the IN gets NAK, the EP3 toggle advances as for an ACK, slot freed. The next packet (the Sense
       IU) follows.
   * - IN on EP1 while the repeat waits, after the timeout but before the engine has taken the give-up
     - As before the timeout, but without the timer. The first such IN after the engine has taken the give-up ends the
       packet as in the row above.

eMMC bus
========

The eMMC host runs on ``core_clk``. ``emmc_clk`` is a register output that toggles every 157 core cycles (398 kHz)
during identification and every second core cycle (31.25 MHz, a quarter of ``core_clk``) afterwards. It runs without a
pause from the release of the chip reset. Commands and responses use the rising edge, data in DDR both edges. The
``emmc_clk`` pad is a bidirectional cell whose output is always enabled, and its input returns the clock to the
registers that capture the eMMC inputs.

Identification and bus setup
----------------------------

After the chip reset the host runs the steps below once. A core reset keeps the result. A step fails on a response
time-out or a response with a bad start, index, CRC or end bit, and on a data error for CMD8. The CMD8 step is judged
only once its data block has ended or the read start-bit time-out has passed, so a CMD8 whose response times out or
is damaged, with no data after it, fails its step 2^21 clocks (67 ms) later. A failed step stops the sequence in
state 7 until the next chip reset and adds one to the eMMC error count.

A device reports a refused CMD6 in the status of the next command, not in the R1b of the CMD6 itself (JEDEC e-MMC 5.1,
section Device status). Every CMD6 is therefore followed, once its busy has ended, by CMD13 with RCA 1. That status
fails the switch's step as a bad response would when SWITCH_ERROR (bit 7) is set, or any bit of the error mask that the
command queue applies to its own responses (E4380000h: bits 31, 30, 29, 26, 21, 20 and 19, among them ERROR and
CC_ERROR). The read clears these bits in the device, so they are judged in this response or not at all. Other status
bits (EXCEPTION_EVENT, for example) do not fail the step, and the card status of every other response in this table is
not checked. Release 2.0 checked SWITCH_ERROR alone; release 2.1 adds the mask. The CMD13 after HS_TIMING still runs at 398 kHz with
CMD open drain, because a device that refused HS_TIMING keeps backward-compatible timing, which allows 26 MHz at most.
The clock moves to 31.25 MHz only once that status is good.

.. list-table::
   :header-rows: 1
   :widths: 6 18 16 10 50

   * - step
     - command
     - argument
     - response
     - notes
   * - 1
     - ``emmc_rst_n`` low
     -
     -
     - 8 clocks (20 us), clock running
   * - 2
     - idle
     -
     -
     - 160 clocks (402 us) with ``emmc_rst_n`` high
   * - 3
     - CMD0
     - 00000000h
     - none
     -
   * - 4
     - CMD1
     - 40FF8080h
     - R3
     - sector mode, 2.7 to 3.6 V and 1.70 to 1.95 V. Repeated until OCR bit 31 is set, at most 4,096 times
   * - 5
     - CMD2
     - 00000000h
     - R2
     -
   * - 6
     - CMD3
     - 00010000h
     - R1
     - RCA 1
   * - 7
     - CMD9
     - 00010000h
     - R2
     - CSD read and not used
   * - 8
     - CMD7
     - 00010000h
     - R1b
     - device selected
   * - 9
     - CMD6
     - 03B90100h
     - R1b
     - HS_TIMING = 1
   * - 10
     - CMD13
     - 00010000h
     - R1
     - status of step 9 (SWITCH_ERROR and the mask E4380000h fail it), at 398 kHz. Then the clock moves to 31.25 MHz at the next falling edge
   * - 11
     - CMD6
     - 03B70200h
     - R1b
     - BUS_WIDTH = 2 (8-bit SDR)
   * - 12
     - CMD13
     - 00010000h
     - R1
     - status of step 11 (SWITCH_ERROR and the mask E4380000h fail it)
   * - 13
     - CMD8
     - 00000000h
     - R1
     - EXT_CSD over 8-bit SDR: DEVICE_TYPE [196] bit 2, CMDQ_DEPTH [307] bits 4:0, CMDQ_SUPPORT [308] bit 0
   * - 14
     - CMD6
     - 03B70600h
     - R1b
     - BUS_WIDTH = 6 (8-bit DDR), only when DEVICE_TYPE bit 2 and ``ddr_enable`` are set
   * - 15
     - CMD13
     - 00010000h
     - R1
     - status of step 14 (SWITCH_ERROR and the mask E4380000h fail it), only after step 14. The bus moves to 8-bit DDR once it is good
   * - 16
     - CMD6
     - 030F0100h
     - R1b
     - CMDQ_MODE_EN = 1, only when CMDQ_SUPPORT bit 0 and ``cmdq_enable`` are set. Otherwise state 6
   * - 17
     - CMD13
     - 00010000h
     - R1
     - status of step 16 (SWITCH_ERROR and the mask E4380000h fail it), only after step 16. Then state 3

SEC_COUNT is not read. Without step 14 the bus stays 8-bit SDR. Without step 16 no command is served (see Open points).
The CMD line is open drain up to step 10 and push-pull from the clock switch on.

A device that refuses a switch, reports an error of the mask in the status after it, or fails any other step, leaves
the chip in state 7 with the eMMC error count at 1.
The USB side still enumerates and answers control requests, and READ and WRITE commands are taken and never completed,
as for a device that is not identified (see Open points).

Command queuing
---------------

Each device task carries one to four consecutive sectors of one command. It takes the lowest free task ID below the
effective queue depth and is queued with CMD44 and CMD45. Responses of CMD44 to CMD47 fail when any of the card status
bits E4380000h is set (address out of range, misalignment, block length, write protect, ECC, card controller and
general error).

=======  ============================  ==========================================================  ========
command  use                           argument                                                    response
=======  ============================  ==========================================================  ========
CMD44    queue a task                  bit 30 direction (1 = read), bits 20:16 task ID, bits 15:0  R1
                                       block count (1 to 4), other bits 0
CMD45    task address                  start sector                                                R1
CMD13    queue status (SQS)            00018000h. The response argument is the queue status        R1
                                       register, bit n set = task n ready
CMD46    execute a read task           bits 20:16 task ID, other bits 0                            R1
CMD47    execute a write task          bits 20:16 task ID, other bits 0                            R1
CMD48    discard                       bits 20:16 task ID, bits 3:0 = 2 (one task) or 1 (whole     R1b
                                       queue, task ID 0), other bits 0
CMD12    stop a transfer               00010000h                                                   R1b
=======  ============================  ==========================================================  ========

CMD13 is sent only while some queued task is not known ready and no known-ready task waits, and no sooner than 128
core cycles (1.0 us) after the previous CMD13's response. Ready tasks execute in round-robin order, starting after the task ID
that executed last. One data transfer runs at a time, and the CMD line keeps queuing and polling while it runs. A
response must start within 64 clocks of the command's end bit, and every command is followed by at least 8 idle
clocks. Busy of an R1b response is sampled on DAT0 from the second clock after the end bit.

Data transfer
-------------

In 8-bit DDR, byte 2n of a block goes on the rising edge and byte 2n + 1 on the falling edge. Each line carries a CRC16
per edge, 16 clocks in all, and the block ends with an end bit high on all eight lines. The start bit lasts a full
clock. In 8-bit SDR (EXT_CSD read, or a device without DDR) every byte uses a rising edge. Sector i of a device task
moves to or from the buffer slot reserved for it.

A read waits up to 2\ :sup:`21` clocks (67 ms at 31.25 MHz) for the start bit on DAT0. A write drives its start bit at
least 2 clocks after the end of the CMD47 response, then expects the CRC status token 010 on DAT0 within 64 clocks,
then waits for busy on DAT0 to end, without a time limit.

The host launches every output on the falling ``core_clk`` edge half a core cycle after an ``emmc_clk`` edge, so DAT
and its enable change 4 ns after each edge and 12 ns ahead of the next one, and CMD and ``emmc_rst_n`` change 4 ns after
each falling edge, 12 ns ahead of the rising edge that samples them. The inputs are captured on the clock returned from
the ``emmc_clk`` pin:

=========================  ==============================  ==============================================
bit                        captured at                     after its own edge at the pin
=========================  ==============================  ==============================================
DAT, DDR, rising edge      next falling edge               16 ns
DAT, DDR, falling edge     next rising edge                16 ns
DAT, SDR                   next rising edge                32 ns (one clock)
CMD, DAT0 busy and token   next rising edge                one clock (32 ns, 2.5 us in identification)
=========================  ==============================  ==============================================

The core takes each captured bit two core cycles (16 ns) after the core edge that made the capturing ``emmc_clk``
edge. A bit therefore reaches the host's logic one or two eMMC half-periods later than a capture on ``core_clk``
would give, which moves no count on the bus. During identification a 1 after a 0 on CMD has the whole 2.5 us clock
period to rise through the board pull-up.

Errors and recovery
-------------------

=========================================================  ==========================================================
error                                                      recovery. The device task fails unless stated
=========================================================  ==========================================================
CMD44 or CMD45 response time-out, framing error or         CMD48 discards the task
status error
CMD46 or CMD47 response error                              CMD12, then CMD48 discards the task
read start-bit time-out, write CRC status time-out or      CMD12, then CMD48 discards the task
a token other than 010
read CRC error or bad end bit                              the task runs to its last block. No further command
CMD13 failure                                              counted. Polling goes on
ABORT TASK or task set abort of a queued task              CMD48 discards the task unless it is executing, which
                                                           then runs to its end
core reset, bus reset, SET_CONFIGURATION, SET_INTERFACE    CMD12 if a device task is executing, then CMD48 discards
                                                           the whole queue. No other queue command before it
                                                           completes
=========================================================  ==========================================================

A device task is executing from the cycle its CMD46 or CMD47 goes to the CMD line until its last block has ended or a
CMD12 has gone out, even while its DAT lines are still idle. A reset that finds a write in the busy after a block
waits for the busy to end, and sends CMD12 only if more blocks were due.

A failed device task ends its command with MEDIUM ERROR (SCSI commands table, row 8). Every error above adds one to
the eMMC error count.

Test access port
================

The TAP follows IEEE 1149.1-2013 with a 5-bit instruction register that captures 00001. It is reset by
``jtag_trst_n`` low or by five TCK cycles with TMS high, and after the reset IDCODE is the current instruction. A new
instruction takes effect on the falling TCK edge in Update-IR. TDO changes on the falling edge and is driven only in
Shift-IR and Shift-DR. The five TAP pins have no boundary cells. ``jtag_trst_n`` has no pull cell on the chip (see
*kourou-udc integration notes*).

===============  ======  ===========================  ======  =====================================================
instruction      opcode  data register                length  effect
===============  ======  ===========================  ======  =====================================================
EXTEST           00000   boundary                     103     the boundary update stage drives every output and
                                                              enable
IDCODE           00001   device identification        32      reads 44B55FFDh
SAMPLE/PRELOAD   00010   boundary                     103     pins captured, update stage loaded, function kept
CLAMP            00011   bypass                       1       the update stage drives the pads, as in EXTEST
SCAN_MODE        01000   bypass                       1       test mode (see Scan mode). Private
MBIST_CONTROL    01001   MBIST control                4       memory BIST control. Private
MBIST_STATUS     01010   MBIST status                 13      memory BIST result. Private
BYPASS           11111   bypass                       1       every other opcode selects it too
===============  ======  ===========================  ======  =====================================================

The IDCODE is version 4h, part number 4B55h, manufacturer field 7FEh and bit 0 set. The version bits of the shift
register reset to 0h and take the chip's revision bits at Capture-DR, which always comes before Shift-DR, so a scan
never shifts out the 0h. Earlier releases read versions 0h to 3h (04B55FFDh to 34B55FFDh), as *kourou-udc
integration notes* list in section Revisions. The manufacturer field is a placeholder that the owner's
JEP106 code replaces before release.

Memory BIST
-----------

MBIST_CONTROL is written in Update-DR and read back in Capture-DR. Bit 0 is shifted out first. A rising edge of the
start bit, seen on ``core_clk`` through synchronizers, starts March C- (w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0
down, r0 up) on the selected groups, one after another in the order of the mask bits. A new run therefore needs the
start bit written as 0 and then as 1. Each group takes 5,120 core cycles (about 41 us), and the two context SRAMs join
their group only below address 64. The March writes every word, so SRAM contents are lost.

=====  ==========================================================
bit    MBIST_CONTROL (4 bits)
=====  ==========================================================
0      start, on a rising edge
1      group 1, banks 0 to 3
2      group 2, banks 4 to 7
3      group 3, ``ctx_cmd``, ``ctx_prog`` and the status SRAM
=====  ==========================================================

=======  ==========================================================
bit      MBIST_STATUS (13 bits, read in Capture-DR)
=======  ==========================================================
0        done
1        running
2 to 9   fail, bank 0 to bank 7
10       fail, ``ctx_cmd``
11       fail, ``ctx_prog``
12       fail, status SRAM
=======  ==========================================================

Each SRAM wrapper registers the read data of a March read and compares it one stage later, so a mismatch reaches
the fail bit about six core cycles after the read. The done bit rises only after the last read has been compared. A
start clears the fail bits. The status reaches TCK through synchronizers, so it needs ``core_clk`` running and the
chip reset released, and at least two TCK cycles before Capture-DR.

Boundary register
-----------------

Cell 0 is next to TDO and the order follows the pads counterclockwise from ``scan_en``, ending with the clock and reset
pads beside TDI. Inputs have an observe-only cell (BC_4). Outputs have an output cell (BC_1) and no control cell.
Bidirectional pads have an input cell, an output cell and a control cell, in that order, and a control cell at 0 turns
the pad off. Output and control cells capture the core's value, not the pin.

=========  =============================================================================================
cells      pads
=========  =============================================================================================
0 to 6     ``scan_en``, ``strap_write_protect``, ``strap_bot_only``, ``strap_self_powered``,
           ``strap_product_id[2]``, ``[1]``, ``[0]`` (input)
7          ``emmc_rst_n`` (output)
8 to 19    ``emmc_dat[7]`` to ``emmc_dat[4]`` (input, output, control each)
20         ``emmc_clk`` (output)
21 to 23   ``emmc_cmd`` (input, output, control)
24 to 35   ``emmc_dat[3]`` to ``emmc_dat[0]`` (input, output, control each)
36 to 83   ``utmi_data[15]`` to ``utmi_data[0]`` (input, output, control each)
84, 85     ``utmi_txvalid``, ``utmi_txvalidh`` (output)
86 to 90   ``utmi_txready``, ``utmi_rxactive``, ``utmi_rxvalid``, ``utmi_rxvalidh``, ``utmi_rxerror`` (input)
91         ``utmi_clk`` (observe only)
92, 93     ``utmi_linestate[1]``, ``utmi_linestate[0]`` (input)
94 to 100  ``utmi_opmode[1]``, ``[0]``, ``utmi_xcvrselect[1]``, ``[0]``, ``utmi_termselect``, ``utmi_suspend_n``,
           ``utmi_reset`` (output)
101, 102   ``core_clk`` (observe only), ``core_rst_n`` (input)
=========  =============================================================================================

The update stage is cleared by the TAP reset, so EXTEST without a PRELOAD first drives every output 0 and turns every
bidirectional pad off. A chip reset does not reset the TAP, and a chip in EXTEST or CLAMP keeps its pads under the
boundary register through it.

Scan mode
---------

SCAN_MODE sets test mode until another instruction is loaded or the TAP is reset. In test mode ``utmi_data[7:0]`` are
the eight scan inputs (pads off), ``utmi_data[15:8]`` drive the eight scan outputs, ``scan_en`` from its pad enables
shift, the UTMI domain is clocked from ``core_clk``, and every domain's reset follows ``core_rst_n`` directly. The
Mass Storage Reset request is ignored. Shift runs at up to 25 MHz on ``core_clk``. The TAP and the boundary register
are not on the chains.

Resets
======

Each reset asserts asynchronously and releases synchronously to the clock of its domain. On ``core_clk`` every unit
leaves the chip or core reset in the same core cycle, after the third rising edge once ``core_rst_n`` has risen or the
Mass Storage Reset's four cycles have ended. While the logic behind a crossing FIFO is in reset, both sides of every
crossing FIFO flush, the core side shows no received entry and takes no transmit entry, and the packet engine NAKs
every bulk endpoint. The flush ends when both sides' pointers are zero, so the first access after any reset finds
empty FIFOs.

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 22 18

   * - reset
     - asserted by
     - what it does
     - what the other side sees
     - first access after it
   * - Chip
     - ``core_rst_n`` low.
     - Resets the core, UTMI and line-monitor logic, the configuration registers and the eMMC bus setup, not the TAP.
       ``utmi_reset`` is high for 1,024 core cycles (8.2 us) after the release, and the UTMI domain is released about
       21 PHY clock edges after the core.
     - The eMMC device sees ``emmc_rst_n`` low, ``emmc_clk`` stopped low and CMD and DAT released as soon as
       ``core_rst_n`` is low, also while ``core_clk`` is stopped, then the identification sequence from step 1. The
       host sees the PHY reset and then a full-speed device at address 0.
     - The host's bus reset and enumeration. Commands are taken at once but wait for identification to finish.
   * - Core
     - Chip reset, or a Bulk-Only Mass Storage Reset (the request holds the core in reset for 4 core cycles).
     - Resets the transport, the task table, the sector buffer, the status builder, the core side of the crossing
       FIFOs and the eMMC queue side. Drops every task and IU. Returns the transport to BOT framing. Keeps the
       configuration registers (the USB error count included), the eMMC bus setup and the packet engine's address,
       configuration, setting, halts and toggles.
     - The host sees the status stage of the Mass Storage Reset NAKed until the flush has finished. The eMMC device
       sees CMD12 if a device task was executing, then CMD48 discarding the whole queue.
     - The first CBW after the status stage is parsed as usual. Its first device task follows the CMD48.
   * - UTMI
     - The chip reset only.
     - Resets the packet engine and its side of the crossing FIFOs. Held until ``utmi_clk`` has run 16 edges after the
       chip reset's release.
     - The core sees no events until it ends and then a second flush.
     - As for the chip reset.
   * - TAP
     - ``jtag_trst_n`` low, or five TCK cycles with TMS high.
     - Resets the TAP, the boundary register, the MBIST control and status registers. IDCODE selected, test mode,
       EXTEST and CLAMP off.
     - Functional traffic goes on. A running memory BIST goes on and its result stays in the core.
     - The first DR scan reads the IDCODE.
   * - Bus reset (not a domain reset)
     - SE0 on the bus (see Link and speed).
     - One-cycle clear of the engine's address, configuration, setting, endpoint 0 state, toggles and halts after the
       chirp. The core flushes the crossing FIFOs, drops every task, slot and queued IU, returns to BOT framing and
       discards the device queue.
     - The eMMC device sees CMD12 if a device task was executing, then CMD48 discarding the whole queue. The bus
       setup is kept.
     - Bulk endpoints NAK until the flush has finished. The first device task follows the CMD48.

In test mode every domain's reset follows ``core_rst_n`` directly and the Mass Storage Reset request is ignored, so a
value shifted through the reset logic never resets a domain. SET_CONFIGURATION and SET_INTERFACE take the same abort
path as the bus reset on the core side, without the engine's clear, and their status stage gets NAK until the flush
is over (see Requests on endpoint 0).

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - Both crossbar ports on one bank in one cycle
     - The port that lost the previous collision wins, the USB port the first one after reset. The loser waits at the
       head of its two-word request FIFO and stalls only when that FIFO is full. Accesses to one word take effect in
       grant order, and reads return in order on each port.
   * - Parser context write and eMMC issue path read on one context SRAM in one cycle
     - The read wins and the write waits. The command is taken, with its entry and its age, in the cycle its write is
       granted, and every later read of that entry sees the write.
   * - Status builder write and transport read on the status SRAM
     - The write wins. The read waits until the builder is idle, and a waiting read holds off the next status request
       for one cycle.
   * - Two device completions
     - The eMMC host gives at most one completion per cycle.
   * - A device completion and the last data-in sector of another read in one cycle
     - Both entries are updated at the same edge, and the older command's status goes first.
   * - The first device completion of a read and the last sector of the data-in pipe's owner handed in one cycle
     - The read becomes eligible for READ READY at that edge, when the pipe loses its owner, so its status request is
       still taken in cycle 3.
   * - Completions in consecutive cycles
     - The table holds the second status request until the builder takes it in the cycle of the first IU's last word,
       so the status SRAM sees one write per cycle and every IU is whole.
   * - A device completion and other status work
     - Counting the cycle in which the eMMC host presents the registered completion as cycle 1, word 0 of the IU is
       written into the status SRAM in cycle 5 when nothing contends: in cycle 2 the completed tag is the only eligible
       one, no status request waits and no immediate answer has its turn, no abort runs, and in cycle 3 the builder
       takes the request. The stages are listed in *kourou-udc specification*, section Completion to status, and an
       assertion in the RTL checks this case in every run. Otherwise the IU waits for the work ahead of it.
   * - Eligible tags and an immediate answer waiting together
     - They take turns, a tag first after reset (see Order of a task).
   * - An abort (task management) and the final completion of the same task in one cycle
     - The abort wins, the task gets no IU, and the Response IU says FUNCTION COMPLETE.
   * - An abort of a task whose status is already due
     - No abort. The Sense IU is sent and the Response IU says FUNCTION COMPLETE.
   * - Task management with every task busy
     - Answered through the two-place immediate queue. Command IUs meanwhile get TASK SET FULL.
   * - A Command IU that both overlaps a live tag and finds every task busy
     - OVERLAPPED TAG ATTEMPTED.
   * - A slot grant and up to three slot frees in one cycle
     - All take effect. A free of a free slot does nothing.
   * - A vendor write during traffic
     - Taken in event order with the engine's other events and applied in the next core cycle. Traffic goes on (see
       the register notes for when each field acts).
   * - An endpoint 0 request whose event arrives while the crossing FIFOs flush (after a bus reset,
       SET_CONFIGURATION, SET_INTERFACE or Mass Storage Reset)
     - The event waits until the flush is over, and the request's status stage (a vendor read's data stage) gets NAK
       until then. No event is lost.
   * - A bus reset in the middle of a packet
     - A received packet cut by the SE0 is marked bad and dropped. A transmitted packet is discarded by the flush, and
       reads of the sector buffer issued before the abort are dropped when they return.
   * - The lost-ACK timeout and a late IN, or the core's give-up and a discard by an IN on EP1
     - See Lost ACK on the last data-in packet. A verdict in the cycle the timer runs out wins, a tag completes once,
       and only a discard after the engine has taken the give-up ends the packet.
   * - The withdraw of an aborted read's packet and the host's ACK of that packet on EP3
     - The ACK ends the packet. A withdraw that reaches the engine after the ACK is cleared at the next ACK of any
       IN packet, and every later data-in packet follows the ACK of its READ READY, so the withdraw meets no other
       packet.
   * - A status IU on EP1 and the handshake of the command OUT that caused it
     - The order is free.
   * - A halt that the transport requests and the host's CLEAR_FEATURE(HALT) of the same endpoint
     - Taken in the order they reach the engine, the clear winning within one cycle. After an invalid CBW the
       endpoint is halted again after each clear.

Open points
===========

The sources leave these points open. Each needs a decision before the behaviour is relied on.

* Full-speed bulk transfers are not supported. The device enumerates at full speed and reports 64-byte bulk packets,
  but the core sends and expects 512-byte packets.
* A good data-out packet shorter than 512 bytes is ACKed and discarded, and the command waits for a full one.
* INQUIRY, TEST UNIT READY, READ CAPACITY and every other command outside the table end in CHECK CONDITION, as the
  requirements ask. How a host driver copes with that is not specified.
* The device's capacity is not read, so an LBA beyond the device's end is only caught by the device.
* While the eMMC device is not identified, has failed identification (state 7) or runs without command queuing
  (state 6), READ and WRITE commands are taken and never completed. Only an abort (task management, bus reset,
  SET_CONFIGURATION, SET_INTERFACE) or a Mass Storage Reset ends them.
* ``cmdq_enable`` and ``ddr_enable`` act only at identification, which follows the chip reset that also sets them to
  1, so a vendor write reaches identification only in the short time before its EXT_CSD step. Nothing runs the
  identification again.
* With ``uas_enable`` = 0 the device still offers alternate setting 1 and accepts SET_INTERFACE(1), but the transport
  keeps BOT framing on EP2 and EP1. A Bulk-Only Mass Storage Reset in setting 1 also returns the transport to BOT
  framing.
* The sense data that REQUEST SENSE returns are not cleared by a command that ends with GOOD.
* Which sectors of a failed read reach the host before its CHECK CONDITION is not specified.
* There is no time limit on the eMMC busy after a write or an R1b response.
* Functional traffic during memory BIST is not specified.
