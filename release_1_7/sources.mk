# Release 1.7: the frequency loop of the rated grade
# Release 1.6's patched sources are copied to build/release_1_7/src and the
# patches of this folder are applied to the copy. The cases come from the
# model with release 1.7's notch rules.

R17_DIR := build/release_1_7
R17_SRC := $(R17_DIR)/src
R17_PATCHES := $(sort $(wildcard release_1_7/*.patch))
R17_DESIGN := release_1_7/design.json
r17_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(R17_DESIGN)")); print($(1))')
R17_RTL = $(call r17_design," ".join(d["files"]))
R17_BENCH = $(call r17_design," ".join(d["bench"]["files"]))
R17_PERIOD = $(call r17_design,d["clocks"][0]["period_ns"])
R17_CASES := $(R17_DIR)/cases

# A run that outlives its bound is killed and counted as failed.
R17_SIM_SECONDS ?= 900

.PHONY: r17-src r17-cases r17-sim r17-sim-old r17-synth

# Copy release 1.6's sources and apply this release's patches
r17-src: $(R17_SRC)/applied

$(R17_SRC)/applied: $(R16_SRC)/applied $(R17_PATCHES)
	@rm -rf $(R17_DIR)/patched && mkdir -p $(R17_DIR)/patched
	cp -r $(R16_SRC)/rtl $(R16_SRC)/tb $(R16_SRC)/tests $(R17_DIR)/patched/
	@for patch in $(R17_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(R17_DIR)/patched --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@cd $(R17_DIR)/patched && find . -type f | while read -r file; do \
		mkdir -p ../src/$$(dirname $$file); \
		cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	@echo "r17-src: $$(diff -rqN $(R16_SRC)/rtl $(R17_DIR)/patched/rtl | wc -l) RTL files differ from release 1.6"
	@touch $@

$(R17_RTL) $(R17_BENCH): $(R17_SRC)/applied ;

# Write the cases under release 1.7's notch rules
r17-cases: $(R17_CASES)/written

$(R17_CASES)/written: model/gen_cases.py model/nbis_model.py
	@rm -rf $(R17_CASES) && mkdir -p $(R17_CASES)
	@echo "== cases of release 1.7, from $$(date -u +%H:%M:%S)"
	$(PYTHON) model/gen_cases.py -j $(THREADS) --rules 1.7 --out $(R17_CASES)
	@written=$$(ls $(R17_CASES) | wc -l); expected=$$(ls tests/cases | wc -l); \
	echo "r17-cases: $$written case folders, $$expected in tests/cases"; \
	test $$written -eq $$expected
	@touch $@

# Run every bench run of release 1.7, each with its log under sim/
# A run of release_1_7/misses.txt fails as listed only with its listed misses,
# and fails the target if it passes, so that the list stays true.
# $(1): folder of the logs, $(2): design files
R17_MISSES := release_1_7/misses.txt

define r17_runs
	@rm -rf $(1) && mkdir -p $(1)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R17_DESIGN)"))["bench"]["plusargs"]]' > $(1)/runs.txt
	@failed=0; runs=0; listed=0; \
	while read -r args; do \
		runs=$$((runs + 1)); \
		log=$(1)/$$(echo "$$args" | sed 's/ *+case_root=[^ ]*//' | tr -c 'a-z0-9\n' '_' | sed 's/^_*//').log; \
		echo "== $$args, from $$(date -u +%H:%M:%S)"; \
		{ timeout $(R17_SIM_SECONDS) $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(KIT_CELL_MODELS) $(2) $(R17_BENCH),$$args +period_ns=$(R17_PERIOD)) \
			2>&1 || echo "simulator exit $$?"; } > $$log; \
		grep -E '^(MISS|FIGURE notch_update_cycles|BENCH (PASS|FAIL)|simulator exit)' $$log || true; \
		if verdict=$$($(PYTHON) scripts/listed_miss.py --list $(R17_MISSES) --period $(R17_PERIOD) --args "$$args" --log $$log); then \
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

r17-sim: $(R17_RTL) $(R17_BENCH) $(R17_CASES)/written $(R17_MISSES) scripts/listed_miss.py
	$(call r17_runs,$(R17_DIR)/sim,$(R17_RTL))

# Synthesize the patched RTL with the frozen design's script
R17_SYNTH_DIR := $(R17_DIR)/synth
R17_SYNTH_NETLIST := $(R17_SYNTH_DIR)/nbis.v

r17-synth: $(R17_SYNTH_NETLIST)

$(R17_SYNTH_NETLIST): $(R17_RTL) $(SDC) tools/synth.tcl
	@mkdir -p $(R17_SYNTH_DIR)
	@echo "== synthesis of release 1.7, from $$(date -u +%H:%M:%S)"
	timeout 3600 $(SYNTH) $(R17_SYNTH_DIR) $(THREADS) $(R17_RTL) 2>&1 | tee $(R17_SYNTH_DIR)/synth.log
	@cat $(R17_SYNTH_DIR)/results.rpt $(R17_SYNTH_DIR)/units.rpt
