r14: layer pairs and rule-priced estimates for the long-net RC correlation
==========================================================================

The diagnosis of r10 found three causes behind the long nets' RC correlation
on the routed block of commit 026e40d: the two routers put about half of the
long nets on different layers, the flow's resistance is 15% above the kit's
on wires that keep their layers, and one neighbour share prices every wire's
capacitance alike. Three attempts followed, one per cause. On the
commit that they ran on, a4 with c2 gave the best figures; on the revised
RTL the flow keeps c2 alone, for the reason given in "On the revised RTL"
below. Each run is a full flow from the same RTL and outline
to the final stage with ``THREADS=4``, followed by ``make rc-correlation``
and ``make stage-margins``, unless the table says otherwise. OpenROAD's
detailed router ran beside them on four more threads.

Results
-------

Long-net shares are the nets over 100 um within 15% of extraction. Stage
margins give the share of the 200 worst endpoints inside each margin, with
the 95th percentile of the loss. Slack is that of the flow's final stage,
and DRC is the flow's own router check, whose 50 markers are the notch pins
of r07.

.. list-table::
   :header-rows: 1

   * - Run
     - Net capacitance, long nets, median
     - Wire delay, long nets, median
     - Stage margins, place, cts, grt
     - Overflow, DRC
     - Setup, hold (ns)
     - Route stage
   * - r09 flow (026e40d)
     - 89.0%, -3.9%
     - 30.0%, +3.2%
     - 97.0% (0.589), 99.0% (0.396), 96.5% (0.294)
     - 0, 50
     - +0.802, +0.115
     - 45 s
   * - a1, met3 and met4 for nets spanning over 60 um
     - not routed
     - not routed
     - not measured
     - 0, 141,330 after two rounds
     - -0.126, -0.149 at global route
     - stopped
   * - a1, over 100 um, with c2
     - not routed
     - not routed
     - not measured
     - 0, 98,992 after two rounds
     - +0.318, -0.042 at global route
     - stopped
   * - a1, over 200 um
     - 83.9%, -4.3%
     - 40.4%, +3.8%
     - 84.5% (0.990), 76.5% (0.971), 78.5% (0.502)
     - 0, 50
     - +0.537, +0.108
     - 710 s
   * - a1, over 200 um, with c2
     - 89.9%, -0.5%
     - 42.5%, +1.4%
     - 84.0%, 78.5%, 96.5%
     - 0, 50
     - +0.440, +0.115
     - 682 s
   * - a2, met1 adjustment 0.50, with c2
     - not routed
     - not routed
     - not measured
     - 111, not routed
     - +0.499, +0.053 at global route
     - stopped
   * - a3, detailed route held to each long net's global layers, with c2
     - 96.4%, -0.4%
     - 49.0%, +0.9%
     - 96.5% (0.590), 99.0% (0.406), 97.0% (0.076)
     - 0, 50
     - +0.775, +0.114
     - 117 s
   * - a4, layer pairs in both routers, with c2
     - 96.0%, -0.7%
     - 68.8%, +1.0%
     - 94.5% (0.601), 97.0% (0.417), 99.5% (0.074)
     - 0, 50
     - +0.801, +0.122
     - 157 s
   * - b, OpenROAD's detailed router on the r09 guides
     - 89.9%, -5.4%
     - 66.8%, +2.1%
     - 78.0% (0.884), 75.0% (0.802), 86.5% (0.184), with c2
     - 0, 50 and 429 antenna violations
     - +0.566, +0.124
     - 79 min of detailed routing
   * - b, estimated as in c2
     - 97.3%, -1.6%
     - 75.3%, -0.5%
     - as above
     - as above
     - as above
     - as above
   * - c1, kit resistance, estimate of the r09 routes only
     - 89.0%, -3.9%
     - 32.4%, -1.7%
     - not measured
     - 0, 50
     - as r09
     - as r09
   * - c2, global routes priced by the extraction rules
     - 96.0%, -0.0%
     - 34.2%, +1.0%
     - 97.5% (0.558), 99.0% (0.374), 100% (0.068)
     - 0, 50
     - +0.784, +0.120
     - 44 s
   * - a4 with c2 and the refitted margins
     - 96.0%, -0.7%
     - 68.8%, +1.0%
     - 96.0% (0.601), 97.0% (0.417), 99.5% (0.074)
     - 0, 50
     - +0.801, +0.122
     - 165 s

The global-route margin was 0.35 ns in r09, a1, a2 and c2, and 0.15 ns in
a3, a4 and b. The place margin was 0.60 ns in every run but the last. Net
capacitance now meets its target. Wire delay is at 68.8% of long nets
against 95% and stays open.

a: one layer plan for both routers
----------------------------------

OpenROAD's global router takes layer ranges for signals and clocks only, not
per net, so every plan went through the router's own per-net range (a hook
in ``tools/``), which holds for global routing, repair and detailed routing.

The first plan (a1), met3 and met4 for every net whose pins span more than a
length, failed. At 60 um (15,518 nets) global routing had no overflow, but
its slack fell to -0.126 ns and the detailed router left 141,330 violations,
81% of them shorts on met3 and met4, and stopped with "this layout does not
close". 100 um (10,615 nets) left 98,992. At 200 um (4,387 nets) the route
closed in 710 s, and the wire delay share rose to 40.4%, but the forced nets
took 14.6% more capacitance for 1.9% more length (their wire delay fell by
40%), and the drivers' extra load cost 0.27 ns of slack and all three stage
margins. A higher met1 adjustment (a2), which would push long horizontal
runs off met1 in global routing, overflowed by 111 tracks and moved only 6%
of met1's demand.

The plans that worked leave the layers to the global router and hold the
detailed router to them. Held to the range of its global route's own layers
(a3), a long net still kept horizontal length on met1 or met3 and vertical
length on met2 or met4 as it liked, and 42% of the nets routed on met1, met2
and met3 stayed within 15%. Attempt a4 gave each net whose guides
span more than 60 um the pair of adjacent layers (met1 and met2, met2 and
met3, or met3 and met4) that carries most of its first global route, and
routes globally again:

.. code-block:: text

    Long nets by layer pair: met1-met2 8263 met3-met4 3266 met2-met3 6823
    Global routing overflow: 0 tracks
    Detailed routing: 50 violations
    route: done in 165 s

The second global route had no overflow, and its slack (+0.638 ns, hold
+0.054 ns) was better than that of the unplanned route of c2 (+0.562 ns).
Both routers then put 11,589 of 11,791 long nets on the same layers
(low-layer share within 0.1), against 3,726 of 11,713 before. The final
slack did not move. The place margin held only 94.5% of the endpoints at
0.60 ns (95th percentile 0.601 ns) and is now 0.65 ns. It only measures
placement, since placement repair does not read it.

b: OpenROAD's detailed router
-----------------------------

The guides and an unrouted DEF were written from the routed database of the
reference build, and ``detailed_route`` in OpenROAD ran on them with four
threads (signals on met1 to met4, clocks on met3 and met4). It took 79
minutes and 14 passes, with 24,670, 10,615, 9,573, 2,440, 795, 299, 171,
134, 80, 75, 5, 4, 4 and 0 violations. The route was read back with the
guides, and the flow's ECO and final stages ran on it.

OpenROAD's router kept the layers (10,819 of 11,831 long nets within 0.1 of
the low-layer share) and reached 66.8% on wire delay with the flow's
estimate, 75.3% with c2. It has no timing weights, and the final slack fell
to +0.566 ns, which breaks the place and clock-tree margins. It also left
429 antenna violations that the flow's router cures while it routes, and it
takes 79 minutes where the flow's router takes one. The flow keeps its own
router. Routing the layer pairs of a4 with OpenROAD's router was started but
had not ended when this record was written.

c: an estimate that prices what the detailed router builds
----------------------------------------------------------

The flow's estimate already models the detailed route's structure. In its
SPEF the driver of ``_00609_`` reaches its met2 wire through 13.8 ohm (mcon
and via of the kit, 9.3 and 4.5 ohm), each load through a stack down to li1
(17.2 ohm at the register), each layer change through one via (3.41 ohm for
via3), and it adds wire from each pin's gcell to the pin. What the diagnosis
found wrong were the values: the 1.15 resistance factor on every layer, and
one neighbour share of 0.27 for every wire's capacitance.

With the factor at 1.00 (c1), the wire delay share moved from 30.0% to
32.4%. A fit of the extracted resistance of every long net gave 1.00 times
the rules' straight wire plus 0.97 times the kit's vias. In c2 the
technology setup names the slow corner's extraction rules for the estimate,
and a hook has the router price global routes by them, so that the estimate
foretells extraction from the same tables. The route stage's repair and the
checks then see the same estimate. Net capacitance came within 15% on 96.0%
of long nets, at a median of -0.0%, and the loss from global routing to
sign-off fell from 0.29 to 0.07 ns. The layer changes still held the wire
delay at 34.2%.

Pricing each estimated via 10% to 40% higher, for the 32% more vias of the
detailed routes, lowered the share when the diagnosis of a4 was recomputed
with it (68.2% to 54.7%), since the extra vias are spread unevenly over the
nets. No via factor was added.

Fitted figures on the commit of these trials
--------------------------------------------

* Global-route margin, 0.35 to 0.15 ns. With c2, 95% of the worst endpoints
  lost at most 0.068 ns from global routing.
* Place margin, 0.60 to 0.65 ns, as in a above, for a4.
* Neighbour share and resistance factor, unchanged at 0.27 and 1.15. Global
  routes no longer use them, and they shape only the placement estimates.

Sign-off slack
--------------

``signoff run --only slack -j 4`` timed the layouts at sign-off's corners.
The detailed router's seed (``-or_seed``, 0 in the flow) moves the setup
slack by tens of picoseconds, so both flows ran with a second seed too.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, seed 0 (ns)
     - Hold, seed 0 (ns)
     - Setup, seed 7 (ns)
     - Hold, seed 7 (ns)
   * - r09 flow
     - +0.870
     - +0.117
     - +0.882
     - +0.117
   * - c2
     - +0.837
     - +0.115
     - not run
     - not run
   * - a4 with c2
     - +0.828
     - +0.114
     - +0.869
     - +0.113

In every layout the worst path runs in half a cycle from the read data of
one of the SRAMs ``u_llm.u_next`` and ``u_llm.u_head0`` to the controls of
one of them, as in r03. Over the two seeds a4 with c2 is 27 ps lower on
setup and 3 to 4 ps lower on hold. With seed 7 its correlation was 96.1% and
69.1%.

What remains
------------

The final diagnosis (``make rc-diagnosis``) counts the long nets that still
miss on wire delay by main cause:

.. code-block:: text

    rc-diagnosis:   8107   68.8%  within
    rc-diagnosis:   1441   12.2%  resistance, vias (under)
    rc-diagnosis:    442    3.7%  capacitance, per micron (under)
    rc-diagnosis:    366    3.1%  capacitance, per micron (over)
    rc-diagnosis:    333    2.8%  capacitance, length (over)
    rc-diagnosis:    312    2.6%  resistance, low layers (under)
    rc-diagnosis: vias 171521 against 226501 (993194 against 1236584 ohm), pin access 228154 against 292718 um

The detailed router adds vias and pin-access wire that the guides do not
show, and not evenly, so no value per um or per via closes the gap. The
wire-delay target stays open in ``signoff/pending``.

Not checked in these runs: the sign-off command beyond its slack check, so
DRC, LVS, antenna, IR and the function checks were not rerun on the new
layout, nor were the reset and equivalence checks. ``make scan-shift``
passed on the new routed netlist (8 chains, 6,818 registers). The a1 runs
over 60 and 100 um were stopped after the router's two rounds, since it
rests after them.

On the revised RTL
------------------

The revision of r13 (f0ceccb and later) brought the scheduler's eligibility
masks, paths of about 28 stages, among the 200 worst endpoints. Each run
below is a full flow of the revised RTL to the final stage with 6 to 8
threads, then the project's checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Net capacitance, long nets
     - Wire delay, long nets
     - Stage margins, place, cts, grt (95th loss)
     - Setup, hold at the final stage (ns)
   * - a4 with c2, margins 0.65, 0.50, 0.15
     - 96.4%
     - 68.3%
     - 95.5%, 64.5% (1.01), 94.0% (0.17)
     - +0.757, +0.096
   * - the same, tree margin 1.05, global 0.20
     - not kept
     - 67.6%
     - 32.0% (1.74), 98.5%, 100%
     - +0.689, +0.099
   * - pairs met2-met3 and met3-met4 only, with c2
     - not routed
     - not routed
     - not measured
     - 5,103 router violations
   * - c2 alone, margins 0.65, 0.50, 0.15
     - 96.7%
     - 35.2%
     - 98.0%, 93.0% (0.66), 98.0%
     - +0.887, +0.091
   * - c2 alone, tree margin 0.70
     - not kept
     - 35.7%
     - 97.0%, 89.0% (0.82), 100%
     - +0.934, +0.101
   * - c2, neighbour share 0.40
     - not kept
     - 34.5%
     - 60.5%, passed, passed
     - +0.465, +0.083
   * - c2, neighbour share 0.34 (the flow now)
     - 97.1%
     - 35.0%
     - 99.5% (0.36), 100% (0.11), 100% (0.05)
     - +0.869, +0.092

The losses from the tree came from capacitance, not from repair. The path
into ``u_sched0.mask[196]`` had the same cells after the tree and after
global routing, and each of its nets took 10 to 20% more capacitance once
routed, which added 0.92 ns over its 28 stages. With the long nets held to
their layer pairs the placement estimate also misses the resistance of the
nets kept on met1 and met2. Raising the tree's margin moved the worst
endpoints rather than covering them. Since global routes are priced by the
extraction rules in c2, the neighbour share acts only on the estimates from
placement, and 0.34 brings them up to the capacitance of those dense paths.
At 0.40 repair after placement overshot.

The flow therefore keeps c2 with a neighbour share of 0.34 and the margins
0.60, 0.50 and 0.15 ns. Net capacitance meets its long-net target (97.1%)
and both medians meet 5%. Wire delay stays at 35.0% of long nets, against
the 68% that the layer pairs reached at the cost of the stage margins, and
the row stays in ``signoff/pending`` with this figure and cause.

