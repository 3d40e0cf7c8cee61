# Hand-off views of both levels for chip integration, included by the top Makefile

HANDOFF := build/handoff$(SUFFIX)
HANDOFF_WORK := build/handoff_work$(SUFFIX)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func mbist shift
HANDOFF_BLOCK := iller_pifo:pifo_slice:4
HANDOFF_BUMPS := $(HANDOFF)/iller_pifo_bumps.csv

handoff_views = $(HANDOFF)/$(1).gds $(HANDOFF)/$(1).lef $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).lib $(HANDOFF)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)_$(mode).sdc)
# Views are named by design, and each grade has a folder of its own
HANDOFF_LEVELS := pifo_slice iller_pifo
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) $(HANDOFF_BUMPS)

.PHONY: handoff handoff-check handoff-check-case

# The bump map is written by the top's floorplan
build/$(TOP)/floorplan/bump_map.csv: build/$(TOP)/floorplan/floorplan.odb ;

# Content stamp of a view's inputs: $(call handoff_stamp,NAME,FILES)
define handoff_stamp
$(HANDOFF_WORK)/$(1)/inputs.sha256: $(2) FORCE
	$$(call content_stamp,$(2),$(1) $(PLATFORM_DIR) $(TOOL_VERSIONS))
endef

# Copied views
# The slice's abstract, Liberty and pin order are those that the top was
# built on. The kit's extraction rules hold one model (rcx_patterns.rules), so
# the SPEF of every corner is a copy of the one extraction of the final stage.
HANDOFF_COPIES_pifo_slice := $(addprefix build/$(SLICE)/final/,final.gds final.v final.spef \
  pifo_slice.lef pifo_slice_pins.csv $(foreach corner,$(HANDOFF_CORNERS),pifo_slice_$(corner).lib))
HANDOFF_COPIES_iller_pifo := $(addprefix build/$(TOP)/final/,final.gds final.v final.spef) \
  build/$(TOP)/floorplan/bump_map.csv

define handoff_copies
$(call handoff_stamp,$(1)/copies,$(HANDOFF_COPIES_$(1)))

$(HANDOFF)/$(1).gds: $(HANDOFF_WORK)/$(1)/copies/inputs.sha256
	@mkdir -p $$(@D)
	cp build/$(1)$(SUFFIX)/final/final.gds $$@

$(HANDOFF)/$(1).v: $(HANDOFF_WORK)/$(1)/copies/inputs.sha256
	@mkdir -p $$(@D)
	cp build/$(1)$(SUFFIX)/final/final.v $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef): $(HANDOFF_WORK)/$(1)/copies/inputs.sha256
	@mkdir -p $$(@D)
	cp build/$(1)$(SUFFIX)/final/final.spef $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

$(HANDOFF)/pifo_slice.lef $(HANDOFF)/pifo_slice_pins.csv: $(HANDOFF_WORK)/pifo_slice/copies/inputs.sha256
	@mkdir -p $(@D)
	cp build/$(SLICE)/final/$(@F) $@

$(HANDOFF)/pifo_slice_%.lib: $(HANDOFF_WORK)/pifo_slice/copies/inputs.sha256
	@mkdir -p $(@D)
	cp build/$(SLICE)/final/$(@F) $@

$(HANDOFF_BUMPS): $(HANDOFF_WORK)/iller_pifo/copies/inputs.sha256
	@mkdir -p $(@D)
	cp build/$(TOP)/floorplan/bump_map.csv $@

# Abstract of the top, with its M8 and M9 straps as supply pins
$(eval $(call handoff_stamp,iller_pifo/abstract,build/$(TOP)/final/final.odb flow/block_abstract.tcl \
  flow/common.tcl $(call level_settings,$(TOP)) build/$(SLICE)/final/pifo_slice.lef))

$(HANDOFF)/iller_pifo.lef: $(HANDOFF_WORK)/iller_pifo/abstract/inputs.sha256
	@mkdir -p $(@D)
	$(call run_layout,$(TOP),flow/block_abstract.tcl,$(HANDOFF_WORK)/iller_pifo/abstract.log,LEF_FILE=$@)

# Liberty of the top at each corner, one session each, on the slice's view of
# the same corner
TOP_VIEW_SETTINGS = CORNER=$* STAGE=final VIEW_DIR=$(abspath $(HANDOFF_WORK)/iller_pifo)

$(eval $(call handoff_stamp,iller_pifo/views,build/$(TOP)/final/final.odb build/$(TOP)/final/final.spef \
  flow/views.tcl flow/common.tcl $(call level_settings,$(TOP)) $($(TOP)_SDC) $(call sdc_sources,$(TOP),func) $(SLICE_FINAL_VIEWS)))

$(HANDOFF)/iller_pifo_%.lib: $(HANDOFF_WORK)/iller_pifo/views/inputs.sha256
	@mkdir -p $(@D) $(HANDOFF_WORK)/iller_pifo
	$(call run_layout,$(TOP),flow/views.tcl,$(HANDOFF_WORK)/iller_pifo/views_$*.log,$(TOP_VIEW_SETTINGS))
	cp $(HANDOFF_WORK)/iller_pifo/iller_pifo_$*.lib $@

# Standalone SDC of each mode, one session each
define handoff_constraints
$(call handoff_stamp,$(1)/constraints,build/$(1)$(SUFFIX)/final/final.odb build/$(1)$(SUFFIX)/final/final.spef \
  flow/handoff_sdc.tcl flow/common.tcl $(call level_settings,$(1)$(SUFFIX)) \
  $(call sdc_sources,$(1)$(SUFFIX)) $(if $(filter iller_pifo,$(1)),$(SLICE_FINAL_VIEWS)))

$(HANDOFF)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)/constraints/inputs.sha256
	@mkdir -p $$(@D)
	$$(call run_layout,$(1)$(SUFFIX),flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/constraints_$$*.log,MODE=$$* SDC_FILE=constraints/$(1)$(SUFFIX)/$$*.sdc SDC_OUT=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_constraints,$(level))))

# Pin order of the top, as the slice's
$(eval $(call handoff_stamp,iller_pifo/pins,build/$(TOP)/final/final.def scripts/pin_order.tcl \
  flow/common.tcl $(call level_settings,$(TOP)) build/$(SLICE)/final/pifo_slice.lef))

$(HANDOFF)/iller_pifo_pins.csv: $(HANDOFF_WORK)/iller_pifo/pins/inputs.sha256
	@mkdir -p $(@D)
	LEVEL=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=build/$(TOP)/final/final.def PIN_FILE=$@ \
	  $(LAYOUT_VIEWER) -no_splash -exit scripts/pin_order.tcl > $(HANDOFF_WORK)/iller_pifo/pin_order.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/iller_pifo/pin_order.log; rm -f $@; exit 1; }

# Read-back check
# $(call check_handoff,VIEWS,LOGS,OUT) reads each SDC of VIEWS on the hand-off
# netlist at every corner, and the level's Liberty after it, one session each.
# check_views.py then judges those logs with the other views. A session that
# stops leaves no end marker in its log, so the check fails on it.
define check_handoff
	rm -rf $(2)
	mkdir -p $(2) $(dir $(3))
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=$${level}$(SUFFIX) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner VIEWS=$(1) SDC_FILE=$(1)/$${level}_$$mode.sdc \
	    $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) $(PNR_RUN) scripts/sdc_readback.tcl \
	    > $(2)/$${level}_$${mode}_$$corner.log 2>&1; \
	done; done; done
	$(PYTHON_EXE) scripts/check_views.py --views $(1) --logs $(2) \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level)=build/$(level)$(SUFFIX)/final/final.def) --block $(HANDOFF_BLOCK) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --bump-map iller_pifo:$(notdir $(HANDOFF_BUMPS)) \
	  --pad $(BUMP_PAD) --quiet-line '$(PNR_READ_NOTE)' > $(3).new; \
	  status=$$?; mv $(3).new $(3); cat $(3); exit $$status
endef

HANDOFF_CHECK_VIEWS ?= $(HANDOFF)
HANDOFF_CHECK_LOGS ?= $(HANDOFF_WORK)/readback
HANDOFF_CHECK_OUT ?= $(HANDOFF)/check.txt

# The views of every grade in GRADES, each grade's in a folder of its own
.PHONY: handoff-grade $(addprefix handoff-grade-,$(GRADES))
handoff: $(addprefix handoff-grade-,$(GRADES))

$(addprefix handoff-grade-,$(GRADES)): handoff-grade-%:
	$(MAKE) --no-print-directory GRADE=$* handoff-grade

handoff-grade: $(HANDOFF_VIEWS)
	$(call check_handoff,$(HANDOFF),$(HANDOFF_WORK)/readback,$(HANDOFF)/check.txt)

# The check alone, on the views at hand
handoff-check:
	$(call check_handoff,$(HANDOFF_CHECK_VIEWS),$(HANDOFF_CHECK_LOGS),$(HANDOFF_CHECK_OUT))

# Bad views
# The case links every view of the last hand-off, replaces the top's LEF with
# a copy in which one output pin has turned into an input, empties one SPEF
# and leaves out one SDC. It passes only when the check fails with each line
# of expected.txt.
HANDOFF_CASE := $(CASES)/handoff_bad_views
HANDOFF_CASE_OUT := $(CASES_OUT)/handoff_bad_views

handoff-check-case:
	rm -rf $(HANDOFF_CASE_OUT)
	mkdir -p $(HANDOFF_CASE_OUT)/views
	ln -s $(abspath $(filter-out %/check.txt,$(wildcard $(HANDOFF)/*))) $(HANDOFF_CASE_OUT)/views/
	rm $(HANDOFF_CASE_OUT)/views/iller_pifo.lef $(HANDOFF_CASE_OUT)/views/iller_pifo_typical.spef \
	  $(HANDOFF_CASE_OUT)/views/pifo_slice_mbist.sdc
	sed -f $(HANDOFF_CASE)/lef.sed $(HANDOFF)/iller_pifo.lef > $(HANDOFF_CASE_OUT)/views/iller_pifo.lef
	touch $(HANDOFF_CASE_OUT)/views/iller_pifo_typical.spef
	$(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_VIEWS=$(HANDOFF_CASE_OUT)/views \
	  HANDOFF_CHECK_LOGS=$(HANDOFF_CASE_OUT)/readback HANDOFF_CHECK_OUT=$(HANDOFF_CASE_OUT)/check.txt; \
	  status=$$?; unmet=0; \
	  while read -r line; do grep -qF -- "$$line" $(HANDOFF_CASE_OUT)/check.txt \
	    || { echo "HANDOFF CASE: no line '$$line'"; unmet=1; }; done < $(HANDOFF_CASE)/expected.txt; \
	  if [ $$status -eq 0 ]; then echo "HANDOFF CASE FAIL: the check passed the bad views"; exit 1; fi; \
	  if [ $$unmet -ne 0 ]; then echo "HANDOFF CASE FAIL: the check failed, but not on every fault of the case"; exit 1; fi; \
	  echo "HANDOFF CASE PASS: the check failed on the bad views"
