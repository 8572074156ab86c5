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
