include = "signoff/adm_top.limits.toml"
design = "designs/adm_top.json"

# The constraint audit of the top times every port and pin pair, and takes over an hour at 80,000 cells.
patience = 3

[files]
synth = "build/syn/adm_top/synth.v"
def = "build/pnr/adm_top/final/adm_top.def"
gds = "build/pnr/adm_top/final/adm_top.gds"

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
# The locked budgets name the sign-off modes in which each link is specified. The scan ports take 40 % of the
# core period in func and capture. The functional outputs keep their budgets in shift. The functional inputs
# have no setup path there, and their hold is timed against the catch-all entry.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "desc_ready"
modes = ["shift"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "verdict_valid"
modes = ["shift"]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "verdict_data*"
modes = ["shift"]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "release_ready"
modes = ["shift"]
output_ns = [0.0, 0.625]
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

# POWER FEED
# The grid is fed from the bump array that the grid script writes (bumps_power.toml among its results): one 16 um
# bump of each rail every 50 um, centred on the die, VDD from (15, 15) um and VSS from (40, 40) um. Each pad sits
# on a pair of M9 straps of its rail and feeds each of them along the whole pad, at eight points 2 um apart.
[power]
sources.VDD = [
  ["M9", 13.75, 8.0], ["M9", 13.75, 10.0], ["M9", 13.75, 12.0], ["M9", 13.75, 14.0], ["M9", 13.75, 16.0], ["M9", 13.75, 18.0], ["M9", 13.75, 20.0], ["M9", 13.75, 22.0],
  ["M9", 16.25, 8.0], ["M9", 16.25, 10.0], ["M9", 16.25, 12.0], ["M9", 16.25, 14.0], ["M9", 16.25, 16.0], ["M9", 16.25, 18.0], ["M9", 16.25, 20.0], ["M9", 16.25, 22.0],
  ["M9", 13.75, 58.0], ["M9", 13.75, 60.0], ["M9", 13.75, 62.0], ["M9", 13.75, 64.0], ["M9", 13.75, 66.0], ["M9", 13.75, 68.0], ["M9", 13.75, 70.0], ["M9", 13.75, 72.0],
  ["M9", 16.25, 58.0], ["M9", 16.25, 60.0], ["M9", 16.25, 62.0], ["M9", 16.25, 64.0], ["M9", 16.25, 66.0], ["M9", 16.25, 68.0], ["M9", 16.25, 70.0], ["M9", 16.25, 72.0],
  ["M9", 13.75, 108.0], ["M9", 13.75, 110.0], ["M9", 13.75, 112.0], ["M9", 13.75, 114.0], ["M9", 13.75, 116.0], ["M9", 13.75, 118.0], ["M9", 13.75, 120.0], ["M9", 13.75, 122.0],
  ["M9", 16.25, 108.0], ["M9", 16.25, 110.0], ["M9", 16.25, 112.0], ["M9", 16.25, 114.0], ["M9", 16.25, 116.0], ["M9", 16.25, 118.0], ["M9", 16.25, 120.0], ["M9", 16.25, 122.0],
  ["M9", 13.75, 158.0], ["M9", 13.75, 160.0], ["M9", 13.75, 162.0], ["M9", 13.75, 164.0], ["M9", 13.75, 166.0], ["M9", 13.75, 168.0], ["M9", 13.75, 170.0], ["M9", 13.75, 172.0],
  ["M9", 16.25, 158.0], ["M9", 16.25, 160.0], ["M9", 16.25, 162.0], ["M9", 16.25, 164.0], ["M9", 16.25, 166.0], ["M9", 16.25, 168.0], ["M9", 16.25, 170.0], ["M9", 16.25, 172.0],
  ["M9", 13.75, 208.0], ["M9", 13.75, 210.0], ["M9", 13.75, 212.0], ["M9", 13.75, 214.0], ["M9", 13.75, 216.0], ["M9", 13.75, 218.0], ["M9", 13.75, 220.0], ["M9", 13.75, 222.0],
  ["M9", 16.25, 208.0], ["M9", 16.25, 210.0], ["M9", 16.25, 212.0], ["M9", 16.25, 214.0], ["M9", 16.25, 216.0], ["M9", 16.25, 218.0], ["M9", 16.25, 220.0], ["M9", 16.25, 222.0],
  ["M9", 13.75, 258.0], ["M9", 13.75, 260.0], ["M9", 13.75, 262.0], ["M9", 13.75, 264.0], ["M9", 13.75, 266.0], ["M9", 13.75, 268.0], ["M9", 13.75, 270.0], ["M9", 13.75, 272.0],
  ["M9", 16.25, 258.0], ["M9", 16.25, 260.0], ["M9", 16.25, 262.0], ["M9", 16.25, 264.0], ["M9", 16.25, 266.0], ["M9", 16.25, 268.0], ["M9", 16.25, 270.0], ["M9", 16.25, 272.0],
  ["M9", 13.75, 308.0], ["M9", 13.75, 310.0], ["M9", 13.75, 312.0], ["M9", 13.75, 314.0], ["M9", 13.75, 316.0], ["M9", 13.75, 318.0], ["M9", 13.75, 320.0], ["M9", 13.75, 322.0],
  ["M9", 16.25, 308.0], ["M9", 16.25, 310.0], ["M9", 16.25, 312.0], ["M9", 16.25, 314.0], ["M9", 16.25, 316.0], ["M9", 16.25, 318.0], ["M9", 16.25, 320.0], ["M9", 16.25, 322.0],
  ["M9", 63.75, 8.0], ["M9", 63.75, 10.0], ["M9", 63.75, 12.0], ["M9", 63.75, 14.0], ["M9", 63.75, 16.0], ["M9", 63.75, 18.0], ["M9", 63.75, 20.0], ["M9", 63.75, 22.0],
  ["M9", 66.25, 8.0], ["M9", 66.25, 10.0], ["M9", 66.25, 12.0], ["M9", 66.25, 14.0], ["M9", 66.25, 16.0], ["M9", 66.25, 18.0], ["M9", 66.25, 20.0], ["M9", 66.25, 22.0],
  ["M9", 63.75, 58.0], ["M9", 63.75, 60.0], ["M9", 63.75, 62.0], ["M9", 63.75, 64.0], ["M9", 63.75, 66.0], ["M9", 63.75, 68.0], ["M9", 63.75, 70.0], ["M9", 63.75, 72.0],
  ["M9", 66.25, 58.0], ["M9", 66.25, 60.0], ["M9", 66.25, 62.0], ["M9", 66.25, 64.0], ["M9", 66.25, 66.0], ["M9", 66.25, 68.0], ["M9", 66.25, 70.0], ["M9", 66.25, 72.0],
  ["M9", 63.75, 108.0], ["M9", 63.75, 110.0], ["M9", 63.75, 112.0], ["M9", 63.75, 114.0], ["M9", 63.75, 116.0], ["M9", 63.75, 118.0], ["M9", 63.75, 120.0], ["M9", 63.75, 122.0],
  ["M9", 66.25, 108.0], ["M9", 66.25, 110.0], ["M9", 66.25, 112.0], ["M9", 66.25, 114.0], ["M9", 66.25, 116.0], ["M9", 66.25, 118.0], ["M9", 66.25, 120.0], ["M9", 66.25, 122.0],
  ["M9", 63.75, 158.0], ["M9", 63.75, 160.0], ["M9", 63.75, 162.0], ["M9", 63.75, 164.0], ["M9", 63.75, 166.0], ["M9", 63.75, 168.0], ["M9", 63.75, 170.0], ["M9", 63.75, 172.0],
  ["M9", 66.25, 158.0], ["M9", 66.25, 160.0], ["M9", 66.25, 162.0], ["M9", 66.25, 164.0], ["M9", 66.25, 166.0], ["M9", 66.25, 168.0], ["M9", 66.25, 170.0], ["M9", 66.25, 172.0],
  ["M9", 63.75, 208.0], ["M9", 63.75, 210.0], ["M9", 63.75, 212.0], ["M9", 63.75, 214.0], ["M9", 63.75, 216.0], ["M9", 63.75, 218.0], ["M9", 63.75, 220.0], ["M9", 63.75, 222.0],
  ["M9", 66.25, 208.0], ["M9", 66.25, 210.0], ["M9", 66.25, 212.0], ["M9", 66.25, 214.0], ["M9", 66.25, 216.0], ["M9", 66.25, 218.0], ["M9", 66.25, 220.0], ["M9", 66.25, 222.0],
  ["M9", 63.75, 258.0], ["M9", 63.75, 260.0], ["M9", 63.75, 262.0], ["M9", 63.75, 264.0], ["M9", 63.75, 266.0], ["M9", 63.75, 268.0], ["M9", 63.75, 270.0], ["M9", 63.75, 272.0],
  ["M9", 66.25, 258.0], ["M9", 66.25, 260.0], ["M9", 66.25, 262.0], ["M9", 66.25, 264.0], ["M9", 66.25, 266.0], ["M9", 66.25, 268.0], ["M9", 66.25, 270.0], ["M9", 66.25, 272.0],
  ["M9", 63.75, 308.0], ["M9", 63.75, 310.0], ["M9", 63.75, 312.0], ["M9", 63.75, 314.0], ["M9", 63.75, 316.0], ["M9", 63.75, 318.0], ["M9", 63.75, 320.0], ["M9", 63.75, 322.0],
  ["M9", 66.25, 308.0], ["M9", 66.25, 310.0], ["M9", 66.25, 312.0], ["M9", 66.25, 314.0], ["M9", 66.25, 316.0], ["M9", 66.25, 318.0], ["M9", 66.25, 320.0], ["M9", 66.25, 322.0],
  ["M9", 113.75, 8.0], ["M9", 113.75, 10.0], ["M9", 113.75, 12.0], ["M9", 113.75, 14.0], ["M9", 113.75, 16.0], ["M9", 113.75, 18.0], ["M9", 113.75, 20.0], ["M9", 113.75, 22.0],
  ["M9", 116.25, 8.0], ["M9", 116.25, 10.0], ["M9", 116.25, 12.0], ["M9", 116.25, 14.0], ["M9", 116.25, 16.0], ["M9", 116.25, 18.0], ["M9", 116.25, 20.0], ["M9", 116.25, 22.0],
  ["M9", 113.75, 58.0], ["M9", 113.75, 60.0], ["M9", 113.75, 62.0], ["M9", 113.75, 64.0], ["M9", 113.75, 66.0], ["M9", 113.75, 68.0], ["M9", 113.75, 70.0], ["M9", 113.75, 72.0],
  ["M9", 116.25, 58.0], ["M9", 116.25, 60.0], ["M9", 116.25, 62.0], ["M9", 116.25, 64.0], ["M9", 116.25, 66.0], ["M9", 116.25, 68.0], ["M9", 116.25, 70.0], ["M9", 116.25, 72.0],
  ["M9", 113.75, 108.0], ["M9", 113.75, 110.0], ["M9", 113.75, 112.0], ["M9", 113.75, 114.0], ["M9", 113.75, 116.0], ["M9", 113.75, 118.0], ["M9", 113.75, 120.0], ["M9", 113.75, 122.0],
  ["M9", 116.25, 108.0], ["M9", 116.25, 110.0], ["M9", 116.25, 112.0], ["M9", 116.25, 114.0], ["M9", 116.25, 116.0], ["M9", 116.25, 118.0], ["M9", 116.25, 120.0], ["M9", 116.25, 122.0],
  ["M9", 113.75, 158.0], ["M9", 113.75, 160.0], ["M9", 113.75, 162.0], ["M9", 113.75, 164.0], ["M9", 113.75, 166.0], ["M9", 113.75, 168.0], ["M9", 113.75, 170.0], ["M9", 113.75, 172.0],
  ["M9", 116.25, 158.0], ["M9", 116.25, 160.0], ["M9", 116.25, 162.0], ["M9", 116.25, 164.0], ["M9", 116.25, 166.0], ["M9", 116.25, 168.0], ["M9", 116.25, 170.0], ["M9", 116.25, 172.0],
  ["M9", 113.75, 208.0], ["M9", 113.75, 210.0], ["M9", 113.75, 212.0], ["M9", 113.75, 214.0], ["M9", 113.75, 216.0], ["M9", 113.75, 218.0], ["M9", 113.75, 220.0], ["M9", 113.75, 222.0],
  ["M9", 116.25, 208.0], ["M9", 116.25, 210.0], ["M9", 116.25, 212.0], ["M9", 116.25, 214.0], ["M9", 116.25, 216.0], ["M9", 116.25, 218.0], ["M9", 116.25, 220.0], ["M9", 116.25, 222.0],
  ["M9", 113.75, 258.0], ["M9", 113.75, 260.0], ["M9", 113.75, 262.0], ["M9", 113.75, 264.0], ["M9", 113.75, 266.0], ["M9", 113.75, 268.0], ["M9", 113.75, 270.0], ["M9", 113.75, 272.0],
  ["M9", 116.25, 258.0], ["M9", 116.25, 260.0], ["M9", 116.25, 262.0], ["M9", 116.25, 264.0], ["M9", 116.25, 266.0], ["M9", 116.25, 268.0], ["M9", 116.25, 270.0], ["M9", 116.25, 272.0],
  ["M9", 113.75, 308.0], ["M9", 113.75, 310.0], ["M9", 113.75, 312.0], ["M9", 113.75, 314.0], ["M9", 113.75, 316.0], ["M9", 113.75, 318.0], ["M9", 113.75, 320.0], ["M9", 113.75, 322.0],
  ["M9", 116.25, 308.0], ["M9", 116.25, 310.0], ["M9", 116.25, 312.0], ["M9", 116.25, 314.0], ["M9", 116.25, 316.0], ["M9", 116.25, 318.0], ["M9", 116.25, 320.0], ["M9", 116.25, 322.0],
  ["M9", 163.75, 8.0], ["M9", 163.75, 10.0], ["M9", 163.75, 12.0], ["M9", 163.75, 14.0], ["M9", 163.75, 16.0], ["M9", 163.75, 18.0], ["M9", 163.75, 20.0], ["M9", 163.75, 22.0],
  ["M9", 166.25, 8.0], ["M9", 166.25, 10.0], ["M9", 166.25, 12.0], ["M9", 166.25, 14.0], ["M9", 166.25, 16.0], ["M9", 166.25, 18.0], ["M9", 166.25, 20.0], ["M9", 166.25, 22.0],
  ["M9", 163.75, 58.0], ["M9", 163.75, 60.0], ["M9", 163.75, 62.0], ["M9", 163.75, 64.0], ["M9", 163.75, 66.0], ["M9", 163.75, 68.0], ["M9", 163.75, 70.0], ["M9", 163.75, 72.0],
  ["M9", 166.25, 58.0], ["M9", 166.25, 60.0], ["M9", 166.25, 62.0], ["M9", 166.25, 64.0], ["M9", 166.25, 66.0], ["M9", 166.25, 68.0], ["M9", 166.25, 70.0], ["M9", 166.25, 72.0],
  ["M9", 163.75, 108.0], ["M9", 163.75, 110.0], ["M9", 163.75, 112.0], ["M9", 163.75, 114.0], ["M9", 163.75, 116.0], ["M9", 163.75, 118.0], ["M9", 163.75, 120.0], ["M9", 163.75, 122.0],
  ["M9", 166.25, 108.0], ["M9", 166.25, 110.0], ["M9", 166.25, 112.0], ["M9", 166.25, 114.0], ["M9", 166.25, 116.0], ["M9", 166.25, 118.0], ["M9", 166.25, 120.0], ["M9", 166.25, 122.0],
  ["M9", 163.75, 158.0], ["M9", 163.75, 160.0], ["M9", 163.75, 162.0], ["M9", 163.75, 164.0], ["M9", 163.75, 166.0], ["M9", 163.75, 168.0], ["M9", 163.75, 170.0], ["M9", 163.75, 172.0],
  ["M9", 166.25, 158.0], ["M9", 166.25, 160.0], ["M9", 166.25, 162.0], ["M9", 166.25, 164.0], ["M9", 166.25, 166.0], ["M9", 166.25, 168.0], ["M9", 166.25, 170.0], ["M9", 166.25, 172.0],
  ["M9", 163.75, 208.0], ["M9", 163.75, 210.0], ["M9", 163.75, 212.0], ["M9", 163.75, 214.0], ["M9", 163.75, 216.0], ["M9", 163.75, 218.0], ["M9", 163.75, 220.0], ["M9", 163.75, 222.0],
  ["M9", 166.25, 208.0], ["M9", 166.25, 210.0], ["M9", 166.25, 212.0], ["M9", 166.25, 214.0], ["M9", 166.25, 216.0], ["M9", 166.25, 218.0], ["M9", 166.25, 220.0], ["M9", 166.25, 222.0],
  ["M9", 163.75, 258.0], ["M9", 163.75, 260.0], ["M9", 163.75, 262.0], ["M9", 163.75, 264.0], ["M9", 163.75, 266.0], ["M9", 163.75, 268.0], ["M9", 163.75, 270.0], ["M9", 163.75, 272.0],
  ["M9", 166.25, 258.0], ["M9", 166.25, 260.0], ["M9", 166.25, 262.0], ["M9", 166.25, 264.0], ["M9", 166.25, 266.0], ["M9", 166.25, 268.0], ["M9", 166.25, 270.0], ["M9", 166.25, 272.0],
  ["M9", 163.75, 308.0], ["M9", 163.75, 310.0], ["M9", 163.75, 312.0], ["M9", 163.75, 314.0], ["M9", 163.75, 316.0], ["M9", 163.75, 318.0], ["M9", 163.75, 320.0], ["M9", 163.75, 322.0],
  ["M9", 166.25, 308.0], ["M9", 166.25, 310.0], ["M9", 166.25, 312.0], ["M9", 166.25, 314.0], ["M9", 166.25, 316.0], ["M9", 166.25, 318.0], ["M9", 166.25, 320.0], ["M9", 166.25, 322.0],
  ["M9", 213.75, 8.0], ["M9", 213.75, 10.0], ["M9", 213.75, 12.0], ["M9", 213.75, 14.0], ["M9", 213.75, 16.0], ["M9", 213.75, 18.0], ["M9", 213.75, 20.0], ["M9", 213.75, 22.0],
  ["M9", 216.25, 8.0], ["M9", 216.25, 10.0], ["M9", 216.25, 12.0], ["M9", 216.25, 14.0], ["M9", 216.25, 16.0], ["M9", 216.25, 18.0], ["M9", 216.25, 20.0], ["M9", 216.25, 22.0],
  ["M9", 213.75, 58.0], ["M9", 213.75, 60.0], ["M9", 213.75, 62.0], ["M9", 213.75, 64.0], ["M9", 213.75, 66.0], ["M9", 213.75, 68.0], ["M9", 213.75, 70.0], ["M9", 213.75, 72.0],
  ["M9", 216.25, 58.0], ["M9", 216.25, 60.0], ["M9", 216.25, 62.0], ["M9", 216.25, 64.0], ["M9", 216.25, 66.0], ["M9", 216.25, 68.0], ["M9", 216.25, 70.0], ["M9", 216.25, 72.0],
  ["M9", 213.75, 108.0], ["M9", 213.75, 110.0], ["M9", 213.75, 112.0], ["M9", 213.75, 114.0], ["M9", 213.75, 116.0], ["M9", 213.75, 118.0], ["M9", 213.75, 120.0], ["M9", 213.75, 122.0],
  ["M9", 216.25, 108.0], ["M9", 216.25, 110.0], ["M9", 216.25, 112.0], ["M9", 216.25, 114.0], ["M9", 216.25, 116.0], ["M9", 216.25, 118.0], ["M9", 216.25, 120.0], ["M9", 216.25, 122.0],
  ["M9", 213.75, 158.0], ["M9", 213.75, 160.0], ["M9", 213.75, 162.0], ["M9", 213.75, 164.0], ["M9", 213.75, 166.0], ["M9", 213.75, 168.0], ["M9", 213.75, 170.0], ["M9", 213.75, 172.0],
  ["M9", 216.25, 158.0], ["M9", 216.25, 160.0], ["M9", 216.25, 162.0], ["M9", 216.25, 164.0], ["M9", 216.25, 166.0], ["M9", 216.25, 168.0], ["M9", 216.25, 170.0], ["M9", 216.25, 172.0],
  ["M9", 213.75, 208.0], ["M9", 213.75, 210.0], ["M9", 213.75, 212.0], ["M9", 213.75, 214.0], ["M9", 213.75, 216.0], ["M9", 213.75, 218.0], ["M9", 213.75, 220.0], ["M9", 213.75, 222.0],
  ["M9", 216.25, 208.0], ["M9", 216.25, 210.0], ["M9", 216.25, 212.0], ["M9", 216.25, 214.0], ["M9", 216.25, 216.0], ["M9", 216.25, 218.0], ["M9", 216.25, 220.0], ["M9", 216.25, 222.0],
  ["M9", 213.75, 258.0], ["M9", 213.75, 260.0], ["M9", 213.75, 262.0], ["M9", 213.75, 264.0], ["M9", 213.75, 266.0], ["M9", 213.75, 268.0], ["M9", 213.75, 270.0], ["M9", 213.75, 272.0],
  ["M9", 216.25, 258.0], ["M9", 216.25, 260.0], ["M9", 216.25, 262.0], ["M9", 216.25, 264.0], ["M9", 216.25, 266.0], ["M9", 216.25, 268.0], ["M9", 216.25, 270.0], ["M9", 216.25, 272.0],
  ["M9", 213.75, 308.0], ["M9", 213.75, 310.0], ["M9", 213.75, 312.0], ["M9", 213.75, 314.0], ["M9", 213.75, 316.0], ["M9", 213.75, 318.0], ["M9", 213.75, 320.0], ["M9", 213.75, 322.0],
  ["M9", 216.25, 308.0], ["M9", 216.25, 310.0], ["M9", 216.25, 312.0], ["M9", 216.25, 314.0], ["M9", 216.25, 316.0], ["M9", 216.25, 318.0], ["M9", 216.25, 320.0], ["M9", 216.25, 322.0],
  ["M9", 263.75, 8.0], ["M9", 263.75, 10.0], ["M9", 263.75, 12.0], ["M9", 263.75, 14.0], ["M9", 263.75, 16.0], ["M9", 263.75, 18.0], ["M9", 263.75, 20.0], ["M9", 263.75, 22.0],
  ["M9", 266.25, 8.0], ["M9", 266.25, 10.0], ["M9", 266.25, 12.0], ["M9", 266.25, 14.0], ["M9", 266.25, 16.0], ["M9", 266.25, 18.0], ["M9", 266.25, 20.0], ["M9", 266.25, 22.0],
  ["M9", 263.75, 58.0], ["M9", 263.75, 60.0], ["M9", 263.75, 62.0], ["M9", 263.75, 64.0], ["M9", 263.75, 66.0], ["M9", 263.75, 68.0], ["M9", 263.75, 70.0], ["M9", 263.75, 72.0],
  ["M9", 266.25, 58.0], ["M9", 266.25, 60.0], ["M9", 266.25, 62.0], ["M9", 266.25, 64.0], ["M9", 266.25, 66.0], ["M9", 266.25, 68.0], ["M9", 266.25, 70.0], ["M9", 266.25, 72.0],
  ["M9", 263.75, 108.0], ["M9", 263.75, 110.0], ["M9", 263.75, 112.0], ["M9", 263.75, 114.0], ["M9", 263.75, 116.0], ["M9", 263.75, 118.0], ["M9", 263.75, 120.0], ["M9", 263.75, 122.0],
  ["M9", 266.25, 108.0], ["M9", 266.25, 110.0], ["M9", 266.25, 112.0], ["M9", 266.25, 114.0], ["M9", 266.25, 116.0], ["M9", 266.25, 118.0], ["M9", 266.25, 120.0], ["M9", 266.25, 122.0],
  ["M9", 263.75, 158.0], ["M9", 263.75, 160.0], ["M9", 263.75, 162.0], ["M9", 263.75, 164.0], ["M9", 263.75, 166.0], ["M9", 263.75, 168.0], ["M9", 263.75, 170.0], ["M9", 263.75, 172.0],
  ["M9", 266.25, 158.0], ["M9", 266.25, 160.0], ["M9", 266.25, 162.0], ["M9", 266.25, 164.0], ["M9", 266.25, 166.0], ["M9", 266.25, 168.0], ["M9", 266.25, 170.0], ["M9", 266.25, 172.0],
  ["M9", 263.75, 208.0], ["M9", 263.75, 210.0], ["M9", 263.75, 212.0], ["M9", 263.75, 214.0], ["M9", 263.75, 216.0], ["M9", 263.75, 218.0], ["M9", 263.75, 220.0], ["M9", 263.75, 222.0],
  ["M9", 266.25, 208.0], ["M9", 266.25, 210.0], ["M9", 266.25, 212.0], ["M9", 266.25, 214.0], ["M9", 266.25, 216.0], ["M9", 266.25, 218.0], ["M9", 266.25, 220.0], ["M9", 266.25, 222.0],
  ["M9", 263.75, 258.0], ["M9", 263.75, 260.0], ["M9", 263.75, 262.0], ["M9", 263.75, 264.0], ["M9", 263.75, 266.0], ["M9", 263.75, 268.0], ["M9", 263.75, 270.0], ["M9", 263.75, 272.0],
  ["M9", 266.25, 258.0], ["M9", 266.25, 260.0], ["M9", 266.25, 262.0], ["M9", 266.25, 264.0], ["M9", 266.25, 266.0], ["M9", 266.25, 268.0], ["M9", 266.25, 270.0], ["M9", 266.25, 272.0],
  ["M9", 263.75, 308.0], ["M9", 263.75, 310.0], ["M9", 263.75, 312.0], ["M9", 263.75, 314.0], ["M9", 263.75, 316.0], ["M9", 263.75, 318.0], ["M9", 263.75, 320.0], ["M9", 263.75, 322.0],
  ["M9", 266.25, 308.0], ["M9", 266.25, 310.0], ["M9", 266.25, 312.0], ["M9", 266.25, 314.0], ["M9", 266.25, 316.0], ["M9", 266.25, 318.0], ["M9", 266.25, 320.0], ["M9", 266.25, 322.0],
  ["M9", 313.75, 8.0], ["M9", 313.75, 10.0], ["M9", 313.75, 12.0], ["M9", 313.75, 14.0], ["M9", 313.75, 16.0], ["M9", 313.75, 18.0], ["M9", 313.75, 20.0], ["M9", 313.75, 22.0],
  ["M9", 316.25, 8.0], ["M9", 316.25, 10.0], ["M9", 316.25, 12.0], ["M9", 316.25, 14.0], ["M9", 316.25, 16.0], ["M9", 316.25, 18.0], ["M9", 316.25, 20.0], ["M9", 316.25, 22.0],
  ["M9", 313.75, 58.0], ["M9", 313.75, 60.0], ["M9", 313.75, 62.0], ["M9", 313.75, 64.0], ["M9", 313.75, 66.0], ["M9", 313.75, 68.0], ["M9", 313.75, 70.0], ["M9", 313.75, 72.0],
  ["M9", 316.25, 58.0], ["M9", 316.25, 60.0], ["M9", 316.25, 62.0], ["M9", 316.25, 64.0], ["M9", 316.25, 66.0], ["M9", 316.25, 68.0], ["M9", 316.25, 70.0], ["M9", 316.25, 72.0],
  ["M9", 313.75, 108.0], ["M9", 313.75, 110.0], ["M9", 313.75, 112.0], ["M9", 313.75, 114.0], ["M9", 313.75, 116.0], ["M9", 313.75, 118.0], ["M9", 313.75, 120.0], ["M9", 313.75, 122.0],
  ["M9", 316.25, 108.0], ["M9", 316.25, 110.0], ["M9", 316.25, 112.0], ["M9", 316.25, 114.0], ["M9", 316.25, 116.0], ["M9", 316.25, 118.0], ["M9", 316.25, 120.0], ["M9", 316.25, 122.0],
  ["M9", 313.75, 158.0], ["M9", 313.75, 160.0], ["M9", 313.75, 162.0], ["M9", 313.75, 164.0], ["M9", 313.75, 166.0], ["M9", 313.75, 168.0], ["M9", 313.75, 170.0], ["M9", 313.75, 172.0],
  ["M9", 316.25, 158.0], ["M9", 316.25, 160.0], ["M9", 316.25, 162.0], ["M9", 316.25, 164.0], ["M9", 316.25, 166.0], ["M9", 316.25, 168.0], ["M9", 316.25, 170.0], ["M9", 316.25, 172.0],
  ["M9", 313.75, 208.0], ["M9", 313.75, 210.0], ["M9", 313.75, 212.0], ["M9", 313.75, 214.0], ["M9", 313.75, 216.0], ["M9", 313.75, 218.0], ["M9", 313.75, 220.0], ["M9", 313.75, 222.0],
  ["M9", 316.25, 208.0], ["M9", 316.25, 210.0], ["M9", 316.25, 212.0], ["M9", 316.25, 214.0], ["M9", 316.25, 216.0], ["M9", 316.25, 218.0], ["M9", 316.25, 220.0], ["M9", 316.25, 222.0],
  ["M9", 313.75, 258.0], ["M9", 313.75, 260.0], ["M9", 313.75, 262.0], ["M9", 313.75, 264.0], ["M9", 313.75, 266.0], ["M9", 313.75, 268.0], ["M9", 313.75, 270.0], ["M9", 313.75, 272.0],
  ["M9", 316.25, 258.0], ["M9", 316.25, 260.0], ["M9", 316.25, 262.0], ["M9", 316.25, 264.0], ["M9", 316.25, 266.0], ["M9", 316.25, 268.0], ["M9", 316.25, 270.0], ["M9", 316.25, 272.0],
  ["M9", 313.75, 308.0], ["M9", 313.75, 310.0], ["M9", 313.75, 312.0], ["M9", 313.75, 314.0], ["M9", 313.75, 316.0], ["M9", 313.75, 318.0], ["M9", 313.75, 320.0], ["M9", 313.75, 322.0],
  ["M9", 316.25, 308.0], ["M9", 316.25, 310.0], ["M9", 316.25, 312.0], ["M9", 316.25, 314.0], ["M9", 316.25, 316.0], ["M9", 316.25, 318.0], ["M9", 316.25, 320.0], ["M9", 316.25, 322.0],
  ["M9", 363.75, 8.0], ["M9", 363.75, 10.0], ["M9", 363.75, 12.0], ["M9", 363.75, 14.0], ["M9", 363.75, 16.0], ["M9", 363.75, 18.0], ["M9", 363.75, 20.0], ["M9", 363.75, 22.0],
  ["M9", 366.25, 8.0], ["M9", 366.25, 10.0], ["M9", 366.25, 12.0], ["M9", 366.25, 14.0], ["M9", 366.25, 16.0], ["M9", 366.25, 18.0], ["M9", 366.25, 20.0], ["M9", 366.25, 22.0],
  ["M9", 363.75, 58.0], ["M9", 363.75, 60.0], ["M9", 363.75, 62.0], ["M9", 363.75, 64.0], ["M9", 363.75, 66.0], ["M9", 363.75, 68.0], ["M9", 363.75, 70.0], ["M9", 363.75, 72.0],
  ["M9", 366.25, 58.0], ["M9", 366.25, 60.0], ["M9", 366.25, 62.0], ["M9", 366.25, 64.0], ["M9", 366.25, 66.0], ["M9", 366.25, 68.0], ["M9", 366.25, 70.0], ["M9", 366.25, 72.0],
  ["M9", 363.75, 108.0], ["M9", 363.75, 110.0], ["M9", 363.75, 112.0], ["M9", 363.75, 114.0], ["M9", 363.75, 116.0], ["M9", 363.75, 118.0], ["M9", 363.75, 120.0], ["M9", 363.75, 122.0],
  ["M9", 366.25, 108.0], ["M9", 366.25, 110.0], ["M9", 366.25, 112.0], ["M9", 366.25, 114.0], ["M9", 366.25, 116.0], ["M9", 366.25, 118.0], ["M9", 366.25, 120.0], ["M9", 366.25, 122.0],
  ["M9", 363.75, 158.0], ["M9", 363.75, 160.0], ["M9", 363.75, 162.0], ["M9", 363.75, 164.0], ["M9", 363.75, 166.0], ["M9", 363.75, 168.0], ["M9", 363.75, 170.0], ["M9", 363.75, 172.0],
  ["M9", 366.25, 158.0], ["M9", 366.25, 160.0], ["M9", 366.25, 162.0], ["M9", 366.25, 164.0], ["M9", 366.25, 166.0], ["M9", 366.25, 168.0], ["M9", 366.25, 170.0], ["M9", 366.25, 172.0],
  ["M9", 363.75, 208.0], ["M9", 363.75, 210.0], ["M9", 363.75, 212.0], ["M9", 363.75, 214.0], ["M9", 363.75, 216.0], ["M9", 363.75, 218.0], ["M9", 363.75, 220.0], ["M9", 363.75, 222.0],
  ["M9", 366.25, 208.0], ["M9", 366.25, 210.0], ["M9", 366.25, 212.0], ["M9", 366.25, 214.0], ["M9", 366.25, 216.0], ["M9", 366.25, 218.0], ["M9", 366.25, 220.0], ["M9", 366.25, 222.0],
  ["M9", 363.75, 258.0], ["M9", 363.75, 260.0], ["M9", 363.75, 262.0], ["M9", 363.75, 264.0], ["M9", 363.75, 266.0], ["M9", 363.75, 268.0], ["M9", 363.75, 270.0], ["M9", 363.75, 272.0],
  ["M9", 366.25, 258.0], ["M9", 366.25, 260.0], ["M9", 366.25, 262.0], ["M9", 366.25, 264.0], ["M9", 366.25, 266.0], ["M9", 366.25, 268.0], ["M9", 366.25, 270.0], ["M9", 366.25, 272.0],
  ["M9", 363.75, 308.0], ["M9", 363.75, 310.0], ["M9", 363.75, 312.0], ["M9", 363.75, 314.0], ["M9", 363.75, 316.0], ["M9", 363.75, 318.0], ["M9", 363.75, 320.0], ["M9", 363.75, 322.0],
  ["M9", 366.25, 308.0], ["M9", 366.25, 310.0], ["M9", 366.25, 312.0], ["M9", 366.25, 314.0], ["M9", 366.25, 316.0], ["M9", 366.25, 318.0], ["M9", 366.25, 320.0], ["M9", 366.25, 322.0],
  ["M9", 413.75, 8.0], ["M9", 413.75, 10.0], ["M9", 413.75, 12.0], ["M9", 413.75, 14.0], ["M9", 413.75, 16.0], ["M9", 413.75, 18.0], ["M9", 413.75, 20.0], ["M9", 413.75, 22.0],
  ["M9", 416.25, 8.0], ["M9", 416.25, 10.0], ["M9", 416.25, 12.0], ["M9", 416.25, 14.0], ["M9", 416.25, 16.0], ["M9", 416.25, 18.0], ["M9", 416.25, 20.0], ["M9", 416.25, 22.0],
  ["M9", 413.75, 58.0], ["M9", 413.75, 60.0], ["M9", 413.75, 62.0], ["M9", 413.75, 64.0], ["M9", 413.75, 66.0], ["M9", 413.75, 68.0], ["M9", 413.75, 70.0], ["M9", 413.75, 72.0],
  ["M9", 416.25, 58.0], ["M9", 416.25, 60.0], ["M9", 416.25, 62.0], ["M9", 416.25, 64.0], ["M9", 416.25, 66.0], ["M9", 416.25, 68.0], ["M9", 416.25, 70.0], ["M9", 416.25, 72.0],
  ["M9", 413.75, 108.0], ["M9", 413.75, 110.0], ["M9", 413.75, 112.0], ["M9", 413.75, 114.0], ["M9", 413.75, 116.0], ["M9", 413.75, 118.0], ["M9", 413.75, 120.0], ["M9", 413.75, 122.0],
  ["M9", 416.25, 108.0], ["M9", 416.25, 110.0], ["M9", 416.25, 112.0], ["M9", 416.25, 114.0], ["M9", 416.25, 116.0], ["M9", 416.25, 118.0], ["M9", 416.25, 120.0], ["M9", 416.25, 122.0],
  ["M9", 413.75, 158.0], ["M9", 413.75, 160.0], ["M9", 413.75, 162.0], ["M9", 413.75, 164.0], ["M9", 413.75, 166.0], ["M9", 413.75, 168.0], ["M9", 413.75, 170.0], ["M9", 413.75, 172.0],
  ["M9", 416.25, 158.0], ["M9", 416.25, 160.0], ["M9", 416.25, 162.0], ["M9", 416.25, 164.0], ["M9", 416.25, 166.0], ["M9", 416.25, 168.0], ["M9", 416.25, 170.0], ["M9", 416.25, 172.0],
  ["M9", 413.75, 208.0], ["M9", 413.75, 210.0], ["M9", 413.75, 212.0], ["M9", 413.75, 214.0], ["M9", 413.75, 216.0], ["M9", 413.75, 218.0], ["M9", 413.75, 220.0], ["M9", 413.75, 222.0],
  ["M9", 416.25, 208.0], ["M9", 416.25, 210.0], ["M9", 416.25, 212.0], ["M9", 416.25, 214.0], ["M9", 416.25, 216.0], ["M9", 416.25, 218.0], ["M9", 416.25, 220.0], ["M9", 416.25, 222.0],
  ["M9", 413.75, 258.0], ["M9", 413.75, 260.0], ["M9", 413.75, 262.0], ["M9", 413.75, 264.0], ["M9", 413.75, 266.0], ["M9", 413.75, 268.0], ["M9", 413.75, 270.0], ["M9", 413.75, 272.0],
  ["M9", 416.25, 258.0], ["M9", 416.25, 260.0], ["M9", 416.25, 262.0], ["M9", 416.25, 264.0], ["M9", 416.25, 266.0], ["M9", 416.25, 268.0], ["M9", 416.25, 270.0], ["M9", 416.25, 272.0],
  ["M9", 413.75, 308.0], ["M9", 413.75, 310.0], ["M9", 413.75, 312.0], ["M9", 413.75, 314.0], ["M9", 413.75, 316.0], ["M9", 413.75, 318.0], ["M9", 413.75, 320.0], ["M9", 413.75, 322.0],
  ["M9", 416.25, 308.0], ["M9", 416.25, 310.0], ["M9", 416.25, 312.0], ["M9", 416.25, 314.0], ["M9", 416.25, 316.0], ["M9", 416.25, 318.0], ["M9", 416.25, 320.0], ["M9", 416.25, 322.0],
]
sources.VSS = [
  ["M9", 38.75, 33.0], ["M9", 38.75, 35.0], ["M9", 38.75, 37.0], ["M9", 38.75, 39.0], ["M9", 38.75, 41.0], ["M9", 38.75, 43.0], ["M9", 38.75, 45.0], ["M9", 38.75, 47.0],
  ["M9", 41.25, 33.0], ["M9", 41.25, 35.0], ["M9", 41.25, 37.0], ["M9", 41.25, 39.0], ["M9", 41.25, 41.0], ["M9", 41.25, 43.0], ["M9", 41.25, 45.0], ["M9", 41.25, 47.0],
  ["M9", 38.75, 83.0], ["M9", 38.75, 85.0], ["M9", 38.75, 87.0], ["M9", 38.75, 89.0], ["M9", 38.75, 91.0], ["M9", 38.75, 93.0], ["M9", 38.75, 95.0], ["M9", 38.75, 97.0],
  ["M9", 41.25, 83.0], ["M9", 41.25, 85.0], ["M9", 41.25, 87.0], ["M9", 41.25, 89.0], ["M9", 41.25, 91.0], ["M9", 41.25, 93.0], ["M9", 41.25, 95.0], ["M9", 41.25, 97.0],
  ["M9", 38.75, 133.0], ["M9", 38.75, 135.0], ["M9", 38.75, 137.0], ["M9", 38.75, 139.0], ["M9", 38.75, 141.0], ["M9", 38.75, 143.0], ["M9", 38.75, 145.0], ["M9", 38.75, 147.0],
  ["M9", 41.25, 133.0], ["M9", 41.25, 135.0], ["M9", 41.25, 137.0], ["M9", 41.25, 139.0], ["M9", 41.25, 141.0], ["M9", 41.25, 143.0], ["M9", 41.25, 145.0], ["M9", 41.25, 147.0],
  ["M9", 38.75, 183.0], ["M9", 38.75, 185.0], ["M9", 38.75, 187.0], ["M9", 38.75, 189.0], ["M9", 38.75, 191.0], ["M9", 38.75, 193.0], ["M9", 38.75, 195.0], ["M9", 38.75, 197.0],
  ["M9", 41.25, 183.0], ["M9", 41.25, 185.0], ["M9", 41.25, 187.0], ["M9", 41.25, 189.0], ["M9", 41.25, 191.0], ["M9", 41.25, 193.0], ["M9", 41.25, 195.0], ["M9", 41.25, 197.0],
  ["M9", 38.75, 233.0], ["M9", 38.75, 235.0], ["M9", 38.75, 237.0], ["M9", 38.75, 239.0], ["M9", 38.75, 241.0], ["M9", 38.75, 243.0], ["M9", 38.75, 245.0], ["M9", 38.75, 247.0],
  ["M9", 41.25, 233.0], ["M9", 41.25, 235.0], ["M9", 41.25, 237.0], ["M9", 41.25, 239.0], ["M9", 41.25, 241.0], ["M9", 41.25, 243.0], ["M9", 41.25, 245.0], ["M9", 41.25, 247.0],
  ["M9", 38.75, 283.0], ["M9", 38.75, 285.0], ["M9", 38.75, 287.0], ["M9", 38.75, 289.0], ["M9", 38.75, 291.0], ["M9", 38.75, 293.0], ["M9", 38.75, 295.0], ["M9", 38.75, 297.0],
  ["M9", 41.25, 283.0], ["M9", 41.25, 285.0], ["M9", 41.25, 287.0], ["M9", 41.25, 289.0], ["M9", 41.25, 291.0], ["M9", 41.25, 293.0], ["M9", 41.25, 295.0], ["M9", 41.25, 297.0],
  ["M9", 88.75, 33.0], ["M9", 88.75, 35.0], ["M9", 88.75, 37.0], ["M9", 88.75, 39.0], ["M9", 88.75, 41.0], ["M9", 88.75, 43.0], ["M9", 88.75, 45.0], ["M9", 88.75, 47.0],
  ["M9", 91.25, 33.0], ["M9", 91.25, 35.0], ["M9", 91.25, 37.0], ["M9", 91.25, 39.0], ["M9", 91.25, 41.0], ["M9", 91.25, 43.0], ["M9", 91.25, 45.0], ["M9", 91.25, 47.0],
  ["M9", 88.75, 83.0], ["M9", 88.75, 85.0], ["M9", 88.75, 87.0], ["M9", 88.75, 89.0], ["M9", 88.75, 91.0], ["M9", 88.75, 93.0], ["M9", 88.75, 95.0], ["M9", 88.75, 97.0],
  ["M9", 91.25, 83.0], ["M9", 91.25, 85.0], ["M9", 91.25, 87.0], ["M9", 91.25, 89.0], ["M9", 91.25, 91.0], ["M9", 91.25, 93.0], ["M9", 91.25, 95.0], ["M9", 91.25, 97.0],
  ["M9", 88.75, 133.0], ["M9", 88.75, 135.0], ["M9", 88.75, 137.0], ["M9", 88.75, 139.0], ["M9", 88.75, 141.0], ["M9", 88.75, 143.0], ["M9", 88.75, 145.0], ["M9", 88.75, 147.0],
  ["M9", 91.25, 133.0], ["M9", 91.25, 135.0], ["M9", 91.25, 137.0], ["M9", 91.25, 139.0], ["M9", 91.25, 141.0], ["M9", 91.25, 143.0], ["M9", 91.25, 145.0], ["M9", 91.25, 147.0],
  ["M9", 88.75, 183.0], ["M9", 88.75, 185.0], ["M9", 88.75, 187.0], ["M9", 88.75, 189.0], ["M9", 88.75, 191.0], ["M9", 88.75, 193.0], ["M9", 88.75, 195.0], ["M9", 88.75, 197.0],
  ["M9", 91.25, 183.0], ["M9", 91.25, 185.0], ["M9", 91.25, 187.0], ["M9", 91.25, 189.0], ["M9", 91.25, 191.0], ["M9", 91.25, 193.0], ["M9", 91.25, 195.0], ["M9", 91.25, 197.0],
  ["M9", 88.75, 233.0], ["M9", 88.75, 235.0], ["M9", 88.75, 237.0], ["M9", 88.75, 239.0], ["M9", 88.75, 241.0], ["M9", 88.75, 243.0], ["M9", 88.75, 245.0], ["M9", 88.75, 247.0],
  ["M9", 91.25, 233.0], ["M9", 91.25, 235.0], ["M9", 91.25, 237.0], ["M9", 91.25, 239.0], ["M9", 91.25, 241.0], ["M9", 91.25, 243.0], ["M9", 91.25, 245.0], ["M9", 91.25, 247.0],
  ["M9", 88.75, 283.0], ["M9", 88.75, 285.0], ["M9", 88.75, 287.0], ["M9", 88.75, 289.0], ["M9", 88.75, 291.0], ["M9", 88.75, 293.0], ["M9", 88.75, 295.0], ["M9", 88.75, 297.0],
  ["M9", 91.25, 283.0], ["M9", 91.25, 285.0], ["M9", 91.25, 287.0], ["M9", 91.25, 289.0], ["M9", 91.25, 291.0], ["M9", 91.25, 293.0], ["M9", 91.25, 295.0], ["M9", 91.25, 297.0],
  ["M9", 138.75, 33.0], ["M9", 138.75, 35.0], ["M9", 138.75, 37.0], ["M9", 138.75, 39.0], ["M9", 138.75, 41.0], ["M9", 138.75, 43.0], ["M9", 138.75, 45.0], ["M9", 138.75, 47.0],
  ["M9", 141.25, 33.0], ["M9", 141.25, 35.0], ["M9", 141.25, 37.0], ["M9", 141.25, 39.0], ["M9", 141.25, 41.0], ["M9", 141.25, 43.0], ["M9", 141.25, 45.0], ["M9", 141.25, 47.0],
  ["M9", 138.75, 83.0], ["M9", 138.75, 85.0], ["M9", 138.75, 87.0], ["M9", 138.75, 89.0], ["M9", 138.75, 91.0], ["M9", 138.75, 93.0], ["M9", 138.75, 95.0], ["M9", 138.75, 97.0],
  ["M9", 141.25, 83.0], ["M9", 141.25, 85.0], ["M9", 141.25, 87.0], ["M9", 141.25, 89.0], ["M9", 141.25, 91.0], ["M9", 141.25, 93.0], ["M9", 141.25, 95.0], ["M9", 141.25, 97.0],
  ["M9", 138.75, 133.0], ["M9", 138.75, 135.0], ["M9", 138.75, 137.0], ["M9", 138.75, 139.0], ["M9", 138.75, 141.0], ["M9", 138.75, 143.0], ["M9", 138.75, 145.0], ["M9", 138.75, 147.0],
  ["M9", 141.25, 133.0], ["M9", 141.25, 135.0], ["M9", 141.25, 137.0], ["M9", 141.25, 139.0], ["M9", 141.25, 141.0], ["M9", 141.25, 143.0], ["M9", 141.25, 145.0], ["M9", 141.25, 147.0],
  ["M9", 138.75, 183.0], ["M9", 138.75, 185.0], ["M9", 138.75, 187.0], ["M9", 138.75, 189.0], ["M9", 138.75, 191.0], ["M9", 138.75, 193.0], ["M9", 138.75, 195.0], ["M9", 138.75, 197.0],
  ["M9", 141.25, 183.0], ["M9", 141.25, 185.0], ["M9", 141.25, 187.0], ["M9", 141.25, 189.0], ["M9", 141.25, 191.0], ["M9", 141.25, 193.0], ["M9", 141.25, 195.0], ["M9", 141.25, 197.0],
  ["M9", 138.75, 233.0], ["M9", 138.75, 235.0], ["M9", 138.75, 237.0], ["M9", 138.75, 239.0], ["M9", 138.75, 241.0], ["M9", 138.75, 243.0], ["M9", 138.75, 245.0], ["M9", 138.75, 247.0],
  ["M9", 141.25, 233.0], ["M9", 141.25, 235.0], ["M9", 141.25, 237.0], ["M9", 141.25, 239.0], ["M9", 141.25, 241.0], ["M9", 141.25, 243.0], ["M9", 141.25, 245.0], ["M9", 141.25, 247.0],
  ["M9", 138.75, 283.0], ["M9", 138.75, 285.0], ["M9", 138.75, 287.0], ["M9", 138.75, 289.0], ["M9", 138.75, 291.0], ["M9", 138.75, 293.0], ["M9", 138.75, 295.0], ["M9", 138.75, 297.0],
  ["M9", 141.25, 283.0], ["M9", 141.25, 285.0], ["M9", 141.25, 287.0], ["M9", 141.25, 289.0], ["M9", 141.25, 291.0], ["M9", 141.25, 293.0], ["M9", 141.25, 295.0], ["M9", 141.25, 297.0],
  ["M9", 188.75, 33.0], ["M9", 188.75, 35.0], ["M9", 188.75, 37.0], ["M9", 188.75, 39.0], ["M9", 188.75, 41.0], ["M9", 188.75, 43.0], ["M9", 188.75, 45.0], ["M9", 188.75, 47.0],
  ["M9", 191.25, 33.0], ["M9", 191.25, 35.0], ["M9", 191.25, 37.0], ["M9", 191.25, 39.0], ["M9", 191.25, 41.0], ["M9", 191.25, 43.0], ["M9", 191.25, 45.0], ["M9", 191.25, 47.0],
  ["M9", 188.75, 83.0], ["M9", 188.75, 85.0], ["M9", 188.75, 87.0], ["M9", 188.75, 89.0], ["M9", 188.75, 91.0], ["M9", 188.75, 93.0], ["M9", 188.75, 95.0], ["M9", 188.75, 97.0],
  ["M9", 191.25, 83.0], ["M9", 191.25, 85.0], ["M9", 191.25, 87.0], ["M9", 191.25, 89.0], ["M9", 191.25, 91.0], ["M9", 191.25, 93.0], ["M9", 191.25, 95.0], ["M9", 191.25, 97.0],
  ["M9", 188.75, 133.0], ["M9", 188.75, 135.0], ["M9", 188.75, 137.0], ["M9", 188.75, 139.0], ["M9", 188.75, 141.0], ["M9", 188.75, 143.0], ["M9", 188.75, 145.0], ["M9", 188.75, 147.0],
  ["M9", 191.25, 133.0], ["M9", 191.25, 135.0], ["M9", 191.25, 137.0], ["M9", 191.25, 139.0], ["M9", 191.25, 141.0], ["M9", 191.25, 143.0], ["M9", 191.25, 145.0], ["M9", 191.25, 147.0],
  ["M9", 188.75, 183.0], ["M9", 188.75, 185.0], ["M9", 188.75, 187.0], ["M9", 188.75, 189.0], ["M9", 188.75, 191.0], ["M9", 188.75, 193.0], ["M9", 188.75, 195.0], ["M9", 188.75, 197.0],
  ["M9", 191.25, 183.0], ["M9", 191.25, 185.0], ["M9", 191.25, 187.0], ["M9", 191.25, 189.0], ["M9", 191.25, 191.0], ["M9", 191.25, 193.0], ["M9", 191.25, 195.0], ["M9", 191.25, 197.0],
  ["M9", 188.75, 233.0], ["M9", 188.75, 235.0], ["M9", 188.75, 237.0], ["M9", 188.75, 239.0], ["M9", 188.75, 241.0], ["M9", 188.75, 243.0], ["M9", 188.75, 245.0], ["M9", 188.75, 247.0],
  ["M9", 191.25, 233.0], ["M9", 191.25, 235.0], ["M9", 191.25, 237.0], ["M9", 191.25, 239.0], ["M9", 191.25, 241.0], ["M9", 191.25, 243.0], ["M9", 191.25, 245.0], ["M9", 191.25, 247.0],
  ["M9", 188.75, 283.0], ["M9", 188.75, 285.0], ["M9", 188.75, 287.0], ["M9", 188.75, 289.0], ["M9", 188.75, 291.0], ["M9", 188.75, 293.0], ["M9", 188.75, 295.0], ["M9", 188.75, 297.0],
  ["M9", 191.25, 283.0], ["M9", 191.25, 285.0], ["M9", 191.25, 287.0], ["M9", 191.25, 289.0], ["M9", 191.25, 291.0], ["M9", 191.25, 293.0], ["M9", 191.25, 295.0], ["M9", 191.25, 297.0],
  ["M9", 238.75, 33.0], ["M9", 238.75, 35.0], ["M9", 238.75, 37.0], ["M9", 238.75, 39.0], ["M9", 238.75, 41.0], ["M9", 238.75, 43.0], ["M9", 238.75, 45.0], ["M9", 238.75, 47.0],
  ["M9", 241.25, 33.0], ["M9", 241.25, 35.0], ["M9", 241.25, 37.0], ["M9", 241.25, 39.0], ["M9", 241.25, 41.0], ["M9", 241.25, 43.0], ["M9", 241.25, 45.0], ["M9", 241.25, 47.0],
  ["M9", 238.75, 83.0], ["M9", 238.75, 85.0], ["M9", 238.75, 87.0], ["M9", 238.75, 89.0], ["M9", 238.75, 91.0], ["M9", 238.75, 93.0], ["M9", 238.75, 95.0], ["M9", 238.75, 97.0],
  ["M9", 241.25, 83.0], ["M9", 241.25, 85.0], ["M9", 241.25, 87.0], ["M9", 241.25, 89.0], ["M9", 241.25, 91.0], ["M9", 241.25, 93.0], ["M9", 241.25, 95.0], ["M9", 241.25, 97.0],
  ["M9", 238.75, 133.0], ["M9", 238.75, 135.0], ["M9", 238.75, 137.0], ["M9", 238.75, 139.0], ["M9", 238.75, 141.0], ["M9", 238.75, 143.0], ["M9", 238.75, 145.0], ["M9", 238.75, 147.0],
  ["M9", 241.25, 133.0], ["M9", 241.25, 135.0], ["M9", 241.25, 137.0], ["M9", 241.25, 139.0], ["M9", 241.25, 141.0], ["M9", 241.25, 143.0], ["M9", 241.25, 145.0], ["M9", 241.25, 147.0],
  ["M9", 238.75, 183.0], ["M9", 238.75, 185.0], ["M9", 238.75, 187.0], ["M9", 238.75, 189.0], ["M9", 238.75, 191.0], ["M9", 238.75, 193.0], ["M9", 238.75, 195.0], ["M9", 238.75, 197.0],
  ["M9", 241.25, 183.0], ["M9", 241.25, 185.0], ["M9", 241.25, 187.0], ["M9", 241.25, 189.0], ["M9", 241.25, 191.0], ["M9", 241.25, 193.0], ["M9", 241.25, 195.0], ["M9", 241.25, 197.0],
  ["M9", 238.75, 233.0], ["M9", 238.75, 235.0], ["M9", 238.75, 237.0], ["M9", 238.75, 239.0], ["M9", 238.75, 241.0], ["M9", 238.75, 243.0], ["M9", 238.75, 245.0], ["M9", 238.75, 247.0],
  ["M9", 241.25, 233.0], ["M9", 241.25, 235.0], ["M9", 241.25, 237.0], ["M9", 241.25, 239.0], ["M9", 241.25, 241.0], ["M9", 241.25, 243.0], ["M9", 241.25, 245.0], ["M9", 241.25, 247.0],
  ["M9", 238.75, 283.0], ["M9", 238.75, 285.0], ["M9", 238.75, 287.0], ["M9", 238.75, 289.0], ["M9", 238.75, 291.0], ["M9", 238.75, 293.0], ["M9", 238.75, 295.0], ["M9", 238.75, 297.0],
  ["M9", 241.25, 283.0], ["M9", 241.25, 285.0], ["M9", 241.25, 287.0], ["M9", 241.25, 289.0], ["M9", 241.25, 291.0], ["M9", 241.25, 293.0], ["M9", 241.25, 295.0], ["M9", 241.25, 297.0],
  ["M9", 288.75, 33.0], ["M9", 288.75, 35.0], ["M9", 288.75, 37.0], ["M9", 288.75, 39.0], ["M9", 288.75, 41.0], ["M9", 288.75, 43.0], ["M9", 288.75, 45.0], ["M9", 288.75, 47.0],
  ["M9", 291.25, 33.0], ["M9", 291.25, 35.0], ["M9", 291.25, 37.0], ["M9", 291.25, 39.0], ["M9", 291.25, 41.0], ["M9", 291.25, 43.0], ["M9", 291.25, 45.0], ["M9", 291.25, 47.0],
  ["M9", 288.75, 83.0], ["M9", 288.75, 85.0], ["M9", 288.75, 87.0], ["M9", 288.75, 89.0], ["M9", 288.75, 91.0], ["M9", 288.75, 93.0], ["M9", 288.75, 95.0], ["M9", 288.75, 97.0],
  ["M9", 291.25, 83.0], ["M9", 291.25, 85.0], ["M9", 291.25, 87.0], ["M9", 291.25, 89.0], ["M9", 291.25, 91.0], ["M9", 291.25, 93.0], ["M9", 291.25, 95.0], ["M9", 291.25, 97.0],
  ["M9", 288.75, 133.0], ["M9", 288.75, 135.0], ["M9", 288.75, 137.0], ["M9", 288.75, 139.0], ["M9", 288.75, 141.0], ["M9", 288.75, 143.0], ["M9", 288.75, 145.0], ["M9", 288.75, 147.0],
  ["M9", 291.25, 133.0], ["M9", 291.25, 135.0], ["M9", 291.25, 137.0], ["M9", 291.25, 139.0], ["M9", 291.25, 141.0], ["M9", 291.25, 143.0], ["M9", 291.25, 145.0], ["M9", 291.25, 147.0],
  ["M9", 288.75, 183.0], ["M9", 288.75, 185.0], ["M9", 288.75, 187.0], ["M9", 288.75, 189.0], ["M9", 288.75, 191.0], ["M9", 288.75, 193.0], ["M9", 288.75, 195.0], ["M9", 288.75, 197.0],
  ["M9", 291.25, 183.0], ["M9", 291.25, 185.0], ["M9", 291.25, 187.0], ["M9", 291.25, 189.0], ["M9", 291.25, 191.0], ["M9", 291.25, 193.0], ["M9", 291.25, 195.0], ["M9", 291.25, 197.0],
  ["M9", 288.75, 233.0], ["M9", 288.75, 235.0], ["M9", 288.75, 237.0], ["M9", 288.75, 239.0], ["M9", 288.75, 241.0], ["M9", 288.75, 243.0], ["M9", 288.75, 245.0], ["M9", 288.75, 247.0],
  ["M9", 291.25, 233.0], ["M9", 291.25, 235.0], ["M9", 291.25, 237.0], ["M9", 291.25, 239.0], ["M9", 291.25, 241.0], ["M9", 291.25, 243.0], ["M9", 291.25, 245.0], ["M9", 291.25, 247.0],
  ["M9", 288.75, 283.0], ["M9", 288.75, 285.0], ["M9", 288.75, 287.0], ["M9", 288.75, 289.0], ["M9", 288.75, 291.0], ["M9", 288.75, 293.0], ["M9", 288.75, 295.0], ["M9", 288.75, 297.0],
  ["M9", 291.25, 283.0], ["M9", 291.25, 285.0], ["M9", 291.25, 287.0], ["M9", 291.25, 289.0], ["M9", 291.25, 291.0], ["M9", 291.25, 293.0], ["M9", 291.25, 295.0], ["M9", 291.25, 297.0],
  ["M9", 338.75, 33.0], ["M9", 338.75, 35.0], ["M9", 338.75, 37.0], ["M9", 338.75, 39.0], ["M9", 338.75, 41.0], ["M9", 338.75, 43.0], ["M9", 338.75, 45.0], ["M9", 338.75, 47.0],
  ["M9", 341.25, 33.0], ["M9", 341.25, 35.0], ["M9", 341.25, 37.0], ["M9", 341.25, 39.0], ["M9", 341.25, 41.0], ["M9", 341.25, 43.0], ["M9", 341.25, 45.0], ["M9", 341.25, 47.0],
  ["M9", 338.75, 83.0], ["M9", 338.75, 85.0], ["M9", 338.75, 87.0], ["M9", 338.75, 89.0], ["M9", 338.75, 91.0], ["M9", 338.75, 93.0], ["M9", 338.75, 95.0], ["M9", 338.75, 97.0],
  ["M9", 341.25, 83.0], ["M9", 341.25, 85.0], ["M9", 341.25, 87.0], ["M9", 341.25, 89.0], ["M9", 341.25, 91.0], ["M9", 341.25, 93.0], ["M9", 341.25, 95.0], ["M9", 341.25, 97.0],
  ["M9", 338.75, 133.0], ["M9", 338.75, 135.0], ["M9", 338.75, 137.0], ["M9", 338.75, 139.0], ["M9", 338.75, 141.0], ["M9", 338.75, 143.0], ["M9", 338.75, 145.0], ["M9", 338.75, 147.0],
  ["M9", 341.25, 133.0], ["M9", 341.25, 135.0], ["M9", 341.25, 137.0], ["M9", 341.25, 139.0], ["M9", 341.25, 141.0], ["M9", 341.25, 143.0], ["M9", 341.25, 145.0], ["M9", 341.25, 147.0],
  ["M9", 338.75, 183.0], ["M9", 338.75, 185.0], ["M9", 338.75, 187.0], ["M9", 338.75, 189.0], ["M9", 338.75, 191.0], ["M9", 338.75, 193.0], ["M9", 338.75, 195.0], ["M9", 338.75, 197.0],
  ["M9", 341.25, 183.0], ["M9", 341.25, 185.0], ["M9", 341.25, 187.0], ["M9", 341.25, 189.0], ["M9", 341.25, 191.0], ["M9", 341.25, 193.0], ["M9", 341.25, 195.0], ["M9", 341.25, 197.0],
  ["M9", 338.75, 233.0], ["M9", 338.75, 235.0], ["M9", 338.75, 237.0], ["M9", 338.75, 239.0], ["M9", 338.75, 241.0], ["M9", 338.75, 243.0], ["M9", 338.75, 245.0], ["M9", 338.75, 247.0],
  ["M9", 341.25, 233.0], ["M9", 341.25, 235.0], ["M9", 341.25, 237.0], ["M9", 341.25, 239.0], ["M9", 341.25, 241.0], ["M9", 341.25, 243.0], ["M9", 341.25, 245.0], ["M9", 341.25, 247.0],
  ["M9", 338.75, 283.0], ["M9", 338.75, 285.0], ["M9", 338.75, 287.0], ["M9", 338.75, 289.0], ["M9", 338.75, 291.0], ["M9", 338.75, 293.0], ["M9", 338.75, 295.0], ["M9", 338.75, 297.0],
  ["M9", 341.25, 283.0], ["M9", 341.25, 285.0], ["M9", 341.25, 287.0], ["M9", 341.25, 289.0], ["M9", 341.25, 291.0], ["M9", 341.25, 293.0], ["M9", 341.25, 295.0], ["M9", 341.25, 297.0],
  ["M9", 388.75, 33.0], ["M9", 388.75, 35.0], ["M9", 388.75, 37.0], ["M9", 388.75, 39.0], ["M9", 388.75, 41.0], ["M9", 388.75, 43.0], ["M9", 388.75, 45.0], ["M9", 388.75, 47.0],
  ["M9", 391.25, 33.0], ["M9", 391.25, 35.0], ["M9", 391.25, 37.0], ["M9", 391.25, 39.0], ["M9", 391.25, 41.0], ["M9", 391.25, 43.0], ["M9", 391.25, 45.0], ["M9", 391.25, 47.0],
  ["M9", 388.75, 83.0], ["M9", 388.75, 85.0], ["M9", 388.75, 87.0], ["M9", 388.75, 89.0], ["M9", 388.75, 91.0], ["M9", 388.75, 93.0], ["M9", 388.75, 95.0], ["M9", 388.75, 97.0],
  ["M9", 391.25, 83.0], ["M9", 391.25, 85.0], ["M9", 391.25, 87.0], ["M9", 391.25, 89.0], ["M9", 391.25, 91.0], ["M9", 391.25, 93.0], ["M9", 391.25, 95.0], ["M9", 391.25, 97.0],
  ["M9", 388.75, 133.0], ["M9", 388.75, 135.0], ["M9", 388.75, 137.0], ["M9", 388.75, 139.0], ["M9", 388.75, 141.0], ["M9", 388.75, 143.0], ["M9", 388.75, 145.0], ["M9", 388.75, 147.0],
  ["M9", 391.25, 133.0], ["M9", 391.25, 135.0], ["M9", 391.25, 137.0], ["M9", 391.25, 139.0], ["M9", 391.25, 141.0], ["M9", 391.25, 143.0], ["M9", 391.25, 145.0], ["M9", 391.25, 147.0],
  ["M9", 388.75, 183.0], ["M9", 388.75, 185.0], ["M9", 388.75, 187.0], ["M9", 388.75, 189.0], ["M9", 388.75, 191.0], ["M9", 388.75, 193.0], ["M9", 388.75, 195.0], ["M9", 388.75, 197.0],
  ["M9", 391.25, 183.0], ["M9", 391.25, 185.0], ["M9", 391.25, 187.0], ["M9", 391.25, 189.0], ["M9", 391.25, 191.0], ["M9", 391.25, 193.0], ["M9", 391.25, 195.0], ["M9", 391.25, 197.0],
  ["M9", 388.75, 233.0], ["M9", 388.75, 235.0], ["M9", 388.75, 237.0], ["M9", 388.75, 239.0], ["M9", 388.75, 241.0], ["M9", 388.75, 243.0], ["M9", 388.75, 245.0], ["M9", 388.75, 247.0],
  ["M9", 391.25, 233.0], ["M9", 391.25, 235.0], ["M9", 391.25, 237.0], ["M9", 391.25, 239.0], ["M9", 391.25, 241.0], ["M9", 391.25, 243.0], ["M9", 391.25, 245.0], ["M9", 391.25, 247.0],
  ["M9", 388.75, 283.0], ["M9", 388.75, 285.0], ["M9", 388.75, 287.0], ["M9", 388.75, 289.0], ["M9", 388.75, 291.0], ["M9", 388.75, 293.0], ["M9", 388.75, 295.0], ["M9", 388.75, 297.0],
  ["M9", 391.25, 283.0], ["M9", 391.25, 285.0], ["M9", 391.25, 287.0], ["M9", 391.25, 289.0], ["M9", 391.25, 291.0], ["M9", 391.25, 293.0], ["M9", 391.25, 295.0], ["M9", 391.25, 297.0],
]
