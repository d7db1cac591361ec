# VOQ scheduler, scan shift mode

# Shift clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Shift runs with every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# Test mode clocks the register domain from clk through its clock mux and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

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
set shift [at_mean_arrival clk]

# Scan ports, west edge
set_input_delay {*}$shift -max 5.1 [get_ports {scan_in[*]}]
set_input_delay {*}$shift -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift -max 5.1 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds the functional ports while the chains shift. They keep the functional figures, now
# all on clk, so that every port stays timed in this mode too.
set west_inputs [get_ports {desc_valid desc_data[*] alloc_req_valid alloc_req_data[*] free_valid free_data[*]}]
set west_outputs [get_ports {desc_ready alloc_req_ready alloc_rsp_valid alloc_rsp_data[*] free_ready}]
set_input_delay {*}$shift -max 5.1 $west_inputs
set_input_delay {*}$shift -min 0.0 $west_inputs
set_output_delay {*}$shift -max 5.1 $west_outputs
set_output_delay {*}$shift -min 0.0 $west_outputs

set egress_inputs [get_ports {r0_egr_ready r1_egr_ready}]
set egress_outputs [get_ports {r0_egr_valid r0_egr_data[*] r1_egr_valid r1_egr_data[*]}]
set_input_delay {*}$shift -max 6.4 $egress_inputs
set_input_delay {*}$shift -min 0.0 $egress_inputs
set_output_delay {*}$shift -max 6.4 $egress_outputs
set_output_delay {*}$shift -min 0.0 $egress_outputs

set north_inputs [get_ports {r0_choke_valid r0_choke_data[*] r1_choke_valid r1_choke_data[*]}]
set_input_delay {*}$shift -max 5.8 $north_inputs
set_input_delay {*}$shift -min 0.0 $north_inputs
set north_outputs [get_ports {r0_choke_ready r1_choke_ready}]
set_output_delay {*}$shift -max 5.8 $north_outputs
set_output_delay {*}$shift -min 0.0 $north_outputs

set south_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set south_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$shift -max 9.0 $south_inputs
set_input_delay {*}$shift -min 0.0 $south_inputs
set_output_delay {*}$shift -max 9.0 $south_outputs
set_output_delay {*}$shift -min 0.0 $south_outputs

# Resets
# In test mode both resets reach the registers directly and are held inactive while the chains shift.
# Their wires keep the functional bound of one core period.
set_max_delay 12.86 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The reset is not toggled during shift, so its release has no hold check against the pin.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
