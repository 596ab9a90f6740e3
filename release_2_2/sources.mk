# Release 2.2: the speed grade of release 1.7
# Release 1.7's patched sources are copied to build/release_2_2/src and the
# patches of this folder, the speed grade's patch of release 2.0 on release
# 1.7's sources, are applied to the copy. The fabric clock and scan
# shift keep their rated periods.

R22_DIR := build/release_2_2
R22_SRC := $(R22_DIR)/src
R22_PATCHES := $(sort $(wildcard release_2_2/*.patch))
R22_DESIGN := release_2_2/design.json
r22_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(R22_DESIGN)")); print($(1))')
R22_RTL = $(call r22_design," ".join(d["files"]))
R22_BENCH = $(call r22_design," ".join(d["bench"]["files"]))
R22_PERIOD = $(call r22_design,d["clocks"][0]["period_ns"])
R22_RATED_PERIOD = $(call r17_design,d["clocks"][0]["period_ns"])
R22_CASES := $(R22_DIR)/cases

# A run that outlives its bound is killed and counted as failed.
R22_SIM_SECONDS ?= 900

.PHONY: r22-src r22-cases r22-sim r22-synth

# Copy release 1.7's sources and apply this release's patches
r22-src: $(R22_SRC)/applied

$(R22_SRC)/applied: $(R17_SRC)/applied $(R22_PATCHES)
	@rm -rf $(R22_DIR)/patched && mkdir -p $(R22_DIR)/patched
	cp -r $(R17_SRC)/rtl $(R17_SRC)/tb $(R17_SRC)/tests $(R22_DIR)/patched/
	@for patch in $(R22_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(R22_DIR)/patched --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@cd $(R22_DIR)/patched && find . -type f | while read -r file; do \
		mkdir -p ../src/$$(dirname $$file); \
		cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	@echo "r22-src: $$(diff -rq $(R17_SRC)/rtl $(R22_DIR)/patched/rtl | wc -l) RTL files differ from release 1.7"
	@touch $@

$(R22_RTL) $(R22_BENCH): $(R22_SRC)/applied ;

# Write the speed grade's cases under release 1.7's notch rules, where an
# amplitude change applies a cycle later
r22-cases: $(R22_CASES)/written

$(R22_CASES)/written: model/gen_cases.py model/nbis_model.py
	@rm -rf $(R22_CASES) && mkdir -p $(R22_CASES)
	@echo "== cases of the 137.28 MHz grade, from $$(date -u +%H:%M:%S)"
	$(PYTHON) model/gen_cases.py -j $(THREADS) --grade 137mhz --rules 1.7 --out $(R22_CASES)
	@written=$$(ls $(R22_CASES) | wc -l); expected=$$(ls tests/cases | wc -l); \
	echo "r22-cases: $$written case folders, $$expected in tests/cases"; \
	test $$written -eq $$expected
	@touch $@

# Run every bench run of release 2.2 at the grade's period and at the rated one
# Each run keeps its log under sim/PERIOD, and every failed run is counted. A
# run of release_2_2/misses.txt fails as listed only with its listed misses,
# and fails the target if it passes, so that the list stays true.
R22_MISSES := release_2_2/misses.txt
R22_SIM_PERIODS = $(R22_PERIOD) $(R22_RATED_PERIOD)

r22-sim: $(R22_RTL) $(R22_BENCH) $(R22_CASES)/written $(R22_MISSES) scripts/listed_miss.py
	@rm -rf $(R22_DIR)/sim && mkdir -p $(R22_DIR)/sim
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R22_DESIGN)"))["bench"]["plusargs"]]' > $(R22_DIR)/sim/runs.txt
	@failed=0; runs=0; listed=0; \
	for period in $(R22_SIM_PERIODS); do \
		mkdir -p $(R22_DIR)/sim/$$period; \
		while read -r args; do \
			runs=$$((runs + 1)); \
			log=$(R22_DIR)/sim/$$period/$$(echo "$$args" | sed 's/ *+case_root=[^ ]*//' | tr -c 'a-z0-9\n' '_' | sed 's/^_*//').log; \
			echo "== $$args +period_ns=$$period, from $$(date -u +%H:%M:%S)"; \
			{ timeout $(R22_SIM_SECONDS) $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(KIT_CELL_MODELS) $(R22_RTL) $(R22_BENCH),$$args +period_ns=$$period) \
				2>&1 || echo "simulator exit $$?"; } > $$log; \
			grep -E '^(MISS|FIGURE notch_update_cycles|BENCH (PASS|FAIL)|simulator exit)' $$log || true; \
			if verdict=$$($(PYTHON) scripts/listed_miss.py --list $(R22_MISSES) --period $$period --args "$$args" --log $$log); then \
				if [ -n "$$verdict" ]; then \
					echo "failed as listed: $$args +period_ns=$$period, $$verdict"; listed=$$((listed + 1)); \
				else \
					echo "passed: $$args +period_ns=$$period"; \
				fi; \
			else \
				echo "failed: $$args +period_ns=$$period, log $$log$${verdict:+, $$verdict}"; failed=$$((failed + 1)); \
			fi; \
		done < $(R22_DIR)/sim/runs.txt; \
	done; \
	echo "r22-sim: $$failed of $$runs run(s) failed, $$listed more failed as listed"; \
	test $$failed -eq 0

# Synthesize the patched RTL at the grade's core period
R22_SYNTH_DIR := $(R22_DIR)/synth
R22_SYNTH_NETLIST := $(R22_SYNTH_DIR)/nbis.v

r22-synth: $(R22_SYNTH_NETLIST)

$(R22_SYNTH_NETLIST): $(R22_RTL) $(SDC) tools/synth.tcl $(R22_DESIGN)
	@mkdir -p $(R22_SYNTH_DIR)
	@echo "== synthesis at a core period of $(R22_PERIOD) ns, from $$(date -u +%H:%M:%S)"
	CORE_PERIOD_NS=$(R22_PERIOD) timeout 3600 $(SYNTH) $(R22_SYNTH_DIR) $(THREADS) $(R22_RTL) 2>&1 | tee $(R22_SYNTH_DIR)/synth.log
	@cat $(R22_SYNTH_DIR)/results.rpt $(R22_SYNTH_DIR)/units.rpt
