include = "signoff/adm_top.limits.toml"
design = "designs/adm_top.json"

[files]
synth = "build/syn/adm_top/synth.v"
def = "build/pnr/adm_top/final/adm_top.def"
gds = "build/pnr/adm_top/final/adm_top.gds"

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
sdc = ["sdc/adm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/adm_top.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/adm_top.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# PARTITION
[[macro]]
name = "adm_pipe"
lef = "build/pnr/adm_pipe/views/adm_pipe.lef"
gds = "build/pnr/adm_pipe/final/adm_pipe.gds"
lib = { slow = "build/pnr/adm_pipe/views/adm_pipe_slow.lib", typical = "build/pnr/adm_pipe/views/adm_pipe_typical.lib", fast = "build/pnr/adm_pipe/views/adm_pipe_fast.lib" }

# PORT BUDGETS
# The locked budgets name the sign-off modes in which each link is specified. The links are also timed in the
# other modes, at the same budgets; the scan ports take 40 % of the core period in func and capture.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "verdict_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "release_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "thru_in*"
modes = ["shift"]
input_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "thru_out*"
modes = ["shift"]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
