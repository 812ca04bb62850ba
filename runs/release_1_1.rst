Release 1.1
===========

Release 1.1 is commit 9d9b946. ``make signoff`` ran on a clean checkout of
it, with an empty build folder and eight threads, from 2026-12-23T20:45:40Z
to 2026-12-23T22:09:26Z (84 minutes), and exited 0. It built both levels
of release 1.0 from the RTL to GDS, applied ``eco/eco1.patch`` and ran ECO 1
on the routed top (``runs/eco_1.rst``), ran the sign-off command with its
release bars (``--release``, nothing may be open) on the slice and then on
the ECO'd top, then every own check on the ECO'd top, and then wrote the
hand-off from it. The top of release 1.0 that the ECO started from had the
GDS hash of release 1.0 again (6f051839781a10b9).

Verdicts
--------

::

    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=288 synth_cells=29170 die_area_um2=16886 core_area_um2=16602 cell_area_um2=5162.2 wire_length_um=2.1254e+05 power_mw=40.905 period_ns=0.88888 setup_slack_ns=0.20899 hold_slack_ns=0.006897 timed_endpoints=22902 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fsync_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=288 synth_cells=10580 die_area_um2=85732 core_area_um2=85097 cell_area_um2=2462.2 wire_length_um=2.3714e+05 power_mw=199.48 period_ns=0.88888 setup_slack_ns=0.11275 hold_slack_ns=0.008123 timed_endpoints=16008 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fsync_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

Both runs read the same slice GDS. The top's ``levels`` check found the
slice's report on it (``fsync_slice/report.json says PASS``), its
``frozen`` check held ports, pins, pin order, outline, placement and the
clock tree to the routed top of release 1.0 (the two new flops excepted),
and its ``record`` check found every recorded figure within 2% of
``runs/signoff.csv``.

=============================  =======================  =======================
figure                         fsync_slice              fsync_top (ECO 1)
=============================  =======================  =======================
setup, SS                      +209.0 ps                +112.8 ps
hold, worst corner (FF)        +6.9 ps                  +8.1 ps
IR drop VDD / VSS              0.31% / 0.29% (0.75%)    1.10% / 1.26% (1.75%)
power, workload at SS          40.91 mW                 199.5 mW with slices
die area (goal)                16,886 um2 (16,900)      85,732 um2 (85,800)
cells                          29,170 synthesised       127,250 at all levels
coverage, lines / branches     100% / 100%              100% / 99.2%
mutants, all / control         29 of 30 / 18 of 20      29 of 30 / 19 of 20
ECO: added / moved / removed   -                        537 / 0 / 0 cells
ECO: nets rerouted             -                        1,100 (goal 1,169)
bench, search / confirmation   32,909 / 1,655 cycles    32,909 / 1,655 cycles
throughput while locked        288.003 Gb/s             288.003 Gb/s
=============================  =======================  =======================

At a release the slice's own bench, an extra bench, does not count, so the
slice's mutants come from the top's bench alone (``runs/mutants.rst``). The
longest checks of each run, in seconds (side by side at -j 8):

::

    fsync_slice: ir 1380, mutants 1380, rtl 1374, gatesim 1318, drc 1266, power 1151
    fsync_top-eco1: drc 2585, mutants 1924, ir 1072, gatesim 996, sdc 812, constrained 811

Own checks
----------

Each passed on the ECO'd top (the failing cases are in ``runs/own_checks.rst``):

::

    fsync_slice: PASS, 0 failed, chain lengths 2,760 2,761, 11,132 cycles, seed 1; trace 4 s, build 82 s, run 1 s, total 88 s
    fsync_top: PASS, 0 failed, chain lengths 3,159 3,161 3,160 3,163 3,160 3,161 3,160 3,161, 12,740 cycles, seed 1; trace 6 s, build 256 s, run 27 s, total 290 s
    scan shift: PASS in 378 s
    PASS SS func: setup 133.39 ps (TNS 0.00, 0 violating), hold 24.13 ps (0 violating); into slice 174.57/82.98; out of slice 133.39/147.69; macro 232.08/75.71; 252
    PASS SS shift: setup 2230.13 ps (TNS 0.00, 0 violating), hold 24.13 ps (0 violating); into slice 2230.13/82.98; out of slice 4244.44/147.69; macro 4343.20/75.71
    PASS FF func: setup 256.91 ps (TNS 0.00, 0 violating), hold 6.88 ps (0 violating); into slice 290.38/31.22; out of slice 259.36/75.84; macro 410.59/15.40; 25293
    PASS FF shift: setup 2345.94 ps (TNS 0.00, 0 violating), hold 6.88 ps (0 violating); into slice 2345.94/31.22; out of slice 4370.61/75.84; macro 4521.71/15.40; 
    4 passed, 0 failed; 339 s with sta -no_init -no_splash -exit -threads 1; figures in build/flat_timing/figures.txt
    PASS unbounded: none of 354 nets
    PASS scoap: 0 failed (none), 6.3 s
    sensor IR: PASS (VDD 0.49%, VSS 0.41%, limit 1.0%)
    12 passed, 0 failed
    31 passed, 0 failed
    12 passed, 0 failed
    48 passed, 0 failed

The last four counts are the floorplan check of the routed slice and of
the ECO'd top, the top's abstract and the port arcs (least margin 6.8 ps,
tx output hold at FF, as in release 1.0). Chain 3 holds the two new flops.

Hand-off
--------

``build/handoff`` holds 28 views and a ``README.rst`` that lists each with
its level, corner or mode, what made it and the first 16 digits of its
SHA-256. The top's views come from the ECO'd top, and the hand-off fails
unless its LEF and pin order keep release 1.0's hashes:

::

    Every view below comes from one ``make signoff`` run on commit 9d9b946c8bae.
    The sign-off verdicts of that run:
    * fsync_slice: SIGNOFF PASS
    * fsync_top: SIGNOFF PASS
    ``fsync_slice.gds``              fsync_slice  -               GDS merge of the routed slice (make final-slice)                                   f92b86cc756669c9
    ``fsync_slice.v``                fsync_slice  -               routed slice (make final-slice)                                                    4aa539f3dc52cd2d
    ``fsync_slice.spef``             fsync_slice  -               extraction of the routed slice (make final-slice)                                  8dcc5efd56b0f5bf
    ``fsync_slice.lef``              fsync_slice  -               make views-slice                                                                   c9031ec580a872ed
    ``fsync_slice_SS.lib``           fsync_slice  SS              make views-slice                                                                   ab7d6ea0b9bd289b
    ``fsync_slice_TT.lib``           fsync_slice  TT              make views-slice                                                                   46bed1ebf96ccc15
    ``fsync_slice_FF.lib``           fsync_slice  FF              make views-slice                                                                   2711fc871ab90c8f
    ``fsync_slice_func.sdc``         fsync_slice  func            make views-slice                                                                   2fba452122e25e2e
    ``fsync_slice_shift.sdc``        fsync_slice  shift           make views-slice                                                                   1bc2403d17450b21
    ``fsync_slice_pins.csv``         fsync_slice  -               pin order of the routed slice                                                      8cffd473b8776287
    ``budgets.rst``                  fsync_slice  -               the slice's port budgets (doc/budgets.rst)                                         c805903d733869e3
    ``fsync_top.gds``                fsync_top    -               GDS merge of the routed top (make final-eco1: ECO 1 on the top of release 1.0)     80976a3baf6b2b26
    ``fsync_top.v``                  fsync_top    -               routed top (make final-eco1: ECO 1 on the top of release 1.0)                      bc151662f2724a91
    ``fsync_top.spef``               fsync_top    -               extraction of the routed top (make final-eco1: ECO 1 on the top of release 1.0)    0547e507850d7d59
    ``fsync_top.lef``                fsync_top    -               abstract of the routed top (make final-eco1: ECO 1 on the top of release 1.0)      dd6b38b7f6725169
    ``fsync_top_SS.lib``             fsync_top    SS              timing model of the routed top (make final-eco1: ECO 1 on the top of release 1.0)  52e238f5024761cd
    ``fsync_top_TT.lib``             fsync_top    TT              timing model of the routed top (make final-eco1: ECO 1 on the top of release 1.0)  a0124af027c2167e
    ``fsync_top_FF.lib``             fsync_top    FF              timing model of the routed top (make final-eco1: ECO 1 on the top of release 1.0)  18dcddcaf368ab14
    ``fsync_top_func.sdc``           fsync_top    func            constraints of the routed top (make final-eco1: ECO 1 on the top of release 1.0)   8a5513190e0b1f75
    ``fsync_top_shift.sdc``          fsync_top    shift           constraints of the routed top (make final-eco1: ECO 1 on the top of release 1.0)   1d98c244793eea4e
    ``fsync_top_pins.csv``           fsync_top    -               pin order of the routed top                                                        2f6353d2d5db19d1
    ``thermal_droop_sensor.lef``     sensor       -               the sensor's delivered view                                                        2cc44e037ea6a464
    ``thermal_droop_sensor_ss.lib``  sensor       SS              the sensor's delivered view                                                        d74e377e471edaf1
    ``thermal_droop_sensor_tt.lib``  sensor       TT              the sensor's delivered view                                                        dba32a049e70bc95
    ``thermal_droop_sensor_ff.lib``  sensor       FF              the sensor's delivered view                                                        83198ff76f46ee02
    ``thermal_droop_sensor.v``       sensor       -               the sensor's black box                                                             68f4b6d003515c81
    ``thermal_droop_sensor.gds``     sensor       -               layout abstract from the LEF (scripts/sensor_gds.py)                               16cf682ef956aee1
    ``integration.rst``              fsync_top    -               integration notes (doc/integration.rst)                                            aa6cf5dc71f891ab
    These views equal those of the earlier release: ``fsync_top.lef``, ``fsync_top_pins.csv``.

What failed or went unchecked
-----------------------------

* No run of release 1.1 failed only under ``--release``. The first whole
  runs of the ECO failed ``levels``, ``record`` and ``gatesim`` for reasons
  that ``runs/eco_1.rst`` gives, all fixed before this run.
* The DRC deck ran on a sample of each die's windows, as the sign-off draws
  them, and markers of the rules that stock blocks break too are not
  judged. LVS traced metal and vias to the cells' pins, since the kit has no
  LVS deck; the slices and the sensor are traced to their pins only.
* The sensor is drawn as an abstract, so DRC does not see its inside.
  Timing, power and IR of the SRAMs, register files and the sensor rest on
  typical-only views and data-sheet figures, and are estimates.
* Two top mutants survive, as in release 1.0.
* 233 cells of release 1.0 stay in the ECO'd top without a load
  (``runs/eco_1.rst``).
* CI took 31.5 minutes in a rehearsal on a clean clone at four threads while
  this run shared the machine, over the aim of 20 minutes.
