include = "signoff/vpu_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/vpu_top/1_synth.v"
odb = "build/flow/vpu_top/6_final.odb"
gds = "build/flow/vpu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "vpu_lane"
lef = "build/flow/vpu_lane/vpu_lane.lef"
gds = "build/flow/vpu_lane/6_final.gds"
lib = { slow = "build/flow/vpu_lane/vpu_lane_slow.lib", fast = "build/flow/vpu_lane/vpu_lane_fast.lib", typical = "build/flow/vpu_lane/vpu_lane_typical.lib" }

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Scan ports take the core port budgets, the ring_clk chain the ring's. Shift mode keeps the
# functional budgets of every port, and clocks, resets and test pins get the same driver. In
# shift the resets bypass their synchronizers and take the scan budget of their clock.
[[timing.port]]
name = "scan_in[11]"
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[11]"
output_ns = [0.0, 4.0]
load_ff = 5.0

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cp_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# UNUSED INSTRUCTION BITS
[[allow]]
what = "unread_input"
names = ["cp_req_instr[0]", "cp_req_instr[1]", "cp_req_instr[2]", "cp_req_instr[3]", "cp_req_instr[4]", "cp_req_instr[5]", "cp_req_instr[6]", "cp_req_instr[7]"]
reason = "instruction bits 7:0 are ignored by every instruction (doc/plan.rst, Instruction word)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains stitched by location after global placement"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_req"]
to = ["u_ring_core.u_req_sync.meta"]
reason = "ring request level, taken into clk by the two-flop vpu_sync2 u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core.core_ack"]
to = ["u_ring.u_ack_sync.meta"]
reason = "core acknowledge level, taken back into ring_clk by the two-flop vpu_sync2 u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.port_en"]
to = ["u_reset.u_core_flag_sync.meta"]
reason = "port enable level, taken into ring_clk by the two-flop vpu_sync2 u_core_flag_sync and read there as the core-in-reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_write", "u_ring.access_data"]
to = ["u_ring_core.cscratch"]
reason = "write flag and write data are held while core_req is high, and cscratch loads only on start, which follows u_req_sync; across a ring reset that abandons an access they stay held only under the clock limit of the interface (Ring reset: clk above twice ring_clk from the frame until one ring_clk cycle after release), since a later frame reloads them"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_addr"]
to = ["u_ring_core.core_rdata"]
reason = "address is held while core_req is high, and the read hold register loads only on start, which follows u_req_sync; across a ring reset that abandons an access it stays held only under the clock limit of the interface (Ring reset: clk above twice ring_clk from the frame until one ring_clk cycle after release), since a later frame reloads it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.core_rdata"]
to = ["u_ring.access_data"]
reason = "read hold register loads only on start and stays put while core_ack is high, and the ring samples it only once u_ack_sync shows the acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.meta_n"]
modes = ["func"]
reason = "asynchronous core reset, released into clk by the two-flop vpu_rst_sync u_core_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.meta_n"]
modes = ["func"]
reason = "asynchronous ring reset, released into ring_clk by the two-flop vpu_rst_sync u_ring_sync"

# Shift mode bypasses both reset synchronizers, so the resets reach their flops unsynchronized.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode selects the reset pins past vpu_rst_sync so that the tester drives rst_n and ring_rst_n directly, timed against clk and ring_clk with setup and hold (constraints/vpu_top_shift.sdc, RESETS)"
