r16: hand-off views of release 1.0 read back
============================================

``scripts/read_views.tcl`` read the views that ``make signoff`` built in the
clean clone of r15 (commit 301fa34), as run r11 describes, once as the block
(netlist, SPEF and hand-off SDC, flat) and once as a chip top (abstract and
Liberty of the corner), at the slow and fast corners, and as the block at
the typical corner for the clock latencies. Shift mode was not read back
again.

Worst slack per port group in ns, block flat against the top through the
Liberty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - West in
     - +4.786 / +4.787
     - +0.599 / +0.597
     - +6.539 / +6.540
     - +0.131 / +0.131
   * - West out
     - +4.405 / +4.292
     - +0.694 / +0.589
     - +6.343 / +6.302
     - +0.188 / +0.148
   * - Scan out
     - +2.511 / +2.398
     - +0.868 / +0.722
     - +5.799 / +5.756
     - +0.254 / +0.197
   * - East in (``r0_egr_ready``)
     - +1.326 / +1.326
     - +1.169 / +1.169
     - +4.565 / +4.565
     - +0.340 / +0.339
   * - East out
     - +3.201 / +3.088
     - +1.415 / +1.309
     - +5.091 / +5.050
     - +0.430 / +0.390
   * - Notch in (``r1_egr_ready``)
     - +1.272 / +1.273
     - +1.031 / +1.030
     - +4.528 / +4.529
     - +0.305 / +0.304
   * - Notch out
     - +2.603 / +2.488
     - +0.998 / +0.893
     - +4.909 / +4.867
     - +0.243 / +0.203
   * - North in
     - +4.334 / +4.336
     - +0.640 / +0.639
     - +5.926 / +5.927
     - +0.155 / +0.154
   * - South in
     - +7.702 / +7.703
     - +1.071 / +1.070
     - +9.577 / +9.577
     - +0.292 / +0.292
   * - South out
     - +7.664 / +7.526
     - +1.471 / +1.322
     - +9.499 / +9.448
     - +0.444 / +0.386

.. code-block:: text

    read-views: block func slow worst setup +0.869 hold +0.358
    read-views: block func fast worst setup +3.871 hold +0.092
    read-views: top voq_chip wires 388 of the abstract's 390 pins to 37 ports
    read-views: obstructions of the abstract over the notch: 0
    read-views: notch buffer at (2452.26, 1700.0): check_placement failed, ...

Inputs agree within 2 ps, and outputs read 0.04 to 0.15 ns lower through the
Liberty, as in r11, because the timing model cannot credit a clock path
shared with the reference register. The block's own worst slack in the
views' flat timing, +0.869 ns, is the flow's final stage figure; sign-off's
own timing gave +0.841 ns at its worst mode and corner. A buffer in the notch
still fails the top's placement check against the abstract's bounding box,
and the notch holds no obstruction.
