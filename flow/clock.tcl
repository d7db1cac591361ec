# Clocks of the voq block

# Time the free test controls as the modes do
#
# With test_mode free, the register domain is clocked from clk through the
# clock mux as well as from reg_clk, and the register port was timed against
# clk as a crossing bounded to one core period, which neither mode has. Those
# setup checks are dropped. Shift mode does time the inputs' hold against
# clk, which the functional constraints leave out, so that check is added.
#
# Test mode selects the reset synchronizers' bypass and holds one value in
# each mode, so sign-off never times a path from it. Left free, its input
# delay through the bypass and the whole reset tree became the worst recovery
# path and drew repair away from real ones, so it is left untimed.
proc free_mode_constraints {} {
  set inputs [get_ports $::register_port_inputs]
  set outputs [get_ports $::register_port_outputs]
  set_false_path -setup -from $inputs -to [get_clocks clk]
  set_false_path -setup -from [get_clocks clk] -to $outputs
  set_input_delay {*}[at_mean_arrival clk] -min 0.0 -add_delay $inputs

  set_false_path -from [get_ports test_mode] -to [all_registers -async_pins]
}
