# Iller-PIFO build

.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

# Speed grades
# Both grades build the same RTL into the same footprint. The 800 MHz grade's
# levels are pifo_slice and iller_pifo, and another grade's carry its suffix
# in their configurations, constraints, settings and build folders. GRADE
# selects the grade of a stage target, and GRADES the grades that signoff,
# handoff and ci cover.
GRADES ?= 800mhz 1ghz
GRADE ?= 800mhz
grade_suffix_800mhz :=
grade_suffix_1ghz := _1ghz
SUFFIX := $(grade_suffix_$(GRADE))
SLICE := pifo_slice$(SUFFIX)
TOP := iller_pifo$(SUFFIX)
ifeq ($(filter $(GRADE),$(GRADES) 800mhz 1ghz),)
$(error GRADE=$(GRADE) is none of 800mhz and 1ghz)
endif

# Core clock period of the grade in ns, from its constraints, for the
# testbench runs outside sign-off
PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "clock_period" { print $$3 / 1000 }' constraints/grades/$(GRADE).sdc)
ifeq ($(PERIOD_NS),)
$(error constraints/grades/$(GRADE).sdc sets no clock_period)
endif

# Design behind a level's configuration
design_of = $(if $(SUFFIX),$(patsubst %$(SUFFIX),%,$(1)),$(1))

# Constraint files of a level, with the grade's figures, the modes that its
# SDC files source and every file that those source in turn:
# $(call sdc_sources,LEVEL[,MODE])
sdc_sourced = $(shell files="$(1)"; all=""; while [ -n "$$files" ]; do all="$$all $$files"; \
  files=$$(awk '$$1 == "source" { print $$2 }' $$files | sort -u); done; echo $$all)
sdc_sources = $(sort $(call sdc_sourced,$(if $(2),constraints/$(1)/$(2).sdc,$(wildcard constraints/$(1)/*.sdc)) \
  constraints/grades/$(GRADE).sdc $(wildcard constraints/modes/$(call design_of,$(1))_$(or $(2),*).sdc)))

include tools/tools.mk

include checks/checks.mk

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
include flow/handoff.mk
LAYOUT_RESULTS := place flow-checks $(FLOORPLAN_CHECK)
endif

.PHONY: signoff signoff-slice signoff-top ir-cells macro-views all synth eq early flow-checks bench coverage mutants latency-check order-check review-check workload-offsets workload-run bench-seeds bench-seed-run workload-offsets-case forced-visit-case drop-turns-case ci FORCE

all: synth $(LAYOUT_RESULTS) eq early

# RTL of each level
# A level's design file lists its RTL. Without one the RTL folders are read,
# packages first. Macro models are never synthesized.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
package_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

ifneq ($(wildcard designs/pifo_slice.json),)
SLICE_RTL := $(filter-out macros/%,$(call design_files,pifo_slice))
else
SLICE_RTL := $(call package_first,$(wildcard rtl/common/*.sv rtl/test/*.sv rtl/slice/*.sv))
endif

ifneq ($(wildcard designs/iller_pifo.json),)
TOP_RTL := $(filter-out macros/%,$(call design_files,iller_pifo))
else
TOP_RTL := $(call package_first,$(wildcard rtl/common/*.sv rtl/test/*.sv rtl/slice/*.sv rtl/top/*.sv))
endif

# Content stamps
# A stage depends on the stamp beside its output, which is rewritten only when
# the hash of its input files and settings changes, so touching a file without
# changing it redoes nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: build/$(SLICE)/synth/synth.v build/$(TOP)/synth/synth.v

build/$(SLICE)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(SLICE_RTL) $(call sdc_sources,$(SLICE),func) tools/synth.tcl tools/cell_report.py tools/tools.mk,$(TOOL_VERSIONS) $(SYNTH_SETTINGS))

build/$(SLICE)/synth/synth.v: build/$(SLICE)/synth/inputs.sha256
	$(call synthesize,$(SLICE),fakeram_256x64,-,$(SLICE_RTL))

build/$(TOP)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(TOP_RTL) $(call sdc_sources,$(TOP),func) tools/synth.tcl tools/cell_report.py tools/tools.mk,$(TOOL_VERSIONS) $(SYNTH_SETTINGS))

build/$(TOP)/synth/synth.v: build/$(TOP)/synth/inputs.sha256
	$(call synthesize,$(TOP),fakeregfile_128x64,pifo_slice,$(TOP_RTL))

# Last netlist and layout of each level
# The slice is judged on its placed layout once the flow places it. The top
# stays at its synthesized netlist in CI.
ifneq ($(wildcard flow/flow.mk),)
SLICE_NETLIST ?= build/$(SLICE)/place/place.v
SLICE_LAYOUT ?= build/$(SLICE)/place/place.def
else
SLICE_NETLIST ?= build/$(SLICE)/synth/synth.v
SLICE_LAYOUT ?= build/$(SLICE)/synth/synth.v
endif
TOP_NETLIST ?= build/$(TOP)/synth/synth.v
TOP_LAYOUT ?= build/$(TOP)/synth/synth.v

# Equivalence
eq: build/$(SLICE)/eq/result.txt build/$(TOP)/eq/result.txt

build/$(SLICE)/eq/inputs.sha256: $(SLICE_NETLIST) FORCE
	$(call content_stamp,$(SLICE_NETLIST) $(SLICE_RTL) tools/eq_pifo_slice.yaml tools/drop_port.py tools/tools.mk,$(TOOL_VERSIONS))

build/$(SLICE)/eq/result.txt: build/$(SLICE)/eq/inputs.sha256
	$(call prove_equal,pifo_slice,$(SLICE_NETLIST),fakeram_256x64,-,$(SLICE_RTL),build/$(SLICE)/synth/stages)

build/$(TOP)/eq/inputs.sha256: $(TOP_NETLIST) FORCE
	$(call content_stamp,$(TOP_NETLIST) $(TOP_RTL) tools/eq_iller_pifo.yaml tools/drop_port.py tools/tools.mk,$(TOOL_VERSIONS))

build/$(TOP)/eq/result.txt: build/$(TOP)/eq/inputs.sha256
	$(call prove_equal,iller_pifo,$(TOP_NETLIST),fakeregfile_128x64,pifo_slice,$(TOP_RTL),build/$(TOP)/synth/stages)

# Macro views for sign-off
# The kit's SRAM views charge energy on every clock edge, and sign-off adds
# each SRAM's power as a fixed figure, so it reads copies without power groups.
MACRO_VIEWS := build/macros/fakeram_256x64.lib build/macros/fakeregfile_128x64.lib

macro-views: $(MACRO_VIEWS)

build/macros/%.lib: scripts/strip_power.py
	mkdir -p $(@D)
	python3 scripts/strip_power.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# Early sign-off
# Each level reports into its own folder, which the run empties first, so the
# stamps stay beside the level's other results. The levels run one after the
# other to keep to four cores.
early: build/signoff/$(SLICE).early/report.json build/signoff/$(TOP).early/report.json

build/$(SLICE)/early/inputs.sha256: $(SLICE_LAYOUT) FORCE
	$(call content_stamp,$(SLICE_LAYOUT) $(call sdc_sources,$(SLICE)) signoff/$(SLICE).toml $(wildcard signoff/$(SLICE).*.toml) designs/$(SLICE).json,$(TOOL_VERSIONS))

build/signoff/$(SLICE).early/report.json: build/$(SLICE)/early/inputs.sha256 $(MACRO_VIEWS)
	$(SIGNOFF) run signoff/$(SLICE).toml -j $(TOOL_THREADS) --early $(SLICE_LAYOUT) --out $(@D)

build/$(TOP)/early/inputs.sha256: $(TOP_LAYOUT) FORCE
	$(call content_stamp,$(TOP_LAYOUT) $(call sdc_sources,$(TOP)) signoff/$(TOP).toml $(wildcard signoff/$(TOP).*.toml signoff/iller_pifo.bumps.toml) designs/$(TOP).json,$(TOOL_VERSIONS))

build/signoff/$(TOP).early/report.json: build/$(TOP)/early/inputs.sha256 $(SLICE_VIEWS) $(MACRO_VIEWS) | build/signoff/$(SLICE).early/report.json
	$(SIGNOFF) run signoff/$(TOP).toml -j $(TOOL_THREADS) -D slice_views=build/$(SLICE)/place --early $(TOP_LAYOUT) --out $(@D)

# Layout checks of the placed slice
flow-checks: build/$(SLICE)/checks/result.txt

build/$(SLICE)/checks/inputs.sha256: $(SLICE_LAYOUT) FORCE
	$(call content_stamp,$(SLICE_LAYOUT) $(call sdc_sources,$(SLICE),func) flow/common.tcl tools/flow_checks.tcl tools/check_flow.py tools/tools.mk,$(TOOL_VERSIONS))

build/$(SLICE)/checks/result.txt: build/$(SLICE)/checks/inputs.sha256
	$(call check_layout,$(SLICE),$(SLICE_LAYOUT),constraints/$(SLICE)/func.sdc)

# Latency of a smallest rank behind refilled ranks
# The smallest rank's latency after a refill (design review S6) on its own.
# The sign-off bench runs the same case inside its review run.
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/iller_pifo.json"))["bench"]["files"]))')
BENCH_SOURCES = $(TOP_RTL) $(BENCH_FILES)

latency-check:
	$(call simulate,+test=latency_after_refill,$(CHECKS_OUT)/latency_after_refill.log)

# Order of the spill path (design review S7) on its own
# Sweeps of a spill against the refills in flight, checked against the order
# rules at deq0. The sign-off bench runs them at the end of its review run,
# since sign-off takes at most twelve runs, and on a failure this recipe
# lists the broken cases and rules. Only this run binds the spill buffer's reach
# counters into the slices, since the sign-off bench must not look inside the
# design.
order-check: BENCH_SOURCES += tb/spill_reach.sv
order-check:
	$(call simulate,+test=spill_order,$(CHECKS_OUT)/spill_order.log) \
	  || { grep -E '^ORDER (FAIL|SUMMARY)' $(CHECKS_OUT)/spill_order.log; exit 1; }

# Cases of the design review from S8 on
# Each case sweeps the timing of its stimulus and ends with one REVIEW line
# that gives its figure. They stay outside the sign-off runs, since S12 is a
# known miss of the latency limit. A case without its line did not run, so it
# fails. S13 reads names inside the slice to count the timings that reach
# its coincidences, so only this run defines REVIEW_REACH. A netlist has no
# such names.
review-check:
	$(call simulate,+test=review_open,$(CHECKS_OUT)/review_open.log,REVIEW_REACH); status=$$?; \
	  grep -E '^REVIEW (PASS|FAIL) ' $(CHECKS_OUT)/review_open.log; \
	  for case in S8 S9 S10 S11 S12 S12A S12B S12C S13; do \
	    grep -qE "^REVIEW (PASS|FAIL) $$case:" $(CHECKS_OUT)/review_open.log \
	      || { echo "REVIEW FAIL $$case: no verdict, the run ended before it"; status=1; }; \
	  done; exit $$status

# Workload at every start offset
# The workload run with its start delayed by 0 to 7 cycles, so that the
# switches between fixed and rotating lanes meet every phase of the cycle
# count modulo 8 and of the scrub schedule, at each period of
# WORKLOAD_PERIODS, the grade's own unless set.
WORKLOAD_PERIODS ?= $(PERIOD_NS)
WORKLOAD_OFFSETS := 0 1 2 3 4 5 6 7

workload-offsets:
	@failed=""; \
	for period in $(WORKLOAD_PERIODS); do \
	  for offset in $(WORKLOAD_OFFSETS); do \
	    log=$(CHECKS_OUT)/workload/$${period}ns_offset$$offset.log; \
	    if $(MAKE) --no-print-directory -s workload-run PERIOD_NS=$$period WORKLOAD_OFFSET=$$offset WORKLOAD_LOG=$$log \
	      > /dev/null 2>&1; then \
	      echo "workload at $$period ns, offset $$offset: $$(grep -m 1 '^FIGURE throughput_gpps' $$log), BENCH PASS"; \
	    else \
	      echo "workload at $$period ns, offset $$offset: $$(grep -m 1 '^ERROR' $$log || echo 'no verdict')"; \
	      failed="$$failed $${period}ns/$$offset"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "WORKLOAD OFFSETS FAIL:$$failed"; exit 1; fi; \
	echo "WORKLOAD OFFSETS PASS: $(words $(WORKLOAD_PERIODS)) periods, $(words $(WORKLOAD_OFFSETS)) offsets each"

WORKLOAD_OFFSET ?= 0
WORKLOAD_LOG ?= $(CHECKS_OUT)/workload/$(PERIOD_NS)ns_offset$(WORKLOAD_OFFSET).log

workload-run:
	$(call simulate,+test=workload +workload_offset=$(WORKLOAD_OFFSET),$(WORKLOAD_LOG))

# Bench at more seeds
# The workload at every start offset and each other run of the bench with
# +seed set to every seed of BENCH_SEEDS, at every period of
# BENCH_SEED_PERIODS. The runs go side by side, BENCH_SEED_JOBS at a time with
# one simulator thread each, pinned to CHECK_CPUS where that is set.
BENCH_SEEDS ?= 3 7 31 1009 65537 271828 8675309 2147483647
BENCH_SEED_PERIODS ?= 1.25 1.0
BENCH_SEED_JOBS ?= 6
SEEDS_OUT := $(CHECKS_OUT)/seeds

bench-seeds:
	@rm -rf $(SEEDS_OUT); mkdir -p $(SEEDS_OUT)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/iller_pifo.json"))["bench"]["plusargs"]))' \
	  | sed -e 's/ *+seed=[0-9]*//' | grep -vx '+test=workload' > $(SEEDS_OUT)/runs.txt
	@for period in $(BENCH_SEED_PERIODS); do for seed in $(BENCH_SEEDS); do \
	  for offset in $(WORKLOAD_OFFSETS); do echo "$$period $$seed +test=workload +workload_offset=$$offset"; done; \
	  sed -e "s/^/$$period $$seed /" $(SEEDS_OUT)/runs.txt; \
	done; done > $(SEEDS_OUT)/all.txt
	@xargs -P $(BENCH_SEED_JOBS) -L 1 sh -c 'period=$$0 seed=$$1; shift; \
	  log=$(SEEDS_OUT)/$${period}ns/seed$$seed/$$(echo "$$*" | sed -e "s/+test=//; s/ +workload_offset=/_offset/").log; \
	  if $(CHECK_RUN) $(MAKE) --no-print-directory -s bench-seed-run PERIOD_NS=$$period TOOL_THREADS=1 \
	    BENCH_SEED_ARGS="$$* +seed=$$seed" BENCH_SEED_LOG=$$log > /dev/null 2>&1; then verdict=PASS; \
	  else verdict=$$(grep -m 1 "^ERROR" $$log || { grep -qE "^BENCH (PASS|FAIL)" $$log && echo "simulator failed after its verdict"; } \
	    || echo "no verdict"); fi; \
	  echo "$$period ns, seed $$seed, $$*: $$verdict"' < $(SEEDS_OUT)/all.txt | tee $(SEEDS_OUT)/results.txt
	@runs=$$(wc -l < $(SEEDS_OUT)/all.txt); passed=$$(grep -c ': PASS$$' $(SEEDS_OUT)/results.txt); \
	if [ $$passed -ne $$runs ]; then \
	  echo "BENCH SEEDS FAIL: $$((runs - passed)) of $$runs runs:$$(grep -v ': PASS$$' $(SEEDS_OUT)/results.txt | sed -e 's/: .*//; s/^/ [/; s/$$/]/' | tr -d '\n')"; \
	  exit 1; fi; \
	echo "BENCH SEEDS PASS: $$runs runs, $(words $(BENCH_SEED_PERIODS)) periods, $(words $(BENCH_SEEDS)) seeds"

bench-seed-run:
	$(call simulate,$(BENCH_SEED_ARGS),$(BENCH_SEED_LOG))

# Bench cases
# Each patches a copy of the bench or of the RTL from tests/cases, and the
# runs must fail. With rotating lanes that take their banks from the cycle
# count, as before, the workload fails at some offsets. A forced scrub visit
# that never waits for an idle bank cycle, or waits only four cycles, must
# cost the rotating lanes a transfer.
LANES_CASE_OUT := $(CASES_OUT)/workload_lanes_by_cycle
FORCED_CASE_OUT := $(CASES_OUT)/forced_visit_takes_busy_bank

workload-offsets-case:
	rm -rf $(LANES_CASE_OUT)
	mkdir -p $(LANES_CASE_OUT)/tb
	cp tb/iller_pifo_tb.sv $(LANES_CASE_OUT)/tb/
	patch -s -p1 -d $(LANES_CASE_OUT) < $(CASES)/workload_lanes_by_cycle/lanes_by_cycle.patch
	if $(MAKE) --no-print-directory workload-offsets CHECKS_OUT=$(LANES_CASE_OUT) \
	  BENCH_SOURCES="$(TOP_RTL) $(patsubst tb/iller_pifo_tb.sv,$(LANES_CASE_OUT)/tb/iller_pifo_tb.sv,$(BENCH_FILES))"; then \
	  echo "WORKLOAD CASE FAIL: every offset passed with banks picked by the cycle count"; exit 1; fi
	@for log in $(LANES_CASE_OUT)/workload/*.log; do \
	  grep -qE '^BENCH (PASS|FAIL)' $$log || { echo "WORKLOAD CASE FAIL: $$log has no verdict, the run did not finish"; exit 1; }; \
	done
	@grep -lq '^BENCH FAIL' $(LANES_CASE_OUT)/workload/*.log \
	  || { echo "WORKLOAD CASE FAIL: no run ended with BENCH FAIL"; exit 1; }
	@echo "WORKLOAD CASE PASS: banks picked by the cycle count fail at some offsets"

forced-visit-case:
	@unmet=""; \
	for change in never_waits waits_four_cycles; do \
	  out=$(FORCED_CASE_OUT)/$$change; \
	  rm -rf $$out; mkdir -p $$out/rtl/top; \
	  cp rtl/top/drop_merge.sv $$out/rtl/top/; \
	  patch -s -p1 -d $$out < $(CASES)/forced_visit_takes_busy_bank/$$change.patch || exit 1; \
	  if $(MAKE) --no-print-directory -s workload-run WORKLOAD_LOG=$$out/workload.log \
	    BENCH_SOURCES="$(patsubst rtl/top/drop_merge.sv,$$out/rtl/top/drop_merge.sv,$(TOP_RTL)) $(BENCH_FILES)" > /dev/null 2>&1; then \
	    echo "FORCED VISIT CASE: the workload passed with $$change"; unmet="$$unmet $$change"; \
	  elif grep -E -f $(CASES)/forced_visit_takes_busy_bank/expected.txt $$out/workload.log; then \
	    echo "FORCED VISIT CASE: $$change failed as expected"; \
	  else \
	    echo "FORCED VISIT CASE: $$change failed without the line of expected.txt"; unmet="$$unmet $$change"; \
	  fi; \
	done; \
	if [ -n "$$unmet" ]; then echo "FORCED VISIT CASE FAIL:$$unmet"; exit 1; fi; \
	echo "FORCED VISIT CASE PASS: a forced visit that takes a busy bank cycle, at once or after four, costs the rotating lanes transfers"

# Round robin of the drop notices
# The overload run on a copy of the RTL whose notice pointer moves only in
# cycles without a notice load must fail on the order of the slices at the
# drop port.
DROP_CASE_OUT := $(CASES_OUT)/drop_pointer_held

drop-turns-case:
	rm -rf $(DROP_CASE_OUT)
	mkdir -p $(DROP_CASE_OUT)/rtl/top
	cp rtl/top/drop_merge.sv $(DROP_CASE_OUT)/rtl/top/
	patch -s -p1 -d $(DROP_CASE_OUT) < $(CASES)/drop_pointer_held/pointer_held.patch
	@if $(MAKE) --no-print-directory -s bench-seed-run BENCH_SEED_ARGS=+test=overload BENCH_SEED_LOG=$(DROP_CASE_OUT)/overload.log \
	  BENCH_SOURCES="$(patsubst rtl/top/drop_merge.sv,$(DROP_CASE_OUT)/rtl/top/drop_merge.sv,$(TOP_RTL)) $(BENCH_FILES)" > /dev/null 2>&1; then \
	  echo "DROP TURNS CASE FAIL: the overload run passed with the notice pointer held"; exit 1; \
	elif grep -E -f $(CASES)/drop_pointer_held/expected.txt $(DROP_CASE_OUT)/overload.log; then \
	  echo "DROP TURNS CASE PASS: a notice pointer held at each load breaks the round robin at the drop port"; \
	else \
	  echo "DROP TURNS CASE FAIL: the overload run failed without the line of expected.txt"; exit 1; \
	fi

# Testbench and mutants
bench: $(MACRO_VIEWS)
	$(SIGNOFF) run signoff/iller_pifo.toml -j $(TOOL_THREADS) --only lock,design,bench --out build/signoff/iller_pifo.bench

coverage: $(MACRO_VIEWS)
	$(SIGNOFF) run signoff/iller_pifo.toml -j $(TOOL_THREADS) --only coverage --out build/signoff/iller_pifo.coverage

# Mutant runs are independent simulations, so they take most of the cores.
MUTANT_THREADS := 12

mutants: $(MACRO_VIEWS)
	$(SIGNOFF) run signoff/iller_pifo.toml -j $(MUTANT_THREADS) --only mutants --out build/signoff/iller_pifo.mutants

# Whole sign-off
# Every level of each grade in GRADES from committed files to GDS, the
# sign-off command on each, then the project's own checks, one grade after the
# other. Run with -k to see every failure in one pass.
SIGNOFF_THREADS := 8
# --record adds the figures of a whole run to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff-grade $(addprefix signoff-grade-,$(GRADES))
signoff: $(addprefix signoff-grade-,$(GRADES))

$(addprefix signoff-grade-,$(GRADES)): signoff-grade-%:
	$(MAKE) --no-print-directory GRADE=$* signoff-grade

# Release 1.5 adds the SRAM test bypass ECO of both levels, its sign-off and
# its own checks, after those of the released levels
SRAM_BYPASS_SIGNOFF := signoff-slice-sram-bypass signoff-top-sram-bypass own-checks-sram-bypass bist-test-mode \
  drc-nested-sram-bypass

# The checks after signoff-top read its last run, and make takes them in the
# order listed. Each is a target of its own, so that a failure of one leaves
# the next to run under -k, and none of them starts a sign-off run itself.
signoff-grade: signoff-slice signoff-top ir-cells own-checks latency-check review-check workload-offsets drc-nested \
  $(SRAM_BYPASS_SIGNOFF)

signoff-slice: $(MACRO_VIEWS) build/$(SLICE)/final/final.gds $(SLICE_FINAL_VIEWS)
	$(SIGNOFF) run signoff/$(SLICE).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top: $(MACRO_VIEWS) build/$(TOP)/final/final.gds bump-sources-check | signoff-slice
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Drop in each bump cell of the top, from the pin voltages of the last top run
ir-cells:
	python3 scripts/ir_cells.py --bump-map build/$(TOP)/floorplan/bump_map.csv --supply 0.7 \
	  --voltages build/signoff/$(TOP)/ir/VDD.voltage.csv build/signoff/$(TOP)/ir/VSS.voltage.csv \
	  --out build/signoff/ir_cells$(SUFFIX).txt

# Drop maps of the top's rails from the same pin voltages, with the bump
# sites, the monitor keep-outs and the worst bump cell marked. The pictures
# are committed for the integration notes.
.PHONY: ir-map
ir-map: ir-cells
	python3 scripts/ir_map.py --supply 0.7 --limits signoff/$(TOP).limits.toml \
	  --bump-map build/$(TOP)/floorplan/bump_map.csv --cells build/signoff/ir_cells$(SUFFIX).txt \
	  --def build/$(TOP)/final/final.def \
	  --lef build/$(SLICE)/final/pifo_slice.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --voltages build/signoff/$(TOP)/ir/VDD.voltage.csv build/signoff/$(TOP)/ir/VSS.voltage.csv \
	  --out doc/images/ir_map_vdd$(SUFFIX).png doc/images/ir_map_vss$(SUFFIX).png

# SRAM test bypass of release 1.5
# The change stands as a patch in eco/, which make applies to a copy of the
# RTL. The released RTL stays as it is, so the release 1.4 databases still
# rebuild from it.
SRAM_BYPASS_PATCH := eco/sram_bypass.patch
SRAM_BYPASS_RTL_DIR := build/sram_bypass/rtl
SLICE_RTL_SRAM_BYPASS := $(patsubst rtl/%,$(SRAM_BYPASS_RTL_DIR)/%,$(SLICE_RTL))
TOP_RTL_SRAM_BYPASS := $(patsubst rtl/%,$(SRAM_BYPASS_RTL_DIR)/%,$(TOP_RTL))

.PHONY: sram-bypass-rtl
sram-bypass-rtl: $(SRAM_BYPASS_RTL_DIR)/applied.sha256

build/sram_bypass/rtl.sha256: FORCE
	$(call content_stamp,$(sort $(SLICE_RTL) $(TOP_RTL)) $(SRAM_BYPASS_PATCH),)

$(SRAM_BYPASS_RTL_DIR)/applied.sha256: build/sram_bypass/rtl.sha256
	rm -rf $(SRAM_BYPASS_RTL_DIR)
	mkdir -p $(SRAM_BYPASS_RTL_DIR)
	cp -r rtl/. $(SRAM_BYPASS_RTL_DIR)/
	patch -s -p2 -d $(SRAM_BYPASS_RTL_DIR) < $(SRAM_BYPASS_PATCH)
	cp $< $@

$(sort $(SLICE_RTL_SRAM_BYPASS) $(TOP_RTL_SRAM_BYPASS)): $(SRAM_BYPASS_RTL_DIR)/applied.sha256 ;

ifneq ($(wildcard flow/flow.mk),)
include flow/sram_bypass.mk
include flow/handoff_sram_bypass.mk
endif

# Continuous integration
# With the flow in place, CI also places the slice, checks that layout and runs
# the floorplan and scan check. The top is judged on its synthesized netlist.
ifneq ($(wildcard flow/flow.mk),)
CI_LAYOUT := flow-checks $(FLOORPLAN_CHECK)
endif

# Every other grade gets its lock check and the early runs of both levels.
CI_GRADES := $(filter-out 800mhz,$(GRADES))
CI_SIM_STEPS := bench workload-offsets coverage mutants \
  $(foreach grade,$(CI_GRADES),lock-$(grade) workload-offsets-$(grade))
CI_LAYOUT_STEPS := $(CI_LAYOUT) eq early $(foreach grade,$(CI_GRADES),early-$(grade))
CI_STEPS := $(CI_SIM_STEPS) $(CI_LAYOUT_STEPS)
CI_LOGS := build/ci

# The simulation steps and the layout steps share no result but the macro
# views, so they run as two lanes side by side once those stand. Each step
# runs on its own, so that one failure does not hide the rest, and the
# mutant runs leave the layout lane its four threads on 15 cores.
# $(call ci_lane,LANE,STEPS,SETTINGS)
define ci_lane
( for step in $(2); do \
    echo "=== $$step"; \
    if $(MAKE) --no-print-directory $(3) $$step; then echo "=== $$step passed"; else echo "=== $$step FAILED"; fi; \
  done > $(CI_LOGS)/$(1).log 2>&1 )
endef

ci: $(MACRO_VIEWS)
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@$(call ci_lane,sim,$(CI_SIM_STEPS),MUTANT_THREADS=11) & \
	$(call ci_lane,layout,$(CI_LAYOUT_STEPS)) & \
	wait; \
	cat $(CI_LOGS)/sim.log $(CI_LOGS)/layout.log; \
	passed=$$(cat $(CI_LOGS)/*.log | grep -c '^=== .* passed$$'); \
	failed=$$(cat $(CI_LOGS)/*.log | grep -c '^=== .* FAILED$$'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

$(foreach grade,$(GRADES),lock-$(grade) workload-offsets-$(grade) early-$(grade)): %:
	$(MAKE) --no-print-directory GRADE=$(lastword $(subst -, ,$*)) $(patsubst %-$(lastword $(subst -, ,$*)),%,$*)

# Lock check of the grade's configurations
.PHONY: lock
lock:
	$(SIGNOFF) run signoff/$(SLICE).toml -j $(TOOL_THREADS) --only lock --out build/signoff/$(SLICE).lock
	$(SIGNOFF) run signoff/$(TOP).toml -j $(TOOL_THREADS) --only lock --out build/signoff/$(TOP).lock
