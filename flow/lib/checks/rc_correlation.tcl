# RC correlation of a routed block

set script_folder [file dirname [info script]]
source [file join $script_folder .. common.tcl]
source [file join $script_folder parasitics.tcl]

set check rc-correlation
set results $::env(RESULTS_DIR)

# Take the targets of the specification
set long_net 100.0
set median_limit 0.05
set long_error 0.15
set long_share 0.95

puts "$check: reading $::env(ROUTED_DB)"
read_db $::env(ROUTED_DB)

# Propagate the built clock trees
#
# Ideal clock nets get no estimate, so the clock nets would count as misses.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]

# Measure every routed net
#
# Each net gives its routed length, its wire and total capacitance and the
# delay of its slowest wire from the driver to a load. Nets with one driver
# and at least one load are kept.
proc measure_nets {file} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set nets {}
  set handle [open $file w]
  puts $handle "net length_um wire_pf total_pf delay_ns"
  foreach db_net [$block getNets] {
    if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
      continue
    }
    set net [sta::db_to_sta_net $db_net]
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      continue
    }
    set delay ""
    foreach edge [get_timing_edges -from [lindex $drivers 0]] {
      foreach property {delay_max_rise delay_max_fall} {
        set value [get_property $edge $property]
        if {$delay eq "" || $value > $delay} {
          set delay $value
        }
      }
    }
    if {$delay eq ""} {
      continue
    }
    set name [$db_net getName]
    set values [list [expr {[[$db_net getWire] getLength] / $dbu}] [get_property $net wire_capacitance] \
      [get_property $net capacitance] $delay]
    dict set nets $name $values
    puts $handle "$name $values"
  }
  close $handle
  return $nets
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

# Estimate from the global routes with the flow's RC
puts "$check: estimating from the global routes with $::env(RC_FILE)"
estimate_from_global_routes $::env(RC_FILE)
set estimates [measure_nets [file join $results estimate.txt]]
puts "$check: [dict size $estimates] nets estimated"

# Extract with the kit's rules
puts "$check: extracting with the kit's rules"
extract_for_signoff $::env(EXTRACTION_RULES) [file join $results extraction.spef]
set extractions [measure_nets [file join $results extraction.txt]]
puts "$check: [dict size $extractions] nets extracted"

# Compare net by net
#
# Errors are relative to extraction. Nets without extracted wire capacitance
# or wire delay are left out of that figure.
foreach figure {total wire delay} {
  set errors($figure) {}
  set long($figure) {}
}
set missing 0
dict for {name extracted} $extractions {
  if {![dict exists $estimates $name]} {
    incr missing
    continue
  }
  lassign $extracted length wire total delay
  lassign [dict get $estimates $name] - estimated_wire estimated_total estimated_delay
  if {$wire <= 0.0} {
    continue
  }
  foreach figure {total wire delay} reference [list $total $wire $delay] estimate \
      [list $estimated_total $estimated_wire $estimated_delay] {
    if {$reference <= 0.0} {
      continue
    }
    set error [expr {$estimate / $reference - 1.0}]
    lappend errors($figure) $error
    if {$length > $long_net} {
      lappend long($figure) $error
    }
  }
}
if {[llength $errors(total)] == 0 || [llength $long(total)] == 0 || [llength $long(delay)] == 0} {
  puts "FAIL $check: no nets to compare"
  exit 1
}
if {$missing > 0} {
  puts "$check: $missing extracted nets have no estimate and are left out"
}

# Report the figures
set failures {}
set summary {}
puts [format "%s: %-30s %8s %8s %10s %14s" $check figure nets median "median |e|" "long in 15%"]
foreach figure {total wire delay} label {"net capacitance" "wire capacitance (not judged)" "wire delay"} {
  set middle [median $errors($figure)]
  set absolute [median [lmap error $errors($figure) {expr {abs($error)}}]]
  set inside 0
  foreach error $long($figure) {
    if {abs($error) <= $long_error} {
      incr inside
    }
  }
  set share [expr {double($inside) / [llength $long($figure)]}]
  puts [format "%s: %-30s %8d %+7.1f%% %9.1f%% %6.1f%% of %d" $check $label [llength $errors($figure)] [expr {100.0 * $middle}] \
    [expr {100.0 * $absolute}] [expr {100.0 * $share}] [llength $long($figure)]]
  if {$figure eq "wire"} {
    continue
  }
  lappend summary [format "%s median %+.1f%%, %.1f%% of nets over %.0f um within %.0f%%" $label \
    [expr {100.0 * $middle}] [expr {100.0 * $share}] $long_net [expr {100.0 * $long_error}]]
  if {abs($middle) > $median_limit} {
    lappend failures [format "%s median %+.1f%%, limit %.0f%%" $label [expr {100.0 * $middle}] \
      [expr {100.0 * $median_limit}]]
  }
  if {$share < $long_share} {
    lappend failures [format "%s %.1f%% of long nets within %.0f%%, %.0f%% wanted" $label [expr {100.0 * $share}] \
      [expr {100.0 * $long_error}] [expr {100.0 * $long_share}]]
  }
}

if {$failures ne ""} {
  puts "FAIL $check: [join $failures {; }]"
  exit 1
}
puts "PASS $check: [join $summary {; }]"
