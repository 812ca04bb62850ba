Bench runs from random start states
===================================

The sign-off's gate-level runs start the bench from random two-state values
and from all ones. On the first whole runs the corrections run failed from
every start (``correction confirmation 0: no lock and lock event within 5000
cycles``) and the review run from seed 1 (``bench: reference decode leaves 1
failures``), on both netlists and on the RTL in Verilator with
``+verilator+rand+reset+2``. The four-state runs passed.

Diagnosis
---------

We built the RTL bench in Verilator with random and with all-ones starts and
traced the slice ports and the top ports cycle by cycle against a run from
zeros. The slice inputs agreed up to row 33,151 of the corrections run, and
then the rows on ``rx_data`` differed from the zero start. The confirmation
itself was fine: it decoded what it was given, 256 R words that did not
decode.

The bench, not the design, had changed the rows. Its error masks are kept in
an associative array, and ``add_error`` read them with
``mask = error_mask.exists(row) ? error_mask[row] : '0``. In Verilator from a
random start this conditional expression returned a random 256-bit word for
a row without a mask, so the bench XORed random words into the B(a), B(b) and
B(c) rows of the pattern. A 20-line test module shows it: the same function
gives ``...0008`` from zeros and a random word from a random start. The
review run uses the same pattern for its directed errors.

The same simulator also randomizes the bench's own arrays (the score table
model, the ticket records, ``fault_seen`` of the corrections run), which the
bench read before writing in a few places.

Fix
---

* ``add_error`` and the review run's error placement read the mask with an
  ``if`` statement.
* ``clear_bench_state`` clears every module-level array of the bench at time
  zero, before the first clock edge.

No RTL was changed.

Results
-------

================================================  ===================  ==========
run                                               arrays cleared only  both fixes
================================================  ===================  ==========
RTL in Verilator, seeds 1 and 2, ten runs each    17 of 20             20 of 20
RTL in Verilator, seed 3                          not run              10 of 10
top in two states, four random starts  40 of 40             not run
four-state runs (``make sim``)                    not run              10 of 10
================================================  ===================  ==========

The third row ran in the simulator with the top in two states from four
random starts and the bench in four states.

A random start of the design alone, with the bench in four states, never
failed. The gate-level runs of the sign-off are in ``runs/signoff.rst``.
