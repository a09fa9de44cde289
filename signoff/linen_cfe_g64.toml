include = ["signoff/linen_cfe_g64.limits.toml", "signoff/linen_cfe_g64.sources.toml"]
design = "design_g64.json"
patience = 3

# The derivative is built in a patched copy of the sources (mk/g64.mk).
[files]
synth = "build/g64/src/build/flow/1_synth.v"
odb = "build/g64/src/build/backend/final.odb"
gds = "build/g64/src/build/backend/final.gds"

# MODES
# One SDC for both; the mode comes from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/linen_cfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/linen_cfe.sdc"]

# MACROS
# The kit's SRAM views are typical only; the models are our own, with the
# LEF's pins and whole-word writes.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches 16 chains after the first placement; the RTL ties scan_out low"

# CONSTANT REGISTERS
# At 64 guests every 6-bit guest ID is below NUM_GUESTS, so the doorbell
# stage's range flag is always set and stage 3's unknown flag always clear.
# Synthesis removes both registers as constants.
[[retimed]]
registers = ["u_cfe.u_guest.s2_in_range", "u_cfe.u_guest.s3_unknown"]
reason = "constant at 64 guests: every guest ID is in range, so synthesis removes the range flag of stage 2 and the unknown flag of stage 3"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]"]
reason = "every read is a single beat, so rlast carries no information and only a simulation assertion reads it; rresp bit 0 only tells EXOKAY from OKAY and DECERR from SLVERR, which are handled alike"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every read is one aligned 32-byte beat (INCR, length 0, size 5, address bits 4 to 0 zero), normal non-cacheable non-bufferable, unprivileged non-secure data, as the interface fixes"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_cfe/u_core_rst_sync/*", "u_cfe/u_ring_rst_sync/*", "u_cfe/u_core_rst_to_ring/*", "u_cfe/u_ring_rst_to_core/*"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronised by two stages in its own domain and in the other"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "scan_mode hands the reset pins past their synchronisers to the synchronous resets; the tester holds them static while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfe/u_regring/u_node/request_toggle"]
to = ["u_cfe/u_regring/u_engine/u_request_sync/*"]
reason = "request toggle from the ring node on rr_clk, flipped once for each request and held until the response returns; a ring reset returns it to zero only after the core has seen that reset, and the core takes no request meanwhile"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfe/u_regring/u_engine/response_toggle"]
to = ["u_cfe/u_regring/u_node/u_response_sync/*"]
reason = "response toggle from the core engine, flipped once for each response and held until the next request; a core reset leaves it alone, and it is set to zero only while the ring node is held in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfe/u_regring/u_engine/core_ready"]
to = ["u_cfe/u_regring/u_node/u_ready_sync/*"]
reason = "core ready level, low while the core is in reset or clearing its bitmaps"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfe/u_ring_rst_sync/*"]
to = ["u_cfe/u_regring/u_node_rst_sync/*"]
modes = ["func"]
reason = "the ring node's synchronised reset, seen on core_clk two cycles after the node has taken it; it only sets the response toggle to zero"

[[crossing]]
scheme = "qualified"
from = ["u_cfe/u_regring/u_node/request_hold"]
to = ["u_cfe/u_regring/u_engine/table_request_write", "u_cfe/u_regring/u_engine/address_q", "u_cfe/u_regring/u_engine/bitmap_write_data"]
reason = "request word held from the toggle until the response; the engine loads its write, address and data registers only on the accept that follows the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cfe/u_regring/u_engine/response_hold"]
to = ["u_cfe/u_regring/u_node/response_status", "u_cfe/u_regring/u_node/response_data"]
reason = "response word loaded only at the edge where the toggle flips and kept through either reset, so it is held from the toggle until the next request; the node loads its status and data registers only when the response synchroniser shows a new toggle"

# PORTS
# The specification's budgets are for func. Shift keeps the same shares of
# its own periods, and the scan ports get 40% in both modes.
[[timing.port]]
name = "db_*"
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "trap_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "rr_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# POWER
# The workload run's steady window, between the FIGURE lines that it prints.
# The feed points are generated into signoff/linen_cfe.sources.toml.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
