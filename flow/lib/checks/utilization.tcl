# Utilization of the core at each stage

# Read the figures that the floorplan check printed for each stage. The
# floorplan must come within a point of the starting utilization, and every
# later stage keeps within the check's own limit.
set check utilization
set tolerance 1.0
source $::env(FLOW_SETTINGS)

set failures {}
set figures {}
foreach {stage log} $argv {
  set line ""
  if {[file isfile $log]} {
    set handle [open $log]
    foreach text [split [read $handle] \n] {
      if {[regexp {^(PASS|FAIL) utilization: } $text]} {
        set line $text
      }
    }
    close $handle
  }
  if {![regexp {^(PASS|FAIL) utilization: ([0-9.]+)% of the core \(([0-9.]+) mm2\) placed, limit ([0-9.]+)%} $line \
      -> verdict figure area limit]} {
    lappend failures "$stage: no utilization figure in $log"
    continue
  }
  puts [format "%s: %-9s %5.1f%% of the core (%s mm2)" $check $stage $figure $area]
  if {$stage eq "floorplan"} {
    lappend figures [format "%s %.1f%% (%.0f%% wanted within %.0f point)" $stage $figure $core_utilization $tolerance]
    if {abs($figure - $core_utilization) > $tolerance} {
      lappend failures [format "%s %.1f%%, %.0f%% wanted within %.0f point" $stage $figure $core_utilization $tolerance]
    }
  } else {
    lappend figures [format "%s %.1f%%" $stage $figure]
    if {$verdict ne "PASS" || $figure > $limit} {
      lappend failures [format "%s %.1f%% over the limit of %.0f%%" $stage $figure $limit]
    }
  }
}

if {$figures eq "" && $failures eq ""} {
  lappend failures "no stage given"
}
if {$failures ne ""} {
  puts "FAIL $check: [join $failures {; }]"
  exit 1
}
puts "PASS $check: [join $figures {, }]"
