# Setup slack of every endpoint at one stage

set script_folder [file dirname [info script]]
source [file join $script_folder .. common.tcl]
source [file join $script_folder parasitics.tcl]

set stage $::env(STAGE)
puts "stage-margins: $stage timing of $::env(STAGE_DB)"
read_db $::env(STAGE_DB)

# Read the constraints as sign-off does
#
# Every stage is timed in the functional mode with the test controls held
# off, as sign-off reads it, so that a loss compares the same paths. Clocks
# are ideal before the tree and propagated from the tree on.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
foreach file $::env(SDC_FILES) {
  read_sdc $file
}
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# Take the stage's parasitics
switch $stage {
  place -
  cts {
    source $::env(RC_FILE)
    estimate_parasitics -placement
  }
  grt {
    estimate_from_global_routes $::env(RC_FILE)
  }
  signoff {
    extract_for_signoff $::env(EXTRACTION_RULES) [file join $::env(RESULTS_DIR) signoff.spef]
  }
  default {
    error "unknown stage $stage"
  }
}

# Write the slack of each setup endpoint
#
# Register and macro data pins and the outputs count. Asynchronous set and
# reset pins are recovery checks and are left out.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
set file [file join $::env(RESULTS_DIR) $stage.slack]
set handle [open $file w]
set count 0
set worst ""
foreach pin $endpoints {
  if {[get_property $pin name] in {RESET_B SET_B}} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  puts $handle [list [get_full_name $pin] $slack]
  incr count
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
close $handle
if {$count == 0} {
  error "no endpoint has a slack"
}
puts [format "stage-margins: %s: %d endpoints timed, worst slack %.3f ns" $stage $count $worst]
