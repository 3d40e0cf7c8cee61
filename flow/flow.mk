# Layout stages of both levels, included by the top Makefile

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_VIEWER ?= openroad
LAYOUT_CPUS ?=
ECO_SOURCE ?= place

pifo_slice_NETLIST ?= build/pifo_slice/synth/synth.v
iller_pifo_NETLIST ?= build/iller_pifo/synth/synth.v
pifo_slice_SDC ?= constraints/pifo_slice/func.sdc
iller_pifo_SDC ?= constraints/iller_pifo/func.sdc

FLOW_LIBRARY := flow/common.tcl flow/scan.tcl
SLICE_PLACED := build/pifo_slice/place
SLICE_VIEWS := $(SLICE_PLACED)/pifo_slice.lef $(foreach corner,slow typical fast,$(SLICE_PLACED)/pifo_slice_$(corner).lib)

layout_env = LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$($(1)_NETLIST) SDC_FILE=$($(1)_SDC)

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

.PHONY: floorplan place cts eco layout-check
.PHONY: pifo_slice-floorplan pifo_slice-place pifo_slice-cts pifo_slice-eco pifo_slice-check
.PHONY: iller_pifo-floorplan iller_pifo-place iller_pifo-cts iller_pifo-eco iller_pifo-check

floorplan: pifo_slice-floorplan iller_pifo-floorplan
place: pifo_slice-place iller_pifo-place
cts: pifo_slice-cts iller_pifo-cts
eco: pifo_slice-eco iller_pifo-eco

# Slice
pifo_slice-floorplan: build/pifo_slice/floorplan/floorplan.odb
pifo_slice-place: build/pifo_slice/place/place.odb build/pifo_slice/place/place.png $(SLICE_VIEWS)

build/pifo_slice/floorplan/floorplan.odb: $(pifo_slice_NETLIST) $(pifo_slice_SDC) flow/floorplan.tcl \
    $(FLOW_LIBRARY) flow/pifo_slice/setup.tcl flow/pifo_slice/floorplan.tcl
	$(call run_layout,pifo_slice,flow/floorplan.tcl,$(@D)/floorplan.log)

build/pifo_slice/place/place.odb: build/pifo_slice/floorplan/floorplan.odb flow/place.tcl \
    $(FLOW_LIBRARY) flow/pifo_slice/setup.tcl
	$(call run_layout,pifo_slice,flow/place.tcl,$(@D)/place.log)

build/pifo_slice/place/place.def build/pifo_slice/place/place.v: build/pifo_slice/place/place.odb ;

# Views of the placed slice, each written in a session of its own. The order-only
# links keep the sessions apart, since they share the stage folder.
$(SLICE_PLACED)/pifo_slice_%.lib: build/pifo_slice/place/place.odb flow/views.tcl $(pifo_slice_SDC)
	$(call run_layout,pifo_slice,flow/views.tcl,$(@D)/views_$*.log,CORNER=$* STAGE=place)

$(SLICE_PLACED)/pifo_slice.lef: build/pifo_slice/place/place.odb flow/abstract.tcl
	$(call run_layout,pifo_slice,flow/abstract.tcl,$(@D)/abstract.log,STAGE=place)

$(SLICE_PLACED)/pifo_slice_typical.lib: | $(SLICE_PLACED)/pifo_slice_slow.lib
$(SLICE_PLACED)/pifo_slice_fast.lib: | $(SLICE_PLACED)/pifo_slice_typical.lib
$(SLICE_PLACED)/pifo_slice.lef: | $(SLICE_PLACED)/pifo_slice_fast.lib
$(SLICE_PLACED)/place.png: | $(SLICE_PLACED)/pifo_slice.lef

# Top
iller_pifo-floorplan: build/iller_pifo/floorplan/floorplan.odb
iller_pifo-place: build/iller_pifo/place/place.odb build/iller_pifo/place/place.png

build/iller_pifo/floorplan/floorplan.odb: $(iller_pifo_NETLIST) $(iller_pifo_SDC) flow/floorplan.tcl \
    $(FLOW_LIBRARY) flow/iller_pifo/setup.tcl flow/iller_pifo/floorplan.tcl scripts/bump_map.tcl \
    $(SLICE_VIEWS) build/pifo_slice/floorplan/floorplan.odb
	$(call run_layout,iller_pifo,flow/floorplan.tcl,$(@D)/floorplan.log)

build/iller_pifo/place/place.odb: build/iller_pifo/floorplan/floorplan.odb flow/place.tcl \
    $(FLOW_LIBRARY) flow/iller_pifo/setup.tcl
	$(call run_layout,iller_pifo,flow/place.tcl,$(@D)/place.log)

# Clock trees
pifo_slice-cts: build/pifo_slice/cts/cts.odb
iller_pifo-cts: build/iller_pifo/cts/cts.odb

build/%/cts/cts.odb: build/%/place/place.odb flow/cts.tcl flow/%/clock.tcl
	$(call run_layout,$*,flow/cts.tcl,$(@D)/cts.log)

# Timing ECO on the placed database, or on the clock tree stage's with ECO_SOURCE=cts
pifo_slice-eco: build/pifo_slice/eco/eco.odb
iller_pifo-eco: build/iller_pifo/eco/eco.odb

build/%/eco/eco.odb: build/%/$(ECO_SOURCE)/$(ECO_SOURCE).odb flow/eco.tcl flow/%/eco.tcl \
    $(FLOW_LIBRARY) flow/%/setup.tcl
	$(call run_layout,$*,flow/eco.tcl,$(@D)/eco.log,ECO_SOURCE=$(ECO_SOURCE))

build/%/eco/eco.def build/%/eco/eco.v: build/%/eco/eco.odb ;

# Pictures
build/%/place/place.png: build/%/place/place.odb flow/picture.tcl
	$(call layout_picture,$*,$(@D)/place.def,$@)

# Floorplan and scan targets of the placed levels
FLOORPLAN_CHECK := pifo_slice-check
layout-check: pifo_slice-check iller_pifo-check

pifo_slice-check: build/pifo_slice/place/place.odb
	LEVEL=pifo_slice PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=build/pifo_slice/place/place.def \
	  $(LAYOUT_VIEWER) -no_splash -exit scripts/check_layout.tcl

iller_pifo-check: build/iller_pifo/place/place.odb
	LEVEL=iller_pifo PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=build/iller_pifo/place/place.def \
	  $(LAYOUT_VIEWER) -no_splash -exit scripts/check_layout.tcl
