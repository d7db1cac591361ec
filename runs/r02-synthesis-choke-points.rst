Synthesis cell count against CHOKE_POINTS
=========================================

The plan sets ``CHOKE_POINTS`` to 12 and lets you move it from 8 to 16 after
the first synthesis, to come nearest the planned 38,000 cells. Each row below
is one synthesis run of the full RTL at the slow corner (ss, 100 C, 1.60 V)
with registers kept by name, as ``make synth`` runs it, varying only the
package default in a scratch copy.

.. list-table::
   :header-rows: 1

   * - ``CHOKE_POINTS``
     - All cells
     - Logic cells (no buffers or ties)
   * - 8
     - 31,371
     - 31,326
   * - 9
     - 32,906
     - 32,861
   * - 10
     - 33,709
     - 33,664
   * - 11
     - 34,734
     - 34,689
   * - 12 (first synthesis)
     - 34,926
     - 34,881
   * - 13
     - 35,984
     - 35,939
   * - 14
     - 36,673
     - 36,628
   * - 15 (chosen)
     - 38,012
     - 37,783
   * - 16
     - 38,873
     - 38,590

At 12 the netlist has 6,479 registers and 148 clock gates. Each choke point
costs about 430 cells in each ringlet's meter. The value 15 comes nearest
38,000 (12 cells over), so the package now sets it. Throughput and latency do
not change with it. The synthesis estimate of the worst setup slack at the
slow corner was +0.02 ns at 12 and +0.007 ns at 15, on a meter bucket update
of 35 and 43 logic levels.

What was not checked here: the netlists at values other than 12 and 15 were
not placed, and no bench ran on them.

Second count after the scheduler and intake fixes
-------------------------------------------------

The fixes of r04 (held candidate, splice FIFO) added about 1,050 cells. Two
more synthesis runs of the RTL at commit ac7a152 gave:

.. list-table::
   :header-rows: 1

   * - ``CHOKE_POINTS``
     - All cells
     - Logic cells
     - Registers
   * - 14 (chosen)
     - 38,108
     - 37,872
     - 6,808
   * - 15
     - 39,062
     - 38,848
     - 6,942

The package now sets 14, which comes nearest 38,000 (108 over).
