===================================
VOQ add-queue scheduler interface
===================================

The scheduler has six interfaces on the core clock ``clk`` (descriptors,
block allocation, block free, the egress commands of each ringlet and the
choke updates) and a register port on ``reg_clk``. Every input is registered
in the first flop after its pin. Every output, ready outputs included, comes
straight from a flop. The architecture behind the ports is in "VOQ add-queue
scheduler specification".


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 77.76 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - Register reset, active low, asserted asynchronously
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - in, in, out
     - 1, 64, 1
     - ``clk``
     - Frame descriptors from the client
   * - ``alloc_req_valid``, ``alloc_req_data``, ``alloc_req_ready``
     - in, in, out
     - 1, 16, 1
     - ``clk``
     - Block allocate requests from the client
   * - ``alloc_rsp_valid``, ``alloc_rsp_data``
     - out
     - 1, 16
     - ``clk``
     - Allocated blocks, one pulse per accepted request
   * - ``free_valid``, ``free_data``, ``free_ready``
     - in, in, out
     - 1, 16, 1
     - ``clk``
     - Blocks returned by the transmitter
   * - ``r0_egr_valid``, ``r0_egr_data``, ``r0_egr_ready``
     - out, out, in
     - 1, 48, 1
     - ``clk``
     - Egress commands of ringlet 0
   * - ``r1_egr_valid``, ``r1_egr_data``, ``r1_egr_ready``
     - out, out, in
     - 1, 48, 1
     - ``clk``
     - Egress commands of ringlet 1
   * - ``r0_choke_valid``, ``r0_choke_data``, ``r0_choke_ready``
     - in, in, out
     - 1, 32, 1
     - ``clk``
     - Choke-point updates of ringlet 0
   * - ``r1_choke_valid``, ``r1_choke_data``, ``r1_choke_ready``
     - in, in, out
     - 1, 32, 1
     - ``clk``
     - Choke-point updates of ringlet 1
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 12, 32
     - ``reg_clk``
     - Register requests
   * - ``csr_ack``, ``csr_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - Register acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - Scan chains, stitched at layout (``scan_out`` is 0 in the RTL)


Transfers
=========

A transfer on a valid and ready interface takes place at a rising edge of
``clk`` at which both valid and ready are high. The ready outputs are
registers, so they never depend on the valid input of the same cycle. Once
the scheduler raises ``rN_egr_valid``, it holds the command unchanged until
the command is transferred. Data outputs have no meaning while their valid
is low.

An update on a choke-update port is taken at every rising edge at which
``rN_choke_valid`` and ``rN_choke_ready`` are both high. ``rN_choke_ready`` is
low while the core reset is asserted and until the third rising edge of
``clk`` after ``rst_n`` rises, one edge after the synchronized release, and it
is high during the sweep. ``alloc_rsp_valid``
has no ready, and the client must take every response.

.. list-table:: Latencies and rates
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Allocate response
     - A request transferred at edge T is answered in the cycle that starts
       at edge T + 2. The client samples ``alloc_rsp_valid`` high at edge
       T + 3. Responses come in request order, one per request.
   * - Enqueues and picks, each ringlet
     - One of each every second cycle, with one-block frames, descriptors
       alternating between the ringlets at one a cycle and egress ready high
   * - Picks of one busy queue alone
     - One every second cycle
   * - Same queue picked again
     - Within 6 cycles of its previous pick
   * - Blocks of a started frame
     - One every second cycle with egress ready high, so the 36 blocks of a
       maximum frame leave within 70 cycles of its first block
   * - Choke update to frame start
     - At most 9 cycles (see "Choke updates")
   * - Sweep after a core reset
     - 256 cycles, after two cycles of reset synchronization
   * - Descriptor to its first egress command
     - No fixed latency
   * - Register access
     - No fixed latency, the host waits for ``csr_ack``


Word formats
============

Descriptor (``desc_data``, 64 bits)
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 13:0
     - Frame length in bytes, 64 to 9,216
   * - 23:14
     - First block of the frame
   * - 33:24
     - Last block of the frame
   * - 41:34
     - Destination station, 0 to 255
   * - 63:42
     - Reserved, ignored

The block count of a frame is the length divided by 256 and rounded up, 1 to
36.

Allocate request (``alloc_req_data``, 16 bits)
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 14:0
     - Previous block of the same frame. A value of 1,024 or more is out of
       range.
   * - 15
     - Link. 1 links the new block behind the previous block, 0 starts a new
       frame and ignores bits 14:0.

Allocate response (``alloc_rsp_data``, 16 bits)
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 9:0
     - The allocated block
   * - 15:10
     - Zero

Free (``free_data``, 16 bits)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - The block returned. All 16 bits are compared, so a value of 1,024 or
       more is dropped and never taken for a block below 1,024.

Egress command (``rN_egr_data``, 48 bits)
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 9:0
     - Block
   * - 17:10
     - Hop count of the queue
   * - 31:18
     - Frame length in bytes, the same on every block of the frame
   * - 32
     - Start of frame
   * - 33
     - End of frame (a one-block frame has both flags set)
   * - 47:34
     - Zero

Choke update (``rN_choke_data``, 32 bits)
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31
     - Operation, 1 set and 0 clear
   * - 30:28
     - Reserved, ignored
   * - 27:24
     - Choke-point index
   * - 23:16
     - Hop position of the choke point (ignored by a clear)
   * - 15:0
     - Allowed rate in bytes per cycle with 11 fractional bits (ignored by a
       clear)


Blocks and descriptors
======================

The client owns a block from its allocation until the descriptor that names
it is accepted. The scheduler then owns it until it is picked, and the
transmitter owns it from the egress command until it is freed. You must
keep these rules, because the scheduler checks only block ranges:

* Build each frame as a chain. Allocate its first block with link 0 and each
  later block with link 1, naming the block before it.
* Send one descriptor per chain, naming its first and last block, with as
  many blocks as its length asks for.
* Free each block once, after its egress command.

Allocation
----------

An allocation takes a block from the eight-entry preallocation FIFO first,
then from the free list, then from the counter of blocks never used since
reset, which counts 0, 1, 2 and so on. After a core reset the first
allocations therefore return 0, 1, 2 and so on until a block returns to the
pool by a free or a splice. Otherwise the
block returned depends on timing, and a testbench should check only that it
came from the pool. ``alloc_req_ready`` is low when no block can be handed
out in that cycle. That happens when the pool is empty, when the
preallocation FIFO is empty and its refill is pending, or when a link write
has no free slot on the link table.

A link whose previous block is at or above the handed-out count (register
``HANDED_OUT``) is skipped and counted in ``ALLOC_BAD``. The new block is
still allocated and answered.

Free
----

A freed block at or above the handed-out count is dropped and counted in
``FREE_BAD``. Any other freed block enters the preallocation FIFO, or the
free list when the FIFO is full. ``free_ready`` is low when neither can take
a block in that cycle.

Descriptors
-----------

The intake takes descriptors in order and checks each accepted one in this
order. The first check that fails decides the outcome. The first three
checks are taken in order of arrival, before the descriptor FIFO of the
ringlet. The last two are taken by the ringlet's limit stage after that
FIFO, one descriptor every second cycle at most.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Check
     - Counter
     - Chain
   * - First or last block at or above the handed-out count
     - ``DROP_BLOCK``
     - Left alone, because it is unknown
   * - Length outside 64 to 9,216
     - ``DROP_LENGTH``
     - Returned to the pool
   * - Station entry not valid, or its hop count is 0
     - ``DROP_STATION``
     - Returned to the pool
   * - Held blocks of the ringlet plus the frame's block count above the
       ringlet's ``BLOCK_LIMIT``
     - ``DROP_LIMIT0``, ``DROP_LIMIT1``
     - Returned to the pool
   * - ``BLOCK_LIMIT`` below 1,024, and held blocks of the ringlet, plus
       held blocks of the queue, plus the frame's block count above the
       share bound: ``BLOCK_LIMIT`` when the queue's hop count is at or
       below the ringlet's share reach limit, else half of ``BLOCK_LIMIT``,
       rounded down
     - ``DROP_SHARE0``, ``DROP_SHARE1``
     - Returned to the pool
   * - None of the above
     - ``ENQUEUE0``, ``ENQUEUE1``
     - Appended to the queue (ringlet, hop count) of the station entry

The held blocks of a ringlet are the blocks of the descriptors that passed
its limit stage, minus the blocks picked on it, and the held blocks of a
queue are the same count for the queue alone. Both counts at a check include
every descriptor checked before on the ringlet, so descriptors in flight
never pass a share.

A block counts as picked from the edge at which the scheduler registers its
egress command. That command goes to the egress output register at the same
edge when the egress FIFO holds no older command, so while
``rN_egr_ready`` is high every block counts from the edge at which its
command is presented at the pins. While commands wait in the FIFO, up to
three blocks of the ringlet count before their commands are presented.

Each check is decided in one cycle D. A descriptor transferred at edge T is
checked in cycle T + 5 or T + 6, by phase, when no stage or buffer on its
way waits, and later otherwise. The check counts the blocks picked at edge
D or earlier. A block whose slot is decided in the cycle just before the
check, such as the first block of a run of the same queue taken there, is
therefore not yet counted.

The share bound uses a share reach limit per ringlet, which follows the
reach limit (``REACH0``, ``REACH1``) down at once and up only after the
reach limit has stayed above it for 256 consecutive cycles, and then rises
to the lowest reach limit of those cycles. A choke point with a low rate
opens for a few cycles at each refill of its bucket, and these openings
leave the queues behind it at half the limit while they stay shorter than
256 cycles. The check in cycle D uses a
fall of the reach limit registered for cycle D - 2, so it follows every
choke update sampled at edge D - 4 or earlier that lowers the reach limit.
An update sampled at edge u that raises the reach limit counts from the
check in cycle u + 259, when the reach limit stays up that long and does
not rise again in between. A second rise inside those 256 cycles takes
another 256 cycles after the first step. Changes of
the reach limit from debits and refills follow the same rule from the cycle
in which ``REACH0`` or ``REACH1`` shows them. After a core reset the share
reach limit is 255. A set in place with a rate above 0 moves neither the
reach limit nor the share reach limit by itself. Only the refills and debits
of its cycle and later ones do, as given in "Choke updates", so a set that
changes only the rate of an open choke point does not by itself halve the
share of the queues beyond it. A point that a set in place with a rate above
0 opens from a bucket at zero raises the share bound from the check in cycle
u + 260, one cycle after a clear would.

From release 2.1 the share reach limit rises only after the reach limit has
stayed above it for 512 consecutive cycles, to the lowest reach limit of
the last 256 of them. A long run of other queues that holds a low-rate
point's refill opening for up to 511 cycles, such as the runs of 64-byte
frames of DR-35, then leaves the queues behind the point at half the limit.
An update sampled at edge u that raises the reach limit counts from the
check in cycle u + 515, and a set in place that opens a point from zero
from cycle u + 516. Two clears one cycle apart raise the share reach limit
in one step, also from cycle u + 515, to the lowest reach limit of the last
256 cycles of the count.

Each ringlet has a four-entry descriptor FIFO after the station lookup.
``desc_ready`` is low when the intake cannot take another descriptor.
Because the intake works in order, a full descriptor FIFO of either ringlet
holds ``desc_ready`` low for both.

A returned chain of two or more blocks is spliced onto the free list. A
single block goes into the preallocation FIFO like a freed block, and onto
the free list only when that FIFO is nearly full. Dropped chains wait in a
four-entry FIFO of their own, so that drops on one ringlet at up to one
every second cycle leave the other ringlet at its full rate.


Egress commands
===============

Each ringlet sends one egress command per picked block, in pick order. For
every ringlet these rules hold:

* The frames of one queue leave in the order in which their descriptors were
  accepted, and the blocks of a frame leave in chain order from the first
  block to the last.
* Frames never interleave. After a command with the start flag, every command
  of that ringlet belongs to the same frame up to the one with the end flag.
* A frame starts only when its queue is reachable (see "Choke updates") and
  the ringlet's enable bit in ``CONTROL`` is 1.
* Among the reachable queues, the order of service follows deficit round
  robin as given in "VOQ add-queue scheduler specification", section
  "Deficit round robin".

Each ringlet has an egress command FIFO of four commands whose output register
drives the pins. While ``rN_egr_ready`` is low, commands wait there and the
ringlet stops picking once the FIFO is full. A full FIFO pauses the queue's
run, also between two frames, and the run goes on with the same decision when
ready returns. The candidate that follows a run is loaded at the slot edge
after the run's take, from the queues eligible then. Which queue follows a
run, and so the order of queues in a round, can therefore depend on
``rN_egr_ready``. The frames of each queue keep their order. The bytes that
each queue sends in a round are the same as long as the reach limits, the
enable bits, the frames in the queues and the candidate register are the same
at each frame boundary. A choke point that closes at a fixed cycle ends a run
at its next boundary, and the frames that the run has sent by then, and so the
bytes of that round, depend on ready. The other ringlet is not affected, but
the held blocks of the stalled ringlet grow until its block limit stops them,
or while ``BLOCK_LIMIT`` is below 1,024 the shares of its queues. With both
limits at their reset value of 1,024, one stalled ringlet can take the whole
pool and no share applies, so set ``BLOCK_LIMIT0`` and ``BLOCK_LIMIT1`` lower
when a ringlet may stall for long or a choke point may stay closed.


Choke updates
=============

An update with an index at or above ``CHOKE_POINTS`` (a parameter of
``voq_pkg``, 14) is ignored and counted in ``CHOKE_BAD0`` or
``CHOKE_BAD1``. A set takes the new position and rate. A set of a valid
choke point at the position that it already has (a set in place) with a rate
above 0 keeps the bucket as that cycle's refill, at the old rate, and debit
leave it, so the set itself neither opens nor closes the point. A
set in place with rate 0 limits the bucket to zero after that cycle's refill
and debit: a debt stays and any credit is dropped. Any other set, of a choke
point that is not valid or at a new position, loads the bucket with zero. A
clear changes only the valid bit. ``CHOKEn_CFG[i]`` keeps the position and
rate, and the bucket, after the refill and debit of the clear's own cycle,
keeps its value, with no refill or debit, until the next set. Because a
bucket of zero is empty, a set that loads zero blocks its choke point for at
least one cycle, and a set with rate 0 blocks it until the next update.

A new rate refills the bucket from the cycle after the set. Credit that
the bucket holds at a set in place with a rate above 0 stays and can still
be spent, but it is at most the cap, so after a lower rate the bytes that
cross the point stay within the bound given below.

Each valid bucket gains R / 2048 bytes every cycle, where R is its rate
field, up to a cap of 18,432 bytes. A frame start of hop count h and length L takes L from
every valid bucket whose position is below h, down to a floor of -46,080
bytes. A bucket at or below zero is empty. The reach limit of a ringlet is
the smallest position of its empty valid choke points, or 255 when it has
none, and queue h is reachable when h is at or below the reach limit.

A frame start of hop count h honors an update when h is at or below the reach
limit that follows from the update. Let the scheduler sample the update at its
pins at edge u (the edge at which valid and ready are both high). Every frame
start picked at edge u + 6 or later honors the update. While the transmitter
keeps ``rN_egr_ready`` high, every frame start that the egress pin register
takes at edge u + 9 or later honors it. While ``rN_egr_ready`` is low,
commands picked earlier wait in the egress FIFO: of the commands of that
ringlet transferred at edge u + 7 or later, only the first four can fail to
honor the update. A frame already started is not cut.

An update that opens queues, by a clear or by a set that moves a point, is
honored by the frame starts picked from edge u + 5 or u + 6, by the
ringlet's phase, which reach the egress pin register from edge u + 8 or
u + 9 while ``rN_egr_ready`` is high. A set in place with a rate above 0
that gives a rate again to a point that a set with rate 0 holds at zero
opens it at the first refill of the new rate, one cycle later, because the
refill of its own cycle is at the old rate: ``REACH0`` or ``REACH1`` rises
at edge u + 3, and the frame starts behind the point are picked from u + 6
or u + 7 and reach the pins from u + 9 or u + 10.

A frame start's debit is registered with its egress command at edge 3 of
its pick (edges as in "Pick pipeline and port schedule"), the bucket takes
it at edge 4, and ``REACH0`` or ``REACH1`` shows it at edge 5. With
``rN_egr_ready`` high that is one edge and two edges after the command
reaches the pins. Up to five more frames can therefore cross a choke point
whose bucket has just emptied. Over any window of n cycles in which a choke
point stays valid with rate R, the frame starts that cross it therefore
carry at most n R / 2048 + 64,512 bytes, the cap plus the depth of the
floor. The bound also holds over the n cycles that follow a set in place
with rate R, whatever the rate before it.


Register port
=============

Handshake
---------

The register port uses a four-phase handshake on ``reg_clk``:

1. The host raises ``csr_req`` with ``csr_we``, ``csr_addr`` and
   ``csr_wdata`` stable.
2. The scheduler raises ``csr_ack``. For a read, ``csr_rdata`` is valid while
   ``csr_ack`` is high.
3. The host drops ``csr_req``.
4. The scheduler drops ``csr_ack``, and the host may start the next access.

``csr_addr`` is a word index. Every access crosses to the core domain and
waits until the core is out of reset and the sweep is done. Unused addresses
read 0, and writes to them are ignored. Bits outside the fields listed below
read 0, and writes to them are ignored. A write to a read-only register is
ignored. The event counters are 16 bits wide and saturate at 65,535, and a
write of any value clears a counter (access RC).

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x564F5101
     - Identification
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x3
     - [0] ringlet 0 picks enabled, [1] ringlet 1 picks enabled
   * - 0x002
     - ``STATUS``
     - RO
     -
     - [0] sweep done. It reads 1, because an access completes only after
       the sweep.
   * - 0x003
     - ``HANDED_OUT``
     - RO
     - 0
     - [10:0] blocks handed out by the never-used counter since reset
   * - 0x004
     - ``QUANTUM0``
     - RW
     - 9216
     - [15:0] quantum of ringlet 0 in bytes. A write below 9,216 stores
       9,216.
   * - 0x005
     - ``QUANTUM1``
     - RW
     - 9216
     - [15:0] quantum of ringlet 1, as ``QUANTUM0``
   * - 0x006
     - ``BLOCK_LIMIT0``
     - RW
     - 1024
     - [10:0] block limit of ringlet 0. Below 1,024 it also sets the share
       of each queue.
   * - 0x007
     - ``BLOCK_LIMIT1``
     - RW
     - 1024
     - [10:0] block limit of ringlet 1. Below 1,024 it also sets the share
       of each queue.
   * - 0x008
     - ``HELD0``
     - RO
     - 0
     - [10:0] held blocks of ringlet 0, as the limit stage counts them
   * - 0x009
     - ``HELD1``
     - RO
     - 0
     - [10:0] held blocks of ringlet 1
   * - 0x00A
     - ``REACH0``
     - RO
     - 255
     - [7:0] reach limit of ringlet 0
   * - 0x00B
     - ``REACH1``
     - RO
     - 255
     - [7:0] reach limit of ringlet 1
   * - 0x010
     - ``DROP_BLOCK``
     - RC
     - 0
     - Descriptors dropped for a block out of range
   * - 0x011
     - ``DROP_LENGTH``
     - RC
     - 0
     - Descriptors dropped for their length
   * - 0x012
     - ``DROP_STATION``
     - RC
     - 0
     - Descriptors dropped for their station entry
   * - 0x013
     - ``DROP_LIMIT0``
     - RC
     - 0
     - Descriptors dropped at the block limit of ringlet 0
   * - 0x014
     - ``DROP_LIMIT1``
     - RC
     - 0
     - Descriptors dropped at the block limit of ringlet 1
   * - 0x015
     - ``FREE_BAD``
     - RC
     - 0
     - Frees dropped for a block out of range
   * - 0x016
     - ``ALLOC_BAD``
     - RC
     - 0
     - Links skipped for a previous block out of range
   * - 0x017
     - ``CHOKE_BAD0``
     - RC
     - 0
     - Ringlet 0 updates ignored for their index
   * - 0x018
     - ``CHOKE_BAD1``
     - RC
     - 0
     - Ringlet 1 updates ignored for their index
   * - 0x019
     - ``ENQUEUE0``
     - RC
     - 0
     - Frames enqueued on ringlet 0
   * - 0x01A
     - ``ENQUEUE1``
     - RC
     - 0
     - Frames enqueued on ringlet 1
   * - 0x01B
     - ``FRAMES0``
     - RC
     - 0
     - Frame starts picked on ringlet 0
   * - 0x01C
     - ``FRAMES1``
     - RC
     - 0
     - Frame starts picked on ringlet 1
   * - 0x01D
     - ``DROP_SHARE0``
     - RC
     - 0
     - Descriptors dropped at the share of their queue on ringlet 0
   * - 0x01E
     - ``DROP_SHARE1``
     - RC
     - 0
     - Descriptors dropped at the share of their queue on ringlet 1
   * - 0x100 + n
     - ``STATION[n]``
     - RW
     - 0
     - [31] valid, [8] ringlet, [7:0] hop count of station n (0 to 255),
       cleared by the sweep
   * - 0x200 + i
     - ``CHOKE0_CFG[i]``
     - RO
     - 0
     - [31] valid, [23:16] position, [15:0] rate of choke point i of
       ringlet 0. A clear changes only [31]: position and rate keep their
       values until the next set.
   * - 0x210 + i
     - ``CHOKE0_BUCKET[i]``
     - RO
     - 0
     - Bucket of choke point i of ringlet 0, sign-extended, 11 fractional
       bits. After a clear it keeps its value, with no refill or debit, until
       the next set.
   * - 0x220 + i
     - ``CHOKE1_CFG[i]``
     - RO
     - 0
     - As ``CHOKE0_CFG[i]``, for ringlet 1
   * - 0x230 + i
     - ``CHOKE1_BUCKET[i]``
     - RO
     - 0
     - As ``CHOKE0_BUCKET[i]``, for ringlet 1

The choke-point registers exist for i below ``CHOKE_POINTS``. The addresses
above them read 0. A frame start is counted in ``FRAMES0`` or ``FRAMES1`` when
it is picked, which can be before its command leaves the egress FIFO.


Reset behavior at the ports
===========================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - During a core reset and the sweep
     - During a register reset
   * - ``desc_ready``, ``alloc_req_ready``, ``free_ready``
     - Low
     - Unchanged
   * - ``alloc_rsp_valid``, ``r0_egr_valid``, ``r1_egr_valid``
     - Low
     - Unchanged
   * - ``r0_choke_ready``, ``r1_choke_ready``
     - Low while ``rst_n`` is low and up to the third ``clk`` edge after it
       rises, high during the sweep
     - Unchanged
   * - ``csr_ack``
     - An access waits
     - Low, the access in flight is abandoned

The ready and valid outputs fall as soon as ``rst_n`` is asserted. They stay
low through two cycles of reset synchronization and the 256-cycle sweep, so
no descriptor, allocate, free or egress transfer takes place for at least
256 cycles after ``rst_n`` rises. ``r0_choke_ready`` and ``r1_choke_ready``
are the exception: they rise at the third rising edge of ``clk`` after
``rst_n`` rises, one edge after the synchronized release, since the meters do
not take part in the sweep. An allocate request accepted shortly before the reset may get no
response. Every block is back in the pool after the reset, so the client and
the transmitter must drop every block they hold, which is why they share the
core reset. The meters are cleared by the reset, so the fairness unit sends
its choke state again once ``rN_choke_ready`` has risen; an update held while
the ready is low is taken when it rises.

A core reset alone leaves the register-clock half running. An access that is
in flight, or that starts in the first cycle after the reset, completes once
the sweep is done. A write then acts on the state after the reset, and a read
returns reset values.

A register reset alone leaves traffic and every register's contents as they
were. A write in flight may or may not take effect, but it never writes a
mixed word or a mixed address. While ``reg_rst_n`` is low, ``csr_req`` is
ignored.

Count the rising edges of ``reg_clk`` from edge 1, the first edge at which
``reg_rst_n`` is sampled high. The reset synchronizer of the register side
(two flops) releases the port after edge 2. At edge 3 the port samples
``csr_req`` for the first time, and the synchronizer of the core side's
acknowledge, which resets to busy, samples that acknowledge for the first
time. The port takes its first request at edge 5: there it raises the
request to the core side and freezes ``csr_we``, ``csr_addr`` and
``csr_wdata`` as they stand at edge 5. This needs ``csr_req`` high at edge
4 and the core side's acknowledge low at edge 3. A request that is already
high earlier, during the reset or at edges 1 to 3, waits and is taken at
edge 5 as well. A request first sampled high at edge 5 is taken at edge 6.
Because the host keeps ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable
while ``csr_req`` is high, the values frozen at edge 5 are those of the
request. A request dropped again before edge 4 is not taken.
If the core side still acknowledges an access that the reset abandoned, the
first take moves to two edges after the first edge from edge 3 on that
samples the acknowledge low.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Enqueue and pick of one queue in the same cycles
     - No frame is lost. A frame enqueued while the queue's last block is
       being picked stays in the queue and leaves later, in acceptance order.
       Whether it can be picked in the next slot of that ringlet is free.
   * - Allocate and free in one cycle
     - Both are transferred when both readies are high. The freed block can
       be returned by this allocation or by a later one, and the order is
       free. No block is handed out twice without a free in between.
   * - A link write of an allocation and an enqueue on the link table
     - Allocation links have port 0 of the link table first, and an enqueue
       does not start while a link waits, so a frame's links are written
       before it can be picked. The link queue holds four writes. When it is
       full, ``alloc_req_ready`` is low, and no request is lost.
   * - Register write to ``STATION[n]`` during lookups
     - A descriptor accepted after ``csr_ack`` rose uses the new entry. One
       accepted while the write is in flight uses either the old or the new
       entry, never a mix of the two.
   * - Set and clear of one choke point in consecutive cycles
     - Both take effect in order, and the choke point ends cleared.
   * - Clear and set of one choke point in consecutive cycles
     - Both take effect in order. The choke point ends valid with its bucket
       at zero, as after any set of a choke point that is not valid.
   * - Two sets of one choke point in consecutive cycles
     - The second set finds the point valid. At the same position it keeps
       the bucket when its rate is above 0 and limits the bucket to zero with
       rate 0, and at a new position it loads zero. The second set's position
       and rate hold.
   * - An update and a frame-start debit of the same choke point in one cycle
     - A set in place takes the debit. With a rate above 0 it keeps the
       result, and with rate 0 it then limits the bucket to zero. Any other
       set loads zero, and the debit is not kept. A clear ends the point
       either way.
   * - A set in place with a rate above 0, and the refill of its cycle
     - The refill of that cycle is at the old rate, and the new rate refills
       from the next cycle. The bucket is not limited, so the bucket, the
       reach limit and the share reach limit follow that cycle's refill and
       debit as they would without the set.
   * - Updates of both ringlets in one cycle
     - Each takes effect as if alone.
   * - One link-table word read and written in one cycle
     - Never happens. An enqueue that would write the other entry of the
       word that a pick reads waits one slot (two cycles). The descriptor
       FIFO absorbs the delay.
   * - A counter event in the cycle of a clearing write
     - The order is free, so the counter reads 0 or 1 afterwards.
   * - A register read of a live value (``HELD``, ``REACH``, ``HANDED_OUT``,
       buckets, counters)
     - The value is taken in one cycle of the access. Which cycle is free.
   * - Descriptor for a ringlet at its block limit
     - Dropped when its blocks would take the held count above the limit,
       accepted when they reach the limit exactly. A dropped frame is
       counted in ``DROP_LIMIT0`` or ``DROP_LIMIT1``, and its chain returns
       to the pool.
   * - Descriptor for a queue at its share, ``BLOCK_LIMIT`` below 1,024
     - Dropped when the ringlet's held count plus the queue's held count
       plus its blocks exceed the share bound, accepted when they reach it
       exactly. It is counted in ``DROP_SHARE0`` or ``DROP_SHARE1``, unless
       the ringlet's limit already drops it, and its chain returns to the
       pool.
   * - Descriptors for several queues beyond the reach limit,
       ``BLOCK_LIMIT`` below 1,024
     - Together they never take the ringlet's held count past half the
       limit, whether they fill together or one after another, so at least
       half the limit stays for the reachable queues together. A single
       reachable queue gets less, because its own blocks count twice in its
       share: at a limit of 512 with 240 blocks beyond the reach limit,
       four back-to-back 9,216-byte frames for one queue are accepted and
       the next are dropped at the share.
   * - Descriptors for one queue checked in consecutive read cycles of the
       ringlet
     - The second check sees the blocks of the first when that was
       accepted. Two descriptors that would pass the share together are
       never both accepted.
   * - Descriptor for a queue whose run is being picked
     - The check counts the blocks of that queue picked by its cycle, as
       given in "Descriptors". Accepted blocks are counted from the check
       on, whether the run is still in flight, ends in the check's cycle, or
       is taken in the slot cycle before or after it.
   * - Limit check while the link manager's descriptor buffer or the
       dropped-chain FIFO is full
     - The descriptor waits at the head of its FIFO, and it is checked
       again in a later read cycle of the ringlet with the counts of then.
   * - ``BLOCK_LIMIT`` written below the held count
     - Frames already accepted stay and are sent, and no count changes.
       New descriptors for that ringlet are dropped at the limit, counted in
       ``DROP_LIMIT0`` or ``DROP_LIMIT1``, until they fit under it again.
       Queues that hold more than the new share keep their blocks, and each
       of their descriptors is dropped until it fits.
   * - ``BLOCK_LIMIT`` written while descriptors are on their way to the
       limit stage
     - Every decision uses the ``BLOCK_LIMIT`` that the core holds in the
       decision's cycle. A descriptor accepted at the pins before
       ``csr_ack`` rises can therefore be checked against the old or the new
       value, and one accepted after ``csr_ack`` rose is checked against the
       new value.
   * - Choke update while descriptors are on their way to the limit stage
     - A check takes the share bound of the old or the new reach limit by
       its cycle, as given in "Descriptors". An update sampled at edge u
       that raises the reach limit raises the share bound from the check in
       cycle u + 259 at the earliest (u + 515 from release 2.1). Blocks that a
       queue took while it was reachable stay counted after a choke point
       closes in front of it.
   * - Choke point with a low rate above 0 in front of queues that hold
       frames, ``BLOCK_LIMIT`` below 1,024
     - The reach limit opens at each refill of the bucket until the next
       frame start behind the point is debited. While the ringlet picks that
       frame start within a frame of another queue, such an opening is far
       shorter than 256 cycles, so the queues behind the point keep half
       the limit together. An opening that a long run of another queue
       holds open for more than 256 cycles, such as 141 frames of 64 bytes
       at the reset quantum, raises the share bound as a lasting opening
       does. From release 2.1 that takes 512 cycles, such as two such runs
       back to back.
   * - ``BLOCK_LIMIT`` written to 1,024 or more while queues hold blocks
     - The share no longer applies. The held counts keep running, so a
       later write below 1,024 takes effect at once.
   * - Core reset in mid-traffic
     - Every held count, of the ringlets and of the queues, returns to 0,
       because the sweep writes every occupancy word.
   * - ``rN_egr_ready`` low when a run reaches the end of a frame
     - The run pauses with its decision for the next frame. It goes on when
       the FIFO has room again, and it ends meanwhile only when its queue
       leaves the reach limit or the ringlet's enable bit is cleared.
   * - ``QUANTUM`` written during traffic
     - Each deficit refreshed after the write uses the new quantum.
   * - A ``CONTROL`` enable bit cleared
     - The ringlet starts no new frame, and a frame already started
       finishes. Its descriptors are still enqueued and its held count
       grows. Picks resume when the bit is set again. The write acts in one
       cycle of the access, before ``csr_ack`` rises. Frame starts picked
       before then still leave, at most the four commands that the egress
       FIFO holds.
   * - An access in the first cycle after each reset
     - As given in "Reset behavior at the ports".
   * - Free of a block that the client still holds
     - A client error that the scheduler does not detect beyond the range
       check. The block returns to the pool and can be handed out again while
       the client still uses it, so two frames can share it. The chains,
       the queues that hold it and the held counts are undefined from then
       on, until the next core reset.
   * - Free of a block that is already in the pool or in a queue, or a
       descriptor for a chain that the client did not build
     - The same class of error, with the same outcome.
