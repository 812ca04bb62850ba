Top clock tree and routing
==========================

The top ran from the floorplan through the clock tree, global and detailed
routing to its final database and GDS, with the four routed slices as macros
(their abstract and one timing model a corner, written from the routed slice
with its tree propagated). Figures are the flow's own unless they say
sign-off.

Slice pins off the M5 grid
--------------------------

The first detailed route did not close: 521 violations were left after 22
rounds (236 shorts, 124 end-of-line keep-outs, 71 cut spacings, 47
end-of-line spacings, 37 metal spacings), 343 on M6, 105 on M7 and 73 on V6.
All lay in the pin rows of the slices, 107.5 to 108.0 um and 153.9 to
154.3 um high, over the dense middle groups of pins (x of 60 to 100 um and
220 to 270 um). The final stage then stopped, since extraction refused the
layout with its 350 faults.

The slice pins stand on the slice's own M5 tracks, but the slices do not
stand on the top's: the west column starts at 0.54 um, so its pins lie
12 nm off the top's M5 tracks, and the east column at 169.668 um, 36 nm off.
Each pin was reached by jogs from M6 and M7. The route stage now adds a
pattern of M5 tracks through each column's pins (0.552 to 157.632 um and
169.680 to 326.760 um, pitch 0.048 um) before global routing. From the same
clock tree database, detailed routing then closed with no violation, and in
the runs since it falls from about 1,150 to none in six rounds.

The lasting cure is in the floorplan: columns at a multiple of 0.048 um put
the slice pins on the top's tracks.

Figures
-------

The first column is the first complete run, with the tracks and the views of
the first complete slice. The second followed the slice's input buffers,
which changed its views, and the top's timing-driven placement moved with
them. The third is the standing run: the scheduler's RTL changed meanwhile
(the clear that starts a search now takes h_col(0)), so the top was
synthesized again, and its slice views are those of the second.

==========================  ==========  ==========  ==========
figure                      first       second      standing
==========================  ==========  ==========  ==========
setup WNS at placement, SS  +138.6      +138.7      +164.6
setup WNS at the tree, SS   +107.3      +111.8      +133.3
setup WNS, global route     +85.6       +112.0      +113.6
hold WNS, global route      -12.1       -5.6        -10.9
setup WNS, final, SS (ps)   +57.6       +129.6      +103.8
setup TNS, final (ps)       0           0           0
hold WNS, final, SS (ps)    +22.9       +25.7       +16.5
setup WNS, final, FF (ps)   +210.0      +243.6      +225.6
hold WNS, final, FF (ps)    +7.4        +6.8        +5.3
router violations           0           0           0
cells                       21,209      22,103      21,174
cell area (um2)             2,487       2,559       2,484
utilization, slices in      83.6%       83.7%       83.6%
==========================  ==========  ==========  ==========

In the standing run the tree has 155 buffers and 3,217 sinks, the four slices
among them. The registers see 164 to 404 ps at SS, where the low end is the
slice clock pins, whose views add 221 ps inside. Hold repair added 1,193
buffers after the tree and 492 on the global routes. Global routing ended
with 13 gcell edges one track over the adjusted capacity, all with free
tracks; the tightest area, at the mouth of the north channel at
(125.4, 155.0) um, is 114% of what detailed routing can fill. Repair on the
global routes buffered 2,921 nets that run into or over the slices for
sharper edges (3,195 buffers), most of the growth from 17,487 to 21,174
cells. Detailed routing fell from 1,045 violations to none in six rounds. The
worst setup paths at SS run from the slices' scan outputs to ``scan_out``
(104 ps in hand); the worst between registers is the decoder's first log
table (``u_confirm.syndrome[17]`` to ``stage1_log_s3[1]``).

The whole sign-off of the standing run passes placement, macros, grid,
routing, parasitics, power, corners, slack, clocks, electrical, sdc,
constrained, exceptions, crossings, size, design, bench, coverage, mutants,
goals, lvs and drc::

    figures: cell_area_um2=2380.3 wire_length_um=2.2893e+05 power_mw=35.739
             period_ns=0.88888 setup_slack_ns=0.13827 hold_slack_ns=0.005518

Hold at FF (+5.5 ps, ``rx_data[213]`` to its input register) is within 0.2 ps
of the flow's final figure. Clock slew at TT is 38 ps and the skew of the port
registers 8 ps. It fails these checks::

    FAIL  ir           drop/VDD: 69.845 % (at most 1.75), 440 mV at
                       u_confirm.u_store.gen_share[1].u_regfile.u_macro
                       drop/VSS: 5.2743 % (at most 1.75)
    FAIL  structure    8 latches not listed under [[allow]]: scan_lockup_0 ...
                       14 unread inputs not listed: cfg_in_data[16] ...
    FAIL  equiv        8 of 1461 macro inputs differ from the synthesised
                       netlist: u_slice3/scan_in[0] ...
    FAIL  rtl          56 of 3200 registers' next states are undecided
                       (u_combine.bcast ...), and the same 8 scan_in pins
    FAIL  gatesim      the synthesised netlist fails too, from random and all-ones
                       starts (assertion in fsync_slice_window.sv:65) and in the
                       review and corrections runs
    FAIL  levels       no run of the slice's own has judged this GDS
    ERROR record       runs/signoff.csv has no row for fsync_top

The drop comes from the grid: the top's VDD straps on M7 fall into the DSP's
blocked third and are dropped (doc/floorplan.rst), so VDD keeps 7 M7 segments
against 98 for VSS, and one strap at x = 158.5 um carries 14.6 mA. The scan
inputs of the slices take the lockup latches' outputs, which neither netlist
comparison follows. The gate simulation fails on the synthesised netlist as
well, so it does not come from the layout.

Not checked: the DRC deck ran on 179 of 891 windows, and 69,129 markers in 14
rules that stock blocks break too were not judged. The fake memories and the
sensor have no layout, and the slices were traced to their pins only. Timing
is by the slices' views, not flat.
