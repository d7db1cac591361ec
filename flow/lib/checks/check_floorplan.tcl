# Floorplan and scan check of a placed block

set lib_folder [file normalize [file join [file dirname [info script]] ..]]
source [file join $::env(TECH_DIR) setup.tcl]
source $::env(FLOW_SETTINGS)
source $::env(FLOORPLAN_HOOK)
source [file join $lib_folder scan.tcl]
source [file join $lib_folder geometry.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
puts "Reading $::env(PLACED_DEF)"
read_def $::env(PLACED_DEF)
if {[info exists ::env(CHANGE_DEF)] && $::env(CHANGE_DEF) ne ""} {
  puts "Applying $::env(CHANGE_DEF)"
  read_def -incremental $::env(CHANGE_DEF)
}
if {[info exists ::env(CHANGE_SCRIPT)] && $::env(CHANGE_SCRIPT) ne ""} {
  puts "Applying $::env(CHANGE_SCRIPT)"
  source $::env(CHANGE_SCRIPT)
}

# Take the routing limit from the locked limits
set limits_file $::env(SIGNOFF_LIMITS)
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> target_top_layer]} {
  error "no routing top_layer in $limits_file"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc report_check {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  expr {$value / $::dbu}
}

proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

# Check the outline, as the block's floorplan hook wants it
check_outline

# Measure the core, the die's outline moved in by the core's margins
set points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend points [list [microns $x] [microns $y]]
}
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_area [expr {abs([polygon_area [inset_polygon $points [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}]]])}]

# Check the utilization of the core
#
# Cells, taps and macros count. The outline is sized for the netlist at the
# starting figure, and the placed figure must keep room for the clock tree and
# later repair.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report_check utilization [expr {$core_utilization == $target_utilization && $placed <= $max_placed_utilization}] \
  [format "%.1f%% of the core (%.3f mm2) placed, limit %.0f%%, sized at %.0f%% for a target of %.0f%%" $placed \
    [expr {$core_area / 1e6}] $max_placed_utilization $core_utilization $target_utilization]

# Check the keep-outs: outside the die, macro halos and channel blockages
set die_rectangles [polygon_rectangles $points]
set outside 0
set in_halo 0
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {($x1 - $x0) * ($y1 - $y0) - [covered_area $x0 $y0 $x1 $y1 $die_rectangles] > 1e-6} {
    incr outside
  }
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[overlap $x0 $y0 $x1 $y1 [expr {[microns [$halo xMin]] - $macro_halo + 1}] \
        [expr {[microns [$halo yMin]] - $macro_halo + 1}] [expr {[microns [$halo xMax]] + $macro_halo - 1}] \
        [expr {[microns [$halo yMax]] + $macro_halo - 1}]] > 0} {
      incr in_halo
    }
  }
}
report_check outside [expr {$outside == 0}] "$outside cells outside the die"
report_check halos [expr {$in_halo == 0}] "$in_halo cells within $macro_halo um of a macro"

set channels 0
set crowded 0
set worst_share 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  incr channels
  set box [$blockage getBBox]
  set bx0 [microns [$box xMin]]
  set by0 [microns [$box yMin]]
  set bx1 [microns [$box xMax]]
  set by1 [microns [$box yMax]]
  set covered 0.0
  foreach inst $cells {
    set cell [$inst getBBox]
    set covered [expr {$covered + [overlap $bx0 $by0 $bx1 $by1 [microns [$cell xMin]] [microns [$cell yMin]] \
      [microns [$cell xMax]] [microns [$cell yMax]]]}]
  }
  set share [expr {$covered / (($bx1 - $bx0) * ($by1 - $by0))}]
  set worst_share [expr {max($worst_share, $share)}]
  if {$share > $channel_cell_share} {
    incr crowded
  }
}
report_check channels [expr {$channels > 0 && $crowded == 0}] \
  [format "%d soft blockages, fullest %.1f%% covered by cells, limit %.0f%%" $channels \
    [expr {100.0 * $worst_share}] [expr {100.0 * $channel_cell_share}]]

# Check the pin edges and layers
#
# A pin belongs to the edge of the die's outline that its outer side lies on,
# within the edge's length. Edges on the die's bounding box are named by
# their side, and the others are inner edges.
proc die_edges {points} {
  global die_x0 die_y0 die_x1 die_y1
  set turn [expr {[polygon_area $points] > 0 ? 1 : -1}]
  set count [llength $points]
  set edges {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] ax ay
    lassign [lindex $points [expr {($index + 1) % $count}]] bx by
    if {$ax == $bx} {
      set inward [expr {($by > $ay ? -$turn : $turn)}]
      set name [expr {$ax == $die_x0 ? "west" : $ax == $die_x1 ? "east" : "inner"}]
      lappend edges [list $name x $ax [expr {min($ay, $by)}] [expr {max($ay, $by)}] $inward]
    } else {
      set inward [expr {($bx > $ax ? $turn : -$turn)}]
      set name [expr {$ay == $die_y0 ? "south" : $ay == $die_y1 ? "north" : "inner"}]
      lappend edges [list $name y $ay [expr {min($ax, $bx)}] [expr {max($ax, $bx)}] $inward]
    }
  }
  return $edges
}

proc pin_edge {bterm} {
  set tolerance 0.01
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [microns [$box xMin]]
      set y0 [microns [$box yMin]]
      set x1 [microns [$box xMax]]
      set y1 [microns [$box yMax]]
      set layer [[$box getTechLayer] getName]
      foreach edge $::edges {
        lassign $edge name axis at from to inward
        if {$axis eq "x"} {
          set side [expr {$inward > 0 ? $x0 : $x1}]
          set low $y0
          set high $y1
        } else {
          set side [expr {$inward > 0 ? $y0 : $y1}]
          set low $x0
          set high $x1
        }
        if {abs($side - $at) < $tolerance && $low >= $from - $tolerance && $high <= $to + $tolerance} {
          return [list $name $layer]
        }
      }
      return [list none $layer]
    }
  }
  return [list unplaced ""]
}

set edges [die_edges $points]

set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  lassign [pin_edge $bterm] edge layer
  incr pins
  if {$edge ne $expected || $layer ni $pin_layers} {
    lappend misplaced "$name on $edge $layer, wanted $expected"
  }
}
report_check pins [expr {$misplaced eq ""}] \
  [expr {$misplaced eq "" ? "$pins signal pins on their edges" : [join [lrange $misplaced 0 9] "; "]}]

# Check the macros: orientation, channels and core edge
set wrong {}
foreach {path orient} $macro_orients {
  set words [join [split $path .] {[./]}]
  set found {}
  foreach macro $macros {
    if {[regexp "(^|\[./\])${words}(\[./\]|$)" [$macro getName]]} {
      lappend found $macro
    }
  }
  if {[llength $found] != 1} {
    lappend wrong "$path found [llength $found] times"
  } elseif {[[lindex $found 0] getOrient] ne $orient} {
    lappend wrong "$path is [[lindex $found 0] getOrient], wanted $orient"
  }
}
report_check orientation [expr {$wrong eq "" && [llength $macros] == [dict size $macro_orients]}] \
  [expr {$wrong eq "" ? "[llength $macros] macros as planned" : [join $wrong "; "]}]

set narrow {}
foreach first $macros {
  set a [$first getBBox]
  if {[microns [$a xMin]] - $core_x0 < $macro_channel / 2 || [microns [$a yMin]] - $core_y0 < $macro_channel / 2 ||
      $core_x1 - [microns [$a xMax]] < $macro_channel / 2 || $core_y1 - [microns [$a yMax]] < $macro_channel / 2} {
    lappend narrow "[$first getName] near the core edge"
  }
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {[microns [expr {max($dx, $dy)}]] < $macro_channel} {
      lappend narrow "[$first getName] and [$second getName]"
    }
  }
}
if {$macro_channel < $target_channel} {
  lappend narrow "channel setting $macro_channel um under $target_channel um"
}
report_check macro_channels [expr {$narrow eq ""}] \
  [expr {$narrow eq "" ? "every gap at least $macro_channel um" : [join [lsort -unique $narrow] "; "]}]

# Check the scan chains
#
# Each chain is followed from its scan_in port through shift data pins and
# the buffers, inverter pairs and delay cells of repair to its scan_out
# port.
proc next_in_chain {net} {
  set nets [list $net]
  set seen {}
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        return [list register $inst]
      }
      if {[regexp {__(clk)?(buf|inv|bufbuf|bufinv|dlygate[0-9a-z]+|dlymetal[0-9a-z]+|dlybuf[0-9a-z]+)_[0-9]+$} \
          [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ni $seen} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return [list open ""]
}

set registers 0
foreach inst $cells {
  if {[is_register $inst]} {
    incr registers
  }
}
set lengths {}
set faults {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is open"
    continue
  }
  set step [next_in_chain [$bterm getNet]]
  set length 0
  set last ""
  while {[lindex $step 0] eq "register" && $length <= $registers} {
    set last [lindex $step 1]
    set chained($last) $chain
    incr length
    set step [next_in_chain [[$last findITerm Q] getNet]]
  }
  if {[lindex $step 0] ne "port" || [lindex $step 1] ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain breaks after $length registers"
  } elseif {$last ne "" && [first_stage $last]} {
    lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr stitched $length
}
if {$lengths ne ""} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
} else {
  set spread 0
}
if {$spread > 1} {
  lappend faults "lengths differ by $spread"
}
if {$stitched != $registers} {
  lappend faults "$stitched of $registers registers stitched"
}
if {$scan_chains != $target_chains} {
  lappend faults "$scan_chains chains set, $target_chains wanted"
}
report_check scan_chains [expr {$faults eq ""}] \
  [expr {$faults eq "" ? "$scan_chains chains of [join [lsort -unique -integer $lengths] { or }] registers" : [join $faults "; "]}]

# Check the spare cells
#
# A spare is named spare_UNIT_cNN_KIND_INDEX, or spare_UNIT_cNN_tie_INDEX
# for a tie cell, and every spare with the same cNN belongs to one cluster.
set spares {}
set misnamed {}
set clusters [dict create]
foreach inst $cells {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $inst
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_([a-z0-9]+)_(c[0-9]{2,})_([a-z0-9_]+)_[0-9]+$} $name -> unit cluster kind]
      || $unit ni $target_spare_units
      || ($kind eq "tie" ? $master ne $tie_cell : $master ne "sky130_fd_sc_hd__$kind")} {
    lappend misnamed "$name ($master)"
    continue
  }
  set cluster_of($inst) $cluster
  dict lappend clusters $cluster $inst
}
report_check spares-naming [expr {$spares ne "" && $misnamed eq ""}] \
  [expr {$misnamed eq "" ? "[llength $spares] spare cells named by unit, cluster and kind" :
    "[llength $misnamed] of [llength $spares] misnamed: [join [lrange $misnamed 0 9] {; }]"}]

# Compare the count with the synthesized netlist
set synth_cells ""
set counts_file [expr {[info exists ::env(SYNTH_COUNTS)] ? $::env(SYNTH_COUNTS) : ""}]
if {$counts_file ne "" && ![catch {open $counts_file} handle]} {
  regexp -line {^cells\s+([0-9]+)\s*$} [read $handle] -> synth_cells
  close $handle
}
lassign $target_spare_share share_low share_high
if {$synth_cells eq "" || $synth_cells == 0} {
  report_check spares-count 0 "no cell count in the synthesis counts '$counts_file'"
} else {
  set share [expr {100.0 * [llength $spares] / $synth_cells}]
  report_check spares-count [expr {$share >= $share_low && $share <= $share_high}] \
    [format "%d spare cells, %.2f%% of the %d synthesized cells, wanted %.1f%% to %.1f%%" [llength $spares] \
      $share $synth_cells $share_low $share_high]
}

# Check that every cluster holds the whole mix and a tie cell
set short {}
set full {}
dict for {cluster members} $clusters {
  set masters [lsort -unique [lmap inst $members {[$inst getMaster] getName}]]
  set missing {}
  foreach kind [concat $target_spare_kinds [list $tie_cell]] {
    if {$kind ni $masters} {
      lappend missing [regsub {^.*__} $kind {}]
    }
  }
  if {$missing eq ""} {
    lappend full $cluster
  } else {
    lappend short "$cluster lacks [join $missing {, }]"
  }
}
report_check spares-mix [expr {$full ne "" && $short eq ""}] \
  [expr {$short eq "" ? "[llength $full] clusters, each with the [llength $target_spare_kinds] kinds and a tie cell" :
    "[llength $short] of [dict size $clusters] clusters short: [join [lrange $short 0 9] {; }]"}]

# Check the reach of the full clusters
#
# The Manhattan distance from a point to a cluster's farthest cell follows
# exactly from the extremes of x+y and x-y over the cluster's cells, so four
# numbers are kept per cluster. Each cluster is listed in the bins, one reach
# wide, under its box grown by the reach, because a cell outside that box is
# out of reach of the cluster.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc farthest {x y extremes} {
  lassign $extremes sum_low sum_high difference_low difference_high
  set sum [expr {$x + $y}]
  set difference [expr {$x - $y}]
  expr {max($sum - $sum_low, $sum_high - $sum, $difference - $difference_low, $difference_high - $difference)}
}

set reach $target_spare_reach
set extremes {}
foreach cluster $full {
  set xs {}
  set ys {}
  set sums {}
  set differences {}
  foreach inst [dict get $clusters $cluster] {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  set index [llength $extremes]
  lappend extremes [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  set bx0 [expr {int(floor(([tcl::mathfunc::min {*}$xs] - $reach) / $reach))}]
  set bx1 [expr {int(floor(([tcl::mathfunc::max {*}$xs] + $reach) / $reach))}]
  set by0 [expr {int(floor(([tcl::mathfunc::min {*}$ys] - $reach) / $reach))}]
  set by1 [expr {int(floor(([tcl::mathfunc::max {*}$ys] + $reach) / $reach))}]
  for {set bx $bx0} {$bx <= $bx1} {incr bx} {
    for {set by $by0} {$by <= $by1} {incr by} {
      lappend near($bx,$by) $index
    }
  }
}

set not_logic [concat [list $tap_cell $antenna_cell] $fill_cells $decap_cells]
set logic 0
set beyond 0
set worst 0.0
set worst_at ""
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master getName] in $not_logic
      || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  incr logic
  lassign [centre $inst] x y
  set key "[expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]"
  set best ""
  if {[info exists near($key)]} {
    foreach index $near($key) {
      set distance [farthest $x $y [lindex $extremes $index]]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
  }
  if {$best eq "" || $best > $reach} {
    incr beyond
    foreach cluster $extremes {
      set distance [farthest $x $y $cluster]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {$beyond <= 30} {
      puts [format "spares-reach: %s (%s) at (%.0f, %.0f) is %.1f um from a full cluster" [$inst getName] \
        [[$inst getMaster] getName] $x $y $best]
    }
  }
  if {$best ne "" && $best > $worst} {
    set worst $best
    set worst_at [format "%s at (%.0f, %.0f)" [$inst getName] $x $y]
  }
}
report_check spares-reach [expr {$logic > 0 && $beyond == 0}] \
  [format "%d of %d logic cells beyond %.0f um of a full cluster, worst %s" $beyond $logic $reach \
    [expr {$extremes eq "" ? "with no full cluster" : [format "%.1f um (%s)" $worst $worst_at]}]]

# Check the spares' connections
#
# Gate inputs and register data sit on tie nets of the spare's own cluster,
# registers are clocked, shift-enabled and chained, and no gate output has a
# load.
proc spare_tie_pin {iterm cluster} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach pin [$net getITerms] {
    set driver [$pin getInst]
    if {[$pin isOutputSignal] && [[$driver getMaster] getName] eq $::tie_cell
        && [info exists ::cluster_of($driver)] && $::cluster_of($driver) eq $cluster} {
      return [[$pin getMTerm] getName]
    }
  }
  return ""
}

set clock_roots [lmap port $report_clocks {[[$block findBTerm $port] getNet] getName}]
set scan_enable [[[$block findBTerm [lindex $test_controls 0]] getNet] getName]
set wired {}
set spare_gates 0
set spare_registers {}
foreach inst $spares {
  if {![info exists cluster_of($inst)] || [[$inst getMaster] getName] eq $tie_cell} {
    continue
  }
  set cluster $cluster_of($inst)
  set name [$inst getName]
  if {[is_register $inst]} {
    lappend spare_registers $inst
    if {[spare_tie_pin [$inst findITerm D] $cluster] eq ""} {
      lappend wired "$name D untied"
    }
    if {[spare_tie_pin [$inst findITerm RESET_B] $cluster] ne "HI"} {
      lappend wired "$name RESET_B not tied high"
    }
    set source [trace_source [[$inst findITerm CLK] getNet]]
    if {[lindex $source 0] ne "port" || [lindex $source 1] ni $clock_roots} {
      lappend wired "$name CLK from $source"
    }
    set source [trace_source [[$inst findITerm SCE] getNet]]
    if {$source ne [list port $scan_enable]} {
      lappend wired "$name SCE from $source"
    }
    continue
  }
  incr spare_gates
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [spare_tie_pin $iterm $cluster] eq ""} {
      lappend wired "$name $pin untied"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        lappend wired "$name $pin drives $loads pins"
      }
    }
  }
}
report_check spares-inputs [expr {$spares ne "" && $wired eq ""}] \
  [expr {$wired eq "" ? "$spare_gates spare gates tied and unloaded, [llength $spare_registers] spare registers tied, clocked and shift-enabled" :
    "[llength $wired] faults: [join [lrange $wired 0 9] {; }]"}]

# Check that the spare registers are in the chains
set unchained {}
foreach inst $spare_registers {
  if {![info exists chained($inst)]} {
    lappend unchained [$inst getName]
  }
}
report_check spares-scan [expr {$spare_registers ne "" && $unchained eq "" && $faults eq ""}] \
  [format "%d of %d spare registers in the chains, %s" [expr {[llength $spare_registers] - [llength $unchained]}] \
    [llength $spare_registers] [expr {$faults eq "" ? "$scan_chains chains of [join [lsort -unique -integer $lengths] { or }] registers" :
      [join $faults {; }]}]]

# Check the routing layers
#
# Signals stay on met1 to the limits' top layer, their pins included, and the
# supply pins sit on the grid's top layer.
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set pin_top [lindex [lsort [concat $pin_layers [lindex $signal_layers 1]]] end]
report_check routing_layers [expr {$signal_layers eq [list met1 $target_top_layer] && $pin_top eq $target_top_layer &&
    $supply_layers eq [lrange $grid_layers end end]}] \
  "signals on [join $signal_layers -], signal pins on [join $pin_layers { }], supply pins on [join $supply_layers { }]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
