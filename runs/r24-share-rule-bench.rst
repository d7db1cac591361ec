r24: bench of the share rule of release 2.1
===========================================

The bench and reference model of release 2.1 live in the ECO's patch
(``eco/share_limit.patch``), beside the RTL change. ``make eco-bench``
applies it to a copy of release 2.0's sources and runs the 12 runs of
``design.json`` there. The bench was written from the rule as "Choke
update to pick" in the specification states it, and from DR-35's case in
the design review, by an engineer who did not write the RTL. It went
through the forms of the rule that r25 lists, and its final version
follows the release form: the share reach limit rises in the 512th cycle
in a row, to the lowest reach limit since the 8-bit count last passed 0.
The runs here were made on the patched copy at commit cc34dc0 and, for the
failures, on release 2.0's RTL with the same bench.

Phases
------

The model's ``voq_share_reach`` keeps the 8-bit count and a ninth bit.
Every new phase is in ``+test=limit_share``, except DR-39 in ``+test=rate``.
Offsets count from the edge u that samples the choke update, or from the
cycle r in which a refill opens the point.

================================================  ====================================================
Phase                                             Outcome on release 2.1
================================================  ====================================================
DR-35, the review's case                          stream of hops 6 to 19 checked from r + 236 to
                                                  r + 366: 0 of 14 accepted, 14 dropped at the share;
                                                  hop 2 then takes 4 of 7 back-to-back 9,216-byte
                                                  frames
DR-35 with hops 6 to 19 at 144 blocks and one     2 of 14 accepted at half the limit, 12 dropped at
frame of an empty hop 20 accepted at r + 200      the share; the share reach limit stays at 5
DR-38, point cleared with the ringlet stopped     u + 514 dropped at the share, u + 515 accepted
DR-39, point reopened from zero                   u + 515 dropped, u + 516 accepted
Fall to 12 in the first 256 cycles, then back     rise to 255: u + 513 dropped, u + 515 accepted
Fall to 12 in the last 256 cycles, then back      rise to 12 at u + 514, to 255 at u + 1,026
Fall to 12 for good, hop 8 accepted               u + 513 dropped, u + 515 accepted; hop 13 dropped
Accepts at or below s, ``BLOCK_LIMIT`` writes     rise still in the 512th cycle
Set in place with rate 0, reopened at u2          whole limit from u2 + 516
Fall to 3, below s, cleared at u3                 whole limit from u3 + 516
DR-36, points at 5 and 12 cleared a cycle apart   one step: hop 13 dropped at u + 514, accepted at
                                                  u + 516
Both ringlets, ringlet 1 with a fall to 12        each ringlet rises on its own count
Core reset at u + 300                             a new hold rises in its 512th cycle
================================================  ====================================================

The 12 runs took 38.2 s one after the other on the shared machine, under
sign-off's 40 s but close to it when the machine is loaded.

Results
-------

=====================  ============================  ==================================
Run                    Release 2.1 (patched copy)     Release 2.0 with the same bench
=====================  ============================  ==================================
12 runs                12 pass                        10 pass
``limit_share``        pass, 92,170 cycles            fails in DR-35
``rate``               pass, 42,178 cycles            fails in DR-39
=====================  ============================  ==================================

The first failing lines on release 2.0 are ``limit_share [33738] ERROR
register 00000008 reads 000001d4, 000000d8 expected`` (HELD0 is 468 blocks
for 216, and 7 of the 14 stream frames are accepted) and ``rate [32201]
ERROR register 00000008 reads 00000026, 00000025 expected`` (the probe at
u + 515 is accepted). The later phases of those runs were not judged on
release 2.0, since its model no longer follows the design after the first
error.

The sign-off command's function checks on the patched copy (``--only
bench,coverage,mutants``) passed: every run, coverage with two branches
left outside ``voq_intake``, 29 of 30 mutants and 19 of 20 in control
logic, the same survivors as release 2.0 (``voq_sync.sv:14``,
``voq_llm.sv:373``). No drawn mutant fell in the new logic, so four faults
were tried by hand on copies of the RTL:

============================================  ===============================  =============
Fault                                         ``limit_share``                  ``rate``
============================================  ===============================  =============
Ninth bit stuck at 1 (rise after 256 cycles)  fails in DR-35                   fails in DR-39
Ninth bit stuck at 0 (no rise)                fails in DR-38                   fails in DR-37
Ninth bit kept when m falls to s              fails in the rate-0 hold case    passes
Rise at every 256th cycle                     fails in DR-35                   fails in DR-39
============================================  ===============================  =============

The first of them is planted by the ECO's sign-off configuration as a
``[[fault]]`` (``tests/cases/ninth_bit_stuck.patch``), which the bench must
catch in every sign-off run.

Not covered: openings held for 512 cycles or more by runs or by a stall
(DR-52, DR-50), and the window of DR-55. Only the first failing phase is
known for each hand-made fault.
