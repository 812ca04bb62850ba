Own checks on the routed levels
===============================

The checks that the sign-off command does not make ran in the release run
(``runs/release_1_0.rst``), after the sign-off of both levels. Each has a
target that breaks its inputs on purpose and passes only if the check fails
on every broken copy. The failing-case targets ran on the layouts of commit
20978e6, whose DEFs and netlists are byte for byte those of the release run
(the release's top GDS adds the sensor's abstract, which no own check reads).

In release 1.1 the same checks read the ECO'd top (``runs/release_1_1.rst``
has their lines). After the readers moved into ``scripts/layout_views.py``,
every check gave the verdicts and figures below again on the layouts of
release 1.0, and every broken copy of every failing-case target failed
again.

Release 2.0 (``runs/release_2_0.rst`` has the lines of its release run)
adds spare cells at both levels, and two checks grew with them. The scan
shift check lists a spare flop apart only when its D, SI and SE are on its
own group's TIELO; a copy of each level with one spare flop's SE on scan_en
fails its coverage count (``make scan-shift-fails``: 7 of 7 broken copies
caught, at commit 8f12783). The floorplan check holds the spare groups to
their grid, their keep-outs and their ties, every cell to a group within
115 um, and every cell but the spares to a load, and the spare share of the
routed levels to 1 to 2%. ``make check-floorplan-fails`` breaks the placed
levels (11 cases in the slice, 12 in the top, each caught by its own rule):
a group 3 um off its grid point, a group in the sensor keep-out, a spare
input on the other tie, a spare clock on a tie, a spare output connected,
a group short of a cell, all groups but one removed, and a cell whose
output drives nothing. The figures below are release 1.0's unless a line
says otherwise.

Release 2.1 (``runs/release_2_1.rst`` has the lines of its release run)
reads the top after ECO 2, whose spares are in use and which left two
cells of release 2.0 without a load. The floorplan check takes a spare
whose output has a load as in use: its inputs must be on nets, any tie
among them its own group's, and its output on no tie net. A cell with no
load must be named in the ECO's list (``eco.unloaded``), and a listed cell
must have none; a cell that feeds only cells without a load counts as
without one. ``make check-floorplan-routed-fails`` breaks the ECO'd top in
15 ways, the 12 above and three of spares in use (an input of a spare in
use left open, one moved to another group's tie, and a listed cell that
has a load), and each is caught by its rule. ``make check-floorplan-fails``
still catches every break of the placed levels of release 2.0.

Scan shift
----------

``make scan-shift`` traced and shifted every chain::

    fsync_slice: PASS, 0 failed, chain lengths 2,760 2,761, 11,132 cycles, seed 1
    fsync_top: PASS, 0 failed, chain lengths 3,159 3,161 3,160 3,161 3,160 3,161 3,160 3,161, 12,732 cycles, seed 1

The slice's chains hold 2,760 and 2,761 flops, the top's 399 or 400 top
flops, a lockup latch and a slice chain. Every scan flop of either level is
on exactly one chain (5,521 and 3,199). The simulation runs without delays,
so it cannot show the race that the lockup latches prevent. The trace fails
a chain without one, and shift-mode timing covers the race.

``make scan-shift-fails`` caught 5 of 5 broken copies: two swapped SI
connections in a slice chain, an open SI, an SE tied low at a flop and at a
clock gate, and a top lockup latch replaced by a buffer. A swapped pair
leaves a consistent, shorter chain in simulation, so only the trace's
coverage count finds it.

Flat timing
-----------

``make flat-timing`` timed the top with its four slices flat in OpenSTA,
one session a corner and mode, each slice with its SPEF by instance path:

============  ===========  ==========  ===================  ===================
session       setup WNS    hold WNS    into slices          out of slices
                                       (setup / hold)       (setup / hold)
============  ===========  ==========  ===================  ===================
SS func       +132.70 ps   +24.13 ps   +174.57 / +82.98     +132.70 / +147.69
SS shift      +2230.13 ps  +24.13 ps   +2230.13 / +82.98    +4244.43 / +147.69
FF func       +257.73 ps   +6.88 ps    +290.38 / +31.22     +258.60 / +75.84
FF shift      +2345.94 ps  +6.88 ps    +2345.94 / +31.22    +4370.41 / +75.84
============  ===========  ==========  ===================  ===================

No endpoint fails and every driver of the top and of each slice has its
parasitics. The worst setup path is a slice's scan output to the top's
scan_out port in func mode, and the worst hold path lies inside a slice
(6.88 ps, against 6.9 ps for the slice signed off alone). Paths to the SRAMs
and register files rest on their typical-only views and are estimates.

Every session also counts the register clock pins that a clock reaches with
both edges: 25,291 flops and latches (3,199 and 8 at the top, 5,521 in each
slice) and 20 macros, with 0 of 25,311 pins unclocked, and the count must
equal the registers of the netlists. In shift the clock gates' test enables
are held at 0. The kit's clock gate passes the rising clock edge by its
default arc, which OpenSTA drops once the falling arc's condition
ENA + !ENA * SE is held true, so with the test enables at 1 the registers
behind the gates see only falling edges. The self-test's case with the test
enables left to the mode shows it::

    PASS test-enable-high: the check fails as it must (clocking: register clock pins without both clock edges:
      top 281 of 3211 (no clock 0, no rising edge 281, no falling edge 0); u_slice0 4928 of 5525 (no clock 0,
      no rising edge 4928, no falling edge 0); ... first u_output.tx_data[0]$_DFF_P_/CLK (rise))

The timer's own count of unclocked pins (check_setup) stays at 0 there, and
the slack still reads clean, so neither would show it. Holding the test
enables at 0 times the gates' enables in shift as well, which can only cost
slack.

``make flat-timing-fails`` caught 8 of 8 broken inputs: a period of 600 ps
(-156.18 ps over 1,098 endpoints), a slice SPEF left out, missing or cut in
half, the slices unlinked, the test enables left at 1, a copy of the top
netlist with the first register's clock pin open (scan_lockup_0 without a
clock), and a report cut short.

Since release 4.0 the check also measures every functional slice pin in all
four placements against the slice's port budgets (section ``SLICE_PINS``
of each functional session). Its failing cases then numbered 9, and on the
layouts of commit 6f4505c ``make flat-timing-fails`` caught all 9; the new
one judges the intact report against budgets of a quarter of the stated
ones::

    PASS slice-budgets-tight: the check fails as it must (slice_pins: 755 slice pins outside the slice's budgets; first input u_slice0/in_absorb arrives 173.60 ps after the mean, past the 122.5 ps budget)

On the first layout at 800 ps, before the budgets were derived again, the
intact layouts failed the same section (``runs/release_4_0.rst``), and the
self-test then counted that case as missed, since a failure that the intact
layouts show does not count.

SCOAP of the sensor interface
-----------------------------

``make scoap`` on the routed top netlist::

    sensor interface: 63 flops, 1 clock gate, 228 cells of logic, u_sensor (thermal_droop_sensor)
    PASS unbounded: none of 354 nets
    PASS clock gate enables: 2 enable pins observable through the flops they clock, worst CO 19 on u_sensor_if.u_sensor_clock_gate.u_icg/ENA
    PASS scan loading: all 63 flops load in shift

The worst finite figures are CC0 20, CC1 20 and CO 37. The rules, which the
script prints, are its own: test_mode is held at 1 by the tester, so its
copies are not measured, and a black box's output costs one access (1 plus
the cheapest value of each of its inputs). Only the combinational measures
are computed. ``make scoap-fails`` fails on a netlist without the sensor's
capture flops (145 new findings), and on a clock gate whose test enable is
test_mode, with and without a decode of its own.

IR at the sensor pins
---------------------

``make sensor-ir`` read the voltage files of the top's sign-off::

    VDD: worst u_sensor/VDD at (163.680, 130.202) on pin shape 4 of 7, at a solver node, 0.626903 V, drop 3.097 mV = 0.49% pass
    VSS: worst u_sensor/VSS at (163.680, 131.162) on pin shape 4 of 7, at a solver node, 0.002586 V, drop 2.586 mV = 0.41% pass

The voltage files hold one node a rail on the sensor's bars, the sensor's
own terminal in the middle of its fourth bar, so points along the bars away
from it are not seen. ``make sensor-ir-fails`` passes on a healthy copy and
fails on each rail's nodes moved by 10 mV, on nodes off the bars, on a
missing file and on a line that does not parse.

Floorplan
---------

``make check-floorplan`` needs both levels placed and passes on both (12 and
31 rules). Every signal pin of each macro, slice and port lies on a track of
its layer in the layer's direction (``runs/pin_tracks.rst``).
``make check-floorplan-fails`` caught 6 of 6 broken slices and 7 of 7 broken
tops, among them copies with an SRAM and a slice moved by 1 nm.

Top abstract
------------

``make top-abstract`` holds the top's LEF to the floorplan's stripe rule and
to the routed layout (12 rules)::

    PASS M7 DSP tracks open: 1715 of 1715 DSP tracks in 35 stripes free for a wire of 0.032 um over the full height
    PASS M7 other tracks blocked: 3400 of 3400 other tracks blocked over the full height
    PASS M7 layout under the blockage: 10305 of 10305 M7 shapes of the routed layout lie under the abstract's blockage
    PASS signal pins: 605 of 605 signal ports of the layout in the abstract, 0 besides
    PASS VDD pin on M8: 24 pin shapes, 24 of 24 straps of the layout covered

The writer blocks the whole of M7, so the flow cuts the DSP's tracks out of
the blockage again, and the blockage carries a design-rule width of 0.032 um,
without which the spacing table closes the outer track of every window.
``make top-abstract-fails`` caught 12 of 12 broken copies (M7 fully blocked,
windows shifted or widened by a track, no design-rule width, a short
blockage, pins missing or moved, supply pins missing, M6 open, a routed wire
on a DSP track).

Port arcs of the top
--------------------

``make port-arcs`` checks the arcs of the top's models at SS, TT and FF
against the top budgets (48 rules). A model's arcs count from the clk pin and
the budgets from the mean clock arrival, which the model does not give, so
each check takes the end of the model's clock tree path that hurts it (SS
307.9 to 355.5 ps, TT 231.3 to 269.6 ps, FF 187.9 to 221.0 ps). The
clock-to-output arcs carry no derate, so the check applies the constraints'
5%. The worst margin of each group, in ps:

=====  ================  =====  =====  =====
group  check             SS     TT     FF
=====  ================  =====  =====  =====
rx     input setup       205.5  276.3  316.3
rx     input hold        34.8   22.2   12.9
tx     clock to output   250.5  341.0  393.1
tx     output hold       34.9   16.9   6.8
cfg    input setup       182.2  247.9  283.4
cfg    input hold        65.2   42.6   26.9
cfg    clock to output   153.1  235.3  280.1
cfg    output hold       80.7   49.0   29.8
south  input setup       159.5  227.6  262.1
south  input hold        43.8   28.4   19.7
south  clock to output   76.3   169.9  223.2
south  output hold       137.1  97.4   74.0
=====  ================  =====  =====  =====

The thinnest, 6.8 ps of output hold on tx_data[181] at FF, comes from taking
the shortest clock tree path. The top's sign-off, which counts from the mean
arrival, has 43.6 ps of output hold on the same port at FF.

``make port-arcs-fails`` caught 8 of 8 broken SS models.

Hand-off
--------

``make handoff-fails`` passes a complete hand-off and fails on a missing
view, an empty view and a top that is not signed off. The sensor's abstract
(``make sensor-gds-fails``) fails on 10 broken LEFs and layer maps.

Memory clock gating
-------------------

Release 5.0 puts a clock gate in front of every memory clock pin.
``make clock-gating`` reads each level's routed netlist and the activity of
its sign-off's workload, and tables by unit the registers behind a clock
gate and the share of clock edges that reach them. It fails where a memory
clock pin takes more edges than its access enable is high in cycles (with
2 points of tolerance), or where a memory clock pin has no activity. On
release 4.0's sign-off it fails every memory of both levels (the four
banks at 100% of edges against enables high 49.0 to 50.3% of cycles; the
score table and the register file ports likewise).
``make clock-gating-fails`` runs the check on an activity with every memory
clock pin set to clk's rate, and passes only if every memory pin then
fails: it caught all four banks of the slice and all five memory clock pins
of the top on release 5.0's runs.

``make gate-mutants`` is part of ``make test``. It shuts each kind of
memory clock gate for good (a window bank, the score table, a register
file's read port and its write port) and drops the write term from a bank's
chip enable, each in a copy of the sources, and the bench's workload run
must fail on every one; a control that holds a bank's gate open must pass.
All five were caught and the control passed.
