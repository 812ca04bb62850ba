Slice clock tree and routing
============================

The slice went from placement through the clock tree, global and detailed
routing to its final database, GDS and views. Repair after the tree and after
global routing sees SS and FF in one session, and every figure below is from
the flow's own timing (estimated wires up to global routing, extracted wires
at the final stage) unless it says sign-off.

Memories on the register tree
-----------------------------

The first tree took the SRAM clock pins off the clock net and joined each to
the leaf net of the nearest register on that net once the tree stood. The
nearest ungated registers lay 41 to 80 um from the SRAMs, so each SRAM hung
on a long stub of a small leaf buffer. The SRAMs were then clocked at 385 ps
against 212 to 244 ps at the registers, hold repair put 2,085 buffers on the
write data and address paths (the worst was -101 ps at ``wd_in[58]`` of bank
3), and some of them sat on shared port register outputs, which took setup
at SS from +246 ps at placement to +52 ps.

The router's own tree takes each SRAM clock pin as a sink of the register
tree, on a leaf buffer of its own at the registers' latency (FF: 160 ps at the
SRAM of bank 3 against 134 to 160 ps at the registers). The flow keeps that.

=====================  ============  ==================
figure at the tree     SRAMs hung    SRAMs on the tree
=====================  ============  ==================
setup WNS, SS (ps)     +51.6         +198.9
hold WNS, FF (ps)      +10.0         +10.0
hold buffers           2,085         1,530
cells                  35,562        35,014
cell area (um2)        5,278         5,219
=====================  ============  ==================

SRAM pins off the M4 grid
-------------------------

Detailed routing then stopped at its start: it found no access to any of the
556 signal pins of the SRAMs. The SRAMs stand at y = 64.92 um, flush with the
core's north edge, and their M4 pins lie at 64.932 um plus a multiple of
0.048 um, half a pitch off the M4 tracks (0.012 um plus multiples of 0.048).
The route stage now adds a pattern of M4 tracks through the SRAMs' pin rows
(64.932 to 106.932 um, pitch 0.048 um) before global routing. With it, the
router reached every pin, and 1,423 violations in the first pass fell to
none by the sixth.

The lasting cure is in the floorplan: a y of 64.896 um puts the pins on the
kit's tracks.

Port buffers
------------

A partial sign-off (placement, routing, electrical and slack) of the first
complete route failed one item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 5 ports meet logic with no buffer or pad
            between: in_absorb, in_corr_valid[0], in_eval[0], in_syn_en, rst_n

The tree stage now puts a BUFx2 on every input that switches, clk and the
inputs held by case analysis aside, before the scan enable tree and the clock
tree.

Figures
-------

==========================  =============  =============  =============
figure                      tree           global route   final
==========================  =============  =============  =============
setup WNS, SS (ps)          +220.0         +179.8         +214.3
setup TNS, SS (ps)          0              0              0
hold WNS, SS (ps)           +22.1          +14.8          +25.2
setup WNS, FF (ps)          +282.6         +281.8         +285.2
hold WNS, FF (ps)           +10.0          +5.3           +9.2
cells                       34,943         34,943         35,440
cell area (um2)             5,217          5,217          5,270
utilization                 48.3%          48.3%          48.7%
==========================  =============  =============  =============

Global routing ended with four gcell edges at most four tracks over the
adjusted capacity, all with free tracks, and no edge over its real capacity.
The tightest area is the west SRAM channel at (34.6, 62.6) um, 101% of what
detailed routing can fill. Detailed routing left no violation, with
220,030 um of wire (M2 37,701, M3 57,533, M4 74,318, M5 50,479). The tree has
250 buffers, 5,525 sinks and a latency of 235 to 241 ps at SS. Hold repair
added 1,161 buffers after the tree and 472 more on the global routes. The routed
slice's timing views give an insertion delay of 221 ps at SS, 166 ps at TT and
134 ps at FF for a sharp clock edge. The flow from placement to GDS takes
under three minutes.

The whole sign-off of the slice passes placement, macros, grid, routing,
parasitics, corners, slack, clocks, electrical, sdc, constrained, crossings,
equiv, rtl, size, lvs and drc::

    figures: cell_area_um2=5205.7 wire_length_um=2.2003e+05 period_ns=0.88888
             setup_slack_ns=0.22528 hold_slack_ns=0.009148

Sign-off's hold at FF (+9.1 ps, at a scan input of an accumulator) is within
0.1 ps of the flow's final figure, and its setup at SS is 11 ps better.

Open
----

* The bench does not build for the slice (``thermal_droop_sensor_pkg`` is not
  among its files), so bench, coverage, mutants, gatesim, power and ir have
  not run. The slice's power and drop are therefore unknown.
* structure fails on ``test_mode``, which the slice does not read and which
  the configuration does not list as an allowed unread input.
* record fails until a run with ``--record`` has written the slice's row.
* The DRC deck ran on 36 of 176 windows, and 11,239 markers in rules that
  stock blocks break too were not judged.
