r11: hand-off views read back at a chip top
===========================================

The hand-off views were built on a copy of the reference build of commit
3eea2df, whose RTL, constraints and flow up to the GDS are those of r09
(d8ba5a2), and whose cells cover the same 515,985 um². ``make views
BUILD=... THREADS=4`` ran from an export of that commit, because the flow's
files were being moved in the work tree, with ``-o`` on the final GDS, since
the stage stamps name the build folder and would otherwise have rebuilt every
stage. The five view sessions took 46 s.

The views were then read back with ``scripts/read_views.tcl``, run through
the place-and-route runner of the flow (``PNR_RUN`` of the tools' make
include) with ``ROLE``, ``MODE``, ``CORNER``, ``VIEWS_DIR`` and
``RESULTS_DIR`` set. Every library came from the kit, so nothing of the
flow's own setup was read. A block session reads the views' netlist, SPEF
and hand-off SDC flat, and gives the block's own extracted timing. A top
session reads the kit's technology and cell LEF, the block's abstract and
its Liberty, wires the 388 signal pins of the abstract to ports of a top
``voq_chip``, places the block 200 um inside a larger die, and times the
ports against the hand-off SDC's budgets. The block session at the slow
corner reports the same worst setup slack as the final stage of the flow:

.. code-block:: text

    final: setup_wns           0.802
    read-views: block func slow worst setup +0.802 hold +0.526
    read-views: block func fast worst setup +3.936 hold +0.114

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Found
   * - ``voq.gds``
     - Top cell ``voq`` with the 7 SRAMs among 563 cells, none empty. The
       boundary (235/4) is the L, and no shape lies in the notch.
   * - ``voq.lef``
     - 3,002.88 by 2,001.92 um. 388 signal pins, each on an edge of the L
       (met3 on the west, east and vertical notch edge, met2 on the north
       and south edge), and ``VPWR`` and ``VGND`` with 48 met5 shapes each.
       Eight obstructions, nwell to met5, each cut to the south half and the
       west quarter, none over the notch.
   * - ``voq_slow.lib``, ``voq_typical.lib``, ``voq_fast.lib``
     - 388 pins, at 100 C 1.60 V, 25 C 1.80 V and -40 C 1.95 V. The clock
       tree path of ``clk`` is 3.09 to 3.68 ns slow and 1.17 to 1.34 ns
       fast, so each model has its own corner. The 28 reserved egress bits
       have no arcs. No power data. The area attribute (2,038,625 um²)
       counts cells and macros, not the L.
   * - ``voq.v``
     - No fill, taps or power connections, 7 SRAMs, and links with the
       kit's LEF and Liberty.
   * - ``voq_slow.spef``, ``voq_typical.spef``, ``voq_fast.spef``
     - 55,153 nets each, read onto the netlist without warnings.
   * - ``voq_func.sdc``, ``voq_shift.sdc``
     - Written by the timer, with no ``source`` and no file path. They read
       with the netlist alone. Each budget refers to one register clock pin
       of the netlist per clock, and the SRAM derates name the kit's SRAM
       libraries.

One fault was found. Each timing-model session also left
``voq_func_model.sdc`` in the views folder, a copy of the flow's
constraints without the driving cells, which still sources the sign-off
command's ``sdc.tcl`` from an absolute path. The fix deletes the copy in
the views step once it is read. With it applied, ``make views`` wrote no
such file, and the three Liberty files, both SDCs and the LEF were
byte-identical to those before. The flow's files are being reorganized, so
the fix is kept as a patch to the views step and is not in this commit.

The SDCs were written in a session of the slow corner alone, so each
reference register is the one nearest the slow mean. At the fast corner the
functional one sits 11 ps below the mean of all registers (1.241 against
1.252 ns), which was left as it is.

Clock arrival
-------------

The block sessions also give the clock arrival at the registers next to
each group's pins, midway between early and late. The final stage's clock
report of the same build covers all registers.

.. code-block:: text

    read-views: block func slow notch  in  registers  177 arrival 3.173 to 3.369 ns
    read-views: block func slow north  out registers    2 arrival 3.165 to 3.165 ns
    read-views: block func slow south  out registers   33 arrival 1.181 to 1.215 ns
    read-views: block func fast notch  in  registers  177 arrival 1.202 to 1.280 ns
    clock clk     slow registers  6749  latency 3.163 to 3.453 ns, mean 3.325, spread 0.289
    clock clk     fast registers  6749  latency 1.193 to 1.297 ns, mean 1.252, spread 0.104
    clock reg_clk slow registers    69  latency 1.181 to 1.215 ns, mean 1.208, spread 0.033

Ports through the model
-----------------------

The model has no register to count the budgets from, so the top session
adds the reference register's latency to each input delay and takes it from
each output delay, late or early as the timer takes a reference pin. The SDC
it writes leaves out five lines (``current_design`` and the SRAM derates).
The worst slack of each group, in ns, block flat against the top:

.. list-table:: Slow corner, functional mode
   :header-rows: 1

   * - Ports
     - Setup, block
     - Setup, top
     - Hold, block
     - Hold, top
   * - West inputs (77)
     - +4.739
     - +4.740
     - +0.555
     - +0.554
   * - West outputs (20)
     - +4.523
     - +4.439
     - +0.724
     - +0.648
   * - Scan inputs (8)
     - +3.079
     - +3.260
     - +0.890
     - +0.889
   * - Scan outputs (8)
     - +3.218
     - +3.114
     - +1.118
     - +0.920
   * - East input, ``r0_egr_ready``
     - +1.492
     - +1.492
     - +0.961
     - +0.960
   * - East outputs (35)
     - +2.721
     - +2.636
     - +1.287
     - +1.210
   * - Notch input, ``r1_egr_ready``
     - +1.140
     - +1.141
     - +1.332
     - +1.331
   * - Notch outputs (35)
     - +3.342
     - +3.255
     - +0.986
     - +0.886
   * - North inputs (60)
     - +4.340
     - +4.341
     - +0.526
     - +0.527
   * - North outputs (2)
     - +4.961
     - +4.857
     - +0.958
     - +0.858
   * - South inputs (31)
     - +8.078
     - +8.079
     - +0.762
     - +0.761
   * - South outputs (33)
     - +7.666
     - +7.573
     - +1.023
     - +0.938
   * - Resets (2)
     - +11.908
     - +13.730
     - none
     - none

.. list-table:: Fast corner, functional mode
   :header-rows: 1

   * - Ports
     - Setup, block
     - Setup, top
     - Hold, block
     - Hold, top
   * - West inputs
     - +6.560
     - +6.560
     - +0.114
     - +0.114
   * - West outputs
     - +6.391
     - +6.360
     - +0.191
     - +0.160
   * - Scan inputs
     - +6.008
     - +6.008
     - +0.214
     - +0.214
   * - Scan outputs
     - +5.938
     - +5.906
     - +0.336
     - +0.260
   * - East input
     - +4.613
     - +4.613
     - +0.296
     - +0.296
   * - East outputs
     - +4.971
     - +4.939
     - +0.384
     - +0.353
   * - Notch input
     - +4.545
     - +4.545
     - +0.375
     - +0.375
   * - Notch outputs
     - +5.237
     - +5.204
     - +0.283
     - +0.253
   * - North inputs
     - +5.904
     - +5.904
     - +0.117
     - +0.117
   * - North outputs
     - +6.063
     - +6.023
     - +0.308
     - +0.269
   * - South inputs
     - +9.721
     - +9.721
     - +0.172
     - +0.172
   * - South outputs
     - +9.491
     - +9.457
     - +0.284
     - +0.251
   * - Resets
     - +12.529
     - +13.163
     - none
     - none

The typical corner was read the same way and agrees in the same manner
(west inputs +6.092 and +6.093, west outputs +5.845 and +5.799).

Inputs agree within 1 ps. Outputs read 0.03 to 0.10 ns lower for setup and
0.03 to 0.20 ns lower for hold through the model, because it cannot credit
the clock path that the launching register shares with the reference
register. The model's setup and hold arcs contain the block's derated
paths, but its clock-to-output arcs were written without derate. A first
top session that took the derate off the model read the outputs 0.09 to
0.25 ns better than the block (west outputs +4.726 against +4.523 at the
slow corner), so the script keeps the constraints' cell derate on the model.

The egress readies have the least setup slack of all ports. Each reaches 143
registers, and its worst path passes twelve cells (3.6 ns at the slow corner)
to the egress command register, so it is more than a route to a pin
register. A session by hand found that no data path from or to a port
reaches an SRAM. Only ``clk`` reaches the 14 SRAM clock pins.

Two kinds of path read loose through the model. The resets and
``scan_in[0]``, whose first register in functional mode is on ``reg_clk``,
are bounded by a maximum delay that ignores clock latency, while the
model's setup arcs subtract the capturing clock's latency. Port by port,
in sessions by hand at the slow corner, ``rst_n`` reads +15.534 ns against
+11.908, ``reg_rst_n`` +13.730 against +12.189 and ``scan_in[0]`` +4.180
against +3.079. These bounds must be taken from the flat timing.

Notch
-----

.. code-block:: text

    read-views: obstructions of the abstract over the notch: 0
    read-views: notch buffer at (2452.26, 1700.0): check_placement failed, faults in .../notch_placement.rpt

The notch is free for routing, but the placement check takes the block's
whole rectangle, because a LEF macro has no other outline. A buffer on a row
site in the notch fails it with an overlap of the buffer and ``u_voq`` and
a padding fault of ``u_voq``. A 256x32 SRAM placed there by hand as a
stand-in for the transit buffer failed it the same way, as a macro
overlapping ``u_voq``. The chip must waive that overlap.

Not read or not checked
-----------------------

The GDS was inspected but not merged into a chip or checked for DRC at the
top. The top has no wires, no routing and no parasitics of its own, so its
port figures hold the block's environment (a ``buf_4`` driver and 20 fF)
only. The shift mode was timed flat only, since the models are of the
functional mode, and worst shift slack was +2.446 ns setup (the resets) at
the slow corner and +0.121 ns hold at the fast corner. Power, IR drop, the
LEF's antenna figures and the SRAM views themselves were not read back.
