include = "signoff/hase_lane.limits.toml"
design = "designs/hase_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/hase_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hase_lane_shift.sdc"]

# The register files count with the specification's power for IR alone, so
# their views here carry no internal power of their own (make final writes
# them). Timing and pins are the kit's typical view at every corner.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
lib = { slow = "build/memory_views/fakeregfile_64x64.lib", typical = "build/memory_views/fakeregfile_64x64.lib", fast = "build/memory_views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = { slow = "build/memory_views/fakeregfile_128x64.lib", typical = "build/memory_views/fakeregfile_128x64.lib", fast = "build/memory_views/fakeregfile_128x64.lib" }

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
def = "build/hase_lane/results/10_final.def"
gds = "build/hase_lane/results/10_final.gds"

# Power from the top's workload run over the window in which all four
# lanes carry the power virus, with lane 0 standing for the partition.
# Without the window the bring-up would dilute the virus's power. The
# partition's supply pins are its M6 straps, and the top feeds them where
# its M7 straps cross them, through via arrays. The feed
# points are those crossings, at the partition's place in the top's
# floorplan (x = 47.4 um, M7 straps every 10.8 um for each net), and move
# with it. Each point lies within the 0.544 um width of its M7 strap.
[power]
workload = "test=workload"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
sources.VDD = [
  ["M6", 9.748, 3.185], ["M6", 20.548, 3.185], ["M6", 31.348, 3.185], ["M6", 42.148, 3.185],
  ["M6", 52.948, 3.185], ["M6", 63.748, 3.185], ["M6", 74.548, 3.185], ["M6", 85.348, 3.185],
  ["M6", 96.148, 3.185], ["M6", 9.748, 5.885], ["M6", 20.548, 5.885], ["M6", 31.348, 5.885],
  ["M6", 42.148, 5.885], ["M6", 52.948, 5.885], ["M6", 63.748, 5.885], ["M6", 74.548, 5.885],
  ["M6", 85.348, 5.885], ["M6", 96.148, 5.885], ["M6", 9.748, 8.585], ["M6", 20.548, 8.585],
  ["M6", 31.348, 8.585], ["M6", 42.148, 8.585], ["M6", 52.948, 8.585], ["M6", 63.748, 8.585],
  ["M6", 74.548, 8.585], ["M6", 85.348, 8.585], ["M6", 96.148, 8.585], ["M6", 9.748, 11.285],
  ["M6", 20.548, 11.285], ["M6", 31.348, 11.285], ["M6", 42.148, 11.285], ["M6", 52.948, 11.285],
  ["M6", 63.748, 11.285], ["M6", 74.548, 11.285], ["M6", 85.348, 11.285], ["M6", 96.148, 11.285],
  ["M6", 9.748, 13.985], ["M6", 20.548, 13.985], ["M6", 31.348, 13.985], ["M6", 42.148, 13.985],
  ["M6", 52.948, 13.985], ["M6", 63.748, 13.985], ["M6", 74.548, 13.985], ["M6", 85.348, 13.985],
  ["M6", 96.148, 13.985], ["M6", 9.748, 16.685], ["M6", 20.548, 16.685], ["M6", 31.348, 16.685],
  ["M6", 42.148, 16.685], ["M6", 52.948, 16.685], ["M6", 63.748, 16.685], ["M6", 74.548, 16.685],
  ["M6", 85.348, 16.685], ["M6", 96.148, 16.685], ["M6", 9.748, 19.385], ["M6", 20.548, 19.385],
  ["M6", 31.348, 19.385], ["M6", 42.148, 19.385], ["M6", 52.948, 19.385], ["M6", 63.748, 19.385],
  ["M6", 74.548, 19.385], ["M6", 85.348, 19.385], ["M6", 96.148, 19.385], ["M6", 9.748, 22.085],
  ["M6", 20.548, 22.085], ["M6", 31.348, 22.085], ["M6", 42.148, 22.085], ["M6", 52.948, 22.085],
  ["M6", 63.748, 22.085], ["M6", 74.548, 22.085], ["M6", 85.348, 22.085], ["M6", 96.148, 22.085],
  ["M6", 9.748, 24.785], ["M6", 20.548, 24.785], ["M6", 31.348, 24.785], ["M6", 42.148, 24.785],
  ["M6", 52.948, 24.785], ["M6", 63.748, 24.785], ["M6", 74.548, 24.785], ["M6", 85.348, 24.785],
  ["M6", 96.148, 24.785], ["M6", 9.748, 27.485], ["M6", 20.548, 27.485], ["M6", 31.348, 27.485],
  ["M6", 42.148, 27.485], ["M6", 52.948, 27.485], ["M6", 63.748, 27.485], ["M6", 74.548, 27.485],
  ["M6", 85.348, 27.485], ["M6", 96.148, 27.485], ["M6", 9.748, 30.185], ["M6", 20.548, 30.185],
  ["M6", 31.348, 30.185], ["M6", 42.148, 30.185], ["M6", 52.948, 30.185], ["M6", 63.748, 30.185],
  ["M6", 74.548, 30.185], ["M6", 85.348, 30.185], ["M6", 96.148, 30.185], ["M6", 9.748, 32.885],
  ["M6", 20.548, 32.885], ["M6", 31.348, 32.885], ["M6", 42.148, 32.885], ["M6", 52.948, 32.885],
  ["M6", 63.748, 32.885], ["M6", 74.548, 32.885], ["M6", 85.348, 32.885], ["M6", 96.148, 32.885],
  ["M6", 9.748, 35.585], ["M6", 20.548, 35.585], ["M6", 31.348, 35.585], ["M6", 42.148, 35.585],
  ["M6", 52.948, 35.585], ["M6", 63.748, 35.585], ["M6", 74.548, 35.585], ["M6", 85.348, 35.585],
  ["M6", 96.148, 35.585], ["M6", 9.748, 38.285], ["M6", 20.548, 38.285], ["M6", 31.348, 38.285],
  ["M6", 42.148, 38.285], ["M6", 52.948, 38.285], ["M6", 63.748, 38.285], ["M6", 74.548, 38.285],
  ["M6", 85.348, 38.285], ["M6", 96.148, 38.285], ["M6", 9.748, 40.985], ["M6", 20.548, 40.985],
  ["M6", 31.348, 40.985], ["M6", 42.148, 40.985], ["M6", 52.948, 40.985], ["M6", 63.748, 40.985],
  ["M6", 74.548, 40.985], ["M6", 85.348, 40.985], ["M6", 96.148, 40.985], ["M6", 9.748, 43.685],
  ["M6", 20.548, 43.685], ["M6", 31.348, 43.685], ["M6", 42.148, 43.685], ["M6", 52.948, 43.685],
  ["M6", 63.748, 43.685], ["M6", 74.548, 43.685], ["M6", 85.348, 43.685], ["M6", 96.148, 43.685],
  ["M6", 9.748, 46.385], ["M6", 20.548, 46.385], ["M6", 31.348, 46.385], ["M6", 42.148, 46.385],
  ["M6", 52.948, 46.385], ["M6", 63.748, 46.385], ["M6", 74.548, 46.385], ["M6", 85.348, 46.385],
  ["M6", 96.148, 46.385], ["M6", 9.748, 49.085], ["M6", 20.548, 49.085], ["M6", 31.348, 49.085],
  ["M6", 42.148, 49.085], ["M6", 52.948, 49.085], ["M6", 63.748, 49.085], ["M6", 74.548, 49.085],
  ["M6", 85.348, 49.085], ["M6", 96.148, 49.085], ["M6", 9.748, 51.785], ["M6", 20.548, 51.785],
  ["M6", 31.348, 51.785], ["M6", 42.148, 51.785], ["M6", 52.948, 51.785], ["M6", 63.748, 51.785],
  ["M6", 74.548, 51.785], ["M6", 85.348, 51.785], ["M6", 96.148, 51.785], ["M6", 9.748, 54.485],
  ["M6", 20.548, 54.485], ["M6", 31.348, 54.485], ["M6", 42.148, 54.485], ["M6", 52.948, 54.485],
  ["M6", 63.748, 54.485], ["M6", 74.548, 54.485], ["M6", 85.348, 54.485], ["M6", 96.148, 54.485],
  ["M6", 9.748, 57.185], ["M6", 20.548, 57.185], ["M6", 31.348, 57.185], ["M6", 42.148, 57.185],
  ["M6", 52.948, 57.185], ["M6", 63.748, 57.185], ["M6", 74.548, 57.185], ["M6", 85.348, 57.185],
  ["M6", 96.148, 57.185], ["M6", 9.748, 59.885], ["M6", 20.548, 59.885], ["M6", 31.348, 59.885],
  ["M6", 42.148, 59.885], ["M6", 52.948, 59.885], ["M6", 63.748, 59.885], ["M6", 74.548, 59.885],
  ["M6", 85.348, 59.885], ["M6", 96.148, 59.885], ["M6", 9.748, 62.585], ["M6", 20.548, 62.585],
  ["M6", 31.348, 62.585], ["M6", 42.148, 62.585], ["M6", 52.948, 62.585], ["M6", 63.748, 62.585],
  ["M6", 74.548, 62.585], ["M6", 85.348, 62.585], ["M6", 96.148, 62.585], ["M6", 9.748, 65.285],
  ["M6", 20.548, 65.285], ["M6", 31.348, 65.285], ["M6", 42.148, 65.285], ["M6", 52.948, 65.285],
  ["M6", 63.748, 65.285], ["M6", 74.548, 65.285], ["M6", 85.348, 65.285], ["M6", 96.148, 65.285],
  ["M6", 9.748, 67.985], ["M6", 20.548, 67.985], ["M6", 31.348, 67.985], ["M6", 42.148, 67.985],
  ["M6", 52.948, 67.985], ["M6", 63.748, 67.985], ["M6", 74.548, 67.985], ["M6", 85.348, 67.985],
  ["M6", 96.148, 67.985]
]
sources.VSS = [
  ["M6", 4.348, 2.673], ["M6", 15.148, 2.673], ["M6", 25.948, 2.673], ["M6", 36.748, 2.673],
  ["M6", 47.548, 2.673], ["M6", 58.348, 2.673], ["M6", 69.148, 2.673], ["M6", 79.948, 2.673],
  ["M6", 90.748, 2.673], ["M6", 101.548, 2.673], ["M6", 4.348, 5.373], ["M6", 15.148, 5.373],
  ["M6", 25.948, 5.373], ["M6", 36.748, 5.373], ["M6", 47.548, 5.373], ["M6", 58.348, 5.373],
  ["M6", 69.148, 5.373], ["M6", 79.948, 5.373], ["M6", 90.748, 5.373], ["M6", 101.548, 5.373],
  ["M6", 4.348, 8.073], ["M6", 15.148, 8.073], ["M6", 25.948, 8.073], ["M6", 36.748, 8.073],
  ["M6", 47.548, 8.073], ["M6", 58.348, 8.073], ["M6", 69.148, 8.073], ["M6", 79.948, 8.073],
  ["M6", 90.748, 8.073], ["M6", 101.548, 8.073], ["M6", 4.348, 10.773], ["M6", 15.148, 10.773],
  ["M6", 25.948, 10.773], ["M6", 36.748, 10.773], ["M6", 47.548, 10.773], ["M6", 58.348, 10.773],
  ["M6", 69.148, 10.773], ["M6", 79.948, 10.773], ["M6", 90.748, 10.773], ["M6", 101.548, 10.773],
  ["M6", 4.348, 13.473], ["M6", 15.148, 13.473], ["M6", 25.948, 13.473], ["M6", 36.748, 13.473],
  ["M6", 47.548, 13.473], ["M6", 58.348, 13.473], ["M6", 69.148, 13.473], ["M6", 79.948, 13.473],
  ["M6", 90.748, 13.473], ["M6", 101.548, 13.473], ["M6", 4.348, 16.173], ["M6", 15.148, 16.173],
  ["M6", 25.948, 16.173], ["M6", 36.748, 16.173], ["M6", 47.548, 16.173], ["M6", 58.348, 16.173],
  ["M6", 69.148, 16.173], ["M6", 79.948, 16.173], ["M6", 90.748, 16.173], ["M6", 101.548, 16.173],
  ["M6", 4.348, 18.873], ["M6", 15.148, 18.873], ["M6", 25.948, 18.873], ["M6", 36.748, 18.873],
  ["M6", 47.548, 18.873], ["M6", 58.348, 18.873], ["M6", 69.148, 18.873], ["M6", 79.948, 18.873],
  ["M6", 90.748, 18.873], ["M6", 101.548, 18.873], ["M6", 4.348, 21.573], ["M6", 15.148, 21.573],
  ["M6", 25.948, 21.573], ["M6", 36.748, 21.573], ["M6", 47.548, 21.573], ["M6", 58.348, 21.573],
  ["M6", 69.148, 21.573], ["M6", 79.948, 21.573], ["M6", 90.748, 21.573], ["M6", 101.548, 21.573],
  ["M6", 4.348, 24.273], ["M6", 15.148, 24.273], ["M6", 25.948, 24.273], ["M6", 36.748, 24.273],
  ["M6", 47.548, 24.273], ["M6", 58.348, 24.273], ["M6", 69.148, 24.273], ["M6", 79.948, 24.273],
  ["M6", 90.748, 24.273], ["M6", 101.548, 24.273], ["M6", 4.348, 26.973], ["M6", 15.148, 26.973],
  ["M6", 25.948, 26.973], ["M6", 36.748, 26.973], ["M6", 47.548, 26.973], ["M6", 58.348, 26.973],
  ["M6", 69.148, 26.973], ["M6", 79.948, 26.973], ["M6", 90.748, 26.973], ["M6", 101.548, 26.973],
  ["M6", 4.348, 29.673], ["M6", 15.148, 29.673], ["M6", 25.948, 29.673], ["M6", 36.748, 29.673],
  ["M6", 47.548, 29.673], ["M6", 58.348, 29.673], ["M6", 69.148, 29.673], ["M6", 79.948, 29.673],
  ["M6", 90.748, 29.673], ["M6", 101.548, 29.673], ["M6", 4.348, 32.373], ["M6", 15.148, 32.373],
  ["M6", 25.948, 32.373], ["M6", 36.748, 32.373], ["M6", 47.548, 32.373], ["M6", 58.348, 32.373],
  ["M6", 69.148, 32.373], ["M6", 79.948, 32.373], ["M6", 90.748, 32.373], ["M6", 101.548, 32.373],
  ["M6", 4.348, 35.073], ["M6", 15.148, 35.073], ["M6", 25.948, 35.073], ["M6", 36.748, 35.073],
  ["M6", 47.548, 35.073], ["M6", 58.348, 35.073], ["M6", 69.148, 35.073], ["M6", 79.948, 35.073],
  ["M6", 90.748, 35.073], ["M6", 101.548, 35.073], ["M6", 4.348, 37.773], ["M6", 15.148, 37.773],
  ["M6", 25.948, 37.773], ["M6", 36.748, 37.773], ["M6", 47.548, 37.773], ["M6", 58.348, 37.773],
  ["M6", 69.148, 37.773], ["M6", 79.948, 37.773], ["M6", 90.748, 37.773], ["M6", 101.548, 37.773],
  ["M6", 4.348, 40.473], ["M6", 15.148, 40.473], ["M6", 25.948, 40.473], ["M6", 36.748, 40.473],
  ["M6", 47.548, 40.473], ["M6", 58.348, 40.473], ["M6", 69.148, 40.473], ["M6", 79.948, 40.473],
  ["M6", 90.748, 40.473], ["M6", 101.548, 40.473], ["M6", 4.348, 43.173], ["M6", 15.148, 43.173],
  ["M6", 25.948, 43.173], ["M6", 36.748, 43.173], ["M6", 47.548, 43.173], ["M6", 58.348, 43.173],
  ["M6", 69.148, 43.173], ["M6", 79.948, 43.173], ["M6", 90.748, 43.173], ["M6", 101.548, 43.173],
  ["M6", 4.348, 45.873], ["M6", 15.148, 45.873], ["M6", 25.948, 45.873], ["M6", 36.748, 45.873],
  ["M6", 47.548, 45.873], ["M6", 58.348, 45.873], ["M6", 69.148, 45.873], ["M6", 79.948, 45.873],
  ["M6", 90.748, 45.873], ["M6", 101.548, 45.873], ["M6", 4.348, 48.573], ["M6", 15.148, 48.573],
  ["M6", 25.948, 48.573], ["M6", 36.748, 48.573], ["M6", 47.548, 48.573], ["M6", 58.348, 48.573],
  ["M6", 69.148, 48.573], ["M6", 79.948, 48.573], ["M6", 90.748, 48.573], ["M6", 101.548, 48.573],
  ["M6", 4.348, 51.273], ["M6", 15.148, 51.273], ["M6", 25.948, 51.273], ["M6", 36.748, 51.273],
  ["M6", 47.548, 51.273], ["M6", 58.348, 51.273], ["M6", 69.148, 51.273], ["M6", 79.948, 51.273],
  ["M6", 90.748, 51.273], ["M6", 101.548, 51.273], ["M6", 4.348, 53.973], ["M6", 15.148, 53.973],
  ["M6", 25.948, 53.973], ["M6", 36.748, 53.973], ["M6", 47.548, 53.973], ["M6", 58.348, 53.973],
  ["M6", 69.148, 53.973], ["M6", 79.948, 53.973], ["M6", 90.748, 53.973], ["M6", 101.548, 53.973],
  ["M6", 4.348, 56.673], ["M6", 15.148, 56.673], ["M6", 25.948, 56.673], ["M6", 36.748, 56.673],
  ["M6", 47.548, 56.673], ["M6", 58.348, 56.673], ["M6", 69.148, 56.673], ["M6", 79.948, 56.673],
  ["M6", 90.748, 56.673], ["M6", 101.548, 56.673], ["M6", 4.348, 59.373], ["M6", 15.148, 59.373],
  ["M6", 25.948, 59.373], ["M6", 36.748, 59.373], ["M6", 47.548, 59.373], ["M6", 58.348, 59.373],
  ["M6", 69.148, 59.373], ["M6", 79.948, 59.373], ["M6", 90.748, 59.373], ["M6", 101.548, 59.373],
  ["M6", 4.348, 62.073], ["M6", 15.148, 62.073], ["M6", 25.948, 62.073], ["M6", 36.748, 62.073],
  ["M6", 47.548, 62.073], ["M6", 58.348, 62.073], ["M6", 69.148, 62.073], ["M6", 79.948, 62.073],
  ["M6", 90.748, 62.073], ["M6", 101.548, 62.073], ["M6", 4.348, 64.773], ["M6", 15.148, 64.773],
  ["M6", 25.948, 64.773], ["M6", 36.748, 64.773], ["M6", 47.548, 64.773], ["M6", 58.348, 64.773],
  ["M6", 69.148, 64.773], ["M6", 79.948, 64.773], ["M6", 90.748, 64.773], ["M6", 101.548, 64.773],
  ["M6", 4.348, 67.473], ["M6", 15.148, 67.473], ["M6", 25.948, 67.473], ["M6", 36.748, 67.473],
  ["M6", 47.548, 67.473], ["M6", 58.348, 67.473], ["M6", 69.148, 67.473], ["M6", 79.948, 67.473],
  ["M6", 90.748, 67.473], ["M6", 101.548, 67.473]
]



