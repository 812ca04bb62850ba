Power grid of both levels
=========================

The first whole sign-off runs failed ``ir`` at both levels: the slice read
7.8% on VDD and 5.4% on VSS against 0.75%, the top 69.8% on VDD and 5.3% on
VSS against 1.75%::

    drop/VDD: 7.8279 % (at most 0.75), 49.3 mV at u_window.g_bank[1].u_sram.u_macro (43.62, 86.088)
    drop/VDD: 69.845 % (at most 1.75), 440 mV at u_confirm.u_store.gen_share[1].u_regfile.u_macro

Causes
------

* Top, VDD. The M7 straps of a period stood half a period (4.8 um) apart.
  VSS took the middle of the tracks that the DSP leaves, so every VDD strap
  fell on the DSP's blocked third and pdngen dropped it: VDD kept 7 M7
  segments, VSS 98.
* Slice. pdngen makes supply pins of the cell grid's straps only, so the
  pins stopped at the SRAMs. The SRAM grids continue the straps over the
  SRAMs, but the top's M6 straps joined the slice only between them, and
  each SRAM drew its 4 mW along 21 um of a 0.12 um M5 strap. Sign-off feeds
  a block at its pins, so it saw the same.
* Top, memories. At the cell grid's M5 pitch of 5.4 um one VDD strap crossed
  each 8.36 um register file, and all of its 3 mW went through two or three
  vias of that strap.

Fixes
-----

* The M7 VDD and VSS straps form a pair 2 um apart inside the free tracks of
  each DSP period. The power grid stage now stops when a strap of either net
  lies on a DSP track or when the nets differ in M7 straps; on the old
  offsets it stops with ``VDD and VSS need the same number of M7 straps:
  VDD 7 VSS 100``.
* Each M5 strap line of the slice is one pin from the bottom of the core to
  the top.
* M5 over the top's memories at 1.08 um, M6 at 5.4 um (was 10.8), M8 at
  10.8 um (was 21.6) and M9 at 9.6 um (was 19.2).

Each step was judged on the grid alone, before placement, with
``make ir-estimate-top`` (``flow/ir_estimate.tcl``), which lets only the
macros draw current: the memories at the figures of the requirements, the
sensor at 0.4 mW and each slice at 41.1 mW. The estimate ran first in the
router's own solver:

===========================================  =========  =========
top grid, router's solver, macros only       VDD         VSS
===========================================  =========  =========
M7 pairs fitted                              6.27%       2.90%
dense M5 over the memories                   1.88%       1.56%
M8 and M9 at half pitch                      1.26%       1.35%
M6 at 5.4 um                                 0.60%       0.58%
slice pins over its SRAMs                    0.44%       0.46%
===========================================  =========  =========

M8 and M9 at a quarter of their first pitch changed nothing (1.31%), so the
mesh was left at half pitch. The slice grid alone, with its four SRAMs
drawing 4 mW each, went from 41.5% to 0.22% with the pins over the SRAMs.

Slice, second run
-----------------

With the pins over the SRAMs the slice's VDD passed, and VSS read 0.97% in
its bottom row::

    drop/VSS: 0.96841 % (at most 0.75), 6.1 mV at hold3188 (77.031, 0.54)

The worst drop by band of 5.4 um was 6.1 mV in the bottom band and 3.5 mV
in the top one, against 0.7 to 1.8 mV elsewhere. The bottom VSS rail had
vias to only 13 of the 29 straps: pdngen drops the via where a signal pin
on the bottom edge stands within about 0.2 um of the strap (the straps with
a via had their nearest pin 234 nm away or more, those without 162 nm or
less). The slice's pins now keep 0.3 um clear of every strap line, and all
29 straps of each net reach the outer rails. Extending the straps to the die
edge did not bring the vias back.

Top, second run
---------------

The top's whole run on these grids failed ``ir`` again, at the slices::

    drop/VDD: 2.3567 % (at most 1.75), 14.8 mV at u_slice0 (80.73, 206.177)
    drop/VSS: 2.5979 % (at most 1.75), 16.4 mV at u_slice1 (78.03, 54.275)

The router's solver had read 0.28% at the same node. Sign-off solves in
OpenROAD, and OpenROAD's solver takes a block's current at the middle of
each of its pin shapes. With one shape per strap line, the 41 mW of a slice
entered the top's grid along the slice's middle row and ran 1.1 um down a
0.12 um M5 strap to the nearest M6 crossing. The estimate now runs in
OpenROAD on the power grid stage's DEF, and then reads what sign-off read:
2.36% on VDD and 2.58% on VSS.

Each strap line of the slice is now cut into pin shapes of 5.4 um, one M6
period, so that the slice's current enters along its whole height, where it
is drawn. The metal is the same. The estimate of the top's grid then reads
0.35% on VDD and 0.40% on VSS, with 0.24% and 0.20% at the sensor.

Sign-off
--------

The whole runs of both levels on the new grids are in ``runs/signoff.rst``.
