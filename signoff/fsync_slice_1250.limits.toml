kind = "block"
kit = "asap7"
cells = 56000                      # twice the 28,000-cell estimate

[limits]
ir_drop_pct = 0.75                 # slice share of the 2.5% rail budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.45     # 4 mW at 1,125 MHz, scaled with the clock to 1,250 MHz

# CLOCKS BY MODE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# OUTLINE
# the 1,125 MHz grade's outline, kept for a drop-in part: 157.14 x 107.46 um (16,886 um2)
[[goal]]
figure = "die_area_um2"
max = 16900

# POWER
# at SS on the workload at 800 ps, 12% below release 4.0's 45.485 mW
[[goal]]
figure = "power_mw"
max = 40
