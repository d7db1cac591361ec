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
# rectangle. Each obstruction that covers the die is then cut to the L, so
# that the top level can place the neighbour's transit buffer in the notch.
# The notch is the die's northeast quarter, and no pin shape lies in it.
if {"lef" in $parts} {
  set lef [file join $folder $::env(TOP).lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set whole [format {RECT 0 0 %g %g ;} $width $height]
  set south [format {RECT 0 0 %g %g ;} $width [expr {$height / 2}]]
  set west [format {RECT 0 %g %g %g ;} [expr {$height / 2}] [expr {$width / 2}] $height]
  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set inside 0
  set count 0
  set result {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set inside 1
    }
    if {$inside && [join [string trim $line]] eq $whole} {
      regexp {^\s*} $line indent
      lappend result $indent$south $indent$west
      incr count
    } else {
      lappend result $line
    }
  }
  if {$count == 0} {
    error "no obstruction of the abstract covers the die"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $result \n]
  close $handle
  puts "Abstract: $count obstructions cut to the L"
}

# Write the netlist without fill and taps
if {"netlist" in $parts} {
  write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] [file join $folder $::env(TOP).v]
}
