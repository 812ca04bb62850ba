Release 3.0
===========

Release 3.0 is commit b68e47e. It is the full-layer revision after release
2.1: ECO 2 (SENSOR_RESULT bit 30 and CONTROL bit 1, ``runs/eco_2.rst``) is
in the sources, both levels are rebuilt from them with every spare group
full, scan_en is timed in shift at both levels, and every test of a folded
bench run catches a misdirected score read on its own. ``make signoff`` ran
on a clean checkout of it, with an empty build folder and eight threads,
from 2026-12-24T18:17:44Z to 2026-12-24T19:06:30Z (49 minutes), and exited
0. It built both levels from the RTL to GDS, ran the sign-off command with
its release bars (``--release``) on the slice and then on the top, then
every own check, and then wrote the hand-off.

Verdicts
--------

::

    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=288 synth_cells=29170 die_area_um2=16886 core_area_um2=16602 cell_area_um2=5210.2 wire_length_um=2.143e+05 power_mw=40.969 period_ns=0.88888 setup_slack_ns=0.23587 hold_slack_ns=0.009148 timed_endpoints=28428 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS fsync_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=288 synth_cells=10611 die_area_um2=85732 core_area_um2=85097 cell_area_um2=2470.4 wire_length_um=2.3527e+05 power_mw=199.9 period_ns=0.88888 setup_slack_ns=0.1317 hold_slack_ns=0.008102 timed_endpoints=19220 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS fsync_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The longest checks of each run, in seconds (side by side at -j 8):

::

    fsync_slice: mutants 1003, ir 994, gatesim 971, power 903, drc 779, rtl 522
    fsync_top: mutants 1286, drc 1265, ir 679, gatesim 666, macros 651, power 535

Both runs read the same slice GDS, and the top's ``levels`` check found the
slice's report on it. The top's ``faults`` check planted
``tests/faults/score_page_decode.patch`` (the score table's page decode
ignores address bit 9) in a copy of the project, and the bench failed on it:

::

    score_page_decode: caught by bench:run/test=gaps,seed=1: BENCH FAIL, after: ERROR cycle 44392:  read response of address 000003bf is 000000ec, with bits set that the register table does not list

The ``record`` check found every recorded figure within its tolerance of
``runs/signoff.csv``: the slack and area figures there are release 2.0's
(top setup 0.11519 ns against 0.1317, within 0.0178 ns), and the timed
endpoints and exceptions those that commit 0ead238 recorded for the new
constraints.

Release 3.0 against release 2.1
-------------------------------

Release 2.1's figures come from ``runs/release_2_1.rst``; its slack in each
mode and corner, which that record does not list, from sign-off runs with
``--only slack`` on a clean checkout of 7cabbc5 rebuilt at eight threads
(``make final-eco views-slice``: the slice reproduced setup +223.8 ps and
hold +6.6 ps, and the ECO'd top +114.6 ps and +9.7 ps, as recorded). Cells
are placed standard cells, taps and fillers aside; slack is in ps, setup
and hold, from the sign-off's ``slack`` check.

=====================================  ====================  ====================  ====================  ====================
figure                                 slice 2.1             slice 3.0             top 2.1 (ECO 2)       top 3.0
=====================================  ====================  ====================  ====================  ====================
cells placed, spares among them        33,194                33,468                18,634                18,590
cells at all levels (sign-off)         -                     -                     127,273               127,281
spare groups, cells                    40, 400               40, 400               34, 340               34, 340
spare gates and flops used / free      0 / 320               0 / 320               23 / 249              0 / 272
cells with no load, spares aside       0                     0                     2 (the ECO's list)    0
cell area (sign-off)                   5,207.6 um2           5,210.2 um2           2,478.4 um2           2,470.4 um2
func SS setup / hold                   223.8 / 25.9          235.9 / 29.0          114.6 / 23.5          131.7 / 25.6
func TT setup / hold                   278.1 / 15.2          283.4 / 16.8          198.8 / 15.3          204.6 / 14.1
func FF setup / hold                   300.8 / 6.6           302.8 / 9.1           240.3 / 9.7           246.3 / 8.1
shift SS setup / hold                  4,335.0 / 25.9        3,160.6 / 29.0        2,197.5 / 23.5        2,199.9 / 25.6
shift TT setup / hold                  4,389.3 / 15.2        3,323.3 / 16.8        2,283.3 / 15.3        2,280.7 / 14.1
shift FF setup / hold                  4,411.9 / 6.6         3,410.3 / 9.1         2,331.1 / 9.7         2,326.2 / 8.6
timed endpoints (sign-off)             22,902                28,428                16,012                19,220
exceptions (sign-off)                  4                     3                     4                     3
power, workload at SS                  40.94 mW              40.97 mW              199.71 mW             199.90 mW
IR drop VDD / VSS                      0.31% / 0.29%         0.33% / 0.29%         1.10% / 1.26%         1.10% / 1.26%
scan chains                            2,760, 2,761          2,760, 2,761          3,160 to 3,162        3,160 to 3,162
mutants, all / control                 29/30, 18/20          29/30, 18/20          29/30, 19/20          29/30, 19/20
coverage, lines / branches             100% / 100%           100% / 100%           100% / 99.2%          100% / 99.2%
=====================================  ====================  ====================  ====================  ====================

The top's chains are 3,160 3,161 3,160 3,162 3,160 3,161 3,160 3,162 flops
long; at release 2.1 chain 3 had 3,161 and chain 4 3,161 with the overrun
register's spare flop. The slice's shift setup falls by about 1.2 ns because
scan_en now arrives at its pins 1,200 ps after the mean clock arrival by
its budget, where release 2.1 held it by case analysis. The shift hold
figures equal the functional ones at both levels because the worst hold
path in shift is a functional path at the same clock.

The bench and the model:

===================================================  ====================  ====================
figure                                               release 2.1           release 3.0
===================================================  ====================  ====================
twelve bench runs in the sign-off's Verilator build  53 s                  25.1 s (21.8 and 26.5 s
                                                                           in the earlier builds)
score page decode fault, folded runs                 passes (not planted)  caught by test=gaps
===================================================  ====================  ====================

The time is the sign-off's ``rtl_simulation_s`` of the top, taken while the
other checks of the run shared the machine; alone in the working tree the
twelve runs took 16.2 s (commit 91ca5a7).

Scan enable in shift
--------------------

The sign-off times scan_en in shift at SS, TT and FF at both levels, and
its worst paths lie inside the shift figures of the table above. The flat
timing of the top with its four slices (``make flat-timing``) reports the
tree's own worst paths and its arrivals at each slice pin. Release 3.0's
constraints were also applied to release 2.1's layout: a clean checkout of
7cabbc5, built as above, with the constraints, flow and scripts of commit
8a3d02d copied over it, and ``python3 scripts/flat_timing.py --jobs 4
--top build/fsync_top_eco2``.

=========================================  ==========================  ==========================
scan_en in shift, flat timing              release 2.1 layout          release 3.0
=========================================  ==========================  ==========================
worst setup, SS                            +2,552.57 ps                +3,372.55 ps
worst hold, SS                             +24.44 ps                   +91.61 ps
worst hold, FF                             -6.19 ps (sensor_rst_n_q)   +26.88 ps
                                                                       (temperature_capture[3])
latest arrival at the slice pins, SS       1,219.6 to 1,602.7 ps       759.3 to 944.0 ps
earliest arrival at the slice pins, FF     273.0 to 447.9 ps           80.1 to 164.1 ps
port arcs: scan_en setup, SS / TT / FF     2,562.5 / 3,128.0 /         3,382.4 / 3,709.7 /
                                           3,413.3 ps                  3,890.8 ps
port arcs: scan_en hold, SS / TT / FF      52.7 / 33.1 / 21.0 ps       121.5 / 81.7 / 59.3 ps
=========================================  ==========================  ==========================

The port-arc figures of release 2.1 are its own check at its commit (``make
port-arcs``), against a minimum delay of 0 at scan_en; release 3.0's check
reads the same budgets. Both agree in sign with the sign-off's slack on the
same paths, which is positive at every corner in release 3.0.

What the new constraint found
-----------------------------

Release 2.1's scan-enable tree was never timed: both modes held scan_en by
case analysis, and three delay buffers at the top's port had met the port
arcs. Under release 3.0's constraints its layout fails the flat timing in
shift twice. The tree reaches every slice later than the slice's budget of
1,200 ps allows, and the flop that captures sensor_rst_n misses hold at FF
once scan_en may change 45 ps before the mean arrival, as the model spread
of ``doc/budgets.rst`` allows:

::

    FAIL SS shift: setup 2198.49 ps (TNS 0.00, 0 violating), hold 22.30 ps (0 violating); ...
        scan_enable: scan_en reaches u_slice0 1602.71/825.13 ps, u_slice1 1219.55/527.96 ps, u_slice2 1338.97/645.01 ps, u_slice3 1275.88/567.69 ps after the mean arrival, outside the slice's shift budget of 0 to 1200 ps
    FAIL FF shift: setup 2332.13 ps (TNS 0.00, 0 violating), hold -6.19 ps (1 violating); ...
        slack: scan_en hold -6.19 ps to u_sensor_if.sensor_rst_n_q$_DFF_P_

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_sensor_if.sensor_rst_n_q$_DFF_P_
       0.00    0.00   clock clk (rise edge)
     198.08  198.08   clock network delay (propagated)
     -45.00  153.08 v input external delay
       0.43  153.51 v scan_en (in)
       9.82  163.33 v scan_en_delay_22510/Y (BUFx2_ASAP7_75t_L)
       9.47  172.80 v scan_en_delay_12509/Y (BUFx2_ASAP7_75t_L)
      13.82  186.61 v scan_en_delay_02508/Y (BUFx2_ASAP7_75t_L)
      20.61  207.22 v load_slew3979/Y (BUFx2_ASAP7_75t_L)
       3.27  210.49 v u_sensor_if.sensor_rst_n_q$_DFF_P_/SE (SDFHx4_ASAP7_75t_SL)
             216.68   data required time
              -6.19   slack (VIOLATED)

In release 3.0 the flow repairs the tree as shift times it, without the
port chain, and the same path has 26.88 ps at FF:

::

    PASS FF shift: setup 2327.35 ps (TNS 0.00, 0 violating), hold 8.34 ps (0 violating); ...
    scan_enable_hold_ps_FF_shift 26.88
    scan_enable_hold_path_FF_shift scan_en -> u_sensor_if.temperature_capture[3]$_DFF_P_
    pin u_slice2/scan_en latest 759.33 earliest 178.11      (SS)
    pin u_slice3/scan_en latest 943.95 earliest 337.08      (SS)

The sign-off of each level times 5,526 more endpoints in the slice (22,902
to 28,428) and 3,208 more in the top (16,012 at release 2.1, 19,220), the
scan-enable pins of every scan flop, clock gate and spare flop. On the way
to the release, the first budget of 800 ps for scan_en at the slice pins
was too short for the repaired tree (arrivals up to 916 ps at SS), which
flat timing failed, and it was derived again in ``doc/budgets.rst`` as
1,200 ps (commit 6a6d5e6). A negative input delay in place of the flow's
multicycle would have moved the hold check as well (commit 0ead238).

Earlier release builds
----------------------

A first ``make signoff`` on a clean checkout of commit 6a6d5e6, from
2026-12-24T15:56:46Z (54 minutes), gave SIGNOFF PASS with the release bars
on both levels (top setup +130.6 ps, hold +8.7 ps) and passed every own
check but SCOAP, so it exited 2:

::

    nets: 388 measured, 11 clock nets and 4 copies of the held test_mode not measured
    FAIL unbounded: 1 of 388 nets
      net net7976  CC0 3 CC1 3 CO inf  from hold8038/Y (BUFx2_ASAP7_75t_L) to _17689_/B2
    FAIL scoap: 1 failed (unbounded), 4.3 s

``_17689_`` is the test multiplexer of temperature bit 9 (an AO32 whose A1
is a copy of test_mode and B1 its inverse), and B2 its functional leg. The
hold repair had split that leg off the capture flop's net, which also feeds
the neighbour's test leg, so the buffer drove a net that test_mode blocks.
Commit 8a3d02d keeps the 38 nets from the 19 capture flops through their
inverters to the multiplexers from repair, and gives each capture flop's
scan path a buffer of its own (``doc/floorplan.rst``, Scan). The slice did
not change. The top's hold buffers fell from 1,934 to 1,819, SCOAP now
measures 393 nets with none unbounded, and setup and hold moved from
+130.6 / +8.7 ps to +131.7 / +8.1 ps.

A second ``make signoff``, on a clean checkout of 8a3d02d from
2026-12-24T17:07:54Z (50 minutes), passed every check and wrote the
hand-off, but its integration notes still quoted release 2.0's clock
arrivals and model paths, power and slice IR, and misstated the chains'
change (chain 4 is one flop shorter than at release 2.1, not 2.0, and
chain 3 one longer). The hand-off carries those notes, so commit b68e47e
updated them and ``doc/budgets.rst`` from that run's figures, and the
release ran again on it. The two runs gave the same sign-off figures, the
bench's time aside, the same own-check lines and the same hashes for the
hand-off's 28 other views. The release run's hand-off differs from the second run's only in
the hashes of ``integration.rst`` and ``budgets.rst``.

Own checks
----------

Each passed on the layouts of this run (the failing cases are in
``runs/own_checks.rst``):

::

    fsync_slice: PASS, 0 failed, chain lengths 2,760 2,761, 11,132 cycles, seed 1; trace 2 s, build 35 s, run 1 s, total 39 s
    fsync_top: PASS, 0 failed, chain lengths 3,160 3,161 3,160 3,162 3,160 3,161 3,160 3,162, 12,736 cycles, seed 1; trace 3 s, build 106 s, run 5 s, total 114 s
    scan shift: PASS in 152 s
    PASS SS func: setup 126.73 ps (TNS 0.00, 0 violating), hold 24.71 ps (0 violating); into slice 144.77/98.54; out of slice 157.82/114.72; macro 203.37/69.53; 25488 flops and latches and 20 macros, 0 of 25508 clock pins unclocked; 168 s
    PASS SS shift: setup 2200.33 ps (TNS 0.00, 0 violating), hold 24.71 ps (0 violating); into slice 2200.33/98.54; out of slice 4269.14/114.72; macro 4314.49/69.53; 25488 flops and latches and 20 macros, 0 of 25508 clock pins unclocked; 175 s
    PASS FF func: setup 249.48 ps (TNS 0.00, 0 violating), hold 8.34 ps (0 violating); into slice 271.79/39.19; out of slice 264.86/56.88; macro 422.85/17.60; 25488 flops and latches and 20 macros, 0 of 25508 clock pins unclocked; 166 s
    PASS FF shift: setup 2327.35 ps (TNS 0.00, 0 violating), hold 8.34 ps (0 violating); into slice 2327.35/39.19; out of slice 4375.99/56.88; macro 4533.97/17.60; 25488 flops and latches and 20 macros, 0 of 25508 clock pins unclocked; 169 s
    4 passed, 0 failed; 175 s with sta -no_init -no_splash -exit -threads 1; figures in build/flat_timing/figures.txt
    PASS unbounded: none of 393 nets
    PASS scoap: 0 failed (none), 3.2 s
    sensor IR: PASS (VDD 0.49%, VSS 0.41%, limit 1.0%)
    17 passed, 0 failed
    36 passed, 0 failed
    12 passed, 0 failed
    48 passed, 0 failed

The four counts at the end are the floorplan check of the routed slice
(17 rules) and of the routed top (36: every spare free, its inputs tied,
and no other cell without a load), the top's abstract (12) and the port
arcs (48). The least port-arc margin is 7.1 ps (tx output hold at FF,
tx_data[168]), against release 2.1's 5.2 ps (rx input hold at FF), then
7.3 ps (scan_in[3] input hold at FF) and 12.2 ps (rx input hold at FF).

Hand-off
--------

``build/handoff`` holds 30 views. The top's LEF and both pin orders keep
release 1.0's hashes and the slice's LEF release 2.0's, which the hand-off
checks:

::

    Every view below comes from one ``make signoff`` run on commit b68e47e0b671.
    * fsync_slice: SIGNOFF PASS
    * fsync_top: SIGNOFF PASS
    ``fsync_slice.gds``              fsync_slice  -       GDS merge of the routed slice (make final-slice)   3a0f4d06dd9358dd
    ``fsync_slice.v``                fsync_slice  -       routed slice (make final-slice)                    3dba6a1ef378bb6c
    ``fsync_slice.spef``             fsync_slice  -       extraction of the routed slice (make final-slice)  a8fc57bc40c8bdf1
    ``fsync_slice.lef``              fsync_slice  -       make views-slice                                   c9031ec580a872ed
    ``fsync_slice_SS.lib``           fsync_slice  SS      make views-slice                                   df8fc014d3b822e2
    ``fsync_slice_TT.lib``           fsync_slice  TT      make views-slice                                   e3f2c1ba0ad46530
    ``fsync_slice_FF.lib``           fsync_slice  FF      make views-slice                                   75dc65a0225417d2
    ``fsync_slice_func.sdc``         fsync_slice  func    make views-slice                                   8485633ed1c1cbc1
    ``fsync_slice_shift.sdc``        fsync_slice  shift   make views-slice                                   11e672609e56983b
    ``fsync_slice_pins.csv``         fsync_slice  -       pin order of the routed slice                      8cffd473b8776287
    ``fsync_slice_spares.csv``       fsync_slice  -       spare cells of the routed slice                    f16c345f417ad3b5
    ``budgets.rst``                  fsync_slice  -       the slice's port budgets (doc/budgets.rst)         0af23b178ca017c9
    ``fsync_top.gds``                fsync_top    -       GDS merge of the routed top (make final-top)       28ae3a36c48d924a
    ``fsync_top.v``                  fsync_top    -       routed top (make final-top)                        63f458c21f0c52e9
    ``fsync_top.spef``               fsync_top    -       extraction of the routed top (make final-top)      46d67c89f9584fd9
    ``fsync_top.lef``                fsync_top    -       abstract of the routed top (make final-top)        dd6b38b7f6725169
    ``fsync_top_SS.lib``             fsync_top    SS      timing model of the routed top (make final-top)    c3592a0558087699
    ``fsync_top_TT.lib``             fsync_top    TT      timing model of the routed top (make final-top)    d38fd8130fdf2130
    ``fsync_top_FF.lib``             fsync_top    FF      timing model of the routed top (make final-top)    9a0b9ca69a94ef5d
    ``fsync_top_func.sdc``           fsync_top    func    constraints of the routed top (make final-top)     564c129a522dd387
    ``fsync_top_shift.sdc``          fsync_top    shift   constraints of the routed top (make final-top)     f6443070a27f1d53
    ``fsync_top_pins.csv``           fsync_top    -       pin order of the routed top                        2f6353d2d5db19d1
    ``fsync_top_spares.csv``         fsync_top    -       spare cells of the routed top                      d6041f2a4a8b116a
    ``integration.rst``              fsync_top    -       integration notes (doc/integration.rst)            c52c89a5280c692e
    These views equal those of the earlier release: ``fsync_slice.lef``, ``fsync_slice_pins.csv``, ``fsync_top.lef``, ``fsync_top_pins.csv``.

The sensor's six views are release 2.0's. The spare lists equal release
2.0's (``f16c345f417ad3b5`` and ``d6041f2a4a8b116a``), since every spare is
free and in its place again. The excerpt shortens the corner or mode
column and leaves out the sensor's rows. The record commit changes neither
``doc/integration.rst`` nor ``doc/budgets.rst``, so the hand-off's copies
keep these hashes.

CI
--

A rehearsal of CI on a clean clone of commit 1cd3c68, the record's, with an
empty HOME and four threads (``THREADS=4 bash .ci/run``) on an otherwise
idle machine, passed in 1,332 s (22.2 minutes): the bench in the simulator
(12 of 12), the slice's bench (3 of 3), the model's tests, the source checks
of both levels, both levels through placement, the floorplan checks and
their failing cases, the slice's equivalence and the early sign-off.
Rehearsals beside the release builds, on 8a3d02d and 6a6d5e6, passed in
1,408 s and 1,520 s. Release 2.1's took 1,203 s on an idle machine and
1,396 s shared.

What failed or went unchecked
-----------------------------

* The first release build failed the SCOAP check, and the second carried
  stale integration notes (above). No check of the release run failed.
* ``lock`` is N/A in the clean checkout, which stands apart from the locked
  files; ``signoff lock`` in the working tree passes.
* ``runs/signoff.csv`` keeps release 2.0's slack, area and power figures
  with the timed endpoints of 0ead238; the ``record`` check finds the
  release's figures within its tolerance of them, and the sign-off refuses
  ``--record`` with ``--release``.
* The flow times scan_en against the functional clock with a multicycle of
  its own scripts (five cycles for setup, ``flow/settings.tcl``), since its
  constraints hold one mode at a time; the sign-off and flat timing time
  shift at 5 ns without it.
* The DRC deck ran on a sample of each die's windows, as the sign-off draws
  them. LVS traced metal and vias to the cells' pins, since the kit has no
  LVS deck. The sensor is drawn as an abstract, so DRC does not see its
  inside. Timing, power and IR of the SRAMs, register files and the sensor
  rest on typical-only views and data-sheet figures, and are estimates.
* The two top mutants of releases 1.0 to 2.1 survive (``runs/mutants.rst``).
* The items of the README's Closed and open stand.
