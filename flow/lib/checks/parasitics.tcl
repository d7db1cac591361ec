# Parasitics of the checks

# Estimate from the global routes
#
# A routed database keeps the guides of its global route, so the estimate is
# the one that the flow saw before detailed routing. A database without them
# is routed globally again. An RC file that names rules for the estimate
# has them price the routes, as the route stage does.
proc estimate_from_global_routes {rc_file} {
  source $rc_file
  source [file join $::tech_folder routing.tcl]
  if {[info exists estimate_rules]} {
    source $::env(PNR_HOOKS)
    estimate_from_rules $estimate_rules
  }
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "No global routes in the database ($message), routing again"
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
}

# Extract as sign-off does at the slow corner
proc extract_for_signoff {rules spef} {
  extract_wires $rules $spef
  read_spef $spef
}
