===============================
Pick pipeline and port schedule
===============================

This document gives the queue core of the block cycle by cycle: the
linked-list manager (``u_llm``) and the eligibility and deficit round-robin
stage of each ringlet (``u_sched0``, ``u_sched1``). It is the reference for
the RTL of those units. The ports of the block, the word formats and the
register map are in "VOQ add-queue scheduler interface".

Edges are rising edges of ``clk``. Cycle n is the cycle that starts at edge
n. A macro access "in cycle n" drives the address and enables during cycle
n. The macro latches them at edge n + 1, and read data appear in cycle n + 1
after the falling edge, valid until edge n + 2. Read data are therefore
either registered at edge n + 2 or sent straight to another macro's address,
which latches it at that edge.


Phases
======

The top drives ``phase``, which is 0 in the first cycle after the core reset
is released and toggles every cycle. Each ringlet has two kinds of cycles:

* its slot cycles, in which ``phase`` differs from the ringlet number (phase
  1 for ringlet 0, phase 0 for ringlet 1),
* its read cycles, in which ``phase`` equals the ringlet number.

A slot starts with a slot cycle and takes two cycles, so each ringlet can
start one pick every second cycle. Both ringlets share ``u_next`` and
``u_length`` by phase.


Port schedule
=============

Every macro port has a fixed owner in each phase, so picks and enqueues never
arbitrate for a port. The table gives the owner of the address in a cycle of
each phase.

.. list-table:: Port owners by phase
   :header-rows: 1
   :widths: 22 10 34 34

   * - Macro
     - Port
     - Phase 0 cycles
     - Phase 1 cycles
   * - ``u_llm.u_head0``
     - 1 (read)
     - Enqueue of ringlet 0 reads the old tail
     - Pick of ringlet 0 reads the head entry
   * - ``u_llm.u_head0``
     - 0 (write)
     - Pick of ringlet 0 writes back
     - Enqueue of ringlet 0 writes
   * - ``u_llm.u_head1``
     - 1 (read)
     - Pick of ringlet 1 reads the head entry
     - Enqueue of ringlet 1 reads the old tail
   * - ``u_llm.u_head1``
     - 0 (write)
     - Enqueue of ringlet 1 writes
     - Pick of ringlet 1 writes back
   * - ``u_llm.u_next``
     - 1 (read)
     - Pick of ringlet 0, or a free-list pop when ringlet 0 has no pick
     - Pick of ringlet 1, or a free-list pop when ringlet 1 has no pick
   * - ``u_llm.u_next``
     - 0 (read, write)
     - Enqueue link of ringlet 1, else an allocation link, an insert or a pop
     - Enqueue link of ringlet 0, else an allocation link, an insert or a pop
   * - ``u_llm.u_length``
     - 1 (read)
     - Pick of ringlet 0
     - Pick of ringlet 1
   * - ``u_llm.u_length``
     - 0 (write)
     - Enqueue of ringlet 1 writes the length
     - Enqueue of ringlet 0 writes the length
   * - ``u_sched0.u_occ``
     - 1 (read)
     - Limit stage of ringlet 0 reads a queue's count
     - Pick of ringlet 0 reads the deficit and count
   * - ``u_sched0.u_occ``
     - 0 (write)
     - Pick of ringlet 0 writes back, or the sweep
     - Limit stage of ringlet 0 writes a count, or the sweep
   * - ``u_sched1.u_occ``
     - 1 (read)
     - Pick of ringlet 1 reads the deficit and count
     - Limit stage of ringlet 1 reads a queue's count
   * - ``u_sched1.u_occ``
     - 0 (write)
     - Limit stage of ringlet 1 writes a count, or the sweep
     - Pick of ringlet 1 writes back, or the sweep

The enqueue does not touch ``u_occ``. Port 0 of ``u_next`` is free in a
cycle in which the ringlet that owns it has no enqueue write, and the other
users take it in that order: allocation link, insert (splice before free
push), pop.


Memory words
============

.. list-table:: Entry formats
   :header-rows: 1
   :widths: 22 18 60

   * - Table
     - Bits
     - Contents
   * - Head table, one word per hop count
     - 9:0
     - Head block
   * -
     - 15:10
     - Block count of the head block's frame
   * -
     - 25:16
     - Tail block
   * -
     - 31:26
     - Zero
   * - ``u_next``, two 16-bit entries per word (entry b in half b[9] of word
       b[8:0])
     - 9:0
     - Next block of the chain
   * -
     - 15:10
     - Block count of the next block's frame when the next block starts a
       frame, otherwise 0
   * - ``u_next`` entry of a block on the free list
     - 9:0
     - Next block of the free list
   * -
     - 15
     - 1 when the block is the last of the free list
   * - ``u_length``, two 16-bit entries per word
     - 13:0
     - Frame length in bytes, at the frame's first block
   * - ``u_occ``, one word per hop count
     - 17:0
     - Deficit in bytes, signed
   * -
     - 18
     - Round tag
   * -
     - 29:19
     - Held blocks of the queue, 0 to 1,024
   * -
     - 31:30
     - Zero

Entries b and b + 512 share a word, and writes of one entry use the byte
mask. The pairing keeps the blocks that the never-used counter hands out
one after the other, which often travel through the two ringlets side by
side, in different words. The head table
holds no emptiness marker. The nonempty flags of the scheduler say which
head words hold data, so the head table needs no clearing after reset.


Pick pipeline
=============

The table follows a pick in which the arbiter's winner q is taken. Edge 0
registers q as the slot's candidate, so cycle 0 is a slot cycle of the
ringlet.

.. list-table:: Pick of a candidate
   :header-rows: 1
   :widths: 18 82

   * - Edge or cycle
     - Step
   * - Edge -2
     - Eligibility mask registered from next-state values
   * - Edge -1
     - First arbiter stage registered
   * - Edge 0
     - Second stage registers q as the candidate. The mask bit of q clears
       at this edge.
   * - Cycle 0
     - Slot decision (see "Slot decision"). When q is taken, the head
       table and ``u_occ`` read addresses are q.
   * - Edge 1
     - In-flight flag of q set, round-robin pointers advanced, head entry
       and occupancy word latched
   * - Cycle 1
     - The head block out of the head table drives the read address of
       ``u_next`` and ``u_length``
   * - Edge 2
     - Head entry, deficit and tag registered, link reads latched
   * - Cycle 2
     - Next entry and length come out. The decision for the next slot is
       taken from the registered head entry and deficit.
   * - Edge 3
     - Egress command, meter debit (frame starts) and ``pick_block``
       registered. Next entry and length registered.
   * - Cycle 3
     - New deficit computed. When the queue's run ends, head word and
       occupancy word are written. When it goes on, the next entry drives
       the link read address.
   * - Edge 4
     - Writeback latched, nonempty, credit and in-flight flags updated, so
       the mask at edge 4 includes q again when it is eligible
   * - Edge 5
     - First arbiter stage sees q
   * - Edge 6
     - q can be the candidate again

A queue's run is the sequence of picks that it gets in consecutive slots:
the blocks of a locked frame, and the frames that continue it. A pick that
continues the run reads no head entry. Its link read address comes from the
next entry registered at the edge before, so it latches at edge 4 in the
table above, and its egress command is registered at edge 5. A run is
written back once, after its last pick, and only then does its queue return
to the mask. The same queue therefore gets a pick every second cycle while
it continues, and at most 6 cycles after its previous pick when it does not.


Slot decision
=============

In each slot cycle the scheduler decides what the slot does. The inputs are
the previous slot's pick (its block, now registered), the candidate, the
egress FIFO's fill level and the reach limit register.

.. list-table:: Slot decision, in order of priority
   :header-rows: 1
   :widths: 16 50 34

   * - Outcome
     - Condition
     - Effect
   * - Lock
     - The previous slot's block is not the last of its frame, and the
       egress FIFO has room
     - The run's next block is read. The candidate waits.
   * - Pause
     - The egress FIFO has no room, and either the run's last block is not
       the last of its frame, or the run stands at a frame boundary where it
       would go on (the condition of Continue, room aside)
     - No pick. The run keeps its next pointer, and at a frame boundary its
       decision. The candidate waits.
   * - Continue
     - The run's last block ends its frame, its queue holds another frame,
       the queue is reachable, the ringlet is enabled, the FIFO has room,
       and the run goes on: it paused at this boundary in the slot before,
       or the queue surely keeps credit, or there is no candidate, or the
       queue may keep credit and the candidate has none
     - The queue's next frame starts. The candidate waits.
   * - Take
     - None of the above, the candidate is valid, the ringlet is enabled
       and the FIFO has room
     - The candidate's pick starts.
   * - Idle
     - Otherwise
     - No pick. A previous run ends.

The queue holds another frame when the previous block is not its tail. The
tail is the one read with the head entry, updated by every enqueue to the
queue that has committed by the edge before the slot cycle. An enqueue that
commits at the end of the slot cycle is not seen, so the run ends and the
queue returns to the mask with its new frame.

The run stands at a frame boundary from the slot after its frame's last
block is read until it goes on or ends, pauses included. The credit part of
the decision (surely keeps credit, no candidate, or may keep credit with an
uncredited candidate) is taken in the first slot at the boundary and kept
while the run pauses there. In every slot the queue must still be reachable
and the ringlet enabled, or the run ends. The FIFO's room never ends a run,
so a queue's run under backpressure is the same sequence of frames as with
egress ready high, as long as the reach limit, the enable bit and the
queue's frames are the same at each of its boundaries.

The queue surely keeps credit when its deficit after the frame is above 0.
For a frame that started in an earlier slot this is the deficit already
reduced by the frame's length. For a one-block frame that starts in the
previous slot the length is not known yet, so the deficit before the frame
must be above 256 bytes, the most that a one-block frame can take. The queue
may keep credit when that deficit is above 64 bytes, the least that a frame
can take, and for an earlier frame when it is above 0. A run that may keep
credit goes on rather than hand the link to a candidate without credit,
which would only go into debt. Its next frame can then start up to 191
bytes in debt.

A candidate that waits is not in flight. It stays in the candidate
register and out of the mask, and the round-robin pointers stay where they
were. In the read cycle before each slot the register loads the arbiter's
winner only when one of these holds:

* the register is empty,
* its candidate was taken in the slot before,
* its candidate has no credit and the winner has,
* the reach limit is below its candidate.

A candidate that is replaced returns to the mask one edge later. The
candidate must wait in the register because a winner stays out of the mask
for two edges after it is registered. If the register loaded every slot, a
candidate that is not taken could never be the next one. Two queues would
then take turns as the candidate, and one of them could starve behind runs
of an even number of slots, which always end in the other's turn.

The egress FIFO has room when its fill level in the slot cycle, plus the
command of the previous slot that enters it at the next edge, is at most 3.
The FIFO holds 4 commands with the output register, so the command of this
slot, which enters 3 edges later, always finds a place.

Because the lock comes first, the blocks of a frame are never interleaved
with another frame. A frame is also never cut: a cleared enable bit or a
lower reach limit only stops new frames, and a full FIFO pauses the run,
within a frame or at its boundary, without giving its slots to another
queue.


Eligibility mask and arbiter
============================

Each scheduler keeps three flags per queue (nonempty, in flight and credit),
each array in 16 groups of 16 behind ``voq_clock_gate``. Every gate is open
while the core reset is asserted. The flags clear without a clock in
silicon, but a simulation from a random start can begin with the reset
synchronizer low, so that the reset never falls and reaches a flop only at
its clock edge. A flag behind a closed gate would then keep its start value
and send picks of empty queues to the egress pins during the sweep. The mask
is one flat 256-bit register, loaded every cycle with::

   mask[i] = nonempty_next[i] and (i <= reach) and not in_flight_next[i]
             and not (i is loaded as the candidate at this edge)
             and not (i is the candidate)

Here nonempty_next includes the enqueue commit of the cycle before and the
emptying writeback of the current cycle, and in_flight_next includes the
writeback that ends a run in the current cycle. The reach limit is the
meter's registered output, so the mask at edge 3 follows a reach limit
registered at edge 2.

The first stage registers, every cycle and for each group of 16 queues, the
round-robin winner among the masked queues that have credit, or among all
masked queues when none has credit, with a flag that says which. The second
stage picks one group, the groups with a credited winner ahead of the rest,
by a round-robin pointer over the groups. Its winner is offered to the
candidate register at each slot edge of the ringlet, which takes it under
the rule in "Slot decision". When a candidate is taken, the group pointer
moves to its group and that group's pointer to its queue.


Deficits and rounds
===================

Each ringlet has a round bit, 0 after reset. A new round is found in a cycle
in which at least one queue is nonempty and reachable and none of those
queues has its credit flag set. The finding is registered, and at the edge
after that register the round bit toggles and every credit flag is set. The
search does not run in the cycle between, so one finding gives one round.

A slot also starts a round at its own edge when it takes a candidate
without credit while no queue in the mask has credit and the run that ends
in the slot keeps none (its round is current and its deficit cannot be
positive). The search would find that round a few edges later, after the
pick had been charged to the old round. A queue already at the floor would
then send a frame at no cost, because its deficit cannot fall further. A
finding of the search in the same cycle is dropped, so the round still
toggles once.

When a candidate is taken, the round bit after the slot's edge is kept with
the pick. The deficit D and tag read from ``u_occ`` give the deficit for the
run: min(D, 0) plus the ringlet's quantum when the tag differs from the kept
round bit, otherwise D. Every frame start of the run takes its length from
the deficit, down to a floor of -9,216.

The writeback at the end of the run stores the deficit, the kept round
bit as the tag and the run's held count (see "Limit stage"). When the run's
last block was the queue's tail, the deficit
is stored as 0. The credit flag is then set when the stored deficit is above
0 or when the stored tag differs from the round bit after that edge.

A queue that is alone keeps continuing after its deficit runs out, because
no candidate waits, and its deficit stops at the floor. Its credit flag
keeps the value from its last writeback until the run ends. A queue that sat
out two rounds sees a tag equal to the round bit again and keeps its old
deficit, because the tag has one bit.

The sweep after a core reset writes every occupancy word to 0. The flags and
the round bit reset to 0, so the first nonempty queue starts a round at once.


Egress FIFO and meter debit
===========================

Each pick registers its egress command at edge 3 of the pick: the block, the
hop count, the frame length (from ``u_length`` for the frame's first block,
held by the run for the others), and the start and end flags. The command
enters the egress FIFO of the ringlet, whose output register drives
``rN_egr_valid`` and ``rN_egr_data``. The FIFO holds 4 commands counting the
output register. A command takes the output register straight away when the
register is empty or is being transferred at that edge, and the FIFO has
nothing older.

``rN_egr_ready`` is the load enable of the output register, so the first
flops after that pin are the output register and the FIFO pointers. The
output register keeps its command and valid until an edge at which ready is
high. The fill level that the slot decision uses comes from registers.

A pick that starts a frame registers ``debit_valid``, ``debit_hop`` and
``debit_length`` at edge 3 for the ringlet's meter, and pulses
``pick_frame``. Every pick pulses ``pick_block`` at edge 3.


Enqueue
=======

Each ringlet has a two-entry descriptor buffer in ``u_llm`` that takes
descriptors from the ringlet's limit stage while it has room
(``enq_ready``). An enqueue of ringlet r reads its head table in a read
cycle of the ringlet and writes in the slot cycle that follows.

A descriptor leaves the buffer at the end of the cycle in which its
``commit_valid`` is high, so the room counts it as gone: ``enq_ready`` is
low only when the buffer holds two descriptors and ``commit_valid`` is low.
A decision in that cycle puts its descriptor in at the edge at which the
committed one leaves. With one-block frames at one every second cycle the
buffer holds two descriptors in every decision cycle, and no decision
waits.

.. list-table:: Enqueue of a frame (first f, last l, count c, length L) to queue h
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - Read cycle
     - Port 1 of the head table reads word h. The queue is empty when its
       nonempty flag is 0, no enqueue to h committed at the edge before, or
       the writeback of this cycle empties h.
   * - Slot cycle
     - Empty queue: the head table word h is written whole with head f,
       count c and tail l. Otherwise the tail half is written with l, and
       the old tail's entry in ``u_next`` is written with f and c. In both
       cases the ``u_length`` entry of f is written with L.
   * - Next edge
     - The enqueue commits. The nonempty flag of h is set one edge later,
       the descriptor leaves the buffer at that edge, and ``enqueue_frame``
       pulses in the cycle between.

An enqueue starts only when no allocation link write is waiting, so that
every link of a frame is written before its descriptor can be enqueued. It
takes the old tail's address straight from the head table's read data to
the ``u_next`` write address.

An enqueue is held when one of its writes would hit the word that port 1 of
the same macro reads in that cycle (see "Word collisions"). A held enqueue
writes nothing, stays at the head of its buffer, and repeats from its read
in the next read cycle, two cycles later. Whether the enqueue commits is
known late in its slot cycle, so the commit only enables the writes and
loads one register (``commit_valid``). Everything else that follows from
the commit is driven by that register in the next cycle.


Limit stage
===========

Each ringlet has a limit stage between its descriptor FIFO in the intake
and the link manager's descriptor buffer. It takes the ringlet limit and the
share checks (see "VOQ add-queue scheduler specification", section "Frames
and queues") for the FIFO's head, one descriptor in each read cycle of the
ringlet at most, and keeps the ringlet's held count.

.. list-table:: Limit check of a descriptor of c blocks to queue h
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - Read cycle D - 2
     - Port 1 of ``u_occ`` reads word h, unless the writeback of this cycle
       writes word h.
   * - Slot cycle D - 1
     - The count of h is chosen and registered at edge D, in this order:
       the count of a run of h in flight, less the block that the run holds
       in this cycle (the pick of slot cycle D - 3, whose command is
       registered at edge D) and plus any accept added in this cycle; the
       count written by an accept of h in this cycle; the word written back
       in cycle D - 2; the read data. A run of h taken in this cycle is not
       in flight yet and is not counted. h is compared with the share reach
       limit, and ``beyond`` is registered at edge D when h is above it.
   * - Read cycle D
     - Decision, when the head's read was made in cycle D - 2, the
       descriptor buffer has room and the dropped-chain FIFO has room. H is
       the ringlet's held count less the pick registered at edge D
       (``pick_block`` high in this cycle), q the registered count, L the
       ``BLOCK_LIMIT``, and S is L, or L / 2 rounded down while ``beyond``
       is set. The descriptor is dropped at the limit when H + c > L, else
       dropped at the share when L < 1,024 and H + q + c > S, else
       accepted. The port 1 read of this cycle is for the next entry when
       the head leaves, else for the head again.
   * - Edge D + 1
     - The head leaves the FIFO. An accepted descriptor enters the link
       manager's buffer and H grows by c. A dropped chain enters the
       dropped-chain FIFO, and its counter pulse is registered.
   * - Slot cycle D + 1
     - An accepted count q + c is written to word h through port 0, with
       the deficit and tag of the word that q came from, or of the word
       written back in cycle D when that was h. When a run of h is in
       flight, nothing is written and c is added to the run's count.

A decision that cannot be taken for want of room waits for the next read
cycle and is taken again from a new read and a new compare. Both counts of a
decision include every accept decided earlier on the ringlet and every
block whose egress command was registered at edge D or earlier, that is
every pick of slot cycle D - 3 or earlier. A run of h taken in slot cycle
D - 1 loads its count at edge D + 1, and its first block counts in both
counts from edge D + 2. A descriptor in flight therefore never passes a
share, and neither count can fall below 0, because an accept is counted
before its blocks can be picked.

The intake registers the share reach limit from the meter's reach limit
register at every edge. It takes the meter's value at once when that is
lower or equal, and a higher value only in the 256th consecutive cycle
above, then the lowest of those 256 values ("VOQ add-queue scheduler
specification", section "Choke update to pick"). The compare in slot cycle
D - 1 therefore follows a fall of the meter's reach limit in cycle D - 2,
and a rise only when the meter's value was above the share reach limit in
each of cycles D - 257 to D - 2. The register gives the route from the
ringlet's arm to the west strip a cycle of its own, and ``beyond`` keeps
the compare off the decision's path, which already carries the count from
the arm. A decision therefore takes a choke update that lowers the reach
limit one cycle after the mask does, and one sampled at edge u that raises
it from decision u + 259 at the earliest. Changes from debits and refills take the same path from the
meter's register. The core reset sets the share reach limit to 255 and
clears its rise count.

From release 2.1 the rise needs 512 consecutive cycles above the share
reach limit, and takes the lowest value of the last 256 of them. A ninth
bit of the count, in a register of its own, flips in each 256th cycle and
enables the rise on every second one ("Choke update to pick" in the
specification). The compare in slot cycle D - 1 then follows a rise only
when the meter's value was above the share reach limit in each of cycles
D - 513 to D - 2, and an update sampled at edge u that raises the reach
limit counts from decision u + 515.

A run loads the word with the count at its take and removes one block for
every pick. It writes the count back with its deficit, and a run that
empties its queue writes back the count as it stands, because blocks that
are accepted but not yet enqueued still count.

The core reset clears H and the stage, and the sweep writes every
``u_occ`` word to 0.


Forwarding
==========

No macro word is written and read in one cycle. Where a pick and an
enqueue of the same queue meet, the read is suppressed and the reader takes
the word from the writer.

.. list-table:: Meeting points
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Resolution
   * - Writeback of a run and an enqueue read of the same queue (read cycle)
     - The enqueue's read is suppressed and it takes the tail of the word
       being written back. If the writeback empties the queue, the enqueue
       treats it as empty.
   * - Enqueue write and the head read of a taken candidate, same queue
       (slot cycle)
     - The pick's read is suppressed. It takes the word that the enqueue
       read a cycle earlier, with the new tail when the enqueue commits and
       the old tail when it is held.
   * - Enqueue that links behind the block that a run has just read
     - The link read of the tail block latched one edge before the link
       write. The run's next pointer, tail and emptiness are corrected in
       cycle 3 from the committed enqueue, which the link manager keeps in
       a register for one cycle.
   * - Enqueue while a run of the same queue is in flight
     - The enqueue only writes the tail. The run follows the new tail from
       the committed enqueue and writes it back with the head.
   * - Pick read and writeback of ``u_occ``
     - Never meet. A queue is in flight from its read to its writeback, and
       the two use different phases.
   * - Count read of the limit stage and writeback of the same queue (read
       cycle)
     - The read is suppressed, and the count and word are taken from the
       word being written back, which a register keeps for one cycle.
   * - Count read of a queue whose run is in flight
     - The count is taken from the run in the slot cycle between the read
       and the decision, less the block whose command is registered at the
       decision's edge, that is the pick of slot cycle D - 3. The pick of
       slot cycle D - 1 is still in the count.
   * - Count read one read cycle after an accept of the same queue
     - The accept writes in the slot cycle between, after the read, so the
       count is taken from that write.
   * - Count write of the limit stage and the take read of the same queue
       (slot cycle)
     - The take's read is suppressed, and the run loads the word that the
       limit stage writes.
   * - Accept for a queue whose run is in flight
     - No ``u_occ`` write. The accepted blocks are added to the run's count,
       which the run writes back with its deficit. This holds from the slot
       cycle after the take, when the run has loaded the word, to the slot
       cycle in which the run ends.

A run never writes the head table before it ends, so the tail in the head
table is always the one of the last committed enqueue.


Word collisions
===============

Entries b and b + 512 of ``u_next`` and ``u_length`` share a word. Each
write on port 0 of these macros is compared with the port 1 read word of
the same cycle, and the write waits when they match.

* An enqueue waits when its link write to the old tail's word or its length
  write to the first block's word meets the read of the same macro. The
  whole enqueue repeats (see "Enqueue").
* An allocation link or an insert waits for the next free port 0 cycle. The
  link queue or the free list takes the result from a register at the next
  edge, and no other insert or pop uses the free list head in between.

The two entries of one word never belong to one read and one write of the
same block, so no data are forwarded between entries. While the never-used
counter has handed out at most 512 blocks, no two blocks in use share a word
and no write ever waits.

The compare sits on the half-cycle path from the head table to the link
macros. It compares the write address with each source of the read address
on its own (head table, forwarded head word, next pointer, free list head,
chained pop), so that no multiplexer stands in front of it. A write that the
compare may still cancel also raises its port's read enable, so the macro's
select is early and only its write enable is late. A cancelled write then
reads port 0, which is harmless.


Allocation
==========

A request transferred at edge T is processed in cycle T. It takes the head
of the preallocation FIFO, or, when the FIFO is empty, the next block of the
never-used counter (``handed_out``), which then counts up. The response
register is loaded at edge T + 2, so ``alloc_rsp_valid`` is high in the cycle
that starts at edge T + 2 and the client samples it at edge T + 3.

A request with link 1 whose previous block is below ``handed_out`` enters
the four-entry link queue at edge T + 1. The queue writes the previous
block's ``u_next`` entry (new block, count 0) in a free port 0 cycle, ahead
of inserts and pops. A link whose previous block is at or above
``handed_out`` is skipped, and ``alloc_bad`` pulses.

``alloc_req_ready`` is loaded every cycle with the conjunction of:

* ``core_ready``,
* room in the link queue: L + a + r + 1 <= 4,
* blocks: F >= a + r + 1, or the free list is empty with no pop or insert in
  flight and F plus the blocks left in the counter is at least a + r + 1,

where L is the link queue's fill, F the preallocation FIFO's fill, a is 1
when a request is being processed in the cycle, and r is the current value
of ``alloc_req_ready``. The free list therefore feeds the FIFO before the
counter is used. A block inserted onto the free list in the two cycles
before an allocation that was promised a counter block does not delay that
allocation, which takes the counter block.


Free, free list and pops
========================

A free transferred at edge F with a block at or above ``handed_out`` pulses
``free_bad`` and is dropped. Any other free enters a three-entry hold FIFO
at edge F + 1. In each cycle the oldest held block goes into the
preallocation FIFO when that holds at most 7 blocks (counting a chained pop
on its way), otherwise it is pushed onto the free list. ``free_ready`` is loaded with ``core_ready`` and
H - s + a + r + 1 <= 3, where H is the hold fill, s is 1 when the oldest
held block surely enters the FIFO in this cycle, a is 1 for a free in the
pin register and r is the current ``free_ready``.

The free list is a stack in ``u_next`` with a head register and a valid
bit, both reset to 0. An insert of a chain (first, last) writes
the last block's entry with the old head and the end bit (set when the list
was empty), and makes first the new head. The head must be known even while
the list is empty, because it becomes the block field of the end entry, and
the collision compare of a chained pop reads that field before the end bit
stops the chain. A free push is an insert with first equal to last, and a
splice from the intake is an insert of the dropped chain. Inserts wait while
a pop is in flight.

A splice of a single block goes into the preallocation FIFO instead, like a
freed block, through the write port of the pops. That takes a cycle with no
chained pop arriving, while the FIFO holds at most 6 blocks. Otherwise the
block is inserted like a longer chain. If every drop were inserted, drops
at one every second cycle would keep the free list busy with inserts, which
take precedence, and the pops that refill the FIFO would starve.

A pop takes the head into the preallocation FIFO and reads its entry to find
the next head. The free list pops while it holds blocks, the FIFO holds at
most 6 (counting a chained pop on its way) and no splice or push waits. It
pops through port 1 in a read cycle of a ringlet with no pick read, and through
port 0 in a cycle with port 0 free. Port 1 pops chain, one a cycle: the read
data of one pop drive the address of the next. A chained block enters the
FIFO one edge after its read, from a register, because its end bit arrives
late. A chain stops at the end bit, when port 1 is busy, when the FIFO fills
or when a splice or push waits, and the head register then takes the last
read entry.

``splice_ready`` is high while the splice register is empty, and also in a
cycle in which its single block goes into the preallocation FIFO, so that
one-block splices are taken one a cycle.


Latencies
=========

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Cycles
   * - Allocate request transfer to response register
     - 2
   * - Descriptor transfer at the pins to ``commit_valid`` of its enqueue,
       with every stage and buffer on its way free
     - 9 or 10, by the phase in which it reaches its descriptor FIFO (the
       lookup 3, the wait for the ringlet's read cycle 0 or 1, the limit
       stage 3, the enqueue read and write 3)
   * - Candidate registered to egress output register
     - 3
   * - Pick to pick of one queue while it continues
     - 2
   * - Pick to pick of one queue that returns to the arbiter
     - 6
   * - Reach limit register (edge 2 after the choke update) to mask
     - 1, mask at edge 3
   * - Choke update at the north pins to the first frame start that honors it
       at the egress output register, with egress ready high
     - 8 or 9 for an update that closes, and for a clear or a move that
       opens (candidate at edge 5 or 6, by the ringlet's phase). 9 or 10
       for a set in place with a rate above 0 that opens a point at zero
       (candidate at edge 6 or 7). ``choke_to_pick_cycles`` counts to this
       register over sets with rate 0 that move a point nearer or farther.
   * - Continue decision to egress output register
     - 3, so a continuation decided on the old reach limit reaches the pins
       by edge 5
   * - Reach limit register to the limit stage's decision
     - 2 for a fall, a decision in cycle D follows the reach limit of cycle
       D - 2. 257 for a rise that holds for 256 cycles, 513 for one that
       holds for 512 from release 2.1.
   * - Choke update at the north pins (edge u) to the limit stage
     - Decisions from cycle u + 4 on use a lower reach limit, from cycle
       u + 259 on a higher one (u + 515 from release 2.1). A set in place with a rate above 0 keeps the
       bucket, so it moves the reach limit only through the refills at its
       new rate: one that opens a point held empty at zero raises it from
       cycle u + 260 (u + 516 from release 2.1).

Enqueues and picks of each ringlet each reach one every second cycle with
one-block frames and descriptors alternating between the ringlets, as long
as no enqueue is held by a word collision and egress ready stays high.


Interface between the link manager and the schedulers
=====================================================

Signals of ``u_llm`` with a ringlet index connect to the scheduler of that
ringlet.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - From
     - Meaning
   * - ``slot_take``
     - sched
     - Slot cycle: the candidate ``cand_queue`` is taken
   * - ``slot_next``
     - sched
     - Slot cycle: the run goes on with its next block (lock or continue)
   * - ``slot_pause``
     - sched
     - Slot cycle: the run pauses
   * - ``cand_queue`` [7:0]
     - sched
     - Candidate register
   * - ``query_queue`` [7:0]
     - llm
     - Queue whose nonempty flag the enqueue looks up in this cycle
   * - ``query_nonempty``
     - sched
     - Nonempty flag of ``query_queue``
   * - ``commit_valid``, ``commit_queue`` [7:0]
     - llm
     - Registered enqueue commit, high in the cycle after the commit
   * - ``run_active``
     - llm
     - Slot cycle: the previous slot belongs to a run (a block or a pause)
   * - ``run_valid``
     - llm
     - Slot cycle: the previous slot read a block
   * - ``run_block`` [9:0], ``run_start``, ``run_end``, ``run_tail``
     - llm
     - The run's last block read, whether it starts its frame (only in the
       slot right after its read) and ends it, and whether it is the
       queue's tail. After a pause they still describe that block, so a run
       paused at a frame boundary keeps ``run_end`` high.
   * - ``run_length`` [13:0]
     - llm
     - Slot cycle: the length read with the block, straight from
       ``u_length`` (valid for a block that starts its frame)
   * - ``run_empty``
     - llm
     - Read cycle: the run written back in this cycle empties its queue

The limit stage of each ringlet in the intake connects to the scheduler of
that ringlet.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - From
     - Meaning
   * - ``limit_read``, ``limit_queue`` [7:0]
     - intake
     - Read cycle: read the count of this queue
   * - ``limit_count`` [10:0]
     - sched
     - Read cycle: the count of the queue read two cycles earlier,
       registered
   * - ``limit_add``, ``add_queue`` [7:0], ``add_blocks`` [5:0]
     - intake
     - Slot cycle: an accept of this many blocks to this queue, registered
       at the end of the decision's read cycle

The intake also takes each ringlet's ``reach`` [7:0] from its meter and
copies it at every edge.
