include = "signoff/hase_gbx.limits.toml"
design = "build/eco5/base/src/hase_gbx.json"

[[mode]]
name = "func"
sdc = ["build/eco5/base/src/constraints/hase_gbx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco5/base/src/constraints/hase_gbx_shift.sdc"]

# The register files count with the specification's power for IR alone, so
# their views here carry no internal power of their own (make final writes
# them). Timing and pins are the kit's typical view at every corner.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco5/base/src/tb/models/fakeregfile_64x64.sv"]
lib = { slow = "build/memory_views/fakeregfile_64x64.lib", typical = "build/memory_views/fakeregfile_64x64.lib", fast = "build/memory_views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco5/base/src/tb/models/fakeregfile_128x64.sv"]
lib = { slow = "build/memory_views/fakeregfile_128x64.lib", typical = "build/memory_views/fakeregfile_128x64.lib", fast = "build/memory_views/fakeregfile_128x64.lib" }

# The lane partition is that of ECO 4. Its abstract and one timing view a
# corner come from its ECO 4 routed layout, and its GDS is merged into the
# top's. Its own sign-off run is that of hase_lane_eco5.toml, its ECO 4
# configuration with the feed points of this top, in ECO 5's folder.
[[macro]]
name = "hase_lane"
lef = "build/eco4/hase_lane/abstract/hase_lane.lef"
gds = "build/eco4/hase_lane/results/10_final.gds"
report = "build/eco5/base/hase_lane_signoff/report.json"
lib = { slow = "build/eco4/hase_lane/abstract/hase_lane_ss.lib", typical = "build/eco4/hase_lane/abstract/hase_lane_tt.lib", fast = "build/eco4/hase_lane/abstract/hase_lane_ff.lib" }

# Each partition's registers sit behind its own clock tree, so the top's
# tree reaches the partition's clock pins early by that insertion delay at
# each corner. The pins are clocked apart from the top's registers, and the
# partition's registers share the top registers' mean arrival.
[[timing.offset]]
name = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
reason = "partition clock pins, reached early by the partition's own clock tree insertion delay so that its registers share the top registers' mean arrival"

# Scan ports in the functional mode carry no data; their SDC keeps them
# bounded at a tenth of their chain's clock period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# Ports that the register block leaves unread or constant
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are addressed by 32-bit word, so the two byte-address bits are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]",
         "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
         "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
         "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
         "axi_wdata[30]", "axi_wdata[31]",
         "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no register field lies in write data bits 5 to 7 or 9 to 31, so those bits and the strobes of the two upper bytes are ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only, and the low bit of both codes is 0"

# Clock-domain crossings and asynchronous resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_host_n", "rst_line_n", "rst_axi_n"]
to = ["u_reset_host.stage1_q", "u_reset_host.stage2_q", "u_reset_line.stage1_q", "u_reset_line.stage2_q", "u_reset_axi.stage1_q", "u_reset_axi.stage2_q", "u_reset_exchange_host.stage1_q", "u_reset_exchange_host.stage2_q", "u_reset_exchange_axi.stage1_q", "u_reset_exchange_axi.stage2_q", "u_reset_exchange_release.stage1_q", "u_reset_exchange_release.stage2_q", "u_reset_host_axi.stage1_q", "u_reset_host_axi.stage2_q", "u_reset_axi_port.stage1_q", "u_reset_axi_port.stage2_q"]
reason = "each raw reset is asserted asynchronously and released through its two-stage reset synchronizer; the exchanges between the register block and the host domain catch both the host and the AXI pin in one in each domain, the register block catches the host pin in one of its own, and the AXI handshake outputs have one of their own; scan mode holds them inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_regs.bist_request_q", "u_lane_control.control_request_q", "u_lane_control.control_ack_q", "u_lane_control.status_request_q", "u_lane_control.status_ack_q", "u_lane_control.wake_request_q", "u_lane_control.wake_ack_q", "u_lane_control.run_request_q", "u_lane_control.run_ack_q", "u_lane_control.line_alive_q"]
reason = "request and acknowledge toggles or levels between the register block, the host half and the line half of lane control, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_exchange_release.stage2_q"]
gated_by = ["u_reset_exchange_host.stage2_q"]
reason = "the register half's exchange reset, caught from either pin and released after the register half has left its reset, which the host half's synchronizer takes together with the host's own catch of either pin, so that the host half stays in reset from the pin until after the register half has left it"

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
to = ["u_lane_control.line_mask_q", "u_lane_control.line_bypass_q", "u_lane_control.line_open_q", "u_lane_control.line_clk_en_q", "u_lane_control.line_bypass_lanes_q", "u_lane_control.line_reset_n_q"]
gated_by = ["u_lane_control.u_sync_wake_request.stage2_q"]
reason = "lane mask and bypass, held by the host half while its wake request is up and taken by the line half, with the partitions' line resets, when the synchronized request rises"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL leaves scan_in unread and ties scan_out low"

# ECO 5 lays out a new top on release 1.4's partition, in the footprint of
# release 1.4's routed top: its outline, ports, pins and pin order, with
# nothing excepted.
[frozen]
start = "build/eco4/hase_gbx/results/10_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "footprint of release 1.4's top, which ECO 5 keeps"

[files]
synth = "build/eco5/base/hase_gbx/synth/1_synth.v"
def = "build/eco5/base/hase_gbx/results/10_final.def"
gds = "build/eco5/base/hase_gbx/results/10_final.gds"

# Power from the bench's workload run, over the window in which all four
# lanes carry the power virus. Bumps stand on a 50 um grid from the die's
# origin and alternate VDD and VSS along rows and columns, and each pad
# lands on every M9 strap of its net that lies wholly under it. The feed
# points lie along those straps within the pad, every 4 um. The grid stage
# writes them beside the layout,
# and make power-sources copies them here, so run it whenever the bumps or
# the M9 straps move.
[power]
workload = "test=workload"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
# Generated by make power-sources LEVEL=hase_gbx from the grid stage's feed points
sources.VDD = [
  ["M9", 3.000, 2.151], ["M9", 3.000, 6.151], ["M9", 3.000, 92.000], ["M9", 3.000, 96.000],
  ["M9", 3.000, 100.000], ["M9", 3.000, 104.000], ["M9", 3.000, 108.000], ["M9", 3.000, 192.000],
  ["M9", 3.000, 196.000], ["M9", 3.000, 200.000], ["M9", 3.000, 204.000], ["M9", 3.000, 208.000],
  ["M9", 3.000, 292.000], ["M9", 3.000, 296.000], ["M9", 3.000, 300.000], ["M9", 3.000, 304.000],
  ["M9", 3.000, 308.000], ["M9", 45.000, 42.000], ["M9", 45.000, 46.000], ["M9", 45.000, 50.000],
  ["M9", 45.000, 54.000], ["M9", 45.000, 58.000], ["M9", 51.000, 42.000], ["M9", 51.000, 46.000],
  ["M9", 51.000, 50.000], ["M9", 51.000, 54.000], ["M9", 51.000, 58.000], ["M9", 57.000, 42.000],
  ["M9", 57.000, 46.000], ["M9", 57.000, 50.000], ["M9", 57.000, 54.000], ["M9", 57.000, 58.000],
  ["M9", 45.000, 142.000], ["M9", 45.000, 146.000], ["M9", 45.000, 150.000], ["M9", 45.000, 154.000],
  ["M9", 45.000, 158.000], ["M9", 51.000, 142.000], ["M9", 51.000, 146.000], ["M9", 51.000, 150.000],
  ["M9", 51.000, 154.000], ["M9", 51.000, 158.000], ["M9", 57.000, 142.000], ["M9", 57.000, 146.000],
  ["M9", 57.000, 150.000], ["M9", 57.000, 154.000], ["M9", 57.000, 158.000], ["M9", 45.000, 242.000],
  ["M9", 45.000, 246.000], ["M9", 45.000, 250.000], ["M9", 45.000, 254.000], ["M9", 45.000, 258.000],
  ["M9", 51.000, 242.000], ["M9", 51.000, 246.000], ["M9", 51.000, 250.000], ["M9", 51.000, 254.000],
  ["M9", 51.000, 258.000], ["M9", 57.000, 242.000], ["M9", 57.000, 246.000], ["M9", 57.000, 250.000],
  ["M9", 57.000, 254.000], ["M9", 57.000, 258.000], ["M9", 93.000, 2.151], ["M9", 93.000, 6.151],
  ["M9", 99.000, 2.151], ["M9", 99.000, 6.151], ["M9", 105.000, 2.151], ["M9", 105.000, 6.151],
  ["M9", 93.000, 92.000], ["M9", 93.000, 96.000], ["M9", 93.000, 100.000], ["M9", 93.000, 104.000],
  ["M9", 93.000, 108.000], ["M9", 99.000, 92.000], ["M9", 99.000, 96.000], ["M9", 99.000, 100.000],
  ["M9", 99.000, 104.000], ["M9", 99.000, 108.000], ["M9", 105.000, 92.000], ["M9", 105.000, 96.000],
  ["M9", 105.000, 100.000], ["M9", 105.000, 104.000], ["M9", 105.000, 108.000], ["M9", 93.000, 192.000],
  ["M9", 93.000, 196.000], ["M9", 93.000, 200.000], ["M9", 93.000, 204.000], ["M9", 93.000, 208.000],
  ["M9", 99.000, 192.000], ["M9", 99.000, 196.000], ["M9", 99.000, 200.000], ["M9", 99.000, 204.000],
  ["M9", 99.000, 208.000], ["M9", 105.000, 192.000], ["M9", 105.000, 196.000], ["M9", 105.000, 200.000],
  ["M9", 105.000, 204.000], ["M9", 105.000, 208.000], ["M9", 93.000, 292.000], ["M9", 93.000, 296.000],
  ["M9", 93.000, 300.000], ["M9", 93.000, 304.000], ["M9", 93.000, 308.000], ["M9", 99.000, 292.000],
  ["M9", 99.000, 296.000], ["M9", 99.000, 300.000], ["M9", 99.000, 304.000], ["M9", 99.000, 308.000],
  ["M9", 105.000, 292.000], ["M9", 105.000, 296.000], ["M9", 105.000, 300.000], ["M9", 105.000, 304.000],
  ["M9", 105.000, 308.000], ["M9", 147.000, 42.000], ["M9", 147.000, 46.000], ["M9", 147.000, 50.000],
  ["M9", 147.000, 54.000], ["M9", 147.000, 58.000], ["M9", 153.000, 42.000], ["M9", 153.000, 46.000],
  ["M9", 153.000, 50.000], ["M9", 153.000, 54.000], ["M9", 153.000, 58.000], ["M9", 147.000, 142.000],
  ["M9", 147.000, 146.000], ["M9", 147.000, 150.000], ["M9", 147.000, 154.000], ["M9", 147.000, 158.000],
  ["M9", 153.000, 142.000], ["M9", 153.000, 146.000], ["M9", 153.000, 150.000], ["M9", 153.000, 154.000],
  ["M9", 153.000, 158.000], ["M9", 147.000, 242.000], ["M9", 147.000, 246.000], ["M9", 147.000, 250.000],
  ["M9", 147.000, 254.000], ["M9", 147.000, 258.000], ["M9", 153.000, 242.000], ["M9", 153.000, 246.000],
  ["M9", 153.000, 250.000], ["M9", 153.000, 254.000], ["M9", 153.000, 258.000]
]
sources.VSS = [
  ["M9", 6.000, 42.000], ["M9", 6.000, 46.000], ["M9", 6.000, 50.000], ["M9", 6.000, 54.000],
  ["M9", 6.000, 58.000], ["M9", 6.000, 142.000], ["M9", 6.000, 146.000], ["M9", 6.000, 150.000],
  ["M9", 6.000, 154.000], ["M9", 6.000, 158.000], ["M9", 6.000, 242.000], ["M9", 6.000, 246.000],
  ["M9", 6.000, 250.000], ["M9", 6.000, 254.000], ["M9", 6.000, 258.000], ["M9", 48.000, 2.151],
  ["M9", 48.000, 6.151], ["M9", 54.000, 2.151], ["M9", 54.000, 6.151], ["M9", 48.000, 92.000],
  ["M9", 48.000, 96.000], ["M9", 48.000, 100.000], ["M9", 48.000, 104.000], ["M9", 48.000, 108.000],
  ["M9", 54.000, 92.000], ["M9", 54.000, 96.000], ["M9", 54.000, 100.000], ["M9", 54.000, 104.000],
  ["M9", 54.000, 108.000], ["M9", 48.000, 192.000], ["M9", 48.000, 196.000], ["M9", 48.000, 200.000],
  ["M9", 48.000, 204.000], ["M9", 48.000, 208.000], ["M9", 54.000, 192.000], ["M9", 54.000, 196.000],
  ["M9", 54.000, 200.000], ["M9", 54.000, 204.000], ["M9", 54.000, 208.000], ["M9", 48.000, 292.000],
  ["M9", 48.000, 296.000], ["M9", 48.000, 300.000], ["M9", 48.000, 304.000], ["M9", 48.000, 308.000],
  ["M9", 54.000, 292.000], ["M9", 54.000, 296.000], ["M9", 54.000, 300.000], ["M9", 54.000, 304.000],
  ["M9", 54.000, 308.000], ["M9", 96.000, 42.000], ["M9", 96.000, 46.000], ["M9", 96.000, 50.000],
  ["M9", 96.000, 54.000], ["M9", 96.000, 58.000], ["M9", 102.000, 42.000], ["M9", 102.000, 46.000],
  ["M9", 102.000, 50.000], ["M9", 102.000, 54.000], ["M9", 102.000, 58.000], ["M9", 96.000, 142.000],
  ["M9", 96.000, 146.000], ["M9", 96.000, 150.000], ["M9", 96.000, 154.000], ["M9", 96.000, 158.000],
  ["M9", 102.000, 142.000], ["M9", 102.000, 146.000], ["M9", 102.000, 150.000], ["M9", 102.000, 154.000],
  ["M9", 102.000, 158.000], ["M9", 96.000, 242.000], ["M9", 96.000, 246.000], ["M9", 96.000, 250.000],
  ["M9", 96.000, 254.000], ["M9", 96.000, 258.000], ["M9", 102.000, 242.000], ["M9", 102.000, 246.000],
  ["M9", 102.000, 250.000], ["M9", 102.000, 254.000], ["M9", 102.000, 258.000], ["M9", 144.000, 2.151],
  ["M9", 144.000, 6.151], ["M9", 150.000, 2.151], ["M9", 150.000, 6.151], ["M9", 156.000, 2.151],
  ["M9", 156.000, 6.151], ["M9", 144.000, 92.000], ["M9", 144.000, 96.000], ["M9", 144.000, 100.000],
  ["M9", 144.000, 104.000], ["M9", 144.000, 108.000], ["M9", 150.000, 92.000], ["M9", 150.000, 96.000],
  ["M9", 150.000, 100.000], ["M9", 150.000, 104.000], ["M9", 150.000, 108.000], ["M9", 156.000, 92.000],
  ["M9", 156.000, 96.000], ["M9", 156.000, 100.000], ["M9", 156.000, 104.000], ["M9", 156.000, 108.000],
  ["M9", 144.000, 192.000], ["M9", 144.000, 196.000], ["M9", 144.000, 200.000], ["M9", 144.000, 204.000],
  ["M9", 144.000, 208.000], ["M9", 150.000, 192.000], ["M9", 150.000, 196.000], ["M9", 150.000, 200.000],
  ["M9", 150.000, 204.000], ["M9", 150.000, 208.000], ["M9", 156.000, 192.000], ["M9", 156.000, 196.000],
  ["M9", 156.000, 200.000], ["M9", 156.000, 204.000], ["M9", 156.000, 208.000], ["M9", 144.000, 292.000],
  ["M9", 144.000, 296.000], ["M9", 144.000, 300.000], ["M9", 144.000, 304.000], ["M9", 144.000, 308.000],
  ["M9", 150.000, 292.000], ["M9", 150.000, 296.000], ["M9", 150.000, 300.000], ["M9", 150.000, 304.000],
  ["M9", 150.000, 308.000], ["M9", 156.000, 292.000], ["M9", 156.000, 296.000], ["M9", 156.000, 300.000],
  ["M9", 156.000, 304.000], ["M9", 156.000, 308.000]
]
# End of generated feed points
