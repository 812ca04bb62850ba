ECO 1: the sensor event
=======================

ECO 1 adds the sensor event of release 1.1 (SENSOR_CONTROL bit 8, event 5
and STATUS bit 2, ``doc/interface.rst``) to the routed top of release 1.0
without rebuilding it. The slice does not change. ``eco/eco1.patch`` changes
``rtl/fsync_cfg.sv``, the testbench (two new runs, ``test=sensor_events``
and ``test=event_queue``, and the port model that predicts every packet on
cfg_out) and the model (``model/fsync_model/events.py`` and its tests).
``make final-eco1`` applies it to a copy in ``build/eco1/src`` and runs the
stages below at eight threads; the sources in the tree still rebuild the
database of release 1.0, whose GDS kept its hash (6f051839781a10b9) through
this work.

Patch
-----

The patched RTL was synthesized with the release's script: 10,588 cells and
3,201 registers, against 10,412 and 3,199. Flat synthesis restructures far
beyond the change, so ``scripts/eco_patch.py`` compares the two synthesized
netlists input by input (register data pins, block inputs, output ports,
registers matched by name). Equal structure means equal function. The 1,237
inputs whose cones differ in structure were each given to Z3 with the
released cone, and 151 differ in function:

=======================================  ======
register                                 inputs
=======================================  ======
``u_cfg.event_queue`` (4 x 36 bits)      144
``u_cfg.event_count``                    3
``u_cfg.event_write_ptr``                2
``u_cfg.response_data`` bits 2 and 8     2
=======================================  ======

Two registers are new, ``u_cfg.event_enable`` and ``u_cfg.event_lost``. The
cones of these 153 inputs, copied from the patched synthesis down to
registers, ports and blocks, hold 392 cells. Where a net of the cone has the
structure of a released net that the same routed cell still drives, that net
is read instead (31 gate outputs), as are the outputs of 239 registers. A
first try with the structural comparison alone counted 1,423 changed inputs
and 5,299 cells, which is why the changed inputs are proved.

Layout
------

``flow/eco.tcl`` runs on ``build/fsync_top/final.odb`` of release 1.0:

* The 151 inputs leave their nets and take the new cones. The two registers
  are built as SDFHx1 scan flops, take the clock leaf and scan enable of
  their nearest flop and follow it in its chain: ``event_enable`` after
  ``u_cfg.response_addr[3]``, ``event_lost`` after
  ``u_cfg.event_queue[0][0]``, with no lockup (both flops share the chain's
  clock).
* Each new cell starts at the mean of the pins it connects to and is
  legalized with every released cell locked (largest move 5.2 um, four
  cells over 12 rows).
* Repair touches only new cells and changed nets: 143 buffers on 123 nets
  and 23 resized cells by design repair, 24 sizings and 4 pin swaps by
  setup repair, and no hold miss.
* The wires of the 963 changed nets are removed and routed again (5.3 s of
  detailed routing, no violation). Fill is placed again, then the final
  stage extracts the parasitics, and the GDS is merged as for the release.

The ECO stage takes 19 s and the final stage 7 s. 233 cells of release 1.0
drove only the old inputs. They stay in place without a load, since the
frozen placement keeps every released cell, and ``eco.unloaded`` lists them.

What failed on the way
----------------------

* Removing those 233 cells failed ``frozen`` (placement: 238 changes). The
  other five were released cells that timing repair moved off a sagging
  rail. The repairs now go through ``repair_timing_in_place``
  (``tools/eco_hooks.tcl``), which moves no cell.
* Design repair then still moved four released drivers by one to six sites
  (``frozen``: 4 changes). The released cells now stay locked until the
  repairs are placed, and ``frozen`` passes.
* The first whole sign-off of the ECO (with a first draft of the bench)
  failed ``levels``, since ``build/signoff/fsync_slice`` held a run on an
  older slice GDS. With no slice report the top's power was 35.9 mW without
  its slices. A whole run of the slice on this GDS came first in the
  recorded run below. It also failed ``record``, which had no row yet.

Sign-off
--------

The recorded run (``signoff run --record signoff/fsync_top_eco1.toml``,
eight threads, 41 minutes) followed a whole run of the slice on the same
GDS and passed every check but ``gatesim``:

::

    FAIL  gatesim      22 of 24 items passed
            fail synth/test=event_queue,seed=1: fails from seed1, ones: BENCH FAIL, after: ERROR cycle 62: bench: cfg_in_ready is low at edge 63, where a request beat was placed
    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF FAIL fsync_top-eco1 (not signed off): 29 passed; failed: gatesim

The new run ``test=event_queue`` aimed its first request at E+64 before the
power-on reset had ended, so E was still unset and the request fell on the
phase of cfg_in_ready that the start state left. From a start of zeros that
phase happened to fit. The bench now waits for the end of the reset, and
the run passes from random starts in the simulator (three seeds) and in
``gatesim``. The RTL did not change.

=============================  ==================  ==================
figure                         release 1.0 top     ECO'd top
=============================  ==================  ==================
setup, SS                      +112.0 ps           +112.8 ps
hold, FF                       +8.1 ps             +8.1 ps
IR drop VDD / VSS (1.75%)      1.10% / 1.26%       1.10% / 1.26%
power, workload at SS          199.5 mW            199.5 mW
cells added / moved / removed  -                   537 / 0 / 0
nets rerouted                  -                   1,100
mutants, all / control         29 of 30 / 19 of 20 29 of 30 / 19 of 20
=============================  ==================  ==================

Both surviving mutants are those of release 1.0 (``runs/mutants.rst``).
The one drawn in the new queue write (an entry index inverted) survived the
first draft of the bench and is caught by ``test=event_queue``, which fills
the queue with four distinct events. ``levels`` found the slice's pass on
this GDS, and the top's power includes the four slices again. The LEF and
the pin order written from the ECO'd top have the hashes of release 1.0
(dd6b38b7f6725169 and 2f6353d2d5db19d1).

Unchecked
---------

* The 233 unloaded cells cost leakage and area that serve nothing; a
  rebuilt top would not have them.
* The patch's proof is combinational, from register to register with
  registers matched by name. The sign-off ``equiv`` and ``rtl`` checks prove
  the ECO'd netlist against the patched synthesis and RTL.
