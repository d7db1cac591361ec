r06: first sign-off of the routed full-size block
=================================================

Run: ``make signoff THREADS=8`` in a clean clone of commit acf5f2a
(``CHOKE_POINTS`` 14), then ``signoff run signoff/voq.toml -j 8`` again in
the same clone, since the first sign-off attempt found files of an earlier,
stopped run in its folder. The flow took about five minutes from synthesis to
GDS and the views. The sign-off run took about 45 minutes, most of it in the
kit's DRC deck and in mutants.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after the finish stage
     - 52,505 (38,294 after synthesis), 0.508 mm2
   * - Utilization of the L
     - 45.1% at the floorplan, 47.0% placed, 47.3% routed
   * - Setup, slow corner, extracted (flow's own report)
     - +0.896 ns, TNS 0
   * - Hold, extracted
     - +0.124 ns
   * - Slew, capacitance, fanout
     - no violation
   * - clk latency, slow corner
     - 3.29 to 3.66 ns (spread 0.36 ns), 6,748 registers
   * - reg_clk latency, slow corner
     - 1.50 to 1.52 ns, 69 registers
   * - SRAM clock pins against their capture registers
     - within 0.04 ns at both corners

Sign-off verdicts
-----------------

The verdict was ``SIGNOFF FAIL voq (not signed off): 27 passed; failed:
electrical, record; open: mutants``. Passed: lock, design, size, structure,
equiv, rtl, crossings, bench, gatesim, coverage, placement, grid, antenna,
macros, parasitics, slack (45 of 45: setup and hold, both modes, every
corner), corners, routing, power, clocks, constrained, exceptions, sdc, ir,
lvs, drc and goals. Sign-off's figures: setup slack +0.879 ns, hold slack
+0.108 ns, power 100.3 mW (SRAM power estimated), 38,287 synthesized cells,
die 5.98 mm2 as a rectangle. Lines from the report::

    PASS  slack        45 of 45 items passed, 675 s
    PASS  gatesim      24 of 24 items passed, 623 s
    PASS  ir           2 of 2 items passed, 966 s
    PASS  lvs          11 of 11 items passed, 1561 s
    FAIL  electrical   18 of 19 items passed, 670 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n
    OPEN  mutants      0 of 2 items passed, 1484 s
            fail all: 66.667 % (at least 85), 20 of 30 caught
    PASS  drc          3 of 3 items passed, 2612 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for voq: run once with --record, and commit it

The mutant figure is from the bench of that commit. The bench of commit
6dbcb83 catches 28 of 30 and 18 of 20, measured with
``signoff run --only bench,mutants``. Timing and power of paths that touch
the SRAMs rest on their typical-only view, so they are estimates.

``electrical`` fails on one port: repair after the clock tree moved the reset
pin of the register-domain reset synchronizer back onto the ``reg_rst_n``
port net, beside the buffer that ``buffer_ports`` had put there. A fix that
kept every input port net untouched after buffering overflowed global
routing by one track on 38 edges in a trial, so it was not taken; the item
stays open.

The project's own checks
------------------------

::

    PASS scan-shift: place and routed: 8 chains of 852 to 853 registers, 6817 in all, patterns intact
    PASS reset-x: rtl and netlist: 7 of 7 control outputs known for 400 cycles after reset
    PASS utilization: floorplan 45.1% (45% wanted within 1 point), place 47.0%, cts 47.3%, route 47.3%, final 47.3%
    FAIL rc-correlation: net capacitance 83.8% of long nets within 15%, 95% wanted;
         wire delay 28.1% of long nets within 15%, 95% wanted
    FAIL stage-margins: grt 17.0% within 0.05 ns, 95% wanted

The medians meet the correlation target (net capacitance -4.2%, wire delay
+3.0%), but long nets scatter: the error grows with length, and wire delay
errors run from about -53% to over +65% at the 10th and 90th percentiles.
The global-route stage is optimistic by 0.175 ns at the median against
extracted sign-off, while the technology setup gives it a margin of 0.05 ns.
Placement (97.5% within 0.60 ns) and the clock tree (100% within 0.50 ns)
meet their margins. Both misses stand in the pending list. The cause of the
long-net scatter was not found in this run.

The flow's own router check counted 50 markers, every one a "short" of zero
width between a ringlet 1 egress pin on the notch's inner edge and the edge
of the L-shaped die (x = 1497.30 um, on met3). Sign-off's routing check, which
runs the same checker afresh, passed.

``record`` needs a run with ``--record`` whose figures are committed in
``runs/signoff.csv``; that run is still to come, and the item stands in the
pending list.
