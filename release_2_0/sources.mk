# Release 2.0: 137.28 MHz speed grade
# Release 1.4's patched sources are copied to build/release_2_0/src and the
# patches of this folder are applied to the copy. The fabric clock and scan
# shift keep their rated periods.

R20_DIR := build/release_2_0
R20_SRC := $(R20_DIR)/src
R20_PATCHES := $(sort $(wildcard release_2_0/*.patch))
R20_DESIGN := release_2_0/design.json
r20_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(R20_DESIGN)")); print($(1))')
R20_RTL = $(call r20_design," ".join(d["files"]))
R20_BENCH = $(call r20_design," ".join(d["bench"]["files"]))
R20_PERIOD = $(call r20_design,d["clocks"][0]["period_ns"])
R20_RATED_PERIOD = $(call r14_design,d["clocks"][0]["period_ns"])
R20_CASES := $(R20_DIR)/cases

# A run that outlives its bound is killed and counted as failed.
R20_SIM_SECONDS ?= 900

.PHONY: r20-src r20-cases r20-sim r20-synth

# Copy release 1.4's sources and apply this release's patches
r20-src: $(R20_SRC)/applied

$(R20_SRC)/applied: $(R14_SRC)/applied $(R20_PATCHES)
	@rm -rf $(R20_DIR)/patched && mkdir -p $(R20_DIR)/patched
	cp -r $(R14_SRC)/rtl $(R14_SRC)/tb $(R14_SRC)/tests $(R20_DIR)/patched/
	@for patch in $(R20_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(R20_DIR)/patched --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@cd $(R20_DIR)/patched && find . -type f | while read -r file; do \
		mkdir -p ../src/$$(dirname $$file); \
		cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	@echo "r20-src: $$(diff -rq $(R14_SRC)/rtl $(R20_DIR)/patched/rtl | wc -l) RTL files differ from release 1.4"
	@touch $@

$(R20_RTL) $(R20_BENCH): $(R20_SRC)/applied ;

# Write the speed grade's cases, where an amplitude change applies a cycle later
r20-cases: $(R20_CASES)/written

$(R20_CASES)/written: model/gen_cases.py model/nbis_model.py
	@rm -rf $(R20_CASES) && mkdir -p $(R20_CASES)
	@echo "== cases of the 137.28 MHz grade, from $$(date -u +%H:%M:%S)"
	$(PYTHON) model/gen_cases.py -j $(THREADS) --grade 137mhz --out $(R20_CASES)
	@written=$$(ls $(R20_CASES) | wc -l); expected=$$(ls tests/cases | wc -l); \
	echo "r20-cases: $$written case folders, $$expected in tests/cases"; \
	test $$written -eq $$expected
	@touch $@

# Run every bench run of release 2.0 at the grade's period and at the rated one
# Each run keeps its log under sim/PERIOD, and every failed run is counted. A
# run of release_2_0/misses.txt fails as listed only with its one listed miss,
# and fails the target if it passes, so that the list stays true.
R20_MISSES := release_2_0/misses.txt
R20_SIM_PERIODS = $(R20_PERIOD) $(R20_RATED_PERIOD)

r20-sim: $(R20_RTL) $(R20_BENCH) $(R20_CASES)/written $(R20_MISSES) scripts/listed_miss.py
	@rm -rf $(R20_DIR)/sim && mkdir -p $(R20_DIR)/sim
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R20_DESIGN)"))["bench"]["plusargs"]]' > $(R20_DIR)/sim/runs.txt
	@failed=0; runs=0; listed=0; \
	for period in $(R20_SIM_PERIODS); do \
		mkdir -p $(R20_DIR)/sim/$$period; \
		while read -r args; do \
			runs=$$((runs + 1)); \
			log=$(R20_DIR)/sim/$$period/$$(echo "$$args" | sed 's/ *+case_root=[^ ]*//' | tr -c 'a-z0-9\n' '_' | sed 's/^_*//').log; \
			echo "== $$args +period_ns=$$period, from $$(date -u +%H:%M:%S)"; \
			{ timeout $(R20_SIM_SECONDS) $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(KIT_CELL_MODELS) $(R20_RTL) $(R20_BENCH),$$args +period_ns=$$period) \
				2>&1 || echo "simulator exit $$?"; } > $$log; \
			grep -E '^(MISS|FIGURE notch_update_cycles|BENCH (PASS|FAIL)|simulator exit)' $$log || true; \
			if verdict=$$($(PYTHON) scripts/listed_miss.py --list $(R20_MISSES) --period $$period --args "$$args" --log $$log); then \
				if [ -n "$$verdict" ]; then \
					echo "failed as listed: $$args +period_ns=$$period, $$verdict"; listed=$$((listed + 1)); \
				else \
					echo "passed: $$args +period_ns=$$period"; \
				fi; \
			else \
				echo "failed: $$args +period_ns=$$period, log $$log$${verdict:+, $$verdict}"; failed=$$((failed + 1)); \
			fi; \
		done < $(R20_DIR)/sim/runs.txt; \
	done; \
	echo "r20-sim: $$failed of $$runs run(s) failed, $$listed more failed as listed"; \
	test $$failed -eq 0

# Synthesize the patched RTL at the grade's core period
R20_SYNTH_DIR := $(R20_DIR)/synth
R20_SYNTH_NETLIST := $(R20_SYNTH_DIR)/nbis.v

r20-synth: $(R20_SYNTH_NETLIST)

$(R20_SYNTH_NETLIST): $(R20_RTL) $(SDC) tools/synth.tcl $(R20_DESIGN)
	@mkdir -p $(R20_SYNTH_DIR)
	@echo "== synthesis at a core period of $(R20_PERIOD) ns, from $$(date -u +%H:%M:%S)"
	CORE_PERIOD_NS=$(R20_PERIOD) timeout 3600 $(SYNTH) $(R20_SYNTH_DIR) $(THREADS) $(R20_RTL) 2>&1 | tee $(R20_SYNTH_DIR)/synth.log
	@cat $(R20_SYNTH_DIR)/results.rpt $(R20_SYNTH_DIR)/units.rpt

# The listed miss must be told apart from any other outcome of its run
# Each log below is made up from the listed miss; only the first may pass.
R20_MISS_FAULT_DIR := $(R20_DIR)/misses_fault

.PHONY: r20-misses-fault
r20-misses-fault: $(R20_MISSES) scripts/listed_miss.py
	@rm -rf $(R20_MISS_FAULT_DIR) && mkdir -p $(R20_MISS_FAULT_DIR)
	@miss=$$(grep -v '^#' $(R20_MISSES) | head -n 1 | cut -f3); \
	printf 'MISS 1.0 ns: %s\nBENCH FAIL\nsimulator exit 1\n' "$$miss" > $(R20_MISS_FAULT_DIR)/listed.log; \
	printf 'MISS 1.0 ns: %s\nMISS 2.0 ns: another miss\nBENCH FAIL\nsimulator exit 1\n' "$$miss" > $(R20_MISS_FAULT_DIR)/another.log; \
	printf 'BENCH PASS\n' > $(R20_MISS_FAULT_DIR)/passed.log; \
	printf 'MISS 1.0 ns: %s\nsimulator exit 124\n' "$$miss" > $(R20_MISS_FAULT_DIR)/timeout.log
	@period=$$(grep -v '^#' $(R20_MISSES) | head -n 1 | cut -f1); run=$$(grep -v '^#' $(R20_MISSES) | head -n 1 | cut -f2); \
	for case in listed another passed timeout; do \
		if $(PYTHON) scripts/listed_miss.py --list $(R20_MISSES) --period $$period --args "$$run" \
			--log $(R20_MISS_FAULT_DIR)/$$case.log > $(R20_MISS_FAULT_DIR)/$$case.out; then outcome=accepted; else outcome=refused; fi; \
		echo "listed miss, $$case log: $$outcome"; \
		if [ $$case = listed ]; then test $$outcome = accepted; else test $$outcome = refused; fi || exit 1; \
	done
	@echo "r20-misses-fault: only the listed miss alone was accepted"
