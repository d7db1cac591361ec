# Timing ECO stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source $::env(PNR_HOOKS)
source $::env(ECO_HOOK)

read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source [file join $tech_folder rc.tcl]
source [file join $tech_folder routing.tcl]
set_dont_use $dont_use
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep the routed block as it stands
#
# It is written before extraction, which drops the router's patches, and
# stays the result when nothing fails.
set database [file join $::env(RESULTS_DIR) $::env(TOP).odb]
set def [file join $::env(RESULTS_DIR) $::env(TOP).def]
write_db $database
write_def $def

# Time the routed block on extracted wires
extract_corners $::env(RESULTS_DIR)
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set limits [tcl::mathop::+ {*}[dict values [limit_violations]]]
puts [format "ECO: setup %.3f ns, hold %.3f ns, %d limit violations" $setup_slack $hold_slack $limits]

# Stop here when nothing fails
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $limits == 0} {
  puts "ECO: nothing fails, the routed block is kept"
  report_stage eco [list changed 0]
  exit 0
}

# Note each cell's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair what fails on the extracted wires, as the block's ECO hook chooses
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -start_incremental
repair_extracted $setup_slack $hold_slack $limits
buffer_bare_ports eco

# Legalize the new and resized cells alone
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $changed] cells added, resized or moved"

# Take the wires off every net of a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $nets] nets to route again"

# Route the changed nets
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
set drc_report [file join $::env(RESULTS_DIR) drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set violations [routing_violations $drc_report]
puts "ECO: detailed routing left $violations violations"
check_placement -verbose
check_supply_pins

# Save the stage
write_db $database
write_def $def

# Report timing on extracted wires
extract_corners $::env(RESULTS_DIR)
report_stage eco [list changed [llength $changed] drc $violations]
