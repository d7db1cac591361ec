# Stage margins against extracted sign-off

set check stage-margins
set folder $::env(SLACKS_DIR)

# Take the target of the specification
set worst_count 200
set wanted_share 0.95

proc read_slacks {file} {
  if {![file isfile $file]} {
    error "$file is missing"
  }
  set slacks {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "$file: cannot read '$line'"
    }
    dict set slacks {*}$line
  }
  close $handle
  return $slacks
}

proc quantile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int(ceil($share * [llength $sorted])) - 1)}]
}

# Take the stage margins
puts "$check: margins from $::env(MARGINS_FILE)"
source $::env(MARGINS_FILE)

# Take the worst endpoints of extracted sign-off
set signoff [read_slacks [file join $folder signoff.slack]]
set worst [lrange [lsort -real -index 1 -stride 2 $signoff] 0 [expr {2 * $worst_count - 1}]]
if {[llength $worst] < 2 * $worst_count} {
  puts "FAIL $check: only [expr {[llength $worst] / 2}] endpoints at sign-off"
  exit 1
}
puts [format "%s: %d worst setup endpoints at sign-off, slack %.3f to %.3f ns" $check $worst_count \
  [lindex $worst 1] [lindex $worst end]]

# Compare each stage with sign-off
#
# The loss of an endpoint is its slack at the stage less its slack at
# sign-off. An endpoint that the stage does not time counts as outside.
set failures {}
set summary {}
foreach stage $::env(STAGES) {
  set margin [set setup_margin_$stage]
  set slacks [read_slacks [file join $folder $stage.slack]]
  set inside 0
  set missing 0
  set losses {}
  set largest ""
  foreach {endpoint slack} $worst {
    if {![dict exists $slacks $endpoint]} {
      incr missing
      continue
    }
    set loss [expr {[dict get $slacks $endpoint] - $slack}]
    lappend losses $loss
    if {$loss <= $margin + 1e-6} {
      incr inside
    }
    if {$largest eq "" || $loss > [lindex $largest 0]} {
      set largest [list $loss $endpoint]
    }
  }
  set share [expr {double($inside) / $worst_count}]
  if {$losses eq ""} {
    lappend failures "$stage times none of the endpoints"
    continue
  }
  puts [format "%s: %-5s margin %.2f ns, %5.1f%% within it, loss median %+.3f, 95th %+.3f, largest %+.3f ns at %s%s" \
    $check $stage $margin [expr {100.0 * $share}] [quantile $losses 0.5] [quantile $losses 0.95] \
    {*}$largest [expr {$missing ? ", $missing endpoints not timed" : ""}]]
  lappend summary [format "%s %.1f%% within %.2f ns" $stage [expr {100.0 * $share}] $margin]
  if {$share < $wanted_share} {
    lappend failures [format "%s %.1f%% within %.2f ns" $stage [expr {100.0 * $share}] $margin]
  }
}

if {$failures ne ""} {
  puts "FAIL $check: [join $failures {, }], [expr {round(100 * $wanted_share)}]% wanted"
  exit 1
}
puts "PASS $check: [join $summary {, }] of the $worst_count worst endpoints"
