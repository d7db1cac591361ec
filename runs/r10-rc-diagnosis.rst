r10: diagnosis of the long-net RC correlation
=============================================

The long nets of the routed block miss the correlation target on wire delay
(30.0% of nets over 100 um within 15%, 95% wanted) and on net capacitance
(89.0%). This run looks at each long net's estimated and extracted RC
networks side by side to find out why. It read the routed database of a
build of commit 026e40d (``build/voq/route/voq.odb``) with ``make
rc-diagnosis``, which runs ``flow/lib/checks/rc_diagnosis.tcl`` in the
place-and-route tool as ``make rc-correlation`` runs the check.

Method
------

The script makes the estimate exactly as the check does, from the guides of
the global route with the flow's RC, and has the timer write it as SPEF. It
then extracts with the kit's rules as the check does. For each of the
11,713 long nets it reads both networks and the timer's wire delay to every
load. At the load that extraction finds slowest, the Elmore delay of each
network is its path resistance from the driver times an effective
capacitance, so the ratio of estimate to extraction splits exactly into a
resistance part and a capacitance part. The Elmore figures follow the timer
closely: 29.8% of long nets are within 15% on the Elmore delay, against
30.0% on the timer's.

The global route is measured from the guides (a box over several gcells is
a wire between the centres of its end gcells, and the boxes that meet in a
gcell are joined by vias from the lowest layer to the highest). The
detailed route is measured from the wire itself, with each via's resistance
taken over its cuts. Pin access is the distance from each pin to the centre
of its gcell in the estimate, and the li1 to met2 wire inside the pin's
gcell in the detailed route. The detour is the routed length over the
estimated one. Both routes are also priced at the kit's values (the
extraction rules' straight wire per um and the kit's resistance per cut),
so that the resistance error of a net splits further into six terms: its
low layers (li1, met1, met2), its upper layers (met3, met4), its vias, the
estimate's values against the kit's on its guides, the estimate against
its guides at its own values, and extraction against the kit's values. A
net's main cause is the larger of the resistance and capacitance parts,
and within it the largest of these terms.

Results
-------

The twenty worst long nets by wire delay error are all nets that global
routing put on met1 or met2 and the detailed router put on met3 or met4. The
estimate then prices 200 to 700 um of wire at 1.9 ohm per um instead of 0.27,
and its wire delay comes out six to seven times that of extraction. Most of
them are horizontal runs on met1, which keeps 90% of its tracks for global
routing (adjustment 0.10) and which the detailed router leaves for met3 on
long runs.

.. list-table::
   :header-rows: 1

   * - Net
     - Routed (um)
     - Detour
     - Wire delay est / ext (ps)
     - Error
     - R part
     - C part
     - R est / ext (ohm)
     - Vias est / ext
     - Via R est / ext (ohm)
     - met1, met2, met3, met4 est (um)
     - met1, met2, met3, met4 ext (um)
     - Pin access est / ext (um)
     - Coupling (fF)
     - Main cause
   * - ``net1207``
     - 212
     - 0.92
     - 17.8 / 2.3
     - +672%
     - +489%
     - +32%
     - 493 / 84
     - 8 / 6
     - 46 / 34
     - 207, 14, 0, 0
     - 0, 0, 212, 0
     - 10.4 / 0.3
     - 20.1
     - resistance, low layers (over)
   * - ``net4776``
     - 533
     - 0.99
     - 50.7 / 6.6
     - +666%
     - +519%
     - +27%
     - 1069 / 173
     - 5 / 10
     - 32 / 48
     - 400, 131, 0, 0
     - 1, 1, 399, 132
     - 5.9 / 2.0
     - 41.6
     - resistance, low layers (over)
   * - ``net174``
     - 286
     - 0.91
     - 25.3 / 3.3
     - +664%
     - +365%
     - +66%
     - 633 / 144
     - 8 / 7
     - 50 / 44
     - 283, 21, 0, 0
     - 19, 5, 262, 0
     - 11.4 / 9.5
     - 23.8
     - resistance, low layers (over)
   * - ``net18132``
     - 490
     - 0.99
     - 60.9 / 8.0
     - +661%
     - +513%
     - +27%
     - 910 / 148
     - 8 / 6
     - 43 / 34
     - 435, 0, 55, 0
     - 0, 1, 489, 0
     - 6.2 / 1.0
     - 44.7
     - resistance, low layers (over)
   * - ``net5229``
     - 640
     - 0.96
     - 90.5 / 11.9
     - +660%
     - +544%
     - +25%
     - 1317 / 204
     - 11 / 8
     - 59 / 41
     - 262, 400, 0, 0
     - 0, 11, 245, 385
     - 6.0 / 2.3
     - 64.3
     - resistance, low layers (over)
   * - ``net534``
     - 460
     - 0.99
     - 35.1 / 4.7
     - +643%
     - +521%
     - +22%
     - 943 / 152
     - 5 / 8
     - 32 / 41
     - 373, 83, 0, 0
     - 0, 3, 370, 86
     - 9.6 / 0.9
     - 8.9
     - resistance, low layers (over)
   * - ``net4780``
     - 525
     - 0.99
     - 50.7 / 6.9
     - +634%
     - +507%
     - +24%
     - 1071 / 177
     - 5 / 10
     - 32 / 48
     - 386, 138, 0, 0
     - 0, 5, 388, 132
     - 7.6 / 5.3
     - 38.0
     - resistance, low layers (over)
   * - ``net9805``
     - 388
     - 0.94
     - 35.1 / 4.8
     - +629%
     - +485%
     - +26%
     - 825 / 141
     - 8 / 10
     - 46 / 48
     - 386, 21, 0, 0
     - 2, 0, 382, 3
     - 7.5 / 2.8
     - 34.1
     - resistance, low layers (over)
   * - ``net1600``
     - 599
     - 0.99
     - 69.9 / 9.8
     - +609%
     - +482%
     - +28%
     - 1008 / 173
     - 7 / 6
     - 39 / 34
     - 476, 0, 117, 0
     - 0, 0, 599, 0
     - 8.8 / 0.6
     - 41.2
     - resistance, low layers (over)
   * - ``net5228``
     - 556
     - 0.98
     - 61.9 / 9.0
     - +590%
     - +501%
     - +20%
     - 1096 / 182
     - 18 / 10
     - 82 / 48
     - 172, 338, 0, 48
     - 0, 4, 170, 382
     - 7.6 / 4.3
     - 65.5
     - resistance, low layers (over)
   * - ``net22889``
     - 325
     - 0.95
     - 27.0 / 4.0
     - +581%
     - +329%
     - +60%
     - 533 / 124
     - 10 / 10
     - 48 / 48
     - 0, 235, 104, 0
     - 0, 1, 91, 233
     - 5.0 / 1.5
     - 36.8
     - resistance, low layers (over)
   * - ``net22682``
     - 483
     - 0.99
     - 46.6 / 6.9
     - +574%
     - +562%
     - +5%
     - 970 / 147
     - 4 / 6
     - 28 / 34
     - 483, 0, 0, 0
     - 0, 0, 483, 0
     - 5.5 / 0.6
     - 27.5
     - resistance, low layers (over)
   * - ``net1572``
     - 434
     - 0.95
     - 44.9 / 6.7
     - +568%
     - +528%
     - +9%
     - 910 / 145
     - 7 / 6
     - 41 / 34
     - 428, 21, 0, 0
     - 2, 5, 427, 0
     - 7.6 / 2.4
     - 36.0
     - resistance, low layers (over)
   * - ``net22903``
     - 200
     - 0.90
     - 11.3 / 1.7
     - +567%
     - +458%
     - +20%
     - 454 / 81
     - 6 / 6
     - 37 / 34
     - 200, 14, 0, 0
     - 0, 0, 200, 0
     - 9.4 / 1.2
     - 16.1
     - resistance, low layers (over)
   * - ``net63``
     - 553
     - 0.97
     - 44.5 / 6.7
     - +562%
     - +367%
     - +44%
     - 859 / 243
     - 6 / 20
     - 34 / 103
     - 0, 345, 200, 0
     - 7, 2, 199, 345
     - 23.0 / 5.3
     - 2.0
     - resistance, low layers (over)
   * - ``net16823``
     - 265
     - 0.98
     - 21.4 / 3.2
     - +559%
     - +371%
     - +41%
     - 562 / 130
     - 6 / 10
     - 41 / 55
     - 0, 262, 0, 0
     - 1, 9, 0, 254
     - 8.0 / 11.2
     - 32.3
     - resistance, low layers (over)
   * - ``net8040``
     - 340
     - 0.98
     - 31.2 / 4.8
     - +556%
     - +474%
     - +16%
     - 698 / 122
     - 4 / 8
     - 28 / 41
     - 0, 338, 0, 0
     - 0, 1, 0, 338
     - 9.8 / 1.6
     - 34.1
     - resistance, low layers (over)
   * - ``net285``
     - 719
     - 0.99
     - 92.0 / 14.1
     - +553%
     - +520%
     - +14%
     - 1460 / 251
     - 10 / 13
     - 59 / 65
     - 552, 166, 0, 0
     - 1, 13, 558, 147
     - 12.0 / 14.7
     - 58.4
     - resistance, low layers (over)
   * - ``net1612``
     - 613
     - 0.98
     - 79.3 / 12.2
     - +552%
     - +526%
     - +11%
     - 1122 / 195
     - 10 / 9
     - 57 / 52
     - 538, 0, 76, 0
     - 1, 1, 611, 0
     - 13.5 / 2.2
     - 46.8
     - resistance, low layers (over)
   * - ``net9891``
     - 379
     - 0.92
     - 25.2 / 3.9
     - +550%
     - +402%
     - +31%
     - 610 / 139
     - 5 / 10
     - 26 / 48
     - 14, 373, 21, 0
     - 0, 2, 18, 358
     - 6.0 / 2.7
     - 1.3
     - resistance, low layers (over)

Over all long nets, the layers decide the result. A net's wire delay error
follows the difference in the share of its length on the low layers, in
both directions, while the capacitance part stays within a few percent:

.. list-table::
   :header-rows: 1

   * - Low-layer share, estimate minus detailed route
     - Nets
     - Wire delay error, median
     - Within 15%
     - Resistance part, median
     - Capacitance part, median
   * - under -0.3
     - 2,194
     - -47%
     - 10%
     - -45%
     - -1%
   * - -0.3 to -0.1
     - 1,804
     - -18%
     - 36%
     - -15%
     - -4%
   * - -0.1 to 0.1
     - 3,726
     - +7%
     - 53%
     - +10%
     - -3%
   * - 0.1 to 0.3
     - 1,680
     - +25%
     - 31%
     - +34%
     - -6%
   * - over 0.3
     - 2,309
     - +104%
     - 6%
     - +117%
     - -7%

.. list-table::
   :header-rows: 1

   * - Main cause of the wire delay error
     - Long nets
     - Share
   * - within 15%
     - 3,511
     - 30.0%
   * - resistance, low layers, estimate over extraction
     - 3,110
     - 26.6%
   * - resistance, low layers, estimate under extraction
     - 2,563
     - 21.9%
   * - capacitance per um, under
     - 777
     - 6.6%
   * - resistance, the flow's values against the kit's
     - 647
     - 5.5%
   * - capacitance per um, over
     - 452
     - 3.9%
   * - resistance, estimate against its guides
     - 393
     - 3.4%
   * - capacitance, length
     - 198
     - 1.7%
   * - resistance, vias
     - 61
     - 0.5%
   * - resistance, extraction against the kit's values
     - 1
     - 0.0%

Even the nets that keep their layers (share within 0.1) reach only 53%. Their
resistance part has a median of +10%, and three terms make it up:

* Extraction gives the kit's straight-wire resistance on the detailed
  routes (within 1% at the median), and the flow's values are 15% above it.
  That puts the estimate 9.5% over on a median net. The factor was fitted
  while the layer changes swung the errors both ways.
* The estimate is 3.8% above its own guides priced at its own values
  (median), which leave out the wire from each pin to its gcell centre.
* The detailed route has more vias than the guides (207,192 against 170,239
  over all long nets, 1.16 against 0.99 Mohm) and longer pin access (332 mm
  against 227 mm). The vias take 2% off the estimate's resistance on a median
  net and 14% or more on one net in twenty.

The capacitance part of these nets is -3% at the median and within 15% on
73% of them. For the check's other figure, the wire capacitance of the long
nets is within 15% on 78.6%, and of the 2,504 that miss, 2,339 miss on
capacitance per um (neighbours and cover) and 165 on length. The fitted
neighbour share of 0.27 averages what the extraction rules give each wire.

Conclusions
-----------

* Most long nets miss because the two routers put them on different layers
  (48% of long nets). No value per um can mend this, since the error goes
  both ways by up to a factor of seven.
* With the layers kept, the resistance factor should come down to the kit's
  value, and the estimate still misses one net in three on the spread of
  vias and pin access that the guides do not show.
* The capacitance figure needs a better model of each wire's neighbours and
  cover than one share for all wires.

The diagnosis leaves out nets with more than one driver and nets whose
slowest load has no wire in one of the two networks, as the check does.
