Whole sign-off of the routed slice
==================================

The sign-off command ran in full on the routed slice (``final.def`` and
``final.gds`` of ``runs/slice_route.rst``), with the slice's configuration
carrying the models and views of the top's memories and sensor, which the
bench around the slice needs. It took 26 minutes at six cores.

It passed 25 checks, among them lock, design, bench, coverage, mutants, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs,
drc, parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions and power::

    figures: ... cell_area_um2=5205.7 wire_length_um=2.2003e+05 power_mw=41.141
             period_ns=0.88888 setup_slack_ns=0.22528 hold_slack_ns=0.009148

Three failed:

* ``ir``: ``drop/VDD: 7.8279 % (at most 0.75), 49.3 mV at
  u_window.g_bank[1].u_sram.u_macro`` and ``drop/VSS: 5.4441 %``. The slice is
  fed over its 29 M5 pin shapes a rail, and the SRAM corner of the core is
  the farthest from them. The grid needs more straps over the SRAMs and more
  supply pins along the spine edge.
* ``gatesim``: the corrections run fails from every random start on the
  synthesized and the final netlist (``correction confirmation 0: no lock and
  lock event within 5000 cycles``, cycle 37917), and the review run from
  seed 1. The same runs fail on the RTL started from random two-state values
  (``+verilator+rand+reset+2``), and pass from zeros and in the four-state
  simulator, whose X on an if condition takes the else branch. So a register
  without reset is read before it is set. It is not found yet.
* ``record``: no row in ``runs/signoff.csv`` yet.
