# SRAM test bypass of release 1.5, an ECO on the routed databases of both
# levels, included by the top Makefile
#
# Each level's ECO starts from its released final database and writes the
# stage sram_bypass beside it. The slice's views of that stage feed the top's
# ECO and sign-off.

SRAM_BYPASS_SLICE_VIEWS := $(call slice_views,sram_bypass)
SRAM_BYPASS_RESULTS := $(foreach level,$(LEVELS),build/$(level)/sram_bypass/sram_bypass.gds) $(SRAM_BYPASS_SLICE_VIEWS)

.PHONY: sram-bypass sram-bypass-synth sram-bypass-paths
sram-bypass: $(SRAM_BYPASS_RESULTS)

# Slice. As in the route stage, an earlier run's congestion report is
# removed first, since the router writes one only where it finds congestion.
$(eval $(call stage_stamp,$(SLICE),sram_bypass,build/$(SLICE)/final/final.odb build/$(SLICE)/final/final.spef \
  flow/sram_bypass.tcl $(FLOW_LIBRARY) $(call level_settings,$(SLICE)) $(call level_constraints,$(SLICE))))
build/$(SLICE)/sram_bypass/sram_bypass.odb: build/$(SLICE)/sram_bypass/inputs.sha256
	rm -f $(@D)/congestion.rpt
	$(call run_layout,$(SLICE),flow/sram_bypass.tcl,$(@D)/sram_bypass.log)

$(eval $(call slice_view_rules,sram_bypass))

# Top, timed against the slice's views after the slice's ECO
$(eval $(call stage_stamp,$(TOP),sram_bypass,build/$(TOP)/final/final.odb build/$(TOP)/final/final.spef \
  flow/sram_bypass.tcl $(FLOW_LIBRARY) $(call level_settings,$(TOP)) $(call level_constraints,$(TOP)) \
  $(SRAM_BYPASS_SLICE_VIEWS)))
build/$(TOP)/sram_bypass/sram_bypass.odb: build/$(TOP)/sram_bypass/inputs.sha256
	rm -f $(@D)/congestion.rpt
	$(call run_layout,$(TOP),flow/sram_bypass.tcl,$(@D)/sram_bypass.log)

build/%/sram_bypass/sram_bypass.def build/%/sram_bypass/sram_bypass.v build/%/sram_bypass/sram_bypass.spef: \
  build/%/sram_bypass/sram_bypass.odb ;

# GDS of both levels, as for the released layouts
$(eval $(call stage_stamp,$(SLICE),sram_bypass/gds,build/$(SLICE)/sram_bypass/sram_bypass.def flow/gds.py $(KIT_LEF) \
  $(KIT_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt))
build/$(SLICE)/sram_bypass/sram_bypass.gds: build/$(SLICE)/sram_bypass/gds/inputs.sha256
	$(PYTHON_EXE) flow/gds.py --def build/$(SLICE)/sram_bypass/sram_bypass.def --top pifo_slice \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEF) --gds $(KIT_GDS) \
	  --allow-empty 'fakeram_.*' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }

$(eval $(call stage_stamp,$(TOP),sram_bypass/gds,build/$(TOP)/sram_bypass/sram_bypass.def flow/gds.py $(KIT_LEF) \
  $(KIT_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt build/$(SLICE)/sram_bypass/pifo_slice.lef \
  build/$(SLICE)/sram_bypass/sram_bypass.gds))
build/$(TOP)/sram_bypass/sram_bypass.gds: build/$(TOP)/sram_bypass/gds/inputs.sha256
	$(PYTHON_EXE) flow/gds.py --def build/$(TOP)/sram_bypass/sram_bypass.def --top iller_pifo \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEF) build/$(SLICE)/sram_bypass/pifo_slice.lef \
	  --gds $(KIT_GDS) build/$(SLICE)/sram_bypass/sram_bypass.gds --blocks pifo_slice \
	  --allow-empty 'fake(ram|regfile)_.*' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }

# Pictures of the ECO'd levels with the added cells drawn in red
SRAM_BYPASS_CELLS := '*u_bucket_ram.bypass_*' '*u_bank.bypass_*' bypass_select_source

build/%/sram_bypass/sram_bypass.png: build/%/sram_bypass/sram_bypass.gds scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --gds $< --def $(@D)/sram_bypass.def \
	  --lef $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --cells $(SRAM_BYPASS_CELLS) \
	  --width $(or $(IMAGE_WIDTH),600) --out $@

# Slack through every SRAM pin of a level at both corners, on sign-off's
# parasitics, before the ECO (released database) and after it
SRAM_PATH_DIR := build/sram_bypass/paths$(SUFFIX)
define sram_path_table
	mkdir -p $(SRAM_PATH_DIR)
	for corner in slow fast; do \
	  spef=build/signoff/$(2)/parasitics/$$(echo $$corner | sed 's/slow/SS/; s/fast/FF/').spef; \
	  test -f $$spef || { echo "no sign-off parasitics $$spef: run sign-off of $(2) first"; exit 1; }; \
	  LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner LAYOUT=$(3) SDC_FILE=constraints/$(1)/func.sdc \
	    SPEF_FILE=$$spef SLICE_VIEW_STAGE=$(4) REPORT=$(SRAM_PATH_DIR)/$(2)_$$corner.tsv \
	    $(PNR_RUN) scripts/sram_paths.tcl > $(SRAM_PATH_DIR)/$(2)_$$corner.log 2>&1 \
	    || { tail -5 $(SRAM_PATH_DIR)/$(2)_$$corner.log; exit 1; }; \
	done
endef

sram-bypass-paths:
	$(call sram_path_table,$(SLICE),$(SLICE),build/$(SLICE)/final/final.odb,final)
	$(call sram_path_table,$(TOP),$(TOP),build/$(TOP)/final/final.odb,final)
	$(call sram_path_table,$(SLICE),$(SLICE)_sram_bypass,build/$(SLICE)/sram_bypass/sram_bypass.odb,sram_bypass)
	$(call sram_path_table,$(TOP),$(TOP)_sram_bypass,build/$(TOP)/sram_bypass/sram_bypass.odb,sram_bypass)
	python3 scripts/sram_path_table.py --grade $(GRADE) --out $(SRAM_PATH_DIR)/table.txt --pins $(SRAM_PATH_DIR)/pins.tsv \
	  $(foreach level,$(SLICE) $(TOP),--level $(level)=$(SRAM_PATH_DIR)/$(level):$(SRAM_PATH_DIR)/$(level)_sram_bypass)
	cat $(SRAM_PATH_DIR)/table.txt

# The patched RTL, synthesized again, is what sign-off's equivalence compares
# the ECO'd netlists with
sram-bypass-synth: build/$(SLICE)/sram_bypass_synth/synth.v build/$(TOP)/sram_bypass_synth/synth.v

build/$(SLICE)/sram_bypass_synth/inputs.sha256: $(SRAM_BYPASS_RTL_DIR)/applied.sha256 FORCE
	$(call content_stamp,$(SLICE_RTL_SRAM_BYPASS) $(call sdc_sources,$(SLICE),func) tools/synth.tcl tools/cell_report.py \
	  tools/tools.mk,$(TOOL_VERSIONS) $(SYNTH_SETTINGS))

build/$(SLICE)/sram_bypass_synth/synth.v: build/$(SLICE)/sram_bypass_synth/inputs.sha256
	$(call synthesize,$(SLICE),fakeram_256x64,-,$(SLICE_RTL_SRAM_BYPASS))

build/$(TOP)/sram_bypass_synth/inputs.sha256: $(SRAM_BYPASS_RTL_DIR)/applied.sha256 FORCE
	$(call content_stamp,$(TOP_RTL_SRAM_BYPASS) $(call sdc_sources,$(TOP),func) tools/synth.tcl tools/cell_report.py \
	  tools/tools.mk,$(TOOL_VERSIONS) $(SYNTH_SETTINGS))

build/$(TOP)/sram_bypass_synth/synth.v: build/$(TOP)/sram_bypass_synth/inputs.sha256
	$(call synthesize,$(TOP),fakeregfile_128x64,pifo_slice,$(TOP_RTL_SRAM_BYPASS))

# Design files of the ECO's configurations: the released ones with the
# patched RTL in place of rtl/
SRAM_BYPASS_DESIGNS := $(foreach level,$(LEVELS),build/sram_bypass/designs/$(level).json)

build/sram_bypass/designs/%.json: designs/%.json $(SRAM_BYPASS_RTL_DIR)/applied.sha256
	mkdir -p $(@D)
	sed -e 's|"rtl/|"$(SRAM_BYPASS_RTL_DIR)/|' $< > $@

# Sign-off of the ECO'd levels, after the released ones
.PHONY: signoff-slice-sram-bypass signoff-top-sram-bypass

signoff-slice-sram-bypass: $(MACRO_VIEWS) build/$(SLICE)/sram_bypass/sram_bypass.gds $(SRAM_BYPASS_SLICE_VIEWS) \
    build/$(SLICE)/sram_bypass_synth/synth.v $(SRAM_BYPASS_DESIGNS)
	$(SIGNOFF) run signoff/$(SLICE)_sram_bypass.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top-sram-bypass: $(MACRO_VIEWS) build/$(TOP)/sram_bypass/sram_bypass.gds build/$(TOP)/sram_bypass_synth/synth.v \
    $(SRAM_BYPASS_DESIGNS) bump-sources-check | signoff-slice-sram-bypass
	$(SIGNOFF) run signoff/$(TOP)_sram_bypass.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# The sign-off bench on the patched RTL alone. It stays out of CI, which
# takes about 19 of its 20 minutes, and it runs again inside the ECO'd
# levels' sign-off.
.PHONY: bench-sram-bypass
bench-sram-bypass: $(MACRO_VIEWS) $(SRAM_BYPASS_DESIGNS)
	$(SIGNOFF) run signoff/$(TOP)_sram_bypass.toml -j $(TOOL_THREADS) --only lock,design,bench \
	  --out build/signoff/$(TOP)_sram_bypass.bench

# The ECO'd levels' pictures for the documents
.PHONY: doc-images-sram-bypass
doc-images-sram-bypass: build/$(SLICE)/sram_bypass/sram_bypass.png build/$(TOP)/sram_bypass/sram_bypass.png
	cp build/$(SLICE)/sram_bypass/sram_bypass.png doc/images/$(SLICE)_sram_bypass.png
	cp build/$(TOP)/sram_bypass/sram_bypass.png doc/images/$(TOP)_sram_bypass.png
