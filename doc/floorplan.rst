Floorplan
=========

The frame synchronizer is laid out as two levels. The column slice
``fsync_slice`` is placed once and used four times as a macro in
``fsync_top``, whose spine carries the row input, the combine stage, the
scheduler, the decoder and the sensor. The flow scripts in ``flow/`` find
every macro, pin and register by query, so the numbers below are the only
settings, and they live in ``flow/fsync_slice.tcl`` and ``flow/fsync_top.tcl``.
Release 4.0, the 1,250 MHz grade, keeps this floorplan and these settings
unchanged: at 800 ps every class of paths met at placement, after the tree
and at the end (``runs/release_4_0.rst``), so no size, placement or grid
moved.

Slice
-----

Size
~~~~

The slice core is sized from the first synthesis of the slice with
PHASES = 4 for 50% utilization at sign-off.

==========================================  ============
item                                        um2
==========================================  ============
standard cells after synthesis              4,368
scan flops in place of plain flops (5,521)  +402
clock tree, hold buffers, taps, repair      +715 (15%)
four fakeram_256x64 (16.72 x 42 um each)    2,809
total at sign-off                           8,294
core for 50%                                16,589
==========================================  ============

The core is 2,890 sites by 394 rows (156.06 x 106.38 um, 16,602 um2), inside a
margin of 0.54 um, so the slice outline is 157.14 x 107.46 um. Its width
follows from the top's aspect ratio (see below), and its height is what is
left for the area. At placement the slice reads 47.4% (5,056 um2 of cells), so
the estimate leaves 2.6 points for the clock tree and hold repair.

Window SRAMs
~~~~~~~~~~~~

The four SRAMs (one per bank) stand at the north edge, away from the pins,
as two facing pairs: banks 0 and 1 at the west end, banks 2 and 3 at the east
end. All SRAM pins lie on one edge (M4), so the first SRAM of each pair is
mirrored (MY) and each pair turns its pins into a shared channel of 17.976 um.

The SRAM pins must lie on the M4 tracks (y on the 0.048 um grid from 0.012,
x on the 0.036 um grid). A pin centre sits 0.06 um above the SRAM's origin, so
the SRAM's y must be a multiple of 0.048 um: the pairs stand at y = 64.896 um,
24 nm below flush, since flush (64.92 um) is off the grid. The channel puts
the facing pins of a pair 18.0 um apart, 500 M4 pitches, so that both SRAMs of
a pair can meet the x grid at once. The west pair then moves 5 nm east and the
east pair 23 nm west, onto the grid and inside the core:

====  =================  ===========
bank  origin (um)        orientation
====  =================  ===========
0     (0.545, 64.896)    MY
1     (35.241, 64.896)   R0
2     (105.161, 64.896)  MY
3     (139.857, 64.896)  R0
====  =================  ===========

The channel holds the hold buffers that the SRAM inputs need and keeps rows of
at least 14 um between the halos, which get taps. The halo is 2 um at the
sides and 1 um at the bottom. The write bus and the read multiplexer then
cover the north half, and the accumulators fill the rest of the core between
the SRAMs and the pin edge.

Pins and port registers
~~~~~~~~~~~~~~~~~~~~~~~

Every signal pin is on the south edge on M5, which faces the spine in all four
placements once the south slices are mirrored about x. Row columns 0 to 31
take the west third of the edge and columns 32 to 63 the east third, each
``in_data`` bit beside its ``out_rd_data`` bit. The window controls, the slot
ports, clock, reset and test ports and the syndrome group fill the middle at a
pitch of three M5 tracks. The syndrome group (``in_bcast``, ``out_partial``,
``out_syn``, ``out_verdict`` and the corrections) thus sits about 85 um from
the spine centre in every placement.

Every input is registered at the edge, and every output comes from a
register. The registers next to the ports are held in a band of 20 rows
(5.4 um) along the pin edge, split into eight stretches, each register in the
stretch above its pin. This keeps the input pin loads at 1 to 4 fF (rst_n,
which reaches 18 reset gates, 14 fF).

Power grid
~~~~~~~~~~

M1 and M2 follow the rails. M5 straps of 0.12 um at a pitch of 5.4 um run the
full height of the core. Over each SRAM the straps continue on the same lines
and take the M4 supply bars by V4. Each SRAM has a grid of its own so that its
straps line up with the cell grid; the grids keep one spacing apart, and the
flow closes that 72 nm gap on every strap before it checks the grid. Nothing
in the slice is above M5.

Each strap line (29 a net) is a supply pin from the bottom of the core to
the top, cut into pin shapes of 5.4 um, one M6 period of the top. pdngen
makes pins of the cell grid's straps only, so at first the pins stopped
short of the SRAMs, the top's M6 straps joined the slice only between them,
and each SRAM drew its 4 mW along 21 um of a 0.12 um strap: sign-off read
7.8% of drop at the SRAMs. The drop analysis takes a block's current at the
middle of each pin shape, so with one shape a line the slice's whole current
entered the top's grid along its middle row (2.4% at the top). The short
shapes let it enter along the whole height, as it is drawn.

Signal pins keep 0.3 um clear of every strap line. Closer pins had cost 16
of the 29 VSS straps their via to the bottom rail (0.97% of drop there).

Top
---

Outline
~~~~~~~

The four slices stand in two rows of two, with the spine between the rows
across the full width:

====  ===========  ============  ===========
name  instance     position      orientation
====  ===========  ============  ===========
S0    u_slice0     north-west    R0
S1    u_slice1     south-west    MX
S2    u_slice2     north-east    R0
S3    u_slice3     south-east    MX
====  ===========  ============  ===========

The core leaves 222 sites (11.988 um) between the slices of a row. The spine
is 170 rows (45.9 um), enough for the 42 um score table with 1.95 um above and
below it. With a margin of 0.54 um the die is

  width = 2 x 157.14 + 11.988 + 1.08 = 327.348 um

  height = 2 x 107.46 + 45.9 + 1.08 = 261.9 um

which is 1.2499:1. The slice width was chosen as the value that gives 1.25:1
for this spine and channel, rounded to whole sites.

Every slice pin is on the slice's M5 tracks (0.012 um plus a multiple of
0.048 um from the slice's origin), and must also lie on the top's M5 tracks.
The south slices are mirrored about x, which keeps each pin's x, so a slice
origin must be a multiple of 0.048 um. The core's edge (0.54 um) is not, so
the west column moves 36 nm east to 0.576 um and the east column 36 nm west to
169.632 um, which leaves it 36 nm inside the core's east edge. The channels
narrow to 11.916 um, and the die stays as above.

Spine
~~~~~

Rows enter at the west end, where the rx registers sit, and leave at the east
end from the tx registers. The sensor stands at the centre of the spine, where
the four slices meet. The score table (fakeram7_256x32) stands west of it,
midway between the sensor and the middle of the west slices' edges, where
their verdict pins are, and is mirrored so that its pins face east to the
scheduler. The decoder's two fakeregfile_128x64 stand back to back east of it,
midway between the sensor and the middle of the east slices' edges, file 0
with its pins west and file 1 with its pins east, with the decoder around
them. The combine stage is placed by timing between the syndrome pins of the
four slices, which is the spine centre.

Sensor keep-out
~~~~~~~~~~~~~~~

The sensor (12 x 14 um) has a halo of 4 um. The keep-out, 20 x 22 um, is a
placement blockage and a routing blockage on each of M1 to M4, both taken from
the macro as placed. The rows are cut 4.1 um from the sensor at the sides and
4.27 um above and below, because row ends snap outward to the site grid and an
end cap must not fall inside the blockage. That leaves 11.95 um of spine above
and below the keep-out for the east-west traffic on the lower layers; the rest
crosses it on M5 and up.

M7 share of the DSP
~~~~~~~~~~~~~~~~~~~

The DSP routes over our outline on one third of the M7 tracks. The floorplan
blocks 50 of every 150 M7 tracks (3.2 um in every 9.6 um) over the full height,
before any routing: 35 blockages, 1,715 of 5,115 tracks (33.5%).

Pins
~~~~

========  =============================================  =====  ==================
edge      ports                                          layer  stretch
========  =============================================  =====  ==================
west      rx_data, rx_valid                              M4     spine
east      tx_data, tx_valid, tx_block_start, tx_lock     M4     spine
north     cfg_in_*, cfg_out_*                            M5     north channel
south     clk, rst_n, sensor_rst_n, test_mode, scan_en,  M5     south channel
          scan_in, scan_out
========  =============================================  =====  ==================

On the west and east edges the bits of the north slices (S0, S2) take the
north half of the spine and those of the south slices (S1, S3) the south half.

Power grid
~~~~~~~~~~

M1 and M2 follow the rails of the spine and channels. M5 (0.12 um, pitch
5.4 um) and M6 (0.288 um, pitch 5.4 um) straps cover the spine and channels.
M7 straps (0.544 um) run in pairs on the tracks that the DSP leaves, one pair
in each DSP period of 9.6 um, VSS 5.38 um and VDD 7.92 um into the period,
2 um apart, so that both keep 1.1 um or more clear of the blocked third
(0 to 3.18 um). M8 and M9 (1.6 um, pitches 10.8 and 9.6 um) form the mesh.
Each slice gets a macro grid of M6 and M7 straps that take its M5 supply pins
and reach the M8 mesh; its M7 straps lie on the cell grid's lines. The power
grid stage stops if an M7 strap of either net lies on a DSP track, or if the
two nets differ in M7 straps.

The score table, the register files and the sensor have M4 supply bars,
which M5 straps over them take by V4 and hand to the M6 straps. Over the
memories the M5 straps have a pitch of 1.08 um. The M6 to M7 vias use a cut
pitch of 0.078 um and the M8 to M9 vias 0.114 um.

The first grid had M7 straps at half a period apart, which put every VDD
strap on the DSP's tracks, and sign-off read 69.8% of drop on VDD. The grid
is now judged right after it is built: ``make ir-estimate-top``
(``flow/ir_estimate.tcl``) solves it in OpenROAD, as sign-off does, with only
the macros drawing current: the memories at the figures of the
requirements, the sensor at 0.4 mW and each slice at 41.1 mW. It reads
0.35% on VDD and 0.40% on VSS, with 0.24% and 0.20% at the sensor; the
cells' own current comes on top in sign-off. ``runs/power_grid.rst`` has
the steps from the first grid.

Scan
----

Every flop is swapped for the scan flop of the same drive and threshold after
the power grid (SDFH has only QN, so each chain inverts at every flop). The
chains are stitched by location after a first global placement: the flops are
split by x, and each chain snakes through its part in vertical bands of 10 um.

* The slice has two chains of 2,760 and 2,761 flops, chain 0 in the west half
  and chain 1 in the east half, both starting at their scan_in pin in the
  middle of the pin edge.
* The top has eight chains. Chain 2k+j runs from scan_in[2k+j] through one
  eighth of the top's flops (the west four eighths feed S0 and S1), a lockup
  latch that is open while clk is low, and chain j of slice k, whose scan_out
  already drives scan_out[2k+j].
* At the top, each of the 19 flops that capture the sensor's outputs feeds
  the functional leg of its own test multiplexer and the test leg of its
  neighbour's (``rtl/fsync_sensor_if.sv``). test_mode blocks the functional
  leg in test, so a repair buffer that took that leg alone off the net would
  drive a net that no scan flop observes. The first release build of 3.0 had
  one such hold buffer, and the SCOAP check failed on it
  (``runs/release_3_0.rst``). Right after stitching, the flow gives each of
  these flops' scan paths a buffer of its own (``sensor_scan_buffer_*``) and
  keeps the nets from the flop through inverters to the multiplexers from
  repair (38 nets), so that repairs delay these paths behind the
  multiplexers.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fault found after the
base layers are made can be fixed in metal only. Each group stands in one
row and holds ten cells (4.536 um):

=========  ============  =================================================
kind       cell          inputs
=========  ============  =================================================
tielo      TIELOx1       -
sdf        SDFHx1        D, SI and SE on the group's TIELO
nand2      NAND2x1       on the TIELO
aoi22      AOI22x1       on the TIELO
inv        INVx2         on the TIELO
buf        BUFx2         on the TIELO
xor2       XOR2x1        on the TIEHI
oai22      OAI22x1       on the TIEHI
nor2       NOR2x1        on the TIEHI
tiehi      TIEHIx1       -
=========  ============  =================================================

The gates cover inversion, decode, the mux of a register input (AOI22 and
OAI22), parity and a buffer. Every input is tied by the group's own tie
cells, and both constants are there because a fix that uses part of a gate
ties off the rest. Outputs are left open. The cells are FIRM and
dont_touch in the database, and their tie nets dont_touch, so that
legalization, repair and fill leave them.

The spare flop's clock pin is on the clock root when the group is placed,
so the tree builder takes it as a sink and gives it a leaf near it, and it
is timed like any register. A fix then needs no new clock wiring, which is
the hardest net to reach in metal. Its SE, SI and D are tied low, so it
stays off the scan chains: stitching it in would put a register that
captures only a constant into a chain. A fix that uses it joins it to the
local chain in the same metal change.

Reach
~~~~~

A fix in metal only takes a signal to a spare gate and back, on wires
without buffers. The spare NAND2x1 at SS drives about 11.5 ps more output
transition for each fF (rise, 20 ps input slew, in the kit's SS Liberty),
and the signal wire estimate is 32.3 ohm and 0.173 fF per um. With 2.2
times the wire's own Elmore delay (r c L^2 / 2) added, the transition at
the far end is

  t(L) = 9.6 + 1.996 L + 0.00615 L^2 ps

for L in um, which reaches the Liberty limit of 320 ps at L = 115 um. A
wire of that length adds about 145 ps (gate and wire), so a fix that goes
out and back at full reach spends over a third of the 800 ps period and
leaves the rest to the logic of the path. Every standard cell must
therefore have a spare group within 115 um.

Count and pitch
~~~~~~~~~~~~~~~

A fix in metal corrects a decode, an enable or a register's input: tens of
gates. ECO 1 added 392 cells, but it was a new function, which goes into a
full-layer revision. We size each level for four fixes of 40 gates and four
flops. With seven gates and one flop a group, that is 23 groups for the
gates and 16 for the flops, and since a fix can use only the groups within
its reach and only the kinds it needs, each level gets about half as many
again.

* Slice: the core less the SRAMs with their halos and the areas within
  5.4 um of a pin (the port band, the SRAM channels) leaves about
  11,500 um2, which 40 groups divide into about 290 um2 each. The grid is
  400 sites by 50 rows (21.6 x 13.5 um), from 10.8 um and 6.75 um into the
  core: 56 points, 40 of them with a group. That is 400 cells, 1.2% of the
  slice's 32,794 other cells.
* Top: the spine is 45.9 um high, and the pins of the slices take 5.4 um at
  each side, so the grid has two rows in the spine (27 um apart, at 117 um
  and 144 um) and columns 400 sites apart, one of them in the middle of the
  channels between the slices (x = 161 um). The score table, the register
  files and the sensor keep-out leave 26 of the 30 spine points, and the
  channel column adds 8: 34 groups, 340 cells, 1.9% of the top's 18,294
  other cells.

On both grids the farthest any cell stands from a group is well under the
reach, since the pitches are a fifth of it.

Each group sits at its grid point, in the row that holds it, moved by at
most 2.7 um to clear the taps. ``flow/spares.tcl`` places the groups after
the global placement and before legalization, so the logic is legalized
around them. The cell counts above are from the routed levels of the
release run (``runs/release_2_0.rst``).

Clock tree
----------

Both levels build their tree from the clk pin with a BUFx16f root and BUFx4 to
BUFx12f buffers (LVT), bounded to 25 ps of skew and 55 ps of slew at the
register pins at SS. The estimate of the platform prices clock wires at
51 ohm/um, so the flow estimates them on M5 (19 ohm/um), where the trunks run.

* The window SRAMs of the slice, and the score table and the register files
  of the top, are sinks of the register tree. Each has a leaf buffer of its
  own, which reaches its clock pin at the latency of the registers around it.
  Taking the memories off the clock net before the tree and hanging them on
  the nearest register leaf afterwards, as tried first on the slice, left the
  SRAMs up to 80 um from that leaf and clocked them 140 ps after the
  registers.
* At the top the slices are sinks with the insertion delay of their timing
  views, which are written from the routed slice with its tree propagated
  (221 ps at SS, 166 ps at TT and 134 ps at FF for a sharp clock edge).
* The clock gates of the slice banks, of the window output and of the sensor
  interface are taken in by the tree, which balances their branches against
  the rest.
* scan_en gets a buffer tree to every scan flop before the clock tree, and
  every switching input a buffer at its pin.

Once the tree stands, the constraints are read again, so that the port
budgets count from the mean clock arrival at the registers, and setup and
hold are repaired at SS and FF together, with 10 ps in hand for each.

The functional constraints hold scan_en at 0, so the flow frees it at every
stage and gives its paths five functional cycles for setup and the usual
edge for hold, which times its tree as shift does, into the sensor_clk
registers too since release 5.0 (counted in clk's cycles at the launch). Its hold at the top is
repaired against the 45 ps by which it may lead the mean arrival
(:doc:`budgets`). Release 2.0 delayed the whole tree with three buffers at
the top's port instead, because neither mode timed it. With the tree timed,
the repair needs no such chain: a build with the chain ended with 2,012 hold
buffers at the top, one without it 1,934, both meeting hold, so the
chain is gone. With the sensor's capture nets kept from repair (above),
release 3.0's top has 1,819, release 4.0's, at 800 ps, 2,104, and release
5.0's 2,121, with its outputs held 30 ps past the mean (``make
hold-buffers`` gives each level's by place).

Routing and power
-----------------

Global routing keeps the kit's adjustment of 0.25 on every signal layer. The
slice routes on M2 to M5 and the top on M2 to M7, around the DSP's M7
blockages, which stay in the database through routing. The router's checker
and the wiring check run on the final database of each level.

Every macro and slice pin lies on the tracks of its layer at the level that
routes to it. The floorplan moves each macro by less than one track pitch
after placing it until its pins do, and stops if any pin stays off. An
earlier floorplan had the slice SRAMs 24 nm off the M4 grid and the slice
pins 12 nm and 36 nm off the top's M5 grid: the router found no access to the
SRAM pins and left over 500 violations at the slice pins, and extra track
patterns through those pin rows were needed.

The power grid is the one built after the floorplan. After detailed routing
the rows are filled with plain fillers of each threshold (FILLER and
FILLERxp5), which join the grid by the global connections. No decap cells go
in after routing, since they can meet signal wires on M1.


Routing layers
--------------

The slice routes signals on M2 to M5 and the top on M2 to M7; M1 holds the cell
pins and rails. The top's supply reaches M9.

Checks
------

``make check-floorplan`` holds the placed DEF of each level and the flow's
settings to these rules: utilization, sensor keep-out (empty halo, placement
and M1 to M4 blockages), pin sides, macro positions and orientations, channel
widths, outline aspect, the M7 share, scan flops and chains, the routing
layers, every signal pin of each macro, slice and port on a track of its
layer in the layer's direction, the spare groups (grid, keep-outs, ties and
reach), and that every cell but the spares drives a load. ``make check-floorplan-fails`` breaks copies of the placed designs on
purpose and passes only if the check fails on each.
