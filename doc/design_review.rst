=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets, and reported only
faults that they could show with a failing case. Every fault was fixed in
the plan before design work began, and no requirement was eased. Findings of
later reviews join the table with the next number.

Bench runs are named by their plusarg (``+test=NAME``). Edges are counted as
in "VOQ add-queue scheduler specification", section "Pick pipeline and
latency budgets".

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A two-block frame picked at edge 0 has its length only at edge 3, but
       the next slot's pick is registered at edge 2. Frames interleave, or
       two link reads collide at edge 4. Holding the arbiter after every
       frame start halves the rate.
     - Serious
     - Every pointer to a frame's first block carries the frame's block
       count, so the head read at edge 1 decides the lock.
     - ``+test=frames``, pipeline model
   * - DR-2
     - Queue 9 holds one block. The mask of the next slot misses its
       in-flight mark, so the block is sent and freed twice. A mark cleared
       at edge 4 makes the repick 8 cycles.
     - Serious
     - The mask loads next-state values. The winner's bit clears at the edge
       that registers it, and its new flags enter the mask at edge 4.
     - ``+test=frames`` (single frames in an idle queue), ``+test=lone``
       (``repick_cycles``), pipeline model
   * - DR-3
     - Queue 5 holds one two-block frame and keeps credit. The first block's
       writeback releases the queue, and the second block is sent twice.
     - Serious
     - A queue stays out of the mask while any pick of it is in flight,
       locked and continued frames included.
     - ``+test=frames``, pipeline model
   * - DR-4
     - With a quantum of 9,216, queue q has 64-byte frames and r and s have
       256-byte frames. After 108 picks only q has credit and is picked
       every 6 cycles, while r and s wait (``op_interval_x100`` 400).
     - Serious
     - The arbiter is work-conserving. A slot that no credited queue can use
       goes to an uncredited eligible queue, which goes into debt.
     - ``+test=workload`` (``op_interval_x100``, mixed frame sizes with
       bytes per queue per round)
   * - DR-5
     - Ringlet 1 carries only hop-1 one-block frames. Each goes through the
       6-cycle loop, which gives 0.87 of the minimum-frame rate.
     - Serious
     - A queue continues with its next frame while it stays nonempty,
       reachable and credited.
     - ``+test=lone``
   * - DR-6
     - Every backlogged queue is unreachable while descriptors arrive at full
       rate. Free-list pops then share port 0 of ``u_next`` with the enqueue
       links, and each ringlet gets one enqueue per 4 cycles.
     - Serious
     - Pops read port 1 of ``u_next`` in pick slots that carry no pick.
     - ``+test=unreachable``
   * - DR-7
     - A queue behind a slow choke point gains 9,216 and spends 64 each
       round. Its deficit overflows, and once the choke point clears it
       starves the other queues. The occupancy tables start with X.
     - Serious
     - At a new round a deficit D becomes min(D, 0) plus the quantum, a pick
       that empties a queue clears its deficit, and the sweep clears both
       occupancy tables.
     - ``+test=choke`` (queue held for many rounds, then served within one
       round), gate-level runs from random and all-ones starts
   * - DR-8
     - A register reset during a write lets the core take a mixed address
       and word. Afterwards a stale acknowledge completes the next access at
       once. A core reset alone is the mirror case.
     - Serious
     - The crossing's address, write-enable and data registers have no
       reset, and each side's synchronizer of the other side's handshake
       line resets to busy.
     - ``+test=reg_reset``, ``+test=core_reset``
   * - DR-9
     - The transmitter holds block 17 across a core reset and frees it
       afterwards. Block 17 is then in the FIFO and also handed out by the
       counter, so two chains share it. A free of 1,100 aliases to block 76.
     - Serious
     - The client and the transmitter share the core reset. The free port
       and the intake drop and count block numbers of 1,024 or more (the free
       port compares all 16 bits of its word) or at or above the count handed
       out since reset.
     - ``+test=errors``, ``+test=core_reset``
   * - DR-10
     - ``r1_egr_ready`` stays low for 100 us while ringlet 1 keeps receiving
       frames. The pool is gone in about 53 us, and ringlet 0 stops.
     - Moderate
     - Each ringlet has a block limit. A descriptor over it is dropped,
       spliced back and counted.
     - ``+test=limit_share``: "ringlet 1 egress stalled with 40 frames",
       "ringlet 0 at full rate while ringlet 1 sits at its block limit",
       "frames of 1 to 8 blocks against the limit", "limit lowered below
       the held count", "ringlet 1 released"
   * - DR-11
     - The descriptor stream R0, R0, R1, R1 at one a cycle is accepted at 8
       descriptors in 12 cycles.
     - Moderate
     - A four-entry descriptor FIFO per ringlet after the station lookup.
     - ``+test=workload`` (alternating descriptors), ``+test=frames``
       (paired pattern)
   * - DR-12
     - A pick reads block p while an enqueue writes the other entry of the
       same word, in another queue. The macro gives undefined read data.
     - Moderate
     - Each table compares its two port word addresses every cycle, forwards
       a write to the same entry, and holds an enqueue one slot on the other
       entry. Entries b and b + 512 share a word, so collisions need more than
       512 blocks in use.
     - ``+test=frames`` (blocks b and b + 512 in different queues), the
       memory wrapper assertion in every run
   * - DR-13
     - The read address of a link macro is up to 1,500 um from ``u_head1``,
       and the 5 ns half-cycle budget assumed the typical macro view with a
       10% derate, while the cells slow 2.1 times at the slow corner.
     - Moderate
     - No macro stands flush with the core edge, the head tables are
       mirrored to face the joint, and the half-cycle paths are budgeted with
       twice the typical read delay and marked as estimates.
     - Placed and routed timing of the half-cycle paths
   * - DR-14
     - With the north pin register and the other pick phase, the first pick
       that respects an update came at edge 9 and reached the pins 3 edges
       later, 13 cycles at the ports. An update during a 36-block frame
       waited for the frame.
     - Moderate
     - The budget runs from the north pin register to the egress pin
       register (meter 1, reach 2, mask 3, arbiter 4, pick 5 or 6, egress 8
       or 9). A started frame finishes first, and the bound applies to frame
       starts.
     - ``+test=choke`` (``choke_to_pick_cycles``, updates during long
       frames)
   * - DR-15
     - A debit reaches the reach limit register two edges after it is
       registered, at edge 5 of its pick, so up to five frames can cross a
       choke point whose bucket has just emptied.
     - Minor
     - The bucket's negative range holds five maximum frames, and the
       specification states the overshoot.
     - ``+test=rate`` (long-run rate through each choke point)
   * - DR-16
     - A register read waits with ``csr_req`` high and no ``csr_ack`` when
       the core alone is reset, or it starts during the core reset or the
       sweep. If the core side starts an access only after it has seen the
       register side idle, it never sees the request fall, and the host
       waits for good.
     - Serious
     - None needed. The core takes a request that is still up after the
       sweep as a new access and completes it.
     - ``+test=core_reset`` (reads waiting at the reset, started in it and
       in the sweep, each acknowledged with the reset value within 8 core
       and 5 register cycles of the sweep's end)
   * - DR-17
     - Ringlet 0 has a block limit of 512, and a choke point at position 5
       is closed by a set with rate 0. One-block frames alternate between
       hop 2 and hop 10. Hop 10 grows to the limit, and from then on the
       descriptors for hop 2 are dropped as well, although its path is idle.
     - Moderate
     - Each queue's held count is kept in its occupancy word. A limit stage
       per ringlet after the descriptor FIFO reads it in the ringlet's read
       cycle and writes it in the slot cycle, and a descriptor is dropped at
       its queue's share when the queue would hold more than the ringlet has
       left under the limit. Hop 10 is beyond the reach limit, so the half
       bound of DR-25 applies, and it stops at 128 blocks when hop 2 holds
       at most one block at each of its checks, and at 127 blocks with one
       descriptor in every read cycle (DR-33).
     - ``+test=limit_share``: "hop 2 reachable and hop 10 behind a closed
       choke point, limit 512" (128), "hop 2 and hop 10 alternating at
       one descriptor in every read cycle" (127), "shares of a stopped
       ringlet 0", "shares of a stopped ringlet 1"
   * - DR-18
     - With a quantum of 9,216, queue A has 64-byte frames and queue B
       9,216-byte frames, both backlogged. A's run ends with credit left,
       and B, without credit, takes the next slot while A is in flight. If
       A holds the round open, B's pick is charged to the old round, and
       B's picks in debt repeat at the floor.
     - Moderate
     - A slot that goes to an uncredited queue starts the new round, and a
       queue in flight does not hold the round open.
     - ``+test=workload`` (bytes per round of A and B and the exact
       deficits, with egress ready high, with ready low at random, and with
       a choke point closing and opening in front of A)
   * - DR-19
     - ``r0_egr_ready`` stays low for 20 cycles with commands of hop 10 in
       the egress command FIFO, and a choke point at position 5 closes.
       When ready rises, the commands picked before the update leave later
       than 9 cycles after it.
     - Minor
     - The bound is stated for picks. While ready is low, only the first
       four commands taken at edge u + 7 or later can fail to honor the
       update.
     - ``+test=choke`` (ready rising from 12 edges before to 12 edges after
       the update, at both slot phases)
   * - DR-20
     - A valid choke point at position 5 has a full bucket of 18,432 bytes
       when a set of the same index and position arrives with rate 0. With
       the bucket kept, about 288 more 64-byte frames for hop 10 cross the
       choke point.
     - Serious
     - A set in place keeps a debt and drops any credit, and any other set
       loads zero. From release 1.1 only a set in place with rate 0 does
       so, and a set in place with a rate above 0 keeps the bucket (DR-37).
     - ``+test=rate`` (a full bucket set in place with rate 0, and a debt
       of 9,000 bytes kept by a set in place), ``+test=choke``, and from
       release 1.1 the rate run's "set with rate 0 in place on a choke point
       in debt"
   * - DR-21
     - After a core reset the fairness unit closes position 5 during the
       sweep. The meters ignore the update, so frames for hop 10 cross the
       choke point once the sweep is done.
     - Serious
     - ``rN_choke_ready`` rises one edge after the synchronized release,
       and the meters take updates during the sweep.
     - ``+test=core_reset`` (one update held through the reset, one raised
       as ready rises and two in the sweep), every run (ready low during a
       core reset and rising at the third edge after the release)
   * - DR-22
     - With a quantum of 9,216, queue A has 64-byte frames and queue B
       9,216-byte frames, both backlogged, and ``r0_egr_ready`` is high 60%
       of the time. A full egress FIFO ends A's run with credit left, and
       B, held as the candidate without credit, takes the slot after A's
       writeback in the old round at the floor, at no cost. In 1,500 cycles A
       sends 22,976 bytes and B 92,160.
     - Moderate
     - A full egress FIFO pauses a run at a frame boundary as within a
       frame, and the run keeps the decision of its first slot at that
       boundary. Only the reach limit and the enable bit are checked again.
     - ``+test=workload``: "64-byte and 9,216-byte frames on ringlet 0,
       bytes per round"; ``+test=lone``: the same on ringlet 1


Review of the queue share and the paused run
============================================

A later change gives each queue a share of its ringlet's block limit, keeps
the queue's held count in its occupancy word and takes both limit checks in
a limit stage after the descriptor FIFO. It also lets a full egress command
FIFO pause a run at a frame boundary, where the run keeps its decision. This
change was reviewed like the plan, by a reviewer who had no part in it and
was given only the requirements, the changed "VOQ add-queue scheduler
specification", "VOQ add-queue scheduler interface" and "Pick pipeline and
port schedule", and the rows above. No RTL or testbench was read and nothing
was simulated. The cases were worked by hand, cycle by cycle where the
pipeline matters: both ringlets in the same cycles, a queue at its share,
several queues of one ringlet filling, the case of DR-17, frames of 36
blocks near the limit, descriptors for a queue in flight and for one queue
in consecutive read cycles, a core reset in mid-traffic, writes of
``BLOCK_LIMIT``, deficit round robin with egress ready toggling, every
cycle of ``u_occ``, the three rate and latency targets and the widths and
depths that the change touches. Findings DR-23 to DR-30 come from this
review. The Fix column gives the outcome of each, with the figures of
simulations of the RTL where a case was measured.

Several cases found nothing. Each limit stage uses only the ``u_occ`` of its
own ringlet in its own phases, and the dropped-chain FIFO takes at most two
chains in a cycle, so the two ringlets meet only in the pattern of DR-24. In
the case of DR-17 with one-block frames, hop 10 stops at 255 or 256 blocks,
depending on the count of hop 2 at each check, and no hop-2 descriptor is
dropped. A descriptor for a queue whose run is in flight, or for one queue
in consecutive read cycles, sees every block accepted before it, and the
forwarding table covers every order of take, writeback and accept apart from
DR-27. A core reset clears H, the stage and the run's count, and the sweep
clears every queue's count before a descriptor can arrive. Writes of
``BLOCK_LIMIT`` below the held count, to 1,024 and back, and while
descriptors are in flight give the outcomes that the interface states. With
64-byte frames in A, 9,216-byte frames in B and a quantum of 9,216, every
round charges A 144 frames and B one, with egress ready high and with ready
toggling at frame boundaries, because each decision that depends on the
candidate finds B in the candidate register. A choke point that closes
during a pause ends the run in the first slot that sees the new reach limit,
which keeps the 9-cycle bound. Both ports of ``u_occ`` have one owner in
every cycle, the two meetings on one word are forwarded, and the sweep has
port 0 alone. Picks keep their rate and the same-queue loop its 6 cycles.
The occupancy word uses 30 of its 32 bits, and the 11-bit counts, the 6-bit
``add_blocks`` and the two new 16-bit counters hold their ranges.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - One-block frames reach ringlet 0 at one descriptor every second
       cycle, with every stage free. A descriptor accepted in read cycle D
       enters the link manager's two-entry descriptor buffer at edge D + 1
       and leaves it at edge D + 5, one edge after its commit. At the
       decision in cycle D + 4 the buffer still holds the descriptors
       accepted at D and D + 2, and the first of them leaves at the edge at
       which the new one enters. If room (``enq_ready``) means fewer than
       two descriptors, decisions pass at D, D + 2, D + 6, D + 8 and so on,
       and the ringlet enqueues one frame every third cycle.
     - Serious
     - Not a fault of the RTL. ``enq_ready`` already counts the
       descriptor whose ``commit_valid`` is high as gone, so the decision in
       cycle D + 4 passes. Measured with one-block frames, ringlet 0 alone
       at one descriptor every second cycle and both ringlets alternating,
       each at both phases: 1,000 enqueues and 1,000 picks in 2,000 cycles
       on each ringlet, and no decision waited for the buffer. "Pick
       pipeline and port schedule", section "Enqueue", now states how the
       room is counted.
     - ``+test=workload``: "ringlet 0 alone at one descriptor every
       second cycle, at both phases"
   * - DR-24
     - Descriptors arrive at one a cycle in the pattern R0, R0, R1, R1, and
       each ringlet-0 pair reaches its descriptor FIFO at the edge that
       starts a ringlet-0 slot cycle. A descriptor now stays in the FIFO
       from its read through its decision two cycles later. In every fourth
       cycle the FIFO holds the second descriptor of one pair and both of
       the next, three entries, where the depth derivation in the
       specification keeps two for the pair and two for the descriptors
       between the pins and the FIFO when ``desc_ready`` falls.
     - Moderate
     - Not a fault of the RTL. While the stages before the FIFOs are full,
       ``desc_ready`` needs each FIFO's fill plus its push of the cycle to
       be at most 3, which four entries give with three in use. Measured at
       both phases of the pair: the FIFO held three descriptors in 500 of
       2,000 cycles on the ringlet whose pairs enter at a slot cycle and at
       most two on the other, ``desc_ready`` never fell, and each ringlet
       made 1,000 enqueues and 1,000 picks. The derivation in "VOQ
       add-queue scheduler specification", section "FIFO depths", is
       rewritten with the stay until the decision.
     - ``+test=frames``: "descriptors paired R0, R0, R1, R1 at one a
       cycle"
   * - DR-25
     - Ringlet 0 has a block limit of 512, and a choke point at position 5
       is closed by a set with rate 0. One-block frames arrive for hop 10
       until it is dropped at its share, then in turn for hops 11, 12 and
       13. These stop at 256, 128, 64 and 32 blocks, 480 in all, and every
       9,216-byte frame for the idle hop 2 is then dropped at the limit.
       Hops 6 to 19 filled together stop at 34 or 35 blocks each, 478 in
       all, with the same result. The bound of L / (n + 1) blocks kept for
       reachable queues holds only for queues that fill together, and from
       14 such queues on it is less than one maximum frame.
     - Moderate
     - Fixed in the RTL. A descriptor for a queue beyond the reach limit
       is dropped at the share when H + q + c is above half the limit,
       rounded down, so such queues never take H past L / 2 and the
       reachable queues keep at least half. The intake copies the meter's
       reach limit at every edge and registers the compare of the head's
       hop one cycle before the decision. A decision in cycle D therefore
       uses the reach limit of cycle D - 2, and one in cycle u + 4 or later
       follows a choke update sampled at the pins at edge u.
       Simulated at a limit of 512: hops 10 to 13 in turn stop at 128, 64,
       32 and 16 blocks (240), hops 6 to 19 together at 17 each and one at
       18 (239), and eight 9,216-byte frames for hop 2 are all accepted,
       where the revision stopped at 480 and 478 and dropped all eight.
     - ``+test=limit_share``: "hops 6 to 19 filling together behind the
       closed choke point", the DR-17 phase, and the two phases of seven
       back-to-back 9,216-byte frames
   * - DR-26
     - Ringlet 0 has a block limit of 512, and hop 10 is closed behind
       position 5. It holds 238 blocks of one-block frames, and H is 238. A
       9,216-byte frame for hop 10 gives 238 + 238 + 36 = 512 and is
       accepted, so hop 10 holds 274 blocks. The specification says that a
       single queue holds at most half the limit, and a testbench that
       checks that bound fails.
     - Minor
     - Text fixed. An accept leaves a queue at most (S + c) / 2 blocks,
       where S is its share bound, so with L fixed a queue holds at most
       (L + 36) / 2 blocks, 274 here, and (L + 1) / 2 with one-block frames.
       A queue beyond the reach limit holds at most (L / 2 + 36) / 2, 146
       at a limit of 512, so hop 10 of this case now stops at 128 one-block
       frames and its 9,216-byte frame is dropped (128 + 128 + 36 > 256).
     - ``+test=limit_share``: "36-block frames at the share bound"
   * - DR-27
     - ``BLOCK_LIMIT0`` is 8. With the enable bit of ringlet 0 cleared,
       queue 3 receives four one-block frames, so H and q are 4. The bit is
       set, and queue 3 is taken in slot cycle D - 1. A two-block
       descriptor for queue 3, read in cycle D - 2, is decided in cycle D.
       The stated rule counts the pick of cycle D - 1 in both counts
       (3 + 3 + 2 = 8) and accepts it. The limit stage takes H less that
       pick but q from the read data, because the run is not in flight yet
       and loads its count only at edge D + 1, and it drops the descriptor
       at the share (3 + 4 + 2 = 9).
     - Minor
     - The RTL is right and the text changed. A take in slot cycle D - 1
       is in neither count, because its first block counts only from edge
       D + 2, and H leaves out only the pick registered at edge D. The
       limit stage decides 4 + 4 + 2 = 10 here and drops at the share, and
       4 + 4 + 1 = 9 with a one-block descriptor, which simulation shows
       (H 4, q 4, c 1, limit 8, dropped at the share). "Pick pipeline and
       port schedule", section "Limit stage", names the take as a case.
     - ``+test=limit_share``: "checks of one descriptor across the first
       picks of its queue", "shares of a stopped ringlet 0" and "...
       ringlet 1"
   * - DR-28
     - The interface counts a block as picked from the cycle in which its
       egress command is registered, three edges after its slot, so a check
       in cycle D leaves out the pick of slot cycle D - 1. The interface's
       table of requests that meet, the specification and the limit stage
       count it. In the case of DR-27 with a one-block descriptor, the first
       rule gives 4 + 4 + 1 = 9 and a drop, and the limit stage
       3 + 4 + 1 = 8 and an accept. "Pick pipeline and port schedule",
       section "Limit stage", counts every pick whose egress command was
       registered by edge D, with the pick of slot cycle D - 1 included,
       which cannot hold because that command is registered at edge D + 2.
     - Minor
     - Text fixed. The interface states the rule once, in "Descriptors". A
       block counts from the edge at which its egress command is
       registered, which with egress ready high is the edge from which the
       command is presented at the pins, and a check in cycle D, 5 or 6
       cycles after its transfer when nothing waits, counts the blocks
       picked at edge D or earlier. The pipeline counts the picks of slot cycle
       D - 3 or earlier. In about 5,000 decisions of random traffic every
       count of the RTL met this rule.
     - ``+test=limit_share``: "checks of one descriptor across the first
       picks of its queue", "shares of a stopped ringlet 0" and "...
       ringlet 1"
   * - DR-29
     - A run of queue C ends in debt at -128 with a frame that empties C,
       which a continuation can do, because its frame may start up to 191
       bytes in debt. The Clear stores 0, so the next refresh of C gives
       9,216. The bytes-per-round model says that E(q, k) becomes the D of
       the next refresh, which gives 9,088, and a model built on that
       sentence fails against the scheduler.
     - Minor
     - Text fixed. "Bytes per round" now says that the next refresh starts
       from 0 when the run of the queue's last frame start in the round
       emptied it, so C is refreshed to 9,216. The identity takes a term
       Z(q, k) for deficits that clears drop between frame starts of one
       round.
     - ``+test=workload``: "a queue that empties in debt and its next
       round on ringlet 0"
   * - DR-30
     - Queues A (hop 10, 64-byte frames) and B (hop 2, 9,216-byte frames)
       share ringlet 0 at a quantum of 9,216, and a choke point at position
       5 is closed by a set with rate 0 at a fixed cycle while A runs with
       credit. With egress ready high, A has sent more frames by that cycle
       than with ready low part of the time, and its run ends at the next
       boundary either way. The credit that A has left is dropped at its
       next refresh, so the bytes of A in that round depend on
       ``r0_egr_ready``. The specification says that ready never changes
       the bytes that a queue sends in a round, and the interface that the
       order of frames and those bytes do not depend on ready.
     - Minor
     - Text fixed. The specification and the interface claim that ready
       leaves each queue's bytes in a round unchanged only while the reach
       limits, the enable bits, the frames in the queues and the candidate
       register are the same at each frame boundary, say that the order of
       queues in a round can depend on ready, and name this case as one
       where the bytes differ.
     - Not covered: no phase closes position 5 in front of A at a fixed
       cycle with ready high and toggling


Review of the reach-dependent share
===================================

A further change makes the share depend on the reach limit, so that a queue
beyond it is held to half the block limit, and fixes the texts of DR-23 to
DR-30. This second review covered both. Like the review of the plan, it was
made by a reviewer who had no part in the change and was given only the
requirements, the changed "VOQ add-queue scheduler specification", "VOQ
add-queue scheduler interface" and "Pick pipeline and port schedule", and
the rows above. No RTL or testbench was read, and the RTL was not simulated.
The cases were worked by hand from the stated rules, cycle by cycle where
the pipeline matters, and the range in DR-31 was computed from those rules
over many windows. They were a choke point that closes and opens while
queues beyond it fill, with the reach limit moving between a queue's
descriptors and with descriptors decided within three cycles of an update,
both ringlets in the same cycles, reachable queues filled to the limit
before a choke point closes in front of them, writes of ``BLOCK_LIMIT``, a
core reset in mid-traffic, the cases of DR-17 and DR-25, and the agreement
of the fixed texts with each other and with the table of requests that meet.
Findings DR-31 to DR-34 come from this review.

Several cases found nothing. All three documents give a decision in cycle D
the reach limit of cycle D - 2, so an update sampled at edge u counts from
decision cycle u + 4, one cycle after the mask. At most two decisions fall
in cycles u + 1 to u + 3, and they use the old share bound as stated. The
two limit stages use their own ``u_occ``, reach limit and block limit in
different phases, so together they add at most one chain a cycle to the
dropped-chain FIFO. Writes of ``BLOCK_LIMIT`` give the stated outcomes at an
odd value (511 gives a half bound of 255, and a queue beyond the reach limit
stops at 128 one-block frames), at 1 (every descriptor beyond the reach
limit is dropped) and 0 (every descriptor is dropped at the limit), at
1,023, at 1,024 and back, and below the held count, where the limit check
drops first and counts in ``DROP_LIMIT0`` or ``DROP_LIMIT1``. A core reset
clears H, the stage and every run, the sweep clears every queue's count
before a descriptor can arrive, and ``BLOCK_LIMIT`` returns to 1,024.
Reachable queues filled to the limit while the ringlet is stopped keep their
blocks after a choke point closes in front of them, and the held count stays
above half the limit, as the specification states for a stall. The figures
of DR-25 and DR-26 were recomputed and hold: 128, 64, 32 and 16 blocks (240)
for hops 10 to 13 in turn, 17 blocks each and 18 for one (239) for hops 6 to
19 together, the bounds of 274 and 146 blocks, and the 9,216-byte frame for
hop 10 accepted at 110 blocks and dropped at 111. The fixed texts of DR-23,
DR-24, DR-27, DR-29 and DR-30 agree with each other and with the table of
requests that meet, and the 9 or 10 cycles from a descriptor's transfer to
its commit follow from the stages.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-31
     - Ringlet 0 has a block limit of 512, and a choke point at position 5 is
       set with rate 1,024 (0.5 byte a cycle). Hops 6 to 19 receive
       9,216-byte frames in turn, one descriptor in every read cycle of
       the ringlet, and egress ready stays high. While the bucket is
       empty these hops stop at 252 blocks. Each frame start of theirs
       empties the bucket for about 18,400 cycles. When it refills, the
       reach limit stays above 19 from the edge r that registers it to
       about r + 12, because the first frame start is picked at r + 3 or
       r + 4 and its debit reaches the reach limit about nine cycles
       later. About six decisions then use S = L while one frame of
       these hops is sent. From the second such window on, the hops hold
       396 to 504 blocks, depending on where the windows fall in their
       order. The idle hop 2 can then hold at most two 9,216-byte
       frames, and none while H is above 476. The specification says
       that H stays above half the limit only after a stall, and the
       interface that at least half the limit stays for the reachable
       queues.
     - Moderate
     - Fixed in the RTL. Each limit stage keeps a share reach limit that
       follows the meter's reach limit down at once and up only in the
       256th consecutive cycle above it, to the lowest value of those
       cycles. A fall still reaches a decision in cycle D from cycle
       D - 2, and a rise only when it held from cycle D - 257 to D - 2.
       256 is the first power of two above twice the 89 cycles that an
       opening after a refill can last behind one maximum frame of another
       queue. A queue whose choke point opens for good is held to half the
       limit for 256 cycles more. Simulated over 120,000 cycles with 7
       refills (openings of at most 17 cycles): hops 6 to 19 held 252, 358,
       466, 502, 504, 468 and 502 blocks after each opening before the fix
       (26 of their decisions at the whole limit) and at most 256 after it
       (none). Eight 9,216-byte frames for hop 2, 70 cycles apart, went
       from 4 accepted and 4 dropped at the share to all 8 accepted. After
       the choke point was cleared, the first decision at the whole limit
       came 264 cycles later, 259 being the earliest.
     - ``+test=limit_share``: "hops 6 to 19 fed in turn behind a choke
       point with rate 1,024", "choke point cleared for good in front of
       hop 10 at its half share". Not covered: the share reach limit
       under random updates, debits and refills in ``+test=choke``, whose
       limit stays at 1,024
   * - DR-32
     - The specification says that the reachable queues keep at least half
       the limit, seven maximum frames at a limit of 512. The share of a
       reachable queue also counts its own blocks, so one queue gets much
       less. With hops 10 to 13 at 240 blocks as in DR-25, seven 9,216-byte
       frames for hop 2 arrive at one in every read cycle. The first four
       checks give 276, 348, 420 and 492 and are accepted. The fifth comes
       8 cycles after the first, before any block of hop 2 counts as picked
       (10 cycles at the earliest), and gives 384 + 144 + 36 = 564. It and
       the next two are dropped at the share, where DR-25 asks for hop-2
       frames with no drop. Seven frames fit only when they go to seven or
       more queues.
     - Minor
     - Text fixed. The specification now says that the reachable queues
       together keep at least L - L / 2 blocks, seven maximum frames when
       they go to seven or more queues, and that a single reachable queue
       gets four back-to-back maximum frames with 240 blocks beyond the
       reach limit. Measured after both cases of DR-25: of seven
       back-to-back 9,216-byte frames for hop 2, four were accepted and
       three dropped at the share.
     - ``+test=limit_share``: "seven back-to-back 9,216-byte frames for
       hop 2 behind hops 10 to 13" and "... behind hops 6 to 19"
   * - DR-33
     - In the case of DR-17, descriptors alternate between hop 2 and hop 10
       at one in every read cycle of ringlet 0. A hop-2 frame accepted in
       cycle D0 commits at edge D0 + 4 and counts as picked from edge D0 + 8
       at the earliest. At every check of hop 10 in cycle D, the hop-2
       frames of D - 2 and D - 6 are therefore still held, and hop 2 holds 2
       or 3 blocks. H + q + 1 is then 2q + 3 or 2q + 4, so hop 10 stops at
       127 blocks and not at the 128 that DR-17 states and that DR-25 asks
       the testbench to expect. It reaches 128 only while hop 2 holds at
       most one block at each check.
     - Minor
     - Text fixed in the specification and in the rows of DR-17 and
       DR-25. Measured: hop 10 stops at 127 blocks with one descriptor in
       every read cycle (523 drops at the share) and at 128 with 12 idle
       cycles after each pair (522 drops), and all 650 frames of hop 2 are
       accepted in both.
     - ``+test=limit_share``: "hop 2 and hop 10 alternating at one
       descriptor in every read cycle" (127) and the DR-17 phase with
       idle cycles (128)
   * - DR-34
     - ``BLOCK_LIMIT0`` is 8, and queue 3 alone holds blocks on ringlet 0, a
       four-block frame whose run was taken in slot cycle D - 5 and picks
       its blocks in slot cycles D - 5, D - 3 and D - 1. A five-block
       descriptor for queue 3 is decided in cycle D. The interface
       ("Descriptors") and the paragraph under the table of the limit stage
       count the picks of slot cycle D - 3 or earlier, so H and q are 2 and
       2 + 2 + 5 = 9 drops the descriptor at the share. The row for slot
       cycle D - 1 in that table and the row of "Forwarding" for a count
       read of a queue in flight take the run's count after the pick of slot
       cycle D - 1, which gives q = 1 and 2 + 1 + 5 = 8, an accept.
     - Minor
     - Text fixed. The RTL follows the rule of "Descriptors": the run's
       count registered for the decision lacks only the block whose command
       is registered at edge D, the pick of slot cycle D - 3, so the case
       gives 9 and a drop. The row of the limit stage's table for slot
       cycle D - 1 and the row of "Forwarding" now say so. In about 52,000
       decisions simulated, 395 of them with a run of their queue in
       flight, every count met the rule.
     - ``+test=limit_share``: "5-block checks across a 4-block run of
       queue 3 at a limit of 8" and "... a 2-block run ..."


Review of the share reach limit
===============================

A third review covered the share reach limit, which now sets the share
bound in place of the meter's reach limit, and the fixes of DR-31 to DR-34.
Like the reviews before, it was made by a reviewer who had no part in the
change and was given only the requirements, the changed "VOQ add-queue
scheduler specification", "VOQ add-queue scheduler interface" and "Pick
pipeline and port schedule", and the rows above. No RTL or testbench was
read and nothing was simulated. The cases were worked by hand from the
stated rule, and the rule itself was also stepped cycle by cycle by a short
script. They were the case of DR-31, a choke point cleared for good, a reach
limit that rises twice within 256 cycles or rises and falls within the
count, two choke points at different positions opening and closing, a core
reset during a count, both ringlets at once, writes of ``BLOCK_LIMIT``
during a count, the case of DR-17, and the agreement of the new timing
statements across the three documents and with the table of requests that
meet. Findings DR-35 to DR-38 come from this review.

Several cases found nothing. In the case of DR-31 with only hops 6 to 19
behind position 5, the first frame start after a refill is picked 3 or 4
cycles after the reach limit register opens, and its debit closes the reach
limit about nine cycles later, so the share reach limit stays at 5 and
the hops stop at 252 blocks. A single clear sampled at edge u raises the
share reach limit at edge u + 258, and the first decision at the whole
limit is in cycle u + 259, as all three documents state. A fall that stays
above the share reach limit leaves the count running and the rise takes the
lowest value, and a fall to it or below clears the count, so a refill that
empties again within 256 cycles changes no decision. A core reset sets the
share reach limit and the meters' reach limit to 255, and the updates that
the fairness unit sends during the sweep lower it before any descriptor is
decided. The two ringlets keep their own share reach limit and count and
compare in their own phases. A write of ``BLOCK_LIMIT`` acts on the
decision's cycle and leaves the count alone, at 1,024 and above as below.
In the case of DR-17 the set with rate 0 lowers the share reach limit at
once, and hop 10 stops at 127 or 128 blocks as stated. A lower reach limit
counts from decision u + 4 in all three documents and in the latency table,
and debits and refills count from the cycle of the meter's reach limit
register in all three. The fixed texts of DR-32 to DR-34 agree with each
other, and four back-to-back 9,216-byte frames for hop 2 with 240 blocks
beyond the reach limit were recomputed (276, 348, 420 and 492, then 564).

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - The case of DR-31, with hops 6 to 19 at 252 blocks, and reachable
       hops 2 and 3 with 64-byte one-block frames at the reset quantum of
       9,216 and egress ready high. With the enable bit cleared, hop 2
       receives 128 frames and hop 3 64, which the share allows. The bit
       is set so that hop 2 is taken with a fresh quantum 10 cycles before
       a refill is registered in cycle r. Hop 2 surely keeps credit for
       all 128 frames, and hop 3, credited, holds the candidate register,
       so the first frame start behind position 5 is picked after both
       runs, near r + 374, and the reach limit closes five edges after its
       candidate edge. The
       share reach limit rises at edge r + 256, and about 64 decisions use
       S = L. Hops 6 to 19 fed in turn take seven more frames and hold 504
       blocks, and hop 2 then gets at most one 9,216-byte frame. The sizing
       of the rise time covers one frame of another queue (89 cycles), but
       a run of 64-byte frames at the reset quantum lasts up to 141 frames
       (282 cycles) while a credited candidate waits. "Descriptors" in the
       interface says that these openings leave the queues behind the
       point at half the limit.
     - Moderate
     - Narrowed in release 2.1, not removed. The share reach limit rises
       after 512 cycles, so this case keeps it at 5, but runs that hold a
       refill opening for 512 cycles or more still raise it (DR-52). A
       cleared point's queues wait 512 cycles at L / 2. Release 2.0
       keeps the 256-cycle rule and this fault.
     - ``+test=limit_share``, phase of DR-35's case on the patched copy
       (fails on release 2.0)
   * - DR-36
     - Choke points at positions 5 and 12 are both closed by sets with
       rate 0, so the share reach limit is 5. The fairness unit clears
       position 5 at edge u and position 12 at edge u + 1. The reach limit
       is 12 in cycle u + 2 and 255 from cycle u + 3. The count of cycles
       u + 2 to u + 257 gives a share reach limit of 12, and a second count
       gives 255 at edge u + 514. Hop 13 therefore gets the whole limit only
       from decision u + 515. The interface says that the update at edge
       u + 1, which raises the reach limit for good, counts from the check
       in cycle u + 260, and the specification, in "Choke update to pick",
       says the same for a rise with no fall in between. The specification puts the cost of the
       slower rise at 256 cycles, where hop 13 waits 514 cycles after its
       last choke point opened.
     - Minor
     - Fixed in the text: the specification and the interface state that
       a second rise inside a count takes a second count, the second step
       counting from decision u + 515 in this case.
     - Not covered by a bench phase
   * - DR-37
     - Choke point 0 of ringlet 0 is valid at position 5 with rate 16,384
       and a full bucket, and no frame crosses it. A set of the same index
       and position only changes its rate. The set in place limits the
       bucket to zero, so the reach limit is 5 for one cycle, and the share
       reach limit falls to 5 and needs 256 more cycles to rise. Every
       queue beyond position 5 is held to half the limit from decision
       u + 4 to u + 259. When such sets come less than 256 cycles apart,
       the share reach limit stays at 5 although ``REACH0`` reads 255 in all
       but one cycle of each interval. With ``BLOCK_LIMIT0`` at 512, the
       enable bit cleared and sets every 200 cycles, one-block frames for
       hop 10 stop at 128 blocks, not at 256. The specification says that
       the share follows the reach limit that holds for a sustained time,
       and it gives the slower rise as a cost only of a choke point that
       opens.
     - Minor
     - Fixed in release 1.1 by an ECO in the meters. A set in place with a
       rate above 0 keeps the bucket, so it no longer empties an open
       point, and only a set in place with rate 0 limits the bucket to zero
       as DR-20 asks. The share reach limit is unchanged. In release 1.0
       the finding stands as stated.
     - ``+test=rate``: "rate-only sets every 200 cycles, hop 10 at a limit
       of 512" (256 blocks, 44 descriptors dropped at the share), which
       fails on release 1.0 (r17)
   * - DR-38
     - The table of requests that meet in the interface says that an
       update that raises the reach limit raises the share bound 256
       cycles later. Counted from the update sampled at edge u, that is
       cycle u + 256, and counted from the decision that first follows a
       fall (u + 4), it is u + 260. "Descriptors" gives u + 259, so a check
       in cycle u + 256, u + 257 or u + 258 for a hop behind a choke point
       cleared at edge u is expected at the whole limit by one reading and
       at half the limit by "Descriptors". The limit stage's text in the
       pipeline says "256 cycles after that", with the same doubt.
     - Minor
     - Fixed in the text: the table of requests that meet and the
       pipeline document now give decision u + 259 at the earliest.
     - ``+test=limit_share``: "choke point cleared for good in front of
       hop 10 at its half share" (dropped up to u + 258, accepted from u
       + 259)


Review of the set in place
==========================

A fourth review covered release 1.1 of the set rules, in which a set in
place with a rate above 0 keeps the bucket. Like the reviews before, it was
made by a reviewer who had no part in the change and was given only the
requirements, the changed "VOQ add-queue scheduler specification" and "VOQ
add-queue scheduler interface", "Pick pipeline and port schedule", and the
rows above. No RTL or testbench was read and nothing was simulated. The
cases were worked by hand from the stated rules, and the buckets, the reach
limit register and the share reach limit were also stepped cycle by cycle
by a short script. Several cases found nothing. Sets in place that raise or
lower the rate of a full, partly full or indebted bucket keep it, and after
the set's cycle the reach limit and the share reach limit follow only
refills and debits. Over the n cycles after such a set at most
n R / 2048 + 64,512 bytes cross (the cap of 18,432 plus the floor of
46,080), because the bucket leaves the set's cycle at or below the cap
whatever the old rate was. A set in place with rate 0 closes the point from
decision u + 4. It drops the 18,432 bytes of a full bucket and keeps a debt
of 9,000 bytes less the old rate's refill of its cycle (8,992 bytes at an
old rate of 16,384). A debit in the set's cycle is kept, limited or lost as
the table of requests that meet states, all three documents refill the
set's own cycle at the old rate, and the two ringlets keep their own meters
and share reach limits. In the case of DR-37 hop 10 stops at 256 blocks
with release 1.1 (2q + 1 <= 512) and at 128 with release 1.0, where each
set held it to half the limit from decision u + 4 to u + 259. A set held
through a core reset and taken at edge u loads zero, because no point is
valid, and the queues beyond it get the whole limit from decision u + 260.
Twelve open points resent one a cycle from edge u give it from decision
u + 271 in descending order of position and from u + 516 in ascending
order, as the rule of DR-36 gives. Writes of ``BLOCK_LIMIT`` act in the
decision's cycle and leave the rise count alone. A rate-only set no longer
ends an opening after a refill, as it did in release 1.0 when it fell into
one, and DR-31 and DR-35 stand as stated. Findings DR-39 to DR-42 come from
this review.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-39
     - Choke point 0 of ringlet 0 at position 5 was closed by a set in place
       with rate 0 and no frame has crossed it since, so its bucket is 0 and
       the share reach limit is 5. The fairness unit opens it again by a set
       of the same index and position with rate 16,384, sampled at edge u.
       The refill of that cycle is at the old rate of 0, so the bucket is
       still 0 at edge u + 1. ``REACH0`` rises only at edge u + 3, a waiting
       hop-10 frame is picked at edge u + 6 or u + 7 at the earliest, and
       the first decision at the whole limit for hop 10 is in cycle u + 260.
       With position 12 opened the same way at edge u + 1, hop 13 gets the
       whole limit from decision u + 516. The specification and the
       interface say that a set in place with a rate above 0 changes
       neither the reach limit nor the share reach limit, and they give
       decision u + 259 for an update that raises the reach limit (u + 515
       in the case of DR-36). A check of hop 10 in cycle u + 259 therefore
       expects the whole limit and gets half.
     - Minor
     - Fixed in the text. The specification ("Frames and queues") and the
       interface ("Descriptors" and "Choke updates") say that such a set
       moves the reach limit only through the refills at its new rate, so a
       point held empty at 0 opens with ``REACH0`` at edge u + 3 and raises
       the share bound from decision u + 260.
     - ``+test=rate``: "choke point reopened from zero by a set in place,
       hop 10 at its half share" (dropped at the share in cycle u + 259,
       accepted in u + 260, the waiting frame picked at u + 6 or u + 7)
   * - DR-40
     - Choke point 0 of ringlet 0 at position 5 has rate 32,768 (16 bytes a
       cycle) and is repaying a debt. Its bucket is -4 bytes when a set in
       place with rate 2,048 is sampled at edge u. The refill of that cycle
       is at the old rate, so the bucket is 12 bytes at edge u + 1, and
       ``REACH0`` rises from 5 to 255 at edge u + 2 and starts the count of
       the share reach limit. At the new rate the bucket would still be
       -3 bytes. The specification says that such a set leaves an empty
       point empty, and the interface's row for a set in place in the cycle
       of a refill says that the reach limit and the share reach limit do
       not change. In the mirror case, a bucket of 100 bytes and a
       1,500-byte frame start of hop 10 debited in the set's cycle,
       ``REACH0`` falls to 5 at edge u + 2 and decisions from u + 4 hold
       hop 10 to half the limit, while both documents say that an open point
       stays open. Only the row for a debit in the set's cycle gives this
       outcome.
     - Minor
     - Fixed in the text. Both documents now say that the bucket ends the
       set's cycle as it would without the set, so that cycle's refill and
       debit can still open or close the point, and the table's row names
       the refill and the debit of the set's cycle.
     - ``+test=rate``: "set in place on a choke point in debt that its old
       rate opens" and "sets in place around a frame start that closes the
       choke point" (``REACH0`` and the bucket exactly as the model gives
       them)
   * - DR-41
     - ``BLOCK_LIMIT0`` is 512, ringlet 0 is enabled and ``r0_egr_ready``
       stays high. Choke point 0 at position 5 has a full bucket, and sets
       in place every 200 cycles change only its rate, which stays above 16
       bytes a cycle. One-block 64-byte frames for hop 10 arrive at one
       every fourth cycle (16 bytes a cycle). The point stays open, hop 10
       is picked as fast as it is fed and never holds more than a few
       blocks, and no descriptor is dropped. The specification says that in
       this case hop 10 stops at 256 blocks, and at 128 in release 1.0. Both
       figures need a ringlet that does not pick, as in DR-37 with the
       enable bit cleared, where H equals q and 2q + 1 <= 512 stops hop 10
       at 256.
     - Minor
     - Fixed in the text. The specification gives the figures of 256 and
       128 blocks with the enable bit cleared.
     - ``+test=rate``: "rate-only sets every 200 cycles, hop 10 at a limit
       of 512" (256 blocks)
   * - DR-42
     - A valid choke point at position 5 with a full bucket of 18,432 bytes
       is set in place with rate 16,384. The Fix of DR-20 says that a set in
       place drops any credit, which empties the bucket and closes position
       5 for a cycle. DR-37 still says that it is not fixed, because a set
       that only changes the rate limits the bucket to zero. From release
       1.1 the specification keeps the 18,432 bytes and ``REACH0`` stays at
       255, so a test written from these rows expects the opposite of the
       specification.
     - Minor
     - Fixed in the text. The Fix of DR-20 now limits the dropped credit to
       sets with rate 0 from release 1.1, and DR-37 is marked fixed in
       release 1.1.
     - ``+test=rate``: "set in place lowering the rate of a full choke
       point" (the bucket reads the cap after the set)


Review of the spare cells
=========================

A fifth review covered "Spare cells" in the specification against the RTL
and the placed and final layouts and netlist of a development build at
commit a7ec5d2. The release build has other clusters, whose figures "Spare
cells" gives. Two
fixes were worked through the clusters: release 1.1's rate-set change
(DR-37) as a metal-only fix on release 1.0's meters, and the hold of the
rise count that "Mix" sketches for DR-35. Cells, slews and delays were taken
from the kit's slow Liberty (ss, 1.60 V, 100 C) at the specification's load
of 40 fF for 200 um of met2 and a pin. Nothing was routed or timed, so every
delay below is an estimate. Several cases found nothing. Each spare gate has
its inputs on its cluster's tie cell and its output open, no tie rail
carries more than 32 pins, and each spare register has its data input tied
low and its reset tied high, so it moves only on its clock and scan. The
982 spares are 2.47% of the 39,782 synthesized cells. On the placed layout
every logic cell is within 196.1 um of the farthest cell of a full cluster.
For DR-37, four ``nor4_2`` lie within 200 um of the update registers of each
meter, and the clusters that the two meters use do not overlap. The path
from ``update_rate`` through the OR tree, two ``buf_4`` across the meter and
a cut gate to the bucket registers arrives near 8.9 ns against about 15.3 ns
required. For DR-35, ringlet 0 has 11 ``mux2_2`` and 3 ``sdfrtp_1`` within
200 um of its ``rise_count`` registers, enough for eight holds and the
register. Ringlet 1 has 6 ``mux2_2`` in two clusters (``csr_c14`` and
``sched1_c13``), one ``sdfrtp_1`` in reach of all eight registers, and two
``a21oi_2`` and ``o21ai_2`` pairs for the other two holds, with no pair to
spare. No cluster serves both fixes. Findings DR-43 to DR-46 come from this
review.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-43
     - On the final layout, 15 logic cells are more than 200 um from the
       farthest cell of every full cluster. The worst is ``rebuffer19``
       (``inv_6`` at 2,201, 23 um), which is 308.5 um from cluster c39.
       Others are ``rebuffer14207`` at 265.4 um, ``rebuffer25`` at 248.1 um
       and the clock buffer ``clkbuf_7_11__f_clk`` at 218.3 um. Every one of
       them was added after placement, by clock tree and repair. "Clusters"
       requires every register and gate to be in reach, and its second pass
       covers only the buffers added by the repair after insertion. The
       floorplan check runs only on the placed layout.
     - Minor
     - The specification should say at which stage reach is held. Either
       it extends the reach check to the final layout and covers what the
       later repair adds, or it states that cells added after placement
       are excluded and gives the worst distance. The specification now
       states that reach is held on the placed block and that later buffers
       may stand out of reach. Covering them would take an estimated five more
       clusters and break the 2.5% share, so the gap stays.
     - The floorplan check on the placed block. The gap on the routed block
       is given in "Integration notes", section "Spare cells", and measured
       in the release's run record
   * - DR-44
     - On both layouts, 18 clusters have a cell within 20 um of a soft
       blockage or a macro, but the Totals table gives 10. Eight lie inside
       a blockage (``block_c47``, ``csr_c50``, ``llm_c28``, ``llm_c35``,
       ``llm_c38``, ``llm_c52``, ``llm_c54``, ``sched1_c56``). Five stand in
       the two channel crossings that the blockages leave open, at x 898 to
       974 um and y 981 to 1,059 um (``sched1_c41``, ``sched1_c45`` and
       ``sched1_c46``), and at x 1,454 to 1,530 um and y 463 to 564 um
       (``llm_c44`` and ``llm_c51``). Four more (``intake_c32``,
       ``llm_c23``, ``llm_c29`` and ``sched1_c37``) stand 6 to 17 um outside
       a channel's mouth. Inside the channels, ``llm_c38`` ends 90 um from
       the crossing at x = 1,454 um, and ``csr_c50`` ends 99.4 um from the
       north end of its channel, both under the 100 um of "Clusters".
     - Minor
     - The crossings should be blocked like the channels, and the exception
       should count clusters by one rule (every cell within 20 um of a
       blockage or macro) and hold the 100 um to the crossings as well as
       the ends. The Totals table should be recounted after this change.
     - Open. The specification now states the rule as the flow applies it, to
       cluster centres, with the crossings unblocked and the cells' span (13
       um at the median, 31 um at most). The floorplan check does not measure
       cluster distances to blockages, macros or channel ends.
   * - DR-45
     - The OR tree of the 16 rate bits uses ``nor4_2``. At the slow corner
       its output rises in 1.59 ns at 40 fF and reaches the 0.75 ns limit
       at about 15 fF, or about 60 um of met2 with one pin. In meter 0 the
       four ``nor4_2`` within reach are in clusters c75 (two), c77 and c88,
       and c88 to c77 is 117 um. A ``nor4_2`` driving that net sees about
       24 fF and rises in 1.06 ns. In meter 1 the four are in c78, c63, c64
       and c69, at least 97 um apart (about 21 fF, 0.94 ns). The
       specification says that every gate in the mix is a 2-drive kind that
       meets the limit at 40 fF. This is also false for ``a21oi_2``
       (0.79 ns) and ``o21ai_2`` (0.77 ns), which reach about 37 fF. "Mix"
       counts 12 cells for the two OR trees, but "Fixes on these clusters"
       gives seven for each tree.
     - Minor
     - Each ``nor4_2`` should drive only a gate in its own cluster, with the
       cluster's ``buf_4`` or ``nand2_2`` on the long net. That takes up to
       four more cells in each meter. The specification should give the
       reach of ``nor4_2`` and of the inverting 2-drive kinds in um, and
       one count for the OR trees.
     - Fixed in the specification ("Spare cells"), which gives both
       reaches and about 7 cells a tree. No run checks it
   * - DR-46
     - The worst bucket endpoint of the meters is
       ``u_meter0.g_point[12].stored_bucket[18]``, with 0.994 ns of setup
       slack at the slow corner in the development build. Its path runs
       through the carry chain and the sign of the bucket into the select
       that the set term drives. A DR-37 cut on that select with an
       ``a21o_2`` 200 um away adds 0.63 ns for the ``a21o_2`` at 40 fF, and
       also slows the cut net's driver, which now drives about 35 fF more.
       That costs 0.20 ns for a ``nand2_2`` and 0.41 ns for a ``nand2_1``,
       so the cut adds 0.83 to 1.04 ns (estimate). "Fixes on these clusters"
       checks the fix by count and position only, and it gives no delay
       budget for cuts on the bucket paths.
     - Minor
     - The specification should budget a cut gate and its detour against
       the slack of the bucket endpoints. For cuts on those paths it should
       take spares within about 100 um of the cut net, or a ``buf_4`` that
       drives the detour from the driver.
     - Open. The specification now takes spares within about 100 um for
       cuts on the bucket paths. The fix's own sign-off run would time it.


Review of the share reach limit of release 2.1
==============================================

Release 2.1 changes the rise of the share reach limit to narrow DR-35, as a
metal-only ECO on release 2.0's spare cells. Its form changed twice, and
each form was reviewed by a reviewer who had no part in the fix, given the
requirements, DR-35, the patch of the RTL and the changed text of "VOQ
add-queue scheduler specification". The first form armed the rise on a pick
of a frame start beyond the share reach limit s (DR-47 to DR-50), the second
on an accept beyond s (DR-51 to DR-54), and the release form raises s after
512 consecutive cycles with m above it, on a ninth bit of the count (DR-55 to
DR-57). Each reviewer worked DR-35's case and the limits of the form by hand
and stepped the rule cycle by cycle with a script of their own. The third
also ran the patched rule block, copied alone into a one-ringlet harness, in
the simulator on four traces of 2,400 cycles. No reviewer ran the block's
testbench, synthesis or equivalence check.

Under the release form several cases found nothing. In DR-35's case the
opening closes at r + 379 (r + 383 by DR-35's own estimate) with the count
at 379 or 383 of 512, so s stays at 5, hops 6 to 19 stay at 252 blocks
against 504 in release 2.0, and hop 2 then gets four back-to-back
9,216-byte frames. DR-47's case is bounded: the first decision at the whole
limit is u + 515 to u + 518. A point cleared for good gives it from u + 515
or u + 516 by phase, and a set in place from rate 0 from u + 516 or u + 517.
DR-51's accept no longer raises s, refill openings of 17 and 89 cycles
(DR-31) never reach the 256th cycle, falls of m and core resets act as the
bullets of "Choke update to pick" state, the ringlets keep their own count,
ninth bit and s, and ``BLOCK_LIMIT`` writes and sets in place with a rate
above 0 leave the count alone.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-47
     - Pick-armed form: a point cleared while nothing is queued behind it,
       with reachable queues keeping H above L / 2 - c, arms nothing, so s
       stays and hop 10 is dropped at the share without end (stepped:
       0 of 24,747 accepted over 99,000 cycles).
     - Major
     - Fixed by the release form: s rises after 512 cycles whatever is
       picked or accepted, from decision u + 515.
     - ``+test=limit_share``, the DR-38 phase and the hold case of a point
       cleared for good
   * - DR-48
     - Pick-armed form: only the new paragraph stated the rule, and the
       interface, the pipeline document and two bench phases (DR-38,
       DR-39) kept release 2.0's cycles.
     - Minor
     - Fixed in the texts for the release form: "Descriptors" and two rows
       of "Requests that meet" in the interface, "Limit stage" and
       "Latencies" in the pipeline document, and the specification give
       u + 515 and u + 516 beside release 2.0's figures.
     - DR-38 and DR-39 phases on the patched copy
   * - DR-49
     - The texts give three delays from a debit to the reach limit: about
       12 cycles in "Frames and queues", six in "Choke update to pick" and
       nine in DR-35. ``voq_meter`` registers the reach limit two edges
       after the debit register, five after the candidate edge.
     - Minor
     - Fixed in the texts: "Choke updates" in the interface and "Choke
       update to pick" in the specification give one chain (debit
       registered with the egress command at edge 3 of the pick, bucket at
       edge 4, reach limit register at edge 5), and "Frames and queues"
       and DR-35 count from it.
     - Text only. The chain was read from ``voq_sched`` and ``voq_meter``;
       no bench phase measures it.
   * - DR-50
     - An opening that a stall holds (egress ready low or the enable bit
       cleared) before the first pick behind the point, or after a first
       debit that leaves credit, raises s like a lasting one.
     - Minor
     - Open, now at 512 cycles. Holding the count while the ringlet cannot
       pick would close it, but no such signal lies within reach of the
       spares.
     - Not covered
   * - DR-51
     - Accept-armed form: with hops 6 to 19 at 72 blocks, an accept of hop
       8 arms the rise in DR-35's opening, s rises at r + 256, and hop 2
       gets one 9,216-byte frame for about 1.7 ms.
     - Moderate
     - Fixed by the release form, which arms nothing.
     - ``+test=limit_share``, DR-35's case with hops 6 to 19 at 144 blocks
       and one frame of an empty hop 20 accepted behind the point
   * - DR-52
     - Refill openings that runs hold for 512 cycles or more still raise
       s: two reachable queues with 64-byte runs at the reset quantum
       (564 cycles, 23 decisions at S = L), or one run at a quantum of
       about 16,400 bytes.
     - Moderate
     - Open, stated in the specification and the interface. A rule that
       tells a lasting opening from a refill needs the clears and moves of
       the fairness unit or the picks' hops at the limit stage ("Spare
       cells").
     - Not covered
   * - DR-53
     - Accept-armed form: the interface, the pipeline document and the
       bench kept release 2.0's cycles, "within its first 256 cycles" was
       one cycle off, and the reference model had no armed bit.
     - Minor
     - Fixed for the release form as DR-48 and DR-57.
     - As DR-48
   * - DR-54
     - Accept-armed form: the armed bit survives a rise to an intermediate
       value, so a second low-rate point's refill opening needs only 256
       more cycles.
     - Minor
     - Replaced by DR-55: the ninth bit clears at each rise.
     - As DR-55
   * - DR-55
     - The rise takes the lowest m of the last 256 cycles only. With
       position 5 cleared and a low-rate point at 12 whose refill opening
       covers those 256 cycles (257 cycles at the least), s goes from 5 to
       255 at u + 514, and 43 decisions give hops 13 and above the whole
       limit. Release 2.0 gives the same 43.
     - Minor
     - Open, stated in "Choke update to pick". Restarting the lowest value
       only at the first pass of the count through 0 needs a gate on the
       restart select, whose nets have drive 1 about 155 um from ringlet
       1's cluster.
     - Not covered
   * - DR-56
     - The new text put the second step of DR-36 at u + 1,027, where the
       release form rises in one step from u + 515.
     - Minor
     - Fixed in the specification and the interface.
     - ``+test=limit_share``, hold case of two points cleared a cycle
       apart
   * - DR-57
     - The ECO's patch held only the RTL, so the reference model and the
       DR-38 and DR-39 phases kept release 2.0's rise.
     - Minor
     - Fixed: the patch carries the bench and model of release 2.1.
     - The bench on the patched copy

