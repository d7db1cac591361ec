# Hand-off views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] geometry.tcl]

read_db $::env(FINAL_DB)
set corner [lindex $corners 0]
set folder $::env(RESULTS_DIR)
set parts $::env(VIEW_PARTS)
set mode $::env(VIEW_MODE)

# Extract the corner's wires with the kit's rules and via resistance
set spef [file join $folder $::env(TOP)_$corner.spef]
if {"spef" in $parts} {
  extract_wires [dict get $rcx_rules $corner] $spef
}
read_spef $spef

# Read the constraints, for a timing model without the chip's driving cells
#
# A timing model would count the port driver into every arc, so it is made
# from a copy of the constraints without set_driving_cell. The budgets still
# count from the built tree.
#
# The copy is deleted once read. It still sources the sign-off command's
# sdc.tcl, so left in the views folder it would pass for a hand-off
# constraint file that does not stand alone.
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
if {"lib" in $parts} {
  file delete {*}$constraints
}

# Write the timing model of this corner
if {"lib" in $parts} {
  write_timing_model -scene $corner -library_name $::env(TOP)_$corner \
    -cell_name $::env(TOP) [file join $folder $::env(TOP)_$corner.lib]
}

# Write the constraints as read, the tree's reference pins resolved
if {"sdc" in $parts} {
  write_sdc [file join $folder $::env(TOP)_$mode.sdc]
}

# Write the abstract
#
# The abstract blocks every layer that the block uses over its whole
# rectangle. Each obstruction that covers the die's bounding box is then cut
# to the die's own outline, so that the top level can use the area outside
# it. The pins stand on the outline's edges, so no pin shape is cut off.
if {"lef" in $parts} {
  set lef [file join $folder $::env(TOP).lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set whole [format {RECT 0 0 %g %g ;} $width $height]
  set pieces {}
  foreach rectangle [polygon_rectangles [[$block getDieAreaPolygon] getPoints]] {
    lappend pieces [format {RECT %g %g %g %g ;} {*}[lmap value $rectangle {expr {$value / double($dbu)}}]]
  }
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
      foreach piece $pieces {
        lappend result $indent$piece
      }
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
  puts "Abstract: $count obstructions cut to the die outline"
}

# Write the netlist without fill and taps
if {"netlist" in $parts} {
  write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] [file join $folder $::env(TOP).v]
}

# Write the list of spare cells
if {"spares" in $parts} {
  source [file join [file dirname [info script]] spares.tcl]
  write_spare_list [file join $folder $::env(TOP).spares.csv]
}
