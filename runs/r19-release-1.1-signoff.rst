r19: sign-off of release 1.1, recorded
======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 2f5f835 beside the lock, so ``lock`` compared the limits of both
configurations. The make rebuilt release 1.0 from its sources, signed it
off with its own checks, then applied the patch to a copy of the sources,
synthesized that copy, ran the ECO on the rebuilt routed block, filled it,
wrote its views and signed it off with its own checks. Both runs wrote
their figures to ``runs/signoff.csv``.

Release 1.0, rebuilt
--------------------

The rebuilt block gave the figures of r15 again, to the last digit:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2706 s
    figures: ... synth_cells=40625 ... power_mw=101.44 period_ns=12.86 setup_slack_ns=0.84066 hold_slack_ns=0.087516 ...
    SIGNOFF PASS voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS scan-shift: place: 8 chains of 899 to 900 registers, 7198 in all, patterns intact; routed: ...
    PASS reset-x: rtl: 9 of 9 control outputs known for 400 cycles after reset; netlist: 9 of 9 ...
    FAIL rc-correlation: wire delay 35.0% of long nets within 15%, 95% wanted
    PASS stage-margins: place 99.5% within 0.60 ns, cts 100.0% within 0.50 ns, grt 100.0% within 0.15 ns ...
    PASS utilization: floorplan 45.5% (45% wanted within 1 point), place 47.7%, cts 48.1%, route 48.1%, final 48.1%

The ECO
-------

.. code-block:: text

    find-points: 106 cells and 87 rewired pins, written to build/rate_eco/eco/points.tcl
    ECO: 209 cells added, 0 resized, 0 moved
    ECO: 412 nets to route again
    ECO: setup 0.871 ns, hold 0.092 ns after the patch
    PASS  equiv        6 of 6 items passed, 352 s
    PASS  frozen       6 of 6 items passed, 618 s
    PASS  slack        45 of 45 items passed, 658 s
    PASS  rtl          6 of 6 items passed, 741 s
    PASS  mutants      2 of 2 items passed, 1337 s
    PASS  lvs          11 of 11 items passed, 2055 s
    PASS  drc          3 of 3 items passed, 3117 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=39775 ... power_mw=101.59 period_ns=12.86 setup_slack_ns=0.84067 hold_slack_ns=0.087516 ...
    SIGNOFF PASS voq_rate_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS scan-shift: routed: 8 chains of 899 to 900 registers, 7198 in all, patterns intact
    PASS reset-x: rtl: 9 of 9 control outputs known for 400 cycles after reset; netlist: 9 of 9 ...
    FAIL rc-correlation: wire delay 35.0% of long nets within 15%, 95% wanted
    PASS utilization: floorplan 45.5% (45% wanted within 1 point), final 48.2%

``equiv`` proved the ECO's routed netlist equal to the patched RTL
synthesized afresh (7,198 of 7,198 register next states, 153 outputs and
403 macro inputs), and ``rtl`` proved it against the patched RTL itself.
``frozen`` found no change to the ports, pins, pin order, outline, clock
tree or placement of release 1.0's routed block, and ``goals`` measured 209
cells added, none removed or moved, and 448 nets rerouted.

The own checks ran on the ECO's layout where they apply. ``scan-shift``
simulated the chains of the ECO's routed netlist (the ECO adds no
register), ``reset-x`` the patched RTL and its synthesized netlist,
``rc-correlation`` the ECO's routed database, and ``utilization`` release
1.0's floorplan and the ECO's final layout. ``stage-margins`` was not run
on the ECO: it compares the placement, clock-tree and global-route
databases with sign-off, and the ECO has none of its own. Its start block
passed it above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rebuilt)
     - Release 1.1
   * - Setup slack, worst mode and corner
     - +0.841 ns
     - +0.841 ns
   * - Hold slack
     - +0.088 ns
     - +0.088 ns
   * - Cells added, removed, moved, resized by the ECO
     -
     - 209, 0, 0, 0
   * - Nets rerouted
     -
     - 448
   * - Power (workload run)
     - 101.4 mW
     - 101.6 mW
   * - IR drop, each rail
     - 0.14% (2.6 mV)
     - 0.14% (2.6 mV)
   * - Utilization of the L, routed
     - 48.1%
     - 48.2%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30 (three more proved equivalent), 19 of 20
   * - Line and branch coverage
     - as r15
     - 99.5% of lines, 99.5% of branches
   * - RC correlation, long nets within 15% (capacitance, wire delay)
     - 97.1%, 35.0%
     - 97.1%, 35.0%

Views read back
---------------

``scripts/read_views.tcl`` read the views of both configurations that this
make built, in the functional mode at the slow and fast corners, as the
block flat and as a chip top, as r16 describes. Release 1.0's rebuilt views
gave r16's figures again. Worst port slack in ns:

.. list-table::
   :header-rows: 1

   * - Session
     - Release 1.0 (setup slow, hold fast)
     - Release 1.1 (setup slow, hold fast)
   * - Block flat
     - +1.272, +0.131
     - +1.270, +0.141
   * - Chip top through the timing models
     - +1.273, +0.131
     - +1.271, +0.137

Per edge and direction, release 1.1 moved by at most 14 ps at the top and
90 ps in the flat timing. The flat timing takes the port budgets from the
register nearest the mean clock arrival, which is another register in
release 1.1's written constraints. The shift mode was not read back.

Release bars
------------

``signoff run signoff/voq_rate_eco.toml --release -j 8 --out
build/signoff/release_eco`` then ran on the same build in the same clone,
with the recorded ``runs/signoff.csv`` in place:

.. code-block:: text

    PASS  lvs          11 of 11 items passed, 1673 s
    PASS  drc          3 of 3 items passed, 2741 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS voq_rate_eco: 31 passed; not applicable: rebuilt, levels, faults

The release bars judge the command's own checks and compare the figures
with the record. They do not run the project's own checks, so the failing
RC-correlation check did not enter this verdict. Release 1.0's release bars
were run in r15 and not again here.

Neither release is signed off: the RC-correlation check fails on the wire
delay of long nets on both layouts, as ``signoff/pending`` lists.
