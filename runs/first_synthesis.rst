First synthesis and the choice of PHASES
========================================

Both levels were synthesized at full size at the SS corner with LVT cells,
once with PHASES = 3 and once with PHASES = 4 (rows ``first_synthesis`` of
``runs.csv``). The top was synthesized with the slices as black boxes, so its
count is its own logic only.

======  ==============  ==========  =====================
PHASES  fsync_slice     fsync_top   all (4 slices + top)
======  ==============  ==========  =====================
3       24,286          10,084      107,228
4       29,174          10,593      127,289
======  ==============  ==========  =====================

The requirements plan about 125,000 placed cells. PHASES = 4 comes within
2,289 cells of it and PHASES = 3 falls 17,772 short, so the design uses
PHASES = 4. The planned sizes of the partitions stay as they are: the slice
is 4% over its 28,000-cell estimate and the top 19% under its 13,000.

With four slots the search ends 32,895 rows after it starts (slot 3's last
verdict), well inside the 44,032-cycle bound. Each slice now holds
4 x 64 x 19 accumulator flip-flops.
