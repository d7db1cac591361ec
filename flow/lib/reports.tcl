# Stage reports

# Read a pin's clock latency at one corner
#
# The latency of the rising edge is taken midway between its early and late
# arrival, as the port budgets take it. A pin that the clock does not reach
# returns an empty string.
proc clock_latency {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_block {inst} {
  [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Find the clock pin of the register or macro port behind an endpoint
#
# The kit's SRAMs clock port 0 from clk0 and port 1 from clk1.
proc endpoint_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set inst [get_full_name [$pin instance]]
  set name [get_property $pin lib_pin_name]
  if {[is_block [$pin instance]]} {
    set port [expr {[string match *1 $name] || [regexp {1\[} $name] ? 1 : 0}]
    return [get_pins -quiet $inst/clk$port]
  }
  return [get_pins -quiet $inst/CLK]
}

# Report the figures of the built trees
#
# Each clock's latency at its registers, their spread, the SRAM clock pins
# against the registers and macros that take their read data, and the port
# registers against their clock's mean arrival, which is what the port
# budgets count from. The SRAMs are taken on the first of the report's
# clocks.
#
# The figures are those of the functional mode, so the test controls are
# held at 0 while they are taken. Left free, a test control's delay can reach
# clock pins through a clock mux and read as a late arrival there.
proc report_clock_figures {file} {
  set controls [get_ports $::test_controls]
  set_case_analysis 0 $controls
  set lines {}
  set corners [lmap scene [sta::scenes] {$scene name}]
  set sram_clock [lindex $::report_clocks 0]
  foreach clock $::report_clocks {
    foreach corner $corners {
      set latencies {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[is_block [$pin instance]]} {
          continue
        }
        set latency [clock_latency $pin $corner $clock]
        if {$latency ne ""} {
          lappend latencies $latency
        }
      }
      set ::clock_mean($clock,$corner) [mean $latencies]
      lappend lines [format "clock %-7s %-4s registers %5d  latency %.3f to %.3f ns, mean %.3f, spread %.3f" \
        $clock $corner [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
        $::clock_mean($clock,$corner) [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
    }
  }

  # Compare each SRAM with the capture of its read data
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    foreach port {0 1} {
      set captures {}
      foreach endpoint [get_fanout -from [get_pins $name/dout$port*] -endpoints_only] {
        set clock_pin [endpoint_clock_pin $endpoint]
        if {$clock_pin ne ""} {
          lappend captures [get_full_name $clock_pin]
        }
      }
      set captures [lsort -unique $captures]
      if {$captures eq ""} {
        continue
      }
      foreach corner $corners {
        set own [clock_latency [get_pins $name/clk$port] $corner $sram_clock]
        set others [lmap pin $captures {clock_latency [get_pins $pin] $corner $sram_clock}]
        set others [lsearch -all -inline -not -exact $others ""]
        lappend lines [format "sram %-28s clk%d %-4s latency %.3f ns, its %3d captures %.3f to %.3f (mean %.3f), offset %+.3f" \
          $name $port $corner $own [llength $others] [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] \
          [mean $others] [expr {$own - [mean $others]}]]
      }
    }
  }

  # Hold the port registers against the mean arrival
  set inputs [get_ports -quiet $::report_inputs]
  set outputs [all_outputs]
  set worst {}
  foreach corner $corners {
    set worst_offset 0.0
    set worst_pin ""
    foreach {ports direction} [list $inputs in $outputs out] {
      foreach port $ports {
        if {$direction eq "in"} {
          set registers [get_fanout -from $port -endpoints_only]
        } else {
          set registers [get_fanin -to $port -startpoints_only]
        }
        foreach register $registers {
          set clock_pin [endpoint_clock_pin $register]
          if {$clock_pin eq "" || [is_block [$clock_pin instance]]} {
            continue
          }
          set clock [port_clock [get_full_name $port]]
          set latency [clock_latency $clock_pin $corner $clock]
          if {$latency eq ""} {
            continue
          }
          set offset [expr {$latency - $::clock_mean($clock,$corner)}]
          if {abs($offset) > abs($worst_offset)} {
            set worst_offset $offset
            set worst_pin [get_full_name $clock_pin]
          }
        }
      }
    }
    lappend lines [format "port registers %-4s worst offset from the mean %+.3f ns at %s" $corner $worst_offset $worst_pin]
  }

  unset_case_analysis $controls

  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# Find the clock of a port register by the port's name
proc port_clock {name} {
  foreach {pattern clock} $::port_clocks {
    if {[string match $pattern $name]} {
      return $clock
    }
  }
  error "no clock for port $name in port_clocks"
}

# Count the slew, capacitance and fanout violations
proc limit_violations {} {
  with_output_to_variable limits {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  set counts {slew 0 capacitance 0 fanout 0}
  set kind ""
  foreach line [split $limits \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [regexp {\(VIOLATED\)} $line]} {
      dict incr counts $kind
    }
  }
  return $counts
}

# Report a stage's timing, limits and area
#
# The worst slack and total negative slack of setup come from the slow
# corner, hold from every loaded corner. The figures, and those that the
# stage adds, also go to a summary file that the run table takes its rows
# from.
proc report_stage {stage {figures {}}} {
  set folder $::env(RESULTS_DIR)
  set summary {}
  set corners [lmap scene [sta::scenes] {$scene name}]
  lappend summary [list stage $stage]
  lappend summary [list setup_wns [format %.3f [worst_slack -max]]]
  lappend summary [list setup_tns [format %.3f [total_negative_slack -max]]]
  lappend summary [list hold_wns [format %.3f [worst_slack -min]]]
  lappend summary [list hold_tns [format %.3f [total_negative_slack -min]]]

  dict for {kind count} [limit_violations] {
    lappend summary [list ${kind}_violations $count]
  }

  # Measure the cells, taps and fill left out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
  }
  lappend summary [list cells $cells]
  lappend summary [list cell_area_um2 [format %.0f $area]]
  foreach {name value} $figures {
    lappend summary [list $name $value]
  }

  set handle [open [file join $folder ${stage}_summary.txt] w]
  foreach pair $summary {
    puts $handle [join $pair " "]
  }
  close $handle
  foreach pair $summary {
    puts [format "%s: %-18s %s" $stage {*}$pair]
  }

  # Keep the worst paths of each kind
  set report [file join $folder ${stage}_timing.rpt]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 > $report
  foreach corner $corners {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 >> $report
  }
  report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 3 > [file join $folder ${stage}_limits.rpt]
  report_design_area
}

# Count global routing overflow
#
# The congestion report lists every gcell edge whose use exceeds its
# adjusted capacity, with the excess in tracks. No report means none.
proc routing_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set overflow 0
  foreach {whole tracks} [regexp -all -inline {congestion:(\d+)} $text] {
    incr overflow $tracks
  }
  return $overflow
}

# Count the violations in a detailed routing report
proc routing_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [llength [regexp -all -inline {violation type:} $text]]
}
