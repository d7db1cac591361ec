# Final stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source $::env(PNR_HOOKS)

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source [file join $tech_folder rc.tcl]

# Fill the rows
#
# Only plain fill goes in, because decap cells placed after routing can
# break the spacing to the wires above them.
filler_placement $fill_cells
global_connect
check_supply_pins

# Check the placement and the wires
#
# On a die that is not a rectangle, the router takes the area outside it for
# an obstruction and counts each pin on an inner edge as a short against it.
# Sign-off's check of the wires does not count them.
check_placement -verbose
set drc_report [file join $::env(RESULTS_DIR) drc.rpt]
check_routes $drc_report
set violations [routing_violations $drc_report]
puts "Final: $violations routing violations"
set antennas [check_antennas -report_file [file join $::env(RESULTS_DIR) antenna.rpt]]
puts "Final: $antennas antenna violations"

# Save the final block, before extraction drops the router's patches
write_db [file join $::env(RESULTS_DIR) $::env(TOP).odb]
write_def [file join $::env(RESULTS_DIR) $::env(TOP).def]
write_verilog [file join $::env(RESULTS_DIR) $::env(TOP).v]

# Merge the layouts of the cells and SRAMs into the GDS
set def [file join $::env(RESULTS_DIR) $::env(TOP).def]
set gds [file join $::env(RESULTS_DIR) $::env(TOP).gds]
exec $::env(KLAYOUT) -zz -rd def_file=$def -rd gds_file=$gds -rd tech_file=$klayout_tech -rd top_cell=$::env(TOP) \
  -rd lef_files=[join [concat [list $tech_lef $cell_lef] $macro_lefs]] \
  -rd cell_files=[join [concat [list $cell_gds] $macro_gds]] \
  -r [file join [file dirname [info script]] gds.py] >@ stdout 2>@ stderr

# Report timing on extracted wires
extract_corners $::env(RESULTS_DIR)
report_stage final [list drc $violations antennas $antennas]
report_clock_figures [file join $::env(RESULTS_DIR) clocks.txt]
