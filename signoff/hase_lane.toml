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
