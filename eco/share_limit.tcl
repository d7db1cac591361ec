# Share-limit ECO on the routed block, connections

source [file join $::env(FLOW_LIB) common.tcl]
source [file join $::env(FLOW_LIB) reports.tcl]
source [file join [file dirname [info script]] points.tcl]

read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set results $::env(RESULTS_DIR)

# Index the start block
index_instances
set spares [spare_inventory]
puts "ECO: [dict size $spares] spare cells in [llength [spare_clusters $spares]] clusters"

# Gates of the fix in one ringlet
#
# Each share bit holds its value through a product of the inverted load
# enable, loads the reach limit where the select is 0 and the lowest reach
# value through a product of the rise select. Within an opening the count's
# last cycle is therefore the rise select or a 0 select, which are both
# driven strongly, where the load enable itself is not.
#
# The count's ninth bit flips in each last cycle of an opening and clears
# outside one. While it is 0 in an opening, the load enable behind the hold
# products falls to 0, the select rises to 1 and the rise select falls to
# 0, so that every share bit holds.
set gates {
  {last mux {{source select} {source rise} {tie high}}}
  {not_high inv {{source high}}}
  {high_kept xnor {{source high} {gate last} {gate not_high}}}
  {high_next nor {{source shut} {gate high_kept}}}
  {high_last nand {{source high} {gate last}}}
  {share_load mux {{gate high_last} {source shut} {tie high}}}
  {hold mux {{source shut} {tie low} {gate not_high}}}
  {share_select mux {{gate hold} {tie high} {source select}}}
  {share_rise mux {{source high} {source rise} {tie low}}}
}

# Map and connect each ringlet
set plan [dict create]
set changed [dict create]
set taps 0
foreach ring {0 1} {
  set points [find_limit_points $ring]
  set center [dict get $points center]
  puts [format "ECO: ringlet %d limit stage at (%.1f, %.1f) um" $ring {*}[lmap v $center {expr {$v / $dbu}}]]
  set prefix share_eco_r$ring

  set high [take_nearest spares sky130_fd_sc_hd__sdfrtp_1 $center]
  set high_net [pin_net $high Q]
  set sources [dict create high [list [list $high_net 1]] shut [list [list [dict get $points shut] 1]] \
    select [list [list [dict get $points select] 1]] rise [list [list [dict get $points rise] 1]]]

  # Note the loads that the gated nets take over
  set hold_inverter [[net_driver [dict get $points hold]] getInst]
  set select [dict get $points select]
  set rise [dict get $points rise]
  set select_moved [lmap iterm [$select getITerms] {if {![$iterm isOutputSignal]} {set iterm} else continue}]
  set rise_moved [lmap iterm [$rise getITerms] {if {![$iterm isOutputSignal]} {set iterm} else continue}]

  set placed [place_gates spares $gates $sources]
  dict set placed high [list $high [list [list $high sdfrtp_1 {}]]]
  dict set plan $ring $placed
  set outputs [connect_gates changed $placed $gates $sources $prefix]

  move_pin changed $high D [dict get $outputs high_next]
  move_pin changed $high RESET_B [dict get $points reset]
  move_pin changed $hold_inverter A [dict get $outputs share_load]
  foreach iterm $select_moved {
    move_iterm changed $iterm [dict get $outputs share_select]
  }
  foreach iterm $rise_moved {
    move_iterm changed $iterm [dict get $outputs share_rise]
  }
  incr taps [tap_far_loads spares changed $::eco_new_loads $prefix]
  set ::eco_new_loads [dict create]
}
puts "ECO: $taps taps on far loads"

# Check the nets of the fix and hold the tie nets again
check_changed_nets $changed
dict for {name net} $changed {
  if {[string match spare_*_tie_* $name]} {
    $net setDoNotTouch 1
  }
}

# Take the wires off the changed nets
set names [lsort [dict keys $changed]]
foreach name $names {
  set wire [[dict get $changed $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $names] nets to route again"
set handle [open [file join $results changed_nets.txt] w]
puts $handle [join $names \n]
close $handle

# Save the patched block and the map of the fix
write_db [file join $results patched.odb]
write_def [file join $results patched.def]
write_fix_map [file join $results fix_map.csv] $plan
write_spares_left [file join $results spares_left.csv] $spares
write_spare_use [file join $results spare_list.csv] $plan
