# nbis build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

include tools/tools.mk

THREADS ?= 4
VARIANT ?= reva
PYTHON ?= python3

# Design sources, as design.json lists them
design = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
TOP := nbis
RTL := $(call design," ".join(d["files"]))
BENCH_TOP := $(call design,d["bench"]["top"])
BENCH := $(call design," ".join(d["bench"]["files"]))
CORE_PERIOD := $(call design,d["clocks"][0]["period_ns"])

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_MODELS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Constraints by mode
SDC := constraints/func.sdc constraints/shift.sdc constraints/ports.sdc
FUNC_SDC := constraints/func.sdc

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/nbis.v

SIGNOFF := signoff run signoff/nbis.toml -j $(THREADS)

.PHONY: all lint cases sim synth equiv early bench-signoff eco-bench-signoff check ci signoff signoff-reva signoff-revb clean

all: synth

# Lint the RTL against port shells of the kit's memories
lint:
	@mkdir -p build/lint
	@(echo '/* verilator lint_off UNUSEDSIGNAL */'; echo '/* verilator lint_off UNDRIVEN */'; \
	  echo '/* verilator lint_off DECLFILENAME */'; \
	  for macro in $(MACROS); do \
	    perl -ne 'print if (/^\s*module\b/../\);/) || /^\s*(input|output)\b/ || /^\s*endmodule/' \
	      $(KIT)/sg13g2_sram/verilog/$$macro.v; \
	  done) > build/lint/macros.v
	verilator --lint-only -Wall --top-module $(TOP) build/lint/macros.v $(RTL)

# Test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Run every bench run of design.json on the RTL
sim:
	@mkdir -p build/sim
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > build/sim/runs.txt
	@failed=0; \
	while read -r args; do \
		echo "== $$args"; \
		if $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(RTL) $(BENCH),$$args +period_ns=$(CORE_PERIOD)) 2>&1 | tee build/sim/last.log | tail -n 20; \
			grep -q 'BENCH PASS' build/sim/last.log && ! grep -q 'BENCH FAIL' build/sim/last.log; then \
			echo "passed: $$args"; \
		else \
			echo "failed: $$args"; failed=$$((failed + 1)); \
		fi; \
	done < build/sim/runs.txt; \
	test $$failed -eq 0

# Synthesis at the slow corner
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL) $(SDC) tools/synth.tcl design.json
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_DIR) $(THREADS) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/results.rpt $(SYNTH_DIR)/units.rpt

# Layout stages
-include flow/flow.mk
-include flow/handoff.mk

# Own gate-level tests
-include tests/tests.mk

# Release 1.1 ECO
-include eco/eco.mk

# Cells added between synthesis and the routed layout, by kind
# The layout is read as it stands and never rebuilt from here.
GROWTH_LAYOUT ?= build/layout/$(VARIANT)
GROWTH_SYNTH ?= $(SYNTH_NETLIST)

.PHONY: cell-growth
cell-growth:
	$(PYTHON) scripts/cell_growth.py --synth $(GROWTH_SYNTH) --layout $(GROWTH_LAYOUT) \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --label $(VARIANT) $(GROWTH_COMPARE)

# The last netlist and placement of the stages that CI runs
PLACED_NETLIST ?= build/layout/$(VARIANT)/3_place.v
PLACED_DEF ?= build/layout/$(VARIANT)/3_place.def

# Prove the last netlist of the flow equal to the RTL
# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real folder with its inputs one level below.
EQUIV_DIR := build/equiv

equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST) scripts/strip_scan_out.py
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call EQUIV_REF,$(EQUIV_DIR)/in/ref.v,$(RTL))
	$(PYTHON) scripts/strip_scan_out.py $(PLACED_NETLIST) $(EQUIV_DIR)/in/net.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@sed -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)) && $(EQUIV) job.yaml

# Constraints against the placed design, every mode and corner
early: $(PLACED_DEF)
	$(SIGNOFF) -D variant=$(VARIANT) --early $(PLACED_DEF) --out build/signoff/early-$(VARIANT)

# Lock, design description, bench, coverage and mutants
bench-signoff:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The same for release 1.1, on the patched copy
eco-bench-signoff: eco-src
	$(SIGNOFF_ECO) --only lock,design,bench,coverage,mutants --out build/signoff/eco-bench

# Run make steps in turn, go on after a failure, and count the outcomes
# A step is a target, with its variables joined by colons (layout:VARIANT=revb).
define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
		echo "== $$step, from $$(date -u +%H:%M:%S)"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$(echo $$step | tr ':' ' '); then \
			passed=$$((passed + 1)); outcome=passed; \
		else \
			failed=$$((failed + 1)); outcome=failed; \
		fi; \
		echo "== $$step $$outcome in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Checks of every landing
# eco-bench-signoff runs in the release runs of releases 1.5 and 2.0 instead.
CHECKS := bench-signoff eco-sim-frozen offgrid-long synth place equiv early floorplan-check \
	place:VARIANT=reva:RELEASE=1.2 place:VARIANT=revb:RELEASE=1.2 floorplan-check:VARIANT=reva:RELEASE=1.2 \
	floorplan-check:VARIANT=revb:RELEASE=1.2 floorplan-faults:VARIANT=reva:RELEASE=1.2 \
	r13-sim r13-sim-old r13-mutant \
	r14-sim r14-gates r14-gates-mutant r14-synth place:VARIANT=reva:RELEASE=1.4 place:VARIANT=revb:RELEASE=1.4 \
	floorplan-check:VARIANT=reva:RELEASE=1.4 floorplan-check:VARIANT=revb:RELEASE=1.4 r14-equiv-placed:VARIANT=reva \
	r14-pick r14-pick-mutant \
	r15-tree:VARIANT=reva r15-tree:VARIANT=revb r15-proof r15-proof-widened r15-proof-address \
	router-commands router-commands-fault r20-sim r20-misses-fault r20-synth \
	place:VARIANT=reva:RELEASE=2.0 place:VARIANT=revb:RELEASE=2.0 floorplan-check:VARIANT=reva:RELEASE=2.0 \
	floorplan-check:VARIANT=revb:RELEASE=2.0 early-r20:VARIANT=reva early-r20:VARIANT=revb \
	r20-equiv-placed:VARIANT=reva \
	r16-sim r16-sim-old r16-reset-crossings r16-reset-crossings-old r21-sim r21-misses-fault \
	r17-sim r17-sim-old r22-sim \
	r18-sim r18-sim-old r18-synth reset-crossings:RESET_CROSSINGS_NETLIST=build/release_1_8/synth/nbis.v \
	place:VARIANT=reva:RELEASE=1.8 place:VARIANT=revb:RELEASE=1.8 floorplan-check:VARIANT=reva:RELEASE=1.8 \
	floorplan-check:VARIANT=revb:RELEASE=1.8 early-r18:VARIANT=reva early-r18:VARIANT=revb r18-equiv-placed:VARIANT=reva \
	r23-sim r23-synth reset-crossings:RESET_CROSSINGS_NETLIST=build/release_2_3/synth/nbis.v \
	place:VARIANT=reva:RELEASE=2.3 place:VARIANT=revb:RELEASE=2.3 \
	floorplan-check:VARIANT=reva:RELEASE=2.3 floorplan-check:VARIANT=revb:RELEASE=2.3 early-r23:VARIANT=reva \
	early-r23:VARIANT=revb r23-equiv-placed:VARIANT=reva

check:
	$(call run_steps,$(CHECKS))

ci: check

# Whole sign-off runs of both revisions
# SIGNOFF_FLAGS takes --record, and --release for a release.
SIGNOFF_FLAGS ?=

# A static pattern, since make applies no plain pattern rule to a phony target
signoff-reva signoff-revb: signoff-%:
	$(SIGNOFF) -D variant=$* $(SIGNOFF_FLAGS) --out build/signoff/nbis-$*

# ECO sign-off runs of both revisions, release 1.1
SIGNOFF_ECO := signoff run signoff/nbis_eco.toml -j $(THREADS)

signoff-eco-reva signoff-eco-revb: signoff-eco-%:
	$(SIGNOFF_ECO) -D variant=$* $(SIGNOFF_FLAGS) --out build/signoff/nbis-eco-$*

# Release 1.0's layouts, held to the checkpoint sums of its release run
.PHONY: release-sums
release-sums:
	md5sum -c runs/release_1_0.md5

revision_steps = layout:VARIANT=$(1) floorplan-check:VARIANT=$(1) scan-sim:VARIANT=$(1) \
	reset-sim:VARIANT=$(1) clock-report:VARIANT=$(1) cell-growth:VARIANT=$(1) handoff:VARIANT=$(1)

.PHONY: signoff-prepare signoff-run-reva signoff-run-revb signoff-run-long signoff-run-density

signoff-prepare:
	$(call run_steps,synth $(call revision_steps,reva) $(call revision_steps,revb) release-sums)

eco_steps = eco-layout:VARIANT=$(1) eco-checks:VARIANT=$(1) eco-handoff:VARIANT=$(1) eco-compare-views:VARIANT=$(1) \
	eco-clock-report:VARIANT=$(1) eco-density:VARIANT=$(1)

.PHONY: signoff-run-eco
signoff-run-eco:
	$(call run_steps,eco-src eco-sim eco-sim-frozen eco-synth $(call eco_steps,reva) $(call eco_steps,revb) \
		signoff-eco-reva signoff-eco-revb)

signoff-run-reva signoff-run-revb: signoff-run-%:
	$(call run_steps,signoff-$*)

signoff-run-long:
	$(call run_steps,offgrid-long)

signoff-run-density:
	$(call run_steps,density:VARIANT=reva density:VARIANT=revb)

# Build and check both layouts of release 1.0, then run both sign-off runs,
# the long residue test, the density of both GDS views and the ECO of
# release 1.1 with its own sign-off runs side by side, each logged under
# build/logs.
signoff:
	@mkdir -p build/logs
	@failed=0; \
	$(MAKE) --no-print-directory signoff-prepare 2>&1 | tee build/logs/signoff-prepare.log || failed=$$((failed + 1)); \
	for branch in reva revb long density eco; do \
		$(MAKE) --no-print-directory signoff-run-$$branch > build/logs/signoff-$$branch.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || failed=$$((failed + 1)); done; \
	for branch in prepare reva revb long density eco; do \
		echo "== $$branch, build/logs/signoff-$$branch.log"; \
		grep -E '^(== |[0-9]+ passed|SIGNOFF |density: )' build/logs/signoff-$$branch.log || true; \
	done; \
	echo "make signoff: $$failed of 6 parts failed"; \
	test $$failed -eq 0

# Releases 1.0 and 1.1 rebuilt from their sources and held to the checkpoint
# sums of their release runs
.PHONY: rebuild-releases rebuild-release-reva rebuild-release-revb
rebuild-releases:
	@mkdir -p build/logs
	@failed=0; \
	$(MAKE) --no-print-directory synth eco-src eco-synth 2>&1 | tee build/logs/rebuild-sources.log || failed=$$((failed + 1)); \
	for variant in reva revb; do \
		$(MAKE) --no-print-directory rebuild-release-$$variant > build/logs/rebuild-$$variant.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || failed=$$((failed + 1)); done; \
	for variant in reva revb; do \
		echo "== $$variant, build/logs/rebuild-$$variant.log"; \
		grep -E '^(== |[0-9]+ passed)' build/logs/rebuild-$$variant.log || true; \
	done; \
	md5sum -c runs/release_1_0.md5 runs/release_1_1.md5 || failed=$$((failed + 1)); \
	echo "make rebuild-releases: $$failed parts failed"; \
	test $$failed -eq 0

rebuild-release-reva rebuild-release-revb: rebuild-release-%:
	$(call run_steps,layout:VARIANT=$* eco-layout:VARIANT=$*)

# Release 1.2, release 1.1's function laid out anew
-include flow/release_1_2.mk

# Release 1.3, STATUS bit 7 on release 1.1's function
-include release_1_3/sources.mk

# Release 1.3, a metal-only change of release 1.2 through its spare cells
-include flow/release_1_3.mk

# Release 1.3's mask comparison and its own fault cases
-include flow/release_1_3_checks.mk

# Power by operating state of a laid-out release
-include flow/release_1_4_states.mk

# Power breakdown of release 1.3 by group, unit and register group
-include flow/release_1_4_power.mk

# Release 1.4, release 1.3's function with clock gates
-include release_1_4/sources.mk
-include release_1_4/checks.mk
-include flow/release_1_4.mk
-include tests/pick/pick.mk

# Release 1.6, release 1.4's function with four mends
-include release_1_6/sources.mk
-include release_1_6/bench.mk
-include release_1_6/crossings.mk
-include release_1_6/checks.mk

# Release 1.7, release 1.6's function with the frequency loop mended
-include release_1_7/sources.mk
-include release_1_7/bench.mk
-include release_1_7/checks.mk

# Release 1.8, release 1.7's function with the frequency loop's step rule
# mended far from the tone
-include release_1_8/sources.mk
-include release_1_8/bench.mk
-include release_1_8/checks.mk

# Release 2.0, release 1.4's function as a 137.28 MHz speed grade, and
# releases 2.1 to 2.3, releases 1.6's to 1.8's in the same grade
-include release_2_0/sources.mk
-include release_2_1/sources.mk
-include release_2_1/checks.mk
-include release_2_2/sources.mk
-include release_2_2/checks.mk
-include release_2_3/sources.mk
-include release_2_3/checks.mk
-include release_2_0/checks.mk
-include tools/proof_r20.mk
-include flow/release_2_0_checks.mk

# Release 1.5, release 1.4's RTL with its clock tree built and routed anew
-include flow/release_1_5.mk

# Release 2.0's layouts, sign-off and release run
-include flow/release_2_0.mk

# Releases 1.6 and 2.1, the four mends in both grades
-include flow/release_1_6.mk
-include flow/release_2_1.mk

# Releases 1.7 and 2.2, the frequency loop's mend in both grades
-include flow/release_1_7.mk
-include flow/release_2_2.mk

# Releases 1.8 and 2.3, the frequency loop's step rule mended in both grades
-include flow/release_1_8.mk
-include flow/release_2_3.mk

clean:
	rm -rf build/lint build/sim $(SYNTH_DIR) $(EQUIV_DIR) build/signoff build/layout build/gatesim build/eco \
		build/release_1_2 build/release_1_3 build/release_1_4 build/release_1_5 build/release_1_6 build/release_2_0 \
		build/release_2_1 build/release_1_7 build/release_2_2 build/release_1_8 build/release_2_3
