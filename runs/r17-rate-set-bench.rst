r17: bench of the rate-set rule on releases 1.0 and 1.1
========================================================

Release 1.1 keeps the bucket at a set in place with a rate above 0 (DR-37),
and the patch in ``eco/rate_set.patch`` adds its phases to ``+test=rate``,
after the run's own checks. The bench may have twelve runs at most, so a
run of their own was not possible: a first version with a thirteenth run,
``+test=rate_set``, failed sign-off's ``design`` check with "13 runs (at
most 12)". The phases were written from the specification and the interface
by an author other than the RTL's.

The patched bench was built in Verilator as ``make bench`` builds it, once
with the patched RTL and once with release 1.0's RTL, and ``+test=rate`` was
run on both. Release 1.0 passes every phase of the run that it passed
before, and then fails where the new rule differs:

.. code-block:: text

    [26005] rate: set in place lowering the rate of a full choke point
    [26690] ERROR choke point 0 bucket reads 12288 after a set in place with rate 2048, the full bucket 37748736 must stay
    [27674] ERROR choke point 0 passed 9216 bytes after a set in place lowered its rate on a full bucket, 27648 expected
    [28620] ERROR choke point 1 bucket reads -18200576 after two rate-only sets, a debit and a set with rate 0, -13248512 expected
    [28653] rate: rate-only sets every 200 cycles, hop 10 at a limit of 512
    [29378] ERROR choke point 0 bucket reads 114688 after a rate-only set, the cap 37748736 expected
    [29716] rate: hop 10 holds 144 blocks after 144 frames
    [29749] ERROR register 00000008 reads 00000080, 00000090 expected
    BENCH FAIL: choke point 0 bucket reads 12288 after a set in place with rate 2048, ... (12 errors)

The two phases that the rule exists for both fail on release 1.0: a lower
rate on a full bucket lets 9,216 bytes cross instead of 27,648, and with
rate-only sets every 200 cycles ``HELD0`` stops at 128 (0x80) where release
1.1 gives 144 at that point and 256 in the end. The set with rate 0 on a
debt (DR-20) passes on both. The run stops at its limit of twelve errors
before the phases of the review of release 1.1 (DR-39 and DR-40). Built
alone on release 1.0, the DR-39 phase passed, as expected, since release 1.0
also leaves a bucket at zero as it is, and the DR-40 phases failed on the
credit that release 1.0 drops.

On release 1.1 every run passes:

.. list-table::
   :header-rows: 1

   * - Phase of ``+test=rate``
     - Figure checked exactly against the model
   * - Set with rate 0 on a debt
     - the bucket keeps the debt less the old rate's refill of its cycle,
       and stays there 100 cycles later
   * - Lower rate on a full bucket (65,535 to 2,048)
     - the bucket reads the cap after the set, and 27,648 bytes (three
       9,216-byte frames) cross in the 1,000 cycles after it, within
       n R / 2048 + 64,512
   * - Rate-only sets in consecutive cycles
     - the bucket, frozen by a later set with rate 0, reads -13,248,512
       units
   * - Rate-only sets every 200 cycles, limit 512 (DR-37)
     - hop 10 holds 256 blocks, 256 accepted and 44 dropped at the share,
       ``REACH0`` reads 255, and all 256 frames then leave
   * - Point reopened from zero by a set in place (DR-39)
     - the check in cycle u + 259 drops at the share, the one in u + 260
       is accepted, and the waiting frame reaches the pins at the earliest
       edge
   * - Set in place meeting an opening refill, and around a closing debit
       (DR-40)
     - ``REACH0`` and the bucket as without the set, in four placements of
       the set around the frame start

The twelve runs took 39.7 s together on a loaded machine, ``+test=rate``
3.1 s of it. Not covered: a set in place with a rate above 0 in exactly the
cycle of a debit (the bench sees a frame start only at the pins, so the set
is swept over four cycles around it), a bucket at the floor, ringlet 1, and
the cycle at which ``REACH0`` rises, which a register read cannot resolve.
