include = "signoff/fsync_slice_1250.limits.toml"
design = "designs/fsync_slice.json"

[files]
synth = "build/fsync_slice/synth.v"
def = "build/fsync_slice/final.def"
gds = "build/fsync_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fsync_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsync_slice_shift.sdc"]

# PORT BUDGETS
# One set for all four placements, derived in doc/budgets.rst.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The top's memories and sensor, which the slice's bench runs around it.
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["sim/thermal_droop_sensor_pkg.sv", "sim/thermal_droop_sensor.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test-mode multiplexer; the port keeps the slice's scan pins alike with the top's"

# SLICE BENCH
[[extra_bench]]
top = "fsync_slice_tb"
files = ["tb/fsync_slice_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=resets +seed=2", "+test=syndromes +seed=3"]
