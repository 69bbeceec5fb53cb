include = "signoff/adm_pipe.limits.toml"
design = "designs/adm_pipe.json"

[files]
synth = "build/syn/adm_pipe/synth.v"
def = "build/pnr/adm_pipe/final/adm_pipe.def"
gds = "build/pnr/adm_pipe/final/adm_pipe.gds"

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["sdc/adm_pipe.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/adm_pipe.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/adm_pipe.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
