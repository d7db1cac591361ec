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
     - ``+test=limit``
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
     - A debit reaches the reach limit about six cycles after it is
       registered, so up to five frames can cross a choke point whose bucket
       has just emptied.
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
     - Open. A share per queue needs a block count per queue at the
       intake's limit check, and no table keeps one there.
     - ``+test=limit_share``, outside the sign-off runs, which fails with
       the number of hop-2 descriptors dropped while the weakness stands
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
       loads zero.
     - ``+test=rate`` (a full bucket set in place with rate 0, and a debt
       of 9,000 bytes kept by a set in place), ``+test=choke``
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
