# Spare cells

# Tell the cells that spares must reach
#
# Every standard cell that carries logic counts: registers, gates, buffers and
# tie cells. Taps, fill and the spares themselves do not.
proc spare_target_cell {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    return 0
  }
  return [expr {[$master getName] ni [list $::tap_cell]}]
}

# Name the unit of a cell
#
# Registers keep their hierarchical names through synthesis, so the first
# part of the name gives the unit. Flattened gates have none and return "".
proc spare_unit_of {name} {
  foreach {unit prefix} $::spare_units {
    if {[string match "${prefix}.*" $name] || [string match "${prefix}/*" $name]} {
      return $unit
    }
  }
  return ""
}

# Test whether a point may hold a cluster
#
# The point must lie on rows, away from macros and their halos, and outside
# every placement blockage, so that no cluster sits in a channel.
proc spare_site_free {x y} {
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return [spare_on_rows $x $y $::spare_edge]
}

proc spare_on_rows {x y edge} {
  set row [expr {int(floor(($y - $::spare_row_base) / $::spare_row_pitch))}]
  if {![dict exists $::spare_rows $row]} {
    return 0
  }
  foreach span [dict get $::spare_rows $row] {
    lassign $span x0 x1
    if {$x >= $x0 + $edge && $x <= $x1 - $edge} {
      return 1
    }
  }
  return 0
}

# Test whether a point may hold a cluster that no free bin can replace
#
# Beside a macro, inside its clearance, a cluster may stand anywhere on the
# rows. In a channel, a placement blockage between macros, it must stand at
# least spare_mouth_clearance from the channel's ends, where the routes into
# the channel crowd.
proc spare_channel_place {x y} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set mouth $::spare_mouth_clearance
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    if {$x1 - $x0 >= $y1 - $y0} {
      return [expr {$x - $x0 >= $mouth && $x1 - $x >= $mouth}]
    }
    return [expr {$y - $y0 >= $mouth && $y1 - $y >= $mouth}]
  }
  return 1
}

# Map the core in bins
#
# Rows, macros and blockages give each bin centre one of three states: free
# for a cluster, open to cells only (a channel or a macro's edge), or
# neither. Rows run under the macros until the taps cut them, so macro
# boxes with their halo are taken out here.
proc spare_map {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Collect the rows
  set ::spare_rows [dict create]
  set ::spare_row_objects [dict create]
  set ::spare_row_base ""
  set ::spare_row_pitch [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
  foreach row [$block getRows] {
    set y0 [expr {[[$row getBBox] yMin] / $dbu}]
    if {$::spare_row_base eq "" || $y0 < $::spare_row_base} {
      set ::spare_row_base $y0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {int(round(([$box yMin] / $dbu - $::spare_row_base) / $::spare_row_pitch))}]
    dict lappend ::spare_rows $index [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
    dict lappend ::spare_row_objects $index $row
  }

  # Collect the keep-outs of clusters and of cells
  set ::spare_keepouts {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
      [expr {[$box yMax] / $dbu}]] x0 y0 x1 y1
    set clear $::spare_macro_clearance
    lappend ::spare_keepouts [list [expr {$x0 - $clear}] [expr {$y0 - $clear}] [expr {$x1 + $clear}] [expr {$y1 + $clear}]]
    set halo $::macro_halo
    lappend macros [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set edge $::spare_edge
    lappend ::spare_keepouts [list [expr {[$box xMin] / $dbu - $edge}] [expr {[$box yMin] / $dbu - $edge}] \
      [expr {[$box xMax] / $dbu + $edge}] [expr {[$box yMax] / $dbu + $edge}]]
  }

  # Sort the bins
  set bin $::spare_bin
  set core [$block getCoreArea]
  set ::spare_columns_of_map [expr {int(ceil([$core xMax] / $dbu / $bin))}]
  set ::spare_rows_of_map [expr {int(ceil([$core yMax] / $dbu / $bin))}]
  set ::spare_free [dict create]
  set ::spare_channel [dict create]
  set ::spare_open [dict create]
  for {set bx 0} {$bx < $::spare_columns_of_map} {incr bx} {
    for {set by 0} {$by < $::spare_rows_of_map} {incr by} {
      set x [expr {($bx + 0.5) * $bin}]
      set y [expr {($by + 0.5) * $bin}]
      if {![spare_bin_open $x $y $macros]} {
        continue
      }
      dict set ::spare_open "$bx,$by" 1
      if {[spare_site_free $x $y]} {
        dict set ::spare_free "$bx,$by" 1
      } elseif {[spare_on_rows $x $y 0.0] && [spare_channel_place $x $y]} {
        dict set ::spare_channel "$bx,$by" 1
      }
    }
  }
  puts "Spares: [dict size $::spare_free] free bins and [dict size $::spare_channel] others for clusters, of\
    [dict size $::spare_open] open to cells"
}

# Test whether a cell can stand anywhere in a bin
#
# The centre and four inner points are tried, so that a bin whose centre
# falls in a halo still counts when cells can stand in the rest of it.
proc spare_bin_open {x y macros} {
  set reach [expr {0.4 * $::spare_bin}]
  foreach {dx dy} [list 0 0 -$reach -$reach $reach -$reach -$reach $reach $reach $reach] {
    set px [expr {$x + $dx}]
    set py [expr {$y + $dy}]
    if {![spare_on_rows $px $py 0.0]} {
      continue
    }
    set inside 0
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 1
    }
  }
  return 0
}

# Cover the cells with clusters
#
# Sweep from the southwest corner: the open cell nearest to it must be
# reached, so the next cluster goes to the free bin within the cover radius
# of that cell that reaches the most open cells. Bins wholly inside a
# candidate's diamond are counted whole, and the cells of the bins on its
# rim one by one. Cells within the radius of the chosen centre are then
# covered.
proc spare_cover {cells unit_of_cluster} {
  upvar ::spare_clusters clusters
  set bin $::spare_bin
  set radius $::spare_cover_radius
  set steps [expr {int(floor($radius / $bin))}]
  set inner [expr {int(floor(($radius - $bin) / $bin))}]
  set diamond {}
  set rim {}
  for {set dx [expr {-$steps - 1}]} {$dx <= $steps + 1} {incr dx} {
    for {set dy [expr {-$steps - 1}]} {$dy <= $steps + 1} {incr dy} {
      set reach [expr {abs($dx) + abs($dy)}]
      if {$reach <= $inner} {
        lappend diamond $dx $dy
      } elseif {$reach <= $steps + 1} {
        lappend rim $dx $dy
      }
    }
  }
  set candidates {}
  for {set dx -$steps} {$dx <= $steps} {incr dx} {
    set span [expr {$steps - abs($dx)}]
    for {set dy -$span} {$dy <= $span} {incr dy} {
      lappend candidates $dx $dy
    }
  }


  # File the cells by bin
  set open [dict create]
  set count 0
  foreach cell [lsort -real -index 2 [lmap cell $cells {
    lassign $cell x y
    list $x $y [expr {$x + $y}]
  }]] {
    lassign $cell x y
    dict lappend open "[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]" [list $x $y]
    incr count
  }
  set order [lsort -real -index 2 [lmap cell $cells {
    lassign $cell x y
    list $x $y [expr {$x + $y}]
  }]]
  set next 0

  while {$count > 0} {
    # Find the first open cell along the sweep
    while 1 {
      lassign [lindex $order $next] x y
      set key "[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]"
      if {[dict exists $open $key] && [list $x $y] in [dict get $open $key]} {
        break
      }
      incr next
    }

    # Score the free bins that reach it
    #
    # A cell deep in a channel or beside a macro may have no free bin within
    # the radius. Only then may the cluster stand there.
    set sites $::spare_free
    if {![spare_reaches_any $x $y $::spare_free $candidates]} {
      set sites $::spare_channel
    }
    set cell_bx [expr {int(floor($x / $bin))}]
    set cell_by [expr {int(floor($y / $bin))}]
    set best ""
    set best_score -1
    foreach {dx dy} $candidates {
      set bx [expr {$cell_bx + $dx}]
      set by [expr {$cell_by + $dy}]
      if {![dict exists $sites "$bx,$by"]} {
        continue
      }
      set cx [expr {($bx + 0.5) * $bin}]
      set cy [expr {($by + 0.5) * $bin}]
      if {abs($x - $cx) + abs($y - $cy) > $radius} {
        continue
      }
      set score 0
      foreach {ex ey} $diamond {
        set other "[expr {$bx + $ex}],[expr {$by + $ey}]"
        if {[dict exists $open $other]} {
          incr score [llength [dict get $open $other]]
        }
      }
      foreach {ex ey} $rim {
        set other "[expr {$bx + $ex}],[expr {$by + $ey}]"
        if {![dict exists $open $other]} {
          continue
        }
        foreach point [dict get $open $other] {
          lassign $point px py
          if {abs($px - $cx) + abs($py - $cy) <= $radius} {
            incr score
          }
        }
      }
      if {$score > $best_score} {
        set best_score $score
        set best [list $cx $cy]
      }
    }
    if {$best eq ""} {
      error [format "spares: the cell at (%.1f, %.1f) has no place for a cluster within %.0f um" $x $y $radius]
    }

    # Take the centre and cover its cells
    lassign $best cx cy
    set center_bx [expr {int(floor($cx / $bin))}]
    set center_by [expr {int(floor($cy / $bin))}]
    foreach {ex ey} [concat $diamond $rim] {
      set other "[expr {$center_bx + $ex}],[expr {$center_by + $ey}]"
      if {![dict exists $open $other]} {
        continue
      }
      set kept {}
      foreach point [dict get $open $other] {
        lassign $point px py
        if {abs($px - $cx) + abs($py - $cy) <= $radius} {
          incr count -1
        } else {
          lappend kept $point
        }
      }
      if {$kept eq ""} {
        dict unset open $other
      } else {
        dict set open $other $kept
      }
    }
    lappend clusters [list $cx $cy [{*}$unit_of_cluster $cx $cy]]
    if {$sites eq $::spare_channel} {
      puts [format "Spares: cluster at (%.0f, %.0f) stands in a channel or beside a macro" $cx $cy]
    }
  }
}

# Test whether any bin of a set lies within the cover radius of a cell
proc spare_reaches_any {x y sites diamond} {
  set bin $::spare_bin
  foreach {dx dy} $diamond {
    set bx [expr {int(floor($x / $bin)) + $dx}]
    set by [expr {int(floor($y / $bin)) + $dy}]
    if {[dict exists $sites "$bx,$by"]
        && abs($x - ($bx + 0.5) * $bin) + abs($y - ($by + 0.5) * $bin) <= $::spare_cover_radius} {
      return 1
    }
  }
  return 0
}

# Keep the cells that no full cluster reaches yet
#
# A cluster reaches a cell when its farthest cell lies within spare_reach,
# less a guard of spare_guard for the moves of later legalization. The
# farthest cell follows from four extremes of the cluster's cells.
proc spare_out_of_reach {cells} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set extremes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_[a-z0-9]+_(c[0-9]+)_} [$inst getName] -> cluster]} {
      continue
    }
    lassign [spare_center $inst] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    if {![dict exists $extremes $cluster]} {
      dict set extremes $cluster [list $sum $sum $difference $difference]
      continue
    }
    lassign [dict get $extremes $cluster] low_sum high_sum low_difference high_difference
    dict set extremes $cluster [list [expr {min($low_sum, $sum)}] [expr {max($high_sum, $sum)}] \
      [expr {min($low_difference, $difference)}] [expr {max($high_difference, $difference)}]]
  }
  if {[dict size $extremes] == 0} {
    return $cells
  }
  set limit [expr {$::spare_reach - $::spare_guard}]
  set open {}
  foreach cell $cells {
    lassign $cell x y
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    set reached 0
    dict for {cluster corners} $extremes {
      lassign $corners low_sum high_sum low_difference high_difference
      if {max($sum - $low_sum, $high_sum - $sum, $difference - $low_difference, $high_difference - $difference) <= $limit} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend open $cell
    }
  }
  return $open
}

# Name the unit and the extra cells of a cluster
#
# The registers within reach vote for the cluster's unit. Each group of
# spare_extra names registers by pattern, and adds its cells where its
# registers make up spare_extra_share of those within reach, or number at
# least spare_extra_count.
proc spare_units_near {cx cy} {
  set votes [dict create]
  set groups [dict create]
  set total 0
  foreach cell $::spare_registers {
    lassign $cell x y unit name
    if {abs($x - $cx) + abs($y - $cy) > $::spare_reach} {
      continue
    }
    dict incr votes $unit
    incr total
    foreach {group pattern kinds} $::spare_extra {
      if {[string match $pattern $name]} {
        dict incr groups $group
      }
    }
  }
  set main block
  set most 0
  foreach unit [lsort [dict keys $votes]] {
    if {[dict get $votes $unit] > $most} {
      set most [dict get $votes $unit]
      set main $unit
    }
  }
  set extras {}
  foreach {group pattern kinds} $::spare_extra {
    if {![dict exists $groups $group]} {
      continue
    }
    set count [dict get $groups $group]
    if {$count >= $::spare_extra_share * $total || $count >= $::spare_extra_count} {
      lappend extras $group
    }
  }
  return [list $main $extras]
}

# Tie a spare's input pins
#
# Each cluster's tie cells hold at most spare_tie_fanout pins a rail, and
# every tie net is dont_touch so that repair never buffers or moves it.
proc spare_tie {block name cluster_x cluster_y low_pins high_pins} {
  set fanout $::spare_tie_fanout
  set ties [expr {max(1, int(ceil(max([llength $low_pins], [llength $high_pins]) / double($fanout))))}]
  set created {}
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block [$::spare_db findMaster $::tie_cell] ${name}_tie_$index]
    foreach {pin rail} {LO low HI high} {
      set net [odb::dbNet_create $block ${name}_tie_${index}_$rail]
      [$tie findITerm $pin] connect $net
      set nets($rail,$index) $net
    }
    lappend created $tie
  }
  foreach rail {low high} pins [list $low_pins $high_pins] {
    set count 0
    foreach iterm $pins {
      $iterm connect $nets($rail,[expr {$count % $ties}])
      incr count
    }
  }
  foreach key [array names nets] {
    $nets($key) setDoNotTouch 1
  }
  return $created
}

# Note where the placed cells stand, row by row
#
# Each row index holds the occupied spans of its cells in database units,
# padded by a site on each side as the placement padding asks.
proc spare_occupancy {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_base [expr {round($::spare_row_base * $dbu)}]
  set row_height [expr {round($::spare_row_pitch * $dbu)}]
  set ::spare_taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $row_base) / $row_height}]
    set last [expr {([$box yMax] - 1 - $row_base) / $row_height}]
    for {set row $first} {$row <= $last} {incr row} {
      dict lappend ::spare_taken $row [list [$box xMin] [$box xMax]]
    }
  }
}

# Put a cluster's cells on free sites around its centre
#
# Each cell goes to the free site nearest to the centre, searched row by row
# outwards, with a site of padding on each side, so that legalization has
# nothing to move and the cluster stays compact. Larger cells go first.
proc spare_arrange {insts cx cy} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_base [expr {round($::spare_row_base * $dbu)}]
  set row_height [expr {round($::spare_row_pitch * $dbu)}]
  set center_x [expr {round($cx * $dbu)}]
  set center_y [expr {round($cy * $dbu)}]
  set center_row [expr {($center_y - $row_base) / $row_height}]
  set sized [lsort -integer -decreasing -index 0 [lmap inst $insts {list [[$inst getMaster] getWidth] $inst}]]
  foreach entry $sized {
    lassign $entry width inst
    set best ""
    set best_cost ""
    for {set step 0} {$step <= $::spare_search_rows} {incr step} {
      foreach row [lsort -unique -integer [list [expr {$center_row - $step}] [expr {$center_row + $step}]]] {
        set row_y [expr {$row_base + $row * $row_height}]
        if {$best_cost ne "" && abs($row_y + $row_height / 2 - $center_y) >= $best_cost} {
          continue
        }
        if {![dict exists $::spare_row_objects $row]} {
          continue
        }
        foreach row_object [dict get $::spare_row_objects $row] {
          set place [spare_free_site $row_object $row $width $center_x]
          if {$place eq ""} {
            continue
          }
          set cost [expr {abs($place + $width / 2 - $center_x) + abs($row_y + $row_height / 2 - $center_y)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $place $row_y $row $row_object]
          }
        }
      }
    }
    if {$best eq ""} {
      error [format "spares: no free site for %s near (%.1f, %.1f)" [$inst getName] $cx $cy]
    }
    lassign $best x y row row_object
    $inst setOrient [$row_object getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend ::spare_taken $row [list $x [expr {$x + $width}]]
  }
}

# Find the free site of a row nearest to a point, for a cell of a width
proc spare_free_site {row_object row width center_x} {
  set box [$row_object getBBox]
  set site_width [[$row_object getSite] getWidth]
  set padded [expr {$width + 2 * $site_width}]
  set taken {}
  if {[dict exists $::spare_taken $row]} {
    set taken [lsort -integer -index 0 [dict get $::spare_taken $row]]
  }

  # Walk the gaps between the taken spans
  set start [$box xMin]
  set best ""
  set best_cost ""
  foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
    lassign $span span_x0 span_x1
    set gap_x0 [expr {max($start, [$box xMin])}]
    set gap_x1 [expr {min($span_x0, [$box xMax])}]
    if {$gap_x1 - $gap_x0 >= $padded} {
      set want [expr {$center_x - $width / 2}]
      set low [expr {$gap_x0 + $site_width}]
      set high [expr {$gap_x1 - $site_width - $width}]
      set x [expr {min(max($want, $low), $high)}]
      set x [expr {[$box xMin] + int(ceil(($x - [$box xMin]) / double($site_width))) * $site_width}]
      if {$x > $high} {
        set x [expr {$x - $site_width}]
      }
      if {$x >= $low} {
        set cost [expr {abs($x + $width / 2 - $center_x)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best $x
        }
      }
    }
    set start [expr {max($start, $span_x1)}]
  }
  return $best
}

# Splice spare registers into the scan chains
#
# Each chain is read from its scan input, and no spare ends a chain.
proc spare_splice_chains {spares chain_count} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Read the chains
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while 1 {
      set next [spare_next_in_chain $net]
      if {$next eq ""} {
        break
      }
      lappend members $next
      set net [[$next findITerm Q] getNet]
    }
    if {[llength $members] == 0} {
      error "spares: scan chain $chain has no registers"
    }
    lappend chains $members
  }

  # Put each spare into the cheapest link of a shortest chain
  #
  # The spares are taken in the order of the stitch's curve. Only the chains
  # that are shortest at the time may take one, so the chains still differ
  # by one register at most.
  set die [$block getDieArea]
  set span [expr {max([$die dx], [$die dy])}]
  set ordered {}
  foreach inst $spares {
    set box [$inst getBBox]
    set x [expr {int(1023.0 * ([$box xCenter] - [$die xMin]) / $span)}]
    set y [expr {int(1023.0 * ([$box yCenter] - [$die yMin]) / $span)}]
    lappend ordered [list [hilbert_index 1024 $x $y] $inst]
  }
  foreach entry [lsort -integer -index 0 $ordered] {
    set spare [lindex $entry 1]
    lassign [spare_center $spare] sx sy
    set shortest [tcl::mathfunc::min {*}[lmap members $chains {llength $members}]]
    set best_cost ""
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set members [lindex $chains $chain]
      if {[llength $members] != $shortest} {
        continue
      }
      set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
      set previous [list [$port_box xCenter] [$port_box yCenter]]
      set index 0
      foreach member $members {
        set here [spare_center $member]
        set cost [expr {abs([lindex $previous 0] - $sx) + abs([lindex $previous 1] - $sy) \
          + abs([lindex $here 0] - $sx) + abs([lindex $here 1] - $sy) \
          - abs([lindex $previous 0] - [lindex $here 0]) - abs([lindex $previous 1] - [lindex $here 1])}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $chain $index]
        }
        set previous $here
        incr index
      }
    }

    # Rewire the link
    lassign $best chain index
    set members [lindex $chains $chain]
    set after [lindex $members $index]
    set link [[$after findITerm SCD] getNet]
    [$after findITerm SCD] disconnect
    [$spare findITerm SCD] connect $link
    [$after findITerm SCD] connect [output_net $block $spare]
    lset chains $chain [linsert $members $index $spare]
  }
  set chain 0
  foreach members $chains {
    puts "Spares: scan chain $chain now [llength $members] registers"
    incr chain
  }
}

# Find the register whose shift input a net reaches
#
# Repair may have buffered a link of a chain, so the search follows
# single-input cells down to the first shift data pin.
proc spare_next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $inst
        }
        set inputs 0
        set output ""
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            incr inputs
          } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set output [$pin getNet]
          }
        }
        if {$inputs == 1 && $output ne "" && [$inst findITerm CLK] eq "NULL"} {
          lappend further $output
        }
      }
    }
    set nets $further
  }
  return ""
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# Insert the spare clusters
#
# Runs after global placement, on placed cells. Clusters are chosen unit by
# unit over the unit's registers, then over the gates that no cluster covers
# yet, each within the cover radius, which stays below the reach target by
# the cluster's own spread and the moves of later stages. Every cluster
# holds the base mix, and clusters of a unit with likely fixes hold that
# unit's extra cells too. Gates are dont_touch. Spare registers take the
# block clock and the scan enable, are tied otherwise, and join the chains,
# so they are clocked, timed and tested like every other register.
proc insert_spares {} {
  set block [ord::get_db_block]
  set ::spare_db [ord::get_db]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  spare_map

  # Collect the cells to reach
  set ::spare_registers {}
  set gates {}
  foreach inst [$block getInsts] {
    if {![spare_target_cell $inst]} {
      continue
    }
    lassign [spare_center $inst] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set unit [spare_unit_of [$inst getName]]
    if {$unit ne "" && [$inst findITerm CLK] ne "NULL"} {
      lappend ::spare_registers [list $x $y $unit [$inst getName]]
    } else {
      lappend gates [list $x $y]
    }
  }

  # Reach the pins too, where the port buffers will stand
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getSigType] eq "SIGNAL"} {
      lappend gates [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
    }
  }
  puts "Spares: [llength $::spare_registers] registers and [llength $gates] other cells and pins to reach"

  # Choose the clusters
  if {![info exists ::spare_clusters]} {
    set ::spare_clusters {}
  }
  set first [llength $::spare_clusters]
  spare_cover [spare_out_of_reach [concat $::spare_registers $gates]] spare_units_near
  puts "Spares: [expr {[llength $::spare_clusters] - $first}] new clusters, [llength $::spare_clusters] in all"
  if {[llength $::spare_clusters] == $first} {
    return 0
  }

  # Build each cluster
  spare_occupancy
  set clock [[$block findBTerm $::spare_clock] getNet]
  set scan_enable [[$block findBTerm [lindex $::test_controls 0]] getNet]
  set registers {}
  set number $first
  set total 0
  foreach cluster [lrange $::spare_clusters $first end] {
    lassign $cluster cx cy units
    lassign $units unit extras
    set name [format "spare_%s_c%02d" $unit $number]
    set mix $::spare_base
    foreach {group pattern kinds} $::spare_extra {
      if {$group in $extras} {
        set mix [concat $mix $kinds]
      }
    }
    set insts {}
    set gates_kept {}
    set low {}
    set high {}
    set kinds [dict create]
    foreach {master_name count} $mix {
      set master [$::spare_db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set short [regsub {^.*__} $master_name {}]
      for {set index 0} {$index < $count} {incr index} {
        dict incr kinds $short
        set kind_index [dict get $kinds $short]
        set inst [odb::dbInst_create $block $master ${name}_${short}_[expr {$kind_index - 1}]]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK"} {
            $iterm connect $clock
          } elseif {$pin eq "SCE"} {
            $iterm connect $scan_enable
          } elseif {$pin eq "SCD"} {
          } elseif {$pin in $::spare_high_pins} {
            lappend high $iterm
          } else {
            lappend low $iterm
          }
        }
        if {[$inst findITerm SCD] ne "NULL"} {
          lappend registers $inst
        } else {
          lappend gates_kept $inst
        }
        lappend insts $inst
      }
    }
    set ties [spare_tie $block $name $cx $cy $low $high]
    foreach inst [concat $gates_kept $ties] {
      $inst setDoNotTouch 1
    }
    set insts [concat $insts $ties]
    spare_arrange $insts $cx $cy
    puts [format "Spares: cluster %s at (%.0f, %.0f), %d cells, extras of %s" $name $cx $cy [llength $insts] \
      [expr {$extras eq "" ? "none" : [join $extras {, }]}]]
    incr total [llength $insts]
    incr number
  }
  puts "Spares: [expr {$number - $first}] clusters built, $total cells, [llength $registers] of them registers"

  # Join the spare registers to the chains
  spare_splice_chains $registers $::scan_chains
  global_connect
  return [expr {$number - $first}]
}

# Write the spare cells by cluster
#
# Names are spare_UNIT_cNN_KIND_INDEX, with tie cells as spare_UNIT_cNN_tie_INDEX.
# Locations are the cells' centres in microns.
proc write_spare_list {file} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set rows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z0-9]+)_(c[0-9]+)_} $name -> unit cluster]} {
      continue
    }
    set box [$inst getBBox]
    lappend rows [list $cluster $unit [[$inst getMaster] getName] $name \
      [format %.2f [expr {[$box xCenter] / $dbu}]] [format %.2f [expr {[$box yCenter] / $dbu}]]]
  }
  set handle [open $file w]
  puts $handle "cluster,unit,kind,instance,x_um,y_um"
  foreach row [lsort -dictionary $rows] {
    puts $handle [join $row ,]
  }
  close $handle
  puts "Spares: [llength $rows] cells listed in $file"
}

# Hold the spare registers
proc hold_spare_registers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "Spares: $count spare registers held"
}

# Legalize the other cells around the spares
#
# The spares stand on free sites already, so they are locked while the
# repair's new cells find their places.
proc legalize_around_spares {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
