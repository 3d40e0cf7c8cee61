# Project tools and the recipes that need their own options

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
SIGNOFF := signoff

TOOL_THREADS := 4
TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version; $(SIGNOFF) --version)

# Place and route
# PNR_RUN takes a Tcl script and ends the session when the script does. The
# layout stages source PNR_SETTINGS, the router's own settings, with their
# other settings.
PNR_OPTIONS := -threads $(TOOL_THREADS) -no_splash -exit
PNR_SETTINGS := tools/router_settings.tcl
PNR_RUN = env PNR_SETTINGS=$(abspath $(PNR_SETTINGS)) $(PNR) $(PNR_OPTIONS)
# The router notes every file that it reads on a line of its own. A check that
# counts the messages of a session skips these lines.
PNR_READ_NOTE := ^read \S+ generated-by:

comma := ,
space := $(subst x,,x x)

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBERTY := $(foreach vt,LVT SLVT RVT,\
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Synthesis
# Settings of a speed grade
# At 1 GHz the placed slice missed by 26 ps on a ripple adder that synthesis
# had estimated to meet the clock, so synthesis aims 50 ps past the 38 ps of
# uncertainty, for the placed wires and the clock tree's skew that its
# estimate leaves out, and builds at high effort (run 25).
SYNTH_SETTINGS_800mhz :=
SYNTH_SETTINGS_1ghz := SYNTH_EFFORT=high SYNTH_SETUP_UNCERTAINTY=88
SYNTH_SETTINGS := $(SYNTH_SETTINGS_$(GRADE))

# $(call synthesize,LEVEL,MACRO,BLACKBOX or -,SOURCES) writes synth.v, the
# cell report and the stages that guide equivalence into the target's folder.
# LEVEL names the configuration, whose design_of is the top module.
define synthesize
	rm -rf $(@D)/stages
	$(SYNTH_SETTINGS) $(SYNTH) tools/synth.tcl $(call design_of,$(1)) $(@D) constraints/$(1)/func.sdc $(2) $(3) $(4) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	python3 tools/cell_report.py $@ $(call design_of,$(1)) $(@D)/cells.rpt
	grep -h "FLOW-040" $(@D)/synth.log
	head -n 10 $(@D)/cells.rpt
endef

# Equivalence of a netlist with the RTL
# $(call prove_equal,LEVEL,NETLIST,MACRO,BLACKBOX or -,SOURCES,STAGES) proves
# NETLIST with scan_en held at 0 and the scan outputs taken off both sides.
# Where the reference findings show values that the RTL leaves open (an x, an
# undriven net, a full or parallel case), the job lets those values be don't-care.
# eqcheck refuses inputs in its working folder and paths through a link, so it
# runs in the real folder with its inputs in in/.
define prove_equal
	rm -rf $(@D)/in $(@D)/report.json $(@D)/eqcheck.log $(@D)/eqcheck.work.*
	mkdir -p $(@D)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(KIT_LIBERTY) $(KIT_LIB)/$(3).lib) \
	  $(if $(filter-out -,$(4)),--blackbox $(4)) --remove-port scan_out \
	  --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(5) > $(@D)/ref.log 2>&1 \
	  || { tail -n 20 $(@D)/ref.log; exit 1; }
	python3 tools/drop_port.py $(2) $(1) scan_out $(@D)/in/net.v
	cp -r $(6) $(@D)/in/stages
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(KIT_LIBERTY) $(KIT_LIB)/$(3).lib,'$(lib)'))|" \
	  tools/eq_$(1).yaml > $(@D)/job.yaml
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.findings; then \
	  sed -i 's/^golden_x: free$$/golden_x: dont_care/' $(@D)/job.yaml; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.findings; fi
	cd $(realpath $(@D)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -n 5 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(2): exit $$status"; exit 1; fi
	grep -h . $(@D)/eqcheck.out | tail -n 1 > $@
endef

# Layout checks
# $(call check_layout,LEVEL,LAYOUT,SDC) fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro, an unconnected supply or a
# log line that the parser does not know.
define check_layout
	LEVEL=$(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT=$(2) SDC_FILE=$(3) \
	  $(PNR) -threads $(TOOL_THREADS) -exit tools/flow_checks.tcl > $(@D)/checks.log 2>&1 \
	  || { tail -n 20 $(@D)/checks.log; exit 1; }
	python3 tools/check_flow.py $(@D)/checks.log > $@ || { cat $@; rm $@; exit 1; }
	tail -n 1 $@
endef

# Simulation of the bench outside sign-off
# $(call simulate,PLUSARGS,LOG,DEFINES) runs the block's bench in four states
# with the kit's clock gate modelled by tb/cells, and passes only on a last line
# of BENCH PASS. DEFINES is optional.
define simulate
	mkdir -p $(dir $(2))
	$(SIM) sim --threads $(TOOL_THREADS) $(addprefix -D,$(3)) tb/cells/icg_model.sv macros/fakeram_256x64.v \
	  macros/fakeregfile_128x64.v $(BENCH_SOURCES) --top iller_pifo_tb +period_ns=$(PERIOD_NS) $(1) > $(2) 2>&1; \
	  status=$$?; tail -n 3 $(2); \
	  test $$status -eq 0 && test "$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -n 1)" = "BENCH PASS"
endef

# Simulation of the project's own checks
# $(call check_simulation,TOP,SOURCES,LOG,VERDICT,GATES,INCLUDE_DIRS,DEFINES)
# runs a bench of checks/ in four states. A non-empty GATES reads the kit's cell
# models without their timing. The run passes only when the simulator exits 0
# and the bench's last verdict line is VERDICT PASS. CHECK_RUN, from checks.mk,
# may bound the run's time and pin its cores.
define check_simulation
	mkdir -p $(dir $(3))
	$(CHECK_RUN) $(SIM) sim --threads $(TOOL_THREADS) $(if $(5),-nospecify) $(addprefix -I ,$(6)) $(addprefix -D,$(7)) \
	  $(2) --top $(1) > $(3) 2>&1; \
	  status=$$?; grep -v 'names an instance and a net\|more like \[row' $(3) | tail -n 12; \
	  test $$status -eq 0 && test "$$(grep -E '^$(4) (PASS|FAIL)' $(3) | tail -n 1)" = "$(4) PASS"
endef

# Cell count against synthesis settings
# Each level is synthesized again by tools/synth.tcl with one setting changed
# (another seed, effort or goal, LVT alone, registers free to merge), one
# thread a run, three runs side by side. The summary gives the block's
# synthesized count, four slices and the top, for each setting and its move
# from the release setting.
SPREAD_SETTINGS := release seed_1 seed_2 seed_3 effort_low effort_high goal_area lvt_only free_registers
SPREAD_DIR := build/synth_spread

.PHONY: synth-spread
synth-spread:
	rm -rf $(SPREAD_DIR)
	for setting in $(SPREAD_SETTINGS); do \
	  echo "pifo_slice fakeram_256x64 - $$setting $(SLICE_RTL)"; \
	  echo "iller_pifo fakeregfile_128x64 pifo_slice $$setting $(TOP_RTL)"; \
	done | xargs -P 3 -L 1 sh -c 'level=$$0 macro=$$1 box=$$2 setting=$$3; shift 3; \
	  out=$(SPREAD_DIR)/$$level/$$setting; mkdir -p $$out && \
	  $(SYNTH) tools/synth_spread.tcl $$setting $$level $$out constraints/$$level/func.sdc $$macro $$box "$$@" \
	    > $$out/synth.log 2>&1 && python3 tools/cell_report.py $$out/synth.v $$level $$out/cells.rpt' \
	  || { echo "a synthesis of the spread failed, see $(SPREAD_DIR)"; exit 1; }
	python3 tools/spread_summary.py $(SPREAD_DIR) $(SPREAD_SETTINGS) | tee $(SPREAD_DIR)/summary.txt

# Every run of the block's bench on netlists
# $(call bench_on_netlists,SOURCES,OUT_DIR) runs each plusargs entry of the
# bench in designs/iller_pifo.json on SOURCES, cell models included, without
# timing. It prints one line a run and passes only when every run exits 0 with
# a last verdict of BENCH PASS. CHECK_RUN may bound the time and pin the cores.
define bench_on_netlists
	mkdir -p $(2)
	python3 -c 'import json; print("\n".join(json.load(open("designs/iller_pifo.json"))["bench"]["plusargs"]))' > $(2)/runs.txt
	@runs=0; failed=0; \
	while read -r args; do \
	  runs=$$((runs + 1)); log=$(2)/run_$$runs.log; \
	  $(CHECK_RUN) $(SIM) sim --threads $(TOOL_THREADS) -nospecify $(1) --top iller_pifo_tb +period_ns=$(PERIOD_NS) $$args \
	    > $$log 2>&1 < /dev/null; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "PASS $$args"; \
	  else echo "FAIL $$args: exit $$status, $${verdict:-no verdict}, see $$log"; failed=$$((failed + 1)); fi; \
	done < $(2)/runs.txt; \
	if [ $$runs -eq 0 ] || [ $$failed -ne 0 ]; then echo "NETLIST BENCH FAIL ($$failed of $$runs runs)"; exit 1; fi; \
	echo "NETLIST BENCH PASS ($$runs runs)"
endef

# One run of the block's bench on netlists from a kept model
# $(call netlist_bench_command,SOURCES,MODEL_DIR) is the command line of one
# run of the bench on SOURCES, cell models included, without timing, to be
# followed by the run's plusargs. The compiled model is kept in MODEL_DIR and
# reused by every later run of the same SOURCES. Let the first run end before
# others start, so that they do not build the model side by side.
netlist_bench_command = $(SIM) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) -nospecify --cache $(2) \
  $(1) --top iller_pifo_tb +period_ns=$(PERIOD_NS)
