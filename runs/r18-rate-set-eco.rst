r18: rate-set ECO on the routed block of release 1.0
=====================================================

Release 1.1 changes one condition in each of the 28 bucket registers' next
state (14 choke points a ringlet): a set in place keeps the bucket when its
rate is above 0. The ECO implements it on release 1.0's routed database
(``build/voq/eco/voq.odb``) without synthesis or placement of the block.

Netlist search
--------------

No tool computes a functional patch, so ``eco/find_points.py`` finds one in
release 1.0's final netlist. In each bucket's logic the update's set bit
enters only through the clear of that point, so the release 1.1 rule is the
old logic with the set bit gated by the point's keep term (valid, and the
update at its position) and by a rate above 0. For each point the search
evaluates the meter's logic on 4,096 random vectors with the kit's cell
functions, finds the keep term by its signature (from the position compares
of the order register for u_meter0 point 9, and from an equality compare of
its own for point 13, where neither exists as a net), lists the cells that
the set bit reaches in the bucket logic, and clones those shared with other
logic. It then checks on the same vectors that the patched bucket inputs
follow the new rule and that no other register input or clock-gate enable
of the meter changes. The search gave 106 cells with 87 pins moved: 28
gates of the set bit, 54 clones, 12 cells for the two keep terms that had
no net (one for point 9, eleven for point 13), and for each meter an OR
tree of its 16 rate bits with its inversion (12 cells in all).

Layout
------

``eco/rate_set.tcl`` adds the cells by name, places each one at the middle
of the cells that it connects and legalizes the new cells alone, with every
start cell locked. A new load that lies more than 40 um from a start cell's
driver gets a buffer beside that driver (82 of them), since the start cell
cannot be sized. The limits are then repaired with every start cell and
every untouched net held, and the changed nets are routed again.

The first layout trial repaired antennas over the whole block after the
incremental global route. That added 531 metal bridges on 564 nets and 60
load gates, and sign-off's ``frozen`` check counted 986 rerouted nets and
269 added cells against goals of 450 and 250. Holding the untouched nets
during the antenna repair (``-spare_given``) and the detailed route left 15
bridges, all on changed nets. A trial that also left out the router's own
antenna cure finished with 11 antenna violations, so the cure stays in.

.. code-block:: text

    ECO: start setup 0.870 ns, hold 0.092 ns
    ECO: 106 cells to add, 87 pins to move
    ECO: 82 far loads tapped beside their drivers
    ECO: limits before repair slew 63 capacitance 5 fanout 0
    ECO: limits after repair slew 0 capacitance 0 fanout 0
    ECO: 209 cells added, 0 resized, 0 moved
    ECO: 412 nets to route again
    ECO: detailed routing left 50 violations
    ECO: setup 0.871 ns, hold 0.092 ns after the patch
    Final: 50 routing violations
    Final: 0 antenna violations

The 50 routing markers are the notch pins of r12. Sign-off counts 448
rerouted nets: the 412 nets of the patch, with 36 more found when the start
block's wiring is compared. Of the start block's nets, 239 have new wires,
86 of them outside the patch, where a new cell was placed on their wire and
the router moved it.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, slow corner for setup)
     - Release 1.0 routed block
     - After the ECO
   * - Setup, worst (flow's timer)
     - +0.870 ns
     - +0.871 ns
   * - Hold, worst (flow's timer)
     - +0.092 ns
     - +0.092 ns
   * - Cells added, removed, moved, resized
     - 
     - 209, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     - 
     - 448
   * - Limit violations
     - 0
     - 0

A trial sign-off of this layout proved the ECO netlist equal to the patched
RTL synthesized afresh (``equiv``, 6 of 6) and passed ``frozen`` (ports,
pins, pin order, outline, clock tree, placement), ``slack``, ``electrical``
and ``structure``. Its ``design`` check failed on the thirteenth bench run
of the patch's first version, which r17 describes. The full sign-off of
release 1.1 is r19.
