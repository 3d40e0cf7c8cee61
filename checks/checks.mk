# Checks of both levels beside sign-off

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_OUT ?= build/checks$(SUFFIX)
CHECK_CPUS ?=
CHECK_TIMEOUT ?= 1800
CHECK_RUN = timeout $(CHECK_TIMEOUT) $(if $(CHECK_CPUS),taskset -c $(CHECK_CPUS))
CHECK_VIEWER ?= $(or $(LAYOUT_VIEWER),openroad)
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Stage under test
# The routed netlists once both levels have them, else the placed ones. The
# chains are stitched at placement, so their files always come from there.
CHECK_STAGE ?= $(if $(and $(wildcard build/$(SLICE)/final/final.spef),$(wildcard build/$(TOP)/final/final.spef)),final,place)
SLICE_CHECK_NETLIST ?= build/$(SLICE)/$(CHECK_STAGE)/$(CHECK_STAGE).v
TOP_CHECK_NETLIST ?= build/$(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).v
SLICE_CHECK_DEF ?= build/$(SLICE)/$(CHECK_STAGE)/$(CHECK_STAGE).def
TOP_CHECK_DEF ?= build/$(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).def
SLICE_CHAINS ?= build/$(SLICE)/place/scan_chains.txt
TOP_CHAINS ?= build/$(TOP)/cts/scan_chains.txt

OWN_CHECKS := scan-check scan-capture reset-check flat-timing targets-check netlist-bench
# A grade beside the 800 MHz one must keep its footprint
ifneq ($(SUFFIX),)
OWN_CHECKS += footprint-check
endif

.PHONY: own-checks $(OWN_CHECKS) scan-check-slice scan-check-top reset-check-rtl reset-check-netlist \
  scan-check-case scan-capture scan-capture-case sram-read-logic reset-check-case flat-timing-case targets-check-case targets-band-case targets-copies-case\
  drc-nested drc-nested-case netlist-bench netlist-bench-case footprint-check footprint-check-case

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(CHECKS_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# Cell models for netlists
# The kit models its RVT cells only. The LVT and SLVT cells get run-time copies
# under their flavours' names, whose primitives are guarded and so defined once.
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODEL_FILES := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v
CELL_COPIES := build/checks/cells
CELL_MODELS := $(KIT_MODEL_FILES) \
  $(foreach flavour,L SL,$(patsubst $(KIT_MODELS)/%.v,$(CELL_COPIES)/%_$(flavour).v,$(KIT_MODEL_FILES)))

$(CELL_COPIES)/%_L.v: $(KIT_MODELS)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CELL_COPIES)/%_SL.v: $(KIT_MODELS)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Scan shift
# The top is simulated with the slice netlist in all four slices, so the 16
# slice chains are shifted from the top's pins as well as the top's 6.
scan-check:
	@failed=""; \
	for level in slice top; do $(CHECKS_MAKE) scan-check-$$level || failed="$$failed $$level"; done; \
	test -z "$$failed"

scan-check-slice: $(CELL_MODELS)
	mkdir -p $(CHECKS_OUT)/scan/pifo_slice
	tclsh checks/scan_chains.tcl $(CHECKS_OUT)/scan/pifo_slice/scan_chains.svh $(SLICE_CHAINS)
	$(call check_simulation,scan_shift_tb,$(CELL_MODELS) macros/fakeram_256x64.v $(SLICE_CHECK_NETLIST) \
	  checks/scan_shift_tb.sv,$(CHECKS_OUT)/scan/pifo_slice/shift.log,SCAN SHIFT,gates,$(CHECKS_OUT)/scan/pifo_slice,)

scan-check-top: $(CELL_MODELS)
	mkdir -p $(CHECKS_OUT)/scan/iller_pifo
	tclsh checks/scan_chains.tcl $(CHECKS_OUT)/scan/iller_pifo/scan_chains.svh $(TOP_CHAINS) $(SLICE_CHAINS)
	$(call check_simulation,scan_shift_tb,$(CELL_MODELS) macros/fakeram_256x64.v macros/fakeregfile_128x64.v \
	  $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST) checks/scan_shift_tb.sv,$(CHECKS_OUT)/scan/iller_pifo/shift.log,SCAN SHIFT,gates,$(CHECKS_OUT)/scan/iller_pifo,SCAN_TOP)

# Scan capture
# Random loads into all 22 chains, one capture with test_mode high, and the
# unload compared with the RTL clocked once from the same register values.
# The RTL's register list comes from an elaboration of it, and
# checks/scan_capture_masks.txt lists the flops that may unload x, with the
# cause that the check must see.
SCAN_CAPTURE_SEED ?= 1
SCAN_CAPTURE_PATTERNS ?= 128
SCAN_CAPTURE_MASKS ?= checks/scan_capture_masks.txt
SCAN_CAPTURE_WEIGHTS ?=
SCAN_CAPTURE_OUT = $(CHECKS_OUT)/capture
CAPTURE_SLICE_NETLIST ?= $(SLICE_CHECK_NETLIST)
CAPTURE_TOP_NETLIST ?= $(TOP_CHECK_NETLIST)
CAPTURE_RTL ?= $(TOP_RTL)
CAPTURE_MODELS := macros/fakeram_256x64.v macros/fakeregfile_128x64.v

scan-capture: $(CELL_MODELS)
	rm -rf $(SCAN_CAPTURE_OUT)
	mkdir -p $(SCAN_CAPTURE_OUT)
	$(CHECK_RUN) yosys -q -l $(SCAN_CAPTURE_OUT)/elaborate.log -p "read_slang -D SYNTHESIS $(CAPTURE_RTL) $(CAPTURE_MODELS) \
	  tb/cells/icg_model.sv --top iller_pifo; proc; memory_collect; write_json $(SCAN_CAPTURE_OUT)/rtl.json" \
	  > /dev/null 2>&1 || { tail -n 5 $(SCAN_CAPTURE_OUT)/elaborate.log; echo "SCAN CAPTURE FAIL: the RTL did not elaborate"; exit 1; }
	python3 checks/scan_capture.py prepare --rtl-json $(SCAN_CAPTURE_OUT)/rtl.json --top-chains $(TOP_CHAINS) \
	  --slice-chains $(SLICE_CHAINS) --top-netlist $(CAPTURE_TOP_NETLIST) --slice-netlist $(CAPTURE_SLICE_NETLIST) \
	  --seed $(SCAN_CAPTURE_SEED) --patterns $(SCAN_CAPTURE_PATTERNS) \
	  $(foreach weight,$(SCAN_CAPTURE_WEIGHTS),--weight '$(weight)') --out $(SCAN_CAPTURE_OUT)
	$(call check_simulation,scan_capture_tb,tb/cells/icg_model.sv $(CAPTURE_MODELS) $(CAPTURE_RTL) checks/scan_capture_tb.sv \
	  +capture_dir=$(SCAN_CAPTURE_OUT),$(SCAN_CAPTURE_OUT)/reference.log,SCAN CAPTURE RUN,,$(SCAN_CAPTURE_OUT),REFERENCE SYNTHESIS)
	$(call check_simulation,scan_capture_tb,tb/cells/icg_model.sv $(CAPTURE_MODELS) $(CAPTURE_RTL) checks/scan_capture_tb.sv \
	  +capture_dir=$(SCAN_CAPTURE_OUT),$(SCAN_CAPTURE_OUT)/known_sram.log,SCAN CAPTURE RUN,,$(SCAN_CAPTURE_OUT),REFERENCE KNOWN_SRAM SYNTHESIS)
	$(call check_simulation,scan_capture_tb,$(CELL_MODELS) $(CAPTURE_MODELS) $(CAPTURE_SLICE_NETLIST) $(CAPTURE_TOP_NETLIST) \
	  checks/scan_capture_tb.sv +capture_dir=$(SCAN_CAPTURE_OUT),$(SCAN_CAPTURE_OUT)/netlist.log,SCAN CAPTURE RUN,gates,$(SCAN_CAPTURE_OUT),)
	python3 checks/scan_capture.py judge --map $(SCAN_CAPTURE_OUT)/map.json --masks $(SCAN_CAPTURE_MASKS) \
	  --expected $(SCAN_CAPTURE_OUT)/expected.txt --expected-known-sram $(SCAN_CAPTURE_OUT)/expected_known_sram.txt --unloaded $(SCAN_CAPTURE_OUT)/unloaded.txt \
	  --load $(SCAN_CAPTURE_OUT)/load.txt --loaded $(SCAN_CAPTURE_OUT)/loaded.txt > $(SCAN_CAPTURE_OUT)/summary.txt; \
	  status=$$?; cat $(SCAN_CAPTURE_OUT)/summary.txt; exit $$status

# Logic on both sides of the SRAMs
# The cells between every SRAM read-data pin and the flops that capture it,
# traced in each level's netlist, and how many of them also reach a BIST
# flop. Scan cannot test them while the arrays hold unknown data. The cells
# in front of the SRAMs' other pins are traced back to flops and ports, and
# counted as observed where they reach a scan flop with test_mode held at 1.
# SRAM_READ_BYPASS can name netlists with the test bypass, which are then
# counted beside the others.
SRAM_READ_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_READ_BYPASS ?=

sram-read-logic:
	mkdir -p $(CHECKS_OUT)
	$(CHECK_RUN) python3 checks/sram_read_logic.py --level pifo_slice=$(SLICE_CHECK_NETLIST) --level iller_pifo=$(TOP_CHECK_NETLIST) \
	  $(SRAM_READ_BYPASS) --chains pifo_slice=$(SLICE_CHAINS) --chains iller_pifo=$(TOP_CHAINS) \
	  --lef $(SRAM_READ_LEFS) --bist u_slice_bist. u_mbist. > $(CHECKS_OUT)/sram_read_logic.txt; \
	  status=$$?; cat $(CHECKS_OUT)/sram_read_logic.txt; exit $$status

# Four-state reset
RESET_RTL ?= $(TOP_RTL)

reset-check:
	@failed=""; \
	for view in rtl netlist; do $(CHECKS_MAKE) reset-check-$$view || failed="$$failed $$view"; done; \
	test -z "$$failed"

reset-check-rtl:
	$(call check_simulation,reset_tb,tb/cells/icg_model.sv macros/fakeram_256x64.v macros/fakeregfile_128x64.v \
	  $(RESET_RTL) checks/reset_tb.sv,$(CHECKS_OUT)/reset/rtl.log,RESET CHECK,,,)

reset-check-netlist: $(CELL_MODELS)
	$(call check_simulation,reset_tb,$(CELL_MODELS) macros/fakeram_256x64.v macros/fakeregfile_128x64.v \
	  $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST) checks/reset_tb.sv,$(CHECKS_OUT)/reset/netlist.log,RESET CHECK,gates,,)

# The bench on both netlists
# Every run of the sign-off bench with the top's netlist and the slice's
# netlist in all four slices. Sign-off's own gate-level runs take the other
# level as RTL.
NETLIST_BENCH_SLICE ?= $(SLICE_CHECK_NETLIST)

netlist-bench: $(CELL_MODELS)
	$(call bench_on_netlists,$(CELL_MODELS) tb/cells/icg_model.sv macros/fakeram_256x64.v macros/fakeregfile_128x64.v \
	  $(NETLIST_BENCH_SLICE) $(TOP_CHECK_NETLIST) $(BENCH_FILES),$(CHECKS_OUT)/netlist_bench)

# Flat timing
# Placed levels are timed on wires estimated from their placement, routed
# levels on their extracted parasitics.
FLAT_MODES ?= func mbist shift
FLAT_CORNERS ?= slow fast
FLAT_SDC_DIR ?= constraints/$(TOP)
FLAT_OUT = $(CHECKS_OUT)/timing
FLAT_RUNS = $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS)))

ifeq ($(CHECK_STAGE),place)
SLICE_CHECK_SPEF ?= $(FLAT_OUT)/pifo_slice_place.spef
TOP_CHECK_SPEF ?= $(FLAT_OUT)/iller_pifo_place.spef
else
SLICE_CHECK_SPEF ?= build/$(SLICE)/$(CHECK_STAGE)/$(CHECK_STAGE).spef
TOP_CHECK_SPEF ?= build/$(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).spef
endif

flat-timing:
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/summary.txt
ifeq ($(CHECK_STAGE),place)
	LEVEL=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(SLICE_CHECK_DEF) SPEF_FILE=$(SLICE_CHECK_SPEF) \
	  $(CHECK_RUN) $(PNR_RUN) checks/wire_estimate.tcl > $(FLAT_OUT)/pifo_slice_wires.log 2>&1 \
	  || { tail -n 5 $(FLAT_OUT)/pifo_slice_wires.log; exit 1; }
	LEVEL=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(TOP_CHECK_DEF) SPEF_FILE=$(TOP_CHECK_SPEF) \
	  SLICE_VIEWS=$(dir $(SLICE_CHECK_DEF)) $(CHECK_RUN) $(PNR_RUN) checks/wire_estimate.tcl > $(FLAT_OUT)/iller_pifo_wires.log 2>&1 \
	  || { tail -n 5 $(FLAT_OUT)/iller_pifo_wires.log; exit 1; }
	echo "Placed netlists ($(TOP_CHECK_NETLIST), $(SLICE_CHECK_NETLIST)) with wires estimated from placement and ideal clocks" \
	  > $(FLAT_OUT)/summary.txt
else
	echo "$(CHECK_STAGE) netlists ($(TOP_CHECK_NETLIST), $(SLICE_CHECK_NETLIST)) with their parasitics and propagated clocks" \
	  > $(FLAT_OUT)/summary.txt
endif
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_OUT)/$${mode}_$$corner.log; \
	  LEVEL=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$mode CORNER=$$corner STAGE=$(CHECK_STAGE) \
	    TOP_NETLIST=$(TOP_CHECK_NETLIST) SLICE_NETLIST=$(SLICE_CHECK_NETLIST) TOP_SPEF=$(TOP_CHECK_SPEF) \
	    SLICE_SPEF=$(SLICE_CHECK_SPEF) SDC_FILE=$(FLAT_SDC_DIR)/$$mode.sdc \
	    $(CHECK_RUN) $(PNR_RUN) checks/flat_timing.tcl > $$log 2>&1; \
	  grep -h '^FLAT TIMING ' $$log >> $(FLAT_OUT)/summary.txt \
	    || echo "FLAT TIMING FAIL $$mode $$corner: no result, see $$log" >> $(FLAT_OUT)/summary.txt; \
	done; done
	cat $(FLAT_OUT)/summary.txt
	test "$$(grep -c '^FLAT TIMING PASS ' $(FLAT_OUT)/summary.txt)" -eq $(FLAT_RUNS)
	! grep -q '^FLAT TIMING FAIL' $(FLAT_OUT)/summary.txt

# Cell targets, and the floorplan targets of the placed slice
# The cell band belongs to the 800 MHz grade. Another grade reports its count.
CELL_BAND := $(if $(SUFFIX),reported,held)
targets-check:
	mkdir -p $(CHECKS_OUT)/targets
	tclsh checks/cell_targets.tcl $(SLICE_CHECK_DEF) $(TOP_CHECK_DEF) $(CELL_BAND) > $(CHECKS_OUT)/targets/cells.txt 2>&1; \
	  cells=$$?; cat $(CHECKS_OUT)/targets/cells.txt; \
	  LEVEL=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=build/$(SLICE)/place/place.def \
	    $(CHECK_RUN) $(CHECK_VIEWER) -no_splash -exit scripts/check_layout.tcl > $(CHECKS_OUT)/targets/layout.txt 2>&1; \
	  layout=$$?; grep -E '^(PASS|FAIL) +(outline|utilization) |^LAYOUT CHECK' $(CHECKS_OUT)/targets/layout.txt; \
	  test $$cells -eq 0 -a $$layout -eq 0

# Footprint of a grade
# Both levels and the bump map of the grade against those of the 800 MHz
# grade's routed layouts, which the grade must drop in for.
FOOTPRINT_MACROS ?= fakeram_256x64 fakeregfile_128x64 pifo_slice
REFERENCE_SLICE_DEF ?= build/pifo_slice/final/final.def
CANDIDATE_SLICE_DEF ?= $(SLICE_CHECK_DEF)
REFERENCE_TOP_DEF ?= build/iller_pifo/final/final.def
CANDIDATE_TOP_DEF ?= $(TOP_CHECK_DEF)
REFERENCE_BUMP_MAP ?= build/iller_pifo/floorplan/bump_map.csv
CANDIDATE_BUMP_MAP ?= build/$(TOP)/floorplan/bump_map.csv

footprint-check:
	mkdir -p $(CHECKS_OUT)/footprint
	python3 checks/footprint_check.py --macros $(FOOTPRINT_MACROS) \
	  --level pifo_slice=$(REFERENCE_SLICE_DEF):$(CANDIDATE_SLICE_DEF) \
	  --level iller_pifo=$(REFERENCE_TOP_DEF):$(CANDIDATE_TOP_DEF) \
	  --bump-map iller_pifo=$(REFERENCE_BUMP_MAP):$(CANDIDATE_BUMP_MAP) > $(CHECKS_OUT)/footprint/check.txt; \
	  status=$$?; cat $(CHECKS_OUT)/footprint/check.txt; exit $$status

# DRC of the SRAMs inside the slices
# Sign-off draws an SRAM without layout as its LEF pins and leaves out the
# markers among them, but only at the level that places the SRAM. At the top
# the slices' SRAMs are not drawn, so the slice's vias on their pins stand
# alone. This check passes only when every marker of each rule that fails the
# top's DRC lies on a pin of an SRAM inside a slice.
NESTED_MACRO_LEF ?= $(PLATFORM_DIR)/lef/fakeram_256x64.lef
TOP_SIGNOFF ?= build/signoff/$(TOP)

NESTED_STAGE ?= final

drc-nested:
	python3 checks/nested_abstracts.py --report $(TOP_SIGNOFF)/report.json --violations $(TOP_SIGNOFF)/drc/violations.txt \
	  --top-def build/$(TOP)/$(NESTED_STAGE)/$(NESTED_STAGE).def --block pifo_slice \
	  --block-def build/$(SLICE)/$(NESTED_STAGE)/$(NESTED_STAGE).def \
	  --macro fakeram_256x64 --macro-lef $(NESTED_MACRO_LEF)

# The same on the ECO'd top's last sign-off run
.PHONY: drc-nested-sram-bypass
drc-nested-sram-bypass:
	$(CHECKS_MAKE) drc-nested TOP_SIGNOFF=build/signoff/$(TOP)_sram_bypass NESTED_STAGE=sram_bypass

# Bad inputs
# Each of these runs a check on an input of tests/cases and must fail.
CASES := tests/cases
CASES_OUT := $(CHECKS_OUT)/cases

scan-check-case:
	mkdir -p $(CASES_OUT)/scan_swapped_flops
	sed -f $(CASES)/scan_swapped_flops/swap.sed $(SLICE_CHAINS) > $(CASES_OUT)/scan_swapped_flops/scan_chains.txt
	$(CHECKS_MAKE) scan-check-slice CHECKS_OUT=$(CASES_OUT)/scan_swapped_flops \
	  SLICE_CHAINS=$(CASES_OUT)/scan_swapped_flops/scan_chains.txt

reset-check-case:
	$(CHECKS_MAKE) reset-check-rtl CHECKS_OUT=$(CASES_OUT)/reset_unknown_drop \
	  RESET_RTL=$(CASES)/reset_unknown_drop/iller_pifo.sv

flat-timing-case:
	$(CHECKS_MAKE) flat-timing CHECKS_OUT=$(CASES_OUT)/timing_tight_clock \
	  FLAT_SDC_DIR=$(CASES)/timing_tight_clock FLAT_MODES=func FLAT_CORNERS=slow

drc-nested-case:
	python3 checks/nested_abstracts.py --report $(CASES)/drc_marker_off_pins/report.json \
	  --violations $(CASES)/drc_marker_off_pins/violations.txt --top-def $(CASES)/drc_marker_off_pins/top.def \
	  --block pifo_slice --block-def $(CASES)/drc_marker_off_pins/block.def \
	  --macro fakeram_256x64 --macro-lef $(NESTED_MACRO_LEF)

targets-check-case:
	tclsh checks/cell_targets.tcl $(CASES)/targets_slvt_heavy/place.def $(TOP_CHECK_DEF)

netlist-bench-case:
	mkdir -p $(CASES_OUT)/netlist_inverted_rank_bit
	sed -f $(CASES)/netlist_inverted_rank_bit/invert.sed $(SLICE_CHECK_NETLIST) \
	  > $(CASES_OUT)/netlist_inverted_rank_bit/pifo_slice.v
	if cmp -s $(SLICE_CHECK_NETLIST) $(CASES_OUT)/netlist_inverted_rank_bit/pifo_slice.v; then \
	  echo "the case's edit matched nothing in $(SLICE_CHECK_NETLIST)"; exit 1; fi
	$(CHECKS_MAKE) netlist-bench CHECKS_OUT=$(CASES_OUT)/netlist_inverted_rank_bit \
	  NETLIST_BENCH_SLICE=$(CASES_OUT)/netlist_inverted_rank_bit/pifo_slice.v

targets-band-case:
	tclsh checks/cell_targets.tcl $(SLICE_CHECK_DEF) $(CASES)/targets_outside_band/top.def

targets-copies-case:
	mkdir -p $(CASES_OUT)/targets_three_slices
	awk -f $(CASES)/targets_three_slices/drop_slice.awk $(TOP_CHECK_DEF) > $(CASES_OUT)/targets_three_slices/top.def
	tclsh checks/cell_targets.tcl $(SLICE_CHECK_DEF) $(CASES_OUT)/targets_three_slices/top.def

# Scan capture on bad inputs
# A slice netlist with one clock gate's test enable tied low, one with the
# test_mode input tied low where the gates' test enable is formed, one with an
# inverter in front of one flop's D pin, each made by an awk script of the
# case, and a mask list with one false entry. The check must fail on each
# with the line of the case's .expected file.
SCAN_CAPTURE_CASE := $(CASES)/scan_capture_faults
SCAN_CAPTURE_CASE_OUT := $(CASES_OUT)/scan_capture_faults

scan-capture-case:
	@unmet=""; \
	for edit in tie_gate_enable test_mode_stuck_low invert_flop_input false_mask; do \
	  out=$(SCAN_CAPTURE_CASE_OUT)/$$edit; rm -rf $$out; mkdir -p $$out; \
	  netlist=$(CAPTURE_SLICE_NETLIST); masks=$(SCAN_CAPTURE_MASKS); \
	  if [ -f $(SCAN_CAPTURE_CASE)/$$edit.awk ]; then \
	    netlist=$$out/pifo_slice.v; \
	    awk -f $(SCAN_CAPTURE_CASE)/$$edit.awk $(CAPTURE_SLICE_NETLIST) > $$netlist || exit 1; \
	  else \
	    masks=$$out/masks.txt; cat $(SCAN_CAPTURE_MASKS) $(SCAN_CAPTURE_CASE)/$$edit.txt > $$masks; \
	  fi; \
	  if $(CHECKS_MAKE) scan-capture CHECKS_OUT=$$out CAPTURE_SLICE_NETLIST=$$netlist SCAN_CAPTURE_MASKS=$$masks \
	    > $$out/check.log 2>&1; then \
	    echo "SCAN CAPTURE CASE: the check passed $$edit"; unmet="$$unmet $$edit"; \
	  elif grep -E -f $(SCAN_CAPTURE_CASE)/$$edit.expected $$out/capture/summary.txt; then \
	    echo "SCAN CAPTURE CASE: $$edit failed as expected"; \
	  else \
	    echo "SCAN CAPTURE CASE: $$edit failed without the line of $$edit.expected"; unmet="$$unmet $$edit"; \
	  fi; \
	done; \
	if [ -n "$$unmet" ]; then echo "SCAN CAPTURE CASE FAIL:$$unmet"; exit 1; fi; \
	echo "SCAN CAPTURE CASE PASS: the check failed on the tied clock gate, test_mode held low, the inverted flop input and the false mask"

# Moved pin and turned SRAM
# Each edit is made to a copy of the slice's reference DEF, which is then
# checked against the reference. The case passes only when the check fails on
# each copy with the line of the edit's .expected file.
FOOTPRINT_CASE := $(CASES)/footprint_moved_pin
FOOTPRINT_CASE_OUT := $(CASES_OUT)/footprint_moved_pin

footprint-check-case:
	mkdir -p $(FOOTPRINT_CASE_OUT)
	@unmet=""; \
	for edit in move_pin turn_macro; do \
	  awk -f $(FOOTPRINT_CASE)/$$edit.awk $(REFERENCE_SLICE_DEF) > $(FOOTPRINT_CASE_OUT)/$$edit.def || exit 1; \
	  python3 checks/footprint_check.py --macros $(FOOTPRINT_MACROS) \
	    --level pifo_slice=$(REFERENCE_SLICE_DEF):$(FOOTPRINT_CASE_OUT)/$$edit.def > $(FOOTPRINT_CASE_OUT)/$$edit.txt; \
	  status=$$?; cat $(FOOTPRINT_CASE_OUT)/$$edit.txt; \
	  if [ $$status -eq 0 ]; then echo "FOOTPRINT CASE: the check passed $$edit"; unmet="$$unmet $$edit"; \
	  elif ! grep -qxF -f $(FOOTPRINT_CASE)/$$edit.expected $(FOOTPRINT_CASE_OUT)/$$edit.txt; then \
	    echo "FOOTPRINT CASE: $$edit failed without the line of $$edit.expected"; unmet="$$unmet $$edit"; fi; \
	done; \
	if [ -n "$$unmet" ]; then echo "FOOTPRINT CASE FAIL:$$unmet"; exit 1; fi; \
	echo "FOOTPRINT CASE PASS: the check failed on the moved pin and on the turned SRAM"

# Stuck-at faults off the scan chains
# Each flop of the top's netlist that no chain file lists gets a stuck-at-0
# and a stuck-at-1 on its output, one fault a run. checks/off_chain_faults.py
# writes a module, bound into the netlist, that forces the fault named by
# +fault=N, so one compiled model serves every run. The first run without a
# fault builds it alone. Each fault runs the bench's reset and TAP runs on
# both netlists and is detected where a run ends in BENCH FAIL or exits
# non-zero. An undetected fault is listed, not failed. The check fails where
# a run without a fault does not pass, a run ends without a verdict, a fault
# is not applied or the control fault goes undetected.
OFF_CHAIN_TESTS ?= resets trst_crossing mbist
OFF_CHAIN_CONTROL ?= u_tap.mbist_run/1
OFF_CHAIN_JOBS ?= 6
OFF_CHAIN_OUT = $(CHECKS_OUT)/off_chain
OFF_CHAIN_SOURCES = $(CELL_MODELS) tb/cells/icg_model.sv macros/fakeram_256x64.v macros/fakeregfile_128x64.v \
  $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(BENCH_FILES) $(OFF_CHAIN_OUT)/off_chain_faults.sv
OFF_CHAIN_RUN = log=$(OFF_CHAIN_OUT)/logs/$$0_$$1.log; shift; \
  $(CHECK_RUN) $(call netlist_bench_command,$(OFF_CHAIN_SOURCES),$(OFF_CHAIN_OUT)/model) "$$@" > $$log 2>&1 < /dev/null; \
  echo "EXIT $$?" >> $$log

.PHONY: off-chain-faults
off-chain-faults: TOOL_THREADS := 1
off-chain-faults: $(CELL_MODELS)
	rm -rf $(OFF_CHAIN_OUT)
	mkdir -p $(OFF_CHAIN_OUT)/logs
	python3 checks/off_chain_faults.py prepare --top-netlist $(TOP_CHECK_NETLIST) --top-chains $(TOP_CHAINS) \
	  --slice-netlist $(SLICE_CHECK_NETLIST) --slice-chains $(SLICE_CHAINS) --design designs/iller_pifo.json \
	  --tests $(OFF_CHAIN_TESTS) --out $(OFF_CHAIN_OUT)
	@head -n 1 $(OFF_CHAIN_OUT)/clean.txt | xargs -r -L 1 sh -c '$(OFF_CHAIN_RUN)'
	@tail -n +2 $(OFF_CHAIN_OUT)/clean.txt | xargs -r -P $(OFF_CHAIN_JOBS) -L 1 sh -c '$(OFF_CHAIN_RUN)'
	python3 checks/off_chain_faults.py judge --out $(OFF_CHAIN_OUT) --clean
	@xargs -r -P $(OFF_CHAIN_JOBS) -L 1 sh -c '$(OFF_CHAIN_RUN)' < $(OFF_CHAIN_OUT)/runs.txt
	python3 checks/off_chain_faults.py judge --out $(OFF_CHAIN_OUT) --control $(OFF_CHAIN_CONTROL) \
	  > $(OFF_CHAIN_OUT)/summary.txt; status=$$?; cat $(OFF_CHAIN_OUT)/summary.txt; exit $$status

# SRAM test bypass of release 1.5
# The ECO'd netlists, DEFs and parasitics of both levels, with the patched
# RTL where a check reads RTL. The capture runs with a mask list without
# entries, so every scan flop must unload a known value equal to the RTL's.
SRAM_BYPASS_STAGE := sram_bypass
SRAM_BYPASS_OUT := build/checks_sram_bypass$(SUFFIX)
SRAM_BYPASS_SLICE_NETLIST := build/$(SLICE)/$(SRAM_BYPASS_STAGE)/$(SRAM_BYPASS_STAGE).v
SRAM_BYPASS_MASKS := checks/scan_capture_masks_sram_bypass.txt
# Each flop of SRAM_BYPASS_WEIGHTS at 1 halts a slice's functional logic,
# which with even loads happens in seven captures of eight. A bucket SRAM's
# read data then reached the insert register in under 1% of the slices'
# captures, and the removed fold of the case below went unseen in 128
# patterns. Loaded with a 1 at a chance of 1/16 each, they leave about four
# captures in five running.
SRAM_BYPASS_WEIGHTS := u_slice?.u_slice_in.bist_run_q=0.0625 u_slice?.bist_seen=0.0625 \
  u_slice?.u_slice_bist.bist_active=0.0625
SRAM_BYPASS_SETTINGS = CHECK_STAGE=$(SRAM_BYPASS_STAGE) CAPTURE_RTL="$(TOP_RTL_SRAM_BYPASS)" \
  RESET_RTL="$(TOP_RTL_SRAM_BYPASS)" SCAN_CAPTURE_MASKS=$(SRAM_BYPASS_MASKS) \
  SCAN_CAPTURE_WEIGHTS="$(SRAM_BYPASS_WEIGHTS)" \
  REFERENCE_SLICE_DEF=build/pifo_slice/$(SRAM_BYPASS_STAGE)/$(SRAM_BYPASS_STAGE).def \
  REFERENCE_TOP_DEF=build/iller_pifo/$(SRAM_BYPASS_STAGE)/$(SRAM_BYPASS_STAGE).def

.PHONY: own-checks-sram-bypass scan-capture-sram-bypass scan-capture-sram-bypass-case sram-read-logic-sram-bypass \
  sram-read-logic-case

# The own checks on the ECO'd stage, the 1 GHz footprint against the
# 800 MHz grade's ECO
own-checks-sram-bypass: sram-bypass-rtl
	$(CHECKS_MAKE) own-checks $(SRAM_BYPASS_SETTINGS) CHECKS_OUT=$(SRAM_BYPASS_OUT)

scan-capture-sram-bypass: sram-bypass-rtl
	$(CHECKS_MAKE) scan-capture $(SRAM_BYPASS_SETTINGS) CHECKS_OUT=$(SRAM_BYPASS_OUT)

# The released netlists of the grade beside the ECO'd ones
sram-read-logic-sram-bypass:
	$(CHECKS_MAKE) sram-read-logic CHECKS_OUT=$(SRAM_BYPASS_OUT) SRAM_READ_BYPASS="--bypass pifo_slice=$(SRAM_BYPASS_SLICE_NETLIST) \
	  --bypass iller_pifo=build/$(TOP)/$(SRAM_BYPASS_STAGE)/$(SRAM_BYPASS_STAGE).v"

# Bad ECO'd slices
# $(call slice_netlist_cases,LABEL,CASE_DIR,OUT_DIR,EDITS,CHECK,RESULT,WHAT)
# makes a copy of the ECO'd slice netlist for each edit by the edit's awk
# script, runs the CHECK target and its settings on it ($$out is the edit's
# folder) and passes only when the check fails with a line of the edit's
# .expected file in RESULT, a file of the edit's folder.
define slice_netlist_cases
	@unmet=""; \
	for edit in $(4); do \
	  out=$(3)/$$edit; rm -rf $$out; mkdir -p $$out; \
	  awk -f $(2)/$$edit.awk $(SRAM_BYPASS_SLICE_NETLIST) > $$out/pifo_slice.v || exit 1; \
	  if $(CHECKS_MAKE) $(strip $(5)) CHECKS_OUT=$$out > $$out/check.log 2>&1; then \
	    echo "$(1): the check passed $$edit"; unmet="$$unmet $$edit"; \
	  elif grep -m 1 -E -f $(2)/$$edit.expected $$out/$(6); then \
	    echo "$(1): $$edit failed as expected"; \
	  else \
	    echo "$(1): $$edit failed without the line of $$edit.expected"; unmet="$$unmet $$edit"; \
	  fi; \
	done; \
	if [ -n "$$unmet" ]; then echo "$(1) FAIL:$$unmet"; exit 1; fi; \
	echo "$(1) PASS: $(strip $(7))"
endef

# The count on unreadable netlists
# An assign statement, and a cell that no LEF holds, each in a copy of the
# ECO'd slice netlist. The count must stop with the line of the edit's
# .expected file.
SRAM_READ_CASE := $(CASES)/sram_read_logic_unreadable
SRAM_READ_CASE_OUT := $(SRAM_BYPASS_OUT)/cases/sram_read_logic_unreadable

sram-read-logic-case:
	$(call slice_netlist_cases,SRAM READ LOGIC CASE,$(SRAM_READ_CASE),$(SRAM_READ_CASE_OUT),add_assign unknown_cell,\
	  sram-read-logic SLICE_CHECK_NETLIST=$$out/pifo_slice.v,sram_read_logic.txt,\
	  the count stopped on the assign statement and on the cell without LEF pins)

# Scan capture on bad ECO'd slices
# One bucket SRAM's bypass select tied low, so that its read data stays the
# array's, and the XOR that folds address bit 3 into read bit 5 of another
# bucket SRAM removed. The check must fail on each with the line of the
# case's .expected file.
SRAM_BYPASS_CASE := $(CASES)/scan_capture_sram_bypass
SRAM_BYPASS_CASE_OUT := $(SRAM_BYPASS_OUT)/cases/scan_capture_sram_bypass

scan-capture-sram-bypass-case: sram-bypass-rtl
	$(call slice_netlist_cases,SCAN CAPTURE CASE,$(SRAM_BYPASS_CASE),$(SRAM_BYPASS_CASE_OUT),tie_bypass_select remove_fold,\
	  scan-capture $(SRAM_BYPASS_SETTINGS) CAPTURE_SLICE_NETLIST=$$out/pifo_slice.v,capture/summary.txt,\
	  the check failed on the bypass select tied low and on the removed fold)

# BIST with test_mode held high
# The bench's mbist run with checks/test_mode_high.sv bound into the block,
# which holds test_mode at 1 while the run bit is set. On the patched RTL
# the bypass returns the write data in place of the array's, so the run
# must end in BENCH FAIL, and the bench's first error must be its BIST
# failure. The same run on the released RTL is reported, and there
# test_mode only opens the clock gates.
BIST_TEST_MODE_OUT = $(SRAM_BYPASS_OUT)/bist_test_mode
BIST_TEST_MODE_RTL ?= patched
bist_test_mode_rtl_patched = $(TOP_RTL_SRAM_BYPASS)
bist_test_mode_rtl_released = $(TOP_RTL)
BIST_FAILURE := ^ERROR cycle [0-9]+: BIST reports a failure: MBIST_STAT

.PHONY: bist-test-mode bist-test-mode-run bist-test-mode-case

bist-test-mode: sram-bypass-rtl
	@rm -rf $(BIST_TEST_MODE_OUT); mkdir -p $(BIST_TEST_MODE_OUT); \
	failed=""; \
	for rtl in patched released; do \
	  log=$(BIST_TEST_MODE_OUT)/$$rtl.log; \
	  $(CHECK_RUN) $(CHECKS_MAKE) -s bist-test-mode-run BIST_TEST_MODE_RTL=$$rtl > $(BIST_TEST_MODE_OUT)/$$rtl.make.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  status_line=$$(grep -m 1 '^MBIST_STAT ' $$log | cut -d ' ' -f 2); \
	  first_error=$$(grep -m 1 '^ERROR cycle ' $$log | sed -e 's/^ERROR cycle [0-9]*: //'); \
	  echo "BIST TEST MODE $$rtl RTL: exit $$status, $${verdict:-no verdict}, MBIST_STAT $${status_line:-not read}$${first_error:+, first error: $$first_error}"; \
	  held=yes; grep -q '^TEST MODE HIGH applied' $$log || { held=no; echo "BIST TEST MODE $$rtl RTL: test_mode was not held high"; }; \
	  if [ $$held = no ] || [ -z "$$verdict" ]; then failed="$$failed $$rtl"; \
	  elif [ $$rtl = patched ] && ! { [ $$status -ne 0 ] && [ "$$verdict" = "BENCH FAIL" ] \
	    && grep -m 1 '^ERROR cycle ' $$log | grep -qE '$(BIST_FAILURE)'; }; then failed="$$failed $$rtl"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "BIST TEST MODE FAIL:$$failed"; exit 1; fi; \
	echo "BIST TEST MODE PASS: with test_mode high the patched RTL fails its BIST"

bist-test-mode-run: BENCH_SOURCES = $(bist_test_mode_rtl_$(BIST_TEST_MODE_RTL)) $(BENCH_FILES) checks/test_mode_high.sv
bist-test-mode-run:
	$(call simulate,+test=mbist,$(BIST_TEST_MODE_OUT)/$(BIST_TEST_MODE_RTL).log)

# The same with every wrapper's test_mode tied low in the patched RTL, so
# that the bypass never opens and BIST passes. The check must fail with the
# line of the case's .expected file.
BIST_TEST_MODE_CASE := $(CASES)/bist_test_mode_bypass_off
BIST_TEST_MODE_CASE_OUT := $(SRAM_BYPASS_OUT)/cases/bist_test_mode_bypass_off
BIST_TEST_MODE_CASE_FILES := slice/pifo_slice.sv top/iller_pifo.sv
BIST_TEST_MODE_CASE_RTL = $(patsubst $(SRAM_BYPASS_RTL_DIR)/top/iller_pifo.sv,$(BIST_TEST_MODE_CASE_OUT)/top/iller_pifo.sv,\
  $(patsubst $(SRAM_BYPASS_RTL_DIR)/slice/pifo_slice.sv,$(BIST_TEST_MODE_CASE_OUT)/slice/pifo_slice.sv,$(TOP_RTL_SRAM_BYPASS)))

bist-test-mode-case: sram-bypass-rtl
	@rm -rf $(BIST_TEST_MODE_CASE_OUT); mkdir -p $(BIST_TEST_MODE_CASE_OUT)/slice $(BIST_TEST_MODE_CASE_OUT)/top; \
	for file in $(BIST_TEST_MODE_CASE_FILES); do \
	  sed -f $(BIST_TEST_MODE_CASE)/bypass_off.sed $(SRAM_BYPASS_RTL_DIR)/$$file > $(BIST_TEST_MODE_CASE_OUT)/$$file; \
	  if cmp -s $(SRAM_BYPASS_RTL_DIR)/$$file $(BIST_TEST_MODE_CASE_OUT)/$$file; then \
	    echo "BIST TEST MODE CASE: the edit matched nothing in $$file"; exit 1; fi; \
	done; \
	if $(CHECKS_MAKE) bist-test-mode BIST_TEST_MODE_OUT=$(BIST_TEST_MODE_CASE_OUT)/run \
	  bist_test_mode_rtl_patched="$(strip $(BIST_TEST_MODE_CASE_RTL))" \
	  > $(BIST_TEST_MODE_CASE_OUT)/check.log 2>&1; then \
	  echo "BIST TEST MODE CASE FAIL: the check passed with every bypass held off"; exit 1; \
	elif grep -E -f $(BIST_TEST_MODE_CASE)/bist_test_mode.expected $(BIST_TEST_MODE_CASE_OUT)/check.log; then \
	  echo "BIST TEST MODE CASE PASS: the check failed with every bypass held off"; \
	else \
	  echo "BIST TEST MODE CASE FAIL: the check failed without the line of bist_test_mode.expected"; exit 1; \
	fi
