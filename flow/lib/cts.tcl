# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source $::env(PNR_HOOKS)

read_db $::env(PLACE_DB)
read_constraints $::env(SDC_FILES)
source [file join $tech_folder rc.tcl]
source [file join $tech_folder routing.tcl]
source [file join $tech_folder margins.tcl]
set_dont_use $dont_use

# Buffer the ports
#
# Every switching port gets a buffer of its own, since sign-off rejects a
# port that meets logic directly.
# The buffers go in after placement, where they leave the placement as it
# was; put in before it, they moved the worst paths by half a nanosecond.
buffer_ports -inputs -outputs

# Build the trees from the kit's clock cells
#
# Each tree reaches every register, clock gate and SRAM clock pin of its
# clock, so the SRAMs are balanced against the registers and macros that take
# their read data. Each clock gate is reached early by the delay of its own
# branch, which keeps gated registers level with the rest. The clock nets get
# no wider routing rule, since timing repair after the tree and global routing
# have stopped on such rules (ODB-0445, GRT-0183).
set_placement_padding -masters $tie_cell -left 1 -right 1
build_clock_trees $cts_max_skew -buf_list [concat $cts_buffers $cts_inverters] -root_buf $cts_root_buffer \
  -apply_ndr none
set_propagated_clock [all_clocks]

# Hold the spare registers as placed
#
# Repair would otherwise resize a spare register that drives a long scan
# link, and the cluster would lose its kind. They are held only now, since
# the tree builder stops on a held register.
hold_spare_registers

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

# Check the trees of the test controls
foreach port $test_controls {
  scan_enable_tree $port
}

# Report timing and the trees
estimate_parasitics -placement
report_stage cts
report_clock_figures [file join $::env(RESULTS_DIR) clocks.txt]
report_cts -out_file [file join $::env(RESULTS_DIR) cts.rpt]

# Save the stage
write_db [file join $::env(RESULTS_DIR) $::env(TOP).odb]
write_def [file join $::env(RESULTS_DIR) $::env(TOP).def]
write_sdc [file join $::env(RESULTS_DIR) $::env(TOP).sdc]
