# VOQ add-queue scheduler, metal-only ECO on release 2.0, sky130hd: the specification's limits, the same as the block's
kind = "block"
kit = "sky130hd"

# planned size 38,000 cells, held here at twice that as a ceiling
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"

# SRAM power for IR analysis, both estimates
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.0

# core clock, 77.76 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.4]

# register clock, 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# west edge: client descriptors
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

# west edge: block allocate
[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

# west edge: block free
[[timing.port]]
name = "free_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

# east edge: ringlet 0 egress commands
[[timing.port]]
name = "r0_egr_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

# notch edges: ringlet 1 egress commands
[[timing.port]]
name = "r1_egr_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

# north edge: choke-point updates, and their ready outputs
[[timing.port]]
name = "r0_choke_*"
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[timing.port]]
name = "r1_choke_*"
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

# south edge: register port
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# chip environment of every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# sustained rate: one enqueue and one pick every second cycle on each ringlet
[[goal]]
figure = "bench_op_interval_x100"
max = 200

# same queue picked again within 6 cycles
[[goal]]
figure = "bench_repick_cycles"
max = 6

# choke-point update to the first pick that honors it
[[goal]]
figure = "bench_choke_to_pick_cycles"
max = 9

# outline fixed at RTL freeze: a 3,002.88 x 2,001.92 um die without its
# northeast quarter, 45% starting utilization of the L; the figure is the
# bounding box
[[goal]]
figure = "die_area_um2"
min = 6011300
max = 6011750

# a metal-only change: every cell of the base layout keeps its kind, size and
# place, fill included, and the ports, pins, outline and clock tree stay
[frozen]
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
