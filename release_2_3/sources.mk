# Release 2.3: the speed grade of release 1.8
# Release 1.8's patched sources are copied to build/release_2_3/src and the
# patches of this folder, the speed grade's patch of release 2.0 on release
# 1.8's sources, are applied to the copy. The fabric clock and scan
# shift keep their rated periods.

R23_DIR := build/release_2_3
R23_SRC := $(R23_DIR)/src
R23_PATCHES := $(sort $(wildcard release_2_3/*.patch))
R23_DESIGN := release_2_3/design.json
r23_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(R23_DESIGN)")); print($(1))')
R23_RTL = $(call r23_design," ".join(d["files"]))
R23_BENCH = $(call r23_design," ".join(d["bench"]["files"]))
R23_PERIOD = $(call r23_design,d["clocks"][0]["period_ns"])
R23_RATED_PERIOD = $(call r18_design,d["clocks"][0]["period_ns"])
R23_CASES := $(R23_DIR)/cases

# A run that outlives its bound is killed and counted as failed.
R23_SIM_SECONDS ?= 900

.PHONY: r23-src r23-cases r23-sim r23-synth

# Copy release 1.8's sources and apply this release's patches
r23-src: $(R23_SRC)/applied

$(R23_SRC)/applied: $(R18_SRC)/applied $(R23_PATCHES)
	@rm -rf $(R23_DIR)/patched && mkdir -p $(R23_DIR)/patched
	cp -r $(R18_SRC)/rtl $(R18_SRC)/tb $(R18_SRC)/tests $(R23_DIR)/patched/
	@for patch in $(R23_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(R23_DIR)/patched --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@cd $(R23_DIR)/patched && find . -type f | while read -r file; do \
		mkdir -p ../src/$$(dirname $$file); \
		cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	@echo "r23-src: $$(diff -rq $(R18_SRC)/rtl $(R23_DIR)/patched/rtl | wc -l) RTL files differ from release 1.8"
	@touch $@

$(R23_RTL) $(R23_BENCH): $(R23_SRC)/applied ;

# Write the speed grade's cases under release 1.8's notch rules, where an
# amplitude change applies a cycle later
r23-cases: $(R23_CASES)/written

$(R23_CASES)/written: model/gen_cases.py model/nbis_model.py
	@rm -rf $(R23_CASES) && mkdir -p $(R23_CASES)
	@echo "== cases of the 137.28 MHz grade, from $$(date -u +%H:%M:%S)"
	$(PYTHON) model/gen_cases.py -j $(THREADS) --grade 137mhz --rules 1.8 --out $(R23_CASES)
	@written=$$(ls $(R23_CASES) | wc -l); expected=$$(ls tests/cases | wc -l); \
	echo "r23-cases: $$written case folders, $$expected in tests/cases"; \
	test $$written -eq $$expected
	@touch $@

# Run every bench run of release 2.3 at the grade's period and at the rated one
# Each run keeps its log under sim/PERIOD, and every failed run is counted. A
# run of release_2_3/misses.txt fails as listed only with its listed misses,
# and fails the target if it passes, so that the list stays true.
R23_MISSES := release_2_3/misses.txt
R23_SIM_PERIODS = $(R23_PERIOD) $(R23_RATED_PERIOD)

r23-sim: $(R23_RTL) $(R23_BENCH) $(R23_CASES)/written $(R23_MISSES) scripts/listed_miss.py
	@rm -rf $(R23_DIR)/sim && mkdir -p $(R23_DIR)/sim
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R23_DESIGN)"))["bench"]["plusargs"]]' > $(R23_DIR)/sim/runs.txt
	@failed=0; runs=0; listed=0; \
	for period in $(R23_SIM_PERIODS); do \
		mkdir -p $(R23_DIR)/sim/$$period; \
		while read -r args; do \
			runs=$$((runs + 1)); \
			log=$(R23_DIR)/sim/$$period/$$(echo "$$args" | sed 's/ *+case_root=[^ ]*//' | tr -c 'a-z0-9\n' '_' | sed 's/^_*//').log; \
			echo "== $$args +period_ns=$$period, from $$(date -u +%H:%M:%S)"; \
			{ timeout $(R23_SIM_SECONDS) $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(KIT_CELL_MODELS) $(R23_RTL) $(R23_BENCH),$$args +period_ns=$$period) \
				2>&1 || echo "simulator exit $$?"; } > $$log; \
			grep -E '^(MISS|FIGURE notch_update_cycles|BENCH (PASS|FAIL)|simulator exit)' $$log || true; \
			if verdict=$$($(PYTHON) scripts/listed_miss.py --list $(R23_MISSES) --period $$period --args "$$args" --log $$log); then \
				if [ -n "$$verdict" ]; then \
					echo "failed as listed: $$args +period_ns=$$period, $$verdict"; listed=$$((listed + 1)); \
				else \
					echo "passed: $$args +period_ns=$$period"; \
				fi; \
			else \
				echo "failed: $$args +period_ns=$$period, log $$log$${verdict:+, $$verdict}"; failed=$$((failed + 1)); \
			fi; \
		done < $(R23_DIR)/sim/runs.txt; \
	done; \
	echo "r23-sim: $$failed of $$runs run(s) failed, $$listed more failed as listed"; \
	test $$failed -eq 0

# Synthesize the patched RTL at the grade's core period
R23_SYNTH_DIR := $(R23_DIR)/synth
R23_SYNTH_NETLIST := $(R23_SYNTH_DIR)/nbis.v

r23-synth: $(R23_SYNTH_NETLIST)

$(R23_SYNTH_NETLIST): $(R23_RTL) $(SDC) tools/synth.tcl $(R23_DESIGN)
	@mkdir -p $(R23_SYNTH_DIR)
	@echo "== synthesis at a core period of $(R23_PERIOD) ns, from $$(date -u +%H:%M:%S)"
	CORE_PERIOD_NS=$(R23_PERIOD) timeout 3600 $(SYNTH) $(R23_SYNTH_DIR) $(THREADS) $(R23_RTL) 2>&1 | tee $(R23_SYNTH_DIR)/synth.log
	@cat $(R23_SYNTH_DIR)/results.rpt $(R23_SYNTH_DIR)/units.rpt
