============================
Protocol and pipeline models
============================

The block owns every chain of the external buffer. A block passes from the
pool to the client, to a queue, to the transmitter and back, and the
linked-list manager reads queue state in one cycle and writes it several
cycles later. Two Murphi models check this: a message model of the block
ownership protocol (``model/ownership.m``) and a cycle-by-cycle model of
the linked-list pipeline (``model/pipeline.m``). Both are checked with
Rumur, an explicit-state model checker. Neither finds a fault in the design
as specified. Each model also carries a set of planted faults, and every one
of them is caught, so each check is known to fail when the rule behind it is
broken.

The models were written at the same time as the link manager's RTL, not
before it. The first pipeline model followed the architecture plan. Once the
pick pipeline was specified in "Pick pipeline and port schedule", the model
was rewritten to that document, which the RTL follows, and checked again.
When the limit stage and the share of each queue were added to the
specification, and again when the share came to depend on the reach limit,
the message model was brought up to them.


Running the models
==================

You need the Debian package ``rumur`` and GCC. ``make model`` generates the
verifier of each model, compiles it with ``gcc -O2 -mcx16`` and runs it with
4 threads. The target fails when a verifier reports an error, when it finds
a deadlock or a stall, or when it runs longer than 300 seconds. The logs are
in ``build/model``. The make fragment is ``model/model.mk``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Action
   * - ``make model``
     - Checks both models. A log is kept only when its model passes.
   * - ``make model-faults``
     - Builds each planted fault (constant ``FAULT`` set to its number) and
       requires every one to fail. Prints the error each one raises.
   * - ``make model-install``
     - Installs the package ``rumur`` with ``apt-get``.
   * - ``make model-clean``
     - Removes ``build/model``.

``make model`` runs outside CI, because the two models take about six
minutes together.


Message model
=============

The message model has three agents that share the core reset: the client,
the block and the transmitter. They exchange allocate requests and
responses, descriptors, egress commands and frees over one-entry channels,
and a message that its receiver does not expect is an error. The client
receives a response only while it waits for one, and the transmitter takes
a frame start only between frames and a continuation only inside one.

The block holds the preallocation FIFO, the free list, the never-used
counter, one descriptor buffer entry per ringlet, the queues with head, tail
and next-block entries carrying the frame block counts, the frame lock of
each ringlet, and the held counts of each ringlet and each queue. The intake
applies the checks of "VOQ add-queue scheduler interface" in their order:
block range, length, station, the ringlet's block limit and the queue's
share. The last two are one step of the limit stage, with the counts of
every earlier accept and pick, so no descriptor passes the decision of
another. With H the ringlet's held count, q the queue's, c the frame's block
count and L the ringlet's limit, the descriptor is dropped at the limit when
H + c > L, else at the share when L is below the model's no-share value
(the pool size, 4) and H + q + c > S. The share bound S is L for a queue at
or below the reach limit and L / 2, rounded down, for a queue beyond it. A
limit or share decision waits for room in the descriptor buffer, also when
it drops, as the limit stage does. An accept adds c to both counts, and
every pick removes one block from both.

The model has no choke points. At each share decision it chooses freely
whether the queue is beyond the reach limit, because choke updates can move
the reach limit between any two decisions. A reach limit kept in the state
and changed by a rule of its own would allow the same decisions, but it
would multiply the states, and Rumur would no longer see a deadlock, since
that rule is always enabled and changes the state. The free choice also
covers every delay or filter by which the block derives the reach limit of
a decision from the meters. Picks ignore the reach limit, so they cover
every order in which the scheduler can serve the queues. The checker marks
the blocks of a frame accepted beyond the reach limit and keeps the mark
until each block is picked.

A dropped chain is put on the free list in one insert. A free goes into the
FIFO when it has room, and onto the free list otherwise. The refill moves
the head of the free list into the FIFO. An allocation takes the FIFO head,
or the next never-used block when the FIFO and the free list are empty, and
waits for the refill otherwise.

.. list-table:: Size of the message model
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Block
   * - Blocks
     - 4
     - 1,024
   * - Preallocation FIFO
     - 2
     - 8
   * - Blocks per frame
     - 1 or 2
     - 1 to 36
   * - Stations
     - 4 (one invalid)
     - 256
   * - Queues
     - 2 on ringlet 0, 1 on ringlet 1
     - 256 per ringlet
   * - Block limits
     - 3 and 2, both with the share
     - registers, share below 1,024
   * - Share bound beyond the reach limit
     - 1 on both ringlets
     - half the limit, rounded down
   * - Reach limit
     - free at each share decision
     - 0 to 255 per ringlet, from the meters
   * - Descriptor FIFO before the limit stage
     - none (the descriptor channel)
     - 4 per ringlet
   * - Descriptor buffer after the limit stage
     - 1 per ringlet
     - 2 per ringlet
   * - Core resets
     - 1 per trace
     - any

The checks are these:

* Ownership. Every handed-out block appears exactly once in the FIFO, the
  free list, the client's frame, a channel, a descriptor FIFO, a queue or
  the transmitter's hands, and its recorded owner matches. A block above
  the counter appears nowhere. No two chains share a block.
* Data. Each block carries the frame it was allocated for and its position.
  The transmitter checks that every frame leaves whole, in order, with the
  end flag on its last block, and never interleaved with another frame on
  its ringlet.
* Order. Frames leave each queue in the order their descriptors were
  accepted.
* Held blocks. The count of each queue equals its blocks that are not yet
  picked, in its chain and in the descriptor buffer. A block leaves the
  count at its pick, when the egress command is registered. The count of
  each ringlet equals the sum of its queues' counts. A count that fell
  below 0 would be reported as a value out of range.
* Limit. The held count of each ringlet stays at or below its limit.
* Share at each accept. With H taken before the accept, the queue holds at
  most S - H blocks afterwards, and at most (S + c) / 2, rounded down. The
  second bound follows from the first because H includes q.
* Share at all times. A queue holds at most (L + 2) / 2 blocks, rounded
  down, 2 being the largest frame of the model. A queue whose held blocks
  were all accepted beyond the reach limit holds at most (L / 2 + 2) / 2.
* Half the limit. An accept beyond the reach limit leaves the held count of
  its ringlet at or below L / 2. The blocks of a ringlet that were accepted
  beyond the reach limit and are not yet picked never exceed L / 2, so the
  reachable queues keep the rest of the limit. The checker's count of these
  blocks in each queue must match the marks in its chain and its descriptor
  buffer.
* Deadlock. Rumur reports a state from which no rule makes progress, and a
  liveness property requires that every block can return to the pool from
  every state. The core reset is limited to one per trace, so that it cannot
  hide a deadlock.

Half of either limit is one block. A descriptor beyond the reach limit is
therefore accepted only into an empty ringlet and only with a one-block
frame. Several queues that fill beyond the reach limit together, two-block
frames beyond it, and the figures that the specification gives for a limit
of 512 are out of the model's reach and are left to the bench. The bound of
(L + 1) / 2 for a queue of one-block frames is checked only in its form at
each accept, with c = 1.


Pipeline model
==============

The pipeline model follows "Pick pipeline and port schedule" cycle by cycle.
One step is one clock edge. The state holds every register of the link
manager and the two schedulers that the document names, and the port 1 read
data of each macro for the one cycle in which they are valid.

It contains both ringlets with their phases, the head tables, ``u_next`` and
``u_length`` with entries b and b + 2 sharing a word (b and b + 512 in the
block), the nonempty and in-flight flags, the eligibility mask and the
candidate register with a candidate that waits, the slot decision (lock,
pause, continue, take, idle),
the read-cycle and slot-cycle stages of each run, the writeback once a run
ends, the descriptor buffers, the enqueue read and write with its commit
register, the forwarding of the meeting points, the word collision holds,
the allocation and its link queue, the hold FIFO, the preallocation FIFO,
the stack free list with its end bits, inserts, a dropped single block
going straight into the preallocation FIFO, pops through port 1 with
chaining, and pops through port 0.

The inputs are free in every cycle: which masked queue the arbiter offers,
whether the candidate register keeps a candidate that waits or loads a new
one, whether the egress FIFO has room, and whether a finished frame may
continue its run. In the block, credit and reach decide the last two
choices. The client builds one frame at a time and sends
it as soon as it can, to a queue of its choice or to the intake's drop. The
transmitter returns each block in the order it read them, as soon as the
hold FIFO takes it.

.. list-table:: Size of the pipeline model
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Block
   * - Blocks
     - 4 (2 words per table)
     - 1,024
   * - Queues
     - 2 on ringlet 0, 1 on ringlet 1
     - 256 per ringlet
   * - Blocks per frame
     - 1 or 2 on queue 0, 1 elsewhere
     - 1 to 36
   * - Descriptor buffer
     - 2 on ringlet 0, 1 on ringlet 1
     - 2 per ringlet
   * - Preallocation FIFO
     - 3 (thresholds 2 and 1)
     - 8 (thresholds 7 and 6)
   * - Hold FIFO, link queue
     - 1, 1
     - 3, 4

The checks are these:

* No macro word is read and written in one cycle, on the head tables,
  ``u_next`` and ``u_length``, for every read source (pick read, forwarded
  head word, run pointer, pop start, chained pop).
* Ownership and data, as in the message model, plus an explicit error when a
  block is read for a pick while it is not queued, when an empty queue is
  taken, when a run loses its next block, or when a writeback would write a
  head it does not have.
* Queue structure. For a queue with nothing in flight, the nonempty flag
  matches its blocks, and the head word walks from a frame start through the
  next-block entries to the tail over exactly those blocks.
* The free list walks from its head to the end bit over exactly its blocks,
  and the preallocation FIFO holds exactly its blocks.
* Deadlock and lost blocks. Because the clock always ticks, the model checks
  progress instead of a state with no move. From every state it may start to
  drain: the client finishes and sends its frame, every slot has room and
  may continue, and blocks are returned at once. While draining, a block
  must change hands at least once every 16 cycles until every block is back
  in the pool.

Each read of a word keeps only the entry that its reader selects, and the
entries of a block that has left its list are cleared in the model. A later
read of such an entry is reported as a read of an undefined value, which
catches a stale pointer.


Results
=======

The figures come from ``make model`` on the development machine with 4
threads.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``ownership``
     - 6,590,610
     - 30,225,943
     - 206
     - No error, liveness proved
   * - ``pipeline``
     - 4,505,200
     - 18,602,890
     - 159
     - No error, every drain completes

The search takes 117 seconds of the 206 and the liveness proof the rest.
Before the reach limit, the message model had 5,259,322 states and took
137 seconds on the same machine. The marks of the blocks accepted beyond
the reach limit raised that to 8,546,490 states and up to 316 seconds. The
client therefore sends a wrong length only to station 1. A wrong length to
another station, or together with the invalid station, is dropped before
the limit stage exactly like the two drops that remain, so no behaviour of
the block is lost, and the count falls to the figure above. With the
limit of ringlet 1 set to the no-share value of 4, which switches off its
limit, its share and its reach limit, the message model also passes
(5,940,186 states, 166 seconds). ``make model`` does not run that setting.
The development machine was shared with other jobs during these runs, and
the times varied by about a third from run to run.

The cover points of each model report how often the cases of interest
occur, so that a cut-down that loses one of them shows up as a cover that is
not hit. All are hit, among them a held enqueue, a chained pop, a pop
through port 0, a dropped block going straight into the FIFO, a candidate
that waits and one that is replaced, a paused locked run, a continued run,
a take in the cycle in which another run writes back, both forwarding
directions of the head table, and the patch of a run by a commit. In the
message model they include a drop at the limit, a drop at the share, a
share drop of a queue while another queue of its ringlet holds blocks, an
accept that meets the share exactly, a queue that holds more than its
ringlet has left after other queues have grown, an accept and a share drop
beyond the reach limit, and a share drop beyond the reach limit of a queue
that holds blocks accepted while it was reachable.

An earlier version of the message model found that a queue can hold more
than half the limit, which the specification then gave as the bound of a
queue. An empty queue on ringlet 0 (limit 3) takes a two-block frame, since
0 + 0 + 2 is at most 3, and then holds 2 blocks. "VOQ add-queue scheduler
specification" ("Frames and queues") now gives (S + c) / 2 instead, and
the model checks that bound.


What the writer had to decide
=============================

The specification leaves these points open, and the models take them as
follows. Each is consistent with "VOQ add-queue scheduler interface" and
"Pick pipeline and port schedule".

* The free list is a stack whose insert writes only the last entry of the
  chain, with the old head and the end bit. A dropped chain of unknown
  length (a length outside 64 to 9,216 bytes) therefore needs no count.
* The block trusts block numbers below the handed-out count. A double free,
  or a descriptor that names blocks of another frame, cannot be detected and
  corrupts the chains. Only numbers of 1,024 or more, or at or above the
  count, are dropped.
* A descriptor dropped for a block number out of range leaves its chain
  with the client until the next core reset.
* The transmitter may return blocks in any order in the message model, and
  in read order in the pipeline model.
* A descriptor counts for ownership as queued from the intake's decision,
  and for both held counts from its accept at the limit stage, while it
  waits in the descriptor buffer and after the enqueue.
* The intake's checks and the limit stage are one step in the message
  model, so the counts at each decision are exact by construction. The
  model checks the rule of the limit and the share, not the pipeline that
  makes the counts exact in the block.
* A block counts as accepted beyond the reach limit when its frame's share
  decision found the queue beyond it, and it keeps that mark until its pick,
  also when the reach limit rises meanwhile. This follows "Frames and
  queues", where the half applies to what queues take while they are
  beyond the reach limit.
* An allocation is promised and served in one cycle in the pipeline model.
  The block promises it two edges ahead, and the case in which an insert
  reaches the free list between the promise and the allocation (which then
  takes a never-used block) is not explored.


What the models leave out
=========================

The pipeline model was cut down to finish within five minutes. Ringlet 1
has one queue, a one-entry descriptor buffer, one-block frames and an egress
that never stalls, and only queue 0 takes two-block frames. The client
sends each frame as soon as it can, and takes a new drop only while the
splice register is empty. A configuration with the full descriptor buffer
and two-block frames on ringlet 1 did not finish within five minutes. Both
models leave out:

* the deficits, round tags, credit flags, reach limits and ring enables,
  which appear only as the free choices of the slot inputs and, in the
  message model, of the share decision, and ``u_occ``,
* in the message model, a pick that waits for its queue to become
  reachable. Every queue that holds a frame may be picked.
* the egress FIFO, whose level appears only as the free choice of room,
* the station table, the meters and the register port,
* the sweep and the core reset in the pipeline model,
* in the message model, a dropped single block going straight into the
  preallocation FIFO (it is inserted like a longer chain, which changes no
  owner), the intake's splice FIFO and the descriptor FIFO before the limit
  stage, and a wrong length to a station other than station 1,
* the limit stage's pipeline (the ``u_occ`` read two cycles before the
  decision, the count taken from a run in flight or from an accept, the
  write after the decision), which is left to the bench,
* writes of ``BLOCK_LIMIT``. The limits are constants below the no-share
  value, so a limit written below the held count and the share switched off
  and on are not explored.
* frames of more than two blocks, and queues, FIFOs and counters at full
  size,
* the bit layout of the entries. The end bit of a free-list entry is bit 15,
  which is also bit 5 of the block count of a frame start (counts 32 to 36).
  This is safe because an entry written by an enqueue link is never read as
  a free-list entry: free-list entries are written by inserts, and the inner
  entries of a dropped chain by allocation links with count 0. The models
  keep the two fields apart.

The link manager also compares the address of a chained pop that its end bit
stops, so an enqueue or an insert can wait on an address that is not read.
That costs a slot and nothing else. The model compares only reads that take
place.


Planted faults
==============

``make model-faults`` builds each fault and requires it to fail.

.. list-table::
   :header-rows: 1
   :widths: 12 8 42 38

   * - Model
     - Fault
     - Change
     - Failure
   * - ownership
     - 1
     - A free into a full preallocation FIFO overwrites its newest entry
     - "one owner per block", 7,488 states
   * - ownership
     - 2
     - The core reset does not reach the transmitter
     - "one owner per block", 89 states
   * - ownership
     - 3
     - The share check leaves out the ringlet's held count (q + c > S)
     - "queue above its share less the held count", 167 states, in other
       runs "accept beyond the reach limit above half the limit"
   * - ownership
     - 4
     - A pick does not decrement its queue's held count
     - "held counts match the queues", 83 states
   * - ownership
     - 5
     - Every queue has the whole limit as its share bound (S = L)
     - "accept beyond the reach limit above half the limit", 258 states
   * - ownership
     - 6
     - The share bound beyond the reach limit is half the limit rounded up
     - "accept beyond the reach limit above half the limit", 205 states
   * - pipeline
     - 1
     - The mask keeps the candidate and the queue loaded as candidate
     - "block picked twice or never queued", 66 states
   * - pipeline
     - 2
     - The mask takes a continuing run's queue back
     - "pick of an empty queue", 5,968 states
   * - pipeline
     - 3
     - No enqueue hold on a shared word
     - "link word read and written in one cycle", 640 states
   * - pipeline
     - 4
     - The writeback does not clear the in-flight flag
     - "no block moved while draining", 2,359,916 states
   * - pipeline
     - 5
     - The writeback does not take the tail of a commit
     - "idle queues match their blocks", 1,081 states
   * - pipeline
     - 6
     - The writeback does not take the next pointer of a commit
     - "queue head lost at the writeback", 370 states
   * - pipeline
     - 7
     - The pick reads the head word that an enqueue writes
     - "head word read and written in one cycle", 217 states

The state counts are those of one 4-thread run. Such a run stops at the
first error that a thread finds, so the counts change from run to
run.

Faults 3, 5 and 6 are caught by the checks at the accept. With those checks
taken out, the invariants catch them as well: fault 3 by "half the limit
left to reachable queues", and faults 5 and 6 by "queues within their
shares", where queue A holds 2 blocks, all accepted beyond the reach limit.


Counterexamples and bench runs
==============================

Each planted fault gives a counterexample, and each counterexample is the
case that the corresponding rule of the specification handles. The traces
below are the shortest ones (single-threaded runs). Cycle T is the slot
cycle in which the pick is taken, as in "Pick pipeline and port schedule".
Queue A and queue B are two hop counts of ringlet 0, and queue C is a hop
count of ringlet 1. The bench cannot place a transfer on an internal cycle,
so each bench run sweeps the offset of its second event over a window of
cycles and checks the result at the ports. Every run ends with the pool
check: stop the traffic, return every block, then allocate until
``alloc_req_ready`` stays low, and check that exactly 1,024 distinct blocks
come out and that HELD0 and HELD1 read 0.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Case
     - Event sequence in the model
     - Bench run
   * - Enqueue behind the last block (pipeline fault 6)
     - Queue A holds one one-block frame F. A is taken in cycle T. The
       enqueue of a one-block frame G to A reads A's head word in cycle
       T + 1, the cycle of F's link read. In cycle T + 2 the slot sees F as
       the tail and ends the run, and G's enqueue writes A's tail and F's
       next entry. G commits at edge T + 3. The writeback in cycle T + 3
       must take G as the head and tail from the registered commit.
     - ``+test=meet``: with picks enabled and one frame in a hop, send a
       second frame to the same station at each offset from 0 to 16 cycles
       after the first descriptor. Both frames leave once, in order, and
       a third frame to the hop leaves too.
   * - Commit during the writeback (pipeline fault 5)
     - Queue A holds one-block frames F1, F2 and F3, and F4 waits in the
       descriptor buffer. A is taken in cycle T. In cycle T + 2 the egress
       FIFO has no room, so the run ends after F1, and F4's enqueue writes
       A's tail. The writeback in cycle T + 3 must store F4 as A's tail.
     - ``+test=meet``: four one-block frames to one hop, with
       ``r0_egr_ready`` low for 1 to 4 cycles starting at each offset from
       0 to 12 cycles after the first egress command. All four frames leave
       once, in order.
   * - Pick meets an enqueue (pipeline fault 7)
     - Queue A holds F1 and F2, and F3 to A waits. A is the candidate of
       cycle T, in which F3's enqueue writes A's tail. The pick must not
       read the head word and takes the enqueue's word instead.
     - ``+test=meet``: a hop with two frames and ``r0_egr_ready`` low, then
       a third frame to the hop at each offset from 0 to 8 cycles around the
       cycle that raises ready. All frames leave once, in order.
   * - Shared word on the other ringlet (pipeline fault 3)
     - Queue A holds frames on blocks 0 and 1. A is taken in cycle T, and
       its link read of block 0 is in cycle T + 1. A frame on block 2 (in
       the block, block 512) is enqueued to queue C on ringlet 1, reading in
       cycle T and writing its length in cycle T + 1, the same word. The
       enqueue must be held one slot.
     - ``+test=frames`` (blocks b and b + 512 in different queues), with
       the second descriptor swept over offsets 0 to 16 cycles. The wrapper
       assertion never fires and both frames leave once.
   * - Candidate in the mask (pipeline fault 1, DR-2)
     - Queue A holds four one-block frames. A is taken in cycle T. The slot
       of cycle T + 2 has room but the run may not continue (no credit), so
       the slot takes its candidate, which must not be A. A must stay out of
       the mask from the edge that loads it as candidate.
     - ``+test=lone`` and ``+test=frames``, with two hops of one ringlet
       holding several frames each. Every block leaves once, and
       ``repick_cycles`` stays at most 6.
   * - Continuing run in the mask (pipeline fault 2, DR-3)
     - Queues A and B each hold two one-block frames. A is taken in cycle T
       and continues in cycle T + 2. A must stay out of the mask until the
       run's writeback, or it is taken again while its run holds its head.
     - ``+test=frames`` with two frames per hop and credit left, checking
       every block once.
   * - In-flight flag left set (pipeline fault 4)
     - A run's writeback leaves the queue in flight, so the queue is never
       taken again and the drain stops with its blocks queued.
     - Covered by the pool check at the end of every run.
   * - Free into a full FIFO (ownership fault 1)
     - A two-block frame is dropped at the intake and put on the free list.
       A one-block frame on another block is enqueued and picked, the
       refill moves both free-list blocks into the two-entry FIFO, and the
       transmitter frees the picked block while the FIFO is full. The free
       must go onto the free list.
     - ``+test=errors``: drop a 12-block frame at the intake (invalid
       station) and wait for the refill. While the free list still holds
       blocks, send, pick and free three one-block frames, so that a free
       finds the FIFO full, and run the pool check.
   * - Reset not shared (ownership fault 2)
     - A block is allocated, queued, picked and sent, and the core reset
       comes while the transmitter holds it. A block held outside the core
       reset is counted as never used while it is still held, so it gets a
       second owner once the counter hands it out again.
     - ``+test=core_reset``: the bench resets its transmitter with the
       core. A free of a block held before the reset is counted in
       FREE_BAD while the counter is below it.
   * - Share without the ringlet's count (ownership fault 3)
     - A one-block frame to queue A on ringlet 0 (limit 3) is accepted while
       A is reachable and enqueued, so H = 1. A one-block frame to queue B
       is decided with B beyond the reach limit (S = 1). With H = 1, q = 0
       and c = 1 it must be dropped at the share (2 above 1). A check of
       q + c alone accepts it and takes H to 2. The same check of a
       reachable queue lets A grow to all 3 blocks of the ringlet.
     - ``+test=limit_share``, phases "shares of a stopped ringlet 0" and
       "shares of a stopped ringlet 1": with picks stopped and a limit of
       100, one hop takes exactly 50 of 60 one-block frames and a second
       hop exactly 25 of 30, and HELD and the drop counters read as the
       reference model expects. Phase "hops 6 to 19 filling together
       behind the closed choke point": the hops hold 239 blocks, 17 each
       and one 18.
   * - Pick that keeps its queue's count (ownership fault 4)
     - A one-block frame to queue A is accepted, enqueued and picked. HELD0
       returns to 0, but A's count stays at 1, so the share of A shrinks
       with every frame that A sends.
     - ``+test=limit_share``, phase "hop 2 reachable and hop 10 behind a
       closed choke point, limit 512": 650 one-block frames through hop 2
       must all leave while hop 10 stops at exactly 128 blocks.
   * - Whole limit beyond the reach limit (ownership fault 5)
     - A two-block frame to queue A on an empty ringlet 0 (limit 3) is
       decided with A beyond the reach limit. With S = 1 it must be dropped
       at the share (2 above 1). With S = 3 it is accepted, and the held
       count of 2 is above half the limit.
     - ``+test=limit_share``, phase "hop 2 reachable and hop 10 behind a
       closed choke point, limit 512": hop 10 stops at exactly 128 blocks,
       where this fault lets it grow to about 256. Phase "36-block frames at the
       share bound": hop 10 takes a 36-block frame at 110 blocks and drops
       one at 111.
   * - Half the limit rounded up (ownership fault 6)
     - The trace of fault 5. With S = 2 the frame is accepted.
     - None. Every phase of ``+test=limit_share`` that closes a choke
       point uses a limit of 512, where the rounding makes no difference.
       At a limit of 513, one-block frames behind a closed choke point
       would stop at 128 blocks, and at 129 with this fault.

The pool check also covers every run that the design review lists for the
pipeline model.
