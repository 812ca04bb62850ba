Whole sign-off of both levels
=============================

Both levels ran in full on the layouts of commit 03d8695 (slice supply pins
in shapes of one M6 period), the slice first, each with ``--record``, at
eight cores. The recorded figures are in ``runs/signoff.csv``. The slice had
passed in the same way on the layout of commit 3cbfd1d, whose supply pins
were one shape a strap line; the top failed ``ir`` on that one
(``runs/power_grid.rst``).

Later runs on changed layouts are in ``runs/pin_tracks.rst``, which recorded
the figures that ``runs/signoff.csv`` now holds, and in
``runs/release_1_0.rst``. Since release 4.0 ``runs/signoff.csv`` holds only
the figures of the 1,250 MHz configurations (``runs/release_4_0.rst``); the
1,125 MHz figures recorded here stand in it at release 3.0's commit.

fsync_slice
-----------

The slice passed, in 25 minutes::

    SIGNOFF PASS fsync_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    PASS  slack        36 of 36 items passed
            setup/func/SS 0.21553 ns (at least 0), rst_n to rd_en_q$_SDFF_PP0_/D
            hold/func/SS 0.025505 ns, hold at FF 0.008911 ns
    PASS  ir           2 of 2 items passed
            drop/VDD 0.35095 % (at most 0.75), 2.21 mV at clkbuf_leaf_38_clk (76.464, 6.21)
            drop/VSS 0.29508 % (at most 0.75), 1.86 mV at clkbuf_leaf_22_clk (75.816, 5.94)
    PASS  power        41.07 mW on the run test=workload,seed=1, mode func, corner SS
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      93.333 % (at least 85), 28 of 30 caught; control 18 of 20
    PASS  coverage     lines 100 %, branches 100 %
    PASS  drc          0 violations (10,748 markers in rules that stock blocks break too)

Figures: 29,168 logic cells (32,988 placed with taps and fillers counted
apart), utilization 48.5%, cell area 5,179 um2, clock skew 9.7 ps, clock
latency 226 ps at SS, wire length 212 mm.

The two surviving mutants of all the slice's mutants are a stuck write
enable of one window SRAM during reads, and the reset value of the last
stage of the verdict pipeline. The window reads each row once, and the
top's scheduler takes no verdict in the first cycles after a reset, so
neither is seen at the top's ports; no test has been found for them.

fsync_top
---------

The top passed, in 38 minutes, with the slice's pass on the same GDS::

    SIGNOFF PASS fsync_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  slack        36 of 36 items passed
            setup/func/SS 0.14275 ns (at least 0), scan_lockup_3/Q to u_slice1/scan_in[1]
            hold/func/SS 0.016117 ns, hold at FF 0.007216 ns
    PASS  ir           2 of 2 items passed
            drop/VDD 1.0967 % (at most 1.75), 6.91 mV at u_confirm.u_store.gen_share[0].u_regfile.u_macro
            drop/VSS 1.2632 % (at most 1.75), 7.96 mV at u_confirm.u_store.gen_share[0].u_regfile.u_macro
    PASS  power        200 mW on the run test=workload,seed=1, mode func, corner SS
    PASS  levels       fsync_slice build/signoff/fsync_slice/report.json says PASS
    PASS  rtl, equiv   compared with scan_en = 0, test_mode = 0, u_slice*/scan_in* = 0
    PASS  mutants      96.667 % (at least 85), 29 of 30 caught; control 19 of 20
    PASS  coverage     lines 100 %, branches 99.17 %
    PASS  drc          0 violations

Figures: 127,113 cells at all levels (10,441 logic cells of the top, 17,745
placed), 3,199 registers, utilization 83.6% with the slices, clock skew
12.9 ps, clock latency 333 ps at SS, power 200 mW (the four slices at their
own 41.07 mW each). The die is 327.348 by 261.9 um.

Before this run, a run of the top on the slices whose supply pins were one
shape a strap line failed ``ir`` at the slices (2.36% and 2.60%), and its
``rtl`` and ``equiv`` stopped on an ``[[inserted]]`` entry that named macro
pins under ``ports``; both are fixed (``runs/power_grid.rst``,
``signoff/fsync_top.toml``).

The top's surviving mutants are the reset of ``score_final`` in the
scheduler and the reset of the first verdict-pipeline stage of one slice,
which the scheduler overwrites or ignores before it reads them after a
reset; no test has been found for them.
