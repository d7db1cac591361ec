# Layout settings of the voq block

# Floorplan
#
# Macros keep the channel width between them and a little more than half of
# it from the core edge, where rows under 14 um would get no tap. Channels of
# 60 um left the one between the length table and the north arm's macros,
# which carries the traffic between the west strip and the arms, short of
# global routing tracks by 5 to 12, so they are 70 um wide.
set core_utilization 45.0
set macro_channel 70.0
set macro_edge 64.0
set macro_halo 15.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

# Pins by edge, inner meaning the two edges of the notch
set pin_edges {
  west  {desc_* alloc_* free_* scan_* test_mode}
  east  {r0_egr_*}
  inner {r1_egr_*}
  north {r0_choke_* r1_choke_*}
  south {csr_* clk rst_n reg_clk reg_rst_n}
}
set pin_layers {met2 met3}
set pin_file flow/pins.tcl

# Supply pins of the cells and SRAMs
set power_pins {VPWR VPB vccd1}
set ground_pins {VGND VNB vssd1}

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
set place_padding 1
set max_placed_utilization 60.0
set channel_cell_share 0.10

# Spare cells
#
# Clusters cover every logic cell within the cover radius and take the unit
# with the most registers within reach. The cover radius stays 20 um inside
# the 200 um reach, for the cluster's own spread and the later stages' moves.
# A cluster stands in a channel's middle or beside a macro only where a cell
# there has no free place within the radius. Kinds and counts are derived in the
# specification from the fixes that the block has needed and may need.
set spare_units {
  intake u_intake
  llm    u_llm
  meter0 u_meter0
  meter1 u_meter1
  sched0 u_sched0
  sched1 u_sched1
  csr    u_csr
}
set spare_reach 200.0
set spare_cover_radius 180.0
set spare_guard 5.0
set spare_bin 20.0
set spare_macro_clearance 20.0
set spare_edge 20.0
set spare_mouth_clearance 100.0
set spare_search_rows 12
set spare_clock clk
set spare_high_pins {RESET_B SET_B}
set spare_tie_fanout 32
set spare_extra_share 0.25
set spare_extra_count 16
set spare_base {
  sky130_fd_sc_hd__nand2_2   1
  sky130_fd_sc_hd__inv_2     1
  sky130_fd_sc_hd__a21oi_2   1
  sky130_fd_sc_hd__o21ai_2   1
  sky130_fd_sc_hd__mux2_2    1
  sky130_fd_sc_hd__xnor2_2   1
  sky130_fd_sc_hd__buf_4     1
  sky130_fd_sc_hd__sdfrtp_1  1
}
set spare_extra {
  meter0 u_meter0.* {sky130_fd_sc_hd__a21o_2 1 sky130_fd_sc_hd__nor4_2 1}
  meter1 u_meter1.* {sky130_fd_sc_hd__a21o_2 1 sky130_fd_sc_hd__nor4_2 1}
  limit  u_intake.g_ringlet*.rise_* {sky130_fd_sc_hd__mux2_2 4}
}

# Scan
set scan_chains 8
set test_controls {scan_en test_mode}

# Register port, which shift times against clk
set register_port_inputs {csr_req csr_we csr_addr[*] csr_wdata[*]}
set register_port_outputs {csr_ack csr_rdata[*]}

# Clock tree
#
# The core tree reaches the SRAM clock pins too, and the register domain
# hangs behind the clock mux, whose output tree is balanced as part of clk
# for shift and is reached from reg_clk in function. Sign-off holds every
# port register within 500 ps of its clock's mean arrival, so the tree's
# skew stays well inside that. Hold is repaired with a margin because the
# estimates take the maximum RC at the fast corner too.
set cts_max_skew 0.25
set hold_margin 0.10

# Clock report, the register port on reg_clk and every other port on clk
set report_clocks {clk reg_clk}
set report_inputs {desc_* alloc_* free_* r0_* r1_* csr_* scan_in*}
set port_clocks {csr_* reg_clk * clk}

# Routing
#
# The cells' pins are on li1 and the grid's straps already block their
# tracks on met4, so global routing keeps only a small share of met1 and met2
# for pin access. With 0.45, 0.35 and 0.1 on met1 to met3 the routes
# overflowed by 3,900 tracks at the SRAMs' corners and channel mouths, and a
# route that still overflowed by 70 tracks closed in detailed routing. With
# 0.15 and 0.05 on met1 and met2, one to four tracks overflowed where the
# channels open beside the link macros, under clusters of repair buffers,
# while met1 and met2 as a whole were 17% and 7% used. 0.10 and 0 give those
# gcells their tracks, and detailed routing still finds its pin access.
set layer_adjustments {met1 0.10 met2 0.0 met3 0.0 met4 0.0}
set antenna_margin 30

# Floorplan check, the plan's targets
set target_utilization 45.0
set target_channel 60.0
set target_chains 8
set target_spare_units {intake llm meter0 meter1 sched0 sched1 csr block}
set target_spare_share {1.5 2.5}
set target_spare_kinds {
  sky130_fd_sc_hd__nand2_2
  sky130_fd_sc_hd__inv_2
  sky130_fd_sc_hd__a21oi_2
  sky130_fd_sc_hd__o21ai_2
  sky130_fd_sc_hd__mux2_2
  sky130_fd_sc_hd__xnor2_2
  sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__sdfrtp_1
}
set target_spare_reach 200.0
