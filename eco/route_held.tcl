# Routing of an ECO's changed nets with every other wire held

source [file join $::env(FLOW_LIB) common.tcl]
source [file join $::env(FLOW_LIB) reports.tcl]
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)

# Read the patched block as a scratch copy
#
# The router reroutes neighbours when it repairs, whatever their wire type,
# so the held wires become special wiring here, which it only routes around.
# The routes of the changed nets go back into the patched block afterwards.
read_def $::env(PATCHED_DEF)
source [file join $tech_folder routing.tcl]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $::env(CHANGED_NETS)]
set changed [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set changed $name 1
}
close $handle

# Windows around the changed nets
#
# Wires outside every window cannot meet a changed net, so their nets are
# dropped from the scratch copy, and their pins stay as obstructions.
set margin [expr {int($::env(HOLD_MARGIN) * $dbu)}]
set windows {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: changed net $name is not in the patched block"
  }
  set x0 ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  if {$x0 ne ""} {
    lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}

proc in_windows {box windows} {
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      return 1
    }
  }
  return 0
}

# Hold the wires near the changed nets as special wiring
set held 0
set dropped 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || ![in_windows [$wire getBBox] $windows]} {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as $shapes special shapes, $dropped nets outside the windows dropped"

# Route the changed nets
set congestion_report [file join $::env(RESULTS_DIR) congestion.rpt]
global_route -congestion_report_file $congestion_report
set drc_report [file join $::env(RESULTS_DIR) held_drc.rpt]
route_bridging_antennas $drc_report
set violations [routing_violations $drc_report]
puts "ECO: detailed routing of the changed nets left $violations violations"

# Save the routes of the changed nets
#
# The held nets leave the scratch copy first, since some of their router
# patches are too small to be written as special wiring.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
write_def [file join $::env(RESULTS_DIR) routed_changes.def]
