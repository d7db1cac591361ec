include = "signoff/voq_share_eco.limits.toml"
design = "build/share_eco/design.json"

# The patched RTL is synthesized afresh, so that equivalence proves the
# rewired spares against it.
[files]
synth = "build/share_eco/synth/voq.v"
def = "build/share_eco/final/voq.def"
gds = "build/share_eco/final/voq.gds"

# The ECO starts at release 2.0's routed block, fill included, and changes
# only metal and vias.
[frozen]
start = "build/voq/final/voq.def"
reason = "a metal-only ECO of the share reach limit's rise on the release 2.0 layout, which rewires spare cells and keeps every cell, pin, the outline and the clock tree"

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

# The choke-update readies are the north edge's only outputs.
[[timing.port]]
name = ["r0_choke_*", "r1_choke_*"]
modes = ["shift"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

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

# Reserved bits of the port words
[[allow]]
what = "unread_input"
names = [
  "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]",
  "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]",
  "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]",
  "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]",
  "desc_data[62]", "desc_data[63]", "r0_choke_data[28]", "r0_choke_data[29]", "r0_choke_data[30]",
  "r1_choke_data[28]", "r1_choke_data[29]", "r1_choke_data[30]", "csr_wdata[16]", "csr_wdata[17]",
  "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]",
  "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
  "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]"
]
reason = "reserved bits of the descriptor and choke update words, and register write data above every register's widest field, are ignored as the interface specifies"

[[allow]]
what = "constant_output"
names = [
  "r0_egr_data[34]", "r0_egr_data[35]", "r0_egr_data[36]", "r0_egr_data[37]", "r0_egr_data[38]",
  "r0_egr_data[39]", "r0_egr_data[40]", "r0_egr_data[41]", "r0_egr_data[42]", "r0_egr_data[43]",
  "r0_egr_data[44]", "r0_egr_data[45]", "r0_egr_data[46]", "r0_egr_data[47]", "r1_egr_data[34]",
  "r1_egr_data[35]", "r1_egr_data[36]", "r1_egr_data[37]", "r1_egr_data[38]", "r1_egr_data[39]",
  "r1_egr_data[40]", "r1_egr_data[41]", "r1_egr_data[42]", "r1_egr_data[43]", "r1_egr_data[44]",
  "r1_egr_data[45]", "r1_egr_data[46]", "r1_egr_data[47]"
]
reason = "bits 47:34 of the egress command are reserved and always zero, as the interface specifies"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_core.acknowledge", "u_csr.u_port.request"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop voq_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its voq_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_port.request_addr", "u_csr.u_port.request_we", "u_csr.u_port.request_wdata"]
reason = "address, direction and data are held by the register side while its request is up, and the core side samples them only after its synchronizer has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core.response_data"]
reason = "read data are held by the core side while its acknowledge is up, and the register side loads them only after its synchronizer has seen the acknowledge"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after placement"

# The bench of the patched copy catches a fault in the fix's own logic:
# with the ninth bit stuck at 1 the share reach limit rises after 256
# cycles, and the phase of DR-35 fails.
[[fault]]
patch = "tests/cases/ninth_bit_stuck.patch"
build = "make eco-source"
fails = "bench"

# Size of the patch, from "Spare cells" in the specification: in each
# ringlet the nine gates' nets, a tap on one weak start net, the six start
# nets whose pins change and the tie nets of two clusters.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 42
