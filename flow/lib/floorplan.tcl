# Floorplan stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source $::env(FLOORPLAN_HOOK)

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints $::env(SDC_FILES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72

# Measure the netlist as it will stand after the scan swap
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $db $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Share of the rows that the taps take
#
# tapcell puts a tap every twice the tap distance in each row, offset by half
# that in alternate rows, so the taps cover a fixed share of the free rows.
set tap_master [$db findMaster $tap_cell]
set tap_share [expr {[$tap_master getWidth] / double($dbu) / (2 * $tap_distance)}]
set macro_rows_lost 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_rows_lost [expr {$macro_rows_lost + ([$master getWidth] / double($dbu) + 2 * $macro_halo) \
      * ([$master getHeight] / double($dbu) + 2 * $macro_halo)}]
  }
}

# Make the die and core outlines, as the block's floorplan hook draws them
make_outline $cell_area $macro_area $tap_share $macro_rows_lost
source [file join $tech_folder tracks.tcl]

# Give met5 tracks for the grid's straps and pins
#
# Signals stop at met4, so the routing tracks may leave met5 out, but the grid
# snaps its straps and supply pins to met5 tracks.
set met5 [[ord::get_db_tech] findLayer met5]
if {[$block findTrackGrid $met5] eq "NULL"} {
  make_tracks met5
}

# Place the macros, as the block's floorplan hook lays them out
set macros [place_macros]

# Check the macro spacing
#
# Each macro must stand clear of the core edge by half a channel, and no two
# macros may stand closer than the channel width.
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set channel $macro_channel
set clear [expr {$channel / 2.0}]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set bx0 [expr {[$box xMin] / double($dbu)}]
  set by0 [expr {[$box yMin] / double($dbu)}]
  set bx1 [expr {[$box xMax] / double($dbu)}]
  set by1 [expr {[$box yMax] / double($dbu)}]
  set name [$inst getName]
  if {$bx0 < $x0 + $clear || $by0 < $y0 + $clear || $bx1 > $x1 - $clear || $by1 > $y1 - $clear} {
    error "macro $name is within $clear um of the core edge"
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    set dx [expr {max($ox0 - $bx1, $bx0 - $ox1)}]
    set dy [expr {max($oy0 - $by1, $by0 - $oy1)}]
    if {max($dx, $dy) < $channel} {
      error [format "macros %s and %s are %.2f um apart, under %.0f um" $name $other_name [expr {max($dx, $dy)}] $channel]
    }
  }
  lappend boxes [list $name $bx0 $by0 $bx1 $by1]
}
puts "Macros: [llength $boxes] placed, channels at least $channel um"

# Keep cells out of the channel mouths
#
# The placer fills the channels between macros with logic, and global routing
# then overflows where they open. Every gap narrower than two channels gets a
# soft blockage over its whole length.
set blockages 0
foreach first $boxes {
  foreach second $boxes {
    lassign $first first_name ax0 ay0 ax1 ay1
    lassign $second second_name bx0 by0 bx1 by1
    if {$first_name eq $second_name} {
      continue
    }
    set limit [expr {2 * $channel}]
    if {$bx0 > $ax1 && $bx0 - $ax1 < $limit && min($ay1, $by1) > max($ay0, $by0)} {
      create_blockage -soft -region [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      incr blockages
    }
    if {$by0 > $ay1 && $by0 - $ay1 < $limit && min($ax1, $bx1) > max($ax0, $bx0)} {
      create_blockage -soft -region [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      incr blockages
    }
  }
}
puts "Channels: $blockages soft blockages"

# Insert tap cells, rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Place the pins, as the block's floorplan hook assigns them
place_block_pins

# Replace every register by its scan twin
scan_swap
check_supply_pins

# Save the floorplan
write_db [file join $::env(RESULTS_DIR) $::env(TOP).odb]
write_def [file join $::env(RESULTS_DIR) $::env(TOP).def]
