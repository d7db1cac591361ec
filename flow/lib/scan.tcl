# Scan insertion

# Find the scan twin of a register master
#
# A twin has the register's name with an s in front (sdfrtp for dfrtp,
# sedfxtp for edfxtp) and takes the same drive where the library has it,
# else the nearest drive above, else below.
proc scan_twin {db master} {
  if {![regexp {^(.*__)(e?df[a-z]+)_([0-9]+)$} [$master getName] -> prefix base drive]} {
    return ""
  }
  set drives {}
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${prefix}s${base}_(\[0-9\]+)\$" [$candidate getName] -> other]} {
        lappend drives [list $other $candidate]
      }
    }
  }
  if {$drives eq ""} {
    error "[$master getName] has no scan twin"
  }
  set above {}
  set below {}
  foreach pair [lsort -integer -index 0 $drives] {
    lassign $pair other candidate
    if {$other >= $drive && $above eq ""} {
      set above $candidate
    }
    if {$other < $drive} {
      set below $candidate
    }
  }
  if {$above ne ""} {
    return $above
  }
  return $below
}

# Tell registers from other cells
proc is_register {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

# Follow a net back through buffers, inverters and clock gates
#
# The walk stops at a port, a register, a tie cell or other logic such as a
# clock multiplexer, and returns that kind with the register or with the net
# where it stopped. For a clock pin, that net is the clock's root.
proc trace_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$net getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list open [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $inst]} {
      return [list register $inst]
    }
    if {[regexp {__conb_} $master]} {
      return [list constant [$net getName]]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list logic [$net getName]]
    }
  }
  return [list open ""]
}

proc clock_root {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [lindex [trace_source [$iterm getNet]] 1]
    }
  }
  return ""
}

# Mark registers that must not end a chain
#
# A synchronizer's first stage takes its data from another clock domain, or a
# constant for a reset synchronizer. Driving scan_out from it would put a
# metastable value on a port, which the crossing check rejects.
proc first_stage {inst} {
  set source [trace_source [[$inst findITerm D] getNet]]
  switch [lindex $source 0] {
    constant {
      return 1
    }
    register {
      return [expr {[clock_root [lindex $source 1]] ne [clock_root $inst]}]
    }
  }
  return 0
}

# Order the registers along a Hilbert curve
proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Take the tie off a scan output
#
# The netlist drives scan_out from a tie cell, sometimes through buffers.
# Cells left with no load go away.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set busy 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
        set busy 1
      }
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    if {$busy} {
      $iterm disconnect
    } else {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_driver $input
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Swap every register for its scan twin
#
# Name, place and nets are kept. The twin's shift enable goes to scan_en at
# once, its shift data stay open until the chains are stitched.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "the netlist has no scan_en net"
  }

  set twins [dict create]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $twins $master]} {
      dict set twins $master [scan_twin $db $master]
    }
    set twin [dict get $twins $master]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation $x $y
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  global_connect
  puts "Scan: $swapped registers swapped for their scan twins"
}

# Stitch chains by location
#
# The registers are ordered along a Hilbert curve over the die and the curve
# is cut into chains whose lengths differ by one register at most.
proc scan_stitch {chain_count} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set span [expr {max([$die dx], [$die dy])}]
  set registers {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {int(1023.0 * ([$box xCenter] - [$die xMin]) / $span)}]
    set y [expr {int(1023.0 * ([$box yCenter] - [$die yMin]) / $span)}]
    lappend registers [list [hilbert_index 1024 $x $y] $inst]
  }
  set registers [lsort -integer -index 0 $registers]
  set total [llength $registers]
  if {$total < $chain_count} {
    error "scan: $total registers for $chain_count chains"
  }

  # Cut the curve into balanced chains
  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set members {}
    foreach entry [lrange $registers $start [expr {$start + $size - 1}]] {
      lappend members [lindex $entry 1]
    }
    incr start $size

    # Move the nearest safe register to the end of the chain
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $members $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
      set safe [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $safe
    }
    lappend chains $members
  }

  # Stitch each chain from scan_in to scan_out
  set chain 0
  foreach members $chains {
    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [output_net $block $inst]
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie [$bterm getNet]
    $bterm disconnect
    if {$tie ne "NULL"} {
      remove_dead_driver $tie
    }
    $bterm connect $net
    puts [format "Scan chain %d: %d registers, from %s to %s" $chain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
  }
}

# Report the scan enable tree
#
# The enable reaches every register, so repair must have built a tree of
# buffers and inverter pairs under the port. A port that still drives the registers itself fails.
# The test mode port is checked the same way.
proc scan_enable_tree {{port scan_en}} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set depth 0
  set widest 0
  while {$nets ne ""} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv|bufinv|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
          incr buffers
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    if {$nets ne ""} {
      incr depth
    }
  }
  puts "Tree of $port: $buffers buffers in $depth levels, widest fanout $widest"
  if {$buffers == 0} {
    error "$port drives its loads unbuffered"
  }
}
