r12: router markers at the notch pins
=====================================

The flow's detailed router ends every run with 50 markers, one for each
ringlet 1 egress pin, and sign-off's routing, DRC and LVS checks pass the same
layout (r09). This record reads the markers on the layout of commit 3eea2df,
whose RTL, constraints and flow up to the GDS are those of r09, built with
``make final THREADS=8``.

What the router reports
-----------------------

The router names the rule itself. It models the die's missing quarter as an
obstruction on every layer, and counts a pin shape that touches it as a short:

.. code-block:: text

    [WARNING DRT-9950] 50 violations lie between ports or fixed metal and a notch of the die,
      which counts as an obstruction (first: r1_egr_data[0]). No wire mends them.
    [INFO DRT-0199]   Number of violations = 50.
    Viol/Layer        met3
    Short               50

Each marker is 2 nm wide and centred on the notch edge at x = 1,501.44 um,
as tall as the pin (0.3 um):

.. code-block:: text

    violation type: Short
        srcs: net:r1_egr_data[0] obstruction:
        bbox = (1501.4390, 1040.5900) - (1501.4410, 1040.8900) on Layer met3

The pin itself ends on that edge. Its shape is 0.8 by 0.3 um on met3, centred
0.4 um inside the die edge and on a met3 track (y = 0.34 + 0.68 n), as the
floorplan script places it:

.. code-block:: text

    DIEAREA ( 0 0 ) ( 0 2001920 ) ( 1501440 2001920 ) ( 1501440 1000960 ) ( 3002880 1000960 ) ( 3002880 0 ) ;
    - r1_egr_data[0] + NET r1_egr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 1501040 1040740 ) N ;

So the pin spans x = 1,500.64 to 1,501.44 um and only abuts the notch.

What the GDS holds
------------------

The final GDS was read with KLayout's Python module. On every layer, the
shapes were intersected with the notch (x above 1,501.44 um and y above
1,000.96 um) and, separately, tested for contact with it:

.. code-block:: text

    top bbox um 0.0 0.0 3002.88 2001.92
    235/4 overlap 0 touching 1
    70/20 overlap 0 touching 50
    70/16 overlap 0 touching 50
    shapes overlapping the notch with area: 0

No shape of the block has any area in the notch. The only contacts are the
die boundary (235/4) and the 50 met3 pin shapes (70/20 drawing, 70/16 pin),
each along a zero-width segment of the edge.

Conclusion
----------

None of the 50 markers is a violation. A block pin must reach its edge, so
that the chip's wire can land on it from outside, and the kit's rules know no
die edge: two shapes of one net that abut are one shape, and the notch holds
no shape of another net. Pulling the pins in from the edge would remove the
markers but leave the chip's router a gap to cross. The pins stay as placed,
and the flow's router count of 50 at the end of routing is expected. Sign-off
passed ``routing`` (5 of 5 items), ``drc`` (3 of 3) and ``lvs`` (11 of 11) on
this layout in r09. A neighbour block placed in the notch must keep its own
met3 shapes at the kit's met3 spacing from these pins, as for any abutting
block; the integration notes say so.
