# Rate-set ECO on the routed block

source [file join $::env(FLOW_LIB) common.tcl]
source [file join $::env(FLOW_LIB) reports.tcl]

read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source [file join $tech_folder rc.tcl]
source [file join $tech_folder routing.tcl]
set_dont_use $dont_use
source $::env(PNR_HOOKS)
estimate_from_rules $estimate_rules
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
extract_corners $::env(RESULTS_DIR)
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
puts [format "ECO: start setup %.3f ns, hold %.3f ns" $start_setup $start_hold]

# Note every cell and net of the start block
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set tap_buffer sky130_fd_sc_hd__buf_4

# Lock the start block's cells until the patch is placed
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Read the patch that the netlist search wrote
source $::env(ECO_POINTS)
puts "ECO: [llength $eco_cells] cells to add, [llength $eco_rewires] pins to move"

global_route -start_incremental

# Add the cells of the patch
#
# Nets that the patch names and the block lacks are created. A new net
# keeps its name from the patch, so the cells and nets can be traced in the
# layout.
set changed_nets [dict create]
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set changed_nets $net_name $net
  }
}

# Move the patched pins to their new nets
foreach entry $eco_rewires {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name in the start block"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO: no net $net_name for $inst_name/$pin"
  }
  $iterm disconnect
  $iterm connect $net
  dict set changed_nets [$old getName] $old
  dict set changed_nets $net_name $net
}
global_connect

# Stop on a net that lost its last load or has no driver
foreach net [dict values $changed_nets] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 || $loads == 0} {
    error "ECO: net [$net getName] has $drivers drivers and $loads loads"
  }
}

# Place each new cell at the middle of the cells it connects
#
# A cell whose neighbours are all new waits for them, so the chain of a
# patch is placed from the start block's cells inward.
set pending $added
while {[llength $pending] > 0} {
  set waiting {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $pending]} {
    error "ECO: [llength $waiting] new cells connect no placed cell"
  }
  set pending $waiting
}

# Legalize the new cells alone
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Tap far loads off the start block's nets
#
# A new load far from its driver would slow a start cell's net that only
# the start cell can drive harder, and that cell stays as it is. Such loads
# get a buffer of their own beside the driver, whose net the repair below
# can then buffer further.
set tap_distance [expr {40 * $units}]
set taps 0
foreach net [dict values $changed_nets] {
  if {![dict exists $start_nets [$net getName]]} {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $before [$inst getName]] || [$iterm isOutputSignal]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $tap_distance} {
      lappend far [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $tap_buffer -load_pins $far \
    -location [list [expr {double($driver_x) / $units}] [expr {double($driver_y) / $units}]] \
    -buffer_name rate_eco_tap -net_name rate_eco_tap]
  incr taps
}
puts "ECO: $taps far loads tapped beside their drivers"
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}

# Repair the limits of the patch alone
#
# Every cell of the start block and every net that the patch leaves alone is
# held, so the repair can only size the new cells and buffer the changed
# nets, such as the rate term that runs to all 14 points of a meter.
set held_insts [dict keys $before]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $changed_nets [$net getName]]} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_insts]
set_dont_touch [get_nets $held_nets]
estimate_parasitics -placement
puts "ECO: limits before repair [limit_violations]"
repair_design
detailed_placement
estimate_parasitics -placement
puts "ECO: limits after repair [limit_violations]"

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count what changed against the start block
set moved 0
set resized 0
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed_nets [$net getName] $net
      }
    }
    continue
  }
  lassign [dict get $before $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    incr moved
    puts "ECO: [$inst getName] ([$inst getPlacementStatus]) moved from $location to [$inst getLocation]"
  }
}
puts "ECO: $new_cells cells added, $resized resized, $moved moved"
if {$moved > 0} {
  error "ECO: $moved cells of the start block moved"
}

# Take the wires off every changed net and route them again
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed_nets] nets to route again"
set rerouted [open [file join $::env(RESULTS_DIR) rerouted_nets.txt] w]
puts $rerouted [join [lsort [dict keys $changed_nets]] \n]
close $rerouted
#
# The nets that the patch leaves alone stay held, so that neither the
# antenna repair nor the router moves their wires.
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin -spare_given
global_connect
set drc_report [file join $::env(RESULTS_DIR) drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set violations [routing_violations $drc_report]
puts "ECO: detailed routing left $violations violations"
unset_dont_touch [get_cells $held_insts]
unset_dont_touch [get_nets $held_nets]
check_placement -verbose
check_supply_pins

# Save the stage
set database [file join $::env(RESULTS_DIR) $::env(TOP).odb]
set def [file join $::env(RESULTS_DIR) $::env(TOP).def]
write_db $database
write_def $def

# Report timing on extracted wires
extract_corners $::env(RESULTS_DIR)
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set limits [limit_violations]
puts [format "ECO: setup %.3f ns, hold %.3f ns after the patch" $setup_slack $hold_slack]
puts "ECO: limit violations $limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage eco [list added $new_cells rerouted [dict size $changed_nets] drc $violations]
