Release 4.0
===========

Release 4.0 is the 1,250 MHz speed grade of the part: clk at 800 ps, the
sensor clock at clk/8 (6,400 ps), scan shift at 5 ns, 320 Gb/s a stream, a
drop-in for the DSP with release 3.0's function, outline, pins and
abstracts. It is signed off against the grade's limits
(``signoff/fsync_slice_1250.limits.toml``, ``signoff/fsync_top_1250.limits.toml``)
and release 3.0's bench, run at ``+period_ns=0.8``. Release 4.0 is commit
bd948b8. ``make signoff`` ran on a clean checkout of it, with an empty
build folder and eight threads, from 2026-12-24T23:09:37Z to 2026-12-25T00:01:18Z (52 minutes),
and exited 0. It built both levels from the RTL to GDS, ran the sign-off
command with its release bars (``--release``) on the slice and then on the
top, then every own check, and then wrote the hand-off.

What changed from release 3.0
-----------------------------

* ``constraints/grade.sdc`` sets the period (800 ps) once; each mode's
  constraints source it ahead of their clock. The shift clock stays 5 ns,
  and the sensor clock follows clk through its clock gate's edges.
* ``signoff/fsync_slice_1250.toml`` and ``signoff/fsync_top_1250.toml``
  take the grade's locked limits. The 1,125 MHz configurations left the
  tree; release 3.0's commit holds them.
* The slice's port budgets are 490 ps in and 550 ps out (400 and 500 at
  release 3.0), derived from the top's paths in all four placements, which
  flat timing now reports and checks at every functional slice pin
  (``doc/budgets.rst``). The scan_en shift budget stays 1,200 / 0 ps.
* The top's model spread (20 ps at the outputs, 45 ps at scan_en) is
  derived again from release 4.0's own clock tree, which it covers.
* No RTL, floorplan or flow setting changed: every class of paths met at
  800 ps at placement, after the tree and at the end (below).

Verdicts
--------

::

    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=320 synth_cells=29161 die_area_um2=16886 core_area_um2=16602 cell_area_um2=5223.1 wire_length_um=2.1295e+05 power_mw=45.485 period_ns=0.8 setup_slack_ns=0.10366 hold_slack_ns=0.008623 timed_endpoints=28428 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS fsync_slice_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=320 synth_cells=10622 die_area_um2=85732 core_area_um2=85097 cell_area_um2=2480.5 wire_length_um=2.3375e+05 power_mw=221.78 period_ns=0.8 setup_slack_ns=0.060065 hold_slack_ns=0.009029 timed_endpoints=19220 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS fsync_top_1250: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The longest checks of each run, in seconds (side by side at -j 8):

::

    fsync_slice_1250: mutants 1099, gatesim 1077, ir 1018, power 907, drc 870, rtl 761
    fsync_top_1250: mutants 1350, drc 1347, ir 772, macros 691, gatesim 689, power 561

The layout stages of the clean checkout gave the same DEF and netlists of
both levels, byte for byte, as the working tree's build that the
``--record`` run signed off, and every figure of the table below is the
same in both.

Both runs read the same slice GDS, and the top's ``levels`` check found the
slice's report (``build/signoff/fsync_slice_1250/report.json``, named by the
top's ``[[macro]]``) on it. The top's ``faults`` check planted
``tests/faults/score_page_decode.patch`` in a copy of the project, and the
bench failed on it:

::

    score_page_decode caught by bench:run/test=gaps,seed=1: BENCH FAIL, after: ERROR cycle 44392:  read response of address 000003bf is 000000ec, with bits set that the register table does not list

The ``record`` check compared the run's figures with ``runs/signoff.csv``,
which the run below (``release_4_0_record``) wrote for the two new
configurations; the rows of the 1,125 MHz configurations left the file with
them.

Release 4.0 against release 3.0
-------------------------------

Release 3.0's figures are those of ``runs/release_3_0.rst``; its port-arc
margins by group come from a rebuild of b68e47e (whose routed netlists had
release 3.0's hand-off hashes) and its own ``make port-arcs``. Cells are
placed standard cells, taps and fillers aside; slack is in ps, setup and
hold, from the sign-off's ``slack`` check. The SLVT share is that of the
final figures of the layout stages.

=====================================  ====================  ====================  ====================  ====================
figure                                 slice 3.0             slice 4.0             top 3.0               top 4.0
=====================================  ====================  ====================  ====================  ====================
clk period                             888.88 ps             800 ps                888.88 ps             800 ps
cells placed, spares among them        33,468                33,420                18,590                18,575
cells at all levels (sign-off)         -                     -                     127,281               127,256
SLVT share of cells                    0.3%                  0.1%                  2.3%                  2.7%
cell area (sign-off)                   5,210.2 um2           5,223.1 um2           2,470.4 um2           2,480.5 um2
hold buffers                           -                     1,457                 1,819                 2,104
func SS setup / hold                   235.9 / 29.0          103.7 / 25.1          131.7 / 25.6          60.1 / 25.0
func TT setup / hold                   283.4 / 16.8          146.1 / 15.7          204.6 / 14.1          136.5 / 16.0
func FF setup / hold                   302.8 / 9.1           166.7 / 8.6           246.3 / 8.1           176.5 / 9.0
shift SS setup / hold                  3,160.6 / 29.0        2,988.6 / 25.1        2,199.9 / 25.6        2,219.1 / 25.0
shift TT setup / hold                  3,323.3 / 16.8        3,205.1 / 15.7        2,280.7 / 14.1        2,295.1 / 16.0
shift FF setup / hold                  3,410.3 / 9.1         3,327.3 / 8.6         2,326.2 / 8.6         2,339.1 / 9.0
timed endpoints (sign-off)             28,428                28,428                19,220                19,220
power, workload at SS                  40.97 mW              45.48 mW              199.9 mW              221.8 mW
IR drop VDD / VSS                      0.33% / 0.29%         0.39% / 0.32%         1.10% / 1.26%         1.22% / 1.40%
IR drop at the sensor pins VDD / VSS   -                     -                     0.49% / 0.41%         0.49% / 0.41%
scan chains                            2,760, 2,761          2,760, 2,761          3,160 to 3,162        3,160 to 3,162
mutants, all / control                 29/30, 18/20          29/30, 18/20          29/30, 19/20          29/30, 19/20
coverage, lines / branches             100% / 100%           100% / 100%           100% / 99.2%          100% / 99.2%
=====================================  ====================  ====================  ====================  ====================

The slice's mutant figures are those of its own bench alone, which binds at
a release (the sign-off's note); with the slice's extra bench it catches
30 of 30 and 20 of 20 in this run. The hold-buffer count of the 3.0 slice is
not in its record. Power rises with the clock: the macros' fixed figures
scale from 4, 2.5 and 3 mW to 4.45, 2.78 and 3.34 mW in the grade's limits,
and the cells' switching with the frequency.

Flat timing of the top with its four slices (``make flat-timing``):

=========================================  ====================  ====================
figure                                     release 3.0           release 4.0
=========================================  ====================  ====================
func setup, SS                             +126.73 ps            +50.93 ps
func hold, FF                              +8.34 ps              +9.05 ps
into slice setup / hold, SS                144.77 / 98.54        119.41 / 106.53
out of slice setup / hold, SS              157.82 / 114.72       116.52 / 85.89
scan_en in shift setup, SS                 +3,372.55 ps          +3,257.13 ps
scan_en in shift hold, FF                  +26.88 ps             +21.88 ps
scan_en at the slice pins, SS (latest)     759.3 to 944.0 ps     833.0 to 920.8 ps
scan_en at the slice pins, FF (earliest)   80.1 to 164.1 ps      109.2 to 148.6 ps
slice pins checked against the budgets     -                     1,524
latest input arrival, SS                   -                     474.91 ps (budget 490)
largest output share, SS                   -                     513.10 ps (budget 550)
earliest input arrival, FF                 -                     9.14 ps (minimum 0)
=========================================  ====================  ====================

The port arcs of the top's models against the top budgets, least margin of
each group: setup-type at SS, hold at FF, in ps:

=======================  =============  =============  =============  =============
group                    3.0 SS setup   4.0 SS setup   3.0 FF hold    4.0 FF hold
=======================  =============  =============  =============  =============
rx input                 154.4          116.9          12.2           11.1
tx output                248.2          108.0          7.1            14.7
cfg input                189.6          122.4          21.0           22.3
cfg output               130.2          90.0           19.9           9.5
south input              136.3          54.2           7.3            17.9
south output             96.6           70.2           77.6           62.8
scan_en, test_mode       3,382.4        3,265.0        44.7           48.5
=======================  =============  =============  =============  =============

The setup-type margins fall by up to 140 ps with the 88.9 ps shorter
cycle, since the budgets stay in picoseconds. The least margin overall is
9.5 ps (cfg_out_data[23], output hold at FF), against release 3.0's 7.1 ps.

The bench and the model:

===================================================  ====================  ====================
figure                                               release 3.0           release 4.0
===================================================  ====================  ====================
period of the bench runs                             0.88888 ns            0.8 ns
search, first valid row to search end (workload)     32,909 cycles         32,909 cycles
confirmation, search end to tx_lock (workload)       1,655 cycles          1,655 cycles
throughput while locked                              288.003 Gb/s          320.000 Gb/s
twelve bench runs in the sign-off's Verilator build  25.1 s                22.1 s
score page decode fault, folded runs                 caught by test=gaps   caught by test=gaps
===================================================  ====================  ====================

The bench is release 3.0's, locked; the cycle counts do not depend on the
period. The time is the sign-off's ``rtl_simulation_s`` of the top, taken
while the other checks of the run shared the machine.

The paths that bound at 800 ps
------------------------------

``make path-groups`` tables the worst setup path of each class at
placement, after the clock tree and at the end, at SS under the
functional constraints as the flow reads them (``build/LEVEL/STAGE.groups``,
each class's worst path in full in ``STAGE.group_paths``). On the release's
layouts:

=============================================  =========  =========  =========
class (level)                                  placement  tree       final
=============================================  =========  =========  =========
decoder log and antilog tables (top)           77.9       62.3       79.8
combine, slice outputs to the spine (top)      109.7      90.6       123.3
broadcast and fan-out to slices (top)          275.4      225.6      155.2
scheduler (top)                                85.8       64.1       148.3
configuration (top)                            84.7       61.7       56.5
input ports (top)                              101.6      62.9       56.5
output ports (top)                             75.9       41.1       72.1
sensor crossings to clk (top)                  488.3      475.1      397.8
sensor crossings from clk (top)                495.9      481.0      476.7
scan_en, the flow's multicycle (top)           175.8      49.0       29.3
slot accumulators (slice)                      169.8      108.1      141.1
window and its reads (slice)                   217.7      208.2      239.5
row syndromes (slice)                          145.4      108.6      139.4
window SRAM inputs (slice)                     228.8      177.6      210.8
input ports (slice)                            186.7      70.9       98.1
output ports (slice)                           135.7      87.0       79.6
=============================================  =========  =========  =========

Slacks in ps. Every class met at every stage, so no class needed a fix in
the layout, the flow or the RTL. The least of each level after the tree:

* The top's functional scan outputs, the slice's last scan flop through
  four buffers to the south edge against its 445 ps budget (+41.1 ps)::

       153.9  153.9   clock network delay (propagated)
     1   16.3   41.6  323.8  477.7 v u_slice0/scan_out[1] (fsync_slice)
     1   11.3   21.5   45.1  522.8 v rebuffer452/Y (BUFx6f_ASAP7_75t_SL)
                34.2    8.6  613.9 v scan_out[1] (out)
                    -445.0  655.0   output external delay
                              41.1   slack (MET)

  The router's final repair brings it to +72.1 ps. scan_out has no value
  of its own in func mode (``doc/specification.rst``), but the top keeps
  it timed there against the south edge's budget.
* The decoder's log table lookup, a cone of 14 gates from
  ``stage4_root[1]`` to ``stage5_log_root1[3]`` (+62.3 ps), which the
  tree's 48.9 ps between launch and capture (367.3 against 318.4 ps)
  made the worst decoder path; +79.8 ps at the end.
* The flow's own timing of scan_en into the sensor_clk registers, single
  cycle at 800 ps under the flow's multicycle (+49.0 ps, +29.3 ps at the
  end). The sign-off times scan_en in shift at 5 ns, where the same
  paths keep +2,219.1 ps; this class binds only the flow
  (``signoff/pending``).
* The slice's reset input through its port buffer and two hold buffers to
  ``clear_q[3]`` against the new 490 ps budget (+70.9 ps, +98.1 ps at the
  end)::

                      490.0  716.9 ^ input external delay
    19   16.3  104.5   61.9  781.6 ^ input2709/Y (BUFx2_ASAP7_75t_L)
     1    0.7   11.6   25.6  870.0 ^ hold3483/Y (BUFx4_ASAP7_75t_L)
                              70.9   slack (MET)

What bound instead was the slice's budgets, which only the new slice-pin
section of flat timing measures. On the first layout at 800 ps, with
release 3.0's budgets, flat timing failed::

    FAIL SS func: setup 80.41 ps (TNS 0.00, 0 violating), hold 25.33 ps (0 violating); ...
        slice_pins: 32 slice pins outside the slice's budgets; first input u_slice0/in_bcast[18] arrives 427.77 ps after the mean, past the 400 ps budget
        slice pins: 1524; input latest 465.41 u_slice1/in_bcast[18], earliest 42.53 u_slice1/in_data[1]; output share 524.54 u_slice2/out_partial[15], hold required -22.54 u_slice1/out_partial[2] (ps after the mean)

The broadcast leaves ``u_combine.bcast[18]`` on the spine and reaches slice
1 through a string of ten buffers (at the top, against the slice's model,
with +167.8 ps); the data inputs are lengthened by the top's hold repair
against the slice model's hold requirement at its pins. The top met its own
paths; only the slice's assumption was wrong. The budgets were set from the
measurement with margin, 490 ps in and 550 ps out, and the slice rebuilt
against them kept its own port paths with +98.1 and +79.6 ps.

Runs on the way
---------------

Each has its row in ``runs/runs.csv``.

* ``release_4_0_first`` (working tree, 800 ps, release 3.0's budgets):
  slice setup +158.7 ps and hold +8.9 ps, top +84.5 ps and +9.0 ps in the
  sign-off's timing checks; flat timing SS setup +80.41 ps and FF hold
  +9.55 ps, and 32 slice pins outside the budgets (above). Port arcs 48 of
  48, least 5.5 ps (tx output hold at FF).
* ``release_4_0_budgets`` (working tree, budgets 490 / 550, commit
  6f4505c): slice setup +103.7 ps, hold +8.6 ps; top +60.1 ps, +9.0 ps;
  flat timing passed with every slice pin inside its budgets.
* ``release_4_0_record``: whole sign-off of both levels on those layouts
  with ``--record``, without the release bars: SIGNOFF PASS on
  ``fsync_slice_1250`` (18 minutes) and ``fsync_top_1250`` (27 minutes);
  the figures are those of the release run. A comment in the top's port
  constraints changed after it; the top rebuilt from it gave the same DEF
  and netlists, byte for byte.
* A release run of the slice alone in the working tree, with the open
  items of ``signoff/pending`` written as the project's own rows, gave
  SIGNOFF PASS with ``--release`` (29 passed, ``lock`` among them, and
  ``record`` within its tolerance of the new rows): rows whose key names
  no configuration leave a release run alone.

Own checks
----------

Each passed on the layouts of the release run (the failing cases are in
``runs/own_checks.rst``):

::

    fsync_slice: PASS, 0 failed, chain lengths 2,760 2,761, 11,132 cycles, seed 1; trace 3 s, build 41 s, run 1 s, total 45 s
    fsync_top: PASS, 0 failed, chain lengths 3,160 3,161 3,160 3,162 3,160 3,161 3,160 3,162, 12,736 cycles, seed 1; trace 3 s, build 127 s, run 4 s, total 134 s
    scan shift: PASS in 179 s
    PASS SS func: setup 50.93 ps (TNS 0.00, 0 violating), hold 24.89 ps (0 violating); into slice 119.41/106.53; out of slice 116.52/85.89; macro 113.33/62.82; 25488 flops and latches and 20 macros, 0 of 25508 clock pins unclocked; 192 s
        slice pins: 1524; input latest 474.91 u_slice1/in_bcast[18], earliest 43.30 u_slice1/in_data[25]; output share 513.10 u_slice2/out_partial[0], hold required -35.23 u_slice3/out_rd_data[38] (ps after the mean)
    PASS SS shift: setup 2219.41 ps (TNS 0.00, 0 violating), hold 24.89 ps (0 violating); into slice 2219.41/106.53; out of slice 4316.56/85.89; macro 4313.33/62.82; 25488 flops and latches and 20 macros, 0 of 25508 clock pins unclocked; 188 s
    PASS FF func: setup 160.71 ps (TNS 0.00, 0 violating), hold 9.05 ps (0 violating); into slice 241.42/37.78; out of slice 193.71/49.92; macro 300.00/10.55; 25488 flops and latches and 20 macros, 0 of 25508 clock pins unclocked; 187 s
        slice pins: 1524; input latest 243.91 u_slice1/in_bcast[18], earliest 9.14 u_slice1/in_corr_mask[12]; output share 295.81 u_slice2/out_partial[11], hold required -17.59 u_slice3/out_rd_data[38] (ps after the mean)
    PASS FF shift: setup 2341.42 ps (TNS 0.00, 0 violating), hold 9.05 ps (0 violating); into slice 2341.42/37.78; out of slice 4393.49/49.92; macro 4500.00/10.55; 25488 flops and latches and 20 macros, 0 of 25508 clock pins unclocked; 189 s
    4 passed, 0 failed; 192 s with sta -no_init -no_splash -exit -threads 1; figures in build/flat_timing/figures.txt
    PASS unbounded: none of 390 nets
    PASS scoap: 0 failed (none), 5.2 s
    sensor IR: PASS (VDD 0.49%, VSS 0.41%, limit 1.0%)
    17 passed, 0 failed
    36 passed, 0 failed
    12 passed, 0 failed
    48 passed, 0 failed

The four counts at the end are the floorplan check of the routed slice
(17 rules) and of the routed top (36: every spare free, its inputs tied,
and no other cell without a load), the top's abstract (12) and the port
arcs (48). The port arcs read the models' clock tree paths as 281.7 to
322.7 ps at SS, 208.4 to 244.4 ps at TT and 167.1 to 202.8 ps at FF, from
which ``doc/budgets.rst`` takes the model spread. SCOAP counts 390 nets of
the sensor interface where release 3.0 counted 393, none unbounded.

Hand-off
--------

``build/handoff`` holds 30 views. The top's LEF and both pin orders keep
release 1.0's hashes and the slice's LEF release 2.0's, which the hand-off
checks; no pin moved. The constraints by mode carry the 800 ps clock
(``create_clock -name clk -period 800.0000``) and the shift clock of 5 ns.

::

    Every view below comes from one ``make signoff`` run on commit bd948b8e7195.
    * fsync_slice: SIGNOFF PASS
    * fsync_top: SIGNOFF PASS
    ``fsync_slice.gds``          fsync_slice  -      GDS merge of the routed slice (make final-slice)   a72be8ec1170d787
    ``fsync_slice.v``            fsync_slice  -      routed slice (make final-slice)                    c6f524fdf001219f
    ``fsync_slice.spef``         fsync_slice  -      extraction of the routed slice (make final-slice)  62b5a751fda9dbc9
    ``fsync_slice.lef``          fsync_slice  -      make views-slice                                   c9031ec580a872ed
    ``fsync_slice_SS.lib``       fsync_slice  SS     make views-slice                                   1449cbd3739a7949
    ``fsync_slice_TT.lib``       fsync_slice  TT     make views-slice                                   e667e662816effd2
    ``fsync_slice_FF.lib``       fsync_slice  FF     make views-slice                                   97bae1ad61a590ae
    ``fsync_slice_func.sdc``     fsync_slice  func   make views-slice                                   b9e698913b80bd38
    ``fsync_slice_shift.sdc``    fsync_slice  shift  make views-slice                                   94a03fc4b7e8b7c0
    ``fsync_slice_pins.csv``     fsync_slice  -      pin order of the routed slice                      8cffd473b8776287
    ``fsync_slice_spares.csv``   fsync_slice  -      spare cells of the routed slice                    f16c345f417ad3b5
    ``budgets.rst``              fsync_slice  -      the slice's port budgets (doc/budgets.rst)         2ab61834b0bb7715
    ``fsync_top.gds``            fsync_top    -      GDS merge of the routed top (make final-top)       c6cfaa4cd497c151
    ``fsync_top.v``              fsync_top    -      routed top (make final-top)                        d110edeb1caca5b4
    ``fsync_top.spef``           fsync_top    -      extraction of the routed top (make final-top)      5c5d11028159f7a7
    ``fsync_top.lef``            fsync_top    -      abstract of the routed top (make final-top)        dd6b38b7f6725169
    ``fsync_top_SS.lib``         fsync_top    SS     timing model of the routed top (make final-top)    e4daf31ca92b26e7
    ``fsync_top_TT.lib``         fsync_top    TT     timing model of the routed top (make final-top)    a50ad2310f281e1d
    ``fsync_top_FF.lib``         fsync_top    FF     timing model of the routed top (make final-top)    2f05dc5175ad1a72
    ``fsync_top_func.sdc``       fsync_top    func   constraints of the routed top (make final-top)     faf4f52835083969
    ``fsync_top_shift.sdc``      fsync_top    shift  constraints of the routed top (make final-top)     b9902edd7d6d30ac
    ``fsync_top_pins.csv``       fsync_top    -      pin order of the routed top                        2f6353d2d5db19d1
    ``fsync_top_spares.csv``     fsync_top    -      spare cells of the routed top                      d6041f2a4a8b116a
    ``integration.rst``          fsync_top    -      integration notes (doc/integration.rst)            f31e1a1e0e43339b
    These views equal those of the earlier release: ``fsync_slice.lef``, ``fsync_slice_pins.csv``, ``fsync_top.lef``, ``fsync_top_pins.csv``.

The sensor's six views are release 2.0's, and the spare lists equal
release 2.0's and 3.0's, since every spare is free and in its place. The
excerpt shortens the corner or mode column and leaves out the sensor's
rows. The record commit changes neither ``doc/integration.rst`` nor
``doc/budgets.rst``, so the hand-off's copies keep these hashes.

CI
--

A rehearsal of CI on a clean clone of commit f754a12, the record's, with an
empty HOME and four threads (``THREADS=4 bash .ci/run``) on an otherwise
idle machine, passed in 1,285 s (21.4 minutes): the bench in the simulator
(12 of 12) at ``+period_ns=0.8``, the slice's bench (3 of 3), the model's
tests (141), the source checks of both levels with the grade's
configurations (mutants 385 s for the slice, 666 s for the top), both
levels through placement, the floorplan checks and their failing cases,
the slice's equivalence and the early sign-off. Release 3.0's rehearsal
took 1,332 s. An earlier rehearsal of the same commit is not counted: a
first attempt, stopped after a few seconds, kept running in its deleted
folder and wrote into the same log.

What failed or went unchecked
-----------------------------

* ``lock`` is N/A in the clean checkout, which stands apart from the locked
  files; ``signoff lock`` in the working tree passes.
* The first layout at 800 ps left 32 slice pins outside release 3.0's
  budgets (above); no check of the release run failed.
* The flow's own scan_en multicycle leaves scan_en into the sensor_clk
  registers single-cycle at 800 ps, which binds the flow only.
* The port-arc margins of release 3.0 by group come from a rebuild, not from
  its release record, which gives only the least of them; the rebuild's
  routed netlists had the hashes of that record.
