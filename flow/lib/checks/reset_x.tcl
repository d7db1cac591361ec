# Control outputs after reset, RTL and netlist

source [file join [file dirname [info script]] simulation.tcl]

set check reset-x
set bench $::env(RESET_BENCH)
set results {}
set failures {}

# Gather the runs
#
# RESET_NETLIST may be empty for a run on the RTL alone.
set runs [list rtl [concat $::env(RTL_FILES) $::env(MACRO_MODELS) [list $bench]]]
if {[info exists ::env(RESET_NETLIST)] && $::env(RESET_NETLIST) ne ""} {
  lappend runs netlist [concat [list $::env(RESET_NETLIST)] $::env(MACRO_MODELS) [list $bench]]
}

# Apply and release both resets from an unknown state
foreach {run sources} $runs {
  if {[catch {simulate $check $run $sources} verdict]} {
    lappend failures $verdict
  } elseif {[regexp "^PASS $check: (.*)" $verdict -> figure]} {
    lappend results "$run: $figure"
  } else {
    regexp "^FAIL $check: (.*)" $verdict -> figure
    lappend failures "$run: $figure"
  }
}

if {$failures ne ""} {
  puts "FAIL $check: [join $failures {; }]"
  exit 1
}
puts "PASS $check: [join $results {; }]"
