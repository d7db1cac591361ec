# Points and spares of the share-limit ECO

# Index the cells by their RTL names
#
# Registers keep their RTL names with escaped brackets and a suffix of the
# register kind, which the key leaves out.
proc index_instances {} {
  set ::eco_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set key [string map [list \\ ""] [$inst getName]]
    regsub {\$.*$} $key {} key
    dict set ::eco_cells $key $inst
  }
}

proc register_cell {key} {
  if {![dict exists $::eco_cells $key]} {
    error "ECO: no register $key in the start block"
  }
  return [dict get $::eco_cells $key]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell buffers and inverters
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clk)?buf_[0-9]+$} $master]} {
    return buf
  }
  if {[regexp {__(clk)?inv_[0-9]+$} $master]} {
    return inv
  }
  return ""
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# List the copies of a net
#
# Repair spreads a signal over chains and trees of buffers and inverters.
# Each copy is returned with its polarity against the given net: 1 for the
# same value, 0 for the inverse.
proc net_copies {net} {
  set root $net
  set polarity 1
  while {1} {
    set driver [net_driver $root]
    if {$driver eq "" || [repeater_kind [$driver getInst]] eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[repeater_kind $inst] eq "inv"} {
      set polarity [expr {1 - $polarity}]
    }
    set root [pin_net $inst A]
  }
  set copies {}
  set queue [list [list $root $polarity]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current current_polarity
    set queue [lrange $queue 1 end]
    lappend copies [list $current $current_polarity]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {$kind eq "" || [$iterm isOutputSignal]} {
        continue
      }
      set out [repeater_output $inst]
      if {$out eq "NULL"} {
        continue
      }
      set next_polarity [expr {$kind eq "inv" ? 1 - $current_polarity : $current_polarity}]
      lappend queue [list $out $next_polarity]
    }
  }
  return $copies
}

# Choose the copy of a polarity whose driver reaches a cell best
proc nearest_copy {copies polarity inst} {
  set place [inst_center $inst]
  set best ""
  set best_price 0
  foreach copy $copies {
    lassign $copy net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set price [expr {double([distance $place [inst_center [$driver getInst]]]) / [drive_reach [$driver getInst]]}]
    if {$best eq "" || $price < $best_price} {
      set best $net
      set best_price $price
    }
  }
  if {$best eq ""} {
    error "ECO: no copy of polarity $polarity for [$inst getName]"
  }
  return $best
}

# Evaluate a Liberty function for given pin values
proc cell_function_value {function values} {
  set expression $function
  foreach {pin value} $values {
    regsub -all "\\m$pin\\M" $expression $value expression
  }
  return [expr [string map {! "!" & "&" | "|" ^ "^"} $expression]]
}

proc output_function {inst} {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set lib_pin [lindex [get_lib_pins */$master/[[$iterm getMTerm] getName]] 0]
      return [get_property $lib_pin function]
    }
  }
  error "ECO: [$inst getName] has no output"
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Find the nets of one ringlet's limit stage
#
# Every register input of the rise count has a pin that clears the bit when
# it is 1, and most of them share one net, which is 1 whenever the meter's
# reach limit is at or below the share's. The cells' functions prove both.
# A bit whose clear comes through a shared gate keeps that gate, and the
# fix gates one of its own clearing pins instead.
proc find_limit_points {ring} {
  set points [dict create]
  set xs 0
  set ys 0
  for {set bit 0} {$bit < 8} {incr bit} {
    lassign [inst_center [register_cell "u_intake.share_reach\[[expr {8 * $ring + $bit}]\]"]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  dict set points center [list [expr {$xs / 8}] [expr {$ys / 8}]]

  # Clearing pins of each count bit
  set count_nets {}
  set clearing {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set count [register_cell "u_intake.g_ringlet\[$ring\].rise_count\[$bit\]"]
    lappend count_nets [[pin_net $count Q] getName]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    set count [register_cell "u_intake.g_ringlet\[$ring\].rise_count\[$bit\]"]
    set driver [net_driver [pin_net $count D]]
    if {$driver eq ""} {
      error "ECO: rise count bit $bit of ringlet $ring has no driver"
    }
    set inst [$driver getInst]
    set function [output_function $inst]
    set pins [signal_inputs $inst]
    set found {}
    foreach pin $pins {
      if {[[pin_net $inst $pin] getName] in $count_nets} {
        continue
      }
      set others [lmap other $pins {if {$other ne $pin} {set other} else continue}]
      set forces 1
      for {set value 0} {$value < (1 << [llength $others])} {incr value} {
        set values [list $pin 1]
        set index 0
        foreach other $others {
          lappend values $other [expr {($value >> $index) & 1}]
          incr index
        }
        if {[cell_function_value $function $values] != 0} {
          set forces 0
          break
        }
      }
      if {$forces} {
        lappend found [$inst findITerm $pin]
      }
    }
    if {[llength $found] == 0} {
      error "ECO: rise count bit $bit of ringlet $ring has no clearing pin ($function)"
    }
    dict set clearing $bit $found
  }

  # Shared clear net, the one that clears the most bits
  set cover [dict create]
  dict for {bit iterms} $clearing {
    foreach iterm $iterms {
      dict lappend cover [[$iterm getNet] getName] $iterm
    }
  }
  set shut_name ""
  dict for {name iterms} $cover {
    if {$shut_name eq "" || [llength $iterms] > [llength [dict get $cover $shut_name]]} {
      set shut_name $name
    }
  }
  set block [ord::get_db_block]
  set shut [$block findNet $shut_name]
  puts "ECO: ringlet $ring rise count cleared by $shut_name at [llength [dict get $cover $shut_name]] of 8 bits"
  dict set points shut $shut
  dict set points open_copies [lmap copy [net_copies $shut] {
    if {[lindex $copy 1] == 0} {list [lindex $copy 0] 1} else continue
  }]
  dict set points count_cells [lmap iterms [dict values $clearing] {[lindex $iterms 0] getInst}]
  dict set points reset [pin_net [register_cell "u_intake.g_ringlet\[$ring\].rise_count\[0\]"] RESET_B]

  # Load and rise terms of the share reach limit
  #
  # Each share bit has a cell that ORs two products: the bit held, with the
  # inverse of the load enable, and the lowest reach value, with the rise
  # select. The pins are paired by the cell's function, A1 with A2 and B1
  # with B2.
  set hold_nets {}
  set rise_nets {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set share_q [[pin_net [register_cell "u_intake.share_reach\[[expr {8 * $ring + $bit}]\]"] Q] getName]
    set low_q [[pin_net [register_cell "u_intake.g_ringlet\[$ring\].rise_low\[$bit\]"] Q] getName]
    set choice ""
    foreach iterm [[$block findNet $share_q] getITerms] {
      set inst [$iterm getInst]
      set inputs [lmap pin [signal_inputs $inst] {[pin_net $inst $pin] getName}]
      if {$low_q in $inputs && [string match *a22oi* [[$inst getMaster] getName]]} {
        set choice $inst
      }
    }
    if {$choice eq ""} {
      error "ECO: no load and rise cell for share bit $bit of ringlet $ring"
    }
    foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
      set net [[pin_net $choice $first] getName]
      if {$net eq $share_q} {
        lappend hold_nets [[pin_net $choice $second] getName]
      } elseif {$net eq $low_q} {
        lappend rise_nets [[pin_net $choice $second] getName]
      }
    }
  }
  set hold_nets [lsort -unique $hold_nets]
  set rise_nets [lsort -unique $rise_nets]
  if {[llength $hold_nets] != 1 || [llength $rise_nets] != 1} {
    error "ECO: ringlet $ring share bits use hold nets {$hold_nets} and rise nets {$rise_nets}"
  }
  set hold [$block findNet [lindex $hold_nets 0]]
  set hold_driver [net_driver $hold]
  if {$hold_driver eq "" || [repeater_kind [$hold_driver getInst]] ne "inv"} {
    error "ECO: the hold net [$hold getName] of ringlet $ring has no inverter"
  }
  set load [pin_net [$hold_driver getInst] A]

  # Select of the reach limit
  #
  # Each share bit's register input is driven by a cell whose inputs are the
  # product cell above, a copy of the reach bit, and one net common to all
  # eight, which is 0 exactly when the bit loads the reach limit.
  set common {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set share [register_cell "u_intake.share_reach\[[expr {8 * $ring + $bit}]\]"]
    set driver [net_driver [pin_net $share D]]
    if {$driver eq ""} {
      error "ECO: share bit $bit of ringlet $ring has no driver"
    }
    set inst [$driver getInst]
    set nets [lmap pin [signal_inputs $inst] {[pin_net $inst $pin] getName}]
    set common [expr {$bit == 0 ? $nets : [lmap name $common {if {$name in $nets} {set name} else continue}]}]
  }
  if {[llength $common] != 1} {
    error "ECO: ringlet $ring share bits share [llength $common] select nets: $common"
  }
  set select [$block findNet [lindex $common 0]]
  puts "ECO: ringlet $ring share loads on [$load getName] (held by [$hold getName]),\
    selects the reach limit on [$select getName] and rises on [lindex $rise_nets 0]"
  dict set points load $load
  dict set points hold $hold
  dict set points select $select
  dict set points rise [$block findNet [lindex $rise_nets 0]]
  return $points
}

# Tie-high net of a spare's cluster
proc cluster_high_net {inst} {
  if {![regexp {^spare_([a-z0-9]+_c[0-9]+)_} [$inst getName] -> cluster]} {
    error "ECO: [$inst getName] is no spare"
  }
  set tie [[ord::get_db_block] findInst spare_${cluster}_tie_0]
  if {$tie eq "NULL"} {
    error "ECO: cluster $cluster has no tie cell"
  }
  return [pin_net $tie HI]
}

# List the spare cells
#
# Each entry holds the cluster, the cell kind and the instance. Tie cells
# stay out, since they hold the tie nets of the cluster's unused inputs.
proc spare_inventory {} {
  set spares [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_([a-z0-9]+_c[0-9]+)_} [$inst getName] -> cluster]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq $::tie_cell} {
      continue
    }
    dict set spares [$inst getName] [list $cluster $master $inst]
  }
  return $spares
}

proc spare_clusters {spares} {
  set clusters {}
  dict for {name entry} $spares {
    lappend clusters [lindex $entry 0]
  }
  return [lsort -unique $clusters]
}

# Move a pin to another net
#
# Spares, their tie nets and the spare registers are dont_touch, which the
# database also holds against a change of connection. The hold is lifted on
# the cells and nets that the fix changes, and tie nets get it back at the
# end.
set eco_new_loads [dict create]
set eco_taken [dict create]

proc move_iterm {changed_var iterm net} {
  upvar $changed_var changed
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] $net
  dict lappend ::eco_new_loads [$net getName] $iterm
}

proc move_pin {changed_var inst pin net} {
  upvar $changed_var changed
  move_iterm changed [$inst findITerm $pin] $net
}

# Give a spare's output a net of its own
proc output_net {changed_var inst pin name} {
  upvar $changed_var changed
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  move_pin changed $inst $pin $net
  return $net
}

# Check every changed net
#
# A net of the fix needs one driver and a load. A start net may lose its
# loads only where it is a tie net of a cluster.
proc check_changed_nets {changed} {
  set failures 0
  dict for {name net} $changed {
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
    if {$drivers != 1 || ($loads == 0 && ![string match spare_*_tie_* $name])} {
      puts "ECO: net $name has $drivers drivers and $loads loads"
      incr failures
    }
  }
  if {$failures > 0} {
    error "ECO: $failures changed nets are not driven or not read"
  }
}

# Write what each cluster still holds
proc write_spares_left {file spares} {
  set counts [dict create]
  dict for {name entry} $spares {
    lassign $entry cluster master
    dict incr counts "$cluster,[string map {sky130_fd_sc_hd__ ""} $master]"
  }
  set handle [open $file w]
  puts $handle "cluster,kind,free"
  foreach key [lsort -dictionary [dict keys $counts]] {
    puts $handle "$key,[dict get $counts $key]"
  }
  close $handle
}

# Ways to build each function from spares
#
# Each way names a cell kind and, for every input in order, the pins that
# take it, or - for an input that the way does not use. Pins left out keep
# their tie: the B1 of an a21oi and the A2 of an o21ai stay low, which turns
# either into a NAND of the other two, and the pins listed last are tied
# high, which turns either into a NOR. An xnor's third input is the first
# one inverted, so that a multiplexer selected by the second input gives it.
# The extra cost keeps the kinds that other functions need for later.
set eco_ways [dict create \
  xnor {{xnor2_2 {A B -} 0} {mux2_2 {A1 S A0} 10}} \
  mux {{mux2_2 {S A1 A0} 0}} \
  nand {{nand2_2 {A B} 0} {o21ai_2 {A1 B1} 10} {a21oi_2 {A1 A2} 20}} \
  nor {{a21oi_2 {A1 B1} 10 {A2}} {o21ai_2 {A1 A2} 80 {B1}}} \
  inv {{inv_2 {A} 0} {nand2_2 {{A B}} 20}} \
  aoi21 {{a21oi_2 {A1 A2 B1} 0}} \
  buffer {{buf_4 {A} 0}}]

proc output_pin {master} {
  return [expr {$master eq "mux2_2" || $master eq "buf_4" ? "X" : "Y"}]
}

# Tell how far a driver reaches
#
# At the slow corner a register of drive 1 held the 0.75 ns slew limit
# with one new load about 110 um away and missed it at 185 um, so the reach
# is taken as 150 um a unit of drive.
# Spares of drive 2 are taken at the figures of "Spare cells" in the
# specification: 180 um for inverting kinds and 400 um for the multiplexer
# and the buffer.
proc drive_reach {inst} {
  set master [[$inst getMaster] getName]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string match spare_* [$inst getName]]} {
    if {[regexp {mux2_2|buf_4} $master]} {
      return [expr {400 * $dbu}]
    }
    return [expr {180 * $dbu}]
  }
  set drive 1
  regexp {_([0-9]+)$} $master -> drive
  return [expr {min(600, 150 * $drive) * $dbu}]
}

# Price a signal of the fix at a point
#
# An existing signal takes its best copy: the one whose driver reaches the
# point with the most to spare, else the nearest. The price is the distance
# over the driver's reach, so a weak driver counts for more, and over 1 the
# point lies out of reach. A gate of the fix placed before is priced by its
# distance over a spare's reach; one not yet placed, and a tie, cost nothing.
proc signal_price {signal point placed sources} {
  lassign $signal kind name
  if {$kind eq "tie"} {
    return 0.0
  }
  if {$kind eq "gate"} {
    if {![dict exists $placed $name]} {
      return 0.0
    }
    set inst [lindex [dict get $placed $name] 0]
    return [expr {double([distance $point [inst_center $inst]]) / [drive_reach $inst]}]
  }
  set best -1
  foreach copy [dict get $sources $name] {
    lassign $copy net polarity
    if {$polarity != 1} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set price [expr {double([distance $point [inst_center $inst]]) / [drive_reach $inst]}]
    if {$best < 0 || $price < $best} {
      set best $price
    }
  }
  if {$best < 0} {
    error "ECO: no driven copy of $name"
  }
  return $best
}

# Ways of a gate at one spare
#
# An xnor may also be a NAND and an o21ai of one cluster, which invert
# (A or B) and not (A and B). Each choice lists its cells with their kinds
# and pins.
proc gate_choices {function spare entry spares} {
  set choices {}
  foreach way [dict get $::eco_ways $function] {
    lassign $way kind pins extra highs
    if {[lindex $entry 1] eq "sky130_fd_sc_hd__$kind"} {
      lappend choices [list $extra [list [list $spare $kind $pins $highs]]]
    }
  }
  if {$function eq "xnor"} {
    foreach way [dict get $::eco_ways nand] {
      lassign $way kind pins extra
      if {[lindex $entry 1] ne "sky130_fd_sc_hd__$kind"} {
        continue
      }
      dict for {other other_entry} $spares {
        if {$other ne $spare && [lindex $other_entry 0] eq [lindex $entry 0] && \
            [lindex $other_entry 1] eq "sky130_fd_sc_hd__o21ai_2"} {
          lappend choices [list [expr {$extra + 30}] [list [list $spare $kind [concat $pins -]] [list $other o21ai_2 {A1 A2 B1}]]]
          break
        }
      }
    }
  }
  return $choices
}

# Place the gates of the fix on spares
#
# The gate with the fewest spares in reach of its inputs goes first, each on
# its cheapest spare, until all are placed. Reach and price count the
# existing inputs and the gates placed before.
proc place_gates {spares_var gates sources} {
  upvar $spares_var spares
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed [dict create]
  set left $gates
  while {[llength $left] > 0} {
    set pick ""
    foreach gate $left {
      lassign $gate name function inputs
      set fits 0
      set best ""
      dict for {spare entry} $spares {
        set point [inst_center [lindex $entry 2]]
        foreach choice [gate_choices $function $spare $entry $spares] {
          lassign $choice extra cells
          set used [lindex [lindex $cells 0] 2]
          set price 0.0
          set reach 1
          foreach signal $inputs pins $used {
            if {[llength $cells] == 1 && $pins eq "-"} {
              continue
            }
            set part [signal_price $signal $point $placed $sources]
            set price [expr {$price + $part}]
            if {$part > 1.0} {
              set reach 0
            }
          }
          set cost [expr {$price + $extra / 100.0 + ($reach ? 0 : 10)}]
          incr fits $reach
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $cells]
          }
        }
      }
      if {$best eq ""} {
        error "ECO: no spare for gate $name ($function)"
      }
      if {$pick eq "" || $fits < [lindex $pick 0]} {
        set pick [list $fits $gate $best]
      }
    }
    lassign $pick fits gate best
    set name [lindex $gate 0]
    set cells {}
    foreach choice [lindex $best 1] {
      lassign $choice spare kind pins highs
      lappend cells [list [lindex [dict get $spares $spare] 2] $kind $pins $highs]
      dict unset spares $spare
    }
    dict set placed $name [list [lindex [lindex $cells end] 0] $cells]
    if {[lindex $best 0] >= 10} {
      puts "ECO: gate $name placed out of reach of an input"
    }
    set left [lmap other $left {if {[lindex $other 0] ne $name} {set other} else continue}]
  }
  return $placed
}

set eco_reach_limit 450.0

# Connect the placed gates
#
# Existing signals take the copy nearest to each cell. A paired xnor feeds
# its NAND's output to the o21ai's B1.
proc connect_gates {changed_var placed gates sources prefix} {
  upvar $changed_var changed
  set outputs [dict create]
  foreach gate $gates {
    lassign $gate name function inputs
    set cells [lindex [dict get $placed $name] 1]
    if {[llength $cells] == 2} {
      lassign [lindex $cells 0] nand nand_kind nand_pins
      lassign [lindex $cells 1] nor_gate
      foreach signal [lrange $inputs 0 1] pin_group [lrange $nand_pins 0 1] extra {A1 A2} {
        set net [signal_net $signal $nand $outputs $sources]
        foreach pin $pin_group {
          move_pin changed $nand $pin $net
        }
        move_pin changed $nor_gate $extra $net
      }
      move_pin changed $nor_gate B1 [output_net changed $nand [output_pin $nand_kind] ${prefix}_${name}_nand]
      dict set outputs $name [output_net changed $nor_gate Y ${prefix}_$name]
      continue
    }
    lassign [lindex $cells 0] cell kind pins highs
    foreach pin $highs {
      move_pin changed $cell $pin [cluster_high_net $cell]
    }
    foreach signal $inputs pin_group $pins {
      if {$pin_group eq "-"} {
        continue
      }
      if {[lindex $signal 0] eq "tie"} {
        if {[lindex $signal 1] eq "high"} {
          foreach pin $pin_group {
            move_pin changed $cell $pin [cluster_high_net $cell]
          }
        }
        continue
      }
      set net [signal_net $signal $cell $outputs $sources]
      foreach pin $pin_group {
        move_pin changed $cell $pin $net
      }
    }
    dict set outputs $name [output_net changed $cell [output_pin $kind] ${prefix}_$name]
  }
  return $outputs
}

proc signal_net {signal cell outputs sources} {
  lassign $signal kind name
  if {$kind eq "gate"} {
    return [dict get $outputs $name]
  }
  return [nearest_copy [dict get $sources $name] 1 $cell]
}

# Drive far loads through a spare buffer
#
# A net whose new loads lie beyond its driver's reach gets a buf_4 within
# half that reach of the driver, which takes the new loads.
proc tap_far_loads {spares_var changed_var new_loads prefix} {
  upvar $spares_var spares
  upvar $changed_var changed
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set taps 0
  dict for {name iterms} $new_loads {
    set iterms [lmap iterm $iterms {if {[$iterm isOutputSignal]} continue else {set iterm}}]
    set net [[ord::get_db_block] findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    set reach [drive_reach $driver_inst]
    set place [inst_center $driver_inst]
    set far 0
    foreach iterm $iterms {
      if {[distance $place [inst_center [$iterm getInst]]] > $reach} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    if {[free_distance $spares sky130_fd_sc_hd__buf_4 $place] > $reach * 1.2} {
      puts "ECO: no buffer near the driver of $name for its far loads"
      continue
    }
    set buffer [take_nearest spares sky130_fd_sc_hd__buf_4 $place]
    move_pin changed $buffer A $net
    set tap [output_net changed $buffer X ${prefix}_tap_$taps]
    foreach iterm $iterms {
      move_iterm changed $iterm $tap
    }
    dict set ::eco_taken [$buffer getName] "$prefix tap of $name"
    puts [format "ECO: %s gets a tap at %s for %d loads" $name [$buffer getName] [llength $iterms]]
    incr taps
  }
  return $taps
}

proc free_distance {spares master point} {
  set best 1e12
  dict for {name entry} $spares {
    if {[lindex $entry 1] eq $master} {
      set best [expr {min($best, [distance $point [inst_center [lindex $entry 2]]])}]
    }
  }
  return $best
}

proc take_nearest {spares_var master point} {
  upvar $spares_var spares
  set best ""
  dict for {name entry} $spares {
    if {[lindex $entry 1] ne $master} {
      continue
    }
    set gap [distance $point [inst_center [lindex $entry 2]]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $name $gap]
    }
  }
  if {$best eq ""} {
    error "ECO: no free $master"
  }
  set inst [lindex [dict get $spares [lindex $best 0]] 2]
  dict unset spares [lindex $best 0]
  return $inst
}

# Write the cells that the fix took
proc write_fix_map {file plan} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set handle [open $file w]
  puts $handle "ringlet,gate,instance,kind,x_um,y_um"
  dict for {ring placed} $plan {
    dict for {name entry} $placed {
      foreach cell [lindex $entry 1] {
        lassign $cell inst kind
        lassign [inst_center $inst] x y
        puts $handle [format "%d,%s,%s,%s,%.2f,%.2f" $ring $name [$inst getName] $kind [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
    }
  }
  close $handle
}

# Write every spare with what the fix made of it
proc write_spare_use {file plan} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set use $::eco_taken
  dict for {ring placed} $plan {
    dict for {name entry} $placed {
      foreach cell [lindex $entry 1] {
        dict set use [[lindex $cell 0] getName] "ringlet $ring $name"
      }
    }
  }
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z0-9]+)_(c[0-9]+)_} $name -> unit cluster]} {
      continue
    }
    lassign [inst_center $inst] x y
    set role [expr {[dict exists $use $name] ? [dict get $use $name] : "free"}]
    if {[[$inst getMaster] getName] eq $::tie_cell} {
      set role tie
    }
    lappend rows [list $cluster $unit [[$inst getMaster] getName] $name \
      [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]] $role]
  }
  set handle [open $file w]
  puts $handle "cluster,unit,kind,instance,x_um,y_um,use"
  foreach row [lsort -dictionary $rows] {
    puts $handle [join $row ,]
  }
  close $handle
}
