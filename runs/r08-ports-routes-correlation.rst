r08: the register reset's port buffer, channel mouths, RC correlation and stage margins
=====================================================================================

Trials on the routed block of commit b436795 (``CHOKE_POINTS`` 14), each a
full flow to GDS in about five minutes, followed by the project's own checks
and ``signoff run --only`` on the layout. The last trial ran on the RTL that
follows the second review of the plan.

Port buffer
-----------

Placement repair put a buffer on ``reg_rst_n`` for slew and left the first
stage of the register-domain reset synchronizer on the port net, so
``buffer_ports`` saw a buffered port and skipped it. The flow now checks every
input port after each repair (``buffer_bare_ports`` in the flow library) and
puts one more buffer at a port whose net still meets logic; it found
``reg_rst_n`` after the clock tree's repair. An earlier fix that marked the
port nets dont-touch had overflowed global routing. ``electrical`` then
passed 19 of 20 items, the twentieth being the pending row that no longer
failed.

Channel mouths
--------------

Each small change moved one to four tracks of overflow between the gcells at
the mouths of the macro channels: one met1 track where the channels meet
above the link macros (under 118 repair buffers), and four vertical tracks
where the channel between the link macros opens toward the station table.
In both places the whole layer was lightly used (met1 17%, met2 7%), so the
global-route adjustments went from 0.15 and 0.05 to 0.10 and 0 on met1 and
met2. Trials with 200 congestion iterations and with resistance-aware routing
kept the overflow; 0.5 and 0.3 on met1 and met2 overflowed by 2,053 tracks.

.. list-table::
   :header-rows: 1

   * - Adjustments met1, met2
     - Overflow, first global route
     - Detailed routing
   * - 0.15, 0.05
     - 1 (trial netlist), 4 (revised RTL)
     - not started
   * - 0.10, 0.05
     - 0 (trial netlist), 4 (revised RTL)
     - 50 notch markers
   * - 0.10, 0
     - 0 (revised RTL)
     - 50 notch markers
   * - 0.5, 0.3
     - 2,053
     - not started

RC correlation
--------------

The correlation script estimated the global routes with ideal clocks, which
gives clock nets no parasitics, so 372 long clock nets counted as misses. With
the trees propagated, as the flow times them, the share of long nets within
15% rose from 83.8% to 88.4% for capacitance, and from 28.1% to 28.8% for wire
delay.

The wire delay scatter follows the layers. Over 5,065 long nets, the detailed
router put a different share of a net's length on met1 and met2 than the
global route did by more than 0.3 in 38% of them, in both directions, though
the totals per layer agree within 5 points. met1 and met2 have seven times
the resistance of met3 and met4 per micron.

.. list-table::
   :header-rows: 1

   * - Low-layer share, global minus detailed
     - Nets
     - Wire delay error, median
     - Within 15%
   * - under -0.3
     - 1,012
     - -49%
     - 10%
   * - -0.3 to -0.1
     - 808
     - -19%
     - 35%
   * - -0.1 to 0.1
     - 1,570
     - +7%
     - 50%
   * - 0.1 to 0.3
     - 704
     - +28%
     - 28%
   * - over 0.3
     - 1,014
     - +106%
     - 5%

Routing in detail without timing weights left the figure at 28.9%. Even nets
that keep their layers reach only 50%, so the estimate would also need the
detailed route's topology. The wire-delay target for long nets stays missed.

As a probe, OpenROAD's own detailed router took the same global routes (DEF
and guides written before detailed routing, revised RTL). It kept the layers
far better: the mean difference in a long net's met1 share of horizontal
wiring was 0.06 against 0.33, and in its met2 share of vertical wiring 0.02
against 0.24. After its first two passes it still had 10,727 violations, and
the extraction of the flow refuses a layout with shorts, so the correlation
on that route was not measured. The flow's router, given the 14,701 nets
whose guides span over 80 um as nets to route first and without timing
weights, still moved them (mean differences 0.28 and 0.23). Since nets that
keep their layers reached only half the target above, the flow keeps its
router as it was.

Stage margins
-------------

The stage losses come from capacitance. The estimates put wire capacitance
about 10% under extraction, on the short nets of the worst paths (the meters'
bucket logic) more than on the long ones.

.. list-table::
   :header-rows: 1

   * - Neighbour share in the technology setup
     - Loss at 95%, clock tree
     - Loss at 95%, global route
     - Long nets within 15%, capacitance
     - Wire delay median
   * - 0.27 (fitted)
     - 0.258 ns
     - 0.237 ns
     - 88.4%
     - +3.1%
   * - 0.35
     - 0.105 ns
     - 0.086 ns
     - 82.0%
     - +5.8%

A share of 0.35 would meet a small global-route margin, but it pushes the
long nets 10% over extraction and the median wire delay past 5%. The share
stays at 0.27, and the margins cover the measured loss instead. On the
revised RTL, with a global-route margin of 0.30 ns, the losses were:

.. code-block:: text

    stage-margins: place margin 0.60 ns,  97.0% within it, loss median +0.285, 95th +0.575
    stage-margins: cts   margin 0.50 ns,  99.0% within it, loss median +0.255, 95th +0.415
    stage-margins: grt   margin 0.30 ns,  95.0% within it, loss median +0.196, 95th +0.296

95.0% leaves nothing, so the global-route margin went to 0.35 ns, 50 ps over
the measured loss. Global route then repairs toward 0.35 ns of slack; its
worst slack was +0.673 ns, so the repair has nothing to do, and the layout
does not change.

The same trial gave, for the other own checks: scan shift through 8 chains
of 852 to 853 registers (6,818 in all), 9 of 9 control outputs known after
reset on RTL and netlist, utilization 45.0% at the floorplan and 47.3%
routed, RC correlation 89.0% and 30.0% of long nets within 15% (medians
-3.9% and +3.2%).

On that last trial, ``signoff run --only slack,electrical,routing,antenna``
passed slack (45 of 45 items, setup +0.858 ns, hold +0.115 ns), routing and
antenna, and failed electrical only on the pending row of the port buffer,
which no longer failed.

Not checked in these trials: DRC, LVS, IR and the function checks, which the
full sign-off run covers.
