r27: sign-off of release 2.2, recorded, and its views against release 2.1's
============================================================================

Release 2.2 writes release 2.1's hand-off views again with the kit's via
resistance. Two builds ran side by side on this machine:

* ``make views eco-views THREADS=8`` in a clean clone of 3939031, the last
  commit of release 2.1, gave release 2.1's views as that release writes
  them. Its routed DEF has the sha256 ``9c41218b...`` of r23 and r26.
* ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of
  9c6c6cf beside the lock built the block and its views, ran the sign-off
  command and the own checks, and then built, signed off and checked the
  ECO as ``SIGNOFF_AFTER`` asks. The make took 119 minutes, most of it in
  the two DRC checks. ``signoff run`` with ``--release`` then ran on the
  same build for each configuration, each with its own ``--out``.

A first attempt set the cut layers' resistance on the database inside the
router's session, as ``extract_for_signoff`` had done. Its SPEF files came
out the same to the ohm as without it (7,169,967 ohm at the slow corner on
both), so that attempt was dropped before sign-off, and every extraction
now runs in an OpenROAD session of its own.

Stages
------

The route, timing-ECO and final stages now time the block on sign-off's
parasitics. Every extraction log names the via resistance per cut (mcon
9.30, via 4.50, via2 and via3 3.41, via4 0.38 ohm), each took 39 to 72 s a
corner.

=====================  ========================  ========================
Stage, worst slack     3939031 (release 2.1)     9c6c6cf (release 2.2)
=====================  ========================  ========================
route, setup / hold    +0.771 / +0.059 ns        +0.714 / +0.033 ns
eco, setup / hold      +0.771 / +0.059 ns        +0.714 / +0.033 ns
final, setup / hold    +0.769 / +0.059 ns        +0.714 / +0.033 ns
ECO finish             +0.769 / +0.059 ns        +0.714 / +0.033 ns
=====================  ========================  ========================

The timing-ECO stage found nothing failing (``ECO: setup 0.714 ns, hold
0.033 ns, 0 limit violations``) and kept the routed block. The route, eco
and final DEF files of both builds are the same to the byte, and so is the
ECO's DEF. ``scripts/compare_layers.py`` on the two ECO GDS files: ``0 of
52 layers differ``; the files differ only in the dates of their
structures. The abstracts, netlists and spare lists of both views folders
are the same files. Setup at the stages now equals sign-off's; their hold,
+0.033 ns with both corners in one session, is 6 ps below sign-off's, which
times one corner a session.

Parasitics
----------

Each SPEF of the new views, block and ECO, is the same as sign-off's
parasitics file of its corner (``build/signoff/NAME/parasitics``) line for
line but for the ``*DATE`` line. ``scripts/compare_spef.py`` against
release 2.1's views, block, slow corner (the ECO's figures differ only in
the last digit):

.. code-block:: text

    compare-spef: 57496 nets in release 2.1's voq_slow.spef, 57453 in release 2.2's, 57453 in both
    compare-spef: total resistance 7169966.4 ohm old, 7355569.8 ohm new
    compare-spef: 11576 nets of 0.02 pF or more, new over old resistance: median 1.023,
                  5th percentile 1.006, 95th percentile 1.039, range 0.508 to 1.085
    compare-spef: the same nets, new over old capacitance: median 0.981,
                  5th percentile 0.877, 95th percentile 1.087, range 0.762 to 1.332
    net                                               C new pF     R old     R new  new/old
    net1564                                             0.2911     904.3     920.2    1.018
    _17873_                                             0.2508     631.4     638.8    1.012
    clknet_5_4_0_clk                                    0.2179     325.7     330.4    1.015
    net20639                                            0.2060    1019.5    1041.3    1.021
    clknet_4_2_0_clk                                    0.2031     305.6     311.1    1.018
    _26823_ (median)                                    0.0305     191.5     196.0    1.023

At the typical corner the median resistance ratio is 1.021, at the fast one
1.018, and the capacitance medians 1.007 and 1.017. The 43 nets that only
release 2.1's files hold are unread inputs, such as ``csr_wdata[16]``, with
a pin's capacitance and no resistor. The old files differ from sign-off's
in capacitance as well as in the vias, because they came from the router's
own extraction. The resistance that a net gains is its total over all
branches; this run did not split it into vias and wire, and r10's figures
for the vias of the driver-to-load path (2% at the median, 14% or more on
one net in twenty) were measured from the routes, not from these files.

Timing models and views read back
---------------------------------

``make read-views`` on the views of each build (8 sessions each: block flat
and chip top, functional and shift mode, slow and fast corner) passed:

========================  ===========================  ===========================
Views                     Worst setup, slow            Worst hold, fast
========================  ===========================  ===========================
Block, release 2.1        +1.230 ns                    +0.047 ns (func, west in)
Block, release 2.2        +1.235 ns                    +0.027 ns (shift, west in)
ECO, release 2.1          +1.230 ns                    +0.054 ns (func, west in)
ECO, release 2.2          +1.234 ns                    +0.024 ns (func, west in)
========================  ===========================  ===========================

Through the ECO's abstract and timing models (chip top, functional mode),
by port group:

==========  =====================  =====================  =====================  =====================
Group       Setup slow, 2.1        Setup slow, 2.2        Hold fast, 2.1         Hold fast, 2.2
==========  =====================  =====================  =====================  =====================
west in     +4.724                 +4.705                 +0.054                 +0.024
west out    +4.866                 +4.853                 +0.216                 +0.233
scan in     +4.156                 +4.176                 +0.084                 +0.054
scan out    +3.048                 +2.950                 +0.274                 +0.262
east in     +1.372                 +1.423                 +0.312                 +0.290
east out    +2.437                 +2.436                 +0.344                 +0.351
notch in    +1.231                 +1.236                 +0.373                 +0.372
notch out   +2.464                 +2.529                 +0.208                 +0.250
north in    +4.339                 +4.334                 +0.109                 +0.104
north out   +4.878                 +4.899                 +0.243                 +0.245
south in    +7.801                 +7.801                 +0.259                 +0.262
south out   +7.556                 +7.601                 +0.413                 +0.406
==========  =====================  =====================  =====================  =====================

Flat timing of the ECO's views in OpenSTA (``sta``, one session a corner,
the views' netlist, the corner's SPEF and ``voq_func.sdc``) gave setup
+0.7140 ns at the slow corner, sign-off's figure, and hold +0.0240 ns at
the fast corner at ``u_llm.free_pin_block[3]``, where sign-off reads
+0.0389 ns. The views' SDC is written in the slow corner's session, and its
port budgets name a register near the mean clock arrival there
(``u_sched1.group[5].flight_bits[4]``) as their reference pin, where
sign-off at the fast corner takes ``u_sched0.group[0].nonempty_bits[10]``.
That accounts for the hold difference at the ports; it is listed in the
README and stated in "Hand-off views" of the integration notes.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS voq_share_eco: 31 passed; not applicable: rebuilt, levels, record

Every figure of both runs equals r26's (setup +0.714 ns, hold +0.0388 ns on
the block and +0.0389 ns on the ECO, 34 nets rerouted, IR drop 0.14%), so
``--record`` left ``runs/signoff.csv`` unchanged. The release bars:

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS voq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS voq_share_eco: 32 passed; not applicable: rebuilt, levels

Own checks
----------

.. code-block:: text

    PASS scan-shift: place: 8 chains of 912 to 912 registers, 7296 in all, patterns intact; routed: ...
    PASS reset-x: rtl: 9 of 9 control outputs known for 400 cycles after reset; netlist: 9 of 9 ...
    FAIL rc-correlation: net capacitance median +5.6%, limit 5%; net capacitance 94.5% of long nets
         within 15%, 95% wanted; wire delay 33.0% of long nets within 15%, 95% wanted
    PASS stage-margins: place 99.5% within 0.60 ns, cts 100.0% within 0.50 ns, grt 100.0% within 0.15 ns ...
    PASS utilization: floorplan 45.4% (45% wanted within 1 point), place 47.9%, cts 48.3%, route 48.4%, final 48.4%
    PASS scan-shift: routed: 8 chains of 912 to 912 registers, 7296 in all, patterns intact
    PASS reset-x: rtl: 9 of 9 control outputs known for 400 cycles after reset; netlist: 9 of 9 ...
    FAIL rc-correlation: net capacitance median +5.9%, limit 5%; net capacitance 94.5% of long nets
         within 15%, 95% wanted; wire delay 33.0% of long nets within 15%, 95% wanted
    PASS utilization: floorplan 45.4% (45% wanted within 1 point), final 48.4%

The RC-correlation and stage-margin checks now compare with sign-off's own
extraction. On the block the estimates after global routing give net
capacitance +5.6% at the median (wire capacitance +15.2%, not judged) and
wire delay -3.8%. In r26, against the router's extraction, they gave
+0.2%, 96.8% and 35.2% on the ECO's block. The estimates of global routes
are priced by the router's model of the kit's rules, which matched the
router's extraction, and no figure was fitted again: the capacitance
targets are now missed too, and both rows of ``signoff/pending`` say so.
``make rc-correlation-fails`` on this build still rejects the doubled RC
file (``FAIL rc-correlation: net capacitance median +47.5%``). The
stage margins pass against sign-off's extraction, whose worst slack
(+0.714 ns) is sign-off's.

Bad input
---------

``flow/lib/extract.tcl`` run on the routed DEF with a copy of the kit's
nominal technology LEF without its ``RESISTANCE`` lines stopped with
``no via resistance in .../bad.tlef`` and exit status 1, and wrote no SPEF.
``extract_wires`` stops its stage on such an exit or on a log without the
line that names the via resistances.
