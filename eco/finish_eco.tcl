# Share-limit ECO on the routed block, checks and GDS

source [file join $::env(FLOW_LIB) common.tcl]
source [file join $::env(FLOW_LIB) reports.tcl]
source $::env(PNR_HOOKS)
source [file join [file dirname [info script]] import_routes.tcl]

# Read the patched block and the routes of its changed nets
#
# Every other wire, the global routes and the start block's fill stay as
# they are, since a metal-only change keeps every cell of the base layers.
read_db $::env(PATCHED_DB)
set handle [open $::env(CHANGED_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
puts "ECO: [import_routes $::env(ROUTED_CHANGES) $names] changed nets routed"
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source [file join $tech_folder rc.tcl]
check_supply_pins

# Check the placement and the wires
check_placement -verbose
set drc_report [file join $::env(RESULTS_DIR) drc.rpt]
check_routes $drc_report
set violations [routing_violations $drc_report]
puts "ECO: $violations routing violations"
set antennas [check_antennas -report_file [file join $::env(RESULTS_DIR) antenna.rpt]]
puts "ECO: $antennas antenna violations"

# Save the block
write_db [file join $::env(RESULTS_DIR) $::env(TOP).odb]
write_def [file join $::env(RESULTS_DIR) $::env(TOP).def]
write_verilog [file join $::env(RESULTS_DIR) $::env(TOP).v]

# Merge the layouts of the cells and SRAMs into the GDS
set def [file join $::env(RESULTS_DIR) $::env(TOP).def]
set gds [file join $::env(RESULTS_DIR) $::env(TOP).gds]
exec $::env(KLAYOUT) -zz -rd def_file=$def -rd gds_file=$gds -rd tech_file=$klayout_tech -rd top_cell=$::env(TOP) \
  -rd lef_files=[join [concat [list $tech_lef $cell_lef] $macro_lefs]] \
  -rd cell_files=[join [concat [list $cell_gds] $macro_gds]] \
  -r [file join $::env(FLOW_LIB) gds.py] >@ stdout 2>@ stderr

# Report timing on extracted wires
extract_corners $::env(RESULTS_DIR)
report_stage eco [list drc $violations antennas $antennas]
report_clock_figures [file join $::env(RESULTS_DIR) clocks.txt]
