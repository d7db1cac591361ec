# Libraries and design loading

set ::flow_lib [file dirname [file normalize [info script]]]
source [file join $::env(TECH_DIR) setup.tcl]
source $::env(FLOW_SETTINGS)
source $::env(CLOCK_HOOK)

# Read the technology, cells and macros
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Read the corners, each with the macro views last
#
# Placement times the slow corner alone. Later stages load the fast one too
# (CORNERS) for hold, and a session that writes timing views loads exactly
# one, because several would mix their clock delays. The SRAMs have a typical
# view only, which serves every corner with the constraints' wider derate.
set corners slow
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [set lib_$corner]
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

set_thread_count $::env(THREADS)

# Stop on constraints that match nothing
#
# A pattern that finds no object only warns in the timer, so a renamed
# register or port would drop its constraint quietly. Each query used while
# the constraints are read is wrapped to fail instead.
#
# The test controls are left free (test_controls_free), so that placement and
# repair see the shift paths too, and the block's clock hook then times what
# the modes would (free_mode_constraints). Views of the finished block take
# the modes as they are (free 0).
proc read_constraints {files {free 1}} {
  set ::test_controls_free $free
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [format {
      set found [strict_%1$s {*}$args]
      if {$found eq "" && "-quiet" ni $args} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $query]
  }
  set status [catch {
    foreach file $files {
      puts "Reading constraints $file"
      read_sdc $file
    }
  } message]
  foreach query $queries {
    rename $query ""
    rename strict_$query $query
  }
  if {$status} {
    error "constraints: $message"
  }
  if {$free} {
    free_mode_constraints
  }
}

# Extract the routed wires with one set of rules into a SPEF file
#
# Every extraction of the flow, its stages', its views' and its checks',
# goes through here. The block as it stands is written as a DEF and
# extracted in a session of its own (extract.tcl, run as EXTRACT_RUN), which
# gives each cut layer the kit's via resistance first, as sign-off does.
# The caller reads the SPEF.
proc extract_wires {rules spef} {
  set def [file rootname $spef].extract.def
  set log [file rootname $spef].extract.log
  file delete $spef
  write_def $def
  set status [catch {
    exec env EXTRACT_DEF=$def EXTRACT_RULES=$rules EXTRACT_SPEF=$spef \
      {*}$::env(EXTRACT_RUN) [file join $::flow_lib extract.tcl] > $log 2>@1
  } message]
  file delete $def
  if {$status || ![file exists $spef] || [file size $spef] == 0} {
    error "extraction with [file tail $rules] failed, see $log: $message"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^Extracting .*$} $text line]} {
    error "extraction with [file tail $rules] gave no via resistance, see $log"
  }
  puts $line
}

# Extract the routed wires at each loaded corner
#
# Each corner takes the kit's rules for its RC, and the timer reads the
# result back from one SPEF file a corner.
proc extract_corners {folder} {
  foreach corner $::corners {
    set spef [file join $folder $corner.spef]
    extract_wires [dict get $::rcx_rules $corner] $spef
    read_spef -corner $corner $spef
  }
}

# Check supply connections
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} {
          puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not on a supply net"
  }
  puts "Supply pins: all connected"
}

# Check that every endpoint is constrained
proc check_endpoints {} {
  set report [file join $::env(RESULTS_DIR) check_setup.rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts [join [lrange [split $text \n] 0 39] \n]
    error "timing setup is incomplete, see $report"
  }
  puts "Timing setup: every endpoint constrained"
}

# Buffer input ports that meet logic directly
#
# Repair after buffer_ports can move a register pin back onto a port net, as
# it did with a reset synchronizer, and sign-off wants a buffer at every port.
# Such a net gets one more buffer at the port, which takes every load.
proc buffer_bare_ports {stage} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match {*buf*} $master] && ![string match {*dly*} $master]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    puts "Port [$bterm getName] meets logic directly, buffered at ($x, $y)"
    insert_buffer -net [$net getName] -buffer_cell $::port_buffer -location [list $x $y] \
      -buffer_name port_${stage}_$count -net_name port_${stage}_net_$count
    incr count
  }
  puts "Bare input ports buffered: $count"
  return $count
}
