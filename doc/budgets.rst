Port budgets
============

Every path across a slice boundary runs from a register of one level to a
register of the other within one cycle of clk (800 ps at the 1,250 MHz
grade of release 4.0, of which 27 ps are setup uncertainty). A budget splits
that cycle between the two levels: the slice's constraints give the outside
share as the port delay, and the top must reach the slice pin within it.
Budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), so the tree latency of either level does not enter
them.

Slice budgets
-------------

One set of budgets serves all four placements. Each is derived from what the
top's paths ask of the slice pins in all four placements at 800 ps, as flat
timing of the routed top with its four routed slices reports them
(``make flat-timing``, section ``SLICE_PINS``): the latest arrival at each
input pin and, at each output pin, the outside share, which is the period
less the setup uncertainty less the top's required time at the pin, all
counted from the mean clock arrival at the registers.

=========  ==========  ==========  =====================================
direction  max (ps)    min (ps)    ports
=========  ==========  ==========  =====================================
input      490         0           every input but clk and the scan pins
output     550         0           every output but the scan outputs
=========  ==========  ==========  =====================================

Each input is driven by a BUFx4 and each output drives 3 fF with at most
80 ps of transition. Flat timing fails where a pin leaves these budgets, so
a layout whose top asks more of the slice than its budgets give does not
pass (``make flat-timing-fails`` shows it failing on budgets of a quarter).

Inputs
~~~~~~

The latest input arrivals at SS, by group of pins, over the four placements:

===============================  ==========  ======================
pins                             latest      where
===============================  ==========  ======================
in_bcast                         474.9 ps    slice 1
in_data                          473.5 ps    slice 3
in_absorb                        307.6 ps    slice 3
in_corr_valid                    288.6 ps    slice 0
in_syn_en, in_eval               263.8 ps    slice 3
every other input                143 ps      or less
===============================  ==========  ======================

The broadcast leaves the combine register on the spine and runs the length
of a slice to its syndrome pins. The fan-out registers of cycle 2 stand on
the spine too, but the slice's own clock tree puts its port registers late,
so its SS model asks up to 164 ps of hold at a data input pin (170.7 ps at
rst_n, at the slowest edges of its tables), and the top's hold repair then
lengthens each data input. Inside, the same model asks at most 31.6 ps of
setup at a data pin. The input budget
of 490 ps keeps 15.1 ps above the latest arrival and leaves 283 ps inside,
where the slice's own constraints find its input ports with 98.1 ps to
spare (``make path-groups``, ``build/fsync_slice/final.groups``).

At release 3.0 the budget was 400 ps, from an estimate of the outside of
about 200 ps. The first layout at 800 ps showed in_bcast[18] arriving at
slice 1 465.4 ps after the mean, and the budget was set from that
measurement (``runs/release_4_0.rst``).

Outputs
~~~~~~~

The largest outside shares at SS, by group of pins:

===============================  ==========  ======================
pins                             share       where
===============================  ==========  ======================
out_partial                      513.1 ps    slice 2
out_rd_data                      335.7 ps    slice 0
out_verdict                      269.2 ps    slice 3
out_syn                          233.2 ps    slice 0
===============================  ==========  ======================

``out_partial`` is the longest: each slice's partial syndrome is scaled by
alpha^(64k) and alpha^(192k) and XORed four ways into the combine register on
the spine. The output budget of 550 ps keeps 36.9 ps above it and leaves
223 ps inside, where the slice's constraints find its output ports with
79.6 ps to spare.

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
  each slice's branch, bring scan_en to the slice pins 833 to 921 ps after
  the mean clock arrival at SS. The budget of 1,200 ps keeps 279 ps in hand
  in the worst placement and leaves the slice over 3.7 ns of the shift
  cycle.
* Earliest: the top lets scan_en change 45 ps before its mean arrival
  (below), and its tree still brings it to the slice pins 109 to 149 ps
  after the mean at FF, so a minimum of 0 holds in all four placements.
  The top also times each slice's hold arc at its pin directly.

The shift clock is the same 5 ns at both grades, so the budget stands. In
functional mode scan_en is held at 0 at both levels.

Hold
~~~~

Both minimum delays are 0. The earliest input arrival is 9.1 ps after the
mean at FF (in_corr_mask[12] of slice 1), so an input may be taken to change
right at the mean clock arrival, and the slice's port registers meet hold
without help from the top's clock-to-output. At the outputs the top's hold
required time lies at most 17.6 ps before the mean (FF), within the 8 ps
after it that a minimum of 0 and the hold uncertainty give.

All figures of this section are those of ``make flat-timing`` on release
4.0's layout (``runs/release_4_0.rst``).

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
count, only by its shortest and longest clock tree path. Our own
constraints therefore add that spread to the minimum delays where it binds:

* every output holds 20 ps past the mean arrival (output delay -min -20),
  so that an output that meets hold against the mean also meets it against
  the model's longest clock tree path;
* scan_en may change 45 ps before the mean arrival (input delay -min -45),
  since its flops stand all over the die, down to the earliest clock tree
  branch.

Release 4.0's own tree gives the spread. Its models' clock tree paths, at a
BUFx4's edge on the clk pin (``make port-arcs``), against the mean arrival at
the registers (the sign-off's figures ``clock_arrival_clk_func_*``):

======  ===============  ============  ===========  ==========
corner  model's paths    mean arrival  before mean  after mean
======  ===============  ============  ===========  ==========
SS      281.7 to 322.7   311.7         30.0         11.0
TT      208.4 to 244.4   230.1         21.7         14.3
FF      167.1 to 202.8   184.2         17.1         18.6
======  ===============  ============  ===========  ==========

The latest path lies at most 18.6 ps after the mean (FF), within the
outputs' 20 ps by 1.4 ps, and the earliest at most 30.0 ps before it (SS),
within scan_en's 45 ps by 15.0 ps. Both values were first set from release
2.0's tree (40 ps before, 17 ps after); at release 3.0 the latest path lay
25.2 ps after the mean at SS, past the 20 ps, and release 4.0's tree, built
at 800 ps, keeps within both. A tree that spreads further needs them again.

The other inputs reach port registers beside their pins, whose clock lies
within 30 ps of the mean, and meet the model's hold without it. The port-arc
check (``make port-arcs``) reads the model itself against the budgets
above, without the spread.

Outcome by stage
----------------

``make path-groups`` tables the worst setup path of each class of paths at
placement, after the clock tree and at the end, at SS. With the budgets
above, at 800 ps:

==========================================  =========  =========  =========
class                                       placement  tree       final
==========================================  =========  =========  =========
slice input ports                           186.7      70.9       98.1
slice output ports                          135.7      87.0       79.6
top, slice outputs to the spine (combine)   109.7      90.6       123.3
top, broadcast and fan-out to the slices    275.4      225.6      155.2
==========================================  =========  =========  =========

Slacks in ps, each against the level's own constraints, the top's against
the slice's models. The measured slacks of each run are in ``runs/``.
