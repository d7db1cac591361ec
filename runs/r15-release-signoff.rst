r15: sign-off of release 1.0, recorded
======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 301fa34, which holds the RTL revised at f0ceccb, the flow as a
library with global routes priced by the extraction rules (r14), and the
views. The flow's stages took about 4 minutes from synthesis to the views,
the sign-off run 45 minutes (DRC the longest check), and the figures went to
``runs/signoff.csv``. The clone lay beside the lock, so ``lock`` compared
the limits and passed.

Sign-off
--------

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 224 s
    PASS  electrical   19 of 19 items passed, 655 s
    PASS  slack        45 of 45 items passed, 667 s
    PASS  routing      5 of 5 items passed, 804 s
    PASS  ir           2 of 2 items passed, 928 s
    PASS  mutants      2 of 2 items passed, 1222 s
    PASS  lvs          11 of 11 items passed, 1582 s
    PASS  drc          3 of 3 items passed, 2677 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_op_interval_x100=200 bench_repick_cycles=6 bench_choke_to_pick_cycles=9 synth_cells=40625
      die_area_um2=6.0115e+06 ... power_mw=101.44 period_ns=12.86 setup_slack_ns=0.84066 hold_slack_ns=0.087516 ...
    SIGNOFF PASS voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks, run by the same make:

.. code-block:: text

    PASS scan-shift: place: 8 chains of 899 to 900 registers, 7198 in all, patterns intact; routed: ...
    PASS reset-x: rtl: 9 of 9 control outputs known for 400 cycles after reset; netlist: 9 of 9 ...
    FAIL rc-correlation: wire delay 35.0% of long nets within 15%, 95% wanted
    PASS stage-margins: place 99.5% within 0.60 ns, cts 100.0% within 0.50 ns, grt 100.0% within 0.15 ns ...
    PASS utilization: floorplan 45.5% (45% wanted within 1 point), place 47.7%, cts 48.1%, route 48.1%, final 48.1%

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (d8ba5a2)
     - r15 (301fa34)
   * - Setup slack, worst mode and corner
     - +0.870 ns
     - +0.841 ns
   * - Hold slack
     - +0.117 ns
     - +0.088 ns
   * - Cells after synthesis (sign-off's count)
     - 38,750
     - 40,625
   * - Registers in the scan chains
     - 6,818
     - 7,198
   * - Utilization of the L, floorplan and routed
     - 45.0%, 47.3%
     - 45.5%, 48.1%
   * - Power (workload run)
     - 98.4 mW
     - 101.4 mW, 62.7 mW of it in the SRAMs
   * - IR drop, each rail
     - 0.14% (2.6 mV)
     - 0.14% (2.6 mV)
   * - RC correlation, medians (net capacitance, wire delay)
     - -3.9%, +3.2%
     - +0.1%, +1.1%
   * - RC correlation, long nets within 15%
     - 89.0%, 30.0%
     - 97.1%, 35.0%
   * - Stage margins inside at 95%
     - 97.0%, 99.0%, 96.5%
     - 99.5%, 100%, 100%
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 29 of 30 (3 more proved equivalent), 19 of 20
   * - Verdict
     - SIGNOFF PASS, RC correlation failing
     - SIGNOFF PASS, RC correlation failing

The revised netlist fills the fixed outline to 45.5% at the floorplan,
within a point of the 45% at which the outline was sized. Sign-off's notes
say that the SRAMs' timing and power views are typical only, so figures on
paths and supplies that touch them are estimates, and that the activity for
power comes from a run without cell delays. DRC and LVS take the kit's
decks with the SRAMs as their own views.

The block is not signed off: the RC-correlation check fails on the wire
delay of long nets, after the three attempts of r14, and stays in
``signoff/pending``.

Release bars
------------

``signoff run signoff/voq.toml --release -j 8 --out build/signoff/release``
then ran on the same build in the same clone, with the recorded
``runs/signoff.csv`` in place:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2939 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS voq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars judge the command's own checks and compared the figures
with the record. They do not run the project's own checks, so the failing
RC-correlation check and its row in ``signoff/pending`` did not enter this
verdict, and release 1.0 stays not signed off.
