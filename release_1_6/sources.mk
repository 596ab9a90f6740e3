# Release 1.6: four mends of the rated grade
# Release 1.4's patched sources are copied to build/release_1_6/src and the
# patches of this folder are applied to the copy. The cases come from the
# model with release 1.6's notch rules.

R16_DIR := build/release_1_6
R16_SRC := $(R16_DIR)/src
R16_PATCHES := $(sort $(wildcard release_1_6/*.patch))
R16_DESIGN := release_1_6/design.json
r16_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(R16_DESIGN)")); print($(1))')
R16_RTL = $(call r16_design," ".join(d["files"]))
R16_BENCH = $(call r16_design," ".join(d["bench"]["files"]))
R16_PERIOD = $(call r16_design,d["clocks"][0]["period_ns"])
R16_CASES := $(R16_DIR)/cases

# A run that outlives its bound is killed and counted as failed.
R16_SIM_SECONDS ?= 900

.PHONY: r16-src r16-cases r16-sim r16-sim-old r16-synth

# Copy release 1.4's sources and apply this release's patches
r16-src: $(R16_SRC)/applied

$(R16_SRC)/applied: $(R14_SRC)/applied $(R16_PATCHES)
	@rm -rf $(R16_DIR)/patched && mkdir -p $(R16_DIR)/patched
	cp -r $(R14_SRC)/rtl $(R14_SRC)/tb $(R14_SRC)/tests $(R16_DIR)/patched/
	@for patch in $(R16_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(R16_DIR)/patched --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@cd $(R16_DIR)/patched && find . -type f | while read -r file; do \
		mkdir -p ../src/$$(dirname $$file); \
		cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	@echo "r16-src: $$(diff -rqN $(R14_SRC)/rtl $(R16_DIR)/patched/rtl | wc -l) RTL files differ from release 1.4"
	@touch $@

$(R16_RTL) $(R16_BENCH): $(R16_SRC)/applied ;

# Write the cases under release 1.6's notch rules
r16-cases: $(R16_CASES)/written

$(R16_CASES)/written: model/gen_cases.py model/nbis_model.py
	@rm -rf $(R16_CASES) && mkdir -p $(R16_CASES)
	@echo "== cases of release 1.6, from $$(date -u +%H:%M:%S)"
	$(PYTHON) model/gen_cases.py -j $(THREADS) --rules 1.6 --out $(R16_CASES)
	@written=$$(ls $(R16_CASES) | wc -l); expected=$$(ls tests/cases | wc -l); \
	echo "r16-cases: $$written case folders, $$expected in tests/cases"; \
	test $$written -eq $$expected
	@touch $@

# Run every bench run of release 1.6, each with its log under sim/
# A run of release_1_6/misses.txt fails as listed only with its listed misses,
# and fails the target if it passes, so that the list stays true.
# $(1): folder of the logs, $(2): design files
R16_MISSES := release_1_6/misses.txt

define r16_runs
	@rm -rf $(1) && mkdir -p $(1)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R16_DESIGN)"))["bench"]["plusargs"]]' > $(1)/runs.txt
	@failed=0; runs=0; listed=0; \
	while read -r args; do \
		runs=$$((runs + 1)); \
		log=$(1)/$$(echo "$$args" | sed 's/ *+case_root=[^ ]*//' | tr -c 'a-z0-9\n' '_' | sed 's/^_*//').log; \
		echo "== $$args, from $$(date -u +%H:%M:%S)"; \
		{ timeout $(R16_SIM_SECONDS) $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(KIT_CELL_MODELS) $(2) $(R16_BENCH),$$args +period_ns=$(R16_PERIOD)) \
			2>&1 || echo "simulator exit $$?"; } > $$log; \
		grep -E '^(MISS|FIGURE notch_update_cycles|BENCH (PASS|FAIL)|simulator exit)' $$log || true; \
		if verdict=$$($(PYTHON) scripts/listed_miss.py --list $(R16_MISSES) --period $(R16_PERIOD) --args "$$args" --log $$log); then \
			if [ -n "$$verdict" ]; then \
				echo "failed as listed: $$args, $$verdict"; listed=$$((listed + 1)); \
			else \
				echo "passed: $$args"; \
			fi; \
		else \
			echo "failed: $$args, log $$log$${verdict:+, $$verdict}"; failed=$$((failed + 1)); \
		fi; \
	done < $(1)/runs.txt; \
	echo "$(notdir $(1)): $$failed of $$runs run(s) failed, $$listed more failed as listed"; \
	test $$failed -eq 0
endef

r16-sim: $(R16_RTL) $(R16_BENCH) $(R16_CASES)/written $(R16_MISSES) scripts/listed_miss.py
	$(call r16_runs,$(R16_DIR)/sim,$(R16_RTL))

# Synthesize the patched RTL with the frozen design's script
R16_SYNTH_DIR := $(R16_DIR)/synth
R16_SYNTH_NETLIST := $(R16_SYNTH_DIR)/nbis.v

r16-synth: $(R16_SYNTH_NETLIST)

$(R16_SYNTH_NETLIST): $(R16_RTL) $(SDC) tools/synth.tcl
	@mkdir -p $(R16_SYNTH_DIR)
	@echo "== synthesis of release 1.6, from $$(date -u +%H:%M:%S)"
	timeout 3600 $(SYNTH) $(R16_SYNTH_DIR) $(THREADS) $(R16_RTL) 2>&1 | tee $(R16_SYNTH_DIR)/synth.log
	@cat $(R16_SYNTH_DIR)/results.rpt $(R16_SYNTH_DIR)/units.rpt
