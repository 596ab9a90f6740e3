# Release 2.1: the speed grade of release 1.6
# Release 1.6's patched sources are copied to build/release_2_1/src and the
# patches of this folder, the speed grade's patch of release 2.0 on release
# 1.6's sources, are applied to the copy. The fabric clock and scan
# shift keep their rated periods.

R21_DIR := build/release_2_1
R21_SRC := $(R21_DIR)/src
R21_PATCHES := $(sort $(wildcard release_2_1/*.patch))
R21_DESIGN := release_2_1/design.json
r21_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(R21_DESIGN)")); print($(1))')
R21_RTL = $(call r21_design," ".join(d["files"]))
R21_BENCH = $(call r21_design," ".join(d["bench"]["files"]))
R21_PERIOD = $(call r21_design,d["clocks"][0]["period_ns"])
R21_RATED_PERIOD = $(call r16_design,d["clocks"][0]["period_ns"])
R21_CASES := $(R21_DIR)/cases

# A run that outlives its bound is killed and counted as failed.
R21_SIM_SECONDS ?= 900

.PHONY: r21-src r21-cases r21-sim r21-synth

# Copy release 1.6's sources and apply this release's patches
r21-src: $(R21_SRC)/applied

$(R21_SRC)/applied: $(R16_SRC)/applied $(R21_PATCHES)
	@rm -rf $(R21_DIR)/patched && mkdir -p $(R21_DIR)/patched
	cp -r $(R16_SRC)/rtl $(R16_SRC)/tb $(R16_SRC)/tests $(R21_DIR)/patched/
	@for patch in $(R21_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(R21_DIR)/patched --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@cd $(R21_DIR)/patched && find . -type f | while read -r file; do \
		mkdir -p ../src/$$(dirname $$file); \
		cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	@echo "r21-src: $$(diff -rq $(R16_SRC)/rtl $(R21_DIR)/patched/rtl | wc -l) RTL files differ from release 1.6"
	@touch $@

$(R21_RTL) $(R21_BENCH): $(R21_SRC)/applied ;

# Write the speed grade's cases under release 1.6's notch rules, where an
# amplitude change applies a cycle later
r21-cases: $(R21_CASES)/written

$(R21_CASES)/written: model/gen_cases.py model/nbis_model.py
	@rm -rf $(R21_CASES) && mkdir -p $(R21_CASES)
	@echo "== cases of the 137.28 MHz grade, from $$(date -u +%H:%M:%S)"
	$(PYTHON) model/gen_cases.py -j $(THREADS) --grade 137mhz --rules 1.6 --out $(R21_CASES)
	@written=$$(ls $(R21_CASES) | wc -l); expected=$$(ls tests/cases | wc -l); \
	echo "r21-cases: $$written case folders, $$expected in tests/cases"; \
	test $$written -eq $$expected
	@touch $@

# Run every bench run of release 2.0 at the grade's period and at the rated one
# Each run keeps its log under sim/PERIOD, and every failed run is counted. A
# run of release_2_1/misses.txt fails as listed only with its listed misses,
# and fails the target if it passes, so that the list stays true.
R21_MISSES := release_2_1/misses.txt
R21_SIM_PERIODS = $(R21_PERIOD) $(R21_RATED_PERIOD)

r21-sim: $(R21_RTL) $(R21_BENCH) $(R21_CASES)/written $(R21_MISSES) scripts/listed_miss.py
	@rm -rf $(R21_DIR)/sim && mkdir -p $(R21_DIR)/sim
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R21_DESIGN)"))["bench"]["plusargs"]]' > $(R21_DIR)/sim/runs.txt
	@failed=0; runs=0; listed=0; \
	for period in $(R21_SIM_PERIODS); do \
		mkdir -p $(R21_DIR)/sim/$$period; \
		while read -r args; do \
			runs=$$((runs + 1)); \
			log=$(R21_DIR)/sim/$$period/$$(echo "$$args" | sed 's/ *+case_root=[^ ]*//' | tr -c 'a-z0-9\n' '_' | sed 's/^_*//').log; \
			echo "== $$args +period_ns=$$period, from $$(date -u +%H:%M:%S)"; \
			{ timeout $(R21_SIM_SECONDS) $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(KIT_CELL_MODELS) $(R21_RTL) $(R21_BENCH),$$args +period_ns=$$period) \
				2>&1 || echo "simulator exit $$?"; } > $$log; \
			grep -E '^(MISS|FIGURE notch_update_cycles|BENCH (PASS|FAIL)|simulator exit)' $$log || true; \
			if verdict=$$($(PYTHON) scripts/listed_miss.py --list $(R21_MISSES) --period $$period --args "$$args" --log $$log); then \
				if [ -n "$$verdict" ]; then \
					echo "failed as listed: $$args +period_ns=$$period, $$verdict"; listed=$$((listed + 1)); \
				else \
					echo "passed: $$args +period_ns=$$period"; \
				fi; \
			else \
				echo "failed: $$args +period_ns=$$period, log $$log$${verdict:+, $$verdict}"; failed=$$((failed + 1)); \
			fi; \
		done < $(R21_DIR)/sim/runs.txt; \
	done; \
	echo "r21-sim: $$failed of $$runs run(s) failed, $$listed more failed as listed"; \
	test $$failed -eq 0

# Synthesize the patched RTL at the grade's core period
R21_SYNTH_DIR := $(R21_DIR)/synth
R21_SYNTH_NETLIST := $(R21_SYNTH_DIR)/nbis.v

r21-synth: $(R21_SYNTH_NETLIST)

$(R21_SYNTH_NETLIST): $(R21_RTL) $(SDC) tools/synth.tcl $(R21_DESIGN)
	@mkdir -p $(R21_SYNTH_DIR)
	@echo "== synthesis at a core period of $(R21_PERIOD) ns, from $$(date -u +%H:%M:%S)"
	CORE_PERIOD_NS=$(R21_PERIOD) timeout 3600 $(SYNTH) $(R21_SYNTH_DIR) $(THREADS) $(R21_RTL) 2>&1 | tee $(R21_SYNTH_DIR)/synth.log
	@cat $(R21_SYNTH_DIR)/results.rpt $(R21_SYNTH_DIR)/units.rpt

# A run's listed misses must be told apart from any other outcome of it
# The list below holds two rows of one made-up run, and each log is made up
# from them; only the first, with every row's miss in order, may pass.
R21_MISS_FAULT_DIR := $(R21_DIR)/misses_fault

.PHONY: r21-misses-fault
r21-misses-fault: scripts/listed_miss.py
	@rm -rf $(R21_MISS_FAULT_DIR) && mkdir -p $(R21_MISS_FAULT_DIR)
	@list=$(R21_MISS_FAULT_DIR)/list.txt; period=7.2843; run="+test=listed"; \
	printf '%s\t%s\t%s\t%s\n' $$period "$$run" "phase 0: first listed miss" "made-up row" \
		$$period "$$run" "phase 1: second listed miss" "made-up row" > $$list; \
	awk -F '\t' '{print "MISS 1.0 ns: " $$3}' $$list > $(R21_MISS_FAULT_DIR)/rows.txt; \
	{ cat $(R21_MISS_FAULT_DIR)/rows.txt; printf 'BENCH FAIL\nsimulator exit 1\n'; } > $(R21_MISS_FAULT_DIR)/listed.log; \
	{ head -n -1 $(R21_MISS_FAULT_DIR)/rows.txt; printf 'BENCH FAIL\nsimulator exit 1\n'; } > $(R21_MISS_FAULT_DIR)/fewer.log; \
	{ tac $(R21_MISS_FAULT_DIR)/rows.txt; printf 'BENCH FAIL\nsimulator exit 1\n'; } > $(R21_MISS_FAULT_DIR)/reordered.log; \
	{ cat $(R21_MISS_FAULT_DIR)/rows.txt; printf 'MISS 2.0 ns: another miss\nBENCH FAIL\nsimulator exit 1\n'; } > $(R21_MISS_FAULT_DIR)/another.log; \
	printf 'BENCH PASS\n' > $(R21_MISS_FAULT_DIR)/passed.log; \
	{ cat $(R21_MISS_FAULT_DIR)/rows.txt; printf 'simulator exit 124\n'; } > $(R21_MISS_FAULT_DIR)/timeout.log; \
	for case in listed fewer reordered another passed timeout; do \
		if $(PYTHON) scripts/listed_miss.py --list $$list --period $$period --args "$$run" \
			--log $(R21_MISS_FAULT_DIR)/$$case.log > $(R21_MISS_FAULT_DIR)/$$case.out; then outcome=accepted; else outcome=refused; fi; \
		echo "listed misses, $$case log: $$outcome"; \
		if [ $$case = listed ]; then test $$outcome = accepted; else test $$outcome = refused; fi || exit 1; \
	done
	@echo "r21-misses-fault: only the listed misses, all of them and in order, were accepted"

# The locked bench's resets run over core periods from 7.28 to 8.01 ns and
# three beyond, where release 2.0's RTL missed at 19 of 41
# Each period is a measurement, so a miss is counted and printed, while a run
# that crashes, times out or gives no verdict fails the target.
R21_SWEEP_PERIODS := $(shell $(PYTHON) -c 'print(" ".join("%.4f" % (7.28 + i * 0.73 / 37) for i in range(38)))') 8.04 8.08 8.20
R21_SWEEP_DIR := $(R21_DIR)/resets_sweep

.PHONY: r21-resets-sweep
r21-resets-sweep: $(R21_RTL) $(R21_BENCH) $(R21_CASES)/written
	@rm -rf $(R21_SWEEP_DIR) && mkdir -p $(R21_SWEEP_DIR)
	@missed=0; broken=0; \
	for period in $(R21_SWEEP_PERIODS); do \
		log=$(R21_SWEEP_DIR)/$$period.log; \
		{ timeout $(R21_SIM_SECONDS) $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(KIT_CELL_MODELS) $(R21_RTL) $(R21_BENCH),+test=resets +case_root=$(R21_CASES) +period_ns=$$period) \
			2>&1 || echo "simulator exit $$?"; } > $$log; \
		if grep -qx 'BENCH PASS' $$log && ! grep -q 'simulator exit' $$log; then \
			echo "resets at $$period ns: passed"; \
		elif grep -q 'BENCH FAIL' $$log && ! grep -qE 'simulator exit [^1]' $$log; then \
			echo "resets at $$period ns: missed, $$(grep -m 1 '^MISS' $$log)"; missed=$$((missed + 1)); \
		else \
			echo "resets at $$period ns: no verdict, log $$log"; broken=$$((broken + 1)); \
		fi; \
	done; \
	echo "r21-resets-sweep: $$missed of $(words $(R21_SWEEP_PERIODS)) periods missed, $$broken without a verdict"; \
	test $$broken -eq 0
