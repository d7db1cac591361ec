# Routes of an ECO's changed nets, read from a DEF

# Find a via by name, among the block's own and the technology's
proc route_via {name} {
  set via [[ord::get_db_block] findVia $name]
  if {$via ne "NULL"} {
    return [list block $via]
  }
  set via [[[ord::get_db] getTech] findVia $name]
  if {$via ne "NULL"} {
    return [list tech $via]
  }
  error "ECO: no via $name"
}

# Build each named net's wire from its regular wiring in the DEF
#
# The loaded block keeps every other wire, its global routes and its
# attributes. Only the statements that OpenROAD writes for regular wiring
# are read: paths of points, vias and patches.
proc import_routes {def_file names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text]
  if {$first < 0 || $last < 0} {
    error "ECO: no NETS section in $def_file"
  }
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set done 0
  foreach entry [split [string range $text $first $last] ";"] {
    set tokens [regexp -all -inline {\S+} $entry]
    set start [lsearch -exact $tokens "-"]
    if {$start < 0} {
      continue
    }
    set name [lindex $tokens [expr {$start + 1}]]
    if {![dict exists $wanted $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: net $name of the routes is not in the block"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set index [lsearch -exact $tokens ROUTED]
    if {$index < 0} {
      error "ECO: net $name has no routes"
    }
    set x ""
    set y ""
    set count [llength $tokens]
    set at [expr {$index + 1}]
    while {$at < $count} {
      set token [lindex $tokens $at]
      if {$token eq "NEW" || $at == $index + 1} {
        if {$token eq "NEW"} {
          incr at
        }
        set layer [$tech findLayer [lindex $tokens $at]]
        if {$layer eq "NULL"} {
          error "ECO: unknown layer [lindex $tokens $at] in net $name"
        }
        $encoder newPath $layer ROUTED
        incr at
      } elseif {$token eq "("} {
        set values {}
        incr at
        while {[lindex $tokens $at] ne ")"} {
          lappend values [lindex $tokens $at]
          incr at
        }
        incr at
        lassign $values next_x next_y extension
        if {$next_x ne "*"} {
          set x $next_x
        }
        if {$next_y ne "*"} {
          set y $next_y
        }
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$at + 2}] [expr {$at + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr at 7
      } elseif {$token eq "+"} {
        break
      } else {
        lassign [route_via $token] kind via
        if {$kind eq "block"} {
          $encoder addVia $via
        } else {
          $encoder addTechVia $via
        }
        incr at
      }
    }
    $encoder end
    incr done
  }
  if {$done != [llength $names]} {
    error "ECO: $done of [llength $names] changed nets found in $def_file"
  }
  return $done
}
