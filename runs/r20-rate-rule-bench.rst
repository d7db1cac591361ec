r20: bench of the set rule at a deep debt and on both ringlets
==============================================================

The set rule of release 1.1, now in the RTL (``a1dd95d``), keeps the bucket
at a set in place with a rate above 0 and keeps only a debt with rate 0.
r17 left a bucket at the floor and ringlet 1 unchecked. This run adds two
phases to ``+test=rate``, after the phases of r17, since the bench may have
twelve runs at most. Only ``tb/voq_tb.sv`` changed (commit ``6c44d22``):
``bucket_near`` takes a ringlet (0 by default), and two tasks were added.
The reference model needed nothing.

Commands
--------

.. code-block:: text

    make bench BUILD=/var/cache/voq/bench20 THREADS=4
    /var/cache/voq/bench20/bench/obj/Vvoq_tb +test=rate +period_ns=12.86
    signoff run signoff/voq.toml --only design,bench -j 4 --out /var/cache/voq/bench20/signoff

For release 1.0 the RTL was copied to ``/var/cache/voq/bench20/rtl10``
with ``rtl/voq_meter.sv`` taken from ``git show a1dd95d~1:rtl/voq_meter.sv``,
and the bench was built with the Makefile's Verilator command and that file
list into ``/var/cache/voq/bench20/rel10/bench/obj`` (the command is in
``rel10/build.cmd``). The copy was not committed.

The floor is out of reach
-------------------------

The first case asked for sets in place on a bucket at the floor (-46,080
bytes). The pins cannot put a bucket there. A debit comes only from a frame
start of a hop behind the point, which the reach limit allows only while
the bucket is above zero, so the only frames that cross an empty point are
those picked within the debit lag. A ringlet picks one block every second
cycle and starts the next frame only after the last block of the one
before. Here three frame starts fell within the lag (the one that emptied
the bucket and the next two), so at most two 256-byte frames and one
9,216-byte frame cross: about 9,728 bytes below zero, a fifth of the
floor's depth. The bucket must rise
above zero before it can be debited again, and a set at a new position
loads zero, so no sequence of updates adds the debts up. The bench may not
reach inside ``dut`` (the ``design`` check rejects it), so it cannot load
the floor either. The phase therefore takes the bucket as deep as the pins
allow.

New phases
----------

.. list-table::
   :header-rows: 1

   * - Phase of ``+test=rate``
     - Figure checked exactly
   * - Sets in place on a choke point in the deepest debt that the pins
       reach (``deepest_debt_sets``)
     - Choke point 4 at position 5, rate 0, with frames of 256, 256, 9,216
       and 256 bytes for hop 10 behind it. A set in place with 16 units a
       cycle opens it from zero, and the first three cross (the bench
       requires exactly three). The bucket is then -19,920,960 units
       (-9,726.6 bytes). A set in place with rate 0 keeps it with its own
       cycle's refill at the old rate: -19,920,720 units, read back
       exactly 100 cycles later. A set in place with rate 65,535 at edge u
       keeps it again: refill 304 at the new rate takes it above zero, and
       the waiting frame reaches the egress pins at edge u + 313, the
       earliest edge after the reach limit rises, checked for equality
   * - Sets in place on ringlet 1 at the edges of ringlet 0's sets
       (``paired_ringlet_sets``)
     - Choke point 3 at position 5 on both ringlets, each with a full
       bucket and five 9,216-byte frames for hop 10 with picks stopped.
       Every set of the phase is sent on both ringlets together, and the
       bench checks that both are sampled at the same edge u. Round 1:
       rate 0 on ringlet 0 and 2,048 on ringlet 1. The buckets read 0 and
       37,748,736 exactly, ``REACH0`` 5 and ``REACH1`` 255, and in the
       1,000 cycles after u 0 bytes cross on ringlet 0 and 27,648 (three
       frames) on ringlet 1. After the window both buckets read as the
       model holds them over the read, within 0. Sets in place with rate
       65,535, again at one edge, refill both to the cap. Round 2 swaps:
       27,648 bytes on ringlet 0 and 0 on ringlet 1

The new phases add 5,449 cycles to the run (41,664 cycles, 2.6 s).

Results on the current RTL
--------------------------

``make bench``: 12 of 12 runs pass, 30.5 s for the twelve runs together.
Sign-off, 56 s:

.. code-block:: text

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 55 s
    figures: bench_op_interval_x100=200 bench_repick_cycles=6 bench_choke_to_pick_cycles=9
    SIGNOFF PARTIAL voq (not signed off): 2 passed; not run: lock, coverage, mutants, gatesim, ...

``rtl_simulation_s`` is 29.2 s, under the 40 s that design.json states.

Results on release 1.0's meter
------------------------------

The ``+test=rate`` run fails as in r17. It stops at its limit of twelve
errors in the DR-37 phase and never reaches the new phases:

.. code-block:: text

    [26690] ERROR choke point 0 bucket reads 12288 after a set in place with rate 2048, the full bucket 37748736 must stay
    [27674] ERROR choke point 0 passed 9216 bytes after a set in place lowered its rate on a full bucket, 27648 expected
    [28620] ERROR choke point 1 bucket reads -18200576 after two rate-only sets, a debit and a set with rate 0, -13248512 expected
    [29378] ERROR choke point 0 bucket reads 114688 after a rate-only set, the cap 37748736 expected
    BENCH FAIL: choke point 0 bucket reads 12288 after a set in place with rate 2048, ... (12 errors)

To see every phase, a copy of the bench with ``+only=N`` put around each
phase of ``rate_set_phases`` was built against the same RTL copy
(``/var/cache/voq/bench20/rel10/diag``, not committed). Each run does the
run's own checks first and then that phase alone:

.. list-table::
   :header-rows: 1

   * - Phase
     - Release 1.0, first mismatch printed
   * - Set with rate 0 in place on a debt
     - passes
   * - Lower rate on a full bucket
     - fails, 4 errors: bucket reads 12288, the full bucket 37748736 must
       stay; 9216 bytes passed, 27648 expected; ``REACH0`` reads 5, 255
       expected
   * - Rate-only sets in consecutive cycles
     - fails: bucket reads -18199552, -13247488 expected
   * - Rate-only sets every 200 cycles (DR-37)
     - fails, 12 errors: bucket reads 114688, the cap expected; ``HELD0``
       reads 0x80, 0x90 expected; then blocks handed out while held, as the
       model's drops and the design's part ways
   * - Point reopened from zero (DR-39)
     - passes
   * - Set in place on a debt that its old rate opens (DR-40)
     - fails: bucket reads 2240, the model holds 26368 to 27328
   * - Sets around a closing frame start (DR-40)
     - fails, 2 errors: bucket reads -3069952, the model holds -2873792 to
       -2872832
   * - Deepest debt (new)
     - passes, as expected: both rules keep a debt. The figures moved with
       the run's timing (frozen at -19,920,704 units, frame at u + 312, as
       the model gives for that alignment)
   * - Ringlet 1 at ringlet 0's edges (new)
     - fails, 9 errors: ``ringlet 1 choke point 3 bucket reads 88064 after
       a set in place with rate 2048, 37748736 expected``; ringlet 1
       passed 9216 bytes, 27648 expected; ``REACH1`` reads 5, 255
       expected; in round 2 ``ringlet 0 choke point 3 bucket reads 18432
       after a set in place with rate 2048, 37748736 expected``, ringlet 0
       passed 9216 bytes, 27648 expected, and ``REACH0`` reads 5

Release 1.0 thus fails the ringlet 1 phase on both ringlets, each in the
round where it takes the set with a rate. The deepest-debt phase cannot
tell the releases apart, since they differ only on a credit.

Not covered
-----------

* A bucket at the floor, and the floor's clamp as a whole (the ``low``
  branch of the bucket's next value), which no input reaches. A mutant of
  that clamp cannot be caught by any bench that uses only the ports, so it
  can only be proved unreachable or left to the bars.
* A set in place with a rate above 0 in exactly the cycle of a debit (as in
  r17, the bench sees a frame start only at the pins). On ringlet 1 only
  choke point 3 at position 5 was used, with the same index and position as
  ringlet 0's sets. A set on ringlet 1 on a debt, or at an edge next to
  ringlet 0's, was not checked.
* The edge at which ``REACH1`` rises. As for ``REACH0``, a register read
  cannot resolve it, so the phases check the bytes and the egress edge.
