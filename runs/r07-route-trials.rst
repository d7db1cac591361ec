r07: routing trials that set the channels, padding and layer adjustments
=======================================================================

Runs from commit 46a9230 on, with ``CHOKE_POINTS`` 15, each judged at global
route before detailed routing. Slack is at the slow corner; hold is the worse
of slow and fast.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ns)
     - Hold (ns)
     - Overflow
   * - A
     - layer adjustments 0.45, 0.35, 0.1, 0.1 on met1 to met4
     - stopped at global route
     - +0.829
     - -0.034
     - 3,895
   * - B
     - lower adjustments, then one site of cell padding
     - global route
     - +0.07 to +0.85
     - about 0
     - 72 down to 0
   * - C
     - padding, adjustments 0.2, 0.1, 0, 0
     - stopped after repair
     - +0.482
     - +0.018
     - 0, then 10 to 15
   * - D
     - adjustments 0.15, 0.05, 0, 0
     - GDS
     - +0.606
     - +0.098
     - 0
   * - E, F
     - port buffers before and after placement
     - stopped at global route
     - -0.475 and +0.789
     -
     - 5 and 5
   * - G
     - 60 um channels, test_mode path excluded in the flow
     - stopped at global route
     - +0.531
     -
     - 12
   * - H
     - 70 um channels
     - GDS
     - +0.939 at sign-off
     - +0.128
     - 0
   * - J
     - the committed flow
     - GDS and views
     - +0.749 (sign-off +0.758)
     - +0.122
     - 0

Causes and fixes
----------------

* Run A: logic for the SRAM ports piled up at macro corners and channel
  mouths (the north-west corner of ``u_next``, the east face of the station
  table, an occupancy table's corner), mostly on met2. Lower adjustments
  alone left 1 to 16 tracks over. One site of padding per cell cleared it; a
  density of 0.4, a 25 um halo and two sites of padding were all worse.
* Run C: repair after global routing buffered 21 nets into the SRAMs against
  switching neighbours, which no limit asks for, and those buffers overflowed
  the corners. Repair of limits now runs only when a limit fails, and setup
  repair changes few cells.
* Runs E to G: the 60 um channel between ``u_length`` and the north arm's
  SRAMs carries the traffic from the west strip to the arm and stayed 5 to 12
  tracks over, so channels are now 70 um. ``buffer_ports`` runs after
  placement, since before it the worst paths moved by 0.5 ns.
* Runs H and J: with the test controls free, the flow timed the register
  port against ``clk`` as a crossing that neither mode has, and the reset
  bypass of ``test_mode`` as a recovery path; the flow leaves both out and
  adds the shift mode's hold check of the ``csr_*`` inputs against ``clk``,
  which had missed by 0.043 ns at the fast corner.

A full sign-off run on run J passed drc, lvs, routing, antenna, grid, IR
(0.14% drop), power (99.8 mW, SRAM power estimated), slack (setup +0.758 ns,
hold +0.125 ns), clocks, electrical, equivalence, rtl, bench and gatesim. It
failed on ``record``, which needs a committed ``runs/signoff.csv``, and was
open on mutants with the bench of that time. That run used the RTL before
commit acf5f2a, so r06 is the record of the current RTL.

The 50 markers of the flow's own router check are the ringlet 1 egress pins
on the notch edge, which the router treats as touching an obstruction.
Sign-off's routing check reports none. The LEF abstract obstructs the whole
rectangle, notch included, so a top level that places the neighbour's buffer
in the notch must cut it out.
