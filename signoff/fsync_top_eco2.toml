include = ["signoff/fsync_top.limits.toml", "signoff/fsync_top_common.toml"]
name = "fsync_top-eco2"
design = "signoff/fsync_top_eco2.json"

[files]
synth = "build/fsync_top_eco2/synth.v"
def = "build/fsync_top_eco2/final.def"
gds = "build/fsync_top_eco2/final.gds"

# RELEASE 2.0 AS THE START
# ECO 2 changes wires and vias only. Its new nets run on M2 to M5, their
# VIA12 landings reach M1, and the nets that it reroutes lose their old
# wiring, which reached M6 (runs/eco_2.rst). M1 to M6 and the vias V1 to V5
# are therefore the layers that it changes. M7 holds the DSP's tracks and
# the clock trunks, which the ECO leaves, and M8 and M9 the supply straps;
# V6 to V8 join those layers, and V9 the pads.
[frozen]
start = "build/fsync_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8", "V9"]

# ECO TARGETS
# Metal only: no cell is added, removed, moved or resized. The nets rerouted
# are at most the estimate of the ECO's mapping (runs/eco_2.rst): its 23 new
# nets, the 17 nets of release 2.0 that the spares read, the old nets of the
# 4 moved pins, both tie nets of the 5 spare groups in use and the scan
# enable and chain net of the spare flop, 56 in all.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 56
