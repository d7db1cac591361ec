include = "signoff/voq.limits.toml"
design = "design.json"

[files]
synth = "build/voq/synth/voq.v"
def = "build/voq/final/voq.def"
gds = "build/voq/final/voq.gds"

[[mode]]
name = "func"
sdc = ["constraints/voq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[power]
workload = "test=workload"

# Shift mode times the functional ports too, since the scan flops' D inputs
# stay live there, so the shift file keeps the functional budgets.
# Scan ports sit on the west edge with the client's ports, and keep their
# budget in both modes.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["desc_*", "alloc_*", "free_*"]
modes = ["shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["r0_egr_*", "r1_egr_*"]
modes = ["shift"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = ["r0_choke_*", "r1_choke_*"]
modes = ["shift"]
input_ns = [0.0, 5.8]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# The kit's SRAM views limit the transition at address and mask pins to
# 0.04 ns, which no cell of the kit can drive; the constraints hold these
# pins to the design's own transition limit instead.
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views' 0.04 ns pin transition limit is below what any kit cell drives"
