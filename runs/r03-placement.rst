r03: first placement of the full design
=======================================

Run: ``make ci-flow THREADS=4`` at commit 4f43378 (``CHOKE_POINTS`` 15), from
synthesis through floorplan, grid, scan swap, global placement, scan
stitching, detailed placement, equivalence and the floorplan checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 38,012 (37,783 logic cells, 6,875 registers, 160 clock gates)
   * - Die
     - 2,929.28 x 1,952.96 um, notch above y = 976.48 and east of x = 1,464.64
   * - L area of the core
     - 4.191 mm2
   * - Utilization of the L
     - 45.1% at the floorplan, 48.9% placed
   * - Placed cell area
     - 0.486 mm2 (repair during placement added 17.6%)
   * - Scan chains
     - 8 of 859 or 860 flops
   * - Worst setup slack, estimated wires
     - +0.312 ns, TNS 0
   * - Equivalence of the placed, stitched netlist with the RTL
     - proved, with scan_en held at 0

Worst paths::

    slack levels  start                              end
    0.312     18  u_llm.u_head0.u_macro/dout1[23]    u_llm.u_head0.u_macro/web0
    0.506     16  u_llm.u_head0.u_macro/dout1[23]    u_llm.u_next.u_macro/web0
    0.548     15  u_llm.u_head0.u_macro/dout1[23]    u_llm.commit_valid[0]$_DFF_PP0_/D
    0.626     27  u_llm.commit_valid[0]$_DFF_PP0_/Q  u_llm.writing_empty[0]$_DFFE_PP_/D
    0.811     28  u_csr.u_core.quantum[11]$_DFFE_PP0P_/Q  u_sched0.group_pointer[8]$_DFFE_PP0P_/D

Diagnosis
---------

Every one of the five worst paths but two is a half-cycle path from an SRAM's
read data: the head table's tail field drives the word-collision compare of
the link tables and the write enables of the head, link and length macros in
half a cycle. These figures rest on the SRAMs' typical-only timing view with
the 10% derate, so they are estimates. The slack is inside the trial's bar
(within 5% of the period, -0.64 ns or better), but below the placement
margin of 0.60 ns that the technology setup derives, so the clock tree and
routing stages have little room on these paths.

What was not checked: hold, clock trees and routing.
