# VOQ scheduler, functional mode

# Core clock, 77.76 MHz
create_clock -name clk -period 12.86 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register clock, 50 MHz, unrelated to the core clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Test controls
# Layout sets test_controls_free to 1 and leaves both controls free, so that one run also repairs the
# shift paths and the register domain's clk branch. Sign-off and synthesis hold them off.
if {![info exists ::test_controls_free] || !$::test_controls_free} {
    # Functional mode runs with scan shift off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode runs with the register domain on reg_clk and the reset synchronizers in use.
    set_case_analysis 0 [get_ports test_mode]
}

# Chip environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take twice the derate of the cells.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Slew limit
# The kit's SRAM tables stop at 40 ps of input slew, a limit that no cell meets. The run-time Liberty drops
# it, and this limit on the whole design, half of the cells' own at the slow corner, holds the macro pins.
set_max_transition 0.75 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival reg_clk]

# Core clock: west edge, descriptors, allocate and free
set west_inputs [get_ports {desc_valid desc_data[*] alloc_req_valid alloc_req_data[*] free_valid free_data[*]}]
set west_outputs [get_ports {desc_ready alloc_req_ready alloc_rsp_valid alloc_rsp_data[*] free_ready}]
set_input_delay {*}$core -max 5.1 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 5.1 $west_outputs
set_output_delay {*}$core -min 0.0 $west_outputs

# Core clock: east edge, ringlet 0 egress
set_input_delay {*}$core -max 6.4 [get_ports r0_egr_ready]
set_input_delay {*}$core -min 0.0 [get_ports r0_egr_ready]
set_output_delay {*}$core -max 6.4 [get_ports {r0_egr_valid r0_egr_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {r0_egr_valid r0_egr_data[*]}]

# Core clock: notch edges, ringlet 1 egress
set_input_delay {*}$core -max 6.4 [get_ports r1_egr_ready]
set_input_delay {*}$core -min 0.0 [get_ports r1_egr_ready]
set_output_delay {*}$core -max 6.4 [get_ports {r1_egr_valid r1_egr_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {r1_egr_valid r1_egr_data[*]}]

# Core clock: north edge, choke-point updates
set north_inputs [get_ports {r0_choke_valid r0_choke_data[*] r1_choke_valid r1_choke_data[*]}]
set_input_delay {*}$core -max 5.8 $north_inputs
set_input_delay {*}$core -min 0.0 $north_inputs
set north_outputs [get_ports {r0_choke_ready r1_choke_ready}]
set_output_delay {*}$core -max 5.8 $north_outputs
set_output_delay {*}$core -min 0.0 $north_outputs

# Core clock: west edge, scan ports
set_input_delay {*}$core -max 5.1 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 5.1 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Register clock: south edge, register port
set south_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set south_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$registers -max 9.0 $south_inputs
set_input_delay {*}$registers -min 0.0 $south_inputs
set_output_delay {*}$registers -max 9.0 $south_outputs
set_output_delay {*}$registers -min 0.0 $south_outputs

# Resets
# Both resets are asserted at any time and released through two-flop synchronizers, so they have no
# clock. Their wires are bounded to one core period, and the release is left to the synchronizers.
set_max_delay 12.86 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The release is retimed by the synchronizers, so a hold check against the raw pin means nothing.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossing
# A register access crosses by a four-phase handshake through two-flop synchronizers, and the address,
# write-enable and data words stay stable for at least two destination cycles before they are sampled.
# Each path between the clocks is bounded to one core period so that no word arrives after its request.
set_max_delay 12.86 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The same bound holds for the acknowledge and the read data on their way back.
set_max_delay 12.86 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks have no fixed phase, so hold between them means nothing, and the handshake makes it harmless.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The same holds on the way back.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
