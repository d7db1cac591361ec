# Placement stage

source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOORPLAN_DB)
read_constraints $::env(SDC_FILES)
source [file join $tech_folder rc.tcl]
source [file join $tech_folder routing.tcl]
set_dont_use $dont_use

# Place once for the scan order
#
# Chains are cut by location, so the registers need places first. This pass
# runs without timing and is thrown away by the timing-driven pass.
global_placement -density $place_density
source [file join [file dirname [info script]] scan.tcl]
scan_stitch $scan_chains
global_connect

# Place for timing
#
# Routability-driven spreading is left off: with the layer adjustments of
# global routing it inflated cells and packed the rest into overflow on a
# flat block with SRAMs. A low target density keeps room between the cells.
# Without padding the placer still packed the logic of the SRAM ports at the
# macros' corners and channel mouths, where global routing overflowed by a
# few tracks whatever the layer adjustments. Padding of a site or so on each
# side spreads those spots at no cost in area.
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -density $place_density

# Repair slew, load and fanout, scan enable included
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legalize
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
improve_placement

# Insert the spare clusters
if {[info exists spare_reach]} {
  source [file join [file dirname [info script]] spares.tcl]
  insert_spares

  # Repair the nets that the spares load, the scan enable among them
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  legalize_around_spares

  # Reach the cells that each repair added, in at most three more rounds
  for {set round 0} {$round < 3 && [insert_spares] > 0} {incr round} {
    estimate_parasitics -placement
    repair_design -slew_margin 10 -cap_margin 10
    legalize_around_spares
  }
}
check_placement -verbose
global_connect
check_supply_pins

# Check the scan enable tree
scan_enable_tree

# Report timing at the slow corner
estimate_parasitics -placement
check_endpoints
set report [file join $::env(RESULTS_DIR) timing.rpt]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full -fields {fanout capacitance slew} -digits 3 >> $report

# List the worst paths with their depth
#
# Levels count the cells between the launching register's output or the
# input port and the capturing pin.
set paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]
  set start [$path_end startpoint]
  set levels 0
  foreach pin [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end] {
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
      incr levels
    }
  }
  lappend paths [list [$path_end slack] $levels [get_full_name $start] [get_full_name [$path_end pin]]]
}
set summary [file join $::env(RESULTS_DIR) worst_paths.txt]
set lines [list [format "%9s %6s  %-50s %s" slack levels start end]]
foreach path [lrange [lsort -real -index 0 $paths] 0 19] {
  lassign $path slack levels start end
  lappend lines [format "%9.3f %6d  %-50s %s" [sta::time_sta_ui $slack] $levels $start $end]
}
set handle [open $summary w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# Save the placement
write_verilog [file join $::env(RESULTS_DIR) $::env(TOP).v]
write_db [file join $::env(RESULTS_DIR) $::env(TOP).odb]
write_def [file join $::env(RESULTS_DIR) $::env(TOP).def]
