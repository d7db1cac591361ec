=================
Integration notes
=================

The scheduler is one hardened block, ``voq``, with an L-shaped outline. Its
die is 3,002.88 by 2,001.92 um, and the northeast quarter, east of
x = 1,501.44 um and above y = 1,000.96 um, is left to the neighbouring
ringlet-1 transit buffer. The L covers 4.509 mm². The outline was fixed at
RTL freeze. The ports, word formats and registers are specified in "VOQ
add-queue scheduler interface".

Every figure below names the run that made it. Run r15 is the recorded
sign-off of release 1.0, and run r16 read its hand-off views back. Run r11
read back the views of the earlier layout, and describes the method. Run
r19 is the recorded sign-off of release 1.1, run r23 that of release 2.0,
whose views it read back in both modes, run r26 that of release 2.1, and
run r27 that of release 2.2, whose views it read back in both modes.


Release 2.2
===========

Release 2.2 is release 2.1's block with its hand-off views written again.
The layout is release 2.1's: its routed DEF is the same to the byte, its
GDS has the same shapes on all 52 layers, and the abstract, netlist and
spare list are the same files (r27). Only the SPEF files and the timing
models written from them change:

* Each SPEF equals sign-off's parasitics of its corner line for line, but
  for its date. Release 2.1's SPEF files took every via at 0 ohm, and came
  from another extraction, whose capacitance on the nets of 20 fF or more
  lay from 12% below to 9% above sign-off's at the slow corner (5th to
  95th percentile). On those nets the resistance is now 2.3% higher at
  the median at the slow corner (0.6% to 3.9%), and 1.8% at the fast one.
  Run r27 lists some long nets.
* Flat timing with the netlist, a corner's SPEF and the functional SDC
  gives sign-off's setup slack, +0.714 ns at the slow corner. Hold at the
  fast corner reads +0.024 ns at a register behind a west input, where
  sign-off reads +0.039 ns, because the SDC's port budgets count from a
  reference register chosen at the slow corner (see "Hand-off views").
* Read back in both modes, flat and as a chip top through the abstract and
  the timing models, the worst port slack is +1.234 ns for setup at the
  slow corner (+1.230 ns from release 2.1's views) and +0.024 ns for hold
  at the fast corner, at the west inputs in the functional mode (+0.054 ns
  from release 2.1's views).

Release 2.1
===========

Release 2.1 changes one rule of the share of the block limit, as a
metal-only ECO on release 2.0's routed block. The share reach limit now
rises only after the reach limit has stayed above it for 512 consecutive
cycles, where release 2.0 took 256, so that long runs of reachable queues
during a low-rate choke point's refill opening no longer give the queues
behind the point the whole limit (DR-35). "Descriptors" in "VOQ add-queue
scheduler interface" gives the rule and its cycles.

What you see change:

* A choke update that raises the reach limit gives the queues beyond the
  old share reach limit the whole limit from the check in cycle u + 515,
  where release 2.0 gave it from u + 259. Until then they share half of it.
* The layout keeps every cell, fill included, with its place, kind and
  size, and the ports, pins, pin order, outline and clock tree of release
  2.0 (sign-off's ``frozen`` check). The fix rewires 20 spare cells, a
  register and nine gates beside each ringlet's limit stage, and 34 nets.
* Only these masks differ from release 2.0's GDS: mcon, met1, via1, met2,
  via2, met3, via3 and met4 (GDS layers 67/44, 68/20, 68/44, 69/20, 69/44,
  70/20, 70/44 and 71/20), from ``make eco-layers``. li1, via4, met5 and
  every base layer are unchanged.
* ``voq.spares.csv`` in ``build/share_eco/views`` gains a column ``use``
  that names the gate of the fix that each spare took, or ``free`` or
  ``tie``.
* The abstract's outline and its 390 pins equal release 2.0's (``make
  compare-lef`` in r26). The other views are written afresh from the ECO's
  block. Setup slack inside the block is +0.714 ns and hold slack
  +0.039 ns at sign-off, as in release 2.0. Read back in both modes, flat
  and as a chip top, the worst port slack is +1.230 ns for setup at the
  slow corner, as in release 2.0, and +0.054 ns for hold at the fast
  corner, against +0.047 ns (r26).

Release 2.0
===========

Release 2.0 is a new base layout of the block. A chip top that adopted
release 1.0 or 1.1 takes it unchanged: the abstract's outline and its 390
pins, each with its layer and shapes, equal release 1.0's (``make
compare-lef`` in r23), so the pin order and positions under "Pin positions"
hold as they are.

What you see change:

* The rule of release 1.1 for choke-point sets in place is the block's
  rule, as "Choke updates" in "VOQ add-queue scheduler interface" gives it.
  A set that only changes the rate of an open choke point keeps it open.
* The block carries 940 spare cells in 98 clusters for metal-only fixes,
  listed in the new view ``voq.spares.csv`` (see "Spare cells").
* Every other view is written afresh from the new layout. The timing
  models keep their arcs. Read back as in r16, in both modes, the worst
  setup slack of a port group at the slow corner fell by at most 0.67 ns
  (the ringlet 0 egress outputs, +3.088 to +2.437 ns at the chip top in
  the functional mode), and the worst hold slack at the fast corner by at
  most 0.12 ns (the scan inputs, +0.201 to +0.077 ns). The worst hold of
  all ports at the fast corner is +0.047 ns, on a west input, against
  +0.131 ns in release 1.0. No port has negative slack in either mode.
* Setup slack inside the block is +0.714 ns and hold slack +0.039 ns at
  sign-off, against +0.841 and +0.088 ns in release 1.0. The worst hold is
  on the input ``free_data[3]`` at the fast corner. The same commit built
  without spares gives +0.555 ns and +0.068 ns (r23), so the spares cost no
  setup slack, but the worst hold, on another west input, is 29 ps lower
  with them.


Release 1.1
===========

Release 1.1 changes one rule of the choke-update ports. A set of a valid
choke point at the position that it already has, with a rate above 0, now
keeps the point's bucket, where release 1.0 limited it to zero. A fairness
unit that changes the rate of an open choke point therefore no longer
closes it for a cycle, and the queues beyond the point keep the whole block
limit. A set with rate 0 still closes the point at once and keeps a debt.
"Choke updates" in "VOQ add-queue scheduler interface" gives both rules.

The change is an ECO on release 1.0's routed block. It adds 209 cells in
the two meters and moves, removes or resizes none, and the ports, pins, pin
order, outline and clock tree are those of release 1.0 (sign-off's
``frozen`` check in r19). The views of release 1.1 come from ``make
eco-views`` in ``build/rate_eco/views`` and compare with release 1.0's as
follows:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Against release 1.0
   * - LEF abstract
     - Identical
   * - Liberty, by corner
     - The same arcs. Their tables differ by at most 20 ps at the slow
       corner, 7 ps at the typical and 4 ps at the fast one, and the area
       attribute grows by 1,441 um²
   * - SDC, by mode
     - The same constraints. The port budgets name another register near
       the mean clock arrival as their reference pin
   * - GDS, netlist, SPEF
     - With the 209 new cells and the new wires of 448 nets

The figures of r15 under "Results" came out the same for release 1.1 in
r19, and the rows that name r19 give those that differ. Release 1.1's views
were read back as r16 read release 1.0's (block flat and chip top, slow and
fast, functional mode): the worst port slack of each edge moved by at most
14 ps through the timing models and by at most 90 ps in the flat timing,
whose port budgets now count from another reference register. The shift
mode was not read back.


Hand-off views
==============

``make views`` writes the views of the routed block into
``build/voq/views``, and ``make eco-views`` those of release 2.1's block
into ``build/share_eco/views``, with the same files.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``voq.gds``
     - The layout with the cells and SRAMs merged. Its boundary (235/4) is
       the L.
   * - ``voq.lef``
     - The abstract. Its size is the bounding box, and its obstructions
       (nwell to met5) cover the L alone, so the notch is free for your
       routing.
   * - ``voq_slow.lib``, ``voq_typical.lib``, ``voq_fast.lib``
     - Timing models of the functional mode at ss 100 C 1.60 V, tt 25 C
       1.80 V and ff -40 C 1.95 V, each written in a session of its own
       corner.
   * - ``voq.v``
     - The netlist with the scan chains stitched, without fill, taps or
       power connections.
   * - ``voq_slow.spef``, ``voq_typical.spef``, ``voq_fast.spef``
     - Parasitics extracted as sign-off extracts them: the kit's maximum,
       nominal and minimum rules, and at every corner the resistance per
       via cut of the kit's nominal technology LEF (mcon 9.30, via 4.50,
       via2 and via3 3.41, via4 0.38 ohm). Each file equals sign-off's
       parasitics of its corner line for line, but for its date (r27).
   * - ``voq_func.sdc``, ``voq_shift.sdc``
     - The block's constraints of each mode as the timer read them. They
       source no file, and need only the netlist and the kit's libraries.

You can time the block in two ways. Flat, with the netlist, the SPEF of the
corner and the SDC of the mode, you get the parasitics that sign-off
extracts and the block's own timing. Inside the block it is the timing that
sign-off checks (setup +0.714 ns at the slow corner in r27). The SDC's port
budgets count from a register near the mean clock arrival at the slow
corner, where sign-off takes one at each corner, so at the fast
corner the hold of paths from ports can read some picoseconds apart from
sign-off's: +0.024 ns at a west input against +0.039 ns in r27. For flat
timing read the kit's SRAM views as well.
Their 0.04 ns transition limit at the address and mask pins is below what
any cell of the kit drives, so those pins are held to the design's own
0.75 ns instead, and the limit violations that the kit's view reports there
are known. With the abstract and a timing model you time the ports alone,
and the budgets must first be turned into delays at the block's pins, as
given in "Port budgets". Note these points about the models:

* Their setup and hold arcs already contain the block's derated paths.
  Their clock-to-output arcs carry no derate, so apply your cell derate to
  the model as to any other cell.
* They cannot credit a clock path that the launching register shares with
  the reference register of a budget, so output slack reads 0.03 to 0.20 ns
  lower than in the flat timing (r11).
* The resets in the functional mode are bounded by a maximum delay that
  ignores clock latency. The models subtract the capturing clock's latency
  from those arcs, so these paths read about one latency too loose. Take
  them from the flat timing.
* They hold no power data, and their area attribute (2.04 mm²) counts cells
  and macros only.
* The 28 reserved bits ``r0_egr_data[47:34]`` and ``r1_egr_data[47:34]``
  are constant 0 and have no arcs.

Runs r11 and r16 read each view back in a small top and found the views as
described here, with the port figures given under "Results". Run r27 read
back release 2.2's views in both modes.


Pins
====

Each edge faces the unit that uses its pins. Signal pins are on met3 on the
west, east and notch edges, and on met2 on the north and south edges. The
positions of every pin are listed under "Pin positions".

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Edge
     - Ports
   * - West (x = 0)
     - ``desc_*``, ``alloc_req_*``, ``alloc_rsp_*``, ``free_*``,
       ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
   * - East (x = 3,002.88 um)
     - ``r0_egr_*``
   * - Notch, vertical edge (x = 1,501.44 um, above y = 1,000.96 um)
     - ``r1_egr_*``
   * - North (y = 2,001.92 um)
     - ``r0_choke_*``, ``r1_choke_*``
   * - South (y = 0)
     - ``csr_*``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``

The horizontal notch edge (y = 1,000.96 um) carries no pin.

The notch is free for the transit buffer. No obstruction of the abstract and
no shape of the GDS lies in it. A LEF block has no outline but its bounding
box, though, so your placement check will report the transit buffer, or any
cell in the notch, as overlapping ``voq``. Run r11 saw this for a buffer and
for a macro placed there. Waive that overlap.

The ringlet 1 egress pins end exactly on the notch edge, so keep the met3
shapes of whatever you place in the notch at the kit's met3 spacing from
them, as for any abutting block. A router that models the notch as an
obstruction reports each of the 50 pins as a zero-width short against it.
Run r12 shows that no shape of the block has area in the notch, so these
markers are no violation.


Spare cells
===========

The block holds 940 spare cells in 98 clusters, so that a functional fix
can be made in the metal and via masks alone. Each cluster contains one each
of ``nand2_2``, ``inv_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xnor2_2``,
``buf_4`` and ``sdfrtp_1``, and a ``conb_1`` tie cell. The 22 clusters over
the two meters add an ``a21o_2`` and a ``nor4_2`` for each meter, and the 2
clusters over the intake's limit stages add four ``mux2_2``. The mix and its
reasons are given in "VOQ add-queue scheduler specification", section "Spare
cells". Every register and gate of the placed block lies within 200 um of
the farthest cell of a full cluster. Of the routed block's 56,670 logic
cells, 7 inverters that repair added after placement lie farther, the worst
308 um from a full cluster, near the south edge of the west strip. Cluster
centres keep 20 um clear of macros and channels, except 11 clusters that
stand beside a macro or in a channel's middle, where cells have no other
place for a cluster within reach. These figures come from the release build
of release 2.0.

``make views`` lists the spares in ``build/voq/views/voq.spares.csv``, one
row for each cell, with these columns:

=============  ================================================================
Column         Contents
=============  ================================================================
``cluster``    Cluster number, ``c00`` to ``c97``
``unit``       Unit with the most registers within reach (``meter0``, ``intake``)
``kind``       Library cell
``instance``   ``spare_UNIT_cNN_KIND_INDEX``, or ``spare_UNIT_cNN_tie_INDEX``
``x_um``       Centre of the cell, in um
``y_um``       Centre of the cell, in um
=============  ================================================================

In the base layout every input of a spare is tied to its cluster's
``conb_1`` (``LO``, and ``HI`` for ``RESET_B``), and every output is open.
The gates and tie cells are dont_touch. The 98 spare registers are held
from the clock tree on, so that repair does not resize them. A spare register's ``CLK`` is on the
core clock tree with balanced latency, its ``SCE`` is on ``scan_en``, and its
``SCD`` and ``Q`` are links of a scan chain, so it is timed and scan-tested
like every other register. Its ``D`` is tied low and
its ``RESET_B`` high.

You can make a metal-only fix in these steps:

#. Pick the spares from a cluster within 200 um of the cells that the fix
   changes. Take ``buf_4`` from a cluster on the way for a net that runs
   between clusters.
#. Break each input's connection to the tie net in metal, and leave the tie
   cell in place for the pins that stay tied.
#. Connect the spare's inputs and output to the nets of the fix. On a spare
   register, connect ``D``, the new loads of ``Q`` and, if the fix needs a
   reset, ``RESET_B``. Keep its clock, its scan enable and its links in the
   chain as they are.
#. Route the changed nets in metal and vias only, so that the masks below
   them stay as they are.

After the fix, verify these again:

* Timing at every corner, in both modes, with the new nets extracted, and
  their slew and load against the block's limits.
* The order of the scan chain, if the fix changes a spare register's scan
  data (its ``SCD`` net). The test patterns must then follow the new order.
* LVS and equivalence against the netlist of the fix, with the new
  connectivity.

A spare that is not used stays tied and needs no check.

Release 2.1 took ten spares from each of clusters ``c63`` (over ringlet 0's
limit stage) and ``c13`` (over ringlet 1's): the ``sdfrtp_1``, all five
``mux2_2`` and the ``xnor2_2``, ``nand2_2``, ``a21oi_2`` and ``inv_2``. Those
clusters keep their ``o21ai_2``, ``buf_4`` and tie cell, and every other
cluster is whole. Before you take a spare for a net whose driver has drive
1, measure the distance: such a driver held the 0.75 ns slew limit at the
slow corner with one new load about 110 um away and missed it at 150 um and
more (run r25).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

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

Each clock has its own tree inside the block, from its pin. The latencies of
the routed block from the pin to the port registers are these, in ns, with
the reference register that the hand-off SDC counts the budgets from (r16):

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 44

   * - Clock
     - Corner
     - Port registers
     - Reference register, early and late
   * - ``clk``
     - slow
     - 3.267 to 3.515
     - 3.243 and 3.584 (mean 3.414)
   * - ``clk``
     - typical
     - 1.846 to 1.998
     - 1.819 and 2.010 (mean 1.915)
   * - ``clk``
     - fast
     - 1.248 to 1.347
     - 1.231 and 1.361 (mean 1.296)
   * - ``reg_clk``
     - slow
     - 1.467 to 1.508
     - 1.423 and 1.573 (mean 1.498)
   * - ``reg_clk``
     - typical
     - 0.827 to 0.849
     - 0.799 and 0.883 (mean 0.841)
   * - ``reg_clk``
     - fast
     - 0.567 to 0.581
     - 0.547 and 0.604 (mean 0.576)

Balance the chip's tree with these latencies counted in,
so that the block's port registers and those of its neighbours see the
clock at the same time. The budgets below assume that they do.


Port budgets
============

The block assumes a ``sky130_fd_sc_hd__buf_4`` driving each input and a
20 fF load on each output. Every external delay counts from the mean
arrival of the clock at the block's port registers. Deliver each input no
later than its external delay after that arrival, and capture each output
allowing for its external delay. The minimum external delay is 0 ns for
every port, so the chip must not change an input before the clock reaches
the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Ports
     - Edge
     - Clock
     - External delay, in and out
   * - ``desc_*``, ``alloc_req_*``, ``alloc_rsp_*``, ``free_*``,
       ``scan_in``, ``scan_out``
     - West
     - ``clk``
     - 5.1 ns
   * - ``r0_choke_*``, ``r1_choke_*``, their readies included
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

In the shift mode every port keeps its figure, timed against the 40 ns shift
clock on ``clk``. The resets have no clock. Each reset wire is bounded to
12.86 ns from the pin, and its release is left to the synchronizers inside.
What these figures leave inside the block is derived in "VOQ add-queue
scheduler specification", section "Port budgets".

With the timing model, turn each budget into a delay at the block's pin.
Add the reference register's latency to an input delay and subtract it from
an output delay. Take the late figure for the maximum input delay and the
minimum output delay, and the early one for the other two. At the slow corner,
for example, the west inputs get 5.1 + 3.584 = 8.684 ns and the east
outputs 6.4 - 3.243 = 3.157 ns. This is how r11 and r16 timed the ports,
and the inputs then agree with the flat timing within 2 ps.


Timing exceptions
=================

The constraints of ``voq`` hold 12 timing exceptions, eight in the
functional mode and four in the shift mode. They name only ports and
clocks, and none is a multicycle path. Each one is listed below with the
endpoints that it covers in the routed block, so you can check that none of
them hides a functional path. Every maximum delay has a hold false path with
the same ``-from`` and ``-to``, and the two cover the same endpoints.

.. list-table::
   :header-rows: 1
   :widths: 8 26 30 36

   * - Mode
     - Exception
     - Endpoints
     - Reason
   * - func
     - ``set_case_analysis 0 scan_en``
     - 7,198 scan-enable pins (SCE), one on every scan register
     - Functional operation runs with scan shift off, and you must hold
       ``scan_en`` at 0. Only the scan-enable pins themselves lose their
       checks.
   * - func
     - ``set_case_analysis 0 test_mode``
     - 291 pins of the register domain, its ``csr_ack`` and ``csr_rdata``
       outputs and the core side of its crossing, in their checks against
       ``clk``
     - Functional operation clocks the register domain from ``reg_clk``
       alone and uses the reset synchronizers, and you must hold
       ``test_mode`` at 0. The checks that go are those of the clock mux's
       ``clk`` branch, which only the shift mode uses.
   * - func
     - ``set_max_delay 12.86 -from rst_n, reg_rst_n``
     - 6, the reset pins of the four synchronizer flops and the two bypass
       inputs of the reset muxes, which ``test_mode`` holds off
     - Both resets are asserted asynchronously and have no clock. The bound
       keeps each wire within one core period, and the release is retimed
       by the synchronizers.
   * - func
     - ``set_false_path -hold -from rst_n, reg_rst_n``
     - The same 6
     - A hold check against the raw pin means nothing, because the
       synchronizers retime the release. The removal checks of the
       synchronized resets stay timed.
   * - func
     - ``set_max_delay 12.86 -from reg_clk -to clk``
     - 410 core-clock register inputs: 383 loaded from the held address,
       write-enable and data words (240 of them counter bits), the first
       stage of the request synchronizer, and 26 scan inputs (SCD)
     - Only the request crosses through a synchronizer. The words stay
       stable while the request is up and are sampled only after the
       synchronized request, and the bound keeps each within one core
       period.
   * - func
     - ``set_max_delay 12.86 -from clk -to reg_clk``
     - 59 register-clock register inputs: the 32 ``csr_rdata`` flops, the
       first stage of the acknowledge synchronizer, and 26 scan inputs (SCD)
     - The read data is held in the core's response register while the
       acknowledge is up, and only the acknowledge crosses through a
       synchronizer. The bound keeps each bit within one core period.
   * - func
     - ``set_false_path -hold -from reg_clk -to clk``
     - The same 410
     - The clocks have no fixed phase, so a hold check between them means
       nothing. The handshake keeps every word stable when it is sampled.
   * - func
     - ``set_false_path -hold -from clk -to reg_clk``
     - The same 59
     - As above, on the way back.
   * - shift
     - ``set_case_analysis 1 scan_en``
     - 156 scan-enable pins (SCE) of the clock gates
     - Every scan register shifts and every clock gate is open while the
       chains shift. The functional enables of the gates take no part.
   * - shift
     - ``set_case_analysis 1 test_mode``
     - 4,742 reset and set pins, in their removal checks from the
       synchronizers
     - Test mode clocks the register domain from ``clk`` and passes both
       resets straight to the registers. The tester holds the resets
       inactive while the chains shift.
   * - shift
     - ``set_max_delay 12.86 -from rst_n, reg_rst_n``
     - 4,747, the reset or set pin of each of the 4,746 registers that have
       one (39 in the register domain), and the core reset's input to the
       clock-gate enable, which ``scan_en`` holds
     - The resets have no clock in this mode either. Each wire keeps the
       functional bound of one core period.
   * - shift
     - ``set_false_path -hold -from rst_n, reg_rst_n``
     - The same 4,747
     - The resets are not toggled while the chains shift, so no release is
       checked against the pin.

Every path of the two crossings starts at a register of the other domain,
and none starts at a port. The 26 scan inputs in each crossing are hops of
the scan chains, which were stitched by location and pass between the
domains. They carry data only in the shift mode, where both domains run on
``clk`` and the hops are timed without exception.

The counts were made on the routed netlist of release 1.0 (run r15), with
its slow SPEF, in OpenSTA, in one session per mode. Each SDC was read with
the test controls held, propagated clocks, on-chip
variation and recovery, removal and clock-gating checks. The path
exceptions were held back while the SDC was read and the maximum delays
applied first. Each path exception then counts the endpoints of every setup
and hold path that matches its ``-from`` and ``-to``. A case analysis
counts the endpoints that lose a check when it alone is left out of its
mode. It also holds 8,824 pins constant for ``scan_en`` and 14 for
``test_mode`` in the functional mode, and 9,069 and 14 in the shift mode.
The eight path exceptions add up to exactly the sign-off figure of 10,444
(6 + 6 + 410 + 59 + 410 + 59 + 4,747 + 4,747). Note that this figure
counts each endpoint of a pair twice, so 5,222 endpoints are excepted. Sign-off counts the four case
analyses among its 12 exceptions but adds no endpoints for them, so their
12,387 endpoints are not part of the 10,444.


Resets
======

``rst_n`` resets the core domain and ``reg_rst_n`` the register-clock half
of the register port. Both are active low, asserted asynchronously and
released through two-flop synchronizers inside the block, so you can drive
them from any chip reset.

You must drive the client and the transmitter from the same reset as
``rst_n``. A core reset returns every block to the pool, including the blocks
that the client has allocated and the blocks that the transmitter has not yet
freed. A block that either of them kept across the reset would later be
handed out a second time, and two frames would share it. The block range
checks catch only block numbers that have not been handed out since the
reset, so they do not catch this case.

A core reset alone does the following:

* Every ready and valid output falls as soon as ``rst_n`` is asserted. They
  stay low through two cycles of synchronization and the 256-cycle sweep
  that clears the station and occupancy tables.
* ``r0_choke_ready`` and ``r1_choke_ready`` rise at the third edge of
  ``clk`` after ``rst_n`` rises, since the meters take no part in the
  sweep. The meters are cleared, so the fairness unit must send its choke
  state again once they have risen.
* Every queue is emptied, every block returns to the pool, and the control,
  quantum and block-limit registers return to their reset values with every
  counter cleared. An allocate request accepted shortly before the reset
  may get no response.
* The register-clock half keeps running. An access in flight, or one that
  arrives during the reset or the sweep, completes once the sweep is done.
  A write then acts on the state after the reset, and a read returns reset
  values.

A register reset alone abandons the access in flight, drops ``csr_ack`` and
ignores ``csr_req`` while ``reg_rst_n`` is low. Traffic and every
register's contents are left as they were. A write in flight may or may not
take effect, but it never writes a mixed word or a mixed address. After the
release, the port takes its first request at the fifth edge of ``reg_clk``,
as given edge by edge in "VOQ add-queue scheduler interface", section
"Reset behavior at the ports".


Scan
====

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
all on the west edge. They hold 899 to 900 registers each, 7,198 in all
(r15), so one load takes 900 shift cycles, 36.0 us at 25 MHz. In functional
operation hold ``test_mode`` and ``scan_en`` at 0.

To shift, set ``test_mode`` and ``scan_en`` to 1 and clock ``clk`` at up to
25 MHz. ``test_mode`` clocks the register domain from ``clk`` and passes
``rst_n`` and ``reg_rst_n`` straight to the flops, so the tester controls
both resets directly and must hold them inactive while the chains shift.
``scan_en`` opens every clock gate. The chains are stitched at layout, so
``scan_out`` is 0 in RTL simulation of the chip.


Power
=====

The block grid uses vertical met4 straps and horizontal met5 straps. The
met5 straps are 3.2 um wide, at a pitch of 108.8 um for each rail. The power pins
``VPWR`` and ``VGND`` are on met5 at the ends of those straps. Tie the
block's met5 straps to the chip's at these pins:

* 18 pins of each rail on the west edge, from y = 63.68 to 1,916.48 um
  (``VGND``) and from y = 118.08 to 1,970.88 um (``VPWR``).
* 9 pins of each rail on the east edge, on the straps of the south half.

The straps of the north arm stop 1 to 2 um short of the notch edge and
have no pin there. The macros are fed from the same nets through their met4
rings. The exact positions are listed under "Pin positions".

The block's static IR drop is held to 3% of the supply on each rail (54 mV at
1.80 V), measured from its met5 pins at the power of its workload run. That
power includes 5 mW for each 256x32 and 7 mW for each 512x32 macro, 39 mW
for the seven, which are estimates because the kit has no power view of the
SRAMs. The drop of the chip's grid down to these pins adds to the block's
own, so budget the chip's share on top of the block's drop and keep the sum
within the chip's limit. Run r15 measured 0.14% (2.6 mV) on each rail at
101.4 mW, fed at the met5 pins.


SRAM views
==========

The kit gives the SRAMs timing views at the typical corner only (25 C,
1.80 V) and no power views. Every corner therefore times the SRAMs from the
typical view with a derate of 10%, twice that of the cells, and the macro
power is the estimate above. Every figure that touches the SRAMs (the
block's internal setup and hold, its power and its IR drop) is an
estimate, and the slow and fast timing models contain typical SRAM delays.
The port figures do not touch the SRAMs, because no data path from or to a
port reaches an SRAM (r11).


Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 18 30 12

   * - Figure
     - Limit
     - Result
     - Run
   * - Setup slack, ss 1.60 V 100 C with 5% OCV, extracted, every mode
     - no negative slack
     - +0.841 ns
     - r15
   * - Hold slack at ss and ff, every mode
     - no negative slack
     - +0.088 ns
     - r15
   * - Worst port setup slack, slow corner, flat
     - no negative slack
     - +1.272 ns (``r1_egr_ready``)
     - r16
   * - Worst port hold slack, fast corner, flat
     - no negative slack
     - +0.131 ns (west inputs)
     - r16
   * - Worst port slack through the timing models
     - no negative slack
     - setup +1.273 ns slow, hold +0.131 ns fast
     - r16
   * - Shift mode, flat
     - no negative slack
     - setup +2.446 ns slow, hold +0.121 ns fast, earlier layout
     - r11
   * - Power of the workload run, SRAMs estimated
     -
     - 101.4 mW
     - r15
   * - Static IR drop, each rail
     - 3% (54 mV)
     - 0.14% (2.6 mV)
     - r15
   * - RC correlation, medians (capacitance, wire delay)
     - within 5%
     - +0.1%, +1.1%
     - r15
   * - RC correlation, nets over 100 um within 15%
     - 95%
     - 97.1% (capacitance), 35.0% (wire delay), missed
     - r15
   * - DRC, LVS and routing checks (SRAMs as black boxes)
     - clean
     - passed
     - r15
   * - Utilization of the L, routed
     -
     - 48.1%
     - r15
   * - Setup and hold slack of release 1.1, every mode
     - no negative slack
     - +0.841 ns and +0.088 ns
     - r19
   * - Worst port slack of release 1.1, flat (setup slow, hold fast)
     - no negative slack
     - +1.270 ns (``r1_egr_ready``), +0.141 ns (west inputs)
     - r19
   * - Worst port slack of release 1.1 through the timing models
     - no negative slack
     - setup +1.271 ns slow, hold +0.137 ns fast (west outputs)
     - r19
   * - Power of the workload run of release 1.1, SRAMs estimated
     -
     - 101.6 mW
     - r19
   * - Static IR drop of release 1.1, each rail
     - 3% (54 mV)
     - 0.14% (2.6 mV)
     - r19
   * - Utilization of the L of release 1.1, routed
     -
     - 48.2%
     - r19


Known weaknesses
================

The RC correlation is missed. Against sign-off's own extraction, with its
via resistance, the flow's estimates after global routing put net
capacitance +5.6% above it at the median (limit 5%), and of the nets over
100 um 94.5% fall within 15% on capacitance and 33.0% on wire delay,
against the target of 95% (release 2.2, r27; +5.9%, 94.5% and 33.0% on the
ECO's block). The detailed router moves long nets between met1 and met2 and
the layers above, away from the layers that global routing gave them, and
adds vias and pin-access wire that the route guides do not show (r10). The
wire delay that the flow estimates for those nets is therefore not
reliable. Three attempts in r14 raised the figure to at most 75%
(OpenROAD's detailed router) and 68% (layer pairs held in both routers),
and each cost the stage margins or took 79 minutes of routing. The flow
keeps the estimate priced by the extraction rules, fitted against the
router's own extraction and not again against sign-off's. Sign-off times
the extracted layout, so its slack does not depend on those estimates, and
the stage margins, measured against sign-off's extraction, hold (r27).

A set in place that lowers the rate of a choke point keeps the credit that
the bucket holds, at most the cap of two maximum frames, so up to 18,432
bytes can still cross after it. A fairness unit that must stop the traffic
at once sets rate 0.

The intake takes 9 or 10 cycles from a descriptor to its enqueue, 3 more
than before the queue share was added. No target bounds this latency.

The egress readies are not registered at their pins. Each reaches about
140 registers through 3.6 ns of logic.

The clock gates open during the core reset.

The bench sees frame starts only at the pins. It cannot place a set in
exactly the cycle of a debit, so it sweeps the set over four cycles around
one. It cannot drive a bucket to its floor either, because the deepest debt
that the pins reach is about 9.7 kbytes against the floor's 46,080 bytes.
The floor clamp of ``voq_meter`` (lines 165 and 166) is therefore the only
RTL that coverage leaves unreached besides two lines of the register core,
and a mutant there cannot be caught from the pins. The deepest-debt phase
and the DR-39 phase pass on release 1.0 as well, and the ringlet 1 phase
uses one choke point at one position.

One mutant survives, ``second_valid[0]`` stuck at 1 in the link manager's
run start, which every reader gates by another valid term. Its miter on two
copies of the scheduler stayed undecided after 800 s. The unreset request
synchronizer is proven equal at its unit's ports (``make mutant-proofs``).

The Murphi models were written alongside the link manager's RTL, not before
it, and model a cut-down pipeline. The limit stage's read and later write
of ``u_occ`` is in neither model and is checked only by the bench.


Pin positions
=============

The tables below were generated from the abstract of run r11 with
``python3 scripts/pin_tables.py build/voq/views/voq.lef``, which prints this
section. Run it again after each build of the views. Each position is the
centre of the pin's shape along its edge. Signal pin shapes are 0.80 by
0.30 um on met3 and 0.14 by 0.485 um on met2.

West edge (x = 0)
-----------------

=======  ======================  =====  =========
y (um)   Pin                     Layer  Direction
=======  ======================  =====  =========
20.74    ``scan_in[7]``          met3   input
22.10    ``scan_in[6]``          met3   input
23.46    ``scan_in[5]``          met3   input
24.82    ``scan_in[4]``          met3   input
26.18    ``scan_in[3]``          met3   input
27.54    ``scan_in[2]``          met3   input
28.90    ``scan_in[1]``          met3   input
30.26    ``scan_in[0]``          met3   input
31.62    ``desc_data[63]``       met3   input
32.98    ``desc_data[62]``       met3   input
34.34    ``desc_data[61]``       met3   input
35.70    ``desc_data[60]``       met3   input
37.06    ``desc_data[59]``       met3   input
38.42    ``desc_data[58]``       met3   input
39.78    ``desc_data[57]``       met3   input
41.14    ``desc_data[56]``       met3   input
168.98   ``test_mode``           met3   input
330.82   ``desc_data[1]``        met3   input
332.18   ``desc_data[4]``        met3   input
336.26   ``desc_data[3]``        met3   input
343.06   ``desc_data[6]``        met3   input
344.42   ``desc_data[5]``        met3   input
345.78   ``desc_data[7]``        met3   input
347.14   ``desc_data[2]``        met3   input
348.50   ``desc_data[0]``        met3   input
349.86   ``desc_data[8]``        met3   input
358.02   ``desc_data[9]``        met3   input
368.90   ``desc_data[12]``       met3   input
371.62   ``desc_data[10]``       met3   input
374.34   ``desc_data[11]``       met3   input
378.42   ``desc_data[13]``       met3   input
396.10   ``desc_data[38]``       met3   input
397.46   ``desc_data[37]``       met3   input
398.82   ``desc_data[39]``       met3   input
404.26   ``desc_data[41]``       met3   input
409.70   ``desc_data[36]``       met3   input
421.94   ``desc_data[35]``       met3   input
443.70   ``desc_data[40]``       met3   input
556.58   ``desc_data[16]``       met3   input
562.02   ``desc_data[26]``       met3   input
572.90   ``desc_data[18]``       met3   input
590.58   ``desc_data[29]``       met3   input
602.82   ``desc_data[21]``       met3   input
610.98   ``desc_data[34]``       met3   input
617.78   ``desc_data[31]``       met3   input
630.02   ``desc_data[33]``       met3   input
658.58   ``desc_data[17]``       met3   input
664.02   ``alloc_req_data[8]``   met3   input
665.38   ``alloc_req_data[6]``   met3   input
670.82   ``alloc_req_data[0]``   met3   input
672.18   ``alloc_req_data[9]``   met3   input
673.54   ``alloc_req_data[1]``   met3   input
674.90   ``alloc_req_data[2]``   met3   input
677.62   ``alloc_req_data[5]``   met3   input
681.70   ``alloc_rsp_data[15]``  met3   output
683.06   ``alloc_rsp_data[10]``  met3   output
684.42   ``alloc_rsp_data[8]``   met3   output
685.78   ``alloc_rsp_data[14]``  met3   output
687.14   ``alloc_rsp_data[0]``   met3   output
688.50   ``alloc_req_data[7]``   met3   input
689.86   ``alloc_req_data[4]``   met3   input
691.22   ``alloc_rsp_data[1]``   met3   output
692.58   ``alloc_rsp_data[5]``   met3   output
693.94   ``alloc_rsp_data[9]``   met3   output
695.30   ``alloc_rsp_data[11]``  met3   output
696.66   ``alloc_req_data[3]``   met3   input
698.02   ``alloc_rsp_data[4]``   met3   output
699.38   ``alloc_rsp_data[13]``  met3   output
702.10   ``alloc_rsp_data[3]``   met3   output
703.46   ``alloc_rsp_valid``     met3   output
704.82   ``alloc_rsp_data[7]``   met3   output
706.18   ``alloc_rsp_data[6]``   met3   output
707.54   ``alloc_rsp_data[2]``   met3   output
708.90   ``alloc_rsp_data[12]``  met3   output
718.42   ``alloc_req_data[10]``  met3   input
719.78   ``alloc_req_data[11]``  met3   input
721.14   ``free_data[11]``       met3   input
722.50   ``desc_data[25]``       met3   input
723.86   ``alloc_req_data[14]``  met3   input
725.22   ``alloc_req_data[12]``  met3   input
726.58   ``alloc_req_data[13]``  met3   input
727.94   ``free_data[10]``       met3   input
729.30   ``desc_valid``          met3   input
730.66   ``alloc_req_ready``     met3   output
732.02   ``alloc_req_valid``     met3   input
733.38   ``desc_data[15]``       met3   input
734.74   ``alloc_req_data[15]``  met3   input
736.10   ``desc_data[30]``       met3   input
737.46   ``free_valid``          met3   input
738.82   ``desc_data[24]``       met3   input
740.18   ``desc_ready``          met3   output
741.54   ``free_data[12]``       met3   input
742.90   ``free_data[15]``       met3   input
744.26   ``free_data[14]``       met3   input
745.62   ``free_ready``          met3   output
746.98   ``desc_data[28]``       met3   input
748.34   ``desc_data[14]``       met3   input
749.70   ``free_data[13]``       met3   input
751.06   ``desc_data[23]``       met3   input
752.42   ``free_data[9]``        met3   input
753.78   ``free_data[8]``        met3   input
755.14   ``free_data[7]``        met3   input
756.50   ``desc_data[32]``       met3   input
757.86   ``desc_data[19]``       met3   input
761.94   ``free_data[4]``        met3   input
763.30   ``free_data[5]``        met3   input
764.66   ``free_data[3]``        met3   input
766.02   ``desc_data[22]``       met3   input
767.38   ``free_data[6]``        met3   input
768.74   ``desc_data[27]``       met3   input
771.46   ``desc_data[20]``       met3   input
775.54   ``free_data[1]``        met3   input
776.90   ``free_data[2]``        met3   input
778.26   ``free_data[0]``        met3   input
779.62   ``scan_en``             met3   input
949.62   ``scan_out[3]``         met3   output
995.86   ``scan_out[5]``         met3   output
997.22   ``scan_out[6]``         met3   output
998.58   ``scan_out[7]``         met3   output
999.94   ``scan_out[1]``         met3   output
1001.30  ``scan_out[0]``         met3   output
1002.66  ``scan_out[4]``         met3   output
1004.02  ``scan_out[2]``         met3   output
1938.34  ``desc_data[55]``       met3   input
1939.70  ``desc_data[54]``       met3   input
1941.06  ``desc_data[53]``       met3   input
1942.42  ``desc_data[52]``       met3   input
1943.78  ``desc_data[51]``       met3   input
1945.14  ``desc_data[50]``       met3   input
1946.50  ``desc_data[49]``       met3   input
1947.86  ``desc_data[48]``       met3   input
1949.22  ``desc_data[47]``       met3   input
1950.58  ``desc_data[46]``       met3   input
1951.94  ``desc_data[45]``       met3   input
1953.30  ``desc_data[44]``       met3   input
1954.66  ``desc_data[43]``       met3   input
1956.02  ``desc_data[42]``       met3   input
=======  ======================  =====  =========

South edge (y = 0)
------------------

=======  =================  =====  =========
x (um)   Pin                Layer  Direction
=======  =================  =====  =========
20.47    ``csr_wdata[16]``  met2   input
21.39    ``csr_wdata[17]``  met2   input
22.31    ``csr_wdata[18]``  met2   input
23.23    ``csr_wdata[19]``  met2   input
24.15    ``csr_wdata[20]``  met2   input
25.07    ``csr_wdata[21]``  met2   input
25.99    ``csr_wdata[22]``  met2   input
26.91    ``csr_wdata[23]``  met2   input
27.83    ``csr_wdata[24]``  met2   input
28.75    ``csr_wdata[25]``  met2   input
29.67    ``csr_wdata[26]``  met2   input
30.59    ``csr_wdata[27]``  met2   input
77.51    ``csr_rdata[31]``  met2   output
78.43    ``csr_rdata[24]``  met2   output
79.35    ``csr_rdata[19]``  met2   output
80.27    ``csr_rdata[28]``  met2   output
81.19    ``csr_rdata[26]``  met2   output
82.11    ``csr_rdata[16]``  met2   output
83.03    ``csr_rdata[22]``  met2   output
83.95    ``csr_rdata[17]``  met2   output
219.19   ``reg_rst_n``      met2   input
221.03   ``reg_clk``        met2   input
221.95   ``rst_n``          met2   input
586.27   ``csr_rdata[14]``  met2   output
589.03   ``csr_rdata[12]``  met2   output
594.55   ``csr_wdata[31]``  met2   input
599.15   ``csr_addr[2]``    met2   input
607.43   ``csr_addr[4]``    met2   input
608.35   ``csr_addr[3]``    met2   input
612.03   ``csr_wdata[1]``   met2   input
612.95   ``csr_rdata[6]``   met2   output
613.87   ``csr_wdata[0]``   met2   input
614.79   ``csr_rdata[4]``   met2   output
615.71   ``csr_addr[1]``    met2   input
616.63   ``csr_wdata[2]``   met2   input
618.47   ``csr_rdata[5]``   met2   output
619.39   ``csr_wdata[9]``   met2   input
620.31   ``csr_wdata[8]``   met2   input
621.23   ``csr_rdata[23]``  met2   output
622.15   ``csr_wdata[6]``   met2   input
623.07   ``csr_wdata[11]``  met2   input
623.99   ``csr_wdata[12]``  met2   input
624.91   ``csr_wdata[3]``   met2   input
625.83   ``csr_wdata[10]``  met2   input
626.75   ``csr_wdata[5]``   met2   input
627.67   ``csr_wdata[7]``   met2   input
628.59   ``csr_wdata[4]``   met2   input
629.51   ``csr_rdata[7]``   met2   output
633.19   ``csr_wdata[13]``  met2   input
634.11   ``csr_addr[7]``    met2   input
635.03   ``csr_wdata[14]``  met2   input
636.87   ``csr_wdata[15]``  met2   input
644.23   ``csr_rdata[2]``   met2   output
651.59   ``csr_rdata[9]``   met2   output
654.35   ``csr_rdata[11]``  met2   output
656.19   ``csr_rdata[10]``  met2   output
658.95   ``csr_rdata[13]``  met2   output
659.87   ``csr_addr[8]``    met2   input
660.79   ``csr_addr[6]``    met2   input
661.71   ``csr_addr[11]``   met2   input
662.63   ``csr_rdata[15]``  met2   output
663.55   ``csr_addr[10]``   met2   input
664.47   ``csr_rdata[8]``   met2   output
665.39   ``csr_rdata[3]``   met2   output
667.23   ``csr_addr[9]``    met2   input
668.15   ``csr_addr[0]``    met2   input
669.99   ``csr_addr[5]``    met2   input
670.91   ``csr_we``         met2   input
703.11   ``csr_req``        met2   input
709.55   ``csr_ack``        met2   output
727.03   ``csr_rdata[1]``   met2   output
727.95   ``csr_rdata[0]``   met2   output
747.27   ``csr_rdata[18]``  met2   output
751.87   ``csr_rdata[29]``  met2   output
753.71   ``csr_rdata[30]``  met2   output
785.91   ``csr_rdata[20]``  met2   output
945.07   ``clk``            met2   input
1301.11  ``csr_rdata[21]``  met2   output
1417.95  ``csr_rdata[25]``  met2   output
1442.79  ``csr_rdata[27]``  met2   output
2975.51  ``csr_wdata[28]``  met2   input
2976.43  ``csr_wdata[29]``  met2   input
2977.35  ``csr_wdata[30]``  met2   input
=======  =================  =====  =========

East edge (x = 3,002.88 um)
---------------------------

======  ===================  =====  =========
y (um)  Pin                  Layer  Direction
======  ===================  =====  =========
555.22  ``r0_egr_data[8]``   met3   output
556.58  ``r0_egr_data[5]``   met3   output
557.94  ``r0_egr_data[6]``   met3   output
559.30  ``r0_egr_data[7]``   met3   output
560.66  ``r0_egr_data[4]``   met3   output
564.74  ``r0_egr_data[1]``   met3   output
572.90  ``r0_egr_data[0]``   met3   output
575.62  ``r0_egr_data[3]``   met3   output
576.98  ``r0_egr_data[2]``   met3   output
583.78  ``r0_egr_data[9]``   met3   output
594.66  ``r0_egr_ready``     met3   input
597.38  ``r0_egr_valid``     met3   output
612.34  ``r0_egr_data[33]``  met3   output
877.54  ``r0_egr_data[32]``  met3   output
895.22  ``r0_egr_data[16]``  met3   output
907.46  ``r0_egr_data[11]``  met3   output
915.62  ``r0_egr_data[13]``  met3   output
923.78  ``r0_egr_data[15]``  met3   output
931.94  ``r0_egr_data[12]``  met3   output
938.74  ``r0_egr_data[17]``  met3   output
940.10  ``r0_egr_data[44]``  met3   output
941.46  ``r0_egr_data[45]``  met3   output
942.82  ``r0_egr_data[39]``  met3   output
944.18  ``r0_egr_data[14]``  met3   output
945.54  ``r0_egr_data[36]``  met3   output
946.90  ``r0_egr_data[41]``  met3   output
948.26  ``r0_egr_data[47]``  met3   output
949.62  ``r0_egr_data[40]``  met3   output
950.98  ``r0_egr_data[43]``  met3   output
952.34  ``r0_egr_data[10]``  met3   output
953.70  ``r0_egr_data[38]``  met3   output
955.06  ``r0_egr_data[34]``  met3   output
956.42  ``r0_egr_data[31]``  met3   output
957.78  ``r0_egr_data[30]``  met3   output
959.14  ``r0_egr_data[21]``  met3   output
960.50  ``r0_egr_data[42]``  met3   output
961.86  ``r0_egr_data[26]``  met3   output
963.22  ``r0_egr_data[28]``  met3   output
964.58  ``r0_egr_data[27]``  met3   output
965.94  ``r0_egr_data[20]``  met3   output
967.30  ``r0_egr_data[25]``  met3   output
968.66  ``r0_egr_data[18]``  met3   output
970.02  ``r0_egr_data[29]``  met3   output
971.38  ``r0_egr_data[22]``  met3   output
972.74  ``r0_egr_data[23]``  met3   output
974.10  ``r0_egr_data[24]``  met3   output
975.46  ``r0_egr_data[19]``  met3   output
976.82  ``r0_egr_data[46]``  met3   output
978.18  ``r0_egr_data[37]``  met3   output
979.54  ``r0_egr_data[35]``  met3   output
======  ===================  =====  =========

North edge (y = 2,001.92 um)
----------------------------

=======  =====================  =====  =========
x (um)   Pin                    Layer  Direction
=======  =====================  =====  =========
20.47    ``r1_choke_data[30]``  met2   input
21.39    ``r1_choke_data[29]``  met2   input
22.31    ``r1_choke_data[28]``  met2   input
23.23    ``r0_choke_data[30]``  met2   input
24.15    ``r0_choke_data[29]``  met2   input
25.07    ``r0_choke_data[28]``  met2   input
686.55   ``r1_choke_data[17]``  met2   input
687.47   ``r1_choke_data[18]``  met2   input
688.39   ``r1_choke_data[16]``  met2   input
689.31   ``r1_choke_data[19]``  met2   input
694.83   ``r1_choke_data[20]``  met2   input
696.67   ``r1_choke_data[21]``  met2   input
699.43   ``r1_choke_data[22]``  met2   input
760.15   ``r1_choke_data[23]``  met2   input
767.51   ``r1_choke_data[26]``  met2   input
768.43   ``r1_choke_data[27]``  met2   input
769.35   ``r1_choke_data[24]``  met2   input
770.27   ``r1_choke_data[25]``  met2   input
775.79   ``r1_choke_data[31]``  met2   input
893.55   ``r1_choke_data[15]``  met2   input
905.51   ``r1_choke_data[14]``  met2   input
924.83   ``r1_choke_data[13]``  met2   input
935.87   ``r1_choke_data[12]``  met2   input
943.23   ``r1_choke_data[11]``  met2   input
949.67   ``r1_choke_data[10]``  met2   input
960.71   ``r1_choke_data[9]``   met2   input
969.91   ``r1_choke_data[8]``   met2   input
980.03   ``r1_choke_data[7]``   met2   input
988.31   ``r1_choke_data[6]``   met2   input
1000.27  ``r1_choke_data[5]``   met2   input
1010.39  ``r1_choke_data[4]``   met2   input
1025.11  ``r1_choke_data[3]``   met2   input
1030.63  ``r1_choke_data[0]``   met2   input
1031.55  ``r1_choke_data[2]``   met2   input
1035.23  ``r1_choke_data[1]``   met2   input
1091.35  ``r0_choke_data[1]``   met2   input
1093.19  ``r0_choke_data[2]``   met2   input
1094.11  ``r0_choke_data[0]``   met2   input
1097.79  ``r0_choke_data[3]``   met2   input
1120.79  ``r0_choke_data[4]``   met2   input
1128.15  ``r0_choke_data[5]``   met2   input
1138.27  ``r0_choke_data[6]``   met2   input
1142.87  ``r1_choke_valid``     met2   input
1150.23  ``r0_choke_data[7]``   met2   input
1160.35  ``r0_choke_data[8]``   met2   input
1169.55  ``r0_choke_data[9]``   met2   input
1174.15  ``r1_choke_ready``     met2   output
1180.59  ``r0_choke_data[10]``  met2   input
1184.27  ``r0_choke_ready``     met2   output
1188.87  ``r0_choke_data[11]``  met2   input
1197.15  ``r0_choke_data[12]``  met2   input
1206.35  ``r0_choke_data[13]``  met2   input
1224.75  ``r0_choke_data[14]``  met2   input
1238.55  ``r0_choke_valid``     met2   input
1240.39  ``r0_choke_data[15]``  met2   input
1364.59  ``r0_choke_data[31]``  met2   input
1373.79  ``r0_choke_data[27]``  met2   input
1374.71  ``r0_choke_data[26]``  met2   input
1375.63  ``r0_choke_data[25]``  met2   input
1376.55  ``r0_choke_data[24]``  met2   input
1382.99  ``r0_choke_data[23]``  met2   input
1392.19  ``r0_choke_data[22]``  met2   input
1441.87  ``r0_choke_data[21]``  met2   input
1448.31  ``r0_choke_data[20]``  met2   input
1457.51  ``r0_choke_data[16]``  met2   input
1458.43  ``r0_choke_data[19]``  met2   input
1460.27  ``r0_choke_data[17]``  met2   input
1461.19  ``r0_choke_data[18]``  met2   input
=======  =====================  =====  =========

Notch, vertical edge (x = 1,501.44 um, y above 1,000.96 um)
-----------------------------------------------------------

=======  ===================  =====  =========
y (um)   Pin                  Layer  Direction
=======  ===================  =====  =========
1040.74  ``r1_egr_data[0]``   met3   output
1046.18  ``r1_egr_data[1]``   met3   output
1051.62  ``r1_egr_data[2]``   met3   output
1057.06  ``r1_egr_data[3]``   met3   output
1062.50  ``r1_egr_data[4]``   met3   output
1067.94  ``r1_egr_data[5]``   met3   output
1073.38  ``r1_egr_data[6]``   met3   output
1078.82  ``r1_egr_data[7]``   met3   output
1084.26  ``r1_egr_data[8]``   met3   output
1089.70  ``r1_egr_data[9]``   met3   output
1095.14  ``r1_egr_data[10]``  met3   output
1100.58  ``r1_egr_data[11]``  met3   output
1106.02  ``r1_egr_data[12]``  met3   output
1111.46  ``r1_egr_data[13]``  met3   output
1116.90  ``r1_egr_data[14]``  met3   output
1122.34  ``r1_egr_data[15]``  met3   output
1127.78  ``r1_egr_data[16]``  met3   output
1133.22  ``r1_egr_data[17]``  met3   output
1138.66  ``r1_egr_data[18]``  met3   output
1144.10  ``r1_egr_data[19]``  met3   output
1149.54  ``r1_egr_data[20]``  met3   output
1154.98  ``r1_egr_data[21]``  met3   output
1160.42  ``r1_egr_data[22]``  met3   output
1165.86  ``r1_egr_data[23]``  met3   output
1171.30  ``r1_egr_data[24]``  met3   output
1176.74  ``r1_egr_data[25]``  met3   output
1182.18  ``r1_egr_data[26]``  met3   output
1187.62  ``r1_egr_data[27]``  met3   output
1193.06  ``r1_egr_data[28]``  met3   output
1198.50  ``r1_egr_data[29]``  met3   output
1203.94  ``r1_egr_data[30]``  met3   output
1209.38  ``r1_egr_data[31]``  met3   output
1214.82  ``r1_egr_data[32]``  met3   output
1220.26  ``r1_egr_data[33]``  met3   output
1225.70  ``r1_egr_data[34]``  met3   output
1231.14  ``r1_egr_data[35]``  met3   output
1236.58  ``r1_egr_data[36]``  met3   output
1242.02  ``r1_egr_data[37]``  met3   output
1247.46  ``r1_egr_data[38]``  met3   output
1252.90  ``r1_egr_data[39]``  met3   output
1258.34  ``r1_egr_data[40]``  met3   output
1263.78  ``r1_egr_data[41]``  met3   output
1269.22  ``r1_egr_data[42]``  met3   output
1274.66  ``r1_egr_data[43]``  met3   output
1280.10  ``r1_egr_data[44]``  met3   output
1285.54  ``r1_egr_data[45]``  met3   output
1290.98  ``r1_egr_data[46]``  met3   output
1296.42  ``r1_egr_data[47]``  met3   output
1301.86  ``r1_egr_ready``     met3   input
1307.30  ``r1_egr_valid``     met3   output
=======  ===================  =====  =========

Power pins (met5)
-----------------

========  ====  ====  =================  ==========  ==========
Rail      Edge  Pins  y (um)             Width (um)  Pitch (um)
========  ====  ====  =================  ==========  ==========
``VPWR``  west  18    118.08 to 1970.88  3.20        108.80
``VPWR``  east  9     118.08 to 991.68   3.20        108.80
``VGND``  west  18    63.68 to 1916.48   3.20        108.80
``VGND``  east  9     63.68 to 937.28    3.20        108.80
========  ====  ====  =================  ==========  ==========
