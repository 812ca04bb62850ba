Release 2.0
===========

Release 2.0 is commit 8f12783. It is the full-layer revision after release
1.1: ECO 1 (the sensor event, ``runs/eco_1.rst``) is in the sources, both
levels are rebuilt from them, and both carry groups of spare cells for
fixes in metal only. ``make signoff`` ran on a clean checkout of it, with an
empty build folder and eight threads, from 2026-12-24T01:20:27Z to
2026-12-24T01:58:41Z (38 minutes), and exited 0. It built both levels from the RTL to GDS, ran
the sign-off command with its release bars (``--release``) on the slice and
then on the top, then every own check, and then wrote the hand-off.

Verdicts
--------

::

    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=288 synth_cells=29170 die_area_um2=16886 core_area_um2=16602 cell_area_um2=5207.6 wire_length_um=2.1175e+05 power_mw=40.944 period_ns=0.88888 setup_slack_ns=0.22385 hold_slack_ns=0.006635 timed_endpoints=22902 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fsync_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=288 synth_cells=10579 die_area_um2=85732 core_area_um2=85097 cell_area_um2=2478.4 wire_length_um=2.3426e+05 power_mw=199.7 period_ns=0.88888 setup_slack_ns=0.11519 hold_slack_ns=0.009663 timed_endpoints=16008 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fsync_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The longest checks of each run, in seconds (side by side at -j 8):

::

    fsync_slice: mutants 822, gatesim 792, ir 770, drc 691, rtl 612, power 586
    fsync_top: drc 1038, mutants 946, ir 485, gatesim 428, macros 426, rtl 413

Both runs read the same slice GDS. The top's ``levels`` check found the
slice's report on it, and the ``record`` check of each level found every
recorded figure within 2% of ``runs/signoff.csv``, which the recording
runs of both levels in the working tree had written and commit 8f12783
holds (``runs/runs.csv``, rows ``spares_slice`` and ``spares_top``).

Release 2.0 against release 1.1
-------------------------------

``doc/integration.rst`` takes the same table from the commit that records
this run.

Release 1.1's figures are from ``runs/release_1_1.rst``; its cell counts
come from ``make final-eco1`` at its commit. Cells are placed standard
cells, taps and fillers aside.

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

The last row counts cells none of whose outputs reaches a load, as the
floorplan check does (``make check-floorplan-routed``; release 1.1's from
the same check on its ECO'd top). A cone of dead logic always ends in such
a cell, so none at either level of release 2.0 means no dead logic. Release
1.1 had 151, and behind them the rest of the 233 cells that ECO 1 left
(``runs/eco_1.rst``). The top's cells without spares fall by 289 from
release 1.1: those cells are gone, and synthesis of the whole RTL shares
more of the event logic than the ECO's cone copies did. The 151,410
placed cells compare with the 127,249 that the sign-off counts at all levels
(synthesized cells, buffers and ties aside), which the specification's
125,000 refers to.

Power by group
--------------

At SS on the workload run, from the figures of each level's sign-off
power check (``power`` in ``report.json``), in mW:

============================  ==========  ==========
group                         slice       top
============================  ==========  ==========
SRAMs and register files      28.71       24.42
slices (4 x 40.94)            -           163.78
sensor                        -           0.40
registers                     5.01        4.85
clock tree                    1.68        1.67
other logic                   5.54        4.59
total (``power_mw``)          40.94       199.70
of it, leakage                0.97        1.05
============================  ==========  ==========

The sign-off command's groups (macro, sequential, clock, combinational) add
up to ``power_mw`` exactly. The top's macro group (188.60 mW) is split here
into the slices, each counted with its own run's power, the sensor's
0.4 mW, and the memories. The memories' figures are what their Liberty
views give plus the fixed figures of the limits files (4 mW each window
SRAM; 2.5 mW the score table and 3 mW each register file), which account
for 16.0 mW of the slice's 28.71 mW and 8.5 mW of the top's 24.42 mW.
Leakage is the part of the groups that does not switch and is not added
again: the timer's internal, switching and leakage power (slice
19.42 + 4.55 + 0.97 = 24.94 mW, top 21.74 + 4.24 + 1.05 = 27.03 mW) is
``power_mw`` less the fixed figures. The spares draw 0.049 mW in the slice
and 0.042 mW in the top, almost all of it the spare flops' clock pins.

Own checks
----------

Each passed on the layouts of this run (the failing cases are in
``runs/own_checks.rst``):

::

    fsync_slice: PASS, 0 failed, chain lengths 2,760 2,761, 11,132 cycles, seed 1; trace 2 s, build 33 s, run 1 s, total 35 s
    fsync_top: PASS, 0 failed, chain lengths 3,160 3,161 3,160 3,161 3,160 3,161 3,160 3,162, 12,736 cycles, seed 1; trace 2 s, build 94 s, run 4 s, total 100 s
    scan shift: PASS in 136 s
    PASS SS func: setup 115.07 ps (TNS 0.00, 0 violating), hold 22.30 ps (0 violating); into slice 142.95/89.51; out of slice 145.30/128.76; macro 157.88/57.87; 25487 flops and latches and 20 macros, 0 of 25507 clock pins unclocked; 143 s
    PASS SS shift: setup 2198.51 ps (TNS 0.00, 0 violating), hold 22.30 ps (0 violating); into slice 2198.51/89.51; out of slice 4257.96/128.76; macro 4269.00/57.87; 25487 flops and latches and 20 macros, 0 of 25507 clock pins unclocked; 140 s
    PASS FF func: setup 247.22 ps (TNS 0.00, 0 violating), hold 7.50 ps (0 violating); into slice 276.58/35.28; out of slice 260.15/62.66; macro 381.85/7.50; 25487 flops and latches and 20 macros, 0 of 25507 clock pins unclocked; 143 s
    PASS FF shift: setup 2332.14 ps (TNS 0.00, 0 violating), hold 7.50 ps (0 violating); into slice 2332.14/35.28; out of slice 4370.19/62.66; macro 4492.97/7.50; 25487 flops and latches and 20 macros, 0 of 25507 clock pins unclocked; 142 s
    4 passed, 0 failed; 143 s with sta -no_init -no_splash -exit -threads 1; figures in build/flat_timing/figures.txt
    PASS unbounded: none of 381 nets
    PASS scoap: 0 failed (none), 3.4 s
    sensor IR: PASS (VDD 0.49%, VSS 0.41%, limit 1.0%)
    17 passed, 0 failed
    36 passed, 0 failed
    12 passed, 0 failed
    48 passed, 0 failed

The four counts at the end are the floorplan check of the routed slice
(17 rules) and of the routed top (36), the top's abstract (12) and the port
arcs (48, least margin 5.2 ps, rx input hold at FF).

The unloaded-output rule of the floorplan check counted no cell, spares
aside, whose outputs reach no load at either level, so release 2.0 has no
such cell. SCOAP covered 381 nets of the sensor interface against 354 in
release 1.1, since the whole RTL is synthesized again; no spare is among
them.

Hand-off
--------

``build/handoff`` holds 30 views, the spare lists of both levels among
them, and a ``README.rst`` that lists each with its level, corner or mode,
what made it and the first 16 digits of its SHA-256. The hand-off fails
unless the top's LEF and both pin orders keep release 1.0's hashes:

::

    Every view below comes from one ``make signoff`` run on commit 8f12783410d0.
    The sign-off verdicts of that run:
    * fsync_slice: SIGNOFF PASS
    * fsync_top: SIGNOFF PASS
    ``fsync_slice.gds``              fsync_slice  -               GDS merge of the routed slice (make final-slice)      96115b8591219853
    ``fsync_slice.v``                fsync_slice  -               routed slice (make final-slice)                       db127ad492b0c598
    ``fsync_slice.spef``             fsync_slice  -               extraction of the routed slice (make final-slice)     4303881929ed34d5
    ``fsync_slice.lef``              fsync_slice  -               make views-slice                                      c9031ec580a872ed
    ``fsync_slice_SS.lib``           fsync_slice  SS              make views-slice                                      e250e8394233d3a9
    ``fsync_slice_TT.lib``           fsync_slice  TT              make views-slice                                      4ec0addb2953a90d
    ``fsync_slice_FF.lib``           fsync_slice  FF              make views-slice                                      e43477658c9be770
    ``fsync_slice_func.sdc``         fsync_slice  func            make views-slice                                      b892d4807d12d3de
    ``fsync_slice_shift.sdc``        fsync_slice  shift           make views-slice                                      c94957b4d8d34949
    ``fsync_slice_pins.csv``         fsync_slice  -               pin order of the routed slice                         8cffd473b8776287
    ``fsync_slice_spares.csv``       fsync_slice  -               spare cells of the routed slice                       f16c345f417ad3b5
    ``budgets.rst``                  fsync_slice  -               the slice's port budgets (doc/budgets.rst)            c805903d733869e3
    ``fsync_top.gds``                fsync_top    -               GDS merge of the routed top (make final-top)          2d77a614866a3c97
    ``fsync_top.v``                  fsync_top    -               routed top (make final-top)                           c00cece90e291d17
    ``fsync_top.spef``               fsync_top    -               extraction of the routed top (make final-top)         1796e12448a97d93
    ``fsync_top.lef``                fsync_top    -               abstract of the routed top (make final-top)           dd6b38b7f6725169
    ``fsync_top_SS.lib``             fsync_top    SS              timing model of the routed top (make final-top)       5d6b70234869157f
    ``fsync_top_TT.lib``             fsync_top    TT              timing model of the routed top (make final-top)       8fe8cd140ce792e9
    ``fsync_top_FF.lib``             fsync_top    FF              timing model of the routed top (make final-top)       dfed0d40c383d2b6
    ``fsync_top_func.sdc``           fsync_top    func            constraints of the routed top (make final-top)        c2506c0fd5de36a0
    ``fsync_top_shift.sdc``          fsync_top    shift           constraints of the routed top (make final-top)        031f9392c457332f
    ``fsync_top_pins.csv``           fsync_top    -               pin order of the routed top                           2f6353d2d5db19d1
    ``fsync_top_spares.csv``         fsync_top    -               spare cells of the routed top                         d6041f2a4a8b116a
    ``thermal_droop_sensor.lef``     sensor       -               the sensor's delivered view                           2cc44e037ea6a464
    ``thermal_droop_sensor_ss.lib``  sensor       SS              the sensor's delivered view                           d74e377e471edaf1
    ``thermal_droop_sensor_tt.lib``  sensor       TT              the sensor's delivered view                           dba32a049e70bc95
    ``thermal_droop_sensor_ff.lib``  sensor       FF              the sensor's delivered view                           83198ff76f46ee02
    ``thermal_droop_sensor.v``       sensor       -               the sensor's black box                                68f4b6d003515c81
    ``thermal_droop_sensor.gds``     sensor       -               layout abstract from the LEF (scripts/sensor_gds.py)  16cf682ef956aee1
    ``integration.rst``              fsync_top    -               integration notes (doc/integration.rst)               0942e8db211776d9
    These views equal those of the earlier release: ``fsync_slice_pins.csv``, ``fsync_top.lef``, ``fsync_top_pins.csv``.

Spares and the port arcs
------------------------

The first build with spares passed the top's sign-off (setup +116.3 ps,
hold +7.5 ps) but failed ``make port-arcs`` on scan_en's hold in shift,
by 14.5 ps at SS and 12.7 ps at TT. Neither mode of the constraints times
scan_en (func and shift hold it by case analysis), so the flow never
repaired its hold, and its margin had been whatever placement left: 33 ps
at SS in release 1.1. With the spares the flop that captures sensor_rst_n,
next to the south pins, took scan_en 45 ps after the pin and its clock
351 ps after the pin, and the model's earliest clock tree path also came
12 ps earlier (292 against 308 ps at SS), because 34 more sinks hang on the
tree.

Repairing scan_en's hold as if it could change 50 ps before the mean
arrival fixed it but put 1,296 hold buffers on the scan enable pins. Three
BUFx2 at the scan_en port delay the whole tree alike instead, and the
margin is now 52.7 ps at SS, 33.1 ps at TT and 21.0 ps at FF. The same
rebuild moved tx_data's earliest clock-to-output at FF 0.5 ps inside the
model's latest clock tree path, so the top's hold repairs now also make
every output hold 20 ps past its budget, the spread between that path and
the mean arrival at FF (17 ps); tx output hold at FF went to +21.8 ps. The
least margin of the 48 is now 5.2 ps (rx input hold at FF).

What failed or went unchecked
-----------------------------

* No check of the release run failed. The ``lock`` check had nothing to
  compare in the clean checkout, which stands apart from the locked limit
  files. In the working tree ``signoff lock`` passed on the same limits
  files, and both limits files equal those of release 1.1.
* On the way, the first build with spares passed the top's sign-off but
  failed the port arcs (above), and the first trial sign-off of the slice
  stopped in every netlist check because a tie net had its tie cell's name
  (the nets are now ``_zero`` and ``_one``). The sign-off command refuses
  ``--record`` with ``--release``, so the figures were recorded by runs
  without the release bars, in which the slice's extra bench counts
  (slice mutants 30 of 30 and 20 of 20 there).
* The DRC deck ran on a sample of each die's windows, as the sign-off draws
  them. LVS traced metal and vias to the cells' pins, since the kit has no
  LVS deck; the slices and the sensor are traced to their pins only.
* The sensor is drawn as an abstract, so DRC does not see its inside.
  Timing, power and IR of the SRAMs, register files and the sensor rest on
  typical-only views and data-sheet figures, and are estimates.
* Two top mutants survive, as in releases 1.0 and 1.1.
* The floorplan check reads the DEF, which does not carry the spares'
  dont_touch.

CI
--

With ECO 1 in the sources, ``make ci`` runs the bench, the model's tests
and the sign-off command's source checks once, where release 1.1 ran them
for release 1.0 and again for the ECO's patched copy. A rehearsal of CI on
a clean clone of commit 8f12783, with an empty HOME and four threads
(``THREADS=4 bash .ci/run``) on an otherwise idle machine, right after the
release run, passed in 1,158 s (19.3 minutes), against 31.5 minutes for
release 1.1 (on a machine shared with its release run) and 1,398 s for
its landing. The source checks of the top took 571 s of it, mutants most
of that.
