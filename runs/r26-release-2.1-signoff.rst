r26: sign-off of release 2.1, recorded
======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 479c84f beside the lock. The make built release 2.0's block from
synthesis to the hand-off views in about 6 minutes, ran the sign-off
command on ``signoff/voq.toml`` and the project's own checks, and then, as
``SIGNOFF_AFTER`` asks, the ECO: the patched copy, its synthesis, the three
ECO stages on release 2.0's routed block (rewiring 2 s, held routing 4 s,
finishing 109 s), its views, the sign-off command on
``signoff/voq_share_eco.toml`` and the ECO's own checks. The whole make took
99 minutes, each sign-off run about 45, DRC the longest check in both. The
routed DEF of release 2.0 came out the same to the byte as in r23 (sha256
``9c41218b...``).

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  bench        16 of 16 items passed, 257 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  electrical   19 of 19 items passed, 548 s
    PASS  slack        45 of 45 items passed, 555 s
    PASS  frozen       6 of 6 items passed, 613 s
    PASS  mutants      2 of 2 items passed, 1201 s
    PASS  lvs          11 of 11 items passed, 1649 s
    PASS  drc          3 of 3 items passed, 2672 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 114 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS voq_share_eco: 31 passed; not applicable: rebuilt, levels, record

The first line ends the block's run, whose figures equal r23's to the last
digit, and the rest are the ECO's run. Its ``frozen`` check compared
the ECO's DEF with release 2.0's routed DEF: 0 cells added, removed, moved
or resized, and 34 nets rerouted against the bound of 42, with the base
layers, ports, pins, pin order, outline and clock tree unchanged. ``equiv``
and ``rtl`` proved the rewired netlist against the patched RTL's synthesis,
7,200 registers with the two ninth bits. ``faults`` planted the ninth bit
stuck at 1 in the ECO's patch, and the bench caught it. Coverage is 99.5%
of lines and branches, and mutants 29 of 30 and 19 of 20, the same
survivors as release 2.0.

========================  ======================  ======================
Figure                    Release 2.0 (``voq``)   Release 2.1 (ECO)
========================  ======================  ======================
Setup slack, every mode   +0.714 ns               +0.714 ns
Hold slack, every mode    +0.0388 ns              +0.0389 ns
Cells, synthesis          39,782 (39,775)         39,729 (39,722)
Routed cells              57,660                  57,660
Registers                 7,198                   7,200
Power                     102.81 mW               102.82 mW
IR drop                   0.14% (2.6 mV)          0.14% (2.6 mV)
Wire length               3,822,890 um            3,824,608 um
Nets rerouted             (base)                  34
========================  ======================  ======================

The synthesis counts are those of each run's reference netlist, with the
sign-off command's count in parentheses. The ECO's routed block keeps
release 2.0's cells, so its cells differ from the reference only as
synthesis did.

Own checks
----------

.. code-block:: text

    PASS scan-shift: place: ...; routed: 8 chains of 912 to 912 registers, 7296 in all, patterns intact
    PASS reset-x: rtl: 9 of 9 control outputs known for 400 cycles after reset; netlist: 9 of 9 ...
    FAIL rc-correlation: wire delay 35.1% of long nets within 15%, 95% wanted
    PASS stage-margins: place 100.0% within 0.60 ns, cts 100.0% within 0.50 ns, grt 100.0% within 0.15 ns ...
    PASS utilization: floorplan 45.4% (45% wanted within 1 point), place 47.9%, cts 48.3%, route 48.4%, final 48.4%
    PASS scan-shift: routed: 8 chains of 912 to 912 registers, 7296 in all, patterns intact
    PASS reset-x: rtl: 9 of 9 control outputs known for 400 cycles after reset; netlist: 9 of 9 ...
    FAIL rc-correlation: wire delay 35.2% of long nets within 15%, 95% wanted
    PASS utilization: floorplan 45.4% (45% wanted within 1 point), final 48.4%

The last four lines are the ECO's. Its RC correlation read the ECO's block,
which keeps release 2.0's global routes: net capacitance 96.8% and wire
delay 35.2% of the 12,280 nets over 100 um within 15%. Both long-net wire
delay misses are listed in ``signoff/pending`` under their own keys, and
the make ended with status 2 because of them. The ECO has no stage margins
of its own.

Release bars
------------

Both configurations were run again with ``--release`` on the same build,
one after the other, each with an ``--out`` of its own:

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS voq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  faults       1 of 1 items passed, 132 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS voq_share_eco: 32 passed; not applicable: rebuilt, levels

The record of both compared the figures with ``runs/signoff.csv`` as the
recorded run wrote it.

Views, abstract and masks
-------------------------

``scripts/compare_lef.py`` on the two abstracts of this build:

.. code-block:: text

    PASS compare-lef: voq outline 3002.88 by 2001.92 um, 390 pins with 484 shapes equal, obstruction shapes 16 and 16

``make read-views VIEWS_DIR=build/share_eco/views`` read the ECO's views
back in both modes, flat and as a chip top, at the slow and fast corners:

.. code-block:: text

    PASS read-views: 8 of 8 sessions, worst port slack setup +1.230 ns slow, hold +0.054 ns fast
    PASS read-views: 8 of 8 sessions, worst port slack setup +1.230 ns slow, hold +0.047 ns fast   (release 2.0, r23)

The spare list of the ECO's views names 20 spares taken by the fix, ten in
each of clusters ``c63`` and ``c13``, and 822 spare gates and registers
left, beside the 98 tie cells.

``scripts/compare_layers.py``, as ``make eco-layers`` runs it, compared the
two GDS files of this build layer by layer (about 10 minutes):

.. code-block:: text

    layer 67/44: differs, 143 polygons, 2.552 um2 in the difference
    layer 68/20: differs, 1529 polygons, 112.893 um2 in the difference
    layer 68/44: differs, 200 polygons, 4.500 um2 in the difference
    layer 69/20: differs, 856 polygons, 175.845 um2 in the difference
    layer 69/44: differs, 36 polygons, 1.440 um2 in the difference
    layer 70/20: differs, 67 polygons, 199.020 um2 in the difference
    layer 70/44: differs, 4 polygons, 0.160 um2 in the difference
    layer 71/20: differs, 6 polygons, 30.022 um2 in the difference
    layers: 8 of 52 layers differ

These are mcon, met1, via1, met2, via2, met3, via3 and met4. li1, via4,
met5, their pin and label datatypes, and every base layer are the same.

