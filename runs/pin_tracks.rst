Pins on the routing tracks
==========================

The slice SRAMs stood 24 nm off the M4 tracks (y = 64.92 um is no multiple of
0.048 um), and the slice pins stood 12 nm off the top's M5 tracks in the west
column and 36 nm off in the east one. The route stage had worked round both
with extra track patterns through each row of those pins.

Cause and fix
-------------

Both came from placing macros at round figures of the floorplan (flush with
the core edge, the core's corner) without regard to where their pins fall. We
now place each macro as before and then move it by less than one track pitch
until the centre of every signal pin lies on a track of its layer
(``snap_pins_to_tracks`` in ``flow/open.tcl``). The floorplan stops if any
pin stays off.

* Slice SRAMs: down 24 nm to y = 64.896 um, and 5 nm east (west pair) or
  23 nm west (east pair) onto the M4 x grid. The channel of each pair is
  17.976 um, which puts the facing pins 500 M4 pitches apart.
* Slices in the top: the west column 36 nm east to x = 0.576 um, the east
  column 36 nm west to x = 169.632 um, both multiples of 0.048 um, so that
  R0 and MX placements keep every pin on the top's M5 tracks. The channels
  are now 11.916 um. The die is unchanged.
* Spine memories and sensor: already on their tracks in the layer's
  direction.
* The route stage no longer adds track patterns.

A first top run also put the spine memories on the M4 x grid. File 0's pins
then came within 3 nm of an M5 track, and the router dropped V4 onto each pin.
The via's M4 patch reaches 61 nm inward and met the file's supply bars, which
start 48 nm inside the edge:

::

    Violations left: 68 Metal Spacing on M4, 68 Short on M4, 43 Lef58EolKeepOut on M4, 1 Cut Spacing on V5.
      11 at ( 197.61 119.57 ) - ( 197.66 120.74 ): pins or wires hemmed in by obstructions or supply wires

The spine memories now go onto the tracks in y only, and the top routed with
no violation.

The floorplan check (``make check-floorplan``) now holds every signal pin of
each macro, slice and port to a track of its layer in the layer's direction,
and needs both levels placed. Its self-test moves a copy of the placed slice's
first SRAM, and of the top's first slice, by one manufacturing-grid step
(1 nm):

::

    PASS sram-off-grid: the check fails as it must (pins on tracks, fakeram_256x64: 417 of 556 signal pins of 4 placed on a preferred track; u_window.g_bank\[0\].u_sram.u_macro/rd_out[0] on M4 at 64.9570 um is not)
    PASS slice-off-grid: the check fails as it must (pins on tracks, fsync_slice: 1164 of 1552 signal pins of 4 placed on a preferred track; u_slice0/clk on M5 at 84.6370 um is not)

On the new layouts:

::

    PASS pins on tracks, fakeram_256x64: 556 of 556 signal pins of 4 placed on a preferred track
    PASS pins on tracks, fakeram7_256x32: 75 of 75 signal pins of 1 placed on a preferred track
    PASS pins on tracks, fakeregfile_128x64: 420 of 420 signal pins of 2 placed on a preferred track
    PASS pins on tracks, fsync_slice: 1552 of 1552 signal pins of 4 placed on a preferred track
    PASS pins on tracks, thermal_droop_sensor: 25 of 25 signal pins of 1 placed on a preferred track

Sign-off before and after
-------------------------

Whole sign-off runs of both levels at -j 8, the old layouts from commit
535480f and the new ones from commit 227dfc9 (both SIGNOFF PASS). The new run
was made with ``--record``, which wrote ``runs/signoff.csv``.

=====================  ======================  ======================
figure                 before                  after
=====================  ======================  ======================
slice setup, SS        +215.5 ps               +209.0 ps
slice hold, FF         +8.9 ps                 +6.9 ps
slice IR VDD / VSS     0.35% / 0.30%           0.31% / 0.29%
slice power            41.07 mW                40.91 mW
top setup, SS          +142.7 ps               +112.0 ps
top hold, FF           +7.2 ps                 +8.1 ps
top IR VDD / VSS       1.10% / 1.26%           1.10% / 1.26%
top power              200.0 mW                199.5 mW
router violations      0 / 0                   0 / 0
=====================  ======================  ======================

The top's worst setup path is now a slice's scan output to the top's
scan_out port in func mode (``u_slice2/scan_out[1]`` to ``scan_out[5]``).
The rebuilt slice has its chain ends farther from the pins, and its model
gives 372 ps from clk to scan_out[1] against 327 ps before. The path still
has 112 ps in hand against the 445 ps budget of the south edge.
