r13: the revision after freeze, through reviews, bench and layout
=================================================================

The RTL frozen at 546ad76 was revised for two faults: the block limit that
one queue behind a closed choke point could take whole (DR-17), and the DRR
credit that a run lost when a full egress FIFO cut it. The revision landed
as f0ceccb. This record gives the figures that decided each step. Layout
figures are those of the flow's own stage reports at the slow corner, with
``THREADS=4``, before sign-off.

Cause of the credit loss
------------------------

Room in the egress FIFO was a term of the continue decision at a frame
boundary. A full FIFO there ended the run with credit left, and the
uncredited candidate waiting in the arbiter register took the next slot,
charged at the -9,216 floor of the old round. With the transmitter's ready
high 60% of the time, a queue of 64-byte frames sent 22,976 bytes per round
against 92,160 for a queue of 9,216-byte frames. A full FIFO now pauses the
run at the boundary as inside a frame, and the run keeps the boundary's
first decision. Both queues then get 9,216 bytes per round, with ready high
or toggling, and the bench checks every round of every queue exactly on both
ringlets (``workload``, ``lone``).

Share of the block limit
------------------------

Each queue's held count moved into its ``u_occ`` word, and a limit stage
after the descriptor FIFO decides both limits. Three reviews by reviewers
with no part in the change shaped the rule (DR-23 to DR-38):

.. list-table::
   :header-rows: 1

   * - Step
     - Rule for a queue beyond the reach limit
     - Result in the review's case
   * - First revision
     - H + q + c > L drops
     - DR-17 closed (hop 10 at 256, all 650 hop-2 frames sent), but hops 10
       to 13 in turn take 480 of 512 blocks (DR-25)
   * - Reach-dependent share
     - H + q + c > L / 2 drops, with the reach limit of cycle D - 2
     - hops 10 to 13 take 240, hops 6 to 19 together 239; a choke point of
       rate 1,024 opens for about 12 cycles per refill and lets them reach
       396 to 504 (DR-31)
   * - Share reach limit
     - as above, with a reach limit that rises only after 256 cycles
     - the rate-1,024 case holds at most 256 blocks beyond the point; runs
       of another queue longer than 256 cycles (DR-35) and rate-only sets
       (DR-37) stay open

Bench, model and mutants
------------------------

.. code-block:: text

    PASS bench: 12 of 12 runs
    PASS  bench        16 of 16 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  mutants      2 of 2 items passed, 635 s
        note: survivor 13 (all): rtl/voq_sync.sv:14: u_csr.u_core.u_request_sync.q is never reset
        note: survivor 95 (control): rtl/voq_llm.sv:373: u_llm.second_valid[0] stuck at 1 in ...
    figures: bench_op_interval_x100=200 bench_repick_cycles=6 bench_choke_to_pick_cycles=9

The mutant that releases the register reset one edge early, a survivor at
r09, now fails ``reg_reset``, which takes a request at the first edge that
the interface names and holds one in the edge before. ``make
mutant-proofs`` proves survivor 13 equal to the RTL at the register core's
ports (PDR, with ``core_ready`` low in the core reset, proven on the
intake). Survivor 95 stayed undecided after 800 s of PDR on two copies of
the scheduler, and stays listed. The ownership model checks the share in
6.6 million states (about 205 s) and catches three new planted faults.

Synthesis and layout
--------------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Setup, final stage
     - Hold, final stage
     - Cell area
   * - frozen (546ad76, r09)
     - 38,757
     - 6,818
     - +0.802 ns
     - +0.115 ns
     - 515,985 um2
   * - first revision
     - 39,138
     - 7,148
     - +0.767 ns
     - +0.085 ns
     - 540,042 um2
   * - reach-dependent share
     - 39,081
     - 7,166
     - +0.746 ns
     - +0.107 ns
     - 536,714 um2
   * - share reach limit (f0ceccb)
     - 40,158
     - 7,198
     - +0.884 ns
     - +0.091 ns
     - 545,987 um2

The intake now takes 9 or 10 cycles from a descriptor's transfer to its
enqueue commit, 3 more than before, which no target bounds. The last step
added 32 registers but 1,077 cells, which synthesis spends on timing where
its estimate keeps 0.02 ns; this was not looked into further. The outline
stayed as frozen, so the L's starting utilization rose above the 45% at
which the outline was fixed (see the sign-off record).
