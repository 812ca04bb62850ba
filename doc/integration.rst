Integration notes
=================

``fsync_top`` is a hard block of 327.348 x 261.9 um (1.2499:1) that the DSP
places four times, once for each FEC stream. Each copy holds four placements
of the column slice, the spine between them and the thermal and droop sensor.
It routes signals on M2 to M7 and its supply up to M9. The ports are
specified in :doc:`interface`, and ``make handoff`` gathers the views.
These notes describe release 5.0, the 1,250 MHz speed grade of the part:
clk at 800 ps (320 Gb/s a stream), the sensor clock at clk/8 (6,400 ps) and
scan shift at 5 ns. It is a drop-in for release 4.0 of the same grade and
release 3.0, the 1,125 MHz grade: the same function, outline, pins,
abstract and pin orders, with the same port budgets in picoseconds; the
mean clock arrival at our registers moved (Release 5.0 against release
4.0). Its outline, pins, abstract and pin orders equal release 1.0's, and
the slice's abstract equals release 2.0's. Measured figures come from the
release run of release 5.0 (``runs/release_5_0.rst``), which signed off
both levels and ran the own checks on the same layouts, and geometry from
``flow/floorplan_top.tcl``, ``flow/pdn_top.tcl`` and the floorplan check
(``make check-floorplan``).

Outline and pins
----------------

Every signal pin is 0.024 um wide and reaches 0.5 um in from its edge.
Rows enter and leave within the spine (y = 108.0 to 153.9 um), the control
ports face the channels between the slices, and ``fsync_top_pins.csv`` of
the hand-off gives the order.

=====  ============================================  =====  =======================  ====
edge   ports                                         layer  span (um)                pins
=====  ============================================  =====  =======================  ====
west   rx_data, rx_valid                             M4     y = 109.068 to 152.796   257
east   tx_data, tx_valid, tx_block_start, tx_lock    M4     y = 109.068 to 152.796   259
north  cfg_in_data, cfg_in_valid, cfg_in_ready,      M5     x = 158.748 to 168.588   68
       cfg_out_data, cfg_out_valid, cfg_out_ready
south  clk, rst_n, sensor_rst_n, test_mode,          M5     x = 158.940 to 168.444   21
       scan_en, scan_in, scan_out
=====  ============================================  =====  =======================  ====

Placement grid and orientation
------------------------------

All 605 signal pins lie on the kit's tracks counted from our origin
(floorplan check), the M4 pins at y = 0.012 + k x 0.048 um and the M5 pins at
x = 0.012 + k x 0.048 um. The M7 windows left to the DSP hold the kit's M7
tracks from our origin (x = 0.016 + k x 0.064 um), and our own M7 wires use
the tracks one pitch outside them. The DSP's tracks, laid from its origin
with the kit's offsets, must therefore meet ours, or its M7 wires come closer
to ours than the 0.032 um spacing.

The outline is no whole number of pitches (327.348 um is 6,819.75 M5 and
5,114.81 M7 pitches, 261.9 um is 5,456.25 M4 pitches), so a mirror moves the
pins off the pitch and the origin must make up for it. The origin is the
lower-left corner of the placed outline, as DEF gives it, and 0.192 um is the
least common multiple of the M5 and M7 pitches.

===========  =============================  =============================  ===============
orientation  origin x (um)                  origin y (um)                  on track
===========  =============================  =============================  ===============
R0 (N)       multiple of 0.192              multiple of 0.048              pins and M7
MX (FS)      multiple of 0.192              0.012 + multiple of 0.048      pins and M7
MY (FN)      none                                                          no
R180 (S)     none                                                          no
===========  =============================  =============================  ===============

In MY the M5 pins need x = 0.036 um and the M7 windows x = 0.044 um modulo
their pitches, which no x meets, and R180 has the same conflict. MX swaps the
north and south edges. We checked the table on the pins and windows of
``fsync_top.lef`` at every origin on the 1 nm grid.

M7 tracks of the DSP
--------------------

The floorplan blocks one third of the M7 tracks for the DSP over the full
height, before any of our routing, 50 tracks in every 150 (3.2 um in every
9.6 um). The first window holds the tracks at x = 0.016 to 3.152 um (our
blockage x = 0 to 3.184 um, y = 0 to 261.9 um), and window i is shifted by
i x 9.6 um. There are 35 windows. The last is cut by the east edge to 15
tracks (x = 326.416 to 327.312 um), which makes 1,715 of the 5,115 M7 tracks
(33.5%, floorplan check). Our M7 supply straps run in pairs between the
windows, VSS at x = 5.38 to 5.924 um and VDD at 7.924 to 8.468 um in each
period, at least 1.1 um clear of them.

``fsync_top.lef`` obstructs M7 between the windows with 34 full-height
rectangles (x = 3.2 to 9.568 um in the first period, DESIGNRULEWIDTH
0.032). We checked it track by track against the kit's M7 spacing of
0.032 um. Exactly the 1,715 window tracks stay open. M1 to M6, M8 and M9 are
obstructed over the whole outline, pins aside.

Power
-----

The supply pins are the M9 straps of the top's mesh, 1.6 um wide over the
height of the core (y = 0.531 to 261.369 um), crossed by M8 straps of the
same width. Centres are from the final layout and the LEF.

=====  =====  ==========  ===================================  ======
net    layer  direction   centres (um)                         straps
=====  =====  ==========  ===================================  ======
VSS    M9     vertical    x = 2.94 + k x 9.6, up to 319.74     34
VDD    M9     vertical    x = 7.74 + k x 9.6, up to 324.54     34
VSS    M8     horizontal  y = 3.24 + k x 10.8, up to 251.64    24
VDD    M8     horizontal  y = 8.64 + k x 10.8, up to 257.04    24
=====  =====  ==========  ===================================  ======

M9 is obstructed apart from these pins, so the DSP's grid lands on them from
above through V9. Sign-off fed each net over all of its M9 pin shapes along
their full length, so our drop figures hold only when the DSP reaches all 34
straps of each net along their length.

The static IR budget of 2.5% a rail is shared between the levels, since their
drops add. The figures are at SS with the 0.63 V supply and the workload's
178.5 mW for one copy at 800 ps, of which each slice draws 38.70 mW
(release 5.0; 221.8 and 45.48 mW at release 4.0).

=====================================  =====  ====================  =============================
share                                  limit  measured              run
=====================================  =====  ====================  =============================
inside a slice                         0.75%  VDD 0.31%, VSS 0.33%  slice sign-off ``ir``
top, from the M9 pins                  1.75%  VDD 0.81%, VSS 0.51%  top sign-off ``ir``
sensor supply pins, from the top grid  1.0%   VDD 0.49%, VSS 0.41%  ``make sensor-ir``
=====================================  =====  ====================  =============================

The slice and top shares are ``ir_drop_pct`` in
``signoff/fsync_slice_1250.limits.toml`` and
``signoff/fsync_top_1250.limits.toml``, and the sensor's limit stands in
``scripts/sensor_ir.py``. The top's worst drop is 5.1 mV on VDD, at the
buffer ``load_slew4408`` (116.397, 108.81) um, and 3.2 mV on VSS, at the
register file ``u_confirm.u_store.gen_share[0].u_regfile.u_macro``
(201.776, 130.752) um (``runs/release_5_0.rst``, Figures read again).
The two shares spend the whole 2.5% from our M9 pins down to the cells, so
any static drop in the DSP's grid above our pins is outside this budget and
must come out of the DSP's own.

Clock
-----

clk enters on the south edge on M5 at x = 163.692 um, the middle of the south
channel. Our tree starts there with a BUFx16f root and reaches the top's
registers, the memories and the four slice clock pins, behind which each
slice has its own tree. The sensor clock is made inside, by a clock gate open
one cycle in eight.

===========================================  =========  =========  ====================================
figure                                       SS (ps)    FF (ps)    source
===========================================  =========  =========  ====================================
clk pin, shortest and longest clock tree     293.0,     181.0,     ``fsync_top_SS.lib`` and ``_FF.lib``
path, at a BUFx4's edge (31.0 and 15.9 ps)   346.3      216.8      as ``make port-arcs`` reads them
mean arrival at the top's registers          322.4      196.9      sign-off figures
                                                                   ``clock_arrival_clk_func_*``
===========================================  =========  =========  ====================================

The models carry the clock tree of the top and, through the slice models,
of the slices. The DSP's tree should deliver its edge to our clk pin early by
the mean arrival, so that our registers see the edge with the DSP's.

The port budgets count from the mean arrival at our registers (322.4 ps at SS,
196.9 ps at FF), and the DSP's registers that face our ports should see their
edge at that time. Any offset between the two comes out of the budgets.

Resets
------

Both resets are active low and synchronous to clk, and clk must run while
they are low. There is no asynchronous reset in the block.

============  ==============  ==============================================================
reset         least length    what it does alone
============  ==============  ==============================================================
rst_n         4 cycles        resets the clk domain. The search restarts at row 0, pending
                              packets are dropped and tx_lock falls. The sensor interface
                              stays in reset until 64 cycles after rst_n ends.
sensor_rst_n  64 cycles       resets the sensor interface only. A conversion in flight is
                              dropped and starts are refused. Rows, lock and packets go on.
============  ==============  ==============================================================

The resets need no order. rst_n alone brings up the whole block, and
sensor_rst_n serves to reset the sensor interface alone. Both may also be
asserted and released together, as the bench does at their least lengths at
84 offsets across a sensor transfer (:doc:`design_review`). A row with
rx_valid at the first edge that samples rst_n high is row 0, and cfg_in_ready
rises just after that edge.

Scan and test controls
----------------------

=====  =========  =======  ========================
mode   test_mode  scan_en  clk period
=====  =========  =======  ========================
func   0          0        800 ps (1.25 GHz)
shift  1          timed    5 ns (200 MHz)
=====  =========  =======  ========================

The DSP's test controller must hold test_mode and scan_en low outside test:
functional mode holds both at 0 by case analysis, and no functional path is
timed with either of them switching. scan_en is the test enable of every
clock gate, so in shift every gate is open and the sensor clock is clk
itself. In capture the tester holds test_mode at 1 and drops scan_en. With
test_mode at 1 the flops that capture the sensor's outputs reach the logic
through test multiplexers, which keeps each of them observable. Shift holds
only test_mode by case analysis, and times scan_en from its port with the
south edge's budget (Port budgets), so its tree to every scan flop and
clock gate is timed for the shift edges and for the capture edge after its
fall.

Chain n = 2k + j runs from scan_in[n] through one eighth of the top's flops
(the west four chains serve S0 and S1), then the lockup latch
``scan_lockup_n``, then chain j of slice k, whose last flop drives
scan_out[n]. The
latch (DLLx1) is open while clk is low, so the slice's later clock cannot
race the last top bit. Every scan flop is an SDFH with only a QN output, and
a chain inverts at every flop.

==========  =========  ===========  ===========  ======
chains      top flops  slice chain  slice flops  length
==========  =========  ===========  ===========  ======
0, 2, 4, 6  400        0            2,760        3,160
1, 5        400        1            2,761        3,161
3, 7        401        1            2,761        3,162
==========  =========  ===========  ===========  ======

The spare flops are on no chain again (see Spare cells), and the chains are
stitched by location from the rebuilt placement. Release 5.0's chains
have the lengths of releases 4.0 and 3.0. Against release 2.1,
chain 3 is one flop longer and chain 4, which held ECO 2's spare flop, one
shorter (3,161 and 3,161 there); against release 2.0 only chain 3 changed,
by one flop.
``make scan-shift`` traced and shifted every chain of both levels at these
lengths. A load of the longest chain takes 3,162 cycles, 15.8 us at
200 MHz.

Sensor
------

The sensor ``u_sensor`` (thermal_droop_sensor, 12 x 14 um, R0) stands at the
centre of the spine, where the four slices meet, with its centre at
(163.68, 130.95) um (floorplan check). A keep-out of 20 x 22 um, the macro
and a 4 um halo, holds no cells and no routing on M1 to M4. Its VDD and VSS
are M4 bars fed by M5 straps of the top grid.

The sensor calibrates its droop reference at its supply pins, so a droop
reading is the supply at those pins. From our M9 pins to them the static
limit is 1.0%. The sign-off layout reads 3.095 mV (0.49%) on VDD and
2.578 mV (0.41%) on VSS at the sensor's terminals, at (163.680, 130.202)
and (163.680, 131.162) um (``make sensor-ir``, ``runs/release_5_0.rst``,
Figures read again). Drop in
the DSP's grid above our pins adds to what the sensor reads.

Spare cells
-----------

Both levels hold groups of spare cells for fixes in metal only, so that a
fault found once the base layers are made needs new masks for metal and
vias only. A group is ten cells in one row: TIELO, SDFHx1, NAND2x1, AOI22x1,
INVx2, BUFx2, XOR2x1, OAI22x1, NOR2x1 and TIEHI. The slice holds 40 groups
(400 cells, in all four placements) and the top 34 (340 cells), on the
grids that ``doc/floorplan.rst`` derives, so every cell has a group within
115 um, the reach of a spare gate's unbuffered wire at SS.
``fsync_slice_spares.csv`` and ``fsync_top_spares.csv`` of the hand-off
list every spare cell with its master, location, orientation and group.

The spares' inputs are on the group's own tie nets (``spare_CC_RR_zero``
and ``spare_CC_RR_one``), their outputs are open, and the spare flop is
clocked from the nearest leaf of the clock tree, with SE, SI and D tied
low, so it is on no scan chain. A fix in metal only, as ECO 2 was made
(``make final-eco``, ``runs/eco_2.rst``):

* maps the changed logic onto the spare kinds, reusing every net of the
  routed layout that the new logic can read, and places each gate on a
  free spare within the reach of its drivers and loads; a spare of another
  kind may stand in, with its other inputs tied (a NOR2 as an AOI22, an
  inverter as a NAND2);
* moves the chosen spares' inputs from the tie nets to the logic nets, an
  unused input of a used gate to its own group's tie, and connects their
  outputs; a changed input may also move one pin of a released gate;
* for a spare flop, joins SE to the scan enable and SI and QN to the chain
  of the nearest flop on its clock net, so that scan still reaches every
  register;
* routes only the nets that gained or lost a pin, in a session where every
  other net is fixed metal, so that no other wire moves, and checks the
  design rules of the whole layout;
* is signed off with ``[frozen]`` keeping ``base_layers``, ``ports``,
  ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` against the
  routed database, the layers it does not need held too, and with no cell
  added, removed, moved or resized among its goals.

ECO 2 used 23 of the top's spares at release 2.1 (``runs/eco_2.rst``).
Since release 3.0 ECO 2's function is in the sources, so every group of
both levels is full again, at releases 4.0 and 5.0 too: 272 spare gates and flops at the top and 320 in each
slice, all free, with their inputs tied.

The spares are dont_touch, so repair in the fix's round leaves the unused
ones, and the unused ones stay tied. They draw only leakage and the spare
flops' clock load (about 0.1% of each level's power).

Port budgets
------------

A budget is the share of the 800 ps cycle outside our block, counted from
the mean clock arrival at our registers. Every input is taken as driven by a
BUFx4 (BUFx4_ASAP7_75t_L) and every output as driving 5 fF. All minimum
delays are 0, so an input may change at the mean arrival and our outputs do
not change before it. Clock uncertainty (27 ps setup, 8 ps hold) and 5% OCV
come on top, and in shift the same budgets stand at 5 ns, scan_en's among
them.

=====  ==========================================  ======  ======  ===================================
edge   ports                                       input   output  outside
=====  ==========================================  ======  ======  ===================================
west   rx_data, rx_valid                           400 ps          the demapper, across the die
east   tx_data, tx_valid, tx_block_start, tx_lock          310 ps  the abutting decoder
north  cfg_in_data, cfg_in_valid, cfg_out_ready    445 ps          the far control network
north  cfg_in_ready, cfg_out_data, cfg_out_valid           445 ps  the far control network
south  rst_n, sensor_rst_n, test_mode, scan_en,    445 ps          the DSP's reset and test controller
       scan_in
south  scan_out                                            445 ps  the DSP's reset and test controller
=====  ==========================================  ======  ======  ===================================

The rx, tx and cfg budgets are the specification's, and stand in picoseconds
at both grades, since the neighbours' delays do not scale with the clock.
The reset and test controller shares the control network of the
configuration port, and the south edge takes that port's budget
(:doc:`budgets`).

Our own constraints add the spread of the timing model's clock tree paths
around the mean arrival to two minimum delays, since the model bounds the
mean only by them: every output holds 30 ps past the mean arrival (20 ps
before release 5.0), and scan_en may change 45 ps before it
(:doc:`budgets`). Release 5.0's models lie at most 23.9 ps after the mean
and 29.4 ps before it (both SS), within both. The budgets the DSP times
against stay those of the table.

Release 5.0 against release 4.0
-------------------------------

Release 5.0 gates each memory's clock by the memory's own access enable,
which moves the mean clock arrival at our registers 10.7 ps later at SS
(311.7 to 322.4 ps) and 12.7 ps later at FF (184.2 to 196.9 ps), so the
DSP's tree should deliver its edge to our clk pin that much earlier (Clock).
For the DSP's integration nothing else changes: the abstract, the pin
orders, the port budgets, the function and its registers and ID, the scan
chains, the modes and the resets are release 4.0's. Power at the workload
falls from 221.8 to 178.5 mW a copy (45.48 to 38.70 mW a slice), the top's
drop from 1.22% / 1.40% to 0.81% / 0.51% of the rail and the slice's from
0.39% / 0.32% to 0.31% / 0.33%; the drop at the sensor pins stays 0.49% /
0.41%. The least margin of the top's models against the port budgets is
10.5 ps (rx input hold at FF; 9.5 ps at release 4.0). The figures of both
levels against release 4.0 are in ``runs/release_5_0.rst``.

Release 4.0 against release 3.0
-------------------------------

Release 4.0 runs clk at 800 ps where release 3.0 ran 888.88 ps. For the
DSP's integration nothing else changes: the abstract, the pin orders, the
port budgets of the table, the function and its registers and ID
(0x46530001), the scan chains (3,160 to 3,162 flops), the modes and the
resets are release 3.0's. The sensor clock follows clk (6,400 ps), and a
load of the longest chain still takes 15.8 us at 200 MHz. The search,
confirmation and verdict bounds are in cycles and stand; in time they
shrink with the period. Power at the workload rises with the clock, from
199.9 to 221.8 mW a copy, and the top's drop from 1.10% / 1.26% to 1.22% /
1.40% of the rail. The figures of both levels against release 3.0 are in
``runs/release_4_0.rst``.

Release 3.0 against release 2.1
-------------------------------

For the DSP's integration only three things change, and the abstract, the
pin order and the budgets of the table do not:

* the function of release 2.1 is now in the base layers, with the same
  registers and the same ID (0x46530001);
* the scan chains are 3,160 to 3,162 flops long as above: chain 3 is one
  flop longer and chain 4 one shorter than at release 2.1;
* scan_en is timed in shift against the 5 ns clock with the south edge's
  budget of 445 ps and a minimum of 0, and may change down to 45 ps before
  the mean arrival without breaking hold, so the test controller needs no
  margin of its own.

The figures of both levels against release 2.1 are in
``runs/release_3_0.rst``.

Release 2.0 against release 1.1
-------------------------------

Release 2.0 is rebuilt from sources that hold release 1.1's sensor event,
with spare cells at both levels. Cells are placed standard cells, taps and
fillers aside, and the last row counts cells none of whose outputs reaches
a load (``runs/release_2_0.rst``).

=================================  ======================  ======================  ======================  ======================
figure                             slice 1.1               slice 2.0               top 1.1 (ECO 1)         top 2.0
=================================  ======================  ======================  ======================  ======================
cells with spares                  32,853                  33,194                  18,583                  18,634
cells without spares               32,853                  32,794                  18,583                  18,294
spare cells (groups)               -                       400 (40)                -                       340 (34)
cell area (sign-off)               5,162.2 um2             5,207.6 um2             2,462.2 um2             2,478.4 um2
utilization (sign-off)             48.4%                   48.7%                   83.7%                   83.7%
setup, SS                          +209.0 ps               +223.8 ps               +112.8 ps               +115.2 ps
hold, FF                           +6.9 ps                 +6.6 ps                 +8.1 ps                 +9.7 ps
power, workload at SS              40.91 mW                40.94 mW                199.5 mW                199.7 mW
IR drop VDD / VSS                  0.31% / 0.29%           0.31% / 0.29%           1.10% / 1.26%           1.10% / 1.26%
scan chains                        2,760, 2,761            2,760, 2,761            3,159 to 3,163          3,160 to 3,162
mutants, all / control             29/30, 18/20            29/30, 18/20            29/30, 19/20            29/30, 19/20
coverage, lines / branches         100% / 100%             100% / 100%             100% / 99.2%            100% / 99.2%
cells with no load, spares aside   0                       0                       151                     0
=================================  ======================  ======================  ======================  ======================

Release 2.1 against release 2.0
-------------------------------

Release 2.1 is release 2.0 with ECO 2 on the top. The slice is release
2.0's, view for view. Figures of the top (``runs/release_2_1.rst``):

=================================  ======================  ======================
figure                             top 2.0                 top 2.1 (ECO 2)
=================================  ======================  ======================
cells (with spares)                18,634                  18,634
spare gates and flops in use       0 of 272                23 of 272
cells with no load, spares aside   0                       2
setup, SS                          +115.2 ps               +114.6 ps
hold, FF                           +9.7 ps                 +9.7 ps
power, workload at SS              199.7 mW                199.7 mW
IR drop VDD / VSS                  1.10% / 1.26%           1.10% / 1.26%
scan chains                        3,160 to 3,162          3,160 to 3,162
nets rerouted                      -                       56
=================================  ======================  ======================

The two cells with no load fed only the old input of
``u_cfg.response_data[30]``; a metal-only fix leaves them in the base
layers, and the floorplan check holds them to the ECO's list.

Estimates
---------

The kit gives the score table (fakeram7_256x32), the two syndrome register
files (fakeregfile_128x64) and the slices' window SRAMs (fakeram_256x64)
one typical view for every corner, and the sensor's views carry its data
sheet's figures at every corner. The constraints give all of them twice the
OCV derate, 0.90 early and 1.10 late against 0.95 and 1.05
(``constraints/fsync_top_ports.sdc``, ``constraints/fsync_slice_ports.sdc``).
The slack of every path to or from these macros is an estimate.

Power and IR take the macros at fixed figures, scaled with the clock to
1,250 MHz from the specification's figures at 1,125 MHz: 4.45 mW for each
256x64, 2.78 mW for the 256x32, 3.34 mW for each 128x64 (``[power]`` of the
limits files), and 0.4 mW for the sensor (``signoff/fsync_top_common.toml``).
The 178.5 mW of one copy and every drop figure above are estimates for that
reason. Of the 43.3 mW that release 5.0 saves against release 4.0, 43.5 mW
is the memories' view power on their clock pins (6.77 mW a slice and
16.44 mW at the top), which rests on the typical-only views; the rest of
the design draws 0.24 mW more (``runs/release_5_0.rst``).
