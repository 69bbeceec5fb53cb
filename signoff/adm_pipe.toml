include = "signoff/adm_pipe.limits.toml"
design = "designs/adm_pipe.json"

[files]
synth = "build/syn/adm_pipe/synth.v"
def = "build/pnr/adm_pipe/final/adm_pipe.def"
gds = "build/pnr/adm_pipe/final/adm_pipe.gds"

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/adm_shift_window.sv", "models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/adm_shift_window.sv", "models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/adm_shift_window.sv", "models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/adm_shift_window.sv", "models/fakeram7_256x32.sv"]

# MODES
# Every mode carries the group clock spread that the top's tree is built to.
[[mode]]
name = "func"
sdc = ["sdc/adm_pipe.sdc", "sdc/adm_pipe_spread.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/adm_pipe.sdc", "sdc/adm_pipe_spread.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/adm_pipe.sdc", "sdc/adm_pipe_spread.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# IGNORED INPUT BITS
[[allow]]
what = "unread_input"
names = ["desc_data[9]", "release_data[0]", "release_data[1]", "release_data[2]", "release_data[3]", "release_data[4]", "release_data[5]", "release_data[6]", "release_data[7]", "release_data[8]", "release_data[9]", "release_data[10]", "release_data[11]", "release_data[12]", "release_data[13]", "release_data[14]", "release_data[15]", "release_data[16]"]
reason = "descriptor bit 9 and release bits 16 to 0 are ignored in every format (interface, Descriptor and Release)"

# PORT BUDGETS
# Derived from the top's budgets in the plan (Clocks and budgets): every partition pin is registered, and the
# partition keeps 250 ps of each core cycle. Scan data meets the top's 40 % of the shift period plus 1 ns of
# the top's wires.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
