r22: hand-off views read back in both modes
============================================

The views read here are those of a development build of the flow at commit
a7ec5d2, made with ``make views`` in a separate work tree into
``/var/cache/voq/dev/voq/views``. They are not the views of a release. Its
log ended with ``EXIT 0``. Until this run the views were read back by hand
and in the functional mode only (r11, r16 and the release 1.1 sign-off).
``make read-views`` (commit 364bde3) now runs every session that a release
needs and ends on one verdict line.

Commands
--------

.. code-block:: text

    make read-views VIEWS_DIR=/var/cache/voq/dev/voq/views BUILD=/var/cache/voq/readback20 THREADS=4
    make compare-lef REFERENCE_LEF=/work/rel10/build/voq/views/voq.lef \
        LEF=/var/cache/voq/dev/voq/views/voq.lef BUILD=/var/cache/voq/readback20
    make compare-lef-fails LEF=/var/cache/voq/dev/voq/views/voq.lef BUILD=/var/cache/voq/readback20

``read-views`` runs ``scripts/read_views.tcl`` through the router eight times,
once flat as the block and once as the chip top, for each mode (func,
shift) at the slow corner and at the fast corner. You can point
``VIEWS_DIR`` at any build's views, because the target builds nothing. It
fails on a session that does not finish, on a negative port slack in any
session, and on a port group that has fewer ports timed at the top than
flat. The eight sessions took about 20 s on release 1.1's views. Results are in
``/var/cache/voq/readback20/voq/read_views/MODE_CORNER``.

Release 1.0's views were rebuilt from commit 301fa34 in their own work
tree, with ``make views THREADS=4`` into ``/var/cache/voq/rel10``, and the
build ended with ``EXIT 0``.

Shift mode at the chip top
--------------------------

The script refused a top session in shift mode, because the timing models
are written in the functional mode. With that refusal taken out, the shift
session ran but left the south ports untimed:

.. code-block:: text

    read-views: top shift slow south  in  setup    none hold    none ports   0
    read-views: top shift slow south  out setup    none hold    none ports   0

In shift mode, test mode feeds the register domain from ``clk`` through its
clock mux, and the shift constraints define no clock on ``reg_clk``. The
model's arcs of the register domain are related to its ``reg_clk`` pin,
though, so no clock reached them. The top session now copies the shift
clock's definition, uncertainty and propagation to a clock ``reg_clk`` on
that port. That clock gets as source latency the difference between the two
trees, which the block session measures at the 64 south port registers. It
measures in shift mode first and then again with test mode off and
``reg_clk`` defined. The copy is a clock of its own, because a source
latency on ``clk`` moved the budgets of every other port as well. In a
trial on release 1.1's views it made every output group fail hold, by up to
1.5 ns.

.. code-block:: text

    read-views: register clock in shift mode 64 registers, later by early 1.925 late 2.127 ns
    read-views: register clock in shift mode 64 registers, later by early 0.739 late 0.816 ns

``scan_en`` and ``test_mode`` were added to the scan input group. They are
held constant in both modes, so they add no timed port. The wrapper already
wired every signal pin of the abstract (388 of 390 pins, without the
supplies) and needed no change.

South ports in shift mode, worst slack in ns, flat against the top:

.. list-table::
   :header-rows: 1

   * - Group
     - Flat
     - Top before
     - Top after
   * - South in, setup slow
     - +27.883
     - none
     - +27.883
   * - South out, setup slow
     - +27.859
     - none
     - +27.635
   * - South in, hold fast
     - +0.146
     - none
     - +0.146
   * - South out, hold fast
     - +0.462
     - none
     - +0.377

Across all groups and sessions, inputs agree within 1 ps and outputs read
0.03 to 0.23 ns lower through the model, as in r11.

Worst port slack
----------------

Worst slack of all 313 timed ports per session, in ns:

.. list-table::
   :header-rows: 1

   * - Session
     - Mode
     - Setup slow
     - Hold fast
   * - Block flat
     - func
     - +1.132
     - +0.093
   * - Chip top
     - func
     - +1.133
     - +0.093
   * - Block flat
     - shift
     - +3.653
     - +0.119
   * - Chip top
     - shift
     - +14.299
     - +0.109

.. code-block:: text

    read-views: block func slow worst setup +0.617 hold +0.455
    read-views: block func fast worst setup +3.888 hold +0.093
    read-views: block shift slow worst setup +3.653 hold +0.554
    read-views: block shift fast worst setup +9.594 hold +0.119
    PASS read-views: 8 of 8 sessions, worst port slack setup +1.132 ns slow, hold +0.093 ns fast

The worst functional setup port is ``r1_egr_ready`` (notch input) in both
sessions. In shift mode the flat worst setup port is a reset (+3.653 ns
against the bound of 12.86 ns). Test mode takes the resets past their
synchronizers to 4,746 registers (4 in the functional mode), while the model's reset arcs are those of
the functional mode. The top therefore reads the resets 10.6 ns looser, and
its shift setup figure (+14.299 ns) is the resets' bound through the model.
Without the resets the top's worst shift setup port is a south output at
+27.635 ns, against +27.859 flat. The reset bounds must be taken from the
flat session in both modes, as r11 found for the functional mode. The
notch buffer still fails the top's placement check in all four top sessions.

Abstract against release 1.0
----------------------------

``scripts/compare_lef.py`` compares two abstracts: the macro's size,
foreign cell and origin, the pin names, and each pin's direction, use and
port shapes by layer. Obstruction shapes are only counted. Rebuilt release
1.0 and release 1.1's views have equal abstracts (390 pins, 484 shapes). The
development build does not:

.. code-block:: text

    compare-lef: pin alloc_req_data[0] shapes differ, met3 RECT 0.0 391.87 0.8 392.17 gone, met3 RECT 0.0 526.51 0.8 526.81 new
    FAIL compare-lef: voq differs in 286 item(s), first pin alloc_req_data[0] shapes differ, ...

The outline (3,002.88 by 2,001.92 um), the pin names, every direction and
use are equal, and both have 16 obstruction shapes. 286 of the 390 pins moved
along their own edge and stayed on their layer, by 0.92 to 463.76 um:

.. list-table::
   :header-rows: 1

   * - Pins
     - Moved
     - Kept
   * - West edge, client ports, ``scan_en``, ``test_mode``, ``scan_out``
     - 107
     - 22 reserved ``desc_data`` bits, 8 ``scan_in``
   * - South edge, register port, clocks and resets
     - 68
     - 15 reserved ``csr_wdata`` bits
   * - North edge, choke updates
     - 62
     - 6 reserved ``r0_choke_data`` and ``r1_choke_data`` bits
   * - East edge, egress 0
     - 49
     - 1 ``r0_egr_data`` bit
   * - Notch, egress 1
     - 0
     - 50
   * - Supplies
     - 0
     - 2

The pins that kept their place are mostly unconnected reserved bits and
the notch pins, which suggests that the pin placement of the development
flow follows the placed cells that the spare insertion moved. The cause
was not traced in this run. A chip that was built on release 1.0's
abstract will not fit the development build as it stands.

``make compare-lef-fails`` writes a copy of the LEF with ``r0_egr_ready``
10 um north and passes only when the comparison rejects it with that one
pin:

.. code-block:: text

    FAIL compare-lef: voq differs in 1 item(s), first pin r0_egr_ready shapes differ, met3 RECT 3002.08 682.91 3002.88 683.21 gone, met3 RECT 3002.08 692.91 3002.88 693.21 new
    compare-lef rejected the moved pin

Not run or not checked
----------------------

The typical corner was not read. Hold at the slow corner and setup at the
fast corner are in each session's report but not in the table. The shift models are not written by the
views step, so the top's shift figures rest on the functional model with
the register domain's measured offset. The reset bounds through the model
are not usable in either mode. The GDS, the SPEF of the typical corner, the
spare list and the antenna figures of the LEF were not read back. No
sign-off, DRC or LVS was run on the development build, and the moved pins
were not traced to the commit that moved them.
