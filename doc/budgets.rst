Port budgets
============

Every path across a slice boundary runs from a register of one level to a
register of the other within one cycle of clk (888.88 ps, of which 27 ps are
setup uncertainty). A budget splits that cycle between the two levels: the
slice's constraints give the outside share as the port delay, and the top must
reach the slice pin within it. Budgets count from the mean clock arrival at
the registers (``at_mean_arrival``), so the tree latency of either level does
not enter them.

Slice budgets
-------------

One set of budgets serves all four placements, because the pin order is the
same in each and the south slices are mirrored about x, so every slice shows
the same edge to the spine.

=========  ==========  ==========  =====================================
direction  max (ps)    min (ps)    ports
=========  ==========  ==========  =====================================
input      400         0           every input but clk
output     500         0           every output
=========  ==========  ==========  =====================================

Each input is driven by a BUFx4 and each output drives 3 fF with at most
80 ps of transition.

Inputs
~~~~~~

Every slice input comes from a top register beside its pins: the fan-out
registers of cycle 2, the decoder's correction registers, and the combine
register of cycle 5 for ``in_bcast``. Inside the slice each input goes
straight to its port register, which stands in the band along the pin edge
above its pin.

* Outside, the path is the spine register's clock to output (60 to 70 ps at
  SS), a buffer and the wire to the pin. The wire is a few microns for the
  fan-out registers and up to 85 um for the broadcast, since the syndrome pins
  sit in the middle of each slice edge, about 85 um from the spine centre in
  every placement. Adding 30 ps of skew between the two levels' registers
  (the sign-off bound at port registers), the outside needs at most about
  200 ps.
* Inside, the placed slice's timing model asks 27 to 56 ps of setup at the
  pin (rst_n, behind its reset gates, 64 ps).

The input budget of 400 ps leaves 462 ps inside, so both sides keep over
200 ps in hand.

Outputs
~~~~~~~

Every slice output comes from a register in the band along the pin edge and
goes to a top register on the spine: the combine stage for ``out_partial``,
the scheduler for ``out_verdict``, the decoder for ``out_syn`` and the output
path for ``out_rd_data``.

* Inside, the model gives 68 to 82 ps from clk to the pin at a light load.
* Outside, the longest is ``out_partial``: up to 85 um of wire to the spine
  centre, the scaling by alpha^(64k) and alpha^(192k) and the four-way XOR
  (about seven gate levels, 180 ps at SS), setup and 30 ps of skew, about
  330 ps in all.

The output budget of 500 ps leaves 362 ps inside, so the slice keeps about
270 ps in hand and the top about 170 ps on its longest output path.

Scan enable in shift
~~~~~~~~~~~~~~~~~~~~

In shift, scan_en is timed against the 5 ns shift clock. It comes from the
top's south port through the top's buffer tree, so its budget is the top's
south-edge budget with that tree added:

=========  ==========  ==========  =====================================
direction  max (ps)    min (ps)    ports
=========  ==========  ==========  =====================================
input      1200        0           scan_en, shift mode only
=========  ==========  ==========  =====================================

* Latest: the top's budget of 445 ps and its tree, whose hold repair delays
  each slice's branch, bring scan_en to the slice pins 759 to 944 ps after
  the mean clock arrival at SS. The budget of 1,200 ps keeps 256 ps in hand
  in the worst placement and leaves the slice over 3.7 ns of the shift
  cycle.
* Earliest: the top lets scan_en change 45 ps before its mean arrival
  (below), and its tree still brings it to the slice pins 80 to 164 ps
  after the mean at FF, so a minimum of 0 holds in all four placements.
  The top also times each slice's hold arc at its pin directly.

The arrivals are those of ``make flat-timing`` on release 3.0
(``runs/release_3_0.rst``), which reports them for every placement. In
functional mode scan_en is held at 0 at both levels.

Hold
~~~~

Both minimum delays are 0. An input may then change right at the mean clock
arrival, so the slice's port registers meet hold without help from the top's
clock-to-output, and the top's registers check their own hold against the
slice model's clock-to-output.

Top budgets
-----------

The budgets on rx, tx and cfg are the specification's. The south edge is ours:
the resets and the test controls come from the DSP's reset and test
controller, which shares the control network of the configuration port, so
they take its 445 ps.

=========  ========================================  =========  ========
edge       ports                                     input      output
=========  ========================================  =========  ========
west       rx_data, rx_valid                         400 ps
east       tx_data, tx_valid, tx_block_start,                   310 ps
           tx_lock
north      cfg_in_data, cfg_in_valid, cfg_out_ready  445 ps
north      cfg_in_ready, cfg_out_data, cfg_out_valid            445 ps
south      rst_n, sensor_rst_n, test_mode, scan_en,  445 ps
           scan_in
south      scan_out                                             445 ps
=========  ========================================  =========  ========

All minimum delays are 0. Inputs are driven by a BUFx4 and outputs drive 5 fF.
In shift mode the same budgets stand at a 5 ns clock, and scan_en is timed
from its port against it.

Model spread
~~~~~~~~~~~~

The DSP times the top through its timing model, which counts from the clk
pin and bounds the registers' mean clock arrival, from which our budgets
count, only by its shortest and longest clock tree path. At release 2.0 the
shortest came 40 ps before the mean arrival (scan_en's flops, at SS) and the
longest 17 ps after it (at FF). Our own constraints therefore add that
spread to the minimum delays where it binds:

* every output holds 20 ps past the mean arrival (output delay -min -20),
  so that an output that meets hold against the mean also meets it against
  the model's longest clock tree path;
* scan_en may change 45 ps before the mean arrival (input delay -min -45),
  since its flops stand all over the die, down to the earliest clock tree
  branch.

At release 3.0 the model's paths lie 30.7 ps before and 25.2 ps after the
mean arrival at SS (275.6 to 331.5 against 306.3 ps), and 18.2 ps before
and 18.8 ps after it at FF (169.5 to 206.5 against 187.7 ps;
``runs/release_3_0.rst``). scan_en's 45 ps still covers the earliest path.
The latest exceeds the outputs' 20 ps at SS by 5.2 ps, where the port-arc
check finds 30.2 ps of output hold margin or more, and stays within it at
FF, where output hold binds.

The other inputs reach port registers beside their pins, whose clock lies
within 30 ps of the mean, and meet the model's hold without it. The port-arc
check (``make port-arcs``) reads the model itself against the budgets
above, without the spread.

Outcome at placement
--------------------

At placement, with ideal clocks at SS, every slice port path meets its budget
with at least 245 ps to spare (the functional scan output, then
``out_rd_data`` at 251 ps). At the top, the paths into and out of the slices
meet with over 120 ps to spare. The measured slacks of each run are in
``runs/``.
