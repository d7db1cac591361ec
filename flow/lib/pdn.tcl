# Power grid

# Join the cell and macro supplies
add_global_connection -net VPWR -pin_pattern "^([join $power_pins |])\$" -power
add_global_connection -net VGND -pin_pattern "^([join $ground_pins |])\$" -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Lay the block grid
#
# Pairs of met4 straps stand every 55.2 um (120 sites) and pairs of met5 straps
# run across every 108.8 um (40 rows), at the chip's pitch. The met5 straps
# reach the die edge, where the chip's grid feeds them, and are the block's
# supply pins.
define_pdn_grid -name block -voltage_domains CORE -pins met5
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch 55.2 -offset 27.6
add_pdn_stripe -grid block -layer met5 -width 3.2 -pitch 108.8 -offset 54.4 -extend_to_boundary
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# Add the grids of the block's macros
macro_grids

pdngen

# Check the grid
foreach net {VPWR VGND} {
  check_power_grid -net $net -floorplanning
}
