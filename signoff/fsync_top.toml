include = ["signoff/fsync_top.limits.toml", "signoff/fsync_top_common.toml"]
design = "design.json"

[files]
synth = "build/fsync_top/synth.v"
def = "build/fsync_top/final.def"
gds = "build/fsync_top/final.gds"

