# Layout stages of both levels, included by the top Makefile

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_VIEWER ?= openroad
LAYOUT_CPUS ?=
ECO_SOURCE ?= place

$(SLICE)_NETLIST ?= build/$(SLICE)/synth/synth.v
$(TOP)_NETLIST ?= build/$(TOP)/synth/synth.v
$(SLICE)_SDC ?= constraints/$(SLICE)/func.sdc
$(TOP)_SDC ?= constraints/$(TOP)/func.sdc

FLOW_LIBRARY := flow/common.tcl flow/scan.tcl $(PNR_SETTINGS)

# Constraints that a level's stages read, with every file that they source
level_constraints = $(sort $($(1)_SDC) $(call sdc_sources,$(1),func))

# Settings of a level: a grade's own file reads the 800 MHz grade's first,
# and either may place the pins from a file beside it
level_settings = $(sort flow/$(1)/setup.tcl flow/$(call design_of,$(1))/setup.tcl \
  $(wildcard flow/$(1)/pins.txt flow/$(call design_of,$(1))/pins.txt))
PYTHON_EXE ?= python3
KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

slice_views = build/$(SLICE)/$(1)/pifo_slice.lef $(foreach corner,slow typical fast,build/$(SLICE)/$(1)/pifo_slice_$(corner).lib)
SLICE_VIEWS := $(call slice_views,place)
SLICE_FINAL_VIEWS := $(call slice_views,final)

layout_env = LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$($(1)_NETLIST) SDC_FILE=$($(1)_SDC)

# Every stage's database is kept for the next run and for the checks
.NOTINTERMEDIATE:

# Content stamps of the stages
# A stage's result depends on build/LEVEL/STAGE/inputs.sha256, the hash of its
# inputs and settings (content_stamp in the top Makefile), which is rewritten
# only when their content changes.
define stage_stamp
build/$(1)/$(2)/inputs.sha256: $(3) FORCE
	$$(call content_stamp,$(3),$(1) $(2) $(PLATFORM_DIR) $(TOOL_VERSIONS) $(4))
endef

# Runs the router on a stage script and keeps its log beside the results
define run_layout
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN, the place-and-route command, is not set"; exit 1; }
	mkdir -p $(dir $(3))
	$(call layout_env,$(1)) $(4) $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) \
	  $(PNR_RUN) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

define layout_picture
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(abspath $(2)) \
	  IMAGE_FILE=$(abspath $(3)) $(LAYOUT_VIEWER) -no_splash -exit flow/picture.tcl > $(3:.png=_picture.log) 2>&1
endef

LEVELS := $(SLICE) $(TOP)
STAGES := floorplan place cts route final eco check clocks
.PHONY: $(STAGES) layout-check $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) layout-signoff))

floorplan: $(SLICE)-floorplan $(TOP)-floorplan
place: $(SLICE)-place $(TOP)-place
cts: $(SLICE)-cts $(TOP)-cts
route: $(SLICE)-route $(TOP)-route
final: $(SLICE)-final $(TOP)-final
clocks: $(SLICE)-clocks $(TOP)-clocks
eco: $(SLICE)-eco $(TOP)-eco

# Slice
$(SLICE)-floorplan: build/$(SLICE)/floorplan/floorplan.odb
$(SLICE)-place: build/$(SLICE)/place/place.odb build/$(SLICE)/place/place.png $(SLICE_VIEWS)

$(eval $(call stage_stamp,$(SLICE),floorplan,$($(SLICE)_NETLIST) $($(SLICE)_SDC) $(call sdc_sources,$(SLICE),func) flow/floorplan.tcl \
  $(FLOW_LIBRARY) $(call level_settings,$(SLICE)) flow/pifo_slice/floorplan.tcl))
build/$(SLICE)/floorplan/floorplan.odb: build/$(SLICE)/floorplan/inputs.sha256
	$(call run_layout,$(SLICE),flow/floorplan.tcl,$(@D)/floorplan.log)

$(eval $(call stage_stamp,$(SLICE),place,build/$(SLICE)/floorplan/floorplan.odb flow/place.tcl \
  $(FLOW_LIBRARY) $(call level_settings,$(SLICE)) $(call level_constraints,$(SLICE))))
build/$(SLICE)/place/place.odb: build/$(SLICE)/place/inputs.sha256
	$(call run_layout,$(SLICE),flow/place.tcl,$(@D)/place.log)

build/$(SLICE)/place/place.def build/$(SLICE)/place/place.v: build/$(SLICE)/place/place.odb ;

# Views of a slice stage, each written in a session of its own. The order-only
# links keep the sessions apart, since they share the stage folder.
define slice_view_rules
$$(eval $$(call stage_stamp,$(SLICE),$(1)/views,build/$(SLICE)/$(1)/$(1).odb flow/views.tcl \
  flow/abstract.tcl $$(FLOW_LIBRARY) $(call level_settings,$(SLICE)) $$($(SLICE)_SDC) $(call sdc_sources,$(SLICE),func)))
build/$(SLICE)/$(1)/pifo_slice_%.lib: build/$(SLICE)/$(1)/views/inputs.sha256
	$$(call run_layout,$(SLICE),flow/views.tcl,$$(@D)/views_$$*.log,CORNER=$$* STAGE=$(1))

build/$(SLICE)/$(1)/pifo_slice.lef: build/$(SLICE)/$(1)/views/inputs.sha256
	$$(call run_layout,$(SLICE),flow/abstract.tcl,$$(@D)/abstract.log,STAGE=$(1))

build/$(SLICE)/$(1)/pifo_slice_typical.lib: | build/$(SLICE)/$(1)/pifo_slice_slow.lib
build/$(SLICE)/$(1)/pifo_slice_fast.lib: | build/$(SLICE)/$(1)/pifo_slice_typical.lib
build/$(SLICE)/$(1)/pifo_slice.lef: | build/$(SLICE)/$(1)/pifo_slice_fast.lib
build/$(SLICE)/$(1)/$(1).png: | build/$(SLICE)/$(1)/pifo_slice.lef
endef
$(eval $(call slice_view_rules,place))
$(eval $(call slice_view_rules,final))

# Top
$(TOP)-floorplan: build/$(TOP)/floorplan/floorplan.odb
$(TOP)-place: build/$(TOP)/place/place.odb build/$(TOP)/place/place.png

# The top is built on the routed slice's views, which sign-off also reads
$(eval $(call stage_stamp,$(TOP),floorplan,$($(TOP)_NETLIST) $($(TOP)_SDC) $(call sdc_sources,$(TOP),func) flow/floorplan.tcl \
  $(FLOW_LIBRARY) $(call level_settings,$(TOP)) flow/iller_pifo/floorplan.tcl scripts/bump_map.tcl \
  $(SLICE_FINAL_VIEWS) build/$(SLICE)/floorplan/floorplan.odb))
build/$(TOP)/floorplan/floorplan.odb: build/$(TOP)/floorplan/inputs.sha256
	$(call run_layout,$(TOP),flow/floorplan.tcl,$(@D)/floorplan.log)

$(eval $(call stage_stamp,$(TOP),place,build/$(TOP)/floorplan/floorplan.odb flow/place.tcl \
  $(FLOW_LIBRARY) $(call level_settings,$(TOP)) $(call level_constraints,$(TOP))))
build/$(TOP)/place/place.odb: build/$(TOP)/place/inputs.sha256
	$(call run_layout,$(TOP),flow/place.tcl,$(@D)/place.log)

# Clock tree, with setup and hold repaired at both corners
$(SLICE)-cts: build/$(SLICE)/cts/cts.odb
$(TOP)-cts: build/$(TOP)/cts/cts.odb

$(foreach level,$(LEVELS),$(eval $(call stage_stamp,$(level),cts,build/$(level)/place/place.odb flow/cts.tcl \
  flow/$(call design_of,$(level))/clock.tcl $(FLOW_LIBRARY) $(call level_settings,$(level)) $(call level_constraints,$(level)))))
build/%/cts/cts.odb: build/%/cts/inputs.sha256
	$(call run_layout,$*,flow/cts.tcl,$(@D)/cts.log)

build/%/cts/cts.def build/%/cts/cts.v: build/%/cts/cts.odb ;

# Global route, repair on its wires, detailed route
$(SLICE)-route: build/$(SLICE)/route/route.odb
$(TOP)-route: build/$(TOP)/route/route.odb

$(foreach level,$(LEVELS),$(eval $(call stage_stamp,$(level),route,build/$(level)/cts/cts.odb flow/route.tcl \
  $(FLOW_LIBRARY) $(call level_settings,$(level)) $(call level_constraints,$(level)) \
  $(wildcard constraints/$(call design_of,$(level))/route_hold.sdc))))
# The router writes a congestion report only where it finds congestion, so
# an earlier run's report is removed first
build/%/route/route.odb: build/%/route/inputs.sha256
	rm -f $(@D)/congestion.rpt $(@D)/congestion_repaired.rpt
	$(call run_layout,$*,flow/route.tcl,$(@D)/route.log)

build/%/route/route.def build/%/route/route.v build/%/route/route.spef: build/%/route/route.odb ;

# Fill, final database, DEF, netlist and parasitics
$(SLICE)-final: build/$(SLICE)/final/final.gds build/$(SLICE)/final/final.png $(SLICE_FINAL_VIEWS) \
  build/$(SLICE)/final/pifo_slice_pins.csv build/$(SLICE)/final/clocks.rpt
$(TOP)-final: build/$(TOP)/final/final.gds build/$(TOP)/final/final.png build/$(TOP)/final/clocks.rpt

$(foreach level,$(LEVELS),$(eval $(call stage_stamp,$(level),final,build/$(level)/route/route.odb flow/final.tcl \
  $(FLOW_LIBRARY) $(call level_settings,$(level)) $(call level_constraints,$(level)))))
build/%/final/final.odb: build/%/final/inputs.sha256
	$(call run_layout,$*,flow/final.tcl,$(@D)/final.log)

build/%/final/final.def build/%/final/final.v build/%/final/final.spef: build/%/final/final.odb ;

# GDS, the DEF streamed with the kit's cell layouts. The SRAMs and banks have
# no layout in the kit and stay empty cells.
$(eval $(call stage_stamp,$(SLICE),final/gds,build/$(SLICE)/final/final.def flow/gds.py $(KIT_LEF) $(KIT_GDS) \
  $(PLATFORM_DIR)/KLayout/asap7.lyt))
build/$(SLICE)/final/final.gds: build/$(SLICE)/final/gds/inputs.sha256
	$(PYTHON_EXE) flow/gds.py --def build/$(SLICE)/final/final.def --top pifo_slice \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEF) --gds $(KIT_GDS) \
	  --allow-empty 'fakeram_.*' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }

$(eval $(call stage_stamp,$(TOP),final/gds,build/$(TOP)/final/final.def flow/gds.py $(KIT_LEF) $(KIT_GDS) \
  $(PLATFORM_DIR)/KLayout/asap7.lyt build/$(SLICE)/final/pifo_slice.lef build/$(SLICE)/final/final.gds))
build/$(TOP)/final/final.gds: build/$(TOP)/final/gds/inputs.sha256
	$(PYTHON_EXE) flow/gds.py --def build/$(TOP)/final/final.def --top iller_pifo \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEF) build/$(SLICE)/final/pifo_slice.lef \
	  --gds $(KIT_GDS) build/$(SLICE)/final/final.gds --blocks pifo_slice \
	  --allow-empty 'fake(ram|regfile)_.*' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }

# Pins of the other grades
# Every grade places the slice's pins where the 800 MHz grade's floorplan has
# them, from files that this target writes beside the grades' settings. The
# top's pins stand in flow/iller_pifo/pins.txt, which both grades read, and
# which this target wrote from release 1.4's 800 MHz floorplan. The footprint
# check holds the layouts to the same pins.
PIN_GRADES := $(filter-out 800mhz,$(GRADES))
.PHONY: grade-pins
grade-pins:
	$(MAKE) --no-print-directory GRADE=800mhz build/pifo_slice/floorplan/floorplan.odb
	for grade in $(PIN_GRADES); do \
	  LEVEL=pifo_slice PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=build/pifo_slice/floorplan/floorplan.def \
	    PIN_FILE=flow/pifo_slice_$$grade/pins.txt $(PNR_RUN) scripts/pin_placement.tcl \
	    > build/pifo_slice/floorplan/pins_$$grade.log 2>&1 || { tail -5 build/pifo_slice/floorplan/pins_$$grade.log; exit 1; }; \
	done

# Sign-off feed points of the core rails from the bump map, a 16 um pad on M9
# at each bump site. The file that sign-off reads is committed, and the
# check fails when the floorplan's bumps or straps no longer give it.
BUMP_PAD := 16
BUMP_POINT_STEP := 2
BUMP_SOURCES := signoff/iller_pifo.bumps.toml
.PHONY: bump-sources bump-sources-check

build/$(TOP)/floorplan/bumps.toml: build/$(TOP)/floorplan/floorplan.odb scripts/bump_sources.tcl
	LAYOUT=$< BUMP_MAP=$(@D)/bump_map.csv PAD=$(BUMP_PAD) STEP=$(BUMP_POINT_STEP) OUT=$@ \
	  $(PNR_RUN) scripts/bump_sources.tcl > $(@D)/bump_sources.log 2>&1 \
	  || { tail -5 $(@D)/bump_sources.log; rm -f $@; exit 1; }

bump-sources: build/$(TOP)/floorplan/bumps.toml
	cp $< $(BUMP_SOURCES)

bump-sources-check: build/$(TOP)/floorplan/bumps.toml
	@cmp -s $< $(BUMP_SOURCES) || { echo "$(BUMP_SOURCES) differs from the floorplan's bumps: make bump-sources"; exit 1; }
	@echo "$(BUMP_SOURCES) matches the floorplan's bump map and M9 straps"

# Cells of each level by the step that put them in, at placement and at the
# final layout
CELL_CLASS_FILES := $(foreach level,$(LEVELS),$(foreach stage,place final,build/$(level)/$(stage)/cell_classes.txt))
.PHONY: cell-classes
cell-classes: $(CELL_CLASS_FILES)

define cell_class_rule
build/$(1)/$(2)/cell_classes.txt: build/$(1)/$(2)/$(2).def scripts/cell_classes.tcl
	LEVEL=$(1) PLATFORM_DIR=$$(PLATFORM_DIR) DEF_FILE=$$< OUT_FILE=$$@ \
	  $$(LAYOUT_VIEWER) -no_splash -exit scripts/cell_classes.tcl > $$(@D)/cell_classes.log 2>&1 \
	  || { tail -20 $$(@D)/cell_classes.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach stage,place final,$(eval $(call cell_class_rule,$(level),$(stage)))))

# Pin order of the slice, a hand-off view
build/$(SLICE)/final/pifo_slice_pins.csv: build/$(SLICE)/final/final.def scripts/pin_order.tcl
	LEVEL=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$< PIN_FILE=$@ \
	  $(LAYOUT_VIEWER) -no_splash -exit scripts/pin_order.tcl > $(@D)/pin_order.log 2>&1 \
	  || { tail -20 $(@D)/pin_order.log; rm -f $@; exit 1; }

# Clock skew, insertion delay and clock-path slew at every corner in every
# mode, one session each
CLOCK_CORNERS := slow typical fast
CLOCK_MODES := func mbist shift

define clock_report
	rm -f $@ $@.new
	printf '%-10s %-6s %-8s %-5s %6s %7s %9s %9s %9s %8s %8s %8s %s\n' level mode corner clock sinks stopped \
	  earliest mean latest skew slew limit macros > $@.new
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/$(1)/$$mode.sdc MODE=$$mode CORNER=$$corner LAYOUT=$(2) \
	    $(if $(3),SPEF_FILE=$(3)) REPORT=$@.new $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) \
	    $(PNR_RUN) scripts/clock_report.tcl > $(@D)/clocks_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(@D)/clocks_$${mode}_$$corner.log; exit 1; }; \
	done; done
	mv $@.new $@
	cat $@
endef

build/%/cts/clocks.rpt: build/%/cts/cts.odb scripts/clock_report.tcl
	$(call clock_report,$*,$<)

build/%/final/clocks.rpt: build/%/final/final.odb scripts/clock_report.tcl
	$(call clock_report,$*,$<,$(@D)/final.spef)

$(foreach level,$(LEVELS),$(foreach stage,cts final,$(eval build/$(level)/$(stage)/clocks.rpt: $(call sdc_sources,$(level)))))

$(SLICE)-clocks: build/$(SLICE)/cts/clocks.rpt build/$(SLICE)/final/clocks.rpt
$(TOP)-clocks: build/$(TOP)/cts/clocks.rpt build/$(TOP)/final/clocks.rpt

# Sign-off of the routed layout: timing, electrical, clocks, placement and routing
$(SLICE)-layout-signoff $(TOP)-layout-signoff: %-layout-signoff: build/%/final/final.gds
	$(SIGNOFF) run signoff/$*.toml --only slack,electrical,clocks,placement,routing -j $(TOOL_THREADS) \
	  --out build/signoff/$*.layout

# Timing ECO on the placed database, or on the clock tree stage's with ECO_SOURCE=cts
$(SLICE)-eco: build/$(SLICE)/eco/eco.odb
$(TOP)-eco: build/$(TOP)/eco/eco.odb

define eco_rule
build/$(1)/eco/eco.odb: build/$(1)/$(ECO_SOURCE)/$(ECO_SOURCE).odb flow/eco.tcl flow/$(call design_of,$(1))/eco.tcl \
    $(FLOW_LIBRARY) $(call level_settings,$(1)) $(call level_constraints,$(1))
	$$(call run_layout,$(1),flow/eco.tcl,$$(@D)/eco.log,ECO_SOURCE=$(ECO_SOURCE))
endef
$(foreach level,$(LEVELS),$(eval $(call eco_rule,$(level))))

build/%/eco/eco.def build/%/eco/eco.v: build/%/eco/eco.odb ;

# Pictures
build/%/place/place.png: build/%/place/place.odb flow/picture.tcl
	$(call layout_picture,$*,$(@D)/place.def,$@)

build/%/final/final.png: build/%/final/final.odb flow/picture.tcl
	$(call layout_picture,$*,$(@D)/final.def,$@)

# Small pictures of the routed levels for the documents
.PHONY: doc-images
doc-images: build/$(TOP)/final/final.odb build/$(SLICE)/final/final.odb
	IMAGE_WIDTH=360 $(call layout_picture,$(TOP),build/$(TOP)/final/final.def,doc/images/$(TOP)_final.png)
	IMAGE_WIDTH=300 $(call layout_picture,$(SLICE),build/$(SLICE)/final/final.def,doc/images/$(SLICE)_final.png)
	rm -f doc/images/*_picture.log

# Floorplan and scan targets of the placed levels
FLOORPLAN_CHECK := $(SLICE)-check
layout-check: $(SLICE)-check $(TOP)-check

$(SLICE)-check: build/$(SLICE)/place/place.odb
	LEVEL=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=build/$(SLICE)/place/place.def \
	  $(LAYOUT_VIEWER) -no_splash -exit scripts/check_layout.tcl

$(TOP)-check: build/$(TOP)/place/place.odb
	LEVEL=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=build/$(TOP)/place/place.def \
	  $(LAYOUT_VIEWER) -no_splash -exit scripts/check_layout.tcl
