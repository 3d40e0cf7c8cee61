# Hand-off views of release 1.5, from the ECO'd databases, included by the top
# Makefile after flow/handoff.mk
#
# The released hand-off scripts read each level's final stage. They run here
# unchanged in a view of the project whose build folder links each level's
# final files to its ECO stage, and whose flow folder links the released
# scripts, so that the scripts find the ECO'd database and, at the top, the
# ECO'd slice's views.

HANDOFF_SRAM_BYPASS := build/handoff_sram_bypass$(SUFFIX)
HANDOFF_SRAM_BYPASS_WORK := build/handoff_work_sram_bypass$(SUFFIX)
SRAM_BYPASS_VIEW := build/sram_bypass/view$(SUFFIX)
HANDOFF_SRAM_BYPASS_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(subst $(HANDOFF)/,$(HANDOFF_SRAM_BYPASS)/,\
  $(call handoff_views,$(level)))) $(HANDOFF_SRAM_BYPASS)/iller_pifo_bumps.csv
SRAM_BYPASS_VIEW_RUN = env PNR_SETTINGS=$(abspath $(PNR_SETTINGS)) $(PNR) $(PNR_OPTIONS)
SRAM_BYPASS_WORK_PATH = $(abspath $(HANDOFF_SRAM_BYPASS_WORK))

.PHONY: handoff-sram-bypass handoff-sram-bypass-grade $(addprefix handoff-sram-bypass-grade-,$(GRADES))

# make handoff builds both releases' views
handoff: handoff-sram-bypass

# The view, made again whenever an ECO stage changes
$(SRAM_BYPASS_VIEW)/ready: $(SRAM_BYPASS_RESULTS)
	rm -rf $(SRAM_BYPASS_VIEW)
	mkdir -p $(SRAM_BYPASS_VIEW)/flow $(SRAM_BYPASS_VIEW)/scripts
	ln -s $(abspath constraints) $(SRAM_BYPASS_VIEW)/
	for entry in flow/* scripts/*; do ln -s $(abspath .)/$$entry $(SRAM_BYPASS_VIEW)/$$entry; done
	for level in $(SLICE) $(TOP); do \
	  mkdir -p $(SRAM_BYPASS_VIEW)/build/$$level/final; \
	  for kind in odb def v spef gds; do \
	    ln -s $(abspath build)/$$level/sram_bypass/sram_bypass.$$kind $(SRAM_BYPASS_VIEW)/build/$$level/final/final.$$kind; \
	  done; \
	done
	for view in pifo_slice.lef $(foreach corner,$(HANDOFF_CORNERS),pifo_slice_$(corner).lib); do \
	  ln -s $(abspath build)/$(SLICE)/sram_bypass/$$view $(SRAM_BYPASS_VIEW)/build/$(SLICE)/final/$$view; \
	done
	touch $@

# Copies
$(HANDOFF_SRAM_BYPASS)/%.gds: $(SRAM_BYPASS_VIEW)/ready
	@mkdir -p $(@D)
	cp build/$(if $(filter pifo_slice,$*),$(SLICE),$(TOP))/sram_bypass/sram_bypass.gds $@

$(HANDOFF_SRAM_BYPASS)/%.v: $(SRAM_BYPASS_VIEW)/ready
	@mkdir -p $(@D)
	cp build/$(if $(filter pifo_slice,$*),$(SLICE),$(TOP))/sram_bypass/sram_bypass.v $@

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SRAM_BYPASS)/$(level)_$(corner).spef)): \
  $(SRAM_BYPASS_VIEW)/ready
	@mkdir -p $(@D)
	cp build/$(if $(findstring pifo_slice,$(@F)),$(SLICE),$(TOP))/sram_bypass/sram_bypass.spef $@

$(HANDOFF_SRAM_BYPASS)/pifo_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SRAM_BYPASS)/pifo_slice_$(corner).lib): \
  $(SRAM_BYPASS_VIEW)/ready
	@mkdir -p $(@D)
	cp build/$(SLICE)/sram_bypass/$(@F) $@

$(HANDOFF_SRAM_BYPASS)/iller_pifo_bumps.csv: build/$(TOP)/floorplan/bump_map.csv
	@mkdir -p $(@D)
	cp $< $@

# Pin order of both levels from the ECO'd DEF
$(HANDOFF_SRAM_BYPASS)/%_pins.csv: $(SRAM_BYPASS_VIEW)/ready scripts/pin_order.tcl
	@mkdir -p $(@D) $(HANDOFF_SRAM_BYPASS_WORK)
	cd $(SRAM_BYPASS_VIEW) && LEVEL=$(if $(filter pifo_slice,$*),$(SLICE),$(TOP)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF_FILE=build/$(if $(filter pifo_slice,$*),$(SLICE),$(TOP))/final/final.def PIN_FILE=$(abspath $@) \
	  $(SRAM_BYPASS_VIEW_RUN) scripts/pin_order.tcl > $(SRAM_BYPASS_WORK_PATH)/$*_pins.log 2>&1 \
	  || { tail -20 $(SRAM_BYPASS_WORK_PATH)/$*_pins.log; rm -f $(abspath $@); exit 1; }

# Abstract of the top, Liberty of the top at each corner, and standalone SDC
# of each mode at both levels, one session each, by the released scripts
$(HANDOFF_SRAM_BYPASS)/iller_pifo.lef: $(SRAM_BYPASS_VIEW)/ready flow/block_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_SRAM_BYPASS_WORK)
	cd $(SRAM_BYPASS_VIEW) && LEVEL=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILE=$(abspath $@) \
	  $(SRAM_BYPASS_VIEW_RUN) flow/block_abstract.tcl > $(SRAM_BYPASS_WORK_PATH)/abstract.log 2>&1 \
	  || { tail -20 $(SRAM_BYPASS_WORK_PATH)/abstract.log; exit 1; }

$(HANDOFF_SRAM_BYPASS)/iller_pifo_%.lib: $(SRAM_BYPASS_VIEW)/ready flow/views.tcl
	@mkdir -p $(@D) $(HANDOFF_SRAM_BYPASS_WORK)/iller_pifo
	cd $(SRAM_BYPASS_VIEW) && LEVEL=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$($(TOP)_SDC) CORNER=$* STAGE=final \
	  VIEW_DIR=$(SRAM_BYPASS_WORK_PATH)/iller_pifo \
	  $(SRAM_BYPASS_VIEW_RUN) flow/views.tcl > $(SRAM_BYPASS_WORK_PATH)/views_$*.log 2>&1 \
	  || { tail -20 $(SRAM_BYPASS_WORK_PATH)/views_$*.log; exit 1; }
	cp $(HANDOFF_SRAM_BYPASS_WORK)/iller_pifo/iller_pifo_$*.lib $@

define handoff_sram_bypass_constraints
$(HANDOFF_SRAM_BYPASS)/$(1)_%.sdc: $(SRAM_BYPASS_VIEW)/ready flow/handoff_sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF_SRAM_BYPASS_WORK)
	cd $(SRAM_BYPASS_VIEW) && LEVEL=$(1)$(SUFFIX) PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$* \
	  SDC_FILE=constraints/$(1)$(SUFFIX)/$$*.sdc SDC_OUT=$$(abspath $$@) $(SRAM_BYPASS_VIEW_RUN) flow/handoff_sdc.tcl \
	  > $(SRAM_BYPASS_WORK_PATH)/$(1)_constraints_$$*.log 2>&1 \
	  || { tail -20 $(SRAM_BYPASS_WORK_PATH)/$(1)_constraints_$$*.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sram_bypass_constraints,$(level))))

# Read-back of every view, as for release 1.4, on the ECO'd DEFs
define check_handoff_sram_bypass
	rm -rf $(2)
	mkdir -p $(2)
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=$${level}$(SUFFIX) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner VIEWS=$(1) SDC_FILE=$(1)/$${level}_$$mode.sdc \
	    $(PNR_RUN) scripts/sdc_readback.tcl > $(2)/$${level}_$${mode}_$$corner.log 2>&1; \
	done; done; done
	$(PYTHON_EXE) scripts/check_views.py --views $(1) --logs $(2) \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level)=build/$(level)$(SUFFIX)/sram_bypass/sram_bypass.def) \
	  --block $(HANDOFF_BLOCK) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --bump-map iller_pifo:iller_pifo_bumps.csv --pad $(BUMP_PAD) --quiet-line '$(PNR_READ_NOTE)' > $(3).new; \
	  status=$$?; mv $(3).new $(3); cat $(3); exit $$status
endef

# Footprint against release 1.4: outlines, keep-outs, pins and their order,
# macros and bump map by the footprint check on the DEFs, and the hand-off
# LEF, pin order and bump map files byte for byte
define footprint_sram_bypass
	python3 checks/footprint_check.py --macros $(FOOTPRINT_MACROS) \
	  --level pifo_slice=build/$(SLICE)/final/final.def:build/$(SLICE)/sram_bypass/sram_bypass.def \
	  --level iller_pifo=build/$(TOP)/final/final.def:build/$(TOP)/sram_bypass/sram_bypass.def \
	  --bump-map iller_pifo=$(HANDOFF)/iller_pifo_bumps.csv:$(HANDOFF_SRAM_BYPASS)/iller_pifo_bumps.csv > $(1); \
	  status=$$?; \
	  for view in pifo_slice.lef iller_pifo.lef pifo_slice_pins.csv iller_pifo_pins.csv iller_pifo_bumps.csv; do \
	    if cmp -s $(HANDOFF)/$$view $(HANDOFF_SRAM_BYPASS)/$$view; then echo "PASS $$view equal to release 1.4's" >> $(1); \
	    else echo "FAIL $$view differs from release 1.4's" >> $(1); status=1; fi; \
	  done; cat $(1); exit $$status
endef

handoff-sram-bypass: $(addprefix handoff-sram-bypass-grade-,$(GRADES))

$(addprefix handoff-sram-bypass-grade-,$(GRADES)): handoff-sram-bypass-grade-%:
	$(MAKE) --no-print-directory GRADE=$* handoff-sram-bypass-grade

handoff-sram-bypass-grade: $(HANDOFF_SRAM_BYPASS_VIEWS) $(HANDOFF_VIEWS)
	$(call check_handoff_sram_bypass,$(HANDOFF_SRAM_BYPASS),$(HANDOFF_SRAM_BYPASS_WORK)/readback,$(HANDOFF_SRAM_BYPASS)/check.txt)
	$(call footprint_sram_bypass,$(HANDOFF_SRAM_BYPASS)/footprint.txt)
