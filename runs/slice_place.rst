Slice placement
===============

The slice ran from synthesis through floorplan, power grid, scan swap and
placement with the two chains stitched after the first global placement. All
figures are at SS with ideal clocks and estimated wires.

The first run met timing with 264 ps in hand, but the timing model written
from it showed 12 to 13 fF on each ``in_data`` pin. The port register
``data_q[0]`` stood at x = 63 um, 61 um from its pin at x = 2 um: the placer
had drawn it to its accumulator and row syndrome loads in the middle of the
core. Every input register is meant to stand at the slice edge, so the top
sees a short pin load and the budgets hold in all four placements.

The floorplan now holds the 352 registers next to the ports in a band of 20
rows along the pin edge, split into eight stretches, each register in the
stretch above its pin.

================================  =========  =========
figure                            free       in band
================================  =========  =========
setup WNS (ps)                    +264.4     +258.8
setup TNS (ps)                    0          0
hold WNS, ideal clocks (ps)       -11.2      -10.4
cells                             27,350     27,533
cell area (um2)                   4,031      4,046
utilization                       47.2%      47.3%
in_data pin load (fF)             12 to 13   3 to 4
in_bcast pin load (fF)            3.4        1.1
================================  =========  =========

The worst paths are the functional scan outputs, a register and two
inverters to the pin against the 500 ps output budget. The worst internal
paths are the partial row syndrome, ``data_q[20]`` to ``u_rowsyn.partial[7]``,
11 cells deep and 549 ps long, with 275 ps in hand. SLVT cells are 0.1% of the
total. The equivalence check of the placed netlist, scan chains stitched and
scan_en held at 0, passed (``make equiv-slice``), as did the floorplan check
and its self-test.

PHASES = 4
----------

The package then moved to PHASES = 4, as the first synthesis asked. The slice
grew to 29,174 cells and 5,521 registers, and in the PHASES = 3 core it read
54.1%, over the 50% target. The core was resized from the PHASES = 4
synthesis (doc/floorplan.rst) to 2,890 sites by 394 rows, and the top's
outline followed.

================================  =============  =============
figure                            PHASES=3 core  PHASES=4 core
================================  =============  =============
core (um)                         146.7 x 98.8   156.1 x 106.4
setup WNS (ps)                    +247.5         +245.8
setup TNS (ps)                    0              0
hold WNS, ideal clocks (ps)       -11.2          -11.5
cells                             32,979         33,259
cell area (um2)                   5,039          5,056
utilization                       54.1%          47.4%
================================  =============  =============

The worst internal paths are still the partial row syndrome
(``data_q[63]`` to ``u_rowsyn.partial[16]``, 11 cells, 552 ps, 272 ps in
hand) and then the slot word read (``col_q[4]`` to
``g_slot[0].g_plain.u_accum.word[9]``, the 64-to-1 column multiplexer, 15
cells, 550 ps, 289 ps in hand). The equivalence check and the floorplan
check passed again on the resized slice.

Not run: clock tree, routing and extraction, so hold, overflow and DRC figures
do not exist yet. The SRAM timing rests on their typical-only views, derated
by 10%.
