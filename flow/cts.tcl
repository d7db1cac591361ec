# Clock trees of the voq block

source [file join [file dirname [info script]] library.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $::env(PLACE_DB)
read_constraints $::env(SDC_FILES)
source [file join $tech_folder rc.tcl]
source [file join $tech_folder routing.tcl]
source [file join $tech_folder margins.tcl]
set_dont_use $dont_use

# Buffer the ports
#
# Every switching port gets a buffer of its own, since sign-off rejects a
# port that meets logic directly, such as the block-number range checks.
# The buffers go in after placement, where they leave the placement as it
# was; put in before it, they moved the worst paths by half a nanosecond.
buffer_ports -inputs -outputs

# Build the trees from the kit's clock cells
#
# The core tree reaches every register, clock gate and SRAM clock pin of
# clk, so the SRAMs are balanced against the registers and macros that take
# their read data in half a cycle. Each clock gate is reached early by the
# delay of its own branch, which keeps gated registers level with the rest.
# The register domain hangs behind the clock mux, whose output tree is
# balanced as part of clk for shift and is reached from reg_clk in function.
# The clock nets get no wider routing rule, since timing repair after the
# tree and global routing have stopped on such rules (ODB-0445, GRT-0183).
set_placement_padding -masters $tie_cell -left 1 -right 1
clock_tree_synthesis -buf_list [concat $cts_buffers $cts_inverters] -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -apply_ndr none
set_propagated_clock [all_clocks]

# Time the ports from the built tree
#
# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the arrivals are known.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Tree built, before repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair limits, then setup at the slow corner and hold at every corner
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_cts
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports cts

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Check the scan enable and test mode trees
scan_enable_tree
scan_enable_tree test_mode

# Report timing and the trees
estimate_parasitics -placement
report_stage cts
report_clock_figures [file join $::env(RESULTS_DIR) clocks.txt]
report_cts -out_file [file join $::env(RESULTS_DIR) cts.rpt]

# Save the stage
write_db [file join $::env(RESULTS_DIR) $::env(TOP).odb]
write_def [file join $::env(RESULTS_DIR) $::env(TOP).def]
write_sdc [file join $::env(RESULTS_DIR) $::env(TOP).sdc]
