# Layout settings of the voq block

# Floorplan
#
# Macros keep the channel width between them and a little more from the core
# edge, where rows under 14 um would get no tap.
set core_utilization 45.0
set macro_channel 60.0
set macro_edge 64.0
set macro_halo 15.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

# Pins by edge, notch meaning the two inner edges of the L
set pin_edges {
  west  {desc_* alloc_* free_* scan_* test_mode}
  east  {r0_egr_*}
  notch {r1_egr_*}
  north {r0_choke_* r1_choke_*}
  south {csr_* clk rst_n reg_clk reg_rst_n}
}
set pin_layers {met2 met3}

# Macro orientations
set macro_orients {
  u_llm.u_next        R0
  u_llm.u_length      R0
  u_llm.u_head0       MX
  u_llm.u_head1       MX
  u_sched0.u_occ      R0
  u_sched1.u_occ      R0
  u_intake.u_station  R0
}

# Placement
#
# Taps, repair and the clock tree add 7 to 10 points of utilization, and 68%
# routed clean after the tree where 74% did not, so a placed L over 60% leaves
# too little for the later stages.
set place_density 0.5
set max_placed_utilization 60.0
set channel_cell_share 0.10

# Scan
set scan_chains 8
