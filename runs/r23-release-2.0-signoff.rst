r23: sign-off of release 2.0, recorded
======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 86799fa beside the lock, so ``lock`` compared the RTL, constraints and
limits with the release 2.0 lock. The make built the block from synthesis to
the hand-off views in about 4 minutes, ran the sign-off command (37
minutes, DRC the longest check) and the project's own checks, and wrote the
figures to ``runs/signoff.csv``. The whole make took 44 minutes.

Sign-off
--------

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 308 s
    PASS  equiv        6 of 6 items passed, 471 s
    PASS  electrical   19 of 19 items passed, 597 s
    PASS  slack        45 of 45 items passed, 602 s
    PASS  ir           2 of 2 items passed, 801 s
    PASS  mutants      2 of 2 items passed, 1119 s
    PASS  lvs          11 of 11 items passed, 1343 s
    PASS  drc          3 of 3 items passed, 2315 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_op_interval_x100=200 bench_repick_cycles=6 bench_choke_to_pick_cycles=9 synth_cells=39775
      ... cell_area_um2=5.6392e+05 wire_length_um=3.8229e+06 power_mw=102.81 period_ns=12.86
      setup_slack_ns=0.71401 hold_slack_ns=0.038759 ...
    SIGNOFF PASS voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``equiv`` and ``rtl`` proved 7,198 of 7,198 registers' next states, 153
outputs and 403 macro inputs. The counts leave out the 98 spare registers,
which have no counterpart in the RTL and drive only scan links, with
``scan_en`` held at 0 as the configuration's ``[[inserted]]`` entry states.
``structure`` passed with the spares' tied inputs and open outputs in the
netlist, and ``mutants`` caught 29 of 30 and 19 of 20.
Coverage is 99.5% of lines and branches. The uncovered lines are the floor
clamp of ``voq_meter`` (lines 165 and 166, which the pins cannot reach, r20)
and two lines of the register core.

The project's own checks, run by the same make:

.. code-block:: text

    PASS scan-shift: place: 8 chains of 912 to 912 registers, 7296 in all, patterns intact; routed: ...
    PASS reset-x: rtl: 9 of 9 control outputs known for 400 cycles after reset; netlist: 9 of 9 ...
    FAIL rc-correlation: wire delay 35.1% of long nets within 15%, 95% wanted
    PASS stage-margins: place 100.0% within 0.60 ns, cts 100.0% within 0.50 ns, grt 100.0% within 0.15 ns ...
    PASS utilization: floorplan 45.4% (45% wanted within 1 point), place 47.9%, cts 48.3%, route 48.4%, final 48.4%

The make ended with status 2 because ``rc-correlation`` failed, as
``signoff/pending`` lists.

Spares and floorplan
--------------------

The floorplan check on the placed block of this build, as CI runs it:

.. code-block:: text

    PASS scan_chains: 8 chains of 912 registers
    PASS spares-count: 940 spare cells, 2.36% of the 39782 synthesized cells, wanted 1.5% to 2.5%
    PASS spares-mix: 98 clusters, each with the 8 kinds and a tie cell
    PASS spares-reach: 0 of 55723 logic cells beyond 200 um of a full cluster, worst 193.9 um (_58059_ at (2321, 711))
    PASS spares-inputs: 744 spare gates tied and unloaded, 98 spare registers tied, clocked and shift-enabled
    PASS spares-scan: 98 of 98 spare registers in the chains, 8 chains of 912 registers

The same check on the routed block finds 7 of 56,670 logic cells beyond
200 um, all inverters that repair added after placement, the worst
``rebuffer31`` at (217, 20), 308.0 um from a full cluster. The spare
clusters cover 10,186 um², so the floorplan's 45.4% of the L would be 45.6%
with them.

.. image:: r23-spare-clusters.png
   :width: 600
   :alt: Placed block of release 2.0 with its 98 spare clusters drawn as red
         boxes over the grey logic cells and the green SRAMs

Cost of the spares
------------------

The same commit was built once more with ``spare_reach`` left out of the
settings, so that no spare was inserted, and ``signoff run --only
slack,electrical`` timed it:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Without spares
     - With spares (release)
   * - Setup, worst mode and corner
     - +0.555 ns (``u_next`` read data to ``u_head1`` write enable)
     - +0.714 ns (``u_next`` read data to ``commit_valid[1]``)
   * - Hold, worst mode and corner (ff)
     - +0.068 ns (``desc_data[36]`` to ``u_intake.pin_station[2]``)
     - +0.039 ns (``free_data[3]`` to ``u_llm.free_pin_block[3]``)
   * - Standard cells after routing, taps and fill excluded
     - 56,484
     - 57,660

The spares cost no setup slack in this pair. The worst hold is 29 ps lower
with them, on another west input port. Both worst holds are input paths
from the west edge, whose slack follows where placement puts the capturing
register, and this pair cannot tell that variation from an effect of the
spares. The stage margins of the build without spares were not measured.

Abstract and views
------------------

``make compare-lef`` compared the release's abstract with release 1.0's,
rebuilt from commit 301fa34 with ``make views``:

.. code-block:: text

    PASS compare-lef: voq outline 3002.88 by 2001.92 um, 390 pins with 484 shapes equal, obstruction shapes 16 and 16

``make read-views`` read the release's views back in both modes, as the
block flat and as a chip top, at the slow and fast corners, and did the same
for release 1.0's rebuilt views:

.. code-block:: text

    PASS read-views: 8 of 8 sessions, worst port slack setup +1.230 ns slow, hold +0.047 ns fast
    PASS read-views: 8 of 8 sessions, worst port slack setup +1.272 ns slow, hold +0.131 ns fast   (release 1.0)

Per port group, the worst setup slack at the slow corner fell by at most
0.67 ns (ringlet 0 egress outputs) and the worst hold slack at the fast
corner by at most 0.12 ns (scan inputs). The chip top's shift session
reads the reset ports through the functional model's arcs, so its reset
figures are not usable, as r22 describes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r15)
     - Release 2.0
   * - Setup slack, worst mode and corner
     - +0.841 ns
     - +0.714 ns
   * - Hold slack
     - +0.088 ns
     - +0.039 ns
   * - Cells after synthesis (sign-off's count)
     - 40,625
     - 39,775
   * - Registers in the scan chains
     - 7,198
     - 7,296 (98 spares)
   * - Utilization of the L, floorplan and routed
     - 45.5%, 48.1%
     - 45.4%, 48.4%
   * - Power (workload run)
     - 101.4 mW
     - 102.8 mW
   * - IR drop, each rail
     - 0.14% (2.6 mV)
     - 0.14% (2.6 mV)
   * - RC correlation, medians (net capacitance, wire delay)
     - +0.1%, +1.1%
     - +0.0%, +1.2%
   * - RC correlation, long nets within 15%
     - 97.1%, 35.0%
     - 96.7%, 35.1%
   * - Stage margins inside at 95%
     - 99.5%, 100%, 100%
     - 100%, 100%, 100%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30 (3 more proved equivalent), 19 of 20

Release bars
------------

``signoff run signoff/voq.toml --release -j 8 --out build/signoff/release``
then ran on the same build in the same clone, with the recorded
``runs/signoff.csv`` in place, in 42 minutes:

.. code-block:: text

    PASS  lvs          11 of 11 items passed, 1302 s
    PASS  drc          3 of 3 items passed, 2518 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS voq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars judge the command's own checks and compare the figures
with the record. They do not run the project's own checks, so the failing
RC-correlation check did not enter this verdict, and release 2.0 is not
signed off while that check fails.

