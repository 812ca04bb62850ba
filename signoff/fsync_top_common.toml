# MODES
[[mode]]
name = "func"
sdc = ["constraints/fsync_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsync_top_shift.sdc"]

# PORT BUDGETS
# The row ports keep their functional budgets in scan shift too.
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 0.31]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# MACROS
[[macro]]
name = "fsync_slice"
lef = "build/fsync_slice/views/fsync_slice.lef"
gds = "build/fsync_slice/final.gds"
lib = { slow = "build/fsync_slice/views/fsync_slice_SS.lib", typical = "build/fsync_slice/views/fsync_slice_TT.lib", fast = "build/fsync_slice/views/fsync_slice_FF.lib" }
report = "build/signoff/fsync_slice_1250/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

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

# POWER
[power]
macro_mw.thermal_droop_sensor = 0.4

# SCAN
# The slices' scan_in pins take the lockup latches in the layout and the top's
# scan_in ports in the RTL. A slice reads them only with scan_en at 1.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from the top into a slice"

[[allow]]
what = "unread_input"
names = ["cfg_in_data[16]", "cfg_in_data[17]", "cfg_in_data[18]", "cfg_in_data[19]", "cfg_in_data[20]", "cfg_in_data[21]", "cfg_in_data[22]", "cfg_in_data[23]", "cfg_in_data[24]", "cfg_in_data[25]", "cfg_in_data[26]", "cfg_in_data[27]", "cfg_in_data[28]", "cfg_in_data[29]"]
reason = "bits 29:16 of a request header are ignored by the packet format"
