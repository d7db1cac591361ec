# Hand-off views read back

set role $::env(ROLE)
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
set folder $::env(RESULTS_DIR)
file mkdir $folder
puts "read-views: $role $mode $corner from $views"

# Take every library from the kit
set kit [file join $::env(PDK_ROOT) sky130A libs.ref]
set tech_lef [file join $kit sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]
set cell_lef [file join $kit sky130_fd_sc_hd lef sky130_fd_sc_hd.lef]
set cell_libs {
  slow    sky130_fd_sc_hd__ss_100C_1v60.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
  fast    sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set cell_lib [file join $kit sky130_fd_sc_hd lib [dict get $cell_libs $corner]]
set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set sdc [file join $views voq_$mode.sdc]

# List the ports by edge
set port_groups {
  west   in  {desc_valid desc_data[*] alloc_req_valid alloc_req_data[*] free_valid free_data[*]}
  west   out {desc_ready alloc_req_ready alloc_rsp_valid alloc_rsp_data[*] free_ready}
  scan   in  {scan_en test_mode scan_in[*]}
  scan   out {scan_out[*]}
  east   in  {r0_egr_ready}
  east   out {r0_egr_valid r0_egr_data[*]}
  notch  in  {r1_egr_ready}
  notch  out {r1_egr_valid r1_egr_data[*]}
  north  in  {r0_choke_valid r0_choke_data[*] r1_choke_valid r1_choke_data[*]}
  north  out {r0_choke_ready r1_choke_ready}
  south  in  {csr_req csr_we csr_addr[*] csr_wdata[*]}
  south  out {csr_ack csr_rdata[*]}
  resets in  {rst_n reg_rst_n}
}

# Report the worst setup and hold slack of each port group
#
# A port's slack is the worst of the paths through it. Ports that no path
# passes (reserved bits, constant outputs) have none and are not counted.
proc report_port_groups {file} {
  set lines {}
  set all_setup {}
  set all_hold {}
  foreach {edge direction names} $::port_groups {
    set setup {}
    set hold {}
    foreach port [get_ports -quiet $names] {
      set late [get_property $port slack_max]
      set early [get_property $port slack_min]
      if {[string is double -strict $late] && abs($late) < 1e6} {
        lappend setup $late
      }
      if {[string is double -strict $early] && abs($early) < 1e6} {
        lappend hold $early
      }
    }
    set worst_setup none
    set worst_hold none
    if {[llength $setup]} {
      set worst_setup [format %+.3f [tcl::mathfunc::min {*}$setup]]
    }
    if {[llength $hold]} {
      set worst_hold [format %+.3f [tcl::mathfunc::min {*}$hold]]
    }
    set line [format "%-6s %-3s setup %7s hold %7s ports %3d" $edge $direction $worst_setup $worst_hold [llength $setup]]
    lappend lines $line
    puts "read-views: $::role $::mode $::corner $line"
    lappend all_setup {*}$setup
    lappend all_hold {*}$hold
  }

  # Report the worst of all groups
  set worst_setup none
  set worst_hold none
  if {[llength $all_setup]} {
    set worst_setup [format %+.3f [tcl::mathfunc::min {*}$all_setup]]
  }
  if {[llength $all_hold]} {
    set worst_hold [format %+.3f [tcl::mathfunc::min {*}$all_hold]]
  }
  set line [format "ports  all setup %7s hold %7s ports %3d" $worst_setup $worst_hold [llength $all_setup]]
  lappend lines $line
  puts "read-views: $::role $::mode $::corner $line"
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
}

# Time the block flat from its netlist, SPEF and constraints
#
# These are the block's own extracted figures. The latency of each
# reference pin of the constraints is kept for the top session, which has
# no such pin.
if {$role eq "block"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macros {
    read_lef [file join $kit sky130_sram_macros lef $macro.lef]
  }
  read_liberty $cell_lib
  foreach macro $macros {
    read_liberty [file join $kit sky130_sram_macros lib ${macro}_TT_1p8V_25C.lib]
  }
  read_verilog [file join $views voq.v]
  link_design voq
  read_spef [file join $views voq_$corner.spef]
  read_sdc $sdc

  report_port_groups [file join $folder ports_block_${mode}_$corner.txt]
  puts [format "read-views: block %s %s worst setup %+.3f hold %+.3f" $mode $corner \
    [worst_slack -max] [worst_slack -min]]

  # Report the clock arrival at each group's port registers
  #
  # The arrival is taken midway between early and late, as the budgets take
  # the mean, and the registers are those next to the pins.
  set lines {}
  set register_clock_pins {}
  foreach {edge direction names} $port_groups {
    set arrivals {}
    set seen {}
    foreach port [get_ports -quiet $names] {
      if {$direction eq "in"} {
        set registers [get_fanout -from $port -endpoints_only]
      } else {
        set registers [get_fanin -to $port -startpoints_only]
      }
      foreach register $registers {
        if {[$register is_top_level_port]} {
          continue
        }
        set clock_pin [get_pins -quiet [get_full_name [$register instance]]/CLK]
        if {$clock_pin eq "" || [dict exists $seen [get_full_name $clock_pin]]} {
          continue
        }
        dict set seen [get_full_name $clock_pin] 1
        if {$edge eq "south"} {
          lappend register_clock_pins $clock_pin
        }
        set early [get_property $clock_pin arrival_min_rise]
        set late [get_property $clock_pin arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late]} {
          lappend arrivals [expr {($early + $late) / 2.0}]
        }
      }
    }
    if {[llength $arrivals]} {
      set line [format "%-6s %-3s registers %4d arrival %.3f to %.3f ns" $edge $direction [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
      lappend lines $line
      puts "read-views: block $mode $corner $line"
    }
  }
  set handle [open [file join $folder arrivals_${mode}_$corner.txt] w]
  puts $handle [join $lines \n]
  close $handle

  # Keep the reference pins' clock arrival
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  set handle [open [file join $folder reference_${mode}_$corner.tcl] w]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $handle [list set reference_latency($name) [list $early $late]]
    puts [format "read-views: reference %s early %.3f late %.3f" $name $early $late]
  }

  # Measure the register domain's clock delay in shift mode against its own
  #
  # Test mode clocks the register domain from clk through its clock mux,
  # while the timing model holds the functional tree from reg_clk. The
  # difference at the south registers, early and late, is kept for the top
  # session as source latency on reg_clk. The test mode case is turned off
  # here, after every shift figure has been taken.
  if {$mode eq "shift" && [llength $register_clock_pins]} {
    set shift_early 0.0
    set shift_late 0.0
    foreach pin $register_clock_pins {
      set shift_early [expr {$shift_early + [get_property $pin arrival_min_rise]}]
      set shift_late [expr {$shift_late + [get_property $pin arrival_max_rise]}]
    }
    set_case_analysis 0 [get_ports test_mode]
    create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
    set_propagated_clock [get_clocks reg_clk]
    set own_early 0.0
    set own_late 0.0
    foreach pin $register_clock_pins {
      set own_early [expr {$own_early + [get_property $pin arrival_min_rise]}]
      set own_late [expr {$own_late + [get_property $pin arrival_max_rise]}]
    }
    set count [llength $register_clock_pins]
    set early [expr {($shift_early - $own_early) / $count}]
    set late [expr {($shift_late - $own_late) / $count}]
    puts $handle [list set register_clock_offset [list $early $late]]
    puts [format "read-views: register clock in shift mode %d registers, later by early %.3f late %.3f ns" \
      $count $early $late]
  }
  close $handle
  exit
}

# Read the kit's LEF, the abstract and the timing model
#
# The models are written in the functional mode, so a shift session times
# the shift budgets against functional arcs. The flat session of the same
# mode remains the reference for shift timing.
read_lef $tech_lef
read_lef $cell_lef
read_lef [file join $views voq.lef]
read_liberty $cell_lib
read_liberty [file join $views voq_$corner.lib]

# Write a top that wires each pin of the block to a port of its name
set master [[ord::get_db] findMaster voq]
set widths {}
set directions {}
set bits 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr bits
  set name [$mterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$bit + 1}]
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set top [file join $folder voq_chip.v]
set handle [open $top w]
puts $handle "module voq_chip ([join [dict keys $widths] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  voq u_voq (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $top
link_design voq_chip
puts "read-views: top voq_chip wires $bits of the abstract's [llength [$master getMTerms]] pins to [dict size $widths] ports"

# Place the block in a die 200 um larger on every side
set margin 200.0
set block_width [expr {[$master getWidth] / 1000.0}]
set block_height [expr {[$master getHeight] / 1000.0}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]] -site unithd
place_macro -macro_name u_voq -location [list $margin $margin] -exact

# Count the abstract's obstructions over the notch
set blocked 0
foreach box [$master getObstructions] {
  if {[$box xMax] > [$master getWidth] / 2 && [$box yMax] > [$master getHeight] / 2} {
    incr blocked
  }
}
puts "read-views: obstructions of the abstract over the notch: $blocked"

# Put a buffer on a row site in the notch
#
# The obstructions leave the notch free for routing. The buffer shows
# whether placement sees it free as well, or takes the block's whole
# rectangle.
set notch_x [expr {$margin + 0.75 * $block_width}]
set notch_y [expr {$margin + 0.75 * $block_height}]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $notch_y * 1000 && $notch_y * 1000 < [$box yMax]} {
    set site [expr {[[$row getSite] getWidth] / 1000.0}]
    set notch_x [expr {[$box xMin] / 1000.0 + round(($notch_x - [$box xMin] / 1000.0) / $site) * $site}]
    set notch_y [expr {[$box yMin] / 1000.0}]
    set notch_orient [$row getOrient]
    break
  }
}
place_inst -name notch_buffer -cell sky130_fd_sc_hd__buf_4 -location [list $notch_x $notch_y] \
  -orientation $notch_orient
set faults [file join $folder notch_placement.rpt]
if {[catch {check_placement -verbose -report_file_name $faults}]} {
  puts "read-views: notch buffer at ($notch_x, $notch_y): check_placement failed, faults in $faults"
} else {
  puts "read-views: notch buffer at ($notch_x, $notch_y): check_placement passed"
}

# Turn the budgets into delays at the top's ports
#
# Each budget of the hand-off constraints counts from a register inside the
# block, which the model lacks. That register's latency from the block
# session is added to input delays and taken from output delays, late for
# input setup and output hold and early for the other two, as the timer
# takes a reference pin. The SRAM derates name cells inside the model and
# are left out.
#
# In shift mode the clock mux feeds the register domain from clk, while the
# model's arcs of that domain start at its reg_clk pin. The shift clock is
# therefore copied to reg_clk, or the south ports would go untimed, and the
# copy takes as source latency what the block session measured between the
# two trees. It is a clock of its own, because a source latency on a port
# of clk would also move the budgets of every other port.
#
# The model's setup and hold arcs hold the block's derated paths already,
# and a cell derate does not touch them. Its clock-to-output arcs are
# written without derate, so the constraints' cell derate stays on the
# model as on any other cell.
source [file join $folder reference_${mode}_$corner.tcl]
set handle [open $sdc]
set text [string map [list "\\\n" ""] [read $handle]]
close $handle
set translated {}
set dropped 0
set copied 0
foreach line [split $text \n] {
  if {[string match "current_design *" $line] || [string match "*get_lib_cells*" $line]} {
    incr dropped
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $line -> command kind value middle reference rest]} {
    lassign $reference_latency($reference) early late
    set side [expr {[string match "* -max *" " $middle "] ? "max" : "min"}]
    if {$kind eq "input"} {
      set latency [expr {$side eq "max" ? $late : $early}]
      set value [expr {$value + $latency}]
    } else {
      set latency [expr {$side eq "max" ? $early : $late}]
      set value [expr {$value - $latency}]
    }
    set line [format "%s %.4f %s%s" $command $value $middle $rest]
  }
  lappend translated $line
  if {$mode eq "shift" && [regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock) } $line]} {
    lappend translated [regsub -all {\mclk\M} $line reg_clk]
    incr copied
  }
}
set top_sdc [file join $folder voq_chip_${mode}_$corner.sdc]
set handle [open $top_sdc w]
puts $handle [join $translated \n]
close $handle
puts "read-views: budgets written to $top_sdc, $dropped lines left out, $copied clock lines copied to reg_clk"
read_sdc $top_sdc
if {[info exists register_clock_offset]} {
  lassign $register_clock_offset early late
  set_clock_latency -source -early $early [get_clocks reg_clk]
  set_clock_latency -source -late $late [get_clocks reg_clk]
  puts [format "read-views: source latency of reg_clk early %.3f late %.3f ns" $early $late]
}

report_port_groups [file join $folder ports_top_${mode}_$corner.txt]
