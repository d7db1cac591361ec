===================
Layout flow library
===================

The layout flow is a small Tcl library in ``flow/lib`` with a make include,
``flow/lib/flow.mk``. It takes a synthesized netlist through floorplan,
placement, clock trees, routing, a timing ECO and the final checks to a GDS
and the hand-off views, and it runs the project's own checks on the result.
The library names nothing of a block. Each block gives it a few make
variables and four Tcl files of its own: settings by stage, and hooks for
the floorplan, the clocks and the ECO. The ``voq`` block was the first to
use it, and its files serve as the example throughout this guide.

The library is written for sky130hd with the kit's SRAM macros. It reaches
the synthesis and layout tools only through the variables of
``tools/tools.mk``, as ``tools/README.rst`` describes.

The layout scripts keep to OpenROAD's commands and options. Where the
router's own options are needed (the clock tree's skew limit, setup repair a
few cells at a time, the final count of routing violations and the pricing
of global routes), a stage calls a hook procedure from ``$(PNR_HOOKS)``
instead. The clock tree, route, ECO and final stages source these hooks and
rerun when they change, and your block's hooks may call them too, as the
``voq`` ECO hook does. If your block or team changes the router, you
rewrite these hooks for it, as listed in the section "Hooks of place and
route" of the Tools guide.


What a block provides
=====================

Your block's ``Makefile`` includes ``tools/tools.mk``, sets the variables
below and then includes ``flow/lib/flow.mk``. It changes nothing in
``flow/lib``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Variable
     - Use
     - ``voq``
   * - ``TOP``
     - Name of the top module, of the build folder and of every saved file
     - ``voq``
   * - ``NETLIST``
     - Netlist that the floorplan reads
     - ``$(SYNTH_NETLIST)``
   * - ``SDC_FUNC``
     - Functional constraints, which layout, timing models and own checks
       read
     - ``constraints/voq_func.sdc``
   * - ``SDC_MODES``
     - Every mode as ``NAME:FILE``, the functional one first, for the
       constraint views
     - ``func:...`` ``shift:...``
   * - ``FLOORPLAN_OUTLINE``
     - Fixed outline, passed to the floorplan hook; empty lets the hook size
       it
     - ``3002.88 2001.92``
   * - ``TECH_MACROS``
     - SRAM masters that the technology setup copies from the kit
     - the 256x32 and 512x32 SRAMs
   * - ``TECH_REFITS``
     - Refitted figures of the technology setup as ``NAME=VALUE``
     - empty
   * - ``FLOW_SETTINGS``
     - Settings file
     - ``flow/settings.tcl``
   * - ``FLOORPLAN_HOOK``
     - Outline, macros, macro grids and pins
     - ``flow/floorplan.tcl``
   * - ``CLOCK_HOOK``
     - Constraints that the free test controls need
     - ``flow/clock.tcl``
   * - ``ECO_HOOK``
     - Repair on extracted wires
     - ``flow/eco.tcl``
   * - ``MACRO_MODELS``
     - Simulation models of the macros, for the own checks
     - ``tb/models/*.v``
   * - ``SCAN_BENCH``, ``RESET_BENCH``
     - Testbenches of the scan-shift and reset-X checks
     - ``tests/scan_shift_tb.sv``, ``tests/reset_x_tb.sv``

``SIGNOFF_CONFIG`` and ``SIGNOFF_LIMITS`` default to
``signoff/$(TOP).toml`` and ``signoff/$(TOP).limits.toml``. ``BUILD`` and
``THREADS`` come from the command line, and ``tools/tools.mk`` supplies the
tool commands (``SYNTH_CMD``, ``PNR_RUN``, ``SIM_RUN``, ``TCLSH``,
``equiv_scan_cmd``), the synthesized netlist and the RTL list. The easiest
start is a copy of the block section of the ``voq`` ``Makefile`` and of its
four files, whose hooks you then rewrite for your block.

The hook files only define procedures, which the stages call at fixed
points.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - File
     - Procedure
     - Called
   * - Floorplan hook
     - ``make_outline``
     - With the cell and macro area of the netlist after the scan swap, the
       share of the rows that taps take and the area that macros and halos
       take. It calls ``initialize_floorplan``.
   * -
     - ``place_macros``
     - After the tracks. It places and fixes every macro and returns them
       in order. The library then checks the channels and the core edge and
       puts soft blockages in the channel mouths.
   * -
     - ``macro_grids``
     - Between the block grid and ``pdngen``
   * -
     - ``place_block_pins``
     - After the power grid, before the scan swap
   * -
     - ``check_outline``
     - By the floorplan check, which then reports the rest
   * - Clock hook
     - ``free_mode_constraints``
     - After every constraint read with the test controls free
   * - ECO hook
     - ``repair_extracted``
     - With the extracted setup and hold slack and the count of limit
       violations, when something fails after routing

The settings file holds the values by stage. The library reads these.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Variables
     - ``voq``
   * - Floorplan
     - ``macro_channel``, ``macro_halo``, ``tap_cell``, ``tap_distance``,
       ``power_pins``, ``ground_pins``
     - 70 um, 15 um, the kit's tap, 14 um, the cell and SRAM supply pins
   * - Placement
     - ``place_density``, ``place_padding``, ``scan_chains``
     - 0.5, one site, 8 chains
   * - Spare cells
     - ``spare_units``, ``spare_reach``, ``spare_cover_radius``,
       ``spare_guard``, ``spare_bin``, ``spare_macro_clearance``,
       ``spare_edge``, ``spare_mouth_clearance``, ``spare_search_rows``,
       ``spare_clock``, ``spare_high_pins``, ``spare_tie_fanout``,
       ``spare_extra_share``, ``spare_extra_count``, ``spare_base``,
       ``spare_extra``
     - the seven units, 200 um, 180 um, 5 um, 20 um, 20 um, 20 um, 100 um,
       12 rows, ``clk``, ``RESET_B`` and ``SET_B``, 32 pins, 25%, 16
       registers, the mix of "Spare cells" in the specification
   * - Clock tree
     - ``cts_max_skew``, ``hold_margin``, ``test_controls``,
       ``report_clocks``, ``report_inputs``, ``port_clocks``
     - 0.25 ns, 0.10 ns, ``scan_en`` and ``test_mode``, ``clk`` and
       ``reg_clk``
   * - Routing
     - ``layer_adjustments``, ``antenna_margin``
     - 0.10 on met1, 0 above, 30%
   * - Floorplan check
     - ``core_utilization``, ``max_placed_utilization``,
       ``channel_cell_share``, ``pin_edges``, ``pin_layers``,
       ``macro_orients``, ``target_utilization``, ``target_channel``,
       ``target_chains``, ``target_spare_units``, ``target_spare_share``,
       ``target_spare_kinds``, ``target_spare_reach``
     - 45%, 60%, 10%, the pins by edge, met2 and met3, the seven SRAMs,
       45%, 60 um, 8, the unit names, 1.5 to 2.5% of the synthesized
       cells, the base mix, 200 um

The hooks may read further settings of their own, as the ``voq`` hooks read
``macro_edge``, the register port's ports and ``pin_file``, which places
every signal pin from a generated list in place of the pin placer.

A block that sets ``spare_reach`` gets spare clusters. After detailed
placement the library covers every logic cell and signal pin with clusters
of ``spare_base``, plus the cells of each ``spare_extra`` group where that
group's registers are near, on free sites round each centre. Clusters stand
outside macros' clearance and the channels' blockages unless a cell has no
such place within the cover radius. Spare registers take ``spare_clock``
and the first test control, join the chains and are held once the tree is
built. The floorplan check holds the placed block to the ``target_spare_*``
figures, and ``make views`` lists the spares in ``TOP.spares.csv``.

The netlist and constraints must keep a few names. Scan ports are
``scan_en``, ``scan_in[N]`` and ``scan_out[N]``, with ``scan_out`` tied off
until the chains are stitched. Every register has a scan twin in the kit.
The supply nets are ``VPWR`` and ``VGND``. The constraints see
``test_controls_free`` set while the layout reads them and
``clock_tree_built`` set once the trees exist, and count their budgets with
``at_mean_arrival``.


Technology setup
================

``make tech`` runs ``flow/lib/tech.tcl``, which writes the setup into
``$(BUILD)/tech`` from the kit under ``$PDK_ROOT`` and the sky130hd
platform under ``$FLOW_HOME``. Nothing in it is typed in by hand except the
fitted figures of the next section.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Output
     - Contents
     - Taken from
   * - ``setup.tcl``, ``setup.mk``
     - Paths of the views, the site, the tap, tie, antenna, port buffer,
       fill and decap cells, the clock-tree cells, the layer ranges, the
       margins and the extraction rules by corner
     - Technology LEF, merged cell LEF, GDS and KLayout technology of the
       sky130hd platform, and the ss 100 C 1.60 V, tt 25 C 1.80 V and
       ff -40 C 1.95 V Liberty of the kit
   * - ``tracks.tcl``
     - Tracks of every routing layer at the kit's pitch and offset
     - Technology LEF
   * - ``routing.tcl``
     - Signals on met1 to met4, clocks on met3 and met4
     - Fixed in the setup, since met5 belongs to the grid
   * - ``dont_use.txt``
     - Probe, lpflow and spare cells, the drive-0 variants and ``clkinvlp``
     - Slow-corner Liberty
   * - ``rc.tcl``
     - Resistance and capacitance per um of each layer, via resistance, and
       the wire RC before routing
     - The kit's maximum OpenRCX rules and the nominal technology LEF, with
       the fitted figures
   * - ``margins.tcl``
     - Setup margin of placement, clock tree and global routing
     - Fitted figures
   * - SRAM ``.lib`` and ``.lef`` copies
     - Without the 0.04 ns slew limit on address and mask pins, and with a
       gate area on every input so that antenna repair covers them
     - ``libs.ref/sky130_sram_macros`` of the kit, for ``TECH_MACROS``


Fitted figures
==============

Six figures of the setup, and one setting of the routing stage, were
fitted on the routed trials of the ``voq`` block against extraction with
the kit's maximum rules. The RC correlation and stage margin checks measure
whether they still hold. Global routes are not priced by these figures:
the setup names the slow corner's extraction rules (``estimate_rules`` in
``rc.tcl``), and the routing stage and the checks estimate every global
route from those rules through the hook in ``tools/``. The figures below
therefore act on the estimates made from placement, before and after the
clock tree.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Value
     - Fit
   * - ``neighbour_share``
     - 0.34
     - Share of a wire's length with a neighbour on the next track and
       cover above and below, for the estimates from placement. It brings
       the dense paths of the worst endpoints up to their routed
       capacitance.
   * - ``resistance_factor``
     - 1.15
     - Resistance above the rules' straight wire, for the jogs and via
       stacks of detailed routes
   * - ``detour``, ``layer_share``
     - 1.15, met1 0.57, met3 0.43, met2 0.68, met4 0.32
     - Routed length over the placer's Steiner length, and each layer's
       share of the routed length, for the RC before routing
   * - ``margin_place``, ``margin_cts``, ``margin_grt``
     - 0.60, 0.50, 0.15 ns
     - Loss at 95% of the 200 worst endpoints from each stage to extracted
       sign-off, with room above it
   * - ``layer_adjustments`` (settings)
     - met1 0.10, met2 to met4 0
     - Smallest share of met1 and met2 held back for pin access that left
       the channel mouths without overflow

Run r08 records the first fit, and run r14 the present one. With global
routes priced by the extraction rules, net capacitance of long nets came
within 15% of extraction on 97.1% of them, with medians of +0.1% for net
capacitance and +1.1% for wire delay. On the revised scheduler, paths of
about 28 stages lost up to 0.95 ns from the clock tree to sign-off with a
neighbour share of 0.27, because each of their nets took 10 to 20% more
capacitance once routed. A share of 0.34 left 95% of the worst endpoints
within 0.36, 0.11 and 0.05 ns of their sign-off slack from placement, the
clock tree and global routing, and a share of 0.40 made repair after
placement overshoot. The long-net target for wire delay is still missed
(35.0% within 15%), because the detailed router puts long nets on other
layers than global routing did and adds vias and pin access (runs r10 and
r14). These figures of runs r08 and r14 were measured against the router's
own extraction. Against sign-off's extraction, which the checks use, the
estimates of global routes on the ``voq`` block are 5.6% high in net
capacitance at the median, so the median target and the long-net target
for capacitance (94.5%) are missed as well, and wire delay reaches 33.0%
(run r27).
Neither the pricing of global routes nor any figure above has been fitted
again to sign-off's extraction.

You must refit when ``make rc-correlation`` or ``make stage-margins``
fails on your block, and you should expect to when its routes differ from
those of ``voq``: another utilization, more or fewer macros and channels,
another depth of logic on the worst paths, or other layer adjustments.
Refit after any change to the kit's rules or to the router as well. Give
the new values in ``TECH_REFITS``, for example
``TECH_REFITS := neighbour_share=0.30 margin_cts=0.60``, which rebuilds the
setup and every stage. The setup log names each refitted figure. Fit the
share to the losses from placement and the clock tree first, since it no
longer moves the correlation of global routes, and then set each margin to
the loss at 95% with room to spare. Raising a margin moves the worst
endpoints rather than covering them when the loss comes from capacitance,
so mend the share first. ``make rc-diagnosis`` puts each long net's
estimated and extracted networks side by side and counts the misses by
cause. Layer adjustments are a setting of your block: raise them when
detailed routing loses pin access, and lower them when global routing
overflows, because the routing stage stops on any overflow.


Stages and what they save
=========================

Every stage reads the database of the one before, reruns only when the
hash of its inputs changes, and writes into ``$(BUILD)/$(TOP)/STAGE`` with
its log ``STAGE.log``. The stages from the clock tree on load the fast
corner as well, for hold.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Target
     - Script
     - Saves
   * - ``floorplan``
     - ``floorplan.tcl``, ``pdn.tcl``
     - ``TOP.odb``, ``TOP.def``
   * - ``place``
     - ``place.tcl``, ``picture.tcl``
     - ``TOP.odb``, ``TOP.def``, ``TOP.v`` (chains stitched), ``TOP.png``,
       ``timing.rpt``, ``worst_paths.txt``, ``check_setup.rpt``
   * - ``cts``
     - ``cts.tcl``
     - ``TOP.odb``, ``TOP.def``, ``TOP.sdc``, ``clocks.txt``, ``cts.rpt``
       and the stage reports
   * - ``route``
     - ``route.tcl``
     - ``TOP.odb``, ``TOP.def``, ``drc.rpt``, ``antenna_grt.rpt``,
       ``antenna.rpt``, ``congestion.rpt`` on overflow, SPEF by corner and
       the reports of global routing (``grt``) and of the routed block
   * - ``eco``
     - ``eco.tcl``
     - ``TOP.odb``, ``TOP.def``, SPEF by corner and the stage reports; when
       nothing fails, the routed block unchanged
   * - ``final``
     - ``finish.tcl``, ``gds.py``, ``picture.tcl``
     - ``TOP.odb``, ``TOP.def``, ``TOP.v``, ``TOP.gds``, ``TOP.png``,
       ``drc.rpt``, ``antenna.rpt``, ``clocks.txt``, SPEF by corner and the
       stage reports
   * - ``views``
     - ``views.tcl``
     - ``TOP.gds``, ``TOP.lef``, ``TOP.v``, ``TOP_CORNER.lib``,
       ``TOP_CORNER.spef`` and ``TOP_MODE.sdc``

Every extraction, the stages' SPEF by corner, the views' and the own
checks', goes through one procedure, ``extract_wires`` in ``common.tcl``.
It writes the block as it stands to a DEF and extracts that in an OpenROAD
session of its own (``extract.tcl``, run as ``EXTRACT_RUN`` from
``flow.mk``), because the router's own extraction takes no resistance for
the cut layers. That session gives each cut layer the resistance per cut
of the kit's nominal technology LEF, which the setup names as
``kit_tech_lef``, at every corner, as sign-off does, and stops when the LEF
gives none. The stage then reads the SPEF back. On the ``voq`` block each
SPEF so written equals sign-off's parasitics of its corner line for line
but for its date (run r27), and an extraction takes about a minute a
corner.

The stage reports are ``STAGE_summary.txt``, ``STAGE_timing.rpt`` and
``STAGE_limits.rpt``. The summary holds setup and hold WNS and TNS, the
slew, capacitance and fanout violations, the cell count and cell area, and
the figures that the stage adds, such as overflow or DRC count. The run
table takes its rows from it. The abstract's obstructions are cut to the
die's outline, so a die that is not a rectangle leaves its cut-outs free
for the top level.


Own checks
==========

The checks measure what sign-off does not. Each prints its progress, ends
on a line that starts with ``PASS`` or ``FAIL`` with its figure, and exits
non-zero when it fails or cannot run. ``make checks`` runs them all, and
``make signoff`` runs them after the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - Measures
     - Needs
   * - ``check-floorplan``
     - Outline (hook), utilization of the core, cells outside the die,
       halos, channel blockages, pins by edge and layer, macro orientation
       and channels, scan chains, routing layers
     - Placed DEF, settings, ``SIGNOFF_LIMITS``
   * - ``scan-shift``
     - A shift through every chain of the placed and routed netlists
     - ``SCAN_BENCH``, ``MACRO_MODELS``
   * - ``reset-x``
     - Known control outputs after reset, on RTL and netlist
     - ``RESET_BENCH``, ``MACRO_MODELS``
   * - ``rc-correlation``
     - Estimate after global routing against extraction: medians within
       5%, and 95% of nets over 100 um within 15%
     - Routed database
   * - ``stage-margins``
     - Share of the 200 worst endpoints whose loss to sign-off stays
       inside each stage's margin, 95% wanted
     - Databases of every stage
   * - ``utilization``
     - Floorplan within a point of ``core_utilization``, later stages
       under ``max_placed_utilization``
     - Stage DEFs

Each check also has a ``NAME-fails`` target, which your block writes in its
own ``Makefile`` with a bad input from ``tests/cases`` and the failure that
the check must report, using ``$(call own_check_fails,...)``. ``make
checks-fails`` runs them. The scan, reset and floorplan cases need no
routed database, the RC and margin cases do.
