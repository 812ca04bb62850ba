Release 2.1
===========

Release 2.1 is commit 7cabbc5. It is release 2.0 with ECO 2
(``runs/eco_2.rst``): SENSOR_RESULT bit 30 (overrun) and CONTROL bit 1
(clear of the search count), made on release 2.0's spare cells in metal
only. ``make signoff`` ran on a clean checkout of it, with an empty build
folder and eight threads, from 2026-12-24T06:34:42Z to 2026-12-24T07:20:59Z
(46 minutes), and exited 0. It rebuilt release 2.0 from the sources in the
tree (the top's ``final.def`` has release 2.0's hash, a297e51287c55c42),
applied ``eco/eco2.patch`` to a copy, made ECO 2 on the routed top, proved
its register inputs (``eco: 10 of 10 register inputs proved equal to the
patch's synthesis``), ran the sign-off command with its release bars
(``--release``) on the slice and then on the ECO'd top, then every own
check on the ECO'd top, and then wrote the hand-off.

Verdicts
--------

::

    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=288 synth_cells=29170 die_area_um2=16886 core_area_um2=16602 cell_area_um2=5207.6 wire_length_um=2.1175e+05 power_mw=40.944 period_ns=0.88888 setup_slack_ns=0.22385 hold_slack_ns=0.006635 timed_endpoints=22902 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fsync_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=288 synth_cells=10603 die_area_um2=85732 core_area_um2=85097 cell_area_um2=2478.4 wire_length_um=2.3503e+05 power_mw=199.71 period_ns=0.88888 setup_slack_ns=0.11456 hold_slack_ns=0.009663 timed_endpoints=16012 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS fsync_top-eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The longest checks of each run, in seconds (side by side at -j 8):

::

    fsync_slice: mutants 816, ir 813, gatesim 780, routing 736, power 730, drc 710
    fsync_top-eco2: mutants 1292, drc 1290, gatesim 731, ir 646, macros 624, bench 521

Both runs read the same slice GDS, and the top's ``levels`` check found the
slice's report on it. The ``record`` check of each level found every
recorded figure within 2% of ``runs/signoff.csv``: the slice's rows of
release 2.0 and the ECO'd top's rows, which recording runs of the ECO
configuration (``--record --only``, without the release bars, which
``--record`` does not take) wrote in the working tree before this commit.
The top's ``frozen`` check held ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline``, ``clock_tree`` and the layers M7, M8, M9 and
V6 to V9 against release 2.0's routed top (13 of 13, 0 changes each), and
its ``goals`` check found 0 cells added, removed, moved and resized and 56
nets rerouted, against the estimate of 56.

Release 2.1 against release 2.0
-------------------------------

The slice is release 2.0's, view for view (hand-off below), so its figures
are release 2.0's: setup +223.8 ps, hold +6.6 ps, 40.94 mW, IR 0.31% /
0.29%, mutants 29 of 30 and 18 of 20, coverage 100% / 100%. The top's
figures (release 2.0 from ``runs/release_2_0.rst``):

==================================  ======================  ======================
figure                              top 2.0                 top 2.1 (ECO 2)
==================================  ======================  ======================
cells placed (spares among them)    18,634                  18,634
cells at all levels (sign-off)      127,249                 127,273
spare gates and flops used / left   0 / 272                 23 / 249
cells with no load, spares aside    0                       2 (listed by the ECO)
cell area (sign-off)                2,478.4 um2             2,478.4 um2
setup, SS                           +115.2 ps               +114.6 ps
hold, FF                            +9.7 ps                 +9.7 ps
power, workload at SS               199.7 mW                199.7 mW
IR drop VDD / VSS                   1.10% / 1.26%           1.10% / 1.26%
scan chains                         3,160 to 3,162          3,160 to 3,162 (chain
                                                            4: 3,160 to 3,161)
flat timing, SS setup / FF hold     +115.07 / +7.50 ps      +113.63 / +7.50 ps
mutants, all / control              29/30, 19/20            29/30, 19/20
coverage, lines / branches          100% / 99.2%            100% / 99.2%
nets rerouted                       -                       56
masks changed                       -                       M1 to M6, V1 to V5
==================================  ======================  ======================

The cells at all levels are the sign-off's count of synthesized cells
(buffers and ties aside) and grow by 24 because the patch's synthesis is
larger; the layout has the same 151,410 placed cells as release 2.0. Both
surviving mutants of the top are those of releases 1.0 to 2.0
(``runs/mutants.rst``); none of the 50 drawn mutants survived in the new
logic. Power moved by less than 0.01 mW: the 23 spares in use switch with
the registers that they feed, and the leakage is the same cells'
(internal 21.74, switching 4.24, leakage 1.05 mW).

Own checks
----------

Each passed on the ECO'd top of this run (the failing cases are in
``runs/own_checks.rst``):

::

    fsync_slice: PASS, 0 failed, chain lengths 2,760 2,761, 11,132 cycles, seed 1; trace 2 s, build 31 s, run 1 s, total 35 s
    fsync_top: PASS, 0 failed, chain lengths 3,160 3,161 3,160 3,161 3,161 3,161 3,160 3,162, 12,736 cycles, seed 1; trace 3 s, build 110 s, run 4 s, total 117 s
    scan shift: PASS in 152 s
    PASS SS func: setup 113.63 ps (TNS 0.00, 0 violating), hold 22.30 ps (0 violating); into slice 142.93/89.51; out of slice 146.74/128.75; macro 157.88/57.87; 25487 flops and latches and 20 macros, 0 of 25507 clock pins unclocked; 166 s
    PASS SS shift: setup 2198.49 ps (TNS 0.00, 0 violating), hold 22.30 ps (0 violating); into slice 2198.49/89.51; out of slice 4257.83/128.75; macro 4269.00/57.87; 25487 flops and latches and 20 macros, 0 of 25507 clock pins unclocked; 157 s
    PASS FF func: setup 248.30 ps (TNS 0.00, 0 violating), hold 7.50 ps (0 violating); into slice 276.57/35.28; out of slice 259.06/62.66; macro 381.85/7.50; 25487 flops and latches and 20 macros, 0 of 25507 clock pins unclocked; 165 s
    PASS FF shift: setup 2332.13 ps (TNS 0.00, 0 violating), hold 7.50 ps (0 violating); into slice 2332.13/35.28; out of slice 4370.18/62.66; macro 4492.97/7.50; 25487 flops and latches and 20 macros, 0 of 25507 clock pins unclocked; 163 s
    4 passed, 0 failed; 166 s with sta -no_init -no_splash -exit -threads 1; figures in build/flat_timing/figures.txt
    PASS unbounded: none of 381 nets
    PASS scoap: 0 failed (none), 3.4 s
    sensor IR: PASS (VDD 0.49%, VSS 0.41%, limit 1.0%)
    17 passed, 0 failed
    36 passed, 0 failed
    12 passed, 0 failed
    48 passed, 0 failed

The four counts at the end are the floorplan check of the routed slice
(17 rules) and of the ECO'd top (36, with the 23 spares in use and the two
cells that the ECO lists as without a load), the top's abstract (12) and
the port arcs (48, least margin 5.2 ps, rx input hold at FF, as in release
2.0). The scan shift check traced chain 4 with the spare flop of the
overrun register, 3,161 flops, inverted at its output. The changed paths
(``make eco-paths``) gave the figures of ``runs/eco_2.rst`` again, the
least 141.8 ps of setup and 31.0 ps of hold.

Hand-off
--------

``build/handoff`` holds 30 views. The slice's 12 views, the top's LEF
(dd6b38b7f6725169) and the top's pin order (2f6353d2d5db19d1) keep their
hashes, which the hand-off checks:

::

    Every view below comes from one ``make signoff`` run on commit 7cabbc536e01.
    ``fsync_top.gds``                fsync_top    -               GDS merge of the routed top (make final-eco: ECO 2 ...)   e693e5bba8c2e92b
    ``fsync_top.v``                  fsync_top    -               routed top (make final-eco: ECO 2 ...)                    c38bc4f927926aa4
    ``fsync_top.spef``               fsync_top    -               extraction of the routed top (make final-eco: ECO 2 ...)  28d98abe5bd0f8a6
    ``fsync_top.lef``                fsync_top    -               abstract of the routed top (make final-eco: ECO 2 ...)    dd6b38b7f6725169
    ``fsync_top_SS.lib``             fsync_top    SS              timing model of the routed top                            167111ff993ef90e
    ``fsync_top_TT.lib``             fsync_top    TT              timing model of the routed top                            c1134a98e7fcc446
    ``fsync_top_FF.lib``             fsync_top    FF              timing model of the routed top                            8cbaac23c84ed248
    ``fsync_top_func.sdc``           fsync_top    func            constraints of the routed top                             e4e6a12e3be9ffa8
    ``fsync_top_shift.sdc``          fsync_top    shift           constraints of the routed top                             b65d69478d4d8083
    ``fsync_top_pins.csv``           fsync_top    -               pin order of the routed top                               2f6353d2d5db19d1
    ``fsync_top_spares.csv``         fsync_top    -               spare cells of the routed top                             fcd978068b161305
    ``integration.rst``              fsync_top    -               integration notes (doc/integration.rst)                   9d6cd20290d165e6
    These views equal those of the earlier release: ``budgets.rst``, ``fsync_slice.gds``, ``fsync_slice.lef``,
    ``fsync_slice.spef``, ``fsync_slice.v``, ``fsync_slice_FF.lib``, ``fsync_slice_SS.lib``, ``fsync_slice_TT.lib``,
    ``fsync_slice_func.sdc``, ``fsync_slice_pins.csv``, ``fsync_slice_shift.sdc``, ``fsync_slice_spares.csv``,
    ``fsync_top.lef``, ``fsync_top_pins.csv``.

``fsync_top_spares.csv`` has the column ``eco_net``, the net that each of
the 23 spares in use drives. The top's timing models and constraints are
new files, since the ECO'd layout is their source; the sensor's views are
release 2.0's. The record commit does not change ``doc/integration.rst``,
so the integration notes of the hand-off keep this hash. The excerpt
shortens the made-by column.

CI
--

A clean clone of commit e0181ed, the record's, ran ``.ci/run`` with an
empty HOME at THREADS=4 on an idle machine and passed in 1,203 s (20.1
minutes): the patched bench in the simulator (12 of 12), the slice's bench
(3 of 3), the patched model's tests (141), the source checks of the slice
and of the ECO'd top, both levels through placement, the floorplan checks
and their failing cases, the slice's equivalence and the early sign-off. A
first rehearsal on commit 7cabbc5, while the release run shared the
machine, passed in 1,396 s. Release 2.0's took 1,158 s.

Not checked or open
-------------------

* ``lock`` is N/A in the clean checkout, which stands apart from the locked
  files; ``signoff lock`` in the working tree passes.
* ``--record`` cannot be combined with ``--release``, so the ECO'd top's
  figures were recorded by runs without the release bars, on the same
  layout.
* The items of the README's Closed and open stand, among them the scan
  enable's constraint gap for the next full-layer revision.
