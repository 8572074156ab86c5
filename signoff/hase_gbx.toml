include = "signoff/hase_gbx.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/hase_gbx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hase_gbx_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The lane partition is a hardened block; its views come from its own layout.
[[macro]]
name = "hase_lane"

# Scan ports in the functional mode carry no data; their SDC keeps them
# bounded at a tenth of their chain's clock period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# Clock-domain crossings and asynchronous resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_host_n", "rst_line_n", "rst_axi_n"]
to = ["u_reset_host.stage1_q", "u_reset_host.stage2_q", "u_reset_line.stage1_q", "u_reset_line.stage2_q", "u_reset_axi.stage1_q", "u_reset_axi.stage2_q"]
reason = "each raw reset is asserted asynchronously and released through its two-stage reset synchronizer; scan mode holds it inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_regs.bist_request_q", "u_lane_control.control_request_q", "u_lane_control.control_ack_q", "u_lane_control.status_request_q", "u_lane_control.status_ack_q", "u_lane_control.wake_request_q", "u_lane_control.wake_ack_q", "u_lane_control.run_request_q", "u_lane_control.run_ack_q", "u_lane_control.line_alive_q"]
reason = "request and acknowledge toggles or levels between the register block, the host half and the line half of lane control, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_control.control_shadow_q"]
to = ["u_lane_control.control_enable_q", "u_lane_control.control_bypass_q"]
gated_by = ["u_lane_control.u_sync_control_request.stage2_q"]
reason = "lane enables and bypass, held in the shadow register until the host acknowledges the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_lane_control.snapshot_q"]
to = ["u_lane_control.status_q", "u_lane_control.axi_events_q"]
gated_by = ["u_lane_control.u_sync_status_request.stage2_q"]
reason = "status snapshot, held by the host half until the register block acknowledges the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_lane_control.active_mask_q", "u_lane_control.active_bypass_q"]
to = ["u_lane_control.line_mask_q", "u_lane_control.line_bypass_q", "u_lane_control.line_open_q", "u_lane_control.line_clk_en_q", "u_lane_control.line_bypass_lanes_q"]
gated_by = ["u_lane_control.u_sync_wake_request.stage2_q"]
reason = "lane mask and bypass, held by the host half while its wake request is up and taken by the line half when the synchronized request rises"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL leaves scan_in unread and ties scan_out low"

[files]
synth = "build/hase_gbx/synth/1_synth.v"
