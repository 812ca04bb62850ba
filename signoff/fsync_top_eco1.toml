include = ["signoff/fsync_top.limits.toml", "signoff/fsync_top_common.toml"]
name = "fsync_top-eco1"
design = "signoff/fsync_top_eco1.json"

[files]
synth = "build/fsync_top_eco1/synth.v"
def = "build/fsync_top_eco1/final.def"
gds = "build/fsync_top_eco1/final.gds"

# RELEASE 1.0 AS THE START
[frozen]
start = "build/fsync_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg.event_enable*", "u_cfg.event_lost*"]
reason = "the two new registers of the sensor event join the tree at the clock leaf of their nearest flop"

# ECO TARGETS
# From the patch's synthesis (runs/eco_1.rst): 392 cells in the changed cones
# and 2 new registers, 394 in all, reading 421 nets of the released top and
# changing 151 register inputs. Repair may add one buffer for every two patch
# cells (197). The nets rerouted are the patch's 394 new nets, the 421 nets it
# reads, the 151 old input nets, six clock, scan enable and chain nets, and
# one net for each repair buffer.
[[goal]]
figure = "cells_added"
max = 591

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1169
