# Simulation runs of the checks

# Run a bench and return its verdict
#
# The kit's cell models are given as libraries, so that only the cells in use
# are read and the bench is the one top left. Registers switch one time unit
# after their clock edge, which lets the gated clocks settle first in a
# netlist without delays. The run stops after SIM_TIME_LIMIT seconds.
# Lines of the bench that start with the check's name are shown as they
# come, and the whole output goes to the run's log.
proc simulate {check run sources args} {
  set list [file join $::env(RESULTS_DIR) $run.f]
  set log [file join $::env(RESULTS_DIR) $run.log]
  set handle [open $list w]
  puts $handle "+define+FUNCTIONAL"
  puts $handle "+define+UNIT_DELAY=#1"
  foreach model $::env(CELL_MODELS) {
    puts $handle "-v $model"
  }
  foreach source $sources {
    if {![file isfile $source]} {
      error "$source is missing"
    }
    puts $handle $source
  }
  close $handle

  set limit 600
  if {[info exists ::env(SIM_TIME_LIMIT)]} {
    set limit $::env(SIM_TIME_LIMIT)
  }
  puts "$check: simulating $run, log in $log"
  set start [clock seconds]
  set output [open $log w]
  set pipe [open |[list timeout $limit {*}$::env(SIM_RUN) -f $list {*}$args 2>@1] r]
  set verdict ""
  while {[gets $pipe line] >= 0} {
    puts $output $line
    if {[string match "$check:*" $line]} {
      puts $line
      flush stdout
    }
    if {[regexp "^(PASS|FAIL) $check:" $line]} {
      set verdict $line
    }
  }
  close $output

  # Judge the exit status
  set status 0
  if {[catch {close $pipe} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      error "$run: the simulator did not run: $message"
    }
    set status [lindex $code 2]
  }
  if {$status == 124} {
    error "$run: stopped after $limit s"
  }
  if {$verdict eq ""} {
    error "$run: the bench gave no verdict (exit status $status), see $log"
  }
  if {$status != 0 && [string match PASS* $verdict]} {
    error "$run: exit status $status after a pass, see $log"
  }
  puts "$check: $run done in [expr {[clock seconds] - $start}] s"
  return $verdict
}
