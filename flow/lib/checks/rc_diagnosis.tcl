# RC diagnosis of the long nets

set script_folder [file dirname [info script]]
source [file join $script_folder .. common.tcl]
source [file join $script_folder parasitics.tcl]

set check rc-diagnosis
set results $::env(RESULTS_DIR)

# Take the long-net rule and bound of the correlation check
set long_net 100.0
set long_error 0.15
set worst_count 20

puts "$check: reading $::env(ROUTED_DB)"
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc plain {name} {
  string map {\\ ""} $name
}

proc ratio {a b} {
  expr {$b > 0.0 ? $a / $b : 0.0}
}

# Name the routing layers by level and the cut above each
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set level [$layer getRoutingLevel]
    set layer_name($level) [$layer getName]
    set upper [$layer getUpperLayer]
    set cut_above($level) [expr {$upper eq "NULL" ? "" : [$upper getName]}]
  }
}

# Take the flow's layer and via values in ohm per um and ohm per cut
set handle [open $::env(RC_FILE)]
set rc_text [read $handle]
close $handle
set flow_ohms {}
foreach {whole layer ohms} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+)} $rc_text] {
  dict set flow_ohms $layer [expr {1000.0 * $ohms}]
}
foreach {whole cut ohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
  set via_ohms($cut) [expr {1000.0 * $ohms}]
}

# Take the kit's straight-wire resistance from the extraction rules
#
# The rules count their metals from li1 as the routing levels do, and give
# kohm per um in the last column of each row.
set kit_ohms {}
set handle [open $::env(EXTRACTION_RULES)]
set metal ""
while {[gets $handle line] >= 0} {
  if {[regexp {^Metal (\d+) RESOVER 0\s*$} $line -> metal]} {
    continue
  }
  if {$metal ne "" && [regexp {^[\d.e+-]+ [\d.e+-]+ [\d.e+-]+ ([\d.e+-]+)$} $line -> kohms]} {
    dict set kit_ohms $layer_name($metal) [expr {1000.0 * $kohms}]
    set metal ""
  }
}
close $handle

# Price the estimate's guides as the estimate does
#
# An RC file that names rules for the estimate has the rules price the
# global routes, so the kit's values stand for the estimate then.
set estimate_ohms $flow_ohms
if {[regexp -line {^set estimate_rules } $rc_text]} {
  set estimate_ohms $kit_ohms
}
set low_layers {li1 met1 met2}

# Find the long nets as the correlation check keeps them
set long_nets {}
foreach db_net [$block getNets] {
  if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
    continue
  }
  set length [expr {[[$db_net getWire] getLength] / $dbu}]
  if {$length <= $long_net || [llength [sta::net_driver_pins [sta::db_to_sta_net $db_net]]] != 1} {
    continue
  }
  dict set long_nets [plain [$db_net getName]] $db_net
}
puts "$check: [dict size $long_nets] routed nets over $long_net um"

# Read the wire delay and pin capacitance of each load from the timer
proc time_nets {nets} {
  set figures {}
  dict for {name db_net} $nets {
    set net [sta::db_to_sta_net $db_net]
    set loads {}
    foreach edge [get_timing_edges -from [lindex [sta::net_driver_pins $net] 0]] {
      set pin [get_property $edge to_pin]
      set delay [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      set port [get_property $pin liberty_port]
      set pin_cap [expr {$port in {"" NULL} ? 0.0 : [get_property $port capacitance]}]
      dict set loads [plain [get_full_name $pin]] [list $delay $pin_cap]
    }
    if {$loads ne ""} {
      dict set figures $name [list [get_property $net wire_capacitance] $loads]
    }
  }
  return $figures
}

# Read the networks of the long nets from a SPEF file
#
# A net gives its driver node, its load nodes by pin, its resistors, the
# capacitance at each node and its coupling in all. Coupling counts as
# grounded at the net's own node, as the timer reads it.
proc read_networks {file nets} {
  set handle [open $file]
  set names {}
  set networks {}
  set name ""
  set section ""
  while {[gets $handle line] >= 0} {
    set fields [split [string trim $line]]
    switch -exact -- [lindex $fields 0] {
      *NAME_MAP {
        set section map
        continue
      }
      *D_NET {
        set net_name [mapped_name $names [lindex $fields 1]]
        set name [expr {[dict exists $nets $net_name] ? $net_name : ""}]
        set section ""
        set driver ""
        set loads {}
        set resistors {}
        set node_caps {}
        set coupling 0.0
        continue
      }
      *CONN {
        set section conn
        continue
      }
      *CAP {
        set section cap
        continue
      }
      *RES {
        set section res
        continue
      }
      *END {
        if {$name ne ""} {
          dict set networks $name [list $driver $loads $resistors $node_caps $coupling]
        }
        set name ""
        set section ""
        continue
      }
    }
    if {$section eq "map"} {
      if {[llength $fields] == 2 && [string index $line 0] eq "*"} {
        dict set names [string range [lindex $fields 0] 1 end] [plain [lindex $fields 1]]
      }
      continue
    }
    if {$name eq ""} {
      continue
    }
    switch $section {
      conn {
        lassign $fields kind node direction
        if {$kind eq "*I"} {
          set colon [string last : $node]
          set pin_name "[mapped_name $names [string range $node 0 [expr {$colon - 1}]]]/[string range $node [expr {$colon + 1}] end]"
        } elseif {$kind eq "*P"} {
          set pin_name [mapped_name $names $node]
        } else {
          continue
        }
        if {($kind eq "*I" && $direction eq "O") || ($kind eq "*P" && $direction eq "I")} {
          set driver $node
        } else {
          dict set loads $pin_name $node
        }
      }
      cap {
        set node [lindex $fields 1]
        set farads [lindex $fields end]
        dict set node_caps $node [expr {([dict exists $node_caps $node] ? [dict get $node_caps $node] : 0.0) + $farads}]
        if {[llength $fields] == 4} {
          set coupling [expr {$coupling + $farads}]
        }
      }
      res {
        lappend resistors [lrange $fields 1 3]
      }
    }
  }
  close $handle
  return $networks
}

proc mapped_name {names token} {
  set number [string range $token 1 end]
  if {[string index $token 0] eq "*" && [dict exists $names $number]} {
    return [dict get $names $number]
  }
  plain $token
}

# Sum a network's resistance and the Elmore delay to each load
#
# Pin capacitance comes from the timer's loads. Returns the total
# resistance and, by load pin, the resistance of the path from the driver
# and the Elmore delay in ns.
proc elmore {network loads} {
  lassign $network driver load_nodes resistors node_caps
  set adjacent {}
  set total 0.0
  foreach resistor $resistors {
    lassign $resistor from to ohms
    dict lappend adjacent $from [list $to $ohms]
    dict lappend adjacent $to [list $from $ohms]
    set total [expr {$total + $ohms}]
  }
  if {![dict exists $adjacent $driver]} {
    return [list $total {}]
  }

  # Walk the tree from the driver
  set order [list $driver]
  set parent [dict create $driver {}]
  for {set index 0} {$index < [llength $order]} {incr index} {
    foreach pair [dict get $adjacent [lindex $order $index]] {
      lassign $pair next ohms
      if {![dict exists $parent $next]} {
        dict set parent $next [list [lindex $order $index] $ohms]
        lappend order $next
      }
    }
  }

  # Add up the capacitance below each node
  foreach node $order {
    set below($node) [expr {[dict exists $node_caps $node] ? [dict get $node_caps $node] : 0.0}]
  }
  dict for {pin node} $load_nodes {
    if {[dict exists $loads $pin] && [info exists below($node)]} {
      set below($node) [expr {$below($node) + [lindex [dict get $loads $pin] 1]}]
    }
  }
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    set node [lindex $order $index]
    set up [lindex [dict get $parent $node] 0]
    set below($up) [expr {$below($up) + $below($node)}]
  }

  # Follow each load back to the driver
  set paths {}
  dict for {pin node} $load_nodes {
    if {![dict exists $parent $node]} {
      continue
    }
    set path_ohms 0.0
    set delay 0.0
    while {[dict get $parent $node] ne ""} {
      lassign [dict get $parent $node] up ohms
      set path_ohms [expr {$path_ohms + $ohms}]
      set delay [expr {$delay + $ohms * $below($node)}]
      set node $up
    }
    dict set paths $pin [list $path_ohms [expr {$delay * 1e-3}]]
  }
  return [list $total $paths]
}

# Measure the global route from the net's guides
#
# A guide box over several gcells is a wire from the centre of its first
# gcell to that of its last. Boxes that end or sit in a gcell take vias
# there from their lowest layer to their highest. Pin access is the
# distance from each pin to the centre of its gcell.
proc guide_geometry {db_net gcell} {
  global dbu layer_name cut_above via_ohms
  set lengths {}
  set stacks {}
  foreach guide [$db_net getGuides] {
    set box [$guide getBox]
    set level [[$guide getLayer] getRoutingLevel]
    set x0 [expr {int(floor([$box xMin] / double($gcell)))}]
    set y0 [expr {int(floor([$box yMin] / double($gcell)))}]
    set x1 [expr {max($x0, int(ceil([$box xMax] / double($gcell))) - 1)}]
    set y1 [expr {max($y0, int(ceil([$box yMax] / double($gcell))) - 1)}]
    set span [expr {max($x1 - $x0, $y1 - $y0)}]
    dict incr lengths $layer_name($level) [expr {$span * $gcell}]
    foreach corner [list "$x0 $y0" "$x1 $y1"] {
      dict lappend stacks $corner $level
    }
  }
  set vias 0
  set via_r 0.0
  dict for {corner stack} $stacks {
    for {set level [tcl::mathfunc::min {*}$stack]} {$level < [tcl::mathfunc::max {*}$stack]} {incr level} {
      incr vias
      set via_r [expr {$via_r + $via_ohms($cut_above($level))}]
    }
  }
  set access 0
  foreach point [pin_centres $db_net] {
    lassign $point x y
    set centre_x [expr {(floor($x / double($gcell)) + 0.5) * $gcell}]
    set centre_y [expr {(floor($y / double($gcell)) + 0.5) * $gcell}]
    set access [expr {$access + abs($x - $centre_x) + abs($y - $centre_y)}]
  }
  set micron_lengths {}
  dict for {layer length} $lengths {
    dict set micron_lengths $layer [expr {$length / $dbu}]
  }
  return [list $micron_lengths $vias $via_r [expr {$access / $dbu}]]
}

proc pin_centres {db_net} {
  set points {}
  foreach iterm [$db_net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $points
}

# Measure the detailed route from the net's wire
#
# Pin access is the wire on li1 to met2 inside each pin's gcell. A via of
# several cuts counts once, with the resistance of its cuts in parallel.
proc wire_geometry {db_net gcell} {
  global dbu via_ohms via_cuts
  set lengths {}
  set vias 0
  set via_r 0.0
  set segments {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$db_net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_name [$via getName]
      if {![info exists via_cuts($via_name)]} {
        set cuts 0
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            set cut [$layer getName]
            incr cuts
          }
        }
        set via_cuts($via_name) [list $cut $cuts]
      }
      lassign $via_cuts($via_name) cut cuts
      incr vias
      set via_r [expr {$via_r + $via_ohms($cut) / max(1, $cuts)}]
    } else {
      set layer [[$shape getTechLayer] getName]
      dict incr lengths $layer [$shape getLength]
      if {$layer in $::low_layers} {
        lappend segments [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $iterator -delete
  $shape -delete

  # Clip the low wires to the pins' gcells
  set access 0.0
  foreach point [pin_centres $db_net] {
    lassign $point x y
    set gx0 [expr {floor($x / double($gcell)) * $gcell}]
    set gy0 [expr {floor($y / double($gcell)) * $gcell}]
    set gx1 [expr {$gx0 + $gcell}]
    set gy1 [expr {$gy0 + $gcell}]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      set dx [expr {min($x1, $gx1) - max($x0, $gx0)}]
      set dy [expr {min($y1, $gy1) - max($y0, $gy0)}]
      if {$dx > 0 && $dy > 0} {
        set access [expr {$access + max($dx, $dy)}]
      }
    }
  }
  set micron_lengths {}
  dict for {layer length} $lengths {
    dict set micron_lengths $layer [expr {$length / $dbu}]
  }
  return [list $micron_lengths $vias $via_r [expr {$access / $dbu}]]
}

# Price wire lengths on some layers at given values per um
proc wire_resistance {lengths layers values} {
  set ohms 0.0
  dict for {layer length} $lengths {
    if {$layer in $layers} {
      set ohms [expr {$ohms + $length * [dict get $values $layer]}]
    }
  }
  return $ohms
}

proc wire_length_of {lengths layers} {
  set sum 0.0
  foreach layer $layers {
    if {[dict exists $lengths $layer]} {
      set sum [expr {$sum + [dict get $lengths $layer]}]
    }
  }
  return $sum
}

proc total_length {lengths} {
  tcl::mathop::+ 0.0 {*}[dict values $lengths]
}

# Estimate from the global routes and keep the estimated networks
puts "$check: estimating from the global routes with $::env(RC_FILE)"
estimate_from_global_routes $::env(RC_FILE)
estimate_parasitics -global_routing -spef_file [file join $results estimate.spef]
set estimated_timing [time_nets $long_nets]
set estimated_networks [read_networks [file join $results estimate.spef] $long_nets]
puts "$check: [dict size $estimated_networks] estimated networks read"

# Extract with the kit's rules
puts "$check: extracting with the kit's rules"
extract_for_signoff $::env(EXTRACTION_RULES) [file join $results extraction.spef]
set extracted_timing [time_nets $long_nets]
set extracted_networks [read_networks [file join $results extraction.spef] $long_nets]
puts "$check: [dict size $extracted_networks] extracted networks read"

# Take the gcell size from the guides
set sides {}
foreach db_net [lrange [dict values $long_nets] 0 199] {
  foreach guide [$db_net getGuides] {
    set box [$guide getBox]
    dict incr sides [expr {min([$box dx], [$box dy])}]
  }
}
set gcell [lindex [lsort -integer -stride 2 -index 1 -decreasing $sides] 0]
puts [format "%s: gcell %.2f um" $check [expr {$gcell / $dbu}]]

# Compare each long net
#
# The wire delay error is split at the load that extraction finds slowest.
# The Elmore delay there is the path resistance times an effective
# capacitance, so its ratio to extraction is the product of a resistance
# ratio and a capacitance ratio. Resistance is split further by pricing
# both routes at the kit's values (low layers, upper layers and vias), the
# estimate's values against the kit's on its guides, the estimate against
# its guides at its own values, and extraction against the detailed route
# at the kit's values.
set handle [open [file join $results diagnosis.txt] w]
set columns {net length_um detour delay_est_ps delay_ext_ps delay_error elmore_error r_part c_part
  r_est r_ext r_path_est r_path_ext vias_est vias_ext via_r_est via_r_ext
  low_um_est low_um_ext upper_um_est upper_um_ext li1_um_est li1_um_ext met1_um_est met1_um_ext
  met2_um_est met2_um_ext met3_um_est met3_um_ext met4_um_est met4_um_ext access_um_est access_um_ext
  wire_pf_est wire_pf_ext coupling_pf_ext cap_error cause cap_cause}
puts $handle [join $columns \t]
set rows {}
set causes {}
set cap_causes {}
dict for {name db_net} $long_nets {
  if {![dict exists $estimated_timing $name] || ![dict exists $extracted_timing $name]
      || ![dict exists $estimated_networks $name] || ![dict exists $extracted_networks $name]} {
    continue
  }
  lassign [dict get $estimated_timing $name] wire_est loads_est
  lassign [dict get $extracted_timing $name] wire_ext loads_ext
  if {$wire_ext <= 0.0} {
    continue
  }

  # Take the slowest load of each side, as the correlation check does
  set delay_est [tcl::mathfunc::max {*}[lmap {pin entry} $loads_est {lindex $entry 0}]]
  set delay_ext 0.0
  set worst ""
  dict for {pin entry} $loads_ext {
    if {[lindex $entry 0] >= $delay_ext} {
      set delay_ext [lindex $entry 0]
      set worst $pin
    }
  }
  if {$delay_ext <= 0.0} {
    continue
  }
  set delay_error [expr {$delay_est / $delay_ext - 1.0}]
  set cap_error [expr {$wire_est / $wire_ext - 1.0}]

  # Split the delay at the slowest load
  lassign [elmore [dict get $estimated_networks $name] $loads_est] r_est paths_est
  lassign [elmore [dict get $extracted_networks $name] $loads_ext] r_ext paths_ext
  if {![dict exists $paths_est $worst] || ![dict exists $paths_ext $worst]} {
    continue
  }
  lassign [dict get $paths_est $worst] r_path_est elmore_est
  lassign [dict get $paths_ext $worst] r_path_ext elmore_ext
  if {$r_path_est <= 0.0 || $r_path_ext <= 0.0 || $elmore_ext <= 0.0} {
    continue
  }
  set elmore_error [expr {$elmore_est / $elmore_ext - 1.0}]
  set r_part [expr {$r_path_est / $r_path_ext - 1.0}]
  set c_part [expr {($elmore_est / $r_path_est) / ($elmore_ext / $r_path_ext) - 1.0}]

  # Measure both routes
  lassign [guide_geometry $db_net $gcell] lengths_est vias_est via_r_est access_est
  lassign [wire_geometry $db_net $gcell] lengths_ext vias_ext via_r_ext access_ext
  set length_est [expr {[total_length $lengths_est] + $access_est}]
  set length_ext [total_length $lengths_ext]
  set detour [ratio $length_ext $length_est]
  set all_layers [dict keys $kit_ohms]
  set upper_layers [lsearch -all -inline -not -regexp $all_layers {^(li1|met1|met2)$}]

  # Find the main cause of a miss
  set cause within
  if {abs($delay_error) > $long_error} {
    if {abs(log(1.0 + $r_part)) >= abs(log(1.0 + $c_part))} {
      set parts [dict create \
        "resistance, low layers" [expr {[wire_resistance $lengths_est $low_layers $kit_ohms] \
          - [wire_resistance $lengths_ext $low_layers $kit_ohms]}] \
        "resistance, upper layers" [expr {[wire_resistance $lengths_est $upper_layers $kit_ohms] \
          - [wire_resistance $lengths_ext $upper_layers $kit_ohms]}] \
        "resistance, vias" [expr {$via_r_est - $via_r_ext}] \
        "resistance, the estimate's values against the kit's" [expr {[wire_resistance $lengths_est $all_layers $estimate_ohms] \
          - [wire_resistance $lengths_est $all_layers $kit_ohms]}] \
        "resistance, estimate against its guides" [expr {$r_est - [wire_resistance $lengths_est $all_layers $estimate_ohms] \
          - $via_r_est}] \
        "resistance, extraction against the kit's values" [expr {[wire_resistance $lengths_ext $all_layers $kit_ohms] \
          + $via_r_ext - $r_ext}]]
      set largest 0.0
      dict for {part ohms} $parts {
        if {abs($ohms) > $largest} {
          set largest [expr {abs($ohms)}]
          set cause $part
        }
      }
      set cause "$cause ([expr {$r_part > 0 ? "over" : "under"}])"
    } else {
      set per_micron [expr {log([ratio $wire_est $length_est] / [ratio $wire_ext $length_ext])}]
      set cause [expr {abs(log($detour)) > abs($per_micron) ? "capacitance, length" : "capacitance, per micron"}]
      set cause "$cause ([expr {$c_part > 0 ? "over" : "under"}])"
    }
  }
  set cap_cause within
  if {abs($cap_error) > $long_error} {
    set per_micron [expr {log([ratio $wire_est $length_est] / [ratio $wire_ext $length_ext])}]
    set cap_cause [expr {abs(log($detour)) > abs($per_micron) ? "length" : "per micron"}]
  }
  dict incr causes $cause
  dict incr cap_causes $cap_cause

  set values [list $name $length_ext $detour [expr {1000.0 * $delay_est}] [expr {1000.0 * $delay_ext}] \
    $delay_error $elmore_error $r_part $c_part $r_est $r_ext $r_path_est $r_path_ext $vias_est $vias_ext $via_r_est $via_r_ext \
    [wire_length_of $lengths_est $low_layers] [wire_length_of $lengths_ext $low_layers] \
    [wire_length_of $lengths_est $upper_layers] [wire_length_of $lengths_ext $upper_layers]]
  foreach layer {li1 met1 met2 met3 met4} {
    lappend values [wire_length_of $lengths_est $layer] [wire_length_of $lengths_ext $layer]
  }
  lappend values $access_est $access_ext $wire_est $wire_ext [lindex [dict get $extracted_networks $name] 4] $cap_error \
    $cause $cap_cause
  puts $handle [join $values \t]
  lappend rows $values
}
close $handle
puts "$check: [llength $rows] long nets compared, written to [file join $results diagnosis.txt]"

# Report the worst nets by wire delay error
set rows [lsort -real -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 5]) < abs([lindex $b 5]) ? -1 : abs([lindex $a 5]) > abs([lindex $b 5])}
}}} $rows]
puts [format "%s: %-34s %6s %6s %7s %7s %7s %7s %6s %6s %5s %5s %5s %5s %6s %6s %6s %6s %5s" $check net length \
  detour est_ps ext_ps error r_part c_part r_est r_ext vias vias low low upper upper access access cc_ff]
foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
  lassign $row name length detour delay_est delay_ext delay_error elmore_error r_part c_part r_est r_ext \
    r_path_est r_path_ext vias_est vias_ext via_r_est via_r_ext low_est low_ext upper_est upper_ext
  set access_est [lindex $row 31]
  set access_ext [lindex $row 32]
  set coupling [lindex $row 35]
  puts [format "%s: %-34s %6.1f %6.2f %7.2f %7.2f %+6.0f%% %+6.0f%% %+5.0f%% %6.1f %6.1f %5d %5d %5.0f %5.0f %6.0f %6.0f %6.1f %6.1f %5.1f" \
    $check [string range $name 0 33] $length $detour $delay_est $delay_ext [expr {100 * $delay_error}] \
    [expr {100 * $r_part}] [expr {100 * $c_part}] $r_est $r_ext $vias_est $vias_ext $low_est $low_ext \
    $upper_est $upper_ext $access_est $access_ext [expr {1000 * $coupling}]]
  puts [format "%s:     cause %s" $check [lindex $row end-1]]
}

# Count the long nets by main cause
puts "$check: long nets by main cause of the wire delay error"
foreach {cause count} [lsort -stride 2 -index 1 -integer -decreasing $causes] {
  puts [format "%s: %6d  %5.1f%%  %s" $check $count [expr {100.0 * $count / [llength $rows]}] $cause]
}
puts "$check: long nets by main cause of the wire capacitance error"
foreach {cause count} [lsort -stride 2 -index 1 -integer -decreasing $cap_causes] {
  puts [format "%s: %6d  %5.1f%%  %s" $check $count [expr {100.0 * $count / [llength $rows]}] $cause]
}

# Sum the routes of all long nets
foreach column {low_um_est low_um_ext upper_um_est upper_um_ext vias_est vias_ext via_r_est via_r_ext
    access_um_est access_um_ext r_est r_ext} {
  set index [lsearch $columns $column]
  set sum($column) [tcl::mathop::+ 0.0 {*}[lmap row $rows {lindex $row $index}]]
}
puts [format "%s: all long nets, estimate against detailed route: low layers %.0f against %.0f um, upper layers %.0f against %.0f um" \
  $check $sum(low_um_est) $sum(low_um_ext) $sum(upper_um_est) $sum(upper_um_ext)]
puts [format "%s: vias %.0f against %.0f (%.0f against %.0f ohm), pin access %.0f against %.0f um, resistance %.0f against %.0f ohm" \
  $check $sum(vias_est) $sum(vias_ext) $sum(via_r_est) $sum(via_r_ext) $sum(access_um_est) $sum(access_um_ext) \
  $sum(r_est) $sum(r_ext)]
set inside 0
foreach row $rows {
  if {abs([lindex $row 6]) <= $long_error} {
    incr inside
  }
}
puts [format "%s: Elmore delay within %.0f%% on %.1f%% of long nets" $check [expr {100 * $long_error}] \
  [expr {100.0 * $inside / max(1, [llength $rows])}]]
puts "$check: done"
