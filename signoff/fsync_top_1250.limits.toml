kind = "block"
kit = "asap7"
cells = 26000                      # twice the 13,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.75                 # top share of the 2.5% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 2.78    # 2.5 mW at 1,125 MHz, scaled with the clock to 1,250 MHz
macro_mw.fakeregfile_128x64 = 3.34 # 3 mW at 1,125 MHz, scaled likewise

# CLOCKS BY MODE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "sensor_clk"
modes = ["func"]
period_ns = 6.4                    # core/8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# PORTS BY INTERFACE
# The neighbours' delays do not scale with the clock.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# THROUGHPUT AND ACQUISITION
[[goal]]
figure = "bench_search_cycles"
max = 44032

[[goal]]
figure = "bench_confirm_cycles"
max = 2048

# 256 bits a cycle at 1,250 MHz
[[goal]]
figure = "bench_throughput_gbps"
min = 320

# OUTLINE
# the 1,125 MHz grade's outline, kept for a drop-in part: 327.35 x 261.90 um (85,732 um2)
[[goal]]
figure = "die_area_um2"
max = 85800

# POWER
# the top with its four slices, at SS on the workload at 800 ps, 16.5% below release 4.0's 221.78 mW
[[goal]]
figure = "power_mw"
max = 185
