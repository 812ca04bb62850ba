Release 1.0
===========

Release 1.0 is commit a71e260. ``make signoff`` ran on a clean checkout of
it, with an empty build folder and eight threads, from 2026-12-23T14:07:07Z to 2026-12-23T15:03:36Z
(56 minutes), and exited 0. It built both levels from the RTL to
GDS, ran the sign-off command on the slice and then on the top, then every
own check, and then wrote the hand-off.

Verdicts
--------

::

    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=288 synth_cells=29170 die_area_um2=16886 core_area_um2=16602 cell_area_um2=5162.2 wire_length_um=2.1254e+05 power_mw=40.905 period_ns=0.88888 setup_slack_ns=0.20899 hold_slack_ns=0.006897 timed_endpoints=22902 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fsync_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=288 synth_cells=10404 die_area_um2=85732 core_area_um2=85097 cell_area_um2=2413.6 wire_length_um=2.3231e+05 power_mw=199.46 period_ns=0.88888 setup_slack_ns=0.11201 hold_slack_ns=0.008123 timed_endpoints=16000 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fsync_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs read the same slice GDS. The top's ``levels`` check found the
slice's report on it (``fsync_slice ... report.json says PASS``), and its
``record`` check found every recorded figure within 2% of
``runs/signoff.csv``.

=============================  =======================  =======================
figure                         fsync_slice              fsync_top
=============================  =======================  =======================
setup, SS                      +209.0 ps                +112.0 ps
hold, worst corner (FF)        +6.9 ps                  +8.1 ps
IR drop VDD / VSS              0.31% / 0.29% (0.75%)    1.10% / 1.26% (1.75%)
power, workload at SS          40.91 mW                 199.5 mW with slices
die area (goal)                16,886 um2 (16,900)      85,732 um2 (85,800)
cells                          29,170 synthesised       127,074 at all levels
coverage, lines / branches     100% / 100%              100% / 99.2%
mutants, all / control         30 of 30 / 20 of 20      29 of 30 / 19 of 20
port skew at port registers    5.3 ps                   8.8 ps
bench, search / confirmation   32,909 / 1,655 cycles    32,909 / 1,655 cycles
throughput while locked        288.003 Gb/s             288.003 Gb/s
=============================  =======================  =======================

The longest checks of each run, in seconds (they run side by side at -j 8):

::

    fsync_slice: ir 1065, mutants 1009, gatesim 956, power 950, drc 852, coverage 821
    fsync_top: drc 1569, mutants 1218, ir 671, lvs 516, rtl 502, routing 486

Own checks
----------

Each passed (``runs/own_checks.rst`` has the lines and the failing cases):

::

    fsync_slice: PASS, 0 failed, chain lengths 2,760 2,761, 11,132 cycles, seed 1; trace 5 s, build 64 s, run 1 s, total 70 s
    fsync_top: PASS, 0 failed, chain lengths 3,159 3,161 3,160 3,161 3,160 3,161 3,160 3,161, 12,732 cycles, seed 1; trace 5 s, build 213 s, run 18 s, tot
    scan shift: PASS in 306 s
    PASS SS func: setup 132.70 ps (TNS 0.00, 0 violating), hold 24.13 ps (0 violating); into slice 174.57/82.98; out of slice 132.70/147.69; macro 232.08/
    PASS SS shift: setup 2230.13 ps (TNS 0.00, 0 violating), hold 24.13 ps (0 violating); into slice 2230.13/82.98; out of slice 4244.43/147.69; macro 434
    PASS FF func: setup 257.73 ps (TNS 0.00, 0 violating), hold 6.88 ps (0 violating); into slice 290.38/31.22; out of slice 258.60/75.84; macro 410.59/15
    PASS FF shift: setup 2345.94 ps (TNS 0.00, 0 violating), hold 6.88 ps (0 violating); into slice 2345.94/31.22; out of slice 4370.41/75.84; macro 4521.
    4 passed, 0 failed; 269 s with sta -no_init -no_splash -exit -threads 1; figures in build/flat_timing/figures.txt
    PASS unbounded: none of 354 nets
    PASS scoap: 0 failed (none), 3.0 s
    sensor IR: PASS (VDD 0.49%, VSS 0.41%, limit 1.0%)
    12 passed, 0 failed
    31 passed, 0 failed
    12 passed, 0 failed
    48 passed, 0 failed

The last four counts are the floorplan check of the slice and of the top,
the top's abstract and the port arcs.

Hand-off
--------

``build/handoff`` holds 28 views and a ``README.rst`` that lists each with
its level, corner or mode, what made it and the first 16 digits of its
SHA-256:

::

    Every view below comes from one ``make signoff`` run on commit a71e2606e1f5.
    * fsync_slice: SIGNOFF PASS
    * fsync_top: SIGNOFF PASS
    ``fsync_slice.gds``              fsync_slice  -               GDS merge of the routed slice (make final-slice)      f92b86cc756669c9
    ``fsync_slice.v``                fsync_slice  -               routed slice (make final-slice)                       4aa539f3dc52cd2d
    ``fsync_slice.spef``             fsync_slice  -               extraction of the routed slice (make final-slice)     8dcc5efd56b0f5bf
    ``fsync_slice.lef``              fsync_slice  -               make views-slice                                      c9031ec580a872ed
    ``fsync_slice_SS.lib``           fsync_slice  SS              make views-slice                                      ab7d6ea0b9bd289b
    ``fsync_slice_TT.lib``           fsync_slice  TT              make views-slice                                      46bed1ebf96ccc15
    ``fsync_slice_FF.lib``           fsync_slice  FF              make views-slice                                      2711fc871ab90c8f
    ``fsync_slice_func.sdc``         fsync_slice  func            make views-slice                                      2fba452122e25e2e
    ``fsync_slice_shift.sdc``        fsync_slice  shift           make views-slice                                      1bc2403d17450b21
    ``fsync_slice_pins.csv``         fsync_slice  -               pin order of the routed slice                         8cffd473b8776287
    ``budgets.rst``                  fsync_slice  -               the slice's port budgets (doc/budgets.rst)            c805903d733869e3
    ``fsync_top.gds``                fsync_top    -               GDS merge of the routed top (make final-top)          6f051839781a10b9
    ``fsync_top.v``                  fsync_top    -               routed top (make final-top)                           21fa9f78e92a2abd
    ``fsync_top.spef``               fsync_top    -               extraction of the routed top (make final-top)         b48e6a1527b70a3a
    ``fsync_top.lef``                fsync_top    -               make views-top                                        dd6b38b7f6725169
    ``fsync_top_SS.lib``             fsync_top    SS              make views-top                                        e3a4baae958ac518
    ``fsync_top_TT.lib``             fsync_top    TT              make views-top                                        103cdf6d5e75df8f
    ``fsync_top_FF.lib``             fsync_top    FF              make views-top                                        cd47a4b5ae2ffb0f
    ``fsync_top_func.sdc``           fsync_top    func            make views-top                                        f9e69519322c9888
    ``fsync_top_shift.sdc``          fsync_top    shift           make views-top                                        fbc4f85f0f2612d2
    ``fsync_top_pins.csv``           fsync_top    -               pin order of the routed top                           2f6353d2d5db19d1
    ``thermal_droop_sensor.lef``     sensor       -               the sensor's delivered view                           2cc44e037ea6a464
    ``thermal_droop_sensor_ss.lib``  sensor       SS              the sensor's delivered view                           d74e377e471edaf1
    ``thermal_droop_sensor_tt.lib``  sensor       TT              the sensor's delivered view                           dba32a049e70bc95
    ``thermal_droop_sensor_ff.lib``  sensor       FF              the sensor's delivered view                           83198ff76f46ee02
    ``thermal_droop_sensor.v``       sensor       -               the sensor's black box                                68f4b6d003515c81
    ``thermal_droop_sensor.gds``     sensor       -               layout abstract from the LEF (scripts/sensor_gds.py)  16cf682ef956aee1
    ``integration.rst``              fsync_top    -               integration notes (doc/integration.rst)               62f26c90191e992a

The slice GDS is byte for byte the one of the runs in
``runs/pin_tracks.rst`` (sha256 f92b86cc756669c9), since every stage runs
at a pinned thread count.

What failed or went unchecked
-----------------------------

* Two runs before this one are not the release. On commit c3230ec the top's
  sign-off stopped at 18 checks (``corner TT: there is no file
  build/fsync_slice/views/fsync_slice_TT.lib``): the top's layout reads only
  the slice's SS and FF models, so a clean checkout had no TT model, and
  ``make signoff`` now builds the slice's views first. On commit 68f0454 both
  levels gave SIGNOFF PASS and every own check passed, but the hand-off
  stopped, because it compared the report's verdict (``PASS``) with the
  printed line (``SIGNOFF PASS``), which its self-test had also given it.
* The DRC deck ran on 179 of each die's 891 windows, as the sign-off draws
  them. Markers of the 14 rules that stock blocks break too are not judged.
* LVS traced the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck. The slices and the sensor are traced to their pins and not
  inside, and the kit's memories are black boxes.
* The sensor is drawn as an abstract (boundary, pins, labels), so DRC does
  not see its inside.
* Timing, power and IR of the SRAMs, register files and the sensor rest on
  typical-only views and data-sheet figures, and are estimates.
* Two top mutants survive (``runs/mutants.rst``).
* The slice's extra bench counts for coverage and mutants, but not at a
  release of the sign-off command (``--release``), which this run did not
  use.
