# Scan shift through the stitched chains

source [file join [file dirname [info script]] simulation.tcl]

set check scan-shift
set bench $::env(SCAN_BENCH)
set results {}
set failures {}

foreach netlist $::env(SCAN_NETLISTS) {
  set run [file tail [file dirname $netlist]]
  if {![file isfile $netlist]} {
    lappend failures "$run: $netlist is missing"
    continue
  }

  # Count the scan registers of the netlist
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set registers [regexp -all -line {^\s*\S+__s(e)?df[a-z]*_[0-9]+\s} $text]
  unset text
  puts "$check: $run: $registers scan registers in $netlist"
  if {$registers == 0} {
    lappend failures "$run: no scan registers found"
    continue
  }

  # Shift a pattern through every chain
  if {[catch {simulate $check $run [concat [list $netlist] $::env(MACRO_MODELS) [list $bench]] \
      +registers=$registers} verdict]} {
    lappend failures $verdict
  } elseif {[regexp "^PASS $check: (.*)" $verdict -> figure]} {
    lappend results "$run: $figure"
  } else {
    regexp "^FAIL $check: (.*)" $verdict -> figure
    lappend failures "$run: $figure"
  }
}

if {$results eq "" && $failures eq ""} {
  lappend failures "no netlist given"
}
if {$failures ne ""} {
  puts "FAIL $check: [join $failures {; }]"
  exit 1
}
puts "PASS $check: [join $results {; }]"
