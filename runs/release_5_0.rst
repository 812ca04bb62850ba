Release 5.0
===========

Release 5.0 is the 1,250 MHz grade with less power: the same function,
bench, clocks, outline and pins as release 4.0, with a clock gate in front of
every memory. It is signed off against the grade's limits, which now carry a
power goal at each level (at most 40 mW a slice and 185 mW for the top with
its four slices, at SS on the workload at 800 ps), and release 3.0's bench,
run at ``+period_ns=0.8``. Release 5.0 is commit 83c6a94. ``make signoff``
ran on a clean checkout of it, with an empty build folder and eight threads,
from 2026-12-25T05:24:48Z to 2026-12-25T06:08:42Z (44 minutes), and exited
0. It built both levels from the RTL to GDS, ran the sign-off command with
its release bars (``--release``) on the slice and then on the top, then
every own check, and then wrote the hand-off.

Verdicts
--------

::

    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=320 synth_cells=29159 die_area_um2=16886 core_area_um2=16602 cell_area_um2=5230.9 wire_length_um=2.115e+05 power_mw=38.697 period_ns=0.8 setup_slack_ns=0.069373 hold_slack_ns=0.008618 timed_endpoints=28440 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS fsync_slice_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_search_cycles=32909 bench_confirm_cycles=1655 bench_throughput_gbps=320 synth_cells=10639 die_area_um2=85732 core_area_um2=85097 cell_area_um2=2496 wire_length_um=2.356e+05 power_mw=178.49 period_ns=0.8 setup_slack_ns=0.063185 hold_slack_ns=0.009419 timed_endpoints=19235 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS fsync_top_1250: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Both power goals pass (``goals``: 38.697 at most 40, 178.49 at most 185).
The longest checks of each run, in seconds (side by side at -j 8):

::

    fsync_slice_1250: mutants 1001, gatesim 967, ir 909, drc 772, power 737, coverage 581
    fsync_top_1250: drc 1106, mutants 1023, gatesim 571, ir 515, macros 509, coverage 462

The layout stages of the clean checkout gave the same DEF and netlists of
both levels, byte for byte, as the working tree's build that the recording
runs signed off, and the ``record`` check passed 17 of 17 figures at each
level against ``runs/signoff.csv``. The top's ``levels`` check found the
slice's report on the same slice GDS, and its ``faults`` check caught the
planted score-page fault with ``test=gaps``, as at release 4.0. The
slice's mutant survivors by the top's bench, as the run lists them:

::

    survivor 3 (all): rtl/fsync_sram_256x64.sv:25: u_window.g_bank[1].u_sram.we_in stuck at 1 at pin we_in of u_window.g_bank[1].u_sram.u_macro
    survivor 10 (all): rtl/fsync_slice.sv:203: 'eval_delay[2] <= '0' inverted, in the logic of eval_delay
    survivor 30 (all): rtl/fsync_slice_accum.sv:75: bit 5 of 'data[c] ? row_h : '0' inverted, in the logic of g_slot[0].g_plain.u_accum.acc_next
    survivor 93 (control): rtl/fsync_slice.sv:68: the value after 'if (!rst_n) begin' stuck at 1, in the logic of rd_en_q
    survivor 99 (control): rtl/fsync_slice_window.sv:43: rd_en_q stuck at 1 in 'rd_pending <= 1'b0;', in the logic of u_window.rd_pending

Own checks
----------

Each passed on the layouts of the release run:

::

    fsync_slice: PASS, 0 failed, chain lengths 2,760 2,761, 11,132 cycles, seed 1; trace 2 s, build 34 s, run 1 s, total 37 s
    fsync_top: PASS, 0 failed, chain lengths 3,160 3,161 3,160 3,162 3,160 3,161 3,160 3,162, 12,736 cycles, seed 1; trace 2 s, build 89 s, run 4 s, total 95 s
    scan shift: PASS in 132 s
    PASS SS func: setup 45.55 ps (TNS 0.00, 0 violating), hold 24.94 ps (0 violating); into slice 94.08/104.53; out of slice 95.25/129.38; macro 128.03/62.83; 25488 flops and latches and 20 macros, 0 of 25508 clock pins unclocked; 152 s
        slice pins: 1524; input latest 436.04 u_slice3/in_data[54], earliest 18.52 u_slice1/in_data[1]; output share 535.58 u_slice2/out_partial[14], hold required -47.60 u_slice3/out_rd_data[6] (ps after the mean)
    PASS FF func: setup 165.42 ps (TNS 0.00, 0 violating), hold 8.64 ps (0 violating); into slice 223.48/41.29; out of slice 185.90/66.50; macro 313.99/17.24; 25488 flops and latches and 20 macros, 0 of 25508 clock pins unclocked; 155 s
        slice pins: 1524; input latest 220.86 u_slice3/in_data[54], earliest 4.65 u_slice2/in_syn_xor; output share 287.45 u_slice2/out_partial[14], hold required -26.20 u_slice3/out_rd_data[6] (ps after the mean)
    4 passed, 0 failed; 155 s with sta -no_init -no_splash -exit -threads 1; figures in build/flat_timing/figures.txt
    PASS unbounded: none of 405 nets
    PASS scoap: 0 failed (none), 3.3 s
    sensor IR: PASS (VDD 0.49%, VSS 0.41%, limit 1.0%)
    17 passed, 0 failed
    36 passed, 0 failed
    12 passed, 0 failed
    NOTE SS: clock pin transition 31.0 ps, clock tree paths 293.0 to 346.3 ps
    48 passed, 0 failed
    total                                             5521   4928  89.3%  52.3%
    total                                             3210    280   8.7%  99.2%

The three counts are the floorplan check of the routed slice (17 rules) and
of the routed top (36) and the top's abstract (12); 48 are the port arcs,
and the two totals the registers behind a clock gate at each level, whose
memory clock pins all passed ``make clock-gating``.

Hand-off
--------

The hand-off comes from the release run: 30 views, both levels SIGNOFF
PASS. The top's LEF (dd6b38b7f6725169) and both pin orders
(2f6353d2d5db19d1, 8cffd473b8776287) keep release 1.0's hashes and the
slice's LEF (c9031ec580a872ed) release 2.0's; no pin moved. The slice
budgets (``budgets.rst``, 4dced7878dc20f3b) and the integration notes
(``integration.rst``, c19435187fdb1bfa) changed with this release's
figures.

The figures below are those of the release run; the recording runs on the
way gave the same.

What changed from release 4.0
-----------------------------

* Each memory's clock pin takes clk through a clock gate of its own
  (``rtl/fsync_sram_256x64.sv``, ``fsync_sram_256x32.sv``,
  ``fsync_regfile_128x64.sv``, behind the project's ``fsync_clock_gate``),
  opened by that memory's own access enable: a window bank and the score
  table by ce_in, each register file port by its enable. Its test enable is
  scan_en, as for every other gate. The memories hold their read data at an
  edge without access, so no port changes, cycle for cycle (653afe2). The
  change was reviewed against the requirements, the specification and the
  change alone (``doc/design_review.rst``, Release 5.0).
* The flow times scan_en into the sensor_clk registers at five clk cycles,
  as into the rest of its tree (``flow/settings.tcl``, f617a24). No mode
  times those paths at 800 ps: in shift sensor_clk is clk at 5 ns.
* Every top output holds 30 ps past the mean arrival (20 ps at release 4.0),
  since the gated memory clocks put the model's latest clock tree path past
  the 20 ps (674039c, below).
* New reports: ``make hold-buffers``, ``make memory-clocks``,
  ``make power-groups`` and ``make clock-gating``; the last is an own check
  with its failing case. ``make gate-mutants`` joins ``make test``.

Where the power went at release 4.0
-----------------------------------

``make power-groups`` on release 4.0's release run (bd948b8), from the
sign-off's ``power/instances.tsv`` at SS on the workload, in mW. The
memories' view power and their fixed figures are estimates: the views are
typical-only, and the fixed figures are the specification's (4.45, 2.78 and
3.34 mW, scaled with the clock), which the sign-off adds to each instance.

=====================  ===============  ===============
group                  slice            top
=====================  ===============  ===============
memories, views        14.081           17.201
memories, fixed        17.800           9.460
slices, own runs       -                181.938
sensor                 -                0.800
flip-flops             5.671            5.478
clock gates            0.040            0.015
clock tree             1.777            1.885
hold buffers           0.461            0.645
other logic            5.654            4.357
total                  45.485           221.780
of which leakage       0.971            1.060
=====================  ===============  ===============

What the first reading said, against what the reports showed:

* The memory views charge 1.345 pJ on each clock edge, rising and falling,
  whatever ce_in: 3.36 mW a bank or register file port at 1.25 GHz. The
  workload's activity has each bank's ce_in high in 49.0 to 50.3% of
  cycles, the register files' ren_in 1.4% and wen_in 2.0%, and the score
  table's ce_in 4.2%. Confirmed: the idle memories' clock pins were the
  largest item, 6.8 mW a slice and 16.4 mW in the top's own memories.
* Hold buffers: confirmed where they sit, refuted why. ``make hold-buffers``
  on release 4.0: in each slice 736 of 1,457 lengthen buffered input ports
  to their registers and 535 the scan paths between neighbouring flops; at
  the top 456 sit between logic and registers, 388 on the row inputs, 300 on
  slice outputs into the spine, and none in front of a slice pin. The
  slice's port registers are not clocked late: at release 5.0 they lie
  within 4 ps of the slice's mean at SS and FF. The inputs are timed from a
  register at the mean, with 5% OCV on the whole latency, early against a
  late capture, 8 ps of hold uncertainty and the flow's 10 ps margin, and
  the extracted slack at the buffered port registers ends 20 to 35 ps at FF
  where the estimate at the tree gave 10 to 25. Two trials on that cause
  did not pay (below), so this stays open.
* scan_en: confirmed. The flow's single-cycle paths into the sensor_clk
  registers were its worst class. Timed at five cycles, release 4.0's top
  rebuilt with 117 fewer cells (rebuffer 1,800 to 1,476, hold 2,104 to
  1,952, load_slew 3,094 to 3,484) and 18.8 um2 less cell area, and the
  flow's worst setup moved from +29.3 to +74.0 ps.
* Register clock gating (``make clock-gating``): 4,928 of the slice's 5,521
  registers (89.3%) stand behind a gate and take 52.3% of the clock edges
  on the workload; the top's 3,210 registers have 280 behind a gate (8.7%)
  and take 99.2%. In the top the configuration (437 registers),
  confirmation and decoder (597), scheduler (419), score table (54) and
  lock (49) registers take every edge, idle or not. These 1,556 registers
  draw about 2.6 mW at the top's mean of 1.7 uW a flip-flop; how much of it
  gates would save was not measured. Gating them was not needed for the
  goals and is left open.

Release 5.0 against release 4.0
-------------------------------

Power by group, same reports, in mW. The memory figures rest on the
typical-only views and the specification's fixed figures, so they are
estimates:

=====================  ============  ============  ============  ============
group                  slice 4.0     slice 5.0     top 4.0       top 5.0
=====================  ============  ============  ============  ============
memories, views        14.081        7.309         17.201        0.759
memories, fixed        17.800        17.800        9.460         9.460
slices, own runs       -             -             181.938       154.788
sensor                 -             -             0.800         0.800
flip-flops             5.671         5.532         5.478         5.392
clock gates            0.040         0.065         0.015         0.020
clock tree             1.777         1.849         1.885         2.094
hold buffers           0.461         0.519         0.645         0.706
other logic            5.654         5.622         4.357         4.467
total                  45.485        38.697        221.780       178.487
of which leakage       0.971         0.973         1.060         1.076
goal                   40            40            185           185
=====================  ============  ============  ============  ============

The slice saves 6.79 mW, 6.77 of it in the banks' views; the top saves
43.29 mW, 27.15 in its four slices and 16.44 in its own memories' views.
The gates themselves (four in each slice, five at the top) draw 0.025 and
0.005 mW more than the gates before them.

Sign-off figures, from the release run's reports (slack in ps, setup and
hold, from the sign-off's ``slack`` check). Cells are placed standard cells,
taps and fillers aside; the SLVT share is that of the layout stages' final
figures. Release 4.0's figures are those of its release run's reports; its
record (``runs/release_4_0.rst``) gives the slice's functional TT and FF
setup as 146.1 and 166.7 ps, where its reports give 156.1 and 181.8 ps.

=====================================  =====================  =====================  =====================  =====================
figure                                 slice 4.0              slice 5.0              top 4.0                top 5.0
=====================================  =====================  =====================  =====================  =====================
cells placed, spares among them        33,420                 33,734                 18,575                 18,766
cells at all levels (sign-off)         -                      -                      127,256                127,265
hold buffers                           1,457                  1,729                  2,104                  2,121
registers behind a clock gate          89.3%                  89.3%                  8.7%                   8.7%
memory clock edges, share of cycles    100%                   49.0 to 50.3%          100%                   1.4 to 4.2%
cell area (sign-off)                   5,223.1 um2            5,230.9 um2            2,480.5 um2            2,496.0 um2
SLVT share of cells                    0.1%                   0.2%                   2.7%                   3.7%
mean clock arrival SS / TT / FF        196.6 / 148.5 / 122.1  224.2 / 168.2 / 136.5  311.7 / 230.1 / 184.2  322.4 / 242.0 / 196.9
func SS setup / hold                   103.7 / 25.1           69.4 / 25.9            60.1 / 25.0            63.2 / 25.6
func TT setup / hold                   156.1 / 15.7           132.2 / 15.9           136.5 / 16.0           142.3 / 15.8
func FF setup / hold                   181.8 / 8.6            167.7 / 8.6            176.5 / 9.0            182.2 / 9.4
shift SS setup / hold                  2,988.6 / 25.1         3,330.3 / 25.9         2,219.1 / 25.0         2,193.9 / 25.6
shift TT setup / hold                  3,205.1 / 15.7         3,424.4 / 15.9         2,295.1 / 16.0         2,276.1 / 15.8
shift FF setup / hold                  3,327.3 / 8.6          3,476.5 / 8.6          2,339.1 / 9.0          2,323.1 / 9.4
timed endpoints (sign-off)             28,428                 28,440                 19,220                 19,235
power, workload at SS                  45.48 mW               38.70 mW               221.8 mW               178.5 mW
IR drop VDD / VSS                      0.39% / 0.32%          0.31% / 0.33%          1.22% / 1.40%          0.81% / 0.51%
IR drop at the sensor pins VDD / VSS   -                      -                      0.49% / 0.41%          0.49% / 0.41%
scan chains                            2,760, 2,761           2,760, 2,761           3,160 to 3,162         3,160 to 3,162
mutants, all / control                 29/30, 18/20           27/30, 18/20           29/30, 19/20           29/30, 19/20
coverage, lines / branches             100% / 100%            100% / 100%            100% / 99.2%           100% / 99.2%
=====================================  =====================  =====================  =====================  =====================

The slice's mutant figures are those of the top's bench alone, which binds
at a release; with the slice's extra bench the draw of release 5.0 is 30 of
30 and 20 of 20. Three of the first draw survive the top's bench (release
4.0: one): the reset value of ``eval_delay`` as before, a bank's we_in held
at 1 at its macro, which the gates bring (the model's check of a write
without chip enable no longer sees an edge), and bit 5 of slot 0's
accumulator input, a draw that release 4.0's sources did not give. The
control draw's survivors are release 4.0's (the resets of rd_en_q and
rd_pending). All are in ``signoff/pending``.

The slice's tree is one level deeper with the gates (latency 245 to 251 ps
by the tree builder, 212 to 219 at release 4.0; 232 clock buffers against
207), which moves its mean arrival 27.6 ps later at SS, and with it the
slice's clock tree power (+0.07 mW) and hold buffers (+272). The reason
the tree builder took the extra level was not found.

Flat timing of the top with its four slices (``make flat-timing``):

=========================================  ====================  ====================
figure                                     release 4.0           release 5.0
=========================================  ====================  ====================
func setup, SS                             +50.93 ps             +45.55 ps
func hold, FF                              +9.05 ps              +8.64 ps
into slice setup / hold, SS                119.41 / 106.53       94.08 / 104.53
out of slice setup / hold, SS              116.52 / 85.89        95.25 / 129.38
scan_en in shift setup, SS                 +3,257.13 ps          +3,448.54 ps
scan_en in shift hold, FF                  +21.88 ps             +33.21 ps
scan_en at the slice pins, SS (latest)     833.0 to 920.8 ps     1,099.95 ps
scan_en at the slice pins, FF (earliest)   109.2 to 148.6 ps     128.59 ps
slice pins checked against the budgets     1,524                 1,524
latest input arrival, SS                   474.91 ps (490)       436.04 ps (490)
largest output share, SS                   513.10 ps (550)       535.58 ps (550)
earliest input arrival, FF                 9.14 ps (0)           4.65 ps (0)
clock pins unclocked                       0 of 25,508           0 of 25,508
=========================================  ====================  ====================

The slice budgets stand, and ``doc/budgets.rst`` gives the new
measurements. The top's model spread is derived again from this release's
tree: its models' clock tree paths lie 29.4 ps before and 23.9 ps after the
mean at SS (release 4.0: 30.0 ps before at SS, 18.6 ps after at FF). On the
first layout with the gates the latest lay 24.3 ps after the mean at SS,
past the 20 ps of the outputs' hold spread, so that spread became 30 ps and
keeps 6.1 ps in hand; scan_en's 45 ps keeps 15.6.

The port arcs of the top's models against the top budgets, least margin of
each group: setup-type at SS, hold at FF, in ps:

=======================  =============  =============  =============  =============
group                    4.0 SS setup   5.0 SS setup   4.0 FF hold    5.0 FF hold
=======================  =============  =============  =============  =============
rx input                 116.9          113.7          11.1           10.5
tx output                108.0          124.9          14.7           14.3
cfg input                122.4          110.8          22.3           17.1
cfg output               90.0           86.8           9.5            15.7
south input              54.2           53.6           17.9           15.1
south output             70.2           42.3           62.8           69.7
scan_en, test_mode       3,265.0        3,456.9        48.5           54.5
=======================  =============  =============  =============  =============

The least margin overall is 10.5 ps (rx_data[253], input hold at FF),
against release 4.0's 9.5 ps.

The memories' pins against their gated clocks (``make memory-clocks``): in
the slice the bank clock pins arrive 11.5 to 17.3 ps after the registers'
mean at SS and 5.0 to 8.2 ps at FF, and at the top the register files' and
the score table's 20.3 to 25.6 ps at SS and 11.4 to 12.9 ps at FF. The least
hold at a memory pin is +17.2 ps in the slice (wd_in[63] of bank 3) and
+18.5 ps at the top (wdata_in[37] of a register file), both at FF; the read
data into the window's output register has +267.7 ps of setup at SS; the
gates' enables have at least +312.4 ps of setup at SS and +76.8 ps of hold
at FF.

The bench and the model:

===================================================  ====================  ====================
figure                                               release 4.0           release 5.0
===================================================  ====================  ====================
search, first valid row to search end (workload)     32,909 cycles         32,909 cycles
confirmation, search end to tx_lock (workload)       1,655 cycles          1,655 cycles
throughput while locked                              320.000 Gb/s          320.000 Gb/s
twelve bench runs in the sign-off's Verilator build  22.5 s                19.6 s
score page decode fault, folded runs                 caught by test=gaps   caught by test=gaps
===================================================  ====================  ====================

The time is the sign-off's ``rtl_simulation_s`` of the top, taken while the
other checks of the run shared the machine.

Which change gained what
------------------------

* The memory clock gates: the slice from 45.485 to 38.697 mW and the top
  from 221.78 to 178.43 mW, in sign-off power runs of the layouts before
  the output spread changed. The banks' clock pins take 49.0 to 50.3% of
  the edges, each as its ce_in is high (``make clock-gating``):

  ::

      u_window.g_bank[0].u_sram.u_macro.clk                     50.3%   50.3%
      u_confirm.u_store.gen_share[0].u_regfile.u_macro.rclk      1.4%    1.4%
      u_confirm.u_store.gen_share[0].u_regfile.u_macro.wclk      2.0%    2.0%
      u_score.u_sram.u_ram.clk                                   4.2%    4.2%

* The scan_en multicycle into sensor_clk: 117 cells and 18.8 um2 at the top
  on release 4.0's sources, no measurable power; the flow's worst class is
  now the top's output ports (+38.3 ps at the end, ``make path-groups``)
  and scan_en's paths have +2,470.9 ps.
* The outputs' 30 ps hold spread: 141 more hold buffers at the top and
  0.06 mW.

What did not work
-----------------

Two trials on the slice's hold buffers, each a rebuild of the slice from
the tree on (``runs/runs.csv``), neither kept:

* Hold repaired at global route only, where the estimate is closer to the
  extracted wires than at the tree: 1,792 hold buffers (1,729) and +3.7 ps
  of hold at FF by the flow (+8.6).
* The ten leaf buffers that clock mostly port registers moved up one level,
  to clock those registers one stage early: 1,538 hold buffers, but the
  port registers spread from -20.4 to +18.1 ps about the mean at SS (-3.8
  to +1.0 before), since the moved leaves load their grandparents and delay
  the other branches there, against the sign-off's bound of 30 ps for
  registers on port paths.

A first whole sign-off with the release bars was stopped for one with
``--record``, and the first of those was set aside: a second make rebuilt
both levels at four threads while it ran. Neither run's figures are used.

Runs on the way
---------------

* ``release_5_0_scan_en``: release 4.0 with only the scan_en multicycle
  (f617a24); the slice rebuilt bit for bit, the top as above.
* ``release_5_0_gates``: the memory clock gates (653afe2). Sign-off power
  alone: slice 38.697 mW, top 23.639 mW without its slices (178.43 mW with
  four slices of 38.697). Flow setup +69.2 and +42.9 ps, hold +8.6 and
  +8.5 ps.
* ``release_5_0_record``: whole sign-off of both levels with ``--record``,
  without the release bars: SIGNOFF PASS on ``fsync_slice_1250`` (its
  mutants check 30 of 30 and 20 of 20 with the slice's extra bench, 90.0%
  and 90.0% by the top's bench alone) and on ``fsync_top_1250`` (178.43
  mW), and every own check passed. The port-arc check's models put the
  latest clock tree path 24.3 ps after the sign-off's mean arrival at SS,
  past the outputs' 20 ps of hold spread.
* ``release_5_0_spread30``: the top with 30 ps of output hold spread
  (674039c), signed off again with ``--record``: SIGNOFF PASS on
  ``fsync_top_1250``, 178.49 mW; every own check and the hand-off passed.
  A comment in the top's port constraints changed after it; the top
  rebuilt from it gave the same DEF and netlist, byte for byte.

CI
--

A rehearsal of CI on a clean clone of commit 83c6a94, the release's, with
an empty HOME and four threads (``THREADS=4 .ci/run``, with only PATH and the
kit's variables kept) on an otherwise idle machine, passed in 1,166 s
(19.4 minutes; release 4.0's took 1,285 s): the bench in the simulator
(12 of 12) at ``+period_ns=0.8``, the slice's bench (3 of 3), the model's
tests (141), the memory clock gate mutants (5 of 5 caught), the source
checks of both levels with the grade's configurations (mutants 381 s for
the slice, 585 s for the top), both levels through placement, the
floorplan checks and their failing cases, the slice's equivalence and the
early sign-off.

Figures read again
------------------

The release run's record above keeps neither the top's worst drop in mV
with its place, nor the clock pin transition of the FF model, which the
integration notes give. On 2026-12-25 a new build folder took the layouts
of both levels from the RTL to GDS again at eight threads, from sources
that differ from 83c6a94 only in documents and report scripts; then
``signoff run`` with ``--only power,ir`` on the slice and ``--only ir`` on
the top (each into a folder of its own), ``make port-arcs`` and ``make
sensor-ir`` on that top's voltage files. They gave the release's figures
again (slice 38.697 mW and 0.31% / 0.33%, top 0.81% / 0.51%, port arcs 48
of 48 with the least margin 10.5 ps), and these lines:

::

    NOTE SS: clock pin transition 31.0 ps, clock tree paths 293.0 to 346.3 ps
    NOTE TT: clock pin transition 21.0 ps, clock tree paths 222.3 to 263.6 ps
    NOTE FF: clock pin transition 15.9 ps, clock tree paths 181.0 to 216.8 ps
    drop/VDD 0.80921 % (at most 1.75), 5.1 mV at load_slew4408 (116.397, 108.81)
    drop/VSS 0.5073 % (at most 1.75), 3.2 mV at u_confirm.u_store.gen_share[0].u_regfile.u_macro (201.776, 130.752)
    VDD: worst u_sensor/VDD at (163.680, 130.202) on pin shape 4 of 7, at a solver node, 0.626905 V, drop 3.095 mV = 0.49% pass
    VSS: worst u_sensor/VSS at (163.680, 131.162) on pin shape 4 of 7, at a solver node, 0.002578 V, drop 2.578 mV = 0.41% pass

What failed or went unchecked
-----------------------------

* ``lock`` is N/A in the clean checkout, which stands apart from the locked
  files; ``signoff lock`` in the working tree passes (20 locked files, no
  pending row off the locked list).
* The slice's mutants by the top's bench fell from 29 of 30 to 27 of 30:
  the gates bring the we_in survivor, and the accumulator's bit 5 is a new
  draw. Both are in ``signoff/pending``; neither the design nor the draw
  was changed for them.
* Scan cannot detect the gates' stuck-at faults (``doc/design_review.rst``,
  Release 5.0); ``make scoap`` covers the sensor interface only.
* The hold buffers grew from 7,932 to 9,037 in all, and their cause at the
  slice's inputs stays (above). The slice's extra tree level was not
  explained.
* The top's idle registers were not gated, and the saving that gating
  them would give was not measured.
* Every memory power figure rests on the typical-only views and on the
  specification's fixed figures, so the 43.5 mW that the gates save by
  the views is an estimate.
