# Libraries and design loading

source [file join $::env(TECH_DIR) setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Read the technology, cells and macros
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Read the slow corner with the macro views last
read_liberty $lib_slow
foreach lib $macro_libs {
  read_liberty $lib
}

set_thread_count $::env(THREADS)

# Stop on constraints that match nothing
#
# A pattern that finds no object only warns in the timer, so a renamed
# register or port would drop its constraint quietly. Each query used while
# the constraints are read is wrapped to fail instead.
#
# The scan enable and test mode are left free, so that placement and repair
# see the shift paths and the register domain's clk branch too.
proc read_constraints {files} {
  set ::test_controls_free 1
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
