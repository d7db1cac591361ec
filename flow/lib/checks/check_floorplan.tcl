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
# the buffers and inverter pairs of repair to its scan_out port.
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
      if {[regexp {__(clk)?(buf|inv|bufbuf|bufinv)_[0-9]+$} [[$inst getMaster] getName]]} {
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
