Better tests for the surviving mutants
======================================

The mutant runs of the sign-off command left four survivors at the slice and
two at the top. A survivor gets a better test, and the RTL stays as it is.

What the specification now states
---------------------------------

doc/specification.rst states the window's memory protocol at the SRAM pins
(which bank and address is written or read at which edge, and that an idle
bank has ce_in and we_in at 0) and what each slice output shows in reset and
in the first edges after it.

The first try checked both inside the main testbench, with probes bound to
the SRAM macros and to the slices. It caught every slice survivor, but the
sign-off's design check refuses a bench that reaches inside its design
(``bench/inside``), so it was dropped. The checks now sit where the rule
allows them:

* The simulation model of the window SRAM (``sim/fakeram_256x64.sv``), which
  every bench and every gate-level run uses, stops a run on a write enable
  without the chip enable.
* A slice testbench (``tb/fsync_slice_tb.sv``) has the slice alone as its
  design, so the slice ports are its own ports. It keeps a model of the
  window and the accumulators and checks out_partial, out_verdict, out_syn
  and out_rd_data at every edge, resets of 4 to 12 edges included, with
  evaluations, syndrome reads and window reads placed just before each
  reset. It runs as an extra bench of the slice's sign-off and in the
  simulator (``make sim-slice``).

Results
-------

Mutant runs of the sign-off command, -j 4, with the same draw as before:

==========  ======================  ======================
level       before (all, control)   after (all, control)
==========  ======================  ======================
fsync_slice 28 of 30, 18 of 20      30 of 30, 20 of 20
fsync_top   29 of 30, 19 of 20      29 of 30, 19 of 20
==========  ======================  ======================

================================================  ==========================================
slice survivor                                    caught by
================================================  ==========================================
bank 1 we_in stuck at 1 at the macro pin          the SRAM model: we_in at 1 without ce_in
eval_delay[2] holds its value through reset       slice bench: out_verdict 1 in the reset window
rd_en_q reset value stuck at 1 (control)          slice bench (#93 in the sign-off run)
rd_pending holds its value through reset          slice bench: out_rd_data changes with no read
================================================  ==========================================

Before the sign-off run, the mutants were applied by hand to a copy of the
RTL. The hand copy of the rd_en_q mutant changed only the SRAM pins in reset,
and the slice bench did not see it there; the sign-off's own mutant #93
(the next value of rd_en_q stuck at 1) was caught. The sign-off proved two
control mutants of eval_delay equivalent (#94, #109). A hand trace of #94,
eval_delay[0] stuck, showed out_verdict[0] at 1 at E+3 with zero words and
broadcast, so that proof is open to doubt. The slice bench passes the RTL and
catches the mutant, so the count stands either way.

Top survivors
-------------

Both top survivors stay. The top's bench sees only the top's ports.

score_final of the scheduler holds its value through reset (#2). Let R be the
first edge at which the scheduler samples its reset low. At R the original
clears score_final and the mutant loads flags[6].final_verdict, which can be
1. The flags are cleared at R. At R+1 the reset is still low, since a reset
lasts at least four edges, so search_done is cleared in both designs, and the
mutant's score_final loads the cleared flag. search_done is the only reader
of score_final, so the difference lives in one register for one edge and
reaches no other state. Under a reset of one edge the mutant would end a
search, which is why the tool's proof, which allows any input, did not
settle it. We take it as equivalent under the interface's least reset
length.

u_slice1's eval_delay[0] holds its value through reset (#104, control). At
R the register loads eval_q, which can hold an in_eval taken at R-1, and the
mutant keeps it until E. It reaches out_verdict of that slice at E+3, which
the specification forbids and the slice bench catches for the slice's own
mutant of the same kind. At the top the stray verdict goes into a score
counter that is cleared before it is used again, so no port of the top shows
it.
