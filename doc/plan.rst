=====================================
VOQ add-queue scheduler specification
=====================================

The VOQ add-queue scheduler holds the fairness-eligible add queues of the
10 Gb/s RPR MAC for both ringlets. Class A traffic bypasses it. Client frames
wait in an external buffer of 1,024 blocks of 256 bytes, and the scheduler
owns every chain of blocks in that buffer. For each ringlet it decides which
frame is sent next, and it holds each ringlet to the rates that the fairness
unit advertises for its choke points. The chip has one scheduler. It is one
hardened level (``voq``, top module ``voq``), implemented flat on sky130hd at
77.76 MHz with seven SRAM macros and about 38,000 standard cells.

Each ringlet sustains one enqueue and one pick every second cycle. That is
38.88 million of each per second, 2.6 times the minimum-frame rate at
10 Gb/s. What you see at the ports and registers is specified in
"VOQ add-queue scheduler interface". The cycle-by-cycle pick pipeline and the
use of every SRAM port are specified in "Pick pipeline and port schedule".


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Limit
   * - Enqueue and pick rate, each ringlet
     - One of each every second cycle with one-block frames
       (``op_interval_x100`` at most 200)
   * - Same queue picked again
     - Within 6 cycles (``repick_cycles``)
   * - Choke-point update to the first frame start that honors it
     - At most 9 cycles (``choke_to_pick_cycles``). The figure is counted
       from the north pin register to the egress pin register with egress
       ready high, over sets with rate 0 that move a point nearer (closing)
       or farther (opening). Counted to the pick, as the requirement
       counts, the picks honor a closing update from edge 6 after it, a
       clear or a move that opens queues from edge 5 or 6, and a set in
       place that opens a point at zero from edge 6 or 7 (see "Choke update
       to pick").
   * - Setup
     - Every clock at ss, 1.60 V, 100 C, with 5% OCV
   * - Hold
     - At ss and ff
   * - Static IR drop
     - 3% of the supply on each rail
   * - RC correlation on the routed block
     - Median error of net capacitance and wire delay within 5%, and 95% of
       nets over 100 um within 15%
   * - Stage margins
     - Across the 200 worst setup endpoints, the slack lost from each stage to
       extracted sign-off stays inside that stage's margin at 95% of them
   * - Size
     - About 38,000 cells, with a ceiling of 76,000


Function
========

Blocks and ownership
--------------------

At every moment each block is owned by exactly one of these:

* the free list,
* the preallocation FIFO,
* the client, from its allocation until the descriptor of its frame is
  accepted,
* the scheduler, in a descriptor FIFO or a queue, until the block is
  picked,
* the transmitter, from the pick until the block is freed.

The client builds a frame by allocating blocks one at a time on the allocate
port. For each block after the first it names the previous block of the same
frame, and the scheduler links the new one behind it in the next-block table.
When the frame is complete, the client sends a descriptor that gives the
destination station, the first and last block and the length in bytes. The
transmitter returns each block on the free port after it has read the block
from the buffer.

The free-list handling follows the Linked List Manager of "Network Interface
Architecture and Prototyping for Chip and Cluster Multiprocessors", section
"NI Queue Manager", with its free-block preallocation and free-list bypass. A
freed block goes into an eight-entry preallocation FIFO. An allocation takes
a block from that FIFO first, then from the free list, then from a counter of
blocks never used since reset. The counter makes it unnecessary to build the
free list after a reset. The free list is a chain in the next-block table,
and its head is a register.

Frames and queues
-----------------

Each ringlet has 256 queues, one per hop count, and the queue index is the
hop count. A queue is a chain of blocks in the next-block table, frame after
frame. The intake maps the destination station to a ringlet and a hop count
through the station table, checks the descriptor and appends the frame to its
queue. Hop count 0 names this station, so such a descriptor is dropped. The
chain of a dropped frame returns to the free list in one splice, or, when it
is a single block, to the preallocation FIFO like a freed block.

A pick removes one block from a queue. Once a pick starts a frame, the
ringlet stays on that queue until the frame's last block is picked, so frames
never interleave on a ringlet. Every pointer to the first block of a frame
(a head field, or the next-block entry of the previous frame's last block)
carries the frame's block count of 1 to 36 in its six spare bits. The lock is
therefore known as soon as the head is read. The frame length in bytes is
stored at the frame's first block.

Each ringlet has a block limit, and each of its queues a share of it. The
held blocks of a ringlet (H) are the blocks of the descriptors that passed
its limit stage, minus the blocks picked on it, and the held blocks of a
queue (q) are the same count for that queue alone. With the ringlet's
``BLOCK_LIMIT`` at L and a frame of c blocks:

* The descriptor is dropped at the ringlet's limit when H + c > L.
* Otherwise it is dropped at its queue's share when H + q + c > S. The
  share bound S is L for a queue at or below the ringlet's share reach
  limit (below) and L / 2, rounded down, for a queue beyond it. The share
  applies only while L is below 1,024.

The limit keeps one stalled ringlet from taking the whole pool. The share
keeps the queues that the ringlet cannot serve from taking the blocks that
its reachable queues need. A descriptor for a queue beyond the reach limit
passes only when H + c stays at or below L / 2, so the blocks accepted for
such queues never take the held count past half the limit, however many
queues fill and in whatever order. The reachable queues together
therefore keep at least L - L / 2 blocks, 256 at a limit of 512, which
holds seven maximum frames when they go to seven or more queues. A single
reachable queue gets less, because its own blocks count in H as well as in
q. With 240 blocks held beyond the reach limit and L = 512, back-to-back
9,216-byte frames for one reachable queue are accepted while 240 + 2q + 36
stays at or below 512, which gives four frames (144 blocks) before the rest
are dropped at the share. Frames that are picked before the next one is
checked are all accepted.

The share follows the reach limit that holds for a sustained time, not the
meter's reach limit of the moment. Behind a choke point with a low rate the
reach limit opens at each refill of the bucket and closes again when the
next frame start behind the point is debited, five edges after that frame
start's candidate edge (see "Choke update to pick"), and decisions in such openings must not give the queues behind the point the
whole limit. Each limit stage therefore keeps a share reach limit that
follows the meter's reach limit down at once and up only after 256
consecutive cycles above it (see "Choke update to pick" for the cycles).
The opening after a refill lasts until the first frame start behind the
point is debited: up to 17 cycles measured with such a frame waiting, and
up to 72 cycles more while a 36-block frame of another queue is in flight
on the ringlet. The rise time of 256 cycles is the first power of two
above twice that sum of 89 cycles. The slower rise costs a queue whose
choke point opens for good 256 cycles (3.3 us) in which it is still held
to L / 2. An opening longer than 256 cycles, for example while long runs of
reachable queues or egress ready low keep the frames behind the point from
being picked, raises the share reach limit like a lasting one. At the reset
quantum a run of 64-byte frames can last 282 cycles, so behind a choke point
with a low rate the queues beyond it can again take most of the limit when
such runs meet the refills (DR-35), and no fixed rise time removes that
effect.

Release 2.1 doubles the rise time to 512 consecutive cycles (DR-35). The
refill opening of DR-35, which the runs of hops 2 and 3 hold for about 380
cycles, then ends at the debit of the first frame start behind the point
before the share reach limit can rise, and the queues behind the point keep
half the limit. 512 is the first power of two above those 383 cycles, and
a ninth bit of the count, one spare register in each limit stage, gives
it. Runs that hold a refill opening for 512 cycles or more
still raise it: two reachable queues with runs of 64-byte frames at the
reset quantum, or one run at a quantum of about 16,400 bytes or more. A
choke point that opens for good now leaves the queues behind it at L / 2
for 512 cycles (6.6 us). The rise could be tied to what shows an opening
to be lasting, such as the clear or move that the fairness unit sends, but
no such signal reaches the limit stages within reach of the spare cells,
and a rise armed by an accept behind the point (tried first) gives the
whole limit in the same openings whenever those queues are below their
share.

A set in place with a rate above 0 moves neither the reach limit nor the
share reach limit by itself, because it keeps the bucket (see "Rate meters").
Only the refills and the debits move them: the refill of the set's cycle is
at the old rate, and the new rate refills from the next cycle. When such a
set gives a rate again to a point that a set with rate 0 holds empty, the
point therefore opens at the first refill of the new rate, one cycle after
the set: for a set sampled at the pins at edge u and a bucket at zero, the
reach limit register rises at edge u + 3, and the share bound follows from
decision u + 260 (u + 516 from release 2.1). A set in place with rate 0 and a set at a new position
empty the bucket, so they close the point at once. Behind a point with a low
rate the refills open the reach limit until the next debit, and a set in
place that changes only the rate changes only how soon the next refill opens
it, so the openings of DR-31 and the long runs of DR-35 act on the share as
stated above.

Each queue is bounded on its own as well. Because H includes q, an accept of
c blocks leaves a queue at most (S + c) / 2 blocks, rounded down. While L
stays the same, a queue holds at most (L + 36) / 2 blocks, or (L + 1) / 2
with one-block frames, and a queue that is accepted only beyond the reach
limit at most (L / 2 + 36) / 2. With a limit of 512 and a choke point at
position 5 closed by a set with rate 0, one-block frames for hop 10 stop at
128 blocks. When the ringlet's enable bit is cleared, so that nothing is
picked, and the point stays open while sets in place every 200 cycles only
change its rate, they stop at 256 blocks.
Hops 10 to 13 filled one after another stop at 128, 64, 32 and 16 blocks,
240 in all, and hops 6 to 19 filled together stop at 17 blocks each and one
of them at 18, 239 in all. Either way 9,216-byte frames for an idle hop 2
that arrive further apart than a frame's picks are accepted. When one-block
frames for hop 10 alternate with one-block frames for a reachable hop 2 at
one descriptor in every read cycle, hop 2 still holds 2 or 3 blocks at each
check of hop 10, so hop 10 stops at 127 blocks. It reaches 128 only when hop
2 holds at most one block at each check, as when 12 idle cycles follow each
pair of descriptors.

The half applies to what queues take while they are beyond the reach limit.
Blocks that queues took while they were reachable still count when a choke
point closes in front of them. After a long stall of the ringlet (egress
ready low, or the enable bit cleared) the held count can therefore stay
above L / 2 until that choke point lets their frames through.

Both checks are taken in one place, the ringlet's limit stage after its
descriptor FIFO. The counts of a decision include every accept decided
before it on the ringlet and every block whose egress command was
registered by the edge that starts the decision's cycle. A decision in
cycle D uses the share reach limit of cycle D - 1, which the limit stage
registered from the meter's reach limit of cycle D - 2 and earlier (see
"Limit stage" in "Pick pipeline and port schedule"). Descriptors in flight
therefore never pass a share: at its accept a queue holds at most
S - H blocks, with H taken before the accept. The share is dynamic, so a
queue can later hold more than that, when other queues have grown since or
the share reach limit has fallen below the queue. That excess is never
added to, because the queue's next descriptor is checked against the new H
and share reach limit.

The count of each queue is kept in its occupancy word in ``u_occ``. An
accept adds the frame's block count and every pick removes one block. While
a run of the queue is in flight the run holds the count, so a pick costs no
SRAM access.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 14 20 48

   * - Unit
     - Module
     - Instances
     - Function
   * - Descriptor intake
     - ``voq_intake``
     - ``u_intake``
     - Station lookup, descriptor checks and drops, one four-entry
       descriptor FIFO per ringlet, the limit stage of each ringlet with its
       held-block count and its share reach limit, a four-entry FIFO
       of dropped chains, the sweep after a core reset.
   * - Linked-list manager
     - ``voq_llm``
     - ``u_llm``
     - Head and tail tables, next-block and length tables, free list,
       preallocation FIFO with free bypass, allocate and free ports, enqueue
       and dequeue for both ringlets.
   * - Rate meters
     - ``voq_meter``
     - ``u_meter0``, ``u_meter1``
     - ``CHOKE_POINTS`` token buckets per ringlet and the reach limit.
   * - Eligibility and DRR
     - ``voq_sched``
     - ``u_sched0``, ``u_sched1``
     - Nonempty, credit and in-flight flags, eligibility mask, 256-way
       round-robin arbiter, deficits, held blocks per queue, frame lock and
       continuation, egress command FIFO.
   * - Register port
     - ``voq_csr``
     - ``u_csr``
     - Register clock domain, handshake into the core domain, control
       registers, counters, station table and meter readback.

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper:
``voq_sram_256x32`` and ``voq_sram_512x32`` (kit macros
``sky130_sram_1kbyte_1rw1r_32x256_8`` and
``sky130_sram_2kbyte_1rw1r_32x512_8``), ``voq_clock_gate``
(``sky130_fd_sc_hd__sdlclkp``), ``voq_clock_mux``, ``voq_sync`` and
``voq_reset_sync``.

The number of choke points tracked per ringlet, ``CHOKE_POINTS`` in
``voq_pkg``, sets the size of the meters. It was planned at 12 and may lie
between 8 and 16. It is 14, the count whose first synthesis came nearest
38,000 cells. Throughput and latency do not depend on it.


Memories and port schedule
==========================

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 52

   * - Instance
     - Macro
     - Address
     - Word
   * - ``u_intake.u_station``
     - 256x32
     - station
     - Valid, ringlet and hop count
   * - ``u_llm.u_head0``, ``u_llm.u_head1``
     - 256x32
     - hop count
     - Head block with its frame's block count (bits 15:0), tail block
       (bits 31:16)
   * - ``u_llm.u_next``
     - 512x32
     - block mod 512
     - Two 16-bit entries, blocks b and b + 512, each a next block and,
       where that block starts a frame, the frame's block count
   * - ``u_llm.u_length``
     - 512x32
     - block mod 512
     - Two 16-bit entries, blocks b and b + 512, each the length of the
       frame that starts at that block
   * - ``u_sched0.u_occ``, ``u_sched1.u_occ``
     - 256x32
     - hop count
     - Deficit, round tag and held blocks of the queue

Each macro has a read-write port 0 and a read port 1. It registers its inputs
at a rising edge, and the read data appear after the following falling edge
and stay valid only until the next rising edge. Read data must therefore be
registered at that rising edge or sent straight to the address of another
macro. Half-word writes use the byte mask.

Picks and enqueues use the ports on a fixed schedule with no arbitration:

* The two ringlets use the read ports of ``u_next`` and ``u_length`` in
  alternate cycles, so each ringlet picks once every second cycle at a fixed
  phase.
* In the head table of a ringlet, the pick uses the read port in one phase
  and the write port in the other, and the enqueue uses the complementary
  phases. In the occupancy table the pick does the same, and the limit stage
  uses the complementary phases: it reads a queue's count in the ringlet's
  read cycle and writes the count with the accepted blocks added in its slot
  cycle.
* An enqueue writes port 0 of ``u_next`` (the old tail's link to the new
  first block) and of ``u_length``. Allocation links, free-list pushes and
  splices use port 0 of ``u_next`` only in cycles that carry no enqueue
  write. An enqueue does not start while an allocation link waits, so every
  link of a frame is written before the frame can be picked.
* A free-list pop reads port 1 of ``u_next`` in a pick slot that carries no
  pick, and port 0 otherwise.
* Station lookups use port 1 of ``u_station``. Register accesses and the
  sweep use its port 0.

No macro word is read and written in one cycle. Each table compares its two
port addresses every cycle. A read of an entry that is being written takes
the new value from a forwarding register, and an enqueue that meets a pick on
the other entry of a shared word waits one slot. Blocks b and b + 512 share a
word, so blocks handed out one after the other by the counter never share
one, and no enqueue waits while 512 or fewer blocks are in use. In ``u_occ``
a read that meets a write of the same word takes the written word instead,
and a read of a queue whose run is in flight takes the count from the run
(see "Pick pipeline and port schedule", section "Forwarding"). Each memory
wrapper asserts that port 0 never writes the word that port 1 reads in the
same cycle.

The sweep after a core reset clears the station and occupancy tables, so
every deficit and every queue's held count starts at 0. Head,
tail, next-block and length entries are never used before they are written,
because the nonempty flags and the handed-out counter tell which entries
hold data. A pick reads both entries of every block that it takes, and
ignores those that its block does not need, such as the link of a queue's
tail or the length of a block that does not start a frame.


Pick pipeline and latency budgets
=================================

Each ringlet runs this pipeline, one pick every second cycle. Edges are
rising clock edges, counted from the edge that registers the winning queue
q. "Pick pipeline and port schedule" gives the same steps signal by signal.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - -2
     - Eligibility mask registered from next-state values (nonempty, hop at or
       below the reach limit, not in flight)
   * - -1
     - Arbiter first stage registered, the winner of each group of 16, with
       credited queues ahead of the rest
   * - 0
     - q registered as the slot's candidate, q's mask bit cleared
   * - 1
     - q taken, in-flight flag set, round-robin pointers advanced. Head entry
       of q with its frame's block count latched by the head table, occupancy
       word latched by ``u_occ``.
   * - 2
     - Head block latched by ``u_next`` and ``u_length``, head entry and
       deficit registered. In the next cycle the following slot is decided
       from them (lock, continuation or the arbiter's candidate).
   * - 3
     - Next entry and length registered, egress command registered, new
       deficit computed, meter debit registered
   * - 4
     - Head and occupancy words written, q's nonempty, credit and in-flight
       values loaded into the mask
   * - 5
     - Arbiter first stage registered with q eligible again
   * - 6
     - Earliest next pick of q through the arbiter

While a frame is locked, the link macros latch each next block two edges
after the one before, from the forwarded next pointer, so a locked frame gets
a pick every second cycle. A queue also continues with its next frame in the
same way while it stays nonempty, reachable and credited. That decision is
taken from the deficit and the next frame's block count at 256 bytes a block.
One busy queue alone therefore gets a pick every second cycle. The arbiter's
candidate waits in its register while the lock or the continuation holds the
slots, so that the queue chosen by the round robin is the one taken when the
run ends. A queue stays out of the mask while any pick of it is in flight,
locked and continued frames included, and it returns at the writeback of its
last pick.

A full egress command FIFO never ends a run. It pauses the run, at a frame
boundary as within a frame, and the run goes on in the first slot with room.
A run paused at a frame boundary keeps the continuation decided in its first
slot at that boundary, and only the reach limit and the enable bit are
checked again in each later slot. The transmitter's ready therefore delays
picks within a run. The candidate that follows a run is loaded at the slot
edge after the run's take, from the queues eligible then, so which queue
follows a run, and so the order of queues in a round, can depend on ready.
The frames of each queue keep their order. A change of the reach limits, the
enable bits or the frames in the queues at a fixed cycle meets each run at a
point that depends on how far ready has let it get, so the frames picked
around that change can differ.

Same-queue loop
---------------

A queue that does not continue is written back at edge 4, enters the
arbiter's first stage at edge 5 and can be registered again at edge 6. This
meets the 6-cycle target with no cycle to spare.

Choke update to pick
--------------------

The count runs from the north pin register to the egress pin register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 0
     - Update registered at the north pins
   * - 1
     - Meter state written, after one full-cycle route to the arm that holds
       the meter
   * - 2
     - Reach limit registered (the blocking positions and their minimum over
       ``CHOKE_POINTS`` entries)
   * - 3
     - Eligibility mask registered
   * - 4
     - Arbiter first stage registered
   * - 5 or 6
     - Pick registered, depending on the ringlet's phase
   * - 8 or 9
     - Frame start at the egress pin register

The bound is stated for picks: every frame start picked at edge 6 or later
honors the update. While the transmitter keeps ``rN_egr_ready`` high, a
command reaches the egress pin register three edges after its pick, so every
frame start presented there at edge 9 or later honors the update, which meets
the limit at the worse phase with no cycle to spare. While ``rN_egr_ready`` is
low, commands picked before edge 6 wait in the egress command FIFO and reach
the pins later. The FIFO and the picks in flight hold four commands at most,
because a pick is made only while the FIFO's fill plus the picks in flight is
below four, so of the commands that the transmitter takes at edge 7 or
later, only the first four can fail to honor the update. Four is the depth
that keeps a pick every second cycle with the transmitter taking each
command at once: a command is three edges from pick to pins, and a pick
counts until its command has left. A continuation decided before edge 3 can still use the old reach
limit, and its frame start reaches the pins by edge 5. A run paused at a
frame boundary checks the reach limit again in the slot in which it goes on,
so its frame start honors every update that a take in that slot honors. The
bound applies to frame starts only. A frame already started is never cut, and it finishes first,
which takes at most 70 cycles for 36 blocks. The bound also assumes that the
transmitter takes each command as it comes. Commands that already wait in
the egress command FIFO are sent unchanged.

An update that opens queues, by a clear or by a set that moves a point, is
honored by the frame starts picked from edge 5 or 6, by the ringlet's
phase, which reach the egress pin register from edge 8 or 9 while egress
ready is high. A set in place with a rate above 0 that gives a rate again to
a point at zero opens it one cycle later, because the refill of its own
cycle is at the old rate: picked from edge 6 or 7, at the pins from edge 9
or 10.

The limit stage uses the share reach limit, which the intake registers
from the meter's reach limit at every edge by this rule, with m the meter's
reach limit and s the share reach limit of the same cycle:

* When m is at or below s, s takes m at the next edge and the rise count
  clears.
* When m is above s, the rise count goes up by one. In the 256th such cycle
  in a row, s takes the lowest m of those 256 cycles at the next edge and
  the count clears, so a further rise needs another 256 cycles.
* The core reset sets s to 255 and clears the count.

The intake compares the hop of the descriptor that it decides next with s
one cycle before the decision, so that neither the route from the arm nor
the compare lies on the decision's path. A decision in cycle D therefore
follows a fall of m in cycle D - 2, and a rise only when m was above s in
each of cycles D - 257 to D - 2. For the choke update of this section, a
decision in cycle 4 or later uses a lower reach limit, and one in cycle 3
or earlier can still give a queue the share bound of the old one. A rise
counts from a decision in cycle 259 when nothing lowers the reach limit in
between. A second rise inside a running count waits for the count that
follows it, so two choke points cleared one cycle apart raise the share
reach limit in two steps, and the second step counts from a decision in
cycle 515. Changes of m from debits and refills follow the same rule from the
cycle in which the meter's reach limit register takes them, so a refill
that empties again within 256 cycles never changes a decision.

From release 2.1 the count has a ninth bit, so s rises in the 512th cycle
in a row with m above s:

* The ninth bit clears with the count when m is at or below s, and at the
  core reset.
* In the 256th cycle in a row, and every 256 cycles after it, the ninth bit
  flips. s rises only in such a cycle with the ninth bit set, to the lowest
  m of the 256 cycles since the count last passed 0, and the count goes on
  from 0 with the ninth bit clear.

A decision of release 2.1 in cycle D therefore follows a rise only when m
was above s in each of cycles D - 513 to D - 2. For the choke update of
this section a rise counts from a decision in cycle 515. Two choke points
cleared one cycle apart (DR-36) raise s in one step, to the lowest m of
the last 256 cycles, also from cycle 515. A refill opening of the point at
s that closes within 512 cycles never raises s. Because the rise takes the
lowest m of the last 256 cycles only, an opening of a farther point with a
low rate that lasts 257 cycles or more at the end of a lasting opening can
carry s past that point (DR-55).

A frame start's debit is registered with its egress command at edge 3 of its
pick (the pick's edges as in the table of "Pick pipeline and latency
budgets"), the bucket takes it at edge 4, and the reach limit register, which
``REACH0`` and ``REACH1`` read, shows it at edge 5. With egress ready high
that is one edge and two edges after the command reaches the pins. Up to five
more frames can therefore cross a choke point whose bucket has just emptied.
The bucket then goes negative, and later refills repay it.


Rate meters
===========

Each ringlet has ``CHOKE_POINTS`` choke points. Each holds a valid bit, a hop
position, an allowed rate and a token bucket. The rate is in bytes per cycle
with 11 fractional bits, so a rate field R allows R / 2048 bytes per cycle,
or R / 2048 x 77.76 x 10^6 bytes per second. The bucket is a signed
fixed-point number with 11 fractional bits.

* Every cycle each valid bucket gains its rate and saturates at the cap of
  two maximum frames (18,432 bytes).
* A frame start of hop count h and length L subtracts L from every valid
  bucket whose position is below h. The bucket saturates at the floor of
  minus five maximum frames (-46,080 bytes).
* A bucket at or below zero is empty.
* The reach limit is the smallest position of an empty valid choke point, or
  255 when there is none. Queue h is reachable when h is at or below the
  reach limit. The reach limit is a register.

A set operation takes the new position and rate and loads the bucket by
these rules:

* A set on a valid choke point at the position that it already has (a set
  in place) with a rate above 0 keeps the bucket. The bucket takes that
  cycle's refill, at the old rate, and debit as usual, so it ends the cycle
  as it would have without the set. The set itself neither opens nor closes
  the point, although that cycle's refill or debit can. The new rate
  refills the bucket from the next cycle on.
* A set in place with rate 0 keeps a debt and drops any credit. The bucket
  takes that cycle's refill and debit as usual and is then limited to zero,
  so the choke point closes at once and a debt is still repaid.
* Any other set, on a choke point that is not valid or at a new position,
  loads zero.

A bucket of zero is empty, so a set that loads zero or closes its point
with rate 0 blocks the choke point for at least one cycle, and until its
rate has refilled the bucket. A clear changes only the valid bit.
``CHOKEn_CFG[i]`` keeps the position and rate, and the bucket, after the
refill and debit of the clear's own cycle, keeps its value, with no refill
or debit, until the next set. The cap lets a ringlet send two maximum frames past a choke point after it was
idle, and the floor holds the overshoot described above.

A lower rate takes effect at the first refill after the set. The credit
that the bucket holds then was earned at the old rate and can still be
spent, but it is at most the cap of two maximum frames. Over any n cycles
after a set in place, the frame starts that cross the point therefore carry
at most n R / 2048 + 64,512 bytes at the new rate R, the same bound as for a
point whose rate has not changed. A fairness unit that must stop the traffic
behind a point at once sets its rate to 0.

Release 1.0 dropped the credit at every set in place, which closed an open
point for a cycle (DR-37); release 1.1 and later keep the bucket as above.


Deficit round robin
===================

Each queue has a deficit in bytes and a round tag, kept in the occupancy
table, and each ringlet has a round bit. You set the quantum Q of each
ringlet in its 16-bit quantum register. Its reset value and its minimum are
9,216 bytes, so that every credited queue can send one maximum frame in each
round. The deficit changes only at these points:

* Refresh. When a run is taken and the queue's tag differs from the round
  bit that the take keeps, the deficit D becomes min(D, 0) + Q, with the
  quantum of that cycle.
* Charge. Every frame start of the run subtracts the frame length L:
  D becomes max(D - L, -9,216).
* Clear. A run whose last block was the queue's tail stores 0.
* Store. The run writes back its deficit, with the round bit that its take
  kept as the tag.

A queue has credit when its deficit is above zero. The scheduling rules are
these:

* The arbiter prefers credited queues. It is work-conserving, so when no
  credited eligible queue is free in a slot, it picks an uncredited eligible
  queue, which goes into debt.
* At a frame boundary, a run goes on with its queue's next frame when the
  queue is reachable, the ringlet is enabled and one of these holds: the
  queue surely keeps credit, no candidate waits, or the queue may keep
  credit and the candidate has none (see "Slot decision" in "Pick pipeline
  and port schedule" for sure and may). Otherwise the run ends.
* This decision is taken in the first slot in which the run stands at that
  boundary, whether or not the egress command FIFO has room. While the FIFO
  is full, the run pauses and keeps the decision. A run paused at a
  boundary ends only when the queue leaves the reach limit or the ringlet's
  enable bit is cleared.
* When no reachable nonempty queue has credit, a new round starts and the
  ringlet's round bit toggles.
* A slot that goes to an uncredited queue because no credited eligible queue
  is free starts the new round in that slot, and the pick is charged to the
  new quantum. A queue in flight does not hold the round open, even when it
  may still have credit: it takes the new round's credit flag at its
  writeback, and its deficit is refreshed at its next take like any other.
  Picks in debt therefore never repeat behind a credited queue in flight, and
  a queue at the floor does not send an extra frame at the end of every
  round. A pick charged to a fresh quantum, which is at least one maximum
  frame, ends at or above minus one maximum frame by itself, so the floor's
  clamp acts only on a debt taken in the old round.

The egress FIFO's room enters none of these rules. It delays slots, but a
full FIFO never ends a run, never changes a decision at a frame boundary and
never changes the round to which a frame start is charged. The bytes that
a queue sends in a round are therefore the same under any ready as long as
the reach limits, the enable bits, the frames in the queues and the
candidate register are the same at each frame boundary. Which queue follows
a run, and so the order of queues in a round, can depend on ready (see
"Pick pipeline and latency budgets"). A choke point that closes at a fixed cycle
ends a run at its next boundary, and how many frames the run has sent by
then depends on ready. The credit that the queue has left is dropped at its
next refresh, so its bytes in that round depend on ready too.

Bytes per round
---------------

A model checks deficit round robin per queue and per round. A round k of a
ringlet runs from one toggle of its round bit to the next. Every frame start
is charged to the round in which its slot is decided (the take of its run,
or the continuation). The model keeps, for each queue q:

* D(q), the deficit, which follows the four points above,
* R(q, k), the deficit at q's first take in round k, after its refresh,
* B(q, k), the sum of the lengths of q's frame starts charged to round k,
* E(q, k), the deficit after q's last frame start charged to round k,
* F(q, k), the bytes that the floor removed from q's charges in round k,
* Z(q, k), the sum of the deficits that clears replaced by 0 between two
  frame starts of q charged to round k.

These satisfy B(q, k) = R(q, k) - E(q, k) + F(q, k) - Z(q, k) exactly. Z(q, k)
is 0 unless q emptied and was taken again in the same round. The next
refresh of q starts from E(q, k), or from 0 when the run of q's last frame
start in round k emptied the queue, because the clear stores 0. A run that
empties its queue at -128 bytes is therefore refreshed to the quantum, not
to the quantum less 128. A queue that stays nonempty and reachable
through round k, on an enabled ringlet, ends the round with E(q, k) <= 0,
because the round does not end while such a queue has credit. F(q, k) is 0
for every charge of a fresh quantum.

The sums are the same for every pattern of ``rN_egr_ready``, given the same
frames in the queues, the same reach limits and enable bits, and the same
state of the candidate register at each frame boundary. With two queues
alone on a ringlet and both backlogged, queue A with 64-byte frames and
queue B with 9,216-byte frames, at a quantum of 9,216, every round charges
A exactly 144 frames (9,216 bytes) and B exactly one frame, with ready held
high or low at random.

The round tag spares the scheduler a pass over 256 deficits at each new
round. Because the tag has one bit, a queue that sat out two whole rounds
sees a matching tag and keeps its old deficit. A queue alone on its ringlet
keeps its pick every second cycle after its deficit is spent, because no
other queue waits, and its deficit then rests at the floor.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 22 32

   * - Clock
     - Port
     - Period
     - Uncertainty (hold, setup)
     - Registers
   * - Core
     - ``clk``
     - 12.86 ns (77.76 MHz)
     - 0.05 ns, 0.4 ns
     - Everything but the register-clock half of the register port
   * - Register
     - ``reg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 0.05 ns, 0.6 ns
     - Register-clock half of the register port
   * - Scan shift
     - ``clk``
     - 40 ns (25 MHz)
     - 0.05 ns, 0.4 ns
     - Every register

The core clock is the line clock of the 128-bit OC-192 path. The two modes
are ``func`` and ``shift``. Register accesses cross between the clock domains
by a four-phase request and acknowledge through two-flop synchronizers
(``voq_sync``), with the address, write-enable and data held stable while the
request is up. The crossing's address, write-enable and data registers have
no reset. Each side's synchronizer of the other side's handshake line resets
to busy. After a register reset, the register side raises a new request only
once it has seen the acknowledge low, so a stale acknowledge never completes
a new access. After a core reset, the core side starts no access until the
sweep is done, which outlasts its synchronizer by far. A request that is then
still up, including one that the core took or had begun to answer before the
reset, is taken as a new access and completes, so the register side never
waits for an acknowledge that the reset lost. A write taken again this way
acts on the state after the reset.

Core reset
----------

``rst_n`` is asserted asynchronously and released through ``voq_reset_sync``
(two flops). After the release, a sweep of 256 cycles clears the station
table and both occupancy tables. While the reset is asserted and until the
sweep is done, no core port accepts a transfer, except the choke-update
ports: ``rN_choke_ready`` rises one edge after the synchronized release, and
the meters take updates during the sweep, which does not touch them.
A core reset alone does the following:

* It empties every queue and descriptor FIFO.
* It returns every block to the pool. The handed-out counter restarts at 0,
  and the free list and the preallocation FIFO are emptied.
* It clears the meters, so that no choke point is valid and both reach limits
  are 255.
* It returns the control, quantum and block-limit registers to their reset
  values and clears every counter.
* It clears the station table by the sweep.

The register-clock half keeps running. A register access that arrives during
the reset or the sweep waits until the sweep is done. The client and the
transmitter share the core reset, because the blocks that they hold are free
after it (see "Integration notes").

Register reset
--------------

``reg_rst_n`` resets only the register-clock half of the register port. The
access in flight is abandoned and ``csr_ack`` falls. Every register keeps its
contents, and traffic goes on. A write that is in flight may or may not take
effect, but it never writes a mixed word or a mixed address, because the
crossing's registers that hold them have no reset.

Scan
----

Every register is a scan flop in one of eight chains, balanced within one
flop. The flops are swapped for their scan versions after the floorplan, and
the chains are stitched by location after global placement. No chain ends on
the first stage of a synchronizer. In the RTL, ``scan_in`` is unused and
``scan_out`` is tied to 0.

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1. ``voq_clock_mux`` then
clocks the register-domain flops from ``clk``, and ``voq_reset_sync`` passes
``rst_n`` straight through. The queue-state flag arrays and the meter
registers sit behind ``voq_clock_gate`` in groups of 16, and every clock gate
is open while ``scan_en`` is 1 or the core reset is asserted.


Floorplan
=========

The outline is a 3:2 rectangle with its northeast quarter removed, which
leaves room for the neighboring ringlet-1 transit buffer. The first estimate
is 2,940 by 1,960 um, with the notch above y = 980 um and east of
x = 1,470 um. Utilization is 45% of the L, macros included. The outline is
recomputed from the synthesized area at RTL freeze and then fixed.

The regions follow the data flow. Descriptors and block traffic enter on the
west edge, the link macros at the joint serve both ringlets, and each ringlet
has its own arm that ends at its egress pins.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - Joint (southwest quarter)
     - ``u_llm.u_next`` and ``u_llm.u_length``, oriented so that their read
       data face the two arms and their write ports face the intake and
       free-list logic on the west edge
   * - West strip
     - Intake, allocate and free logic and ``u_intake.u_station``, close to
       the west pins
   * - East arm (southeast quarter)
     - ``u_llm.u_head0`` and ``u_sched0.u_occ`` at the inner end next to the
       joint, then the rest of ``u_sched0``, ``u_meter0`` and the egress
       registers toward the east pins
   * - North arm (northwest quarter)
     - ``u_llm.u_head1`` and ``u_sched1.u_occ`` at the inner end, the rest
       of ``u_sched1`` toward the notch edge, and ``u_meter1`` near the north
       pins
   * - South edge
     - Register port and its crossings

Every face of both macro types carries pins. Port 0 is on the south and west
faces, the read data of port 1 are on the north face, and the address of
port 1 is near the east face. Each head table is mirrored so that its read
data face the joint. Two half-cycle paths set the arrangement. One runs from
the head tables to the link macro addresses, and the other from the link
macro read data to the egress pin registers (the length field). The
ringlet-0 choke updates cross from the north pins to the east arm in one full
cycle.

No macro stands flush with the core edge, and the channels between macros
are at least 60 um wide. Soft blockages keep cells out of the channel mouths.
The pins are placed by edge as listed in "Integration notes", on met2 and
met3.


Spare cells
===========

The block carries spare cells in clusters, so that a functional fix after
tape-out changes only the metal and via masks. A spare has its inputs tied
off and its output open in the base layout. A fix rewires existing cells and
spares, and never adds, moves or resizes a cell.

Mix
---

The mix is sized from the fixes that the block has needed or may need.
Release 1.1's rate-set fix (DR-37), redone at the cut nets on spares, needs
about 81 cells and no register (45 in ``u_meter0`` and 36 in ``u_meter1``):
about 37 and-or gates, 14 cells for the keep terms, 12 for the OR trees of
``update_rate`` (about 7 a tree on the spares below), about 8 inverters and
about 10 ``buf_4``. A fix of DR-35
needs about 13 cells and one register in each ringlet's limit stage of
``u_intake``, 8 of them 2-input multiplexers on the rise count. A spare must
drive up to 200 um of met2 and one or two pins, about 40 fF. At the slow
corner the 1-drive AOI, OAI, NOR and XNOR kinds exceed the 0.75 ns slew
limit at that load, so every gate is a 2-drive kind. Within that limit the
inverting 2-drive kinds reach about 37 fF, or 180 um, the non-inverting
ones about 450 um and ``buf_4`` about 800 um. ``nor4_2`` reaches only about
15 fF, or 60 um, so it drives a cell of its own cluster. These counts are
estimates from release 1.0's netlist and the kit's slow Liberty.

=========  ===================================  ============================================
Kind       Count                                Reason
=========  ===================================  ============================================
nand2_2    1 in every cluster                   Gating, AND or OR by polarity
inv_2      1 in every cluster                   Polarity of a cut net or a select
a21oi_2    1 in every cluster                   Gates a net by a two-input term (DR-37 cuts)
o21ai_2    1 in every cluster                   The same in the other polarity
mux2_2     1 in every cluster                   Holds or selects a register's next state
xnor2_2    1 in every cluster                   Equality compares (keep terms, DR-36)
buf_4      1 in every cluster                   Nets between clusters
sdfrtp_1   1 in every cluster                   Counter bit or pipeline stage
conb_1     1 in every cluster                   Tie cell of the cluster
a21o_2     1 more over a meter's registers      Non-inverting cut gate on a long keep net
nor4_2     1 more over a meter's registers      OR tree of the 16 rate bits (DR-37)
mux2_2     4 more over a limit stage            Hold of the rise count (DR-35)
=========  ===================================  ============================================

A cluster gets a group's extra cells where the group's registers make up at
least 25% of the registers within 200 um, or number at least 16 there. The
meter groups are all registers of ``u_meter0`` and ``u_meter1``, and the
limit group the ``rise_count`` and ``rise_low`` registers of both ringlets.
The first estimate had 16 base cells in each of 48 clusters. The reach
target needs about 98 clusters, though, and at that count the old base alone
would be 1,568 cells, 3.9% of the synthesized cells. The base was therefore
cut to 9 cells, to keep the total within 1.5 to 2.5% of the synthesized
cells. The cut removed ``nand4_2``, ``o21a_2``, ``nor2_2`` and the second
``nand2_2`` and ``inv_2``. A fix then builds a 4-input term from two 2-input
cells, and takes a NOR from ``a21oi_2`` with ``A1`` and ``A2`` joined (a
NAND likewise from ``o21ai_2``).

Clusters
--------

Every register and gate must lie within 200 um (Manhattan) of the farthest
cell of a full cluster. Clusters are chosen with a cover radius of 180 um.
The other 20 um are for the cluster's own spread and for the moves of later
stages. Each spare takes the free site nearest to the centre, with a site of
padding on each side, and is locked while the other cells are legalized. In
the release build a cluster spans 13 um in each direction at the median and
at most 31 um. Every round after the first measures reach to the clusters'
real cells, with 5 um kept for legalization. The choice sweeps from the
southwest corner. Each new cluster goes to the 20 um bin that reaches the
most uncovered cells within the radius of the first uncovered cell, so the
clusters follow the cell density and thus the data flow of "Floorplan". The
signal pins are covered too, where the port buffers will stand. The unit
with the most registers within reach names the cluster.

A cluster's centre keeps 20 um from macros and from the channels' soft
blockages, because the routes into the channels crowd there. Its cells
may stand closer, within the cluster's span. The crossings where channels meet
carry no blockage, so a cluster may stand there. Where a cell has no free
place for a cluster within 180 um, its cluster may stand beside a macro or
in a channel, with its centre at least 100 um from the channel's ends.
Without this exception, cells deep in a channel, such as the drivers of the
link tables' read ports, would have no spare within reach.

Inputs are tied to the cluster's ``conb_1`` (LO, and HI for ``RESET_B``), at
most 32 pins on each rail of a tie cell, and outputs are left open. The
gates, tie cells and tie nets are dont_touch. Each spare register is clocked
from ``clk`` before the clock tree is built, takes ``scan_en`` and joins a
scan chain at the link that it lengthens least. The spares are dealt so that
the chains still differ by one register at most, and no spare ends a chain.
A metal-only fix then finds a register that is already clocked with balanced
latency, timed and scan-tested, and the clock tree needs no change. An
unclocked register would also be an unconstrained endpoint, which the flow's
endpoint check and sign-off's clock checks reject. The spare registers are
held (dont_touch) once the tree is built, so that repair does not resize
them. The cost is the clock power of one register per cluster, and one more
scan cell per cluster to shift.

Spares are inserted after global and detailed placement and before the clock
tree. The nets that they load are then repaired and the cells legalized. A
second pass covers the buffers that this repair added, which took one more
cluster in the build below. The reach is held on the placed block. The
clock tree and the later repair add buffers, and some of them stand where
no cell stood at placement, out of reach.

Totals
------

The figures come from the release build of the flow at its placement
stage, which the README's sign-off run made.

=================================================  ===========================
Figure                                             Placement
=================================================  ===========================
Clusters                                           98
Clusters placed by the exception above             11
Clusters with meter extras (meter0, meter1, both)  22 (11, 8, 3)
Clusters with limit extras                         2
Spare cells                                        940, 98 of them registers
Share of the 39,782 synthesized cells              2.36%
Area of the spare cells                            10,186 um², 0.23% of the L
Scan chains                                        8 of 912 registers
=================================================  ===========================

The first round of the cover took 95 clusters, and the rounds after the
repairs that follow insertion took 2 and 1 more. The floorplan check holds
the placed design to the share of 1.5 to 2.5%, the base mix in every
cluster, the 200 um reach and tied inputs.

Fixes on these clusters
-----------------------

The fixes were checked against these clusters by count and position only.
Nothing was routed or timed, so the counts below are estimates. For DR-37,
the 17 clusters within reach of ``u_meter0``'s registers hold 52 and-or
cells (``a21o_2``, ``a21oi_2``, ``o21ai_2``) for its 16 cuts, and the 11 of
``u_meter1`` hold 36 for its 21. The worst bucket endpoint has about 1 ns of
setup slack, and a cut through a gate 200 um away adds about as much
(DR-46), so a cut on a bucket path takes spares within about 100 um of the
cut net. Each OR tree of 16 rate bits takes four ``nor4_2``, each followed
by a cell of its own cluster, and three 2-input cells that join them. The
compare of the keep term of point 13 takes one ``xnor2_2`` from each of 8
clusters over ``u_meter0``, with ``buf_4`` between them. For DR-35, the
ringlet 0 limit stage has three clusters within 200 um of its rise
registers, with 7 ``mux2_2`` and 3 spare registers, and the ringlet 1 stage
two clusters with 6 and 2. The holds that these ``mux2_2`` leave (one on
ringlet 0, two on ringlet 1) are built from ``a21oi_2`` and ``o21ai_2``
pairs of the same clusters.

Release 2.1 on these clusters
-----------------------------

Release 2.1 (DR-35) is a metal-only ECO on release 2.0's routed block. Each
limit stage takes one spare register for the count's ninth bit and nine
spare gates, all in the cluster beside its share registers (``sched0_c63``
and ``intake_c13``), whose ``mux2_2`` are the limit extras:

=====================  ============  ==================================================
Gate                   Kind          Function
=====================  ============  ==================================================
Last cycle             ``mux2_2``    rise select, or 1 where the reach select is 0
Ninth bit, inverted    ``inv_2``
Ninth bit kept         ``xnor2_2``   ninth bit equal to the last cycle
Ninth bit, next        ``a21oi_2``   NOR of the count's clear and the above
Ninth bit and last     ``nand2_2``
Gated load enable      ``mux2_2``    load enable while the ninth bit is set, else the count's clear
Hold                   ``mux2_2``    in an opening with the ninth bit clear
Gated reach select     ``mux2_2``    1 while holding, else the reach select
Gated rise select      ``mux2_2``    rise select while the ninth bit is set, else 0
=====================  ============  ==================================================

The rule needs the count's last cycle. The net that carries it in the base
layout, the load enable of the share registers, has a drive-1 driver in
ringlet 1. A drive-1 driver held the 0.75 ns slew limit at the slow corner
with one new load about 110 um away and missed it at 150 to 200 um, and
ringlet 1's cluster stands about 155 um from that driver. The last cycle is
therefore rebuilt from two nets of drive 2: within an opening the count is
at its last value exactly where the rise select is 1 or the reach select is
0, since the share registers then load either the lowest reach value or
the reach limit. The ECO changes 34 nets, 17 in each ringlet: the nine gate
outputs, the six base nets whose pins change (the spare register's scan
link, the load enable, the reach and rise selects, the count's clear and
the core reset) and the cluster's two tie nets. The bound in the ECO's
sign-off configuration is 42, with room for a tap on one weak base net and
the tie nets of a second cluster in each ringlet.

Two other forms of the rule were mapped first (run r25). The first armed
the rise on a pick of a frame start beyond s. Its compare of the picked
queue with s needs 15 to 19 gates a ringlet, and ringlet 1's share
registers, which have drive 1, have no cluster close enough for the eight
gates that must read them: the compare missed the slew limit on 76 pins.
The second armed it on an accept beyond s, which the limit stage compares
already. It fitted, but a review found that an accept arms the rise in the
very openings of DR-35 whenever the queues behind the point are below
their share (DR-51).

A rule that tells a lasting opening from a refill opening needs what the
limit stage does not have: the hop of each pick, or the clears and moves
that the fairness unit sends, which the meters decode 1,000 um or more
away. For such a fix the spare plan would need, beside each limit stage,
about ten more ``mux2_2`` and a ``buf_4`` within 100 um of the share
registers, and a ``buf_4`` chain of two clusters from the meter to the
stage.

Power grid and IR drop
======================

Signals use met1 to met4. The block grid uses met1 rails, vertical met4
straps and horizontal met5 straps at the chip's pitch. The block's power pins
are on met5 and are fed at the ends of the met5 straps. Each SRAM's ring on
met4 is reached from met5 over the macro. The cells use ``VPWR`` and
``VGND``, and the macros ``vccd1`` and ``vssd1`` on the same nets.

Static IR drop is at most 3% of the supply on each rail, which is 54 mV at
the 1.80 V of the typical corner where power is computed. The power comes
from the workload run of the testbench on the routed netlist, with 5 mW for
each 256x32 and 7 mW for each 512x32 added. These macro figures are
estimates, because the kit gives no power view. They add 39 mW, or about
22 mA on each rail. The drop of the chip's grid down to the block's pins
adds to the block's own, as described in "Integration notes".


Sizes and margins
=================

Port budgets
------------

Each external delay counts from the mean clock arrival at the port
registers. From the period, the budget takes the external delay, the setup
uncertainty and a 5% derate of the whole period. What is left covers the
route between the pin and its register and the register's own timing, with
a ``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF on each output.
A ready output is held to the same figure as the inputs of its interface,
because the sender samples it in the same environment.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 12 14

   * - Path
     - Period
     - External
     - Uncertainty
     - Derate
     - Left inside
   * - West inputs and outputs
     - 12.86
     - 5.1
     - 0.4
     - 0.64
     - 6.7 ns
   * - North inputs and choke readies
     - 12.86
     - 5.8
     - 0.4
     - 0.64
     - 6.0 ns
   * - East and notch outputs, egress ready
     - 12.86
     - 6.4
     - 0.4
     - 0.64
     - 5.4 ns
   * - Register port
     - 20.0
     - 9.0
     - 0.6
     - 1.0
     - 9.4 ns

Every port except the two egress readies is registered next to its pin, so
these paths hold little more than the route between the pin and its
register. Each egress ready decides in its own cycle whether the egress
FIFO moves, and reaches about 140 registers through about 3.6 ns of logic.
It keeps 1.1 to 1.5 ns of setup slack at the slow corner (run r11).

Half-cycle SRAM paths
---------------------

Two paths start at SRAM read data and end half a cycle later. One runs from
head table read data to the addresses of ``u_next`` and ``u_length``, the
other from ``u_length`` read data to the egress pin registers. The kit gives
the macros a typical view only, while the standard cells slow down about 2.1
times from typical to the slow corner. These paths are therefore budgeted with
twice the typical read delay. Every figure in this table is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Half period
     - 6.43
   * - Read delay after the falling edge, twice the typical 0.53 ns of the
       512x32 at its largest load (0.48 ns for the 256x32)
     - -1.06
   * - Address setup of the receiving macro, twice the typical 0.10 ns
     - -0.21
   * - Setup uncertainty
     - -0.40
   * - 5% derate of the half period
     - -0.32
   * - Left for route and logic
     - about 4.4

Sign-off times the macros from their typical view with a 10% derate, so it
reports more slack on these paths than the budget allows. The run records
give the placed and routed timing of both paths at the slow corner, and the
logic on them is kept to a multiplexer or two.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Size
     - Area
   * - 256x32 macro (5)
     - 479.78 x 397.50 um
     - 0.954 mm²
   * - 512x32 macro (2)
     - 683.10 x 416.54 um
     - 0.569 mm²
   * - Standard cells, about 38,000 (estimate)
     -
     - about 0.40 mm²
   * - Total
     -
     - 1.92 mm²
   * - L at 45% utilization
     -
     - 4.27 mm²

An L made from a W by 2W/3 rectangle without its northeast quarter has an
area of W²/2, so 4.27 mm² gives W = 2,920 um. The first estimate rounds this
to 2,940 by 1,960 um, an L of 4.32 mm² at 44.5%. Each quarter is then
1,470 by 980 um. The joint holds the two 512x32 macros, side by side
(1,366 um with a 60 um channel between them leaves 44 um for the edges) or
stacked (893 um of 980 um). Each arm holds two 256x32 macros at its inner end,
which take 855 um of 980 um when stacked with a 60 um channel. At RTL freeze
the same arithmetic was repeated with the synthesized cell area, and the
outline is now fixed.

.. list-table:: Fixed outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Die
     - 3,002.88 x 2,001.92 um
   * - Notch (removed northeast quarter)
     - east of x = 1,501.44 um and above y = 1,000.96 um
   * - Area of the L (die)
     - 4.509 mm²
   * - Area of the L (core, inside the pin and grid margin)
     - 4.407 mm²
   * - Bounding box
     - 6.012 mm²
   * - Cells with scan flops, taps and macros at the floorplan
     - 0.414, 0.044 and 1.523 mm², 44.9% of the core's L

The synthesized netlist holds 38,757 cells; the flow takes the outline
from ``FLOORPLAN_OUTLINE`` in the Makefile.

The cell estimate by unit, at 12 choke points, is listed below. About 4,500
registers are expected, which makes each scan chain about 560 flops long and
one scan load 22.5 us at 25 MHz.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Unit
     - Cells (estimate)
   * - Intake
     - 1,500
   * - Linked-list manager
     - 4,000
   * - Two meters
     - 11,000 (about 450 for each choke point and ringlet)
   * - Two eligibility and DRR stages
     - 17,000
   * - Register port and crossings
     - 3,500
   * - Total
     - about 37,000

FIFO depths
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - FIFO
     - Entries
     - Reason
   * - Descriptor FIFO, one per ringlet
     - 4
     - A descriptor stays in the FIFO until its limit stage decides it, two
       cycles after the read cycle that reads its count. With descriptors at
       one a cycle in the pattern R0, R0, R1, R1, a ringlet receives two
       descriptors in two cycles and then none for two, while its limit
       stage takes one every second cycle. When a pair enters at the edge
       that starts a slot cycle of the ringlet, the second descriptor of the
       pair before it still waits, so the FIFO holds three descriptors in
       every fourth cycle. In the other phase it holds at most two. While
       the stages before the FIFOs are full, ``desc_ready`` stays high only
       when each FIFO's fill plus its push of that cycle is at most 3,
       because the decision that frees an entry comes too late in the cycle
       to count. Four entries meet this in both phases, with none to spare.
   * - Preallocation FIFO
     - 8
     - At full load with one-block frames, port 0 of both link macros
       carries an enqueue every cycle, so allocations and frees meet only in
       this FIFO and its bypass. Both run at one block a cycle on average,
       and the FIFO absorbs the difference from cycle to cycle, as in the
       reference's free-block preallocation.
   * - Dropped-chain FIFO in the intake
     - 4
     - Drops of one ringlet, at up to one every second cycle, wait here for
       the linked-list manager, so that the descriptors of the other ringlet
       behind them pass on. A single-block chain is taken in the cycle it
       reaches the manager, and a longer one at the next free port 0 cycle.
       Up to two chains arrive in one cycle, one from the checks before
       the descriptor FIFOs and one from the limit stage that decides in
       that cycle, since the two limit stages decide in different phases.
       One entry is kept for that limit stage, and the rest of the room
       enters ``desc_ready`` in the same way as that of a descriptor FIFO.
   * - Egress command FIFO, one per ringlet
     - 4
     - A pick's command enters the FIFO three edges after the slot decision
       that starts it. The decision therefore counts the fill and the
       command of the previous slot, and starts a pick only when they come
       to at most 3. Four entries, the output register included, then hold
       every command in flight and keep one pick every second cycle while
       egress ready stays high.

Field and counter widths
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Field
     - Bits
     - Range and reason
   * - Block number
     - 10
     - 0 to 1,023
   * - Handed-out count, held blocks of a ringlet or a queue
     - 11
     - 0 to 1,024 (a queue's count sits in bits 29:19 of its occupancy word)
   * - Block limit
     - 11
     - 0 to 2,047, so a value of 1,024 or more sets no limit and no share
   * - Frame block count
     - 6
     - 1 to 36
   * - Frame length
     - 14
     - 64 to 9,216 bytes
   * - Hop count, position, reach limit, share reach limit
     - 8
     - 0 to 255
   * - Rise count of the share reach limit
     - 8
     - 256 cycles
   * - Share sum H + q + c
     - 13 in the compare
     - Up to 2,084 (1,024 + 1,024 + 36), so it never wraps
   * - Deficit
     - 18, signed
     - -9,216 to 65,535 bytes, from the floor to the largest quantum
   * - Quantum
     - 16
     - 9,216 to 65,535 bytes
   * - Round tag
     - 1
     - One toggle per round
   * - Rate
     - 16, 11 fractional
     - Up to 32 bytes per cycle, 2.49 GB/s, twice the 16.08 bytes per
       cycle of a 10 Gb/s line
   * - Bucket
     - 28, signed, 11 fractional
     - 17 integer bits, -65,536 to 65,535 bytes, which hold the floor and
       the cap with a cycle's rate added
   * - Sweep counter
     - 8
     - 256 entries of the station and occupancy tables
   * - Event counters
     - 16
     - Saturate at 65,535
