# Power grid of the voq block

# Join the cell and macro supplies
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Lay the block grid
#
# Pairs of met4 straps stand every 55.2 um (120 sites) and pairs of met5 straps
# run across every 108.8 um (40 rows), so that each SRAM is crossed by three or
# more met5 pairs. The met5 straps reach the die edge, where the chip's grid
# feeds them, and are the block's supply pins.
define_pdn_grid -name block -voltage_domains CORE -pins met5
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch 55.2 -offset 27.6
add_pdn_stripe -grid block -layer met5 -width 3.2 -pitch 108.8 -offset 54.4 -extend_to_boundary
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# Reach each SRAM ring from met5
#
# The SRAMs keep their supply ring on met4 and met3, and met4 over them is
# theirs, so the block's met5 straps cross each macro and drop onto the
# ring's upright sides.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -orient {R0 MX MY R180} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Check the grid
foreach net {VPWR VGND} {
  check_power_grid -net $net -floorplanning
}
