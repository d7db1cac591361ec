# Hand-off views of the voq block

source [file join [file dirname [info script]] library.tcl]

read_db $::env(FINAL_DB)
set corner [lindex $corners 0]
set folder $::env(RESULTS_DIR)
set parts $::env(VIEW_PARTS)
set mode $::env(VIEW_MODE)

# Extract the corner's wires with the kit's rules
set spef [file join $folder $::env(TOP)_$corner.spef]
if {"spef" in $parts} {
  extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
  write_spef $spef
}
read_spef $spef

# Read the constraints, for a timing model without the chip's driving cells
#
# A timing model would count the port driver into every arc, so it is made
# from a copy of the constraints without set_driving_cell. The budgets still
# count from the built tree.
set constraints $::env(SDC_FILES)
if {"lib" in $parts} {
  set constraints {}
  foreach file $::env(SDC_FILES) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set copy [file join $folder [file rootname [file tail $file]]_model.sdc]
    set handle [open $copy w]
    puts $handle [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
    close $handle
    lappend constraints $copy
  }
}
set ::clock_tree_built 1
read_constraints $constraints 0
set_propagated_clock [all_clocks]

# Write the timing model of this corner
if {"lib" in $parts} {
  write_timing_model -corner $corner -library_name $::env(TOP)_$corner \
    -cell_name $::env(TOP) [file join $folder $::env(TOP)_$corner.lib]
}

# Write the constraints as read, the tree's reference pins resolved
if {"sdc" in $parts} {
  write_sdc [file join $folder $::env(TOP)_$mode.sdc]
}

# Write the abstract
#
# The abstract blocks every layer that the block uses over its whole
# rectangle, the notch included, so a top level that places the neighbour's
# transit buffer there must cut the notch out of the obstructions.
if {"lef" in $parts} {
  write_abstract_lef -bloat_occupied_layers [file join $folder $::env(TOP).lef]
}

# Write the netlist without fill and taps
if {"netlist" in $parts} {
  write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] [file join $folder $::env(TOP).v]
}
