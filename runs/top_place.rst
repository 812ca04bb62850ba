Top placement
=============

The top ran from synthesis through floorplan, power grid, scan swap and
placement at PHASES = 4, with the four placed slices as macros (their abstract
and SS model from the slice run) and the sensor's own views. All figures are
at SS with ideal clocks and estimated wires.

=================================  ==========  ==========
figure                             sensor 5%   sensor 10%
=================================  ==========  ==========
cells after synthesis              10,451      10,451
setup WNS (ps)                     +133.1      +92.9
setup TNS (ps)                     0           0
hold WNS, ideal clocks (ps)        -8.1        -8.1
cells (taps and end caps 3,110)    16,178      16,165
cell area (um2)                    2,119       2,119
utilization, slices included       83.1%       83.1%
SLVT share                         0.6%        0.6%
=================================  ==========  ==========

The outline is 327.348 x 261.9 um and synthesis left 3,199 registers. The
early sign-off of the first run failed one item: the sensor's three views
carry the same data-sheet figures, so sign-off takes it as typical only and
asks 10% of derate where the constraints gave 5%. The constraints now derate
it like the SRAMs, and the second run is the standing one. Synthesis gave the
same cell count, but the timing-driven placement moved, and the decoder's
stage 5 log table took the lead from its stage 1 table.

Before the sensor's views were in, the same flow ran with stand-in views (the
data sheet's SS figures) kept outside the repository and gave +122.1 ps. Those
figures are superseded.

The floorplan check passed all 26 rules, among them the empty sensor halo, the
M1 to M4 blockages over it, the M7 share (1,715 of 5,115 tracks) and eight
chains of 399 or 400 top flops, each through a lockup latch into its slice
chain. Its self-test caught all six broken copies. The sensor's M5 straps end
below its M5 signal pins, which stand along its north edge.

The worst paths all lie in the confirmation decoder (second run):

* ``u_confirm.u_decoder.stage4_root[7]`` to
  ``u_confirm.u_decoder.stage5_log_root1[2]`` (and ``stage5_log_root0[2]``):
  17 cells, 740 ps, 93 ps in hand. The root register drives 11 loads into the
  GF(2^9) log table of each root.
* ``u_confirm.u_decoder.stage1_log_s1[0]`` to
  ``u_confirm.u_decoder.stage2_exponent[7]``: 19 cells, 733 ps, 105 ps in
  hand, the exponent arithmetic of the second stage.
* ``u_confirm.syndrome[15]`` to ``u_confirm.u_decoder.stage1_log_s3[1]``:
  16 cells, 704 ps, 121 ps in hand, the log table of S3 in the first stage.

The slice outputs to the scan ports (``u_slice0`` to ``scan_out[1]``, 123 ps
in hand) are the worst port paths. The decoder's table stages are the paths
to watch once the clock tree and routing are in: each table is one register
stage deep, and the first run showed them moving by 40 ps between placements
of the same netlist.

Not run: clock tree, routing and extraction.
