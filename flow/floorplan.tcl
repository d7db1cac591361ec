# Floorplan of the voq block

# Size the L
#
# The die is a 3:2 rectangle less its northeast quarter, and the core follows
# it at a fixed margin, which keeps room for pins and the grid's ends. The
# core's L is sized for the netlist at the starting utilization, which solves
# a quadratic in the die height. FLOORPLAN_OUTLINE (die width and height in
# microns) freezes the outline.
proc make_outline {cell_area macro_area tap_share macro_rows_lost} {
  global outline core_utilization site site_width row_height
  set margin_x [expr {20 * $site_width}]
  set margin_y [expr {4 * $row_height}]
  if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne ""} {
    lassign $::env(FLOORPLAN_OUTLINE) die_width die_height
  } else {
    set utilization [expr {$core_utilization / 100.0}]
    set target [expr {($cell_area + $macro_area - $tap_share * $macro_rows_lost) / ($utilization - $tap_share)}]
    set b [expr {3 * $margin_y + 2 * $margin_x}]
    set c [expr {4 * $margin_x * $margin_y - $target}]
    set die_height [expr {($b + sqrt($b * $b - 4 * 1.125 * $c)) / (2 * 1.125)}]
    set die_width [expr {1.5 * $die_height}]
  }
  set rows [expr {2 * round($die_height / $row_height / 2.0)}]
  set sites [expr {2 * round(1.5 * $rows * $row_height / $site_width / 2.0)}]
  set die_x1 [expr {$sites * $site_width}]
  set die_y1 [expr {$rows * $row_height}]
  set die_xn [expr {$sites / 2 * $site_width}]
  set die_yn [expr {$rows / 2 * $row_height}]
  set x0 $margin_x
  set y0 $margin_y
  set x1 [expr {$die_x1 - $margin_x}]
  set y1 [expr {$die_y1 - $margin_y}]
  set xn [expr {$die_xn - $margin_x}]
  set yn [expr {$die_yn - $margin_y}]
  array set outline [list die_xn $die_xn die_yn $die_yn x0 $x0 y0 $y0 x1 $x1 y1 $y1 xn $xn yn $yn]

  # Make the die an L
  #
  # The die and the core are polygons, so the notch carries no rows and its two
  # inner edges take the ringlet 1 egress pins.
  set die_polygon [list 0 0 $die_x1 0 $die_x1 $die_yn $die_xn $die_yn $die_xn $die_y1 0 $die_y1]
  set core_polygon [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
  initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site

  # Report the outline
  set core_width [expr {$x1 - $x0}]
  set core_height [expr {$y1 - $y0}]
  set l_area [expr {$core_width * $core_height - ($x1 - $xn) * ($y1 - $yn)}]
  puts [format "Outline: die %.2f x %.2f um, notch above y = %.2f and east of x = %.2f" \
    $die_x1 $die_y1 $die_yn $die_xn]
  puts [format "Outline: core %.2f x %.2f um, L area %.3f mm2" $core_width $core_height [expr {$l_area / 1e6}]]
  set tap_area [expr {$tap_share * ($l_area - $macro_rows_lost)}]
  puts [format "Outline: cells with scan flops %.3f mm2, taps about %.3f mm2, macros %.3f mm2, %.1f%% of the L" \
    [expr {$cell_area / 1e6}] [expr {$tap_area / 1e6}] [expr {$macro_area / 1e6}] \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $l_area}]]
}

# Find a macro by master and instance path
proc find_macro {master_pattern path} {
  set found {}
  set words [join [split $path .] {[./]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp "(^|\[./\])${words}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $path ($master_pattern): [llength $found] instances found"
  }
  return [lindex $found 0]
}

# Place the seven SRAMs around the joint
proc place_macros {} {
  global outline macro_edge macro_channel macro_orients site_width dbu
  set small sky130_sram_1kbyte_1rw1r_32x256_8
  set large sky130_sram_2kbyte_1rw1r_32x512_8
  set station [find_macro $small u_intake.u_station]
  set head0 [find_macro $small u_llm.u_head0]
  set head1 [find_macro $small u_llm.u_head1]
  set next [find_macro $large u_llm.u_next]
  set length [find_macro $large u_llm.u_length]
  set occ0 [find_macro $small u_sched0.u_occ]
  set occ1 [find_macro $small u_sched1.u_occ]

  set small_width [expr {[[$head0 getMaster] getWidth] / double($dbu)}]
  set small_height [expr {[[$head0 getMaster] getHeight] / double($dbu)}]
  set large_width [expr {[[$next getMaster] getWidth] / double($dbu)}]
  set large_height [expr {[[$next getMaster] getHeight] / double($dbu)}]

  # Lay out the macros around the joint
  #
  # The link tables stand in the joint against the inner corner, their read data
  # (north face) and read address (east side) toward the arms, their write port
  # (south and west faces) toward the intake. Each arm's head table and
  # occupancy table stand at its inner end, the east arm's pair centred in the
  # arm's height. The head tables are mirrored so that their read data face the
  # joint across a channel. Gaps are planned a little wider than the channel
  # minimum so that snapping keeps them legal.
  set x0 $outline(x0)
  set y0 $outline(y0)
  set xn $outline(xn)
  set yn $outline(yn)
  set edge $macro_edge
  set gap [expr {$macro_channel + 6.0}]
  set joint_x [expr {$xn - $gap / 2 - $large_width}]
  set arm_x [expr {$xn + $gap / 2}]
  set north_y [expr {$y0 + $edge + 2 * $large_height + 2 * $gap}]
  set arm_y [expr {$y0 + ($yn - $y0 - 2 * $small_height - $gap) / 2}]

  set macro_places [list \
    u_llm.u_next       $next    $joint_x [expr {$y0 + $edge}] \
    u_llm.u_length     $length  $joint_x [expr {$y0 + $edge + $large_height + $gap}] \
    u_sched0.u_occ     $occ0    $arm_x $arm_y \
    u_llm.u_head0      $head0   $arm_x [expr {$arm_y + $small_height + $gap}] \
    u_llm.u_head1      $head1   [expr {$xn - $gap / 2 - $small_width}] $north_y \
    u_sched1.u_occ     $occ1    [expr {$xn - $gap * 1.5 - 2 * $small_width}] $north_y \
    u_intake.u_station $station [expr {$x0 + $edge}] [expr {$y0 + $edge + $large_height + $gap / 2 - $small_height / 2}] \
  ]

  # Place each macro on the sites and its top edge on the routing grid
  #
  # Top edges 0.8 um above a multiple of 6.9 um (15 tracks of met2) left the
  # macros' pins clean of global routing overflow.
  set placed {}
  foreach {path inst x y} $macro_places {
    set orient [dict get $macro_orients $path]
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$x0 + round(($x - $x0) / $site_width) * $site_width}]
    set top [expr {round(($y + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    set y [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-28s %-2s at (%8.2f, %8.2f) to (%8.2f, %8.2f)" [$inst getName] $orient \
      $x $y [expr {$x + [$master getWidth] / double($dbu)}] $top]
    lappend placed $inst
  }

  # Keep the macros out of the notch, by half a channel
  set clear [expr {$macro_channel / 2.0}]
  foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) > $xn - $clear && [$box yMax] / double($dbu) > $yn - $clear} {
      error "macro [$inst getName] reaches into the notch"
    }
  }
  return $placed
}

# Reach each SRAM ring from met5
#
# The SRAMs keep their supply ring on met4 and met3, and met4 over them is
# theirs, so the block's met5 straps cross each macro and drop onto the
# ring's upright sides. At the grid's met5 pitch every SRAM is crossed by
# three or more pairs.
proc macro_grids {} {
  define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -orient {R0 MX MY R180} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  add_pdn_connect -grid sram -layers {met4 met5}
}

# Place the pins by edge
#
# With a pin file, every signal pin stands where that file puts it. The
# block's pins are frozen at release 1.0's places, so that a chip top built
# on release 1.0's abstract takes every later release unchanged. The edges
# below placed them then.
proc place_block_pins {} {
  global outline pin_edges pin_layers pin_file
  if {[info exists pin_file] && $pin_file ne ""} {
    source $pin_file
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    foreach {name layer x0 y0 x1 y1} $frozen_pins {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "pin $name of $pin_file is not a port"
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      $pin setPlacementStatus PLACED
    }
    puts "Pins: [expr {[llength $frozen_pins] / 6}] signal pins placed from $pin_file"
    return
  }

  # Place the ringlet 1 egress pins on the notch
  #
  # They stand on the north arm's inner edge, which faces the ringlet 1
  # scheduler, starting just above the inner corner, the nearest point to the
  # link tables whose read data reach the egress registers in half a cycle. The
  # pin placer does not fill inner edges by constraint, so these are fixed here.
  set egress_pins [lsort -dictionary [lmap port [get_ports [dict get $pin_edges inner]] {get_property $port name}]]
  set pin_y [expr {$outline(die_yn) + 40.0}]
  foreach name $egress_pins {
    set pin_y [expr {round(($pin_y - 0.34) / 0.68) * 0.68 + 0.34}]
    place_pin -pin_name $name -layer [lindex $pin_layers 1] -location [list [expr {$outline(die_xn) - 0.4}] $pin_y] \
      -pin_size {0.8 0.3}
    set pin_y [expr {$pin_y + 8 * 0.68}]
  }
  puts "Pins: [llength $egress_pins] ringlet 1 egress pins on the notch"

  # Place the other pins by edge
  #
  # West takes the client ports and scan, east ringlet 0 egress, north the choke
  # updates, south the register port with clocks and resets.
  set sides {west left east right north top south bottom}
  foreach {edge patterns} $pin_edges {
    if {$edge ne "inner"} {
      set_io_pin_constraint -region [dict get $sides $edge]:* -pin_names [get_ports $patterns]
    }
  }
  place_pins -hor_layers [lindex $pin_layers 1] -ver_layers [lindex $pin_layers 0] -corner_avoidance 20 \
    -min_distance 2 -min_distance_in_tracks
}

# Check the outline: a 3:2 rectangle less its northeast quarter
#
# The floorplan check calls this with the placed block loaded.
proc check_outline {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set points {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend points [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  set die [$block getDieArea]
  set die_x0 [expr {[$die xMin] / $dbu}]
  set die_y0 [expr {[$die yMin] / $dbu}]
  set die_x1 [expr {[$die xMax] / $dbu}]
  set die_y1 [expr {[$die yMax] / $dbu}]
  set inner {}
  foreach point $points {
    lassign $point x y
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
      lappend inner $point
    }
  }
  set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  if {[llength $points] == 6 && [llength $inner] == 1} {
    lassign [lindex $inner 0] die_xn die_yn
    set share_x [expr {($die_xn - $die_x0) / ($die_x1 - $die_x0)}]
    set share_y [expr {($die_yn - $die_y0) / ($die_y1 - $die_y0)}]
    report_check outline [expr {abs($ratio - 1.5) < 0.01 && abs($share_x - 0.5) < 0.01 && abs($share_y - 0.5) < 0.01}] \
      [format "%.1f x %.1f um, ratio %.3f, notch corner at (%.1f, %.1f)" \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio $die_xn $die_yn]
  } else {
    report_check outline 0 "die is not an L ([llength $points] corners)"
  }
}
