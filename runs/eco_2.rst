ECO 2: overrun and count clear in metal only
=============================================

ECO 2 adds two register changes to the routed top of release 2.0 without
new masks for its base layers: SENSOR_RESULT bit 30 (overrun) and CONTROL
bit 1 (clear of the search count in STATUS bits 31:24), as
``doc/interface.rst`` states them for release 2.1. No cell is added,
removed, moved or resized. Spare cells of release 2.0 take the new logic,
and only wires and vias change. ``eco/eco2.patch`` changes
``rtl/fsync_cfg.sv``, ``rtl/fsync_scheduler.sv`` and ``rtl/fsync_top.sv``,
the testbench (run ``test=release21``, which runs the tests overrun,
count_clear and review21 one after the other, each from a full reset) and
the model (``model/fsync_model/events.py`` and its
tests). ``make final-eco`` applies it to a copy in ``build/eco2/src`` and
runs the stages below at eight threads on the routed top of release 2.0,
which the sources in the tree still rebuild (top GDS 2d77a614866a3c97).

The RTL keeps the count's clear in the scheduler alone. The configuration
unit's copy of the count follows one edge later, and since one request is
open at a time no read can be taken in between (the earliest read after the
clearing write is at P+6), so the copy needs no clear of its own. A first
draft cleared both; the bench could not tell them apart, and the copy's
clear cost eight more spares.

Bench
-----

The sign-off takes twelve runs of a bench at most, and release 2.0 had
twelve. The three new tests (overrun, count_clear, review21) therefore run
in one run, ``test=release21``, each from a full reset of both ports' resets
at their power-on lengths, with the bench's models and random streams
returned to their start. The two seeds of ``test=gaps`` are one run too,
the second pass seeded as ``+seed=2`` was. Each test also runs alone
(``+test=overrun`` and so on). The twelve runs take 53 s in the sign-off's
Verilator build, over the 40 s that it advises, which makes its gate-level
and mutant checks slower. A later test of a run starts with the score table
that the test before wrote, since the bench does not reach into the design:
a read of an entry that it has not written returns a known value there, not
unknowns, so a misdirected score read shows only in the first test of a
run.

Cone and mapping
----------------

``scripts/eco_spares.py`` reads the synthesized netlists of release 2.0 and
of the patch and the routed netlist and DEF of release 2.0:

* The changed register inputs are found as in ECO 1 (``find_changes`` of
  ``scripts/eco_patch.py``): nine inputs (``u_cfg.response_data[30]`` and
  the eight bits of ``u_scheduler.search_count``) and one new register,
  ``u_cfg.result_overrun``.
* Every net of the new cones is simulated on 4,096 random words. A net
  whose words equal those of a net that the routed top still has (a gate
  whose routed cell has the same function, a register, a port or a block
  pin), or their complement, is read from the routed top. Each such match
  is proved with Z3, and a refuted one gives its counterexample to the
  words, which are simulated again: 24 counterexamples were needed
  (address decodes are near-constant on random words), and the 17 nets
  reused are each proved.
* A changed input may keep an old net joined with one new net (and, or,
  either inverted), at the register or at one input pin of the gate that
  feeds only that register. Seven count bits keep their released AND-OR
  gate and move its reset pin (the released ``!rst_n`` net) to a new net,
  ``rst_n & !clear``; the eighth keeps its old input and-ed with
  ``!clear``. Each join is proved against the patch's synthesis.
* The cones above the reused nets (31 nodes) are mapped by synthesis onto
  the spare kinds (``tools/spare_map.sh``): 21 gates. A gate with more
  than four loads is copied (one copy), so 22 gates and the spare flop.
* Each gate takes a free spare of its kind, or of a kind that stands in
  for it with the other inputs tied (a NOR2 as an AOI22 with A2 and B2
  high, a NAND2 as an OAI22 with A2 and B2 low, an inverter as a NAND2 with
  B high, and so on), nearest first; then gates move or trade spares while
  that shortens their wires, each wire weighted by the register inputs
  behind it.

The spares used, from ``build/fsync_top_eco2/patch_spares.report`` (the
longest wire is between cell centres, to the farthest driver or load):

===================  ==========  ====================================================  =======
spare                used as     computes                                              longest
===================  ==========  ====================================================  =======
spare_08_05_nand2    NAND2       clear: address bits 7 to 3 are 0                      31.3 um
spare_07_05_aoi22    NAND2       clear: other address bits, a write's data beat        21.6 um
spare_08_05_aoi22    NOR2        clear: the address is CONTROL                         21.6 um
spare_07_05_nand2    NAND2       clear: address bit 2 is 0, data bit 1 is 1            16.0 um
spare_07_05_inv      INV         clear: data bit 1                                     22.9 um
spare_08_05_oai22    NAND2       !clear                                                77.7 um
spare_08_05_inv      INV         clear                                                 47.3 um
spare_07_06_oai22    NOR2        rst_n & !clear, to three count bits' reset pins       47.3 um
spare_07_06_nor2     NOR2        rst_n & !clear, copy, to three count bits             46.9 um
spare_07_06_inv      INV         !(rst_n & !clear), to one count bit's reset pin        6.2 um
spare_07_07_nand2    NAND2       count bit 7: old input and !clear                     77.7 um
spare_07_07_inv      INV         count bit 7                                           31.1 um
spare_07_07_nor2     NOR2        response_data[30]: no access holds it                 56.0 um
spare_07_05_oai22    OAI22       response_data[30]: overrun or count bit 6 by address  31.5 um
spare_07_06_aoi22    NOR2        response_data[30]: access or hold                     29.1 um
spare_07_06_nand2    NAND2       response_data[30] next                                28.6 um
spare_06_05_oai22    NOR2        overrun: no result taken or bit 31 clear              22.0 um
spare_06_05_inv      INV         overrun: set or held                                   1.3 um
spare_06_05_aoi22    NAND2       overrun: held while set                               20.3 um
spare_06_05_nor2     NOR2        overrun: no reset and no read of SENSOR_RESULT        51.2 um
spare_06_05_nand2    NAND2       overrun: set or held                                  24.1 um
spare_07_05_nor2     NOR2        overrun next                                          24.1 um
spare_07_05_sdf      SDFHx1      the overrun register                                  20.3 um
===================  ==========  ====================================================  =======

They are in five groups next to the configuration unit (spare_06_05,
spare_07_05, spare_07_06, spare_07_07, spare_08_05), all within the
115 um reach of ``doc/floorplan.rst``. Of the 272 spare gates and flops of
the top, 249 stay free, in every group.

Layout
------

``flow/eco_spares.tcl`` runs on ``build/fsync_top/final.odb`` of release
2.0. It lifts dont_touch on the spares and tie nets that it rewires, moves
the used spares' inputs from their ties to the logic nets (an unused input
of a used gate to its group's TIEHI or TIELO), connects their outputs, moves
the nine pins to their new nets, and checks that no cell was added, removed,
moved or resized. The spare flop keeps its clock leaf. It takes the scan
enable of the nearest flop on the same clock net, ``u_cfg.phase_q[3]``, and
follows it in chain 4, before ``u_sensor_if.request_pending``. The two
cells that fed only the old input of ``response_data[30]`` stay in place
without a load (``eco.unloaded``).

The 56 nets that gained or lost a pin lose their wiring; 55 have two pins
or more. ``flow/eco_route.tcl`` reads the patched layout as DEF in a
scratch session, makes every other net special with its wiring as special
wires (the clock nets' non-default spacing as keep-outs), and routes the 55
nets on M2 to M5 alone: global route, then detailed route with no
violation. ``scripts/def_splice.py`` splices their wiring into the patched
DEF and checks that every other net is routed exactly as in release 2.0
(19,348 nets and both supply nets). ``flow/eco_load.tcl`` encodes the same
wiring into the patched database, whose DEF must equal the spliced DEF net
for net, and checks the design rules over the whole layout: 0 markers.

Masks
-----

The rerouted nets' wiring, from ``build/fsync_top_eco2/eco_compare.txt``:

=====  ============  ============
layer  release 2.0   ECO 2
=====  ============  ============
M2     68.7 um       21.2 um
M3     106.7 um      30.9 um
M4     72.3 um       472.4 um
M5     55.3 um       549.0 um
M6     6.4 um        0
V1     233           250
V2     268           315
V3     105           322
V4     32            454
V5     2             0
=====  ============  ============

A metal-only revision therefore remakes the masks of M1 to M6 and V1 to
V5. M1 changes only at the M1 landings of the new VIA12 cuts, on the cells'
pins (the sign-off's ``frozen`` check counts them on M1, 56 changes in a
first run that held M1). M6 and V5 change only because one rerouted net
(``_06083_``, a decode of the configuration unit's state that the new
logic of ``response_data[30]`` reads) lost its 6.4 um of M6 and two V5
vias. M7 to M9 and V6 to V9 do not
change, and the sign-off's ``[frozen]`` table holds them.

Timing of the changed paths
---------------------------

``make eco-paths`` (``flow/eco_paths.tcl``, the final database and its
parasitics, setup at SS and hold at FF):

::

    endpoint                                              setup_SS_ps   hold_FF_ps
    u_cfg.response_data[30]$_DFFE_PP_/D                         255.9         70.0
    u_scheduler.search_count[0]$_SDFFE_PP0P_/D                  233.7         42.1
    u_scheduler.search_count[6]$_SDFFE_PP0P_/D                  215.0         42.4
    u_scheduler.search_count[7]$_SDFFE_PP0P_/D                  141.8         59.7
    spare_07_05_sdf/D                                           287.8         57.6
    from spare_07_05_sdf                                        586.5         34.3

Every changed path meets setup and hold with the spares and their routes
alone, so no spare buffer was needed for hold.

Proof
-----

``make eco-proof`` proves every changed register input of the ECO'd
netlist (``final.v``), the spare flop's data input for the new register,
against the patch's synthesis: 10 of 10 equal.

What failed on the way
----------------------

* The first mapping, a tree cover of the patch's synthesized cones, took
  94 gates: synthesis had rebuilt the whole count and the read multiplexer.
  Proved reuse of equal nets, the join of an old net with one new one and
  mapping by synthesis took it to 37 gates, and moving the count's reset
  pins to 22.
* Random words matched address decodes to wrong nets (all near-constant),
  until the refuted matches' counterexamples were added to the words.
* With every gate of its own kind only, the spares near the configuration
  unit ran out and gates landed up to 216 um away; the stand-in kinds and
  the exchange of spares between gates, each wire weighted by the register
  inputs behind it, fixed that. The clear then drove 16 register gates at
  a slew of 642 ps; copies with four loads each and a limit of 140 um of
  wire for each spare (``STAR_UM``) brought the slews down but left the
  clear 110 ps late (``runs/runs.csv``, rows ``eco2_*``).
* Dropping the configuration unit's copy of the clear (above) and moving
  the count's reset pins left the clear and its complement two loads each,
  and setup at +44 ps in the flow's figures. Five
  buffers that synthesis had put on region outputs sharing a net went once
  the region had one output for each signal: 22 gates, +90.0 ps, every
  slew within its limit.
* The layout tool refused to move a pin of a dont_touch spare
  (``tools/README.rst``), so the stage lifts dont_touch on the spares and
  tie nets that it rewires and sets it again after.
* A routed database read back from the spliced DEF wrote its supply pins
  first, so the top's LEF changed its hash with the same content. The
  wiring is now encoded into the patched database instead, and the LEF keeps
  release 1.0's hash.

Sign-off
--------

See ``runs/release_2_1.rst``.
