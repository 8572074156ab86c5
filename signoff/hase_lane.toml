include = "signoff/hase_lane.limits.toml"
design = "designs/hase_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/hase_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hase_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Port budgets of the partition, as shares of each port's clock period. The
# partition's SDC derives them from the top's registers, buffers and wires.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clock-domain crossings between clk_host and clk_line
[[crossing]]
scheme = "synchroniser"
from = ["u_eb_write.gray_q", "u_eb_read.overflow_q", "u_eb_read.underflow_q", "u_lane_bist.request_q", "u_lane_bist.acknowledge_q"]
reason = "Gray write pointer of the elastic buffer, its sticky overflow and underflow flags, and the BIST request and acknowledge toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_bist.inverse_q"]
to = ["u_lane_bist.line_inverse_q"]
gated_by = ["u_lane_bist.u_request_sync.stage2_q"]
reason = "pass flag, held by the host engine while its request is open and taken by the line checker when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_lane_bist.line_fail_q"]
to = ["u_lane_bist.fail_q"]
gated_by = ["u_lane_bist.u_acknowledge_sync.stage2_q"]
reason = "elastic-buffer result, held by the line checker from its acknowledge on and taken by the host engine when the synchronized acknowledge matches its request"

[[crossing]]
scheme = "static"
from = ["u_lane_bist.select_q"]
to = ["g_eb_bank[*].u_ram.u_macro.raddr_in", "g_eb_bank[*].u_ram.u_macro.ren_in"]
reason = "BIST select on the buffer's read pins changes only while the line side is flushed and reads nothing, before and after a test"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL leaves scan_in unread and ties scan_out low"

[files]
synth = "build/hase_lane/synth/1_synth.v"
