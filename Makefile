include tools/tools.mk

THREADS ?= 8
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KIT = $(FLOW_HOME)/platforms/asap7
export THREADS

.PHONY: all slice top FORCE
all: slice top

# SOURCES
SLICE_RTL = rtl/fsync_pkg.sv rtl/fsync_clock_gate.sv rtl/fsync_sram_256x64.sv $(sort $(wildcard rtl/fsync_slice*.sv))
TOP_RTL = rtl/fsync_pkg.sv $(filter-out rtl/fsync_pkg.sv,$(sort $(wildcard rtl/*.sv)))
level_constraints = constraints/ocv.sdc $(sort $(wildcard constraints/$(1)_*.sdc))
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

build/$(1)/synth.sum: FORCE $(4)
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
	$$(call stamp,build/$(1)/scan.odb $(call level_constraints,$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/place.tcl flow/report.tcl flow/scan_stitch.tcl flow/$(1)_chains.tcl,$(PNR_VERSION),$(THREADS))

build/$(1)/place.odb: build/$(1)/place.sum
	$$(call layout_stage,$(1),flow/place.tcl,place)
	@cat build/$(1)/place.figures
endef

$(eval $(call level_rules,fsync_slice,slice,$(SLICE_RTL),$(SLICE_MACRO_LIBS),$(SLICE_MACRO_LEFS),,rst_n))
$(eval $(call level_rules,fsync_top,top,$(TOP_RTL),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),fsync_slice thermal_droop_sensor,rst_n sensor_rst_n))

slice: place-slice views-slice
top: place-top

# SLICE VIEWS
# The abstract and one timing model a corner, each from a session of its own,
# for the top's placement.
CORNERS = SS TT FF
.PHONY: views-slice
views-slice: $(SLICE_VIEWS)/fsync_slice.lef $(foreach corner,$(CORNERS),$(SLICE_VIEWS)/fsync_slice_$(corner).lib)

build/fsync_slice/views.sum: FORCE build/fsync_slice/place.odb
	$(call stamp,build/fsync_slice/place.odb $(call level_constraints,fsync_slice) $(FLOW_COMMON) flow/fsync_slice.tcl flow/views.tcl,$(PNR_VERSION),$(THREADS))

$(SLICE_VIEWS)/fsync_slice.lef: build/fsync_slice/views.sum
	@mkdir -p $(@D)
	LEVEL=fsync_slice BUILD=build/fsync_slice VIEW=abstract $(PNR) flow/views.tcl > build/fsync_slice/views_abstract.log 2>&1 \
	    || { tail -25 build/fsync_slice/views_abstract.log; exit 1; }

$(SLICE_VIEWS)/fsync_slice_%.lib: build/fsync_slice/views.sum
	@mkdir -p $(@D)
	LEVEL=fsync_slice BUILD=build/fsync_slice VIEW=timing CORNER=$* $(PNR) flow/views.tcl > build/fsync_slice/views_$*.log 2>&1 \
	    || { tail -25 build/fsync_slice/views_$*.log; exit 1; }

# EQUIVALENCE
# The placed slice netlist, scan chains stitched, against the RTL.
.PHONY: equiv-slice
equiv-slice: build/fsync_slice/place.odb
	$(EQUIV_SLICE) build/fsync_slice "$(SLICE_RTL)" "$(SLICE_MACRO_LIBS)"

# FLOORPLAN CHECKS
# The placed design against the floorplan and scan targets. The second target
# breaks copies of the slice on purpose and passes only if the check fails on
# each of them.
.PHONY: check-floorplan check-floorplan-fails
check-floorplan: build/fsync_slice/place.odb
	$(PYTHON) scripts/check_floorplan.py fsync_slice
	@if [ -f build/fsync_top/place.def ]; then $(PYTHON) scripts/check_floorplan.py fsync_top; \
	 else echo "fsync_top: not placed yet, not checked"; fi

check-floorplan-fails: build/fsync_slice/place.odb
	$(PYTHON) scripts/check_floorplan.py --self-test fsync_slice
	@if [ -f build/fsync_top/place.def ]; then $(PYTHON) scripts/check_floorplan.py --self-test fsync_top; \
	 else echo "fsync_top: not placed yet, not checked"; fi

# EARLY SIGN-OFF
# Constraints and taps of each placed level, with ideal clocks.
.PHONY: early early-slice early-top
early: early-slice early-top
early-slice: build/fsync_slice/place.odb
	signoff run signoff/fsync_slice.toml --early build/fsync_slice/place.def
early-top: build/fsync_top/place.odb
	signoff run signoff/fsync_top.toml --early build/fsync_top/place.def

# INTEGRATION
# The simulation and model targets come with the testbench and the model.
.PHONY: test ci
test: sim model-test
ci: test check-floorplan check-floorplan-fails equiv-slice early

.PHONY: clean-slice clean-top
clean-slice:
	rm -rf build/fsync_slice
clean-top:
	rm -rf build/fsync_top
