Port budgets
============

Every path across a slice boundary runs from a register of one level to a
register of the other within one cycle of clk (800 ps at the 1,250 MHz
grade of releases 4.0 and 5.0, of which 27 ps are setup uncertainty). A budget splits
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
in_data                          436.0 ps    slice 3
in_bcast                         392.4 ps    slice 1
in_syn_en                        262.1 ps    slice 3
in_eval                          243.2 ps    slice 2
in_corr_valid                    216.0 ps    slice 2
in_absorb                        209.8 ps    slice 2
every other input                147 ps      or less
===============================  ==========  ======================

The window data leaves the fan-out registers of cycle 2 on the spine and
the broadcast the combine register there, and both run the length of a
slice. The slice's model counts its hold arcs from its clk pin, so they
carry the slice's own tree latency (up to 164 ps at a data input pin at SS
at release 4.0), which the top's tree already gives the slice pins. The
top adds no hold buffer in front of a slice pin (``make hold-buffers``).
The slice's port registers are clocked within 4 ps of its mean at SS and
FF at release 5.0, and their hold repair lies inside the slice: every input
is timed from a register at the mean, early against a late capture, with
5% OCV on the whole latency, 8 ps of hold uncertainty and the flow's 10 ps
margin (``runs/release_5_0.rst``). At release 5.0 the input budget of
490 ps keeps 54.0 ps above the latest arrival and leaves 283 ps inside,
where the slice's own constraints find its input ports with 71.7 ps to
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
out_partial                      535.6 ps    slice 2
out_rd_data                      354.6 ps    slice 1
out_verdict                      330.4 ps    slice 3
out_syn                          266.4 ps    slice 0
===============================  ==========  ======================

``out_partial`` is the longest: each slice's partial syndrome is scaled by
alpha^(64k) and alpha^(192k) and XORed four ways into the combine register on
the spine. The output budget of 550 ps keeps 14.4 ps above it and leaves
223 ps inside, where the slice's constraints find its output ports with
77.8 ps to spare. At release 4.0 the largest share was 513.1 ps.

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
  each slice's branch, bring scan_en to the slice pins at most 1,099.9 ps
  after the mean clock arrival at SS (921 ps at release 4.0, whose flow
  still timed this tree at 800 ps into the sensor_clk registers). The
  budget of 1,200 ps keeps 100 ps in hand in the worst placement and
  leaves the slice over 3.7 ns of the shift cycle.
* Earliest: the top lets scan_en change 45 ps before its mean arrival
  (below), and its tree still brings it to the slice pins at least 128.6 ps
  after the mean at FF, so a minimum of 0 holds in all four placements.
  The top also times each slice's hold arc at its pin directly.

The shift clock is the same 5 ns at both grades, so the budget stands. In
functional mode scan_en is held at 0 at both levels.

Hold
~~~~

Both minimum delays are 0. The earliest input arrival is 4.7 ps after the
mean at FF (in_syn_xor of slice 2), so an input may be taken to change
right at the mean clock arrival, and the slice's port registers meet hold
without help from the top's clock-to-output. At the outputs the top's hold
required time lies at most 26.2 ps before the mean (FF), within the 8 ps
after it that a minimum of 0 and the hold uncertainty give.

All figures of this section are those of ``make flat-timing`` on release
5.0's layout (``runs/release_5_0.rst``). The budgets are release 4.0's, and
every pin of all four placements lies within them.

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

* every output holds 30 ps past the mean arrival (output delay -min -30),
  so that an output that meets hold against the mean also meets it against
  the model's longest clock tree path;
* scan_en may change 45 ps before the mean arrival (input delay -min -45),
  since its flops stand all over the die, down to the earliest clock tree
  branch.

Release 5.0's own tree gives the spread. Its models' clock tree paths, at a
BUFx4's edge on the clk pin (``make port-arcs``), against the mean arrival at
the registers (the sign-off's figures ``clock_arrival_clk_func_*``):

======  ===============  ============  ===========  ==========
corner  model's paths    mean arrival  before mean  after mean
======  ===============  ============  ===========  ==========
SS      293.0 to 346.3   322.4         29.4         23.9
TT      222.3 to 263.6   242.0         19.7         21.6
FF      181.0 to 216.8   196.9         15.9         19.9
======  ===============  ============  ===========  ==========

The latest path lies at most 23.9 ps after the mean (SS), within the
outputs' 30 ps by 6.1 ps, and the earliest at most 29.4 ps before it (SS),
within scan_en's 45 ps by 15.6 ps. At release 4.0 the latest lay 18.6 ps
after the mean (FF), within the 20 ps of that release by 1.4 ps. Release
5.0's memory clock pins, each behind its gate, are the top's latest sinks
(``make memory-clocks``: the register files' clock pins 24.1 to 25.6 ps after
the mean at SS), and the first layout with the gates read 24.3 ps after the
mean at SS, past the 20 ps, so the outputs' spread became 30 ps. Both values
were first set from release 2.0's tree (40 ps before, 17 ps after). A tree
that spreads further needs them again.

The other inputs reach port registers beside their pins, whose clock lies
within 30 ps of the mean, and meet the model's hold without it. The port-arc
check (``make port-arcs``) reads the model itself against the budgets
above, without the spread.

Outcome by stage
----------------

``make path-groups`` tables the worst setup path of each class of paths at
placement, after the clock tree and at the end, at SS. With the budgets
above, at 800 ps, on release 5.0's layout:

==========================================  =========  =========  =========
class                                       placement  tree       final
==========================================  =========  =========  =========
slice input ports                           187.0      66.1       71.7
slice output ports                          115.8      89.6       77.8
top, slice outputs to the spine (combine)   160.1      127.1      110.8
top, broadcast and fan-out to the slices    279.8      239.2      176.9
==========================================  =========  =========  =========

Slacks in ps, each against the level's own constraints, the top's against
the slice's models. The measured slacks of each run are in ``runs/``.
