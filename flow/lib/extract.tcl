# Extraction of a routed DEF with the kit's rules and via resistance
#
# Runs as a session of its own, which every extraction of the flow starts
# through extract_wires (common.tcl): the stages', the views' and the
# checks'. The router's own extraction takes no resistance for the cut
# layers, so the flow extracts in OpenROAD, as sign-off does, and the
# calling session reads the SPEF back.
#
# Settings: EXTRACT_DEF (the routed layout), EXTRACT_RULES (the corner's
# extraction rules), EXTRACT_SPEF (the result) and TECH_DIR.

source [file join $::env(TECH_DIR) setup.tcl]

# Give each cut layer the kit's via resistance
#
# The flow's technology LEF and the kit's extraction rules carry no via
# resistance, so extraction alone would take every via at 0 ohm. Each cut
# layer takes the resistance per cut of the kit's nominal technology LEF,
# the value that sign-off extracts with at every corner.
proc load_cut_resistances {kit_lef} {
  set handle [open $kit_lef]
  set tech [ord::get_db_tech]
  set vias {}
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
      lappend vias "$layer $ohms"
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
      set cut 0
    }
  }
  close $handle
  if {[llength $vias] == 0} {
    error "no via resistance in $kit_lef"
  }
  return $vias
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set vias [load_cut_resistances $kit_tech_lef]
puts "Extracting [file tail $::env(EXTRACT_DEF)] with [file tail $::env(EXTRACT_RULES)],\
  via resistance per cut from [file tail $kit_tech_lef]: [join $vias {, }] ohm"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
