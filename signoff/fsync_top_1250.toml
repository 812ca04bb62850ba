include = ["signoff/fsync_top_1250.limits.toml", "signoff/fsync_top_common.toml"]
design = "design.json"

[files]
synth = "build/fsync_top/synth.v"
def = "build/fsync_top/final.def"
gds = "build/fsync_top/final.gds"


# FAULTS
# A score page decode that ignores address bit 9, which only a run's first
# test caught while a folded run's later tests began on the table that the
# test before had left.
[[fault]]
patch = "tests/faults/score_page_decode.patch"
fails = "bench"
