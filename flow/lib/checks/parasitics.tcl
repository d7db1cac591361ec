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
#
# The extraction rules have no via resistance and the flow's technology LEF
# has none either, so each cut layer takes the kit's value from its own
# technology LEF first.
proc extract_for_signoff {rules kit_lef spef} {
  set handle [open $kit_lef]
  set tech [ord::get_db_tech]
  set vias 0
  set layer ""
  set cut 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set db_layer [$tech findLayer $layer]
      if {$db_layer eq "NULL"} {
        error "the kit's cut layer $layer is not in the database"
      }
      $db_layer setResistance $ohms
      incr vias
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
      set cut 0
    }
  }
  close $handle
  if {$vias == 0} {
    error "no via resistance in $kit_lef"
  }
  puts "Extracting with [file tail $rules], $vias via resistances from [file tail $kit_lef]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}
