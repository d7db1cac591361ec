r09: full sign-off of the frozen RTL, recorded
==============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit
d8ba5a2 (RTL frozen at 546ad76, outline fixed at 925b24f). The flow's
stages took 4 minutes from synthesis to the hand-off views, the sign-off run
44 minutes (DRC the longest check), and the figures went to
``runs/signoff.csv``.
An earlier start of the same run, on 925b24f, stopped at once with
``SIGNOFF ERROR``, because open items stood in both ``tb/pending`` and
``signoff/pending``; d8ba5a2 keeps one list.

Sign-off
--------

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 445 s
    PASS  slack        45 of 45 items passed, 456 s
    PASS  routing      5 of 5 items passed, 732 s
    PASS  gatesim      24 of 24 items passed, 784 s
    PASS  power        4 of 4 items passed, 842 s
    PASS  ir           2 of 2 items passed, 984 s
    PASS  mutants      2 of 2 items passed, 1230 s
    PASS  lvs          11 of 11 items passed, 1568 s
    PASS  drc          3 of 3 items passed, 2623 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=98.395 period_ns=12.86 setup_slack_ns=0.87037 hold_slack_ns=0.11729 ...
    SIGNOFF PASS voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (acf5f2a)
     - r09 (d8ba5a2)
   * - Setup slack, worst mode and corner
     - +0.879 ns
     - +0.870 ns
   * - Hold slack
     - +0.108 ns
     - +0.117 ns
   * - Cells after synthesis
     - 38,294
     - 38,750 (sign-off's count; 38,757 in the synthesis report)
   * - Power (workload run)
     - 100.3 mW
     - 98.4 mW
   * - IR drop, each rail
     - passed
     - 0.14% (2.6 mV)
   * - Mutants caught
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Verdict
     - SIGNOFF FAIL (electrical, record)
     - SIGNOFF PASS

Sign-off's notes: the SRAMs' timing and power views are typical only, so
paths and power that touch them are estimates; DRC and LVS take the kit's
SRAMs as black boxes, and density was not checked; equivalence and the rtl
check compare with ``scan_en`` at 0; IR drop is static, fed at the block's
48 met5 pin shapes of each rail.

Own checks
----------

.. code-block:: text

    PASS scan-shift: place: 8 chains of 852 to 853 registers, 6818 in all, patterns intact; routed: ...
    PASS reset-x: rtl: 9 of 9 control outputs known for 400 cycles after reset; netlist: 9 of 9 ...
    rc-correlation: net capacitance                   55110    -3.9%       4.9%   89.0% of 11713
    rc-correlation: wire delay                        55110    +3.2%       9.6%   30.0% of 11713
    FAIL rc-correlation: net capacitance 89.0% of long nets within 15%, 95% wanted; wire delay 30.0% ...
    stage-margins: grt   margin 0.35 ns,  96.5% within it, loss median +0.199, 95th +0.294
    PASS stage-margins: place 97.0% within 0.60 ns, cts 99.0% within 0.50 ns, grt 96.5% within 0.35 ns
    PASS utilization: floorplan 45.0% (45% wanted within 1 point), place 46.9%, cts 47.3%, route 47.3%

The RC correlation of long nets stays open in ``signoff/pending`` (cause in
r08). ``make open-bench`` was not part of this run; CI runs it, and its one
run, ``limit_share``, fails as listed.

After the run
-------------

Commit af67cf9 added a bench phase that catches the mutant in the round
search (107). ``signoff run --only lock,design,bench,coverage,mutants,gatesim``
on that commit, in the same clone with its build, passed all six checks:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  gatesim      24 of 24 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 485 s
           all: 28 of 30 caught; control: 19 of 20 caught
    SIGNOFF PARTIAL voq (not signed off): 6 passed

The bench figures did not move, so ``runs/signoff.csv`` stands.
