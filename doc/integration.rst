=================
Integration notes
=================

The scheduler is one hardened block with an L-shaped outline, a 3:2
rectangle whose northeast quarter is left to the neighboring ringlet-1
transit buffer. The outline was fixed at RTL freeze: the die is 3,002.88 by
2,001.92 um, with the notch above y = 1,000.96 um and east of x = 1,501.44
um. The hand-off LEF gives the bounding box as the macro's size and cuts
every obstruction to the L, so the notch is free for the transit buffer. The
ports, formats and registers are specified in "VOQ add-queue scheduler
interface".


Resets
======

``rst_n`` resets the core domain and ``reg_rst_n`` the register-clock half
of the register port. Both are active low, asserted asynchronously and
released through synchronizers inside the block, so you can drive them from
any chip reset.

You must drive the client and the transmitter from the same reset as
``rst_n``. A core reset returns every block to the pool, including the blocks
that the client has allocated and the blocks that the transmitter has not yet
freed. A block that either of them kept across the reset would later be
handed out a second time, and two frames would share it. The block range
checks catch only block numbers that have not been handed out since the
reset, so they do not catch this case.

After the release of ``rst_n`` the block clears its tables for 256 cycles and
keeps every ready and valid output low, except ``r0_choke_ready`` and
``r1_choke_ready``, which rise in the first cycle after the release: the
meters take choke updates during the sweep. The meters are cleared by the
reset, so the fairness unit sends its choke state again once they have
risen. A register reset alone abandons the
register access in flight and leaves traffic running.


Pins
====

The pins are on met2 and met3. Each edge faces the unit that uses its pins.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Ports
   * - West (x = 0)
     - ``desc_*``, ``alloc_req_*``, ``alloc_rsp_*``, ``free_*``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - East (x = 3,002.88 um)
     - ``r0_egr_*``
   * - Notch edges (x = 1,501.44 um above y = 1,000.96 um, and
       y = 1,000.96 um east of x = 1,501.44 um)
     - ``r1_egr_*``
   * - North (y = 2,001.92 um)
     - ``r0_choke_*``, ``r1_choke_*``
   * - South (y = 0)
     - ``csr_*``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``

The coordinates are those of the first estimate.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 50

   * - Clock
     - Port
     - Frequency
     - Notes
   * - Core
     - ``clk``
     - 77.76 MHz (12.86 ns)
     - Line clock of the 128-bit OC-192 path. Setup uncertainty 0.4 ns,
       hold 0.05 ns.
   * - Register
     - ``reg_clk``
     - 50 MHz (20 ns)
     - Asynchronous to ``clk``, with no phase relation required. Setup
       uncertainty 0.6 ns, hold 0.05 ns.
   * - Scan shift
     - ``clk``
     - 25 MHz (40 ns)
     - Clocks every register, the register domain included, while
       ``test_mode`` is 1

Every external delay below counts from the mean arrival of the clock at the
block's port registers. The block's timing views give that arrival.


Port budgets
============

The block assumes a ``sky130_fd_sc_hd__buf_4`` driving each input and a
20 fF load on each output. You must deliver each input no later than its
external delay after the clock, and capture each output allowing for its
external delay. The minimum external delay is 0 ns for every port, so the
chip must not change an input before the clock reaches the block's port
registers.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Edge
     - Clock
     - External delay, each way
   * - ``desc_*``, ``alloc_req_*``, ``alloc_rsp_*``, ``free_*``
     - West
     - ``clk``
     - 5.1 ns
   * - ``r0_choke_*``, ``r1_choke_*``
     - North
     - ``clk``
     - 5.8 ns
   * - ``r0_egr_*``
     - East
     - ``clk``
     - 6.4 ns
   * - ``r1_egr_*``
     - Notch
     - ``clk``
     - 6.4 ns
   * - ``csr_*``
     - South
     - ``reg_clk``
     - 9.0 ns

The ready outputs are held to the same external delay as the inputs of their
interface. The derivation of what these delays leave inside the block is in
"VOQ add-queue scheduler specification", section "Port budgets".


Power
=====

The block's power pins are on met5 at the ends of its horizontal met5
straps, and the block grid uses met4 and met5. Tie the block's met5 straps to
the chip's met5 straps at those pins. The macros are fed from the same nets
through their met4 rings.

The block's static IR drop is held to 3% of the supply on each rail (54 mV at
1.80 V), measured from its met5 pins at the power of its workload run with
5 mW for each 256x32 and 7 mW for each 512x32 macro. The macro figures are
estimates. The drop of the chip's grid down to these pins adds to the
block's own, so the chip must budget its own share on top of the block's 3%
and keep the sum within the chip's limit. The run records give the block's
power and its measured drop.


Scan
====

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, balanced
within one flop. Each holds about 560 flops at the expected 4,500 registers.
In functional operation hold ``test_mode`` and ``scan_en`` at 0.

To shift, set ``test_mode`` and ``scan_en`` to 1 and clock ``clk`` at up to
25 MHz. ``test_mode`` clocks the register domain from ``clk`` and passes
``rst_n`` and ``reg_rst_n`` straight to the flops, so the tester controls
both resets directly. ``scan_en`` opens every clock gate. The chains are
stitched at layout, so ``scan_out`` is 0 in RTL simulation of the chip.


Hand-off views
==============

The block's Makefile builds the GDS, LEF, Liberty, netlist, SPEF and SDC of
the routed block for chip integration.
