Own checks on the routed levels
===============================

The checks that the sign-off command does not make ran on the layouts of
commit 03d8695 (slice pin shapes of one M6 period). Each has a target that
breaks its inputs on purpose and passes only if the check fails on every
broken copy.

Scan shift
----------

``make scan-shift`` traced and shifted every chain in 329 s::

    fsync_top: PASS, 0 failed, chain lengths 3,159 3,161 3,160 3,161 3,160 3,161 3,160 3,161, 12,732 cycles, seed 1
    scan shift: PASS in 329 s

The slice's chains hold 2,760 and 2,761 flops, the top's 399 or 400 top
flops, a lockup latch and a slice chain. Every scan flop of either level is
on exactly one chain (5,521 and 3,199). The simulation runs without delays,
so it cannot show the race that the lockup latches prevent; the trace fails
a chain without one, and shift-mode timing covers the race.

``make scan-shift-fails`` fails on each of its broken copies: two swapped SI
connections in a slice chain, an open SI, an SE tied low at a flop and at a
clock gate, and a top lockup latch replaced by a buffer. A swapped pair
leaves a consistent, shorter chain in simulation, so only the trace's
coverage count finds it.

Flat timing
-----------

``make flat-timing`` timed the top with its four slices flat in OpenSTA,
one session a corner and mode, each slice with its SPEF by instance path,
in 357 s:

============  ===========  ==========  ===================  ===================
session       setup WNS    hold WNS    into slices          out of slices
                                       (setup / hold)       (setup / hold)
============  ===========  ==========  ===================  ===================
SS func       +143.99 ps   +24.18 ps   +143.99 / +114.08    +189.04 / +100.28
SS shift      +2199.55 ps  +24.48 ps   +2199.55 / +114.08   +4300.16 / +100.28
FF func       +259.33 ps   +9.46 ps    +277.35 / +43.45     +279.56 / +58.11
FF shift      +2332.91 ps  +9.46 ps    +2332.91 / +43.45    +4390.57 / +58.11
============  ===========  ==========  ===================  ===================

No endpoint fails and every driver of the top and of each slice has its
parasitics. The worst hold path lies inside a slice (9.46 ps, against 9.5
for the slice timed alone). Paths to the SRAMs and register files rest on
their typical-only views and are estimates. In shift the clock gates' test
enables are held at 0, since OpenSTA passes no clock edge through a gate
whose test enable is 1; that times the gates' enables in shift as well,
which can only cost slack.

The failing cases (a period of 600 ps, a slice SPEF left out, missing or cut
in half, the slices unlinked, a report cut short) each fail; the short
period gives -143.70 ps over 969 endpoints.

SCOAP of the sensor interface
-----------------------------

``make scoap`` on the routed top netlist::

    sensor interface: 63 flops, 1 clock gate, 226 cells of logic, u_sensor (thermal_droop_sensor)
    PASS unbounded: none of 344 nets
    PASS clock gate enables: 2 enable pins observable through the flops they clock
    PASS scan loading: all 63 flops load in shift

The worst finite figures are CC0 15, CC1 18 and CO 39. On the first routed
netlist the check failed on one net, a slew buffer between the test
multiplexer fold and the sensor's mode[0] pin; the nets into the sensor's
mode and start pins are since kept whole in every layout stage.
``make scoap-fails`` fails on a netlist without the sensor's capture flops,
and on the review's case of a clock gate whose test enable is test_mode,
with and without a decode of its own.

The rules, which the script prints, are its own: test_mode is held at 1 by
the tester, so its copies are not measured, and a black box's output costs
one access (1 plus the cheapest value of each of its inputs). Only the
combinational measures are computed.

IR at the sensor pins
---------------------

``make sensor-ir`` read the voltage files of the top's whole run::

    VDD: worst u_sensor/VDD at (163.680, 130.202) on pin shape 4 of 7, at a solver node, 0.626908 V, drop 3.092 mV = 0.49% pass
    VSS: worst u_sensor/VSS at (163.680, 131.162) on pin shape 4 of 7, at a solver node, 0.002580 V, drop 2.580 mV = 0.41% pass
    sensor IR: PASS (VDD 0.49%, VSS 0.41%, limit 1.0%)

The voltage files hold one node a rail on the sensor's bars, the sensor's
own terminal in the middle of its fourth bar; points along the bars away
from it are not seen. On the old grid the same check read 16.91% and 1.10%
and failed. ``make sensor-ir-fails`` passes on a healthy copy and fails on
each rail's nodes moved by 10 mV, on nodes off the bars, on a missing file
and on a line that does not parse.
