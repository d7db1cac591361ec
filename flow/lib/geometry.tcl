# Outline geometry

# Cut a rectilinear polygon into rectangles
#
# Each band between two heights of its corners gives one rectangle for every
# stretch of the band inside the polygon, from the bottom band up.
proc polygon_rectangles {points} {
  set heights [lsort -unique -real [lmap point $points {lindex $point 1}]]
  set count [llength $points]
  set rectangles {}
  foreach y0 [lrange $heights 0 end-1] y1 [lrange $heights 1 end] {
    set middle [expr {($y0 + $y1) / 2.0}]
    set crossings {}
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $points $index] ax ay
      lassign [lindex $points [expr {($index + 1) % $count}]] bx by
      if {$ax == $bx && $middle > min($ay, $by) && $middle < max($ay, $by)} {
        lappend crossings $ax
      }
    }
    foreach {x0 x1} [lsort -real $crossings] {
      lappend rectangles [list $x0 $y0 $x1 $y1]
    }
  }
  return $rectangles
}

# Area of a polygon, positive when its corners run counterclockwise
proc polygon_area {points} {
  set count [llength $points]
  set twice 0.0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] ax ay
    lassign [lindex $points [expr {($index + 1) % $count}]] bx by
    set twice [expr {$twice + $ax * $by - $bx * $ay}]
  }
  expr {$twice / 2.0}
}

# Move the edges of a rectilinear polygon inward
#
# Each corner moves across its vertical edge by the x margin and across its
# horizontal edge by the y margin, which is how the core follows the die.
proc inset_polygon {points margin_x margin_y} {
  set turn [expr {[polygon_area $points] > 0 ? 1 : -1}]
  set count [llength $points]
  set inset {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points [expr {($index + $count - 1) % $count}]] px py
    lassign [lindex $points $index] x y
    lassign [lindex $points [expr {($index + 1) % $count}]] nx ny
    set shift_x 0
    set shift_y 0
    foreach {ax ay bx by} [list $px $py $x $y $x $y $nx $ny] {
      if {$ax == $bx && $ay != $by} {
        set shift_x [expr {$by > $ay ? -$turn : $turn}]
      } elseif {$ay == $by && $ax != $bx} {
        set shift_y [expr {$bx > $ax ? $turn : -$turn}]
      }
    }
    lappend inset [list [expr {$x + $shift_x * $margin_x}] [expr {$y + $shift_y * $margin_y}]]
  }
  return $inset
}

# Area of a box that a list of rectangles covers, the rectangles apart
proc covered_area {x0 y0 x1 y1 rectangles} {
  set area 0.0
  foreach rectangle $rectangles {
    lassign $rectangle rx0 ry0 rx1 ry1
    set area [expr {$area + max(0.0, min($x1, $rx1) - max($x0, $rx0)) * max(0.0, min($y1, $ry1) - max($y0, $ry0))}]
  }
  return $area
}
