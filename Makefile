include tools/tools.mk

THREADS ?= 8
# SPEED GRADE
# Releases 4.0 and 5.0 are the 1,250 MHz grade: constraints/grade.sdc sets its clock,
# and signoff/fsync_slice_1250.toml and signoff/fsync_top_1250.toml are its
# sign-off configurations. The 1,125 MHz grade is release 3.0, which rebuilds
# from its own commit.
GRADE = 1250
SLICE_CONFIG = signoff/fsync_slice_$(GRADE).toml
TOP_CONFIG = signoff/fsync_top_$(GRADE).toml
GRADE_PERIOD_PS := $(shell sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' constraints/grade.sdc)
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KIT = $(FLOW_HOME)/platforms/asap7
export THREADS

.PHONY: all slice top FORCE
all: slice top

# SOURCES
SLICE_RTL = rtl/fsync_pkg.sv rtl/fsync_clock_gate.sv rtl/fsync_sram_256x64.sv $(sort $(wildcard rtl/fsync_slice*.sv))
TOP_RTL = rtl/fsync_pkg.sv $(filter-out rtl/fsync_pkg.sv,$(sort $(wildcard rtl/*.sv)))
level_constraints = constraints/grade.sdc constraints/ocv.sdc $(sort $(wildcard constraints/$(1)_*.sdc))
FLOW_COMMON = flow/settings.tcl flow/open.tcl

SLICE_MACRO_LIBS = $(KIT)/lib/NLDM/fakeram_256x64.lib
SLICE_MACRO_LEFS = $(KIT)/lef/fakeram_256x64.lef
SLICE_VIEWS = build/fsync_slice/views
TOP_MACRO_LIBS = $(KIT)/lib/NLDM/fakeram7_256x32.lib $(KIT)/lib/NLDM/fakeregfile_128x64.lib \
                 views/thermal_droop_sensor_ss.lib $(SLICE_VIEWS)/fsync_slice_SS.lib
TOP_MACRO_LEFS = $(KIT)/lef/fakeram7_256x32.lef $(KIT)/lef/fakeregfile_128x64.lef \
                 views/thermal_droop_sensor.lef $(SLICE_VIEWS)/fsync_slice.lef

# CONTENT STAMPS
# A stage runs again only when the bytes of its inputs, its settings or the
# tool version change. Its stamp file is rewritten only then, so make's dates
# follow the contents.
define stamp
	@mkdir -p $(@D)
	@{ $(2); echo "$(3)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One layout stage of level $(1), script $(2), stage name $(3)
define layout_stage
	LEVEL=$(1) BUILD=build/$(1) $(PNR) $(2) > build/$(1)/$(3).log 2>&1 || { tail -25 build/$(1)/$(3).log; exit 1; }
endef

# LEVEL STAGES
# $(1) level, $(2) its floorplan and power grid flavour, $(3) RTL, $(4) macro
# Liberty, $(5) macro LEF, $(6) black boxes, $(7) resets.
define level_rules
.PHONY: synth-$(2) floorplan-$(2) pdn-$(2) scan-$(2) place-$(2)
synth-$(2): build/$(1)/synth.v
floorplan-$(2): build/$(1)/floorplan.odb
pdn-$(2): build/$(1)/pdn.odb
scan-$(2): build/$(1)/scan.odb
place-$(2): build/$(1)/place.odb

build/$(1)/synth.sum: FORCE $(4) $(5)
	$$(call stamp,$(3) $(call level_constraints,$(1)) $(SYNTH_SCRIPT) $(4) $(5),$(SYNTH_VERSION),$(6) $(7) $(THREADS))

build/$(1)/synth.v: build/$(1)/synth.sum
	SYNTH_TOP=$(1) SYNTH_OUT=build/$(1) SYNTH_RTL="$(3)" SYNTH_SDC=constraints/$(1)_func.sdc \
	SYNTH_MACRO_LIBS="$(4)" SYNTH_MACRO_LEFS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_RESETS="$(7)" \
	$(SYNTH) > build/$(1)/synth.log 2>&1 || { tail -25 build/$(1)/synth.log; exit 1; }
	@$(SYNTH_RESULT) build/$(1)/synth.log

build/$(1)/floorplan.sum: FORCE build/$(1)/synth.v $(4) $(5)
	$$(call stamp,build/$(1)/synth.v $(4) $(5) $(call level_constraints,$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/floorplan_$(2).tcl,$(PNR_VERSION),$(THREADS))

build/$(1)/floorplan.odb: build/$(1)/floorplan.sum
	$$(call layout_stage,$(1),flow/floorplan_$(2).tcl,floorplan)

build/$(1)/pdn.sum: FORCE build/$(1)/floorplan.odb
	$$(call stamp,build/$(1)/floorplan.odb $(call level_constraints,$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/pdn_$(2).tcl,$(PNR_VERSION),$(THREADS))

build/$(1)/pdn.odb: build/$(1)/pdn.sum
	$$(call layout_stage,$(1),flow/pdn_$(2).tcl,pdn)

build/$(1)/scan.sum: FORCE build/$(1)/pdn.odb
	$$(call stamp,build/$(1)/pdn.odb $(call level_constraints,$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/scan_swap.tcl,$(PNR_VERSION),$(THREADS))

build/$(1)/scan.odb: build/$(1)/scan.sum
	$$(call layout_stage,$(1),flow/scan_swap.tcl,scan)

build/$(1)/place.sum: FORCE build/$(1)/scan.odb
	$$(call stamp,build/$(1)/scan.odb $(call level_constraints,$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/place.tcl flow/spares.tcl flow/report.tcl flow/scan_stitch.tcl flow/$(1)_chains.tcl,$(PNR_VERSION),$(THREADS))

build/$(1)/place.odb: build/$(1)/place.sum
	$$(call layout_stage,$(1),flow/place.tcl,place)
	@cat build/$(1)/place.figures
endef

$(eval $(call level_rules,fsync_slice,slice,$(SLICE_RTL),$(SLICE_MACRO_LIBS),$(SLICE_MACRO_LEFS),,rst_n))
$(eval $(call level_rules,fsync_top,top,$(TOP_RTL),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),fsync_slice thermal_droop_sensor,rst_n sensor_rst_n))

slice: place-slice views-slice
top: place-top

# PATHS BY CLASS
# The worst setup path of each class of paths of a level at placement, after
# the clock tree and at the end (flow/path_groups.tcl): STAGE.groups holds the
# table and STAGE.group_paths each class's worst path.
PATH_STAGES = place cts final
.PHONY: path-groups
path-groups: $(foreach level,fsync_slice fsync_top,$(foreach stage,$(PATH_STAGES),build/$(level)/$(stage).groups))

build/%.groups: build/%.odb flow/path_groups.tcl $(FLOW_COMMON)
	LEVEL=$(patsubst %/,%,$(dir $*)) BUILD=build/$(patsubst %/,%,$(dir $*)) STAGE=$(notdir $*) $(PNR) flow/path_groups.tcl \
	    > build/$*_groups.log 2>&1 || { tail -25 build/$*_groups.log; exit 1; }
	@cat $@

# HOLD BUFFERS AND MEMORY CLOCKS
# Each level's hold buffers by what drives their chain and what it reaches
# (flow/hold_buffers.tcl), and each memory's clock arrival against the
# registers' mean with the worst paths at its pins and gate (flow/memory_clocks.tcl).
.PHONY: hold-buffers memory-clocks
hold-buffers: build/fsync_slice/hold_buffers.txt build/fsync_top/hold_buffers.txt
memory-clocks: $(foreach level,fsync_slice fsync_top,build/$(level)/memory_clocks_SS.txt build/$(level)/memory_clocks_FF.txt)

build/%/hold_buffers.txt: build/%/final.odb flow/hold_buffers.tcl
	BUILD=build/$* $(PNR) flow/hold_buffers.tcl > build/$*/hold_buffers.log 2>&1 || { tail -25 build/$*/hold_buffers.log; exit 1; }
	@cat $@

define memory_clock_rules
build/$(1)/memory_clocks_%.txt: build/$(1)/final.odb flow/memory_clocks.tcl $(FLOW_COMMON)
	CORNER=$$* LEVEL=$(1) BUILD=build/$(1) $$(PNR) flow/memory_clocks.tcl > build/$(1)/memory_clocks_$$*.log 2>&1 \
	    || { tail -25 build/$(1)/memory_clocks_$$*.log; exit 1; }
	@head -12 $$@
endef
$(foreach level,fsync_slice fsync_top,$(eval $(call memory_clock_rules,$(level))))

# SLICE VIEWS
# The abstract and one timing model a corner of the routed slice, each from a
# session of its own, for the top, and its constraints by mode.
CORNERS = SS TT FF
MODES = func shift
.PHONY: views-slice
views-slice: $(SLICE_VIEWS)/fsync_slice.lef $(foreach corner,$(CORNERS),$(SLICE_VIEWS)/fsync_slice_$(corner).lib) \
             $(foreach mode,$(MODES),$(SLICE_VIEWS)/fsync_slice_$(mode).sdc)

build/fsync_slice/views.sum: FORCE build/fsync_slice/final.odb
	$(call stamp,build/fsync_slice/final.odb $(call level_constraints,fsync_slice) $(FLOW_COMMON) flow/fsync_slice.tcl flow/routed_views.tcl,$(PNR_VERSION),$(THREADS))

$(SLICE_VIEWS)/fsync_slice.lef: build/fsync_slice/views.sum
	@mkdir -p $(@D)
	LEVEL=fsync_slice BUILD=build/fsync_slice VIEW=abstract $(PNR) flow/routed_views.tcl > build/fsync_slice/views_abstract.log 2>&1 \
	    || { tail -25 build/fsync_slice/views_abstract.log; exit 1; }

$(SLICE_VIEWS)/fsync_slice_%.lib: build/fsync_slice/views.sum
	@mkdir -p $(@D)
	LEVEL=fsync_slice BUILD=build/fsync_slice VIEW=timing CORNER=$* $(PNR) flow/routed_views.tcl > build/fsync_slice/views_$*.log 2>&1 \
	    || { tail -25 build/fsync_slice/views_$*.log; exit 1; }

$(SLICE_VIEWS)/fsync_slice_%.sdc: build/fsync_slice/views.sum
	@mkdir -p $(@D)
	LEVEL=fsync_slice BUILD=build/fsync_slice VIEW=sdc MODE=$* $(PNR) flow/routed_views.tcl > build/fsync_slice/views_$*.log 2>&1 \
	    || { tail -25 build/fsync_slice/views_$*.log; exit 1; }

# CLOSING STAGES
# Clock tree, routing and the final database of level $(1), flavour $(2), with
# the macro views of both repair corners in $(3), the drawn cells of the GDS in
# $(4), the macro LEFs in $(5) and the blocks' GDS in $(6). The final stage
# writes the DEF beside the database.
CLOSING_COMMON = flow/settings.tcl flow/open_corners.tcl flow/report.tcl
KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS = $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
# The kit has no layout of its fake memories. The sensor is drawn as its
# abstract, made from its LEF by scripts/sensor_gds.py.
GDS_EMPTY = fakeram.*|fakeregfile.*
SENSOR_GDS = build/sensor/thermal_droop_sensor.gds

define closing_rules
.PHONY: cts-$(2) route-$(2) final-$(2)
cts-$(2): build/$(1)/cts.odb
route-$(2): build/$(1)/route.odb
final-$(2): build/$(1)/final.gds

build/$(1)/cts.sum: FORCE build/$(1)/place.odb $(3)
	$$(call stamp,build/$(1)/place.odb $(3) $(call level_constraints,$(1)) $(CLOSING_COMMON) flow/$(1).tcl flow/$(1)_closing.tcl flow/cts.tcl tools/pnr_hooks.tcl,$(PNR_VERSION),$(THREADS))

build/$(1)/cts.odb: build/$(1)/cts.sum
	$$(call layout_stage,$(1),flow/cts.tcl,cts)
	@cat build/$(1)/cts.figures

build/$(1)/route.sum: FORCE build/$(1)/cts.odb
	$$(call stamp,build/$(1)/cts.odb $(3) $(call level_constraints,$(1)) $(CLOSING_COMMON) flow/$(1).tcl flow/$(1)_closing.tcl flow/route.tcl,$(PNR_VERSION),$(THREADS))

build/$(1)/route.odb: build/$(1)/route.sum
	$$(call layout_stage,$(1),flow/route.tcl,route)
	@cat build/$(1)/global_route.figures

build/$(1)/final.sum: FORCE build/$(1)/route.odb
	$$(call stamp,build/$(1)/route.odb $(3) $(call level_constraints,$(1)) $(CLOSING_COMMON) flow/$(1).tcl flow/$(1)_closing.tcl flow/final.tcl,$(PNR_VERSION),$(THREADS))

build/$(1)/final.odb: build/$(1)/final.sum
	$$(call layout_stage,$(1),flow/final.tcl,final)
	@cat build/$(1)/final.figures

build/$(1)/final.v build/$(1)/final.def build/$(1)/final.spef: build/$(1)/final.odb ;

build/$(1)/final.gds: build/$(1)/final.odb flow/gds.py $(4)
	GDS_TECH=$(KIT)/KLayout/asap7.lyt GDS_LEFS="$(KIT_LEFS) $(5)" GDS_CELLS="$(KIT_GDS) $(6)" \
	$(PYTHON) flow/gds.py $(1) build/$(1)/final.def $$@ '$(GDS_EMPTY)' > build/$(1)/gds.log 2>&1 \
	    || { tail -25 build/$(1)/gds.log; exit 1; }

build/$(1)/final.png: build/$(1)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=2000 PICTURE_LEFS="$(KIT_LEFS) $(5)" PICTURE_DEF=build/$(1)/final.def PICTURE_OUT=$$@ \
	openroad -no_init -exit flow/picture.tcl > build/$(1)/picture.log 2>&1 || { tail -25 build/$(1)/picture.log; exit 1; }
endef

SLICE_CORNER_LIBS = $(SLICE_MACRO_LIBS)
TOP_CORNER_LIBS = $(TOP_MACRO_LIBS) views/thermal_droop_sensor_ff.lib $(SLICE_VIEWS)/fsync_slice_FF.lib
$(eval $(call closing_rules,fsync_slice,slice,$(SLICE_CORNER_LIBS),$(KIT_GDS),$(SLICE_MACRO_LEFS),))
$(eval $(call closing_rules,fsync_top,top,$(TOP_CORNER_LIBS),$(KIT_GDS) build/fsync_slice/final.gds $(SENSOR_GDS),$(TOP_MACRO_LEFS),build/fsync_slice/final.gds $(SENSOR_GDS)))

# SENSOR ABSTRACT
# Boundary, pins and pin labels of the droop sensor, drawn from its LEF for
# the top's GDS. The second target breaks copies of the LEF and the layer map
# on purpose and passes only if the script fails on each of them.
.PHONY: sensor-gds sensor-gds-fails
sensor-gds: $(SENSOR_GDS)

$(SENSOR_GDS): views/thermal_droop_sensor.lef scripts/sensor_gds.py
	$(PYTHON) scripts/sensor_gds.py --lef views/thermal_droop_sensor.lef --out $@

sensor-gds-fails: views/thermal_droop_sensor.lef scripts/sensor_gds.py
	$(PYTHON) scripts/sensor_gds.py --self-test

# ECO
# A functional ECO on a routed top, as release 1.1 was made from release 1.0
# (runs/eco_1.rst). ECO_PATCH changes a copy of the RTL, the testbench and
# the model in $(ECO_SRC). ECO_START is the folder of the routed top that the
# ECO starts from (its synth.v, final.odb and final.v) and ECO_CONFIG the
# ECO's sign-off configuration, with that start as [frozen] and the ECO's
# goals. The patched RTL is synthesized, its changed cones are found against
# the start's synthesis and added to the routed top, which is legalized,
# routed again on the changed nets only, extracted and merged to GDS. ECO_MODE
# spares makes the change in metal only, on the start's spare cells (below),
# as release 2.1 was made (ECO 2); ECO_MODE cells adds cells, as release 1.1
# was made (ECO 1). No ECO is set at release 3.0, and the ECO targets stop
# until one is.
ECO_PATCH ?=
ECO_NAME ?= eco
ECO_MODE ?= spares
ECO_START ?= build/fsync_top
ECO_CONFIG ?=
ECO_SRC = build/$(ECO_NAME)/src
ECO_TOP = build/fsync_top_$(ECO_NAME)
ECO_COPIED = rtl tb sim model tests
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
           $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(TOP_MACRO_LIBS)
.PHONY: eco-sources eco final-eco signoff-eco eco-set
eco-sources: $(ECO_SRC)/.applied
eco: $(ECO_TOP)/route.odb
final-eco: $(ECO_TOP)/final.gds

eco-set:
	@[ -n "$(ECO_PATCH)" ] && [ -f "$(ECO_PATCH)" ] || { echo "eco: set ECO_PATCH to the ECO's patch"; exit 1; }

build/$(ECO_NAME)/src.sum: FORCE eco-set
	$(call stamp,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f | sort),patch --version | head -1,)

$(ECO_SRC)/.applied: build/$(ECO_NAME)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$(ECO_PATCH)
	touch $@

$(ECO_TOP)/synth.sum: FORCE $(ECO_SRC)/.applied $(TOP_MACRO_LIBS) $(TOP_MACRO_LEFS)
	$(call stamp,$(ECO_TOP_RTL) $(call level_constraints,fsync_top) $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS) $(TOP_MACRO_LEFS),$(SYNTH_VERSION),fsync_slice thermal_droop_sensor rst_n sensor_rst_n $(THREADS))

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.sum
	SYNTH_TOP=fsync_top SYNTH_OUT=$(ECO_TOP) SYNTH_RTL="$(ECO_TOP_RTL)" SYNTH_SDC=constraints/fsync_top_func.sdc \
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(TOP_MACRO_LEFS)" SYNTH_BLACKBOXES="fsync_slice thermal_droop_sensor" \
	SYNTH_RESETS="rst_n sensor_rst_n" $(SYNTH) > $(ECO_TOP)/synth.log 2>&1 || { tail -25 $(ECO_TOP)/synth.log; exit 1; }
	@$(SYNTH_RESULT) $(ECO_TOP)/synth.log

ifeq ($(ECO_MODE),spares)
# METAL ONLY
# The changed cones above the nets that the start still has, each such net
# proved, are mapped by synthesis onto the spare kinds and placed on the
# start's free spares within their reach. The layout stage rewires the spares
# and the changed register inputs, the router routes only the touched nets in
# a session where every other net is fixed metal, and their wiring is spliced
# into the start's DEF, which must keep every other net's wiring.
SPARE_MASTERS = NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L XOR2x1_ASAP7_75t_L \
                AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
SPARE_MAP_LIBS = $(foreach group,SIMPLE INVBUF AO OA,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib.gz))
ECO_SPARES_INPUTS = $(ECO_START)/synth.v $(ECO_TOP)/synth.v $(ECO_START)/final.v $(ECO_START)/final.def \
                    scripts/eco_spares.py scripts/eco_patch.py
ECO_SPARES = $(PYTHON) scripts/eco_spares.py --old $(ECO_START)/synth.v --new $(ECO_TOP)/synth.v \
    --routed $(ECO_START)/final.v --def $(ECO_START)/final.def $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) $(TOP_MACRO_LEFS)) \
    $(addprefix --lib ,$(ECO_LIBS)) --prefix $(ECO_NAME) --out $(ECO_TOP)/patch_spares.tcl
ECO_LAYERS ?= M2-M5

$(ECO_TOP)/region.v: $(ECO_SPARES_INPUTS) $(ECO_START)/final.odb
	$(ECO_SPARES) --region $@

$(ECO_TOP)/region_mapped.v: $(ECO_TOP)/region.v $(SPARE_MAP_SCRIPT)
	$(SPARE_MAP) $< $@ "$(SPARE_MASTERS)" $(SPARE_MAP_LIBS) > $(ECO_TOP)/region_map.log 2>&1 \
	    || { tail -25 $(ECO_TOP)/region_map.log; exit 1; }
	@$(SYNTH_RESULT) $(ECO_TOP)/region_map.log

$(ECO_TOP)/patch_spares.tcl: $(ECO_TOP)/region_mapped.v $(ECO_SPARES_INPUTS)
	$(ECO_SPARES) --report $(ECO_TOP)/patch_spares.report --mapped $< --mapped-from $(ECO_TOP)/region.v

$(ECO_TOP)/eco.sum: FORCE $(ECO_START)/final.odb $(ECO_TOP)/patch_spares.tcl $(TOP_CORNER_LIBS)
	$(call stamp,$(ECO_START)/final.odb $(ECO_TOP)/patch_spares.tcl $(TOP_CORNER_LIBS) $(call level_constraints,fsync_top) $(CLOSING_COMMON) flow/fsync_top.tcl flow/fsync_top_closing.tcl flow/eco_spares.tcl,$(PNR_VERSION),$(THREADS))

$(ECO_TOP)/eco_patched.def: $(ECO_TOP)/eco.sum
	LEVEL=fsync_top BUILD=$(ECO_TOP) ECO_START=$(shell realpath -m --relative-to=$(ECO_TOP) $(ECO_START))/final.odb $(PNR) flow/eco_spares.tcl \
	    > $(ECO_TOP)/eco.log 2>&1 || { tail -25 $(ECO_TOP)/eco.log; exit 1; }
	@cat $(ECO_TOP)/eco.figures

$(ECO_TOP)/eco_scratch.def: $(ECO_TOP)/eco_patched.def flow/eco_route.tcl
	LEVEL=fsync_top BUILD=$(ECO_TOP) ECO_LAYERS=$(ECO_LAYERS) $(PNR) flow/eco_route.tcl > $(ECO_TOP)/eco_route.log 2>&1 \
	    || { tail -25 $(ECO_TOP)/eco_route.log; exit 1; }

# The spliced DEF keeps the start's wiring of every net that the ECO did not
# touch. The routed database is the patched one with the new wiring encoded
# into it, and its DEF must equal the spliced DEF net for net.
$(ECO_TOP)/eco_routed.def: $(ECO_TOP)/eco_scratch.def scripts/def_splice.py
	$(PYTHON) scripts/def_splice.py --patched $(ECO_TOP)/eco_patched.def --scratch $< --nets $(ECO_TOP)/eco_nets.txt --out $@
	$(PYTHON) scripts/def_splice.py --compare $(ECO_START)/final.def $@ --nets $(ECO_TOP)/eco_touched.txt > $(ECO_TOP)/eco_compare.txt \
	    || { cat $(ECO_TOP)/eco_compare.txt; exit 1; }
	@tail -12 $(ECO_TOP)/eco_compare.txt

$(ECO_TOP)/eco_wires.tcl: $(ECO_TOP)/eco_routed.def
	$(PYTHON) scripts/def_splice.py --scratch $(ECO_TOP)/eco_scratch.def --nets $(ECO_TOP)/eco_nets.txt --tcl $@

$(ECO_TOP)/route.odb: $(ECO_TOP)/eco_wires.tcl flow/eco_load.tcl
	LEVEL=fsync_top BUILD=$(ECO_TOP) $(PNR) flow/eco_load.tcl > $(ECO_TOP)/eco_load.log 2>&1 || { tail -25 $(ECO_TOP)/eco_load.log; exit 1; }
	$(PYTHON) scripts/def_splice.py --compare $(ECO_TOP)/eco_routed.def $(ECO_TOP)/eco_load.def > $(ECO_TOP)/eco_load_compare.txt \
	    || { cat $(ECO_TOP)/eco_load_compare.txt; exit 1; }
	@tail -1 $(ECO_TOP)/eco_load_compare.txt

# Setup at SS and hold at FF of the paths that the ECO changed
.PHONY: eco-paths
eco-paths: $(ECO_TOP)/eco_paths.txt
$(ECO_TOP)/eco_paths.txt: $(ECO_TOP)/final.odb flow/eco_paths.tcl
	LEVEL=fsync_top BUILD=$(ECO_TOP) $(PNR) flow/eco_paths.tcl > $(ECO_TOP)/eco_paths.log 2>&1 || { tail -25 $(ECO_TOP)/eco_paths.log; exit 1; }
	@cat $@

# Every changed register input of the ECO'd top against the patch's synthesis
.PHONY: eco-proof
eco-proof: $(ECO_TOP)/final.v $(ECO_TOP)/synth.v $(ECO_TOP)/patch_spares.tcl
	$(PYTHON) scripts/eco_spares.py --new $(ECO_TOP)/synth.v --final $(ECO_TOP)/final.v $(addprefix --lib ,$(ECO_LIBS)) \
	    --out $(ECO_TOP)/patch_spares.tcl --proof $(ECO_TOP)/eco_proof.txt

else
# The changed register inputs, proved against the start's synthesis, and
# the cones that feed them, as data for the layout stage.
$(ECO_TOP)/patch.tcl: $(ECO_START)/synth.v $(ECO_TOP)/synth.v $(ECO_START)/final.odb scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --old $(ECO_START)/synth.v --new $(ECO_TOP)/synth.v --routed $(ECO_START)/final.v \
	    $(addprefix --lib ,$(ECO_LIBS)) --prefix $(ECO_NAME) --out $@ --report $(ECO_TOP)/patch.report

$(ECO_TOP)/eco.sum: FORCE $(ECO_START)/final.odb $(ECO_TOP)/patch.tcl $(TOP_CORNER_LIBS)
	$(call stamp,$(ECO_START)/final.odb $(ECO_TOP)/patch.tcl $(TOP_CORNER_LIBS) $(call level_constraints,fsync_top) $(CLOSING_COMMON) flow/fsync_top.tcl flow/fsync_top_closing.tcl flow/eco.tcl tools/eco_hooks.tcl,$(PNR_VERSION),$(THREADS))

$(ECO_TOP)/route.odb: $(ECO_TOP)/eco.sum
	LEVEL=fsync_top BUILD=$(ECO_TOP) ECO_START=$(shell realpath -m --relative-to=$(ECO_TOP) $(ECO_START))/final.odb $(PNR) flow/eco.tcl \
	    > $(ECO_TOP)/eco.log 2>&1 || { tail -25 $(ECO_TOP)/eco.log; exit 1; }
	@cat $(ECO_TOP)/eco.figures

endif

$(ECO_TOP)/final.sum: FORCE $(ECO_TOP)/route.odb
	$(call stamp,$(ECO_TOP)/route.odb $(TOP_CORNER_LIBS) $(call level_constraints,fsync_top) $(CLOSING_COMMON) flow/fsync_top.tcl flow/fsync_top_closing.tcl flow/final.tcl,$(PNR_VERSION),$(THREADS))

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.sum
	LEVEL=fsync_top BUILD=$(ECO_TOP) $(PNR) flow/final.tcl > $(ECO_TOP)/final.log 2>&1 || { tail -25 $(ECO_TOP)/final.log; exit 1; }
	@cat $(ECO_TOP)/final.figures

$(ECO_TOP)/final.v $(ECO_TOP)/final.def $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb ;

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb flow/gds.py $(KIT_GDS) build/fsync_slice/final.gds $(SENSOR_GDS)
	GDS_TECH=$(KIT)/KLayout/asap7.lyt GDS_LEFS="$(KIT_LEFS) $(TOP_MACRO_LEFS)" GDS_CELLS="$(KIT_GDS) build/fsync_slice/final.gds $(SENSOR_GDS)" \
	$(PYTHON) flow/gds.py fsync_top $(ECO_TOP)/final.def $@ '$(GDS_EMPTY)' > $(ECO_TOP)/gds.log 2>&1 \
	    || { tail -25 $(ECO_TOP)/gds.log; exit 1; }

# The ECO's sign-off, on the slice's pass on the same GDS
signoff-eco: eco-set build/fsync_slice/final.gds $(ECO_TOP)/final.gds views-slice
	@[ -n "$(ECO_CONFIG)" ] || { echo "eco: set ECO_CONFIG to the ECO's sign-off configuration"; exit 1; }
	signoff run -j $(THREADS) $(SIGNOFF_BARS) $(ECO_CONFIG)

# TOP VIEWS
# The abstract of a routed top, with the DSP's M7 tracks open, one timing
# model a corner, each from a session of its own, and its constraints by mode,
# for the top in $(1) = build/fsync_top and for an ECO'd top.
TOP_VIEW_LIBS = $(KIT)/lib/NLDM/fakeram7_256x32.lib $(KIT)/lib/NLDM/fakeregfile_128x64.lib \
                $(foreach corner,ss tt ff,views/thermal_droop_sensor_$(corner).lib) \
                $(foreach corner,$(CORNERS),$(SLICE_VIEWS)/fsync_slice_$(corner).lib)
top_view_files = $(1)/views/fsync_top.lef $(foreach corner,$(CORNERS),$(1)/views/fsync_top_$(corner).lib) \
                 $(foreach mode,$(MODES),$(1)/views/fsync_top_$(mode).sdc)

define top_view_rules
$(1)/views/views.sum: FORCE $(1)/final.odb $(TOP_VIEW_LIBS)
	$$(call stamp,$(1)/final.odb $(1)/final.spef $(TOP_VIEW_LIBS) $(call level_constraints,fsync_top) $(FLOW_COMMON) flow/fsync_top.tcl flow/floorplan_top.tcl flow/routed_views.tcl scripts/top_abstract.py,$(PNR_VERSION),$(THREADS))

$(1)/views/fsync_top.lef: $(1)/views/views.sum
	@mkdir -p $$(@D)
	LEVEL=fsync_top BUILD=$(1) VIEW=abstract PYTHON_EXE=$(PYTHON) $(PNR) flow/routed_views.tcl > $(1)/views/views_abstract.log 2>&1 \
	    || { tail -25 $(1)/views/views_abstract.log; exit 1; }

$(1)/views/fsync_top_%.lib: $(1)/views/views.sum
	@mkdir -p $$(@D)
	LEVEL=fsync_top BUILD=$(1) VIEW=timing CORNER=$$* $(PNR) flow/routed_views.tcl > $(1)/views/views_$$*.log 2>&1 \
	    || { tail -25 $(1)/views/views_$$*.log; exit 1; }

$(1)/views/fsync_top_%.sdc: $(1)/views/views.sum
	@mkdir -p $$(@D)
	LEVEL=fsync_top BUILD=$(1) VIEW=sdc MODE=$$* $(PNR) flow/routed_views.tcl > $(1)/views/views_$$*.log 2>&1 \
	    || { tail -25 $(1)/views/views_$$*.log; exit 1; }
endef

TOP_VIEWS = build/fsync_top/views
.PHONY: views-top views-eco
views-top: $(call top_view_files,build/fsync_top)
views-eco: $(call top_view_files,$(ECO_TOP))
$(eval $(call top_view_rules,build/fsync_top))
$(eval $(call top_view_rules,$(ECO_TOP)))

# The own checks read the top in CHECK_TOP, which may name an ECO'd top.
CHECK_TOP ?= build/fsync_top
CHECK_TOP_UNLOADED = $(if $(filter $(ECO_TOP),$(CHECK_TOP)),$(ECO_TOP)/eco.unloaded)

# TOP ABSTRACT
# The top's LEF against the DSP's stripe rule and the routed layout. The
# second target breaks copies of the LEF and DEF on purpose and passes only if
# the check fails on each of them.
.PHONY: top-abstract top-abstract-fails
top-abstract: $(CHECK_TOP)/views/fsync_top.lef $(CHECK_TOP)/final.def
	$(PYTHON) scripts/top_abstract.py check --top $(CHECK_TOP)

top-abstract-fails: $(CHECK_TOP)/views/fsync_top.lef $(CHECK_TOP)/final.def
	$(PYTHON) scripts/top_abstract.py --self-test --top $(CHECK_TOP)

# PORT ARCS
# The port arcs of the top's timing models against the top budgets. The
# second target breaks copies of the slow model on purpose and passes only if
# the check fails on each of them.
.PHONY: port-arcs port-arcs-fails
port-arcs: $(foreach corner,$(CORNERS),$(CHECK_TOP)/views/fsync_top_$(corner).lib) $(CHECK_TOP)/final.v
	$(PYTHON) scripts/port_arcs.py --top $(CHECK_TOP)

port-arcs-fails: $(CHECK_TOP)/views/fsync_top_SS.lib $(CHECK_TOP)/final.v
	$(PYTHON) scripts/port_arcs.py --self-test --top $(CHECK_TOP)

# PICTURES
# doc/layout.png is the README's small picture of the routed top.
.PHONY: picture
picture: build/fsync_slice/final.png build/fsync_top/final.png doc/layout.png

doc/layout.png: build/fsync_top/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=640 PICTURE_LEFS="$(KIT_LEFS) $(TOP_MACRO_LEFS)" PICTURE_DEF=build/fsync_top/final.def \
	PICTURE_OUT=$@ openroad -no_init -exit flow/picture.tcl > build/fsync_top/picture_doc.log 2>&1 || { tail -25 build/fsync_top/picture_doc.log; exit 1; }

# SIGN-OFF
# The slice, then the top, each with the release bars of the sign-off
# command, since the top's run asks for the slice's pass on the same GDS. The
# top's run reads the slice's models at every corner, so the slice's views
# come first. The own checks and the hand-off run even when a
# level fails, so that all reports stand. The sensor-pin IR check reads the
# top's run. SIGNOFF_BARS= runs the command without the release bars.
SIGNOFF_BARS ?= --release
SLICE_SIGNOFF = build/signoff/fsync_slice_$(GRADE)
TOP_SIGNOFF = build/signoff/fsync_top_$(GRADE)

.PHONY: signoff own-checks
signoff: build/fsync_slice/final.gds build/fsync_top/final.gds views-slice
	signoff run -j $(THREADS) $(SIGNOFF_BARS) $(SLICE_CONFIG); slice=$$?; \
	signoff run -j $(THREADS) $(SIGNOFF_BARS) $(TOP_CONFIG); top=$$?; \
	$(MAKE) -k own-checks; own=$$?; \
	$(MAKE) handoff; handoff=$$?; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ] && [ $$own -eq 0 ] && [ $$handoff -eq 0 ]

own-checks: scan-shift flat-timing scoap sensor-ir check-floorplan-routed top-abstract port-arcs clock-gating

# POWER BY GROUP AND CLOCK GATING
# Read from the sign-off runs: each level's power by group of cells
# (scripts/power_groups.py), and its registers behind a clock gate with the
# share of clock edges that reach them on the workload, by unit
# (scripts/clock_gating.py). The latter fails where a memory clock pin takes
# more edges than its access enable asks for, and clock-gating-fails passes
# only if it fails on an activity with every memory clocked at every edge.
.PHONY: power-groups clock-gating clock-gating-fails
power-groups:
	$(PYTHON) scripts/power_groups.py $(SLICE_SIGNOFF)/report.json $(SLICE_SIGNOFF)/power/instances.tsv \
	    signoff/fsync_slice_$(GRADE).limits.toml
	$(PYTHON) scripts/power_groups.py $(TOP_SIGNOFF)/report.json $(TOP_SIGNOFF)/power/instances.tsv \
	    signoff/fsync_top_$(GRADE).limits.toml signoff/fsync_top_common.toml
clock-gating:
	$(PYTHON) scripts/clock_gating.py $(SLICE_SIGNOFF)/layout/final.v $(SLICE_SIGNOFF)/activity/activity.tcl
	$(PYTHON) scripts/clock_gating.py $(TOP_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/activity/activity.tcl
clock-gating-fails:
	$(PYTHON) scripts/clock_gating.py --self-test $(SLICE_SIGNOFF)/layout/final.v $(SLICE_SIGNOFF)/activity/activity.tcl
	$(PYTHON) scripts/clock_gating.py --self-test $(TOP_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/activity/activity.tcl

# IR ESTIMATE
# The power grid of a level solved with only its macros drawing current,
# before any cell is placed.
.PHONY: ir-estimate-slice ir-estimate-top
ir-estimate-slice: build/fsync_slice/ir_estimate.figures
ir-estimate-top: build/fsync_top/ir_estimate.figures

# OpenROAD's solver, as sign-off's, reads the grid's DEF: the router's own
# solver took a block's current more evenly and read an eighth of the drop.
build/%/ir_estimate.figures: build/%/pdn.odb flow/ir_estimate.tcl
	LEVEL=$* BUILD=build/$* openroad -no_splash -no_init -exit -threads $(THREADS) flow/ir_estimate.tcl \
	    > build/$*/ir_estimate.log 2>&1 || { tail -25 build/$*/ir_estimate.log; exit 1; }
	@cat $@

# SENSOR SUPPLY
# Static IR drop at the droop sensor's supply pins, from the voltage files of
# the top's sign-off. The second target breaks copies of them on purpose and
# passes only if the check fails on each of them.
SENSOR_IR_RUN = $(TOP_SIGNOFF)
SENSOR_IR_INPUTS = $(SENSOR_IR_RUN)/ir/VDD.voltage.csv $(SENSOR_IR_RUN)/ir/VSS.voltage.csv \
                   $(SENSOR_IR_RUN)/ir/VDD.current.csv $(SENSOR_IR_RUN)/ir/VSS.current.csv \
                   $(SENSOR_IR_RUN)/layout/final.def views/thermal_droop_sensor.lef
.PHONY: sensor-ir sensor-ir-fails
sensor-ir: $(SENSOR_IR_INPUTS)
	$(PYTHON) scripts/sensor_ir.py $(SENSOR_IR_RUN)

sensor-ir-fails: $(SENSOR_IR_INPUTS)
	$(PYTHON) scripts/sensor_ir.py --self-test $(SENSOR_IR_RUN)

# SCOAP OF THE SENSOR INTERFACE
# Controllability and observability of the sensor interface's nets on the
# routed top netlist. The second target breaks copies of the netlist on
# purpose and passes only if the check fails on each of them.
.PHONY: scoap scoap-fails
scoap: $(CHECK_TOP)/final.v
	$(PYTHON) scripts/scoap.py --top $(CHECK_TOP)

scoap-fails: $(CHECK_TOP)/final.v
	$(PYTHON) scripts/scoap.py --self-test --top $(CHECK_TOP)

# SCAN SHIFT
# Every scan chain of both routed levels, traced through the netlist and
# shifted at gate level in Verilator. The second target breaks copies of the
# netlists on purpose and passes only if the check fails on each of them.
.PHONY: scan-shift scan-shift-fails
scan-shift: build/fsync_slice/final.v $(CHECK_TOP)/final.v
	$(PYTHON) scripts/scan_shift.py --threads 4 --top $(CHECK_TOP)

scan-shift-fails: build/fsync_slice/final.v $(CHECK_TOP)/final.v
	$(PYTHON) scripts/scan_shift.py --self-test --threads 4 --top $(CHECK_TOP)

# FLAT TIMING
# The top with its four routed slices as netlists and SPEFs, one session for
# each corner and mode. The second target breaks the inputs on purpose and
# passes only if the check fails on each of them.
FLAT_TIMING_INPUTS = $(CHECK_TOP)/final.v $(CHECK_TOP)/final.spef build/fsync_slice/final.v build/fsync_slice/final.spef
.PHONY: flat-timing flat-timing-fails
flat-timing: $(FLAT_TIMING_INPUTS)
	$(PYTHON) scripts/flat_timing.py --jobs 4 --top $(CHECK_TOP)

flat-timing-fails: $(FLAT_TIMING_INPUTS)
	$(PYTHON) scripts/flat_timing.py --self-test --jobs 4 --top $(CHECK_TOP)

# HAND-OFF
# Every view of both levels and the sensor from one run, with the pin order
# and the spare cells of each level, listed with its level, corner or mode
# and what made it in build/handoff/README.rst, after sign-off, whose
# verdicts it states. The second target gives it incomplete
# hand-offs, each of which must fail.
HANDOFF_VIEWS = build/fsync_slice/final.gds build/fsync_top/final.gds $(SENSOR_GDS) doc/integration.rst
# Hashes of release 1.0's abstract of the top and pin orders of both levels
# (runs/release_1_0.rst), and of release 2.0's abstract of the slice
# (runs/release_2_0.rst)
RELEASE_1_0_TOP_LEF = dd6b38b7f6725169
RELEASE_1_0_TOP_PINS = 2f6353d2d5db19d1
RELEASE_1_0_SLICE_PINS = 8cffd473b8776287
RELEASE_2_0_SLICE_LEF = c9031ec580a872ed
.PHONY: handoff handoff-fails
handoff: views-slice views-top $(HANDOFF_VIEWS) build/fsync_slice/final.def build/fsync_top/final.def
	@mkdir -p build/handoff_work
	$(PYTHON) scripts/pin_order.py build/fsync_slice/final.def build/handoff_work/fsync_slice_pins.csv
	$(PYTHON) scripts/pin_order.py build/fsync_top/final.def build/handoff_work/fsync_top_pins.csv
	$(PYTHON) scripts/spare_list.py build/fsync_slice/final.def build/handoff_work/fsync_slice_spares.csv
	$(PYTHON) scripts/spare_list.py build/fsync_top/final.def build/handoff_work/fsync_top_spares.csv
	$(PYTHON) scripts/handoff.py --out build/handoff --top build/fsync_top --top-made "make final-top" \
	    --top-report $(TOP_SIGNOFF)/report.json --slice-report $(SLICE_SIGNOFF)/report.json \
	    --unchanged fsync_top.lef=$(RELEASE_1_0_TOP_LEF) --unchanged fsync_top_pins.csv=$(RELEASE_1_0_TOP_PINS) \
	    --unchanged fsync_slice_pins.csv=$(RELEASE_1_0_SLICE_PINS) --unchanged fsync_slice.lef=$(RELEASE_2_0_SLICE_LEF)

handoff-fails:
	$(PYTHON) scripts/handoff.py --self-test

# EQUIVALENCE
# The placed slice netlist, scan chains stitched, against the RTL.
.PHONY: equiv-slice
equiv-slice: build/fsync_slice/place.odb
	$(EQUIV_SLICE) build/fsync_slice "$(SLICE_RTL)" "$(SLICE_MACRO_LIBS)"

# FLOORPLAN CHECKS
# Both placed levels against the floorplan and scan targets, so the top is
# placed first. The second target breaks copies of both on purpose and passes
# only if the check fails on each of them.
.PHONY: check-floorplan check-floorplan-fails
check-floorplan: build/fsync_slice/place.odb build/fsync_top/place.odb
	$(PYTHON) scripts/check_floorplan.py fsync_slice
	$(PYTHON) scripts/check_floorplan.py fsync_top

# The same check on the routed slice and the routed top that CHECK_TOP names
.PHONY: check-floorplan-routed
check-floorplan-routed: build/fsync_slice/final.def $(CHECK_TOP)/final.def $(CHECK_TOP_UNLOADED)
	$(PYTHON) scripts/check_floorplan.py fsync_slice --def build/fsync_slice/final.def
	$(PYTHON) scripts/check_floorplan.py fsync_top --def $(CHECK_TOP)/final.def $(addprefix --unloaded ,$(CHECK_TOP_UNLOADED))

check-floorplan-fails: build/fsync_slice/place.odb build/fsync_top/place.odb
	$(PYTHON) scripts/check_floorplan.py --self-test fsync_slice
	$(PYTHON) scripts/check_floorplan.py --self-test fsync_top

# The routed top after a metal-only ECO, with the breaks of spares in use
.PHONY: check-floorplan-routed-fails
check-floorplan-routed-fails: $(CHECK_TOP)/final.def $(CHECK_TOP_UNLOADED)
	$(PYTHON) scripts/check_floorplan.py --self-test fsync_top --def $(CHECK_TOP)/final.def $(addprefix --unloaded ,$(CHECK_TOP_UNLOADED))

# EARLY SIGN-OFF
# Constraints and taps of each placed level, with ideal clocks.
.PHONY: early early-slice early-top
early: early-slice early-top
early-slice: build/fsync_slice/place.odb
	signoff run $(SLICE_CONFIG) --early build/fsync_slice/place.def
early-top: build/fsync_top/place.odb views-slice
	signoff run $(TOP_CONFIG) --early build/fsync_top/place.def

# TESTBENCH IN THE SIMULATOR
# Every run of tb/runs.txt, four-state, with the memory, clock gate and sensor
# models of sim/ in place of the kit's views and the sensor's black box.
BENCH_FILES = rtl/fsync_pkg.sv $(filter-out rtl/fsync_pkg.sv rtl/thermal_droop_sensor.sv,$(TOP_RTL)) \
              sim/thermal_droop_sensor_pkg.sv $(filter-out sim/thermal_droop_sensor_pkg.sv,$(sort $(wildcard sim/*.sv))) \
              tb/fsync_tb_pkg.sv tb/fsync_tb.sv
BENCH_PERIOD = +period_ns=$(shell awk 'BEGIN {print $(GRADE_PERIOD_PS) / 1000}')

# MEMORY CLOCK GATE MUTANTS
# Each kind of memory clock gate shut for good, and the window's chip enable
# without its write term, each in a copy of the sources: the bench's first run
# must fail on every one (scripts/gate_mutants.sh).
.PHONY: gate-mutants
gate-mutants:
	scripts/gate_mutants.sh build/gate_mutants "$(SIM)" "$(BENCH_PERIOD)" $(BENCH_FILES)

.PHONY: sim
sim:
	@mkdir -p build/sim
	@printf '%s\n' $(BENCH_FILES) > build/sim/files.f
	@passed=0; failed=0; index=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; index=$$((index + 1)); \
	  log=build/sim/run$$index.log; \
	  if $(SIM) -f build/sim/files.f --top fsync_tb $$args $(BENCH_PERIOD) > $$log 2>&1 \
	     && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "sim: pass  $$args"; \
	  else \
	    failed=$$((failed + 1)); echo "sim: FAIL  $$args (see $$log)"; grep -m5 -E 'ERROR|FAIL' $$log; \
	  fi; \
	done < tb/runs.txt; \
	echo "sim: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# SLICE TESTBENCH IN THE SIMULATOR
# Every run of tb/slice_runs.txt, four-state, with the slice alone as the
# design under test.
SLICE_BENCH_FILES = $(SLICE_RTL) sim/fakeram_256x64.sv sim/ICGx2_ASAP7_75t_L.sv tb/fsync_slice_tb.sv

.PHONY: sim-slice
sim-slice:
	@mkdir -p build/sim
	@printf '%s\n' $(SLICE_BENCH_FILES) > build/sim/slice_files.f
	@passed=0; failed=0; index=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; index=$$((index + 1)); \
	  log=build/sim/slice_run$$index.log; \
	  if $(SIM) -f build/sim/slice_files.f --top fsync_slice_tb $$args $(BENCH_PERIOD) > $$log 2>&1 \
	     && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "sim-slice: pass  $$args"; \
	  else \
	    failed=$$((failed + 1)); echo "sim-slice: FAIL  $$args (see $$log)"; grep -m5 -E 'ERROR|FAIL' $$log; \
	  fi; \
	done < tb/slice_runs.txt; \
	echo "sim-slice: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# MODEL
.PHONY: model-test cases
model-test:
	python3 -m pytest -q tests/model

cases:
	python3 model/generate_cases.py

# SIGN-OFF OF THE SOURCES
# The lock, the design description, the bench in Verilator, its coverage and
# the mutants, for each level, each in a folder of its own. The ECO's are
# those of its patched copy, in its configuration.
SOURCE_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: signoff-sources signoff-sources-slice signoff-sources-top signoff-sources-eco
signoff-sources: signoff-sources-slice signoff-sources-top
signoff-sources-slice:
	signoff run $(SLICE_CONFIG) -j $(THREADS) --only $(SOURCE_CHECKS) --out build/signoff/sources_slice
signoff-sources-top:
	signoff run $(TOP_CONFIG) -j $(THREADS) --only $(SOURCE_CHECKS) --out build/signoff/sources_top
signoff-sources-eco: eco-set $(ECO_SRC)/.applied
	signoff run $(ECO_CONFIG) -j $(THREADS) --only $(SOURCE_CHECKS) --out build/signoff/sources_$(ECO_NAME)

# SOURCES OF THE ECO
# The patch applied to its copy, the bench there in the simulator and the
# model's tests there.
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
.PHONY: sim-eco model-test-eco
sim-eco: eco-set $(ECO_SRC)/.applied
	@mkdir -p build/sim_$(ECO_NAME)
	@printf '%s\n' $(ECO_BENCH_FILES) > build/sim_$(ECO_NAME)/files.f
	@passed=0; failed=0; index=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; index=$$((index + 1)); \
	  log=build/sim_$(ECO_NAME)/run$$index.log; \
	  if $(SIM) -f build/sim_$(ECO_NAME)/files.f --top fsync_tb $$args $(BENCH_PERIOD) > $$log 2>&1 \
	     && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "sim-eco: pass  $$args"; \
	  else \
	    failed=$$((failed + 1)); echo "sim-eco: FAIL  $$args (see $$log)"; grep -m5 -E 'ERROR|FAIL' $$log; \
	  fi; \
	done < $(ECO_SRC)/tb/runs.txt; \
	echo "sim-eco: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

model-test-eco: eco-set $(ECO_SRC)/.applied
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/model

# INTEGRATION
.PHONY: test ci
test: sim sim-slice model-test gate-mutants
ci: test signoff-sources place-top check-floorplan check-floorplan-fails equiv-slice early

.PHONY: clean-slice clean-top
clean-slice:
	rm -rf build/fsync_slice
clean-top:
	rm -rf build/fsync_top
