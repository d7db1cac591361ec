r21: spare clusters at placement, trials
========================================

The spare plan of "Spare cells" in the specification was tried at the
placement stage and carried through routing, on development builds of the
flow (``make final THREADS=8``), against the same flow without spares. The
trials ran at commits 3fb290b to a7ec5d2. Each full run to the routed block
took about three minutes.

.. image:: r21-spare-clusters.png
   :width: 600
   :alt: Placed block with its 93 spare clusters drawn as red boxes over the
         grey logic cells and the green SRAMs

The picture comes from ``make spare-picture`` on the placed block of
commit a7ec5d2.

Trials
------

The first placement covered every logic cell with clusters outside the
channels. Cells deep in the channels had no free place for a cluster within
reach: with the channels and 40 um around each macro kept free of clusters,
1,202 cells of the placement without spares lay more than 170 um from any
free place, most of them in the joint's channels beside the link tables. Cutting
the rows out of the channel middles kept cells within reach, but it pushed
the read-port logic of the link tables away from their pins. Placement fell
from +0.220 ns to -1.020 ns (-0.846 ns without spares), the tree step left 19
slew and 56 capacitance violations on the SRAM outputs, and global routing
overflowed by 8 tracks at the next table's corner. The flow now leaves the
rows as they are and lets a cluster stand in a channel's middle, at least
100 um from its ends, or beside a macro, only where a cell has no free place
within the radius. Ten clusters stand there.

A greedy cover scored by bins took 97 clusters and 1,008 spares, 2.53% of
the synthesized cells and over the 2.5% bound. Scoring each candidate by the
exact cells within its radius cut that to 89 clusters. Repair then resized
26 spare registers to ``sdfrtp_2`` and ``sdfrtp_4`` at the tree step, where
a spare drove a long scan link, so the spare registers are now held once
the tree is built. On the routed block 50 cells lay beyond 200 um of a full
cluster, 3 of them repair buffers added right after insertion and the rest
port buffers and repair buffers of the later stages. The cover now takes the
signal pins as targets, where the port buffers stand, and a second pass
after the repair that follows insertion covers the buffers that it adds.
That pass took one cluster.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow's timer, slow corner for setup)
     - Without spares
     - Rows cut in channel middles
     - Final plan, a7ec5d2
   * - Clusters, spare cells
     - none
     - 85, 943
     - 93, 982
   * - Share of the 39,782 synthesized cells
     -
     - 2.37%
     - 2.47%
   * - Setup after placement
     - +0.220 ns
     - -1.020 ns
     - +0.106 ns
   * - Setup and hold after the tree
     - +0.650, +0.102 ns
     - +0.404, +0.103 ns, 75 limit violations
     - +0.561, +0.101 ns
   * - Setup and hold on global routes
     - +0.587, +0.072 ns
     - overflow of 8 tracks, stopped
     - +0.604, +0.033 ns
   * - Setup and hold after routing
     - +0.662, +0.130 ns
     - not routed
     - +0.617, +0.091 ns
   * - Standard cells after routing, taps and fill excluded
     - 56,361
     - not routed
     - 58,446

The floorplan check on the placed block of a7ec5d2:

.. code-block:: text

    PASS scan_chains: 8 chains of 911 or 912 registers
    PASS spares-count: 982 spare cells, 2.47% of the 39782 synthesized cells, wanted 1.5% to 2.5%
    PASS spares-mix: 93 clusters, each with the 9 kinds and a tie cell
    PASS spares-reach: 0 of 56295 logic cells beyond 200 um of a full cluster, worst 196.1 um (_48072_ at (1008, 1816))
    PASS spares-inputs: 796 spare gates tied and unloaded, 93 spare registers tied, clocked and shift-enabled
    PASS spares-scan: 93 of 93 spare registers in the chains, 8 chains of 911 or 912 registers

The same check on the routed block of that build finds 15 of 57,420 logic
cells beyond 200 um, the worst 308.5 um (``rebuffer19`` at the south edge of
the east arm). All but one are buffers and inverters that repair added at
the tree and routing steps in places that held no cell at placement. The
other is a meter register that legalization moved to 200.4 um. The reach
target is held at placement, where the CI check judges it, and this gap on
the routed block is listed as a weakness.

The spares cost 0.045 ns of the routed setup slack in the flow's timer and
none of the hold margin that sign-off judges. Stage margins and sign-off's
slack were not measured in these trials. The release build gives them.
