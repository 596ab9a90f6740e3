# Release 1.8: bench run of the loop's mend
# The run must miss on release 1.7's RTL and pass on release 1.8's. The design
# takes the test in the run of the mends, +test=mends, beside the other bench
# runs, since sign-off allows 12 runs; here it runs alone.

R18_NEW_RUNS := test=loop_strong
R18_OLD_DIR ?= $(R18_DIR)/sim_old
R18_NEW_DIR ?= $(R18_DIR)/sim_new
R18_NEW_PERIOD ?= $(R18_PERIOD)

.PHONY: r18-sim-new

# Run the new runs on one RTL with release 1.8's bench
# $(1): folder of the logs, $(2): RTL files, $(3): what the RTL is,
# $(4): core period in ns, $(5): miss or pass, the outcome each run must have
define r18_new_runs
	@rm -rf $(1) && mkdir -p $(1)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R18_DESIGN)"))["bench"]["plusargs"]]' > $(1)/runs.txt
	@failed=0; \
	for run in $(R18_NEW_RUNS); do \
		args="+$$run +case_root=$(R18_CASES)"; \
		log=$(1)/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
		if ! grep -qxF -- "+test=mends +case_root=$(R18_CASES)" $(1)/runs.txt; then \
			echo "not in $(R18_DESIGN): +test=mends, the run of the mends"; failed=$$((failed + 1)); continue; \
		fi; \
		echo "== $$args on $(3) at $(4) ns, from $$(date -u +%H:%M:%S)"; \
		{ timeout $(R18_SIM_SECONDS) $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(KIT_CELL_MODELS) $(2) $(R18_BENCH),$$args +period_ns=$(4)) \
			2>&1 || echo "simulator exit $$?"; } > $$log; \
		found=$$(grep -E '^MISS' $$log | grep -vc 'watchdog expired' || true); \
		grep -E '^MISS' $$log | head -n 12 || true; \
		if grep -q '^MISS.*watchdog expired' $$log; then \
			echo "watchdog expired on $(3): $$args, log $$log"; failed=$$((failed + 1)); \
		elif grep -q 'BENCH FAIL' $$log && [ "$$found" -gt 0 ]; then \
			if [ "$(5)" = miss ]; then \
				echo "missed on $(3), as it must: $$args, $$found misses"; \
			else \
				echo "failed on $(3): $$args, $$found misses, log $$log"; failed=$$((failed + 1)); \
			fi; \
		elif grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			if [ "$(5)" = pass ]; then \
				echo "passed on $(3): $$args"; \
			else \
				echo "passed on $(3), where it must miss: $$args"; failed=$$((failed + 1)); \
			fi; \
		else \
			echo "no verdict on $(3), log $$log"; tail -n 5 $$log; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$@: $$failed of $(words $(R18_NEW_RUNS)) run(s) did not $(5)"; \
	test $$failed -eq 0
endef

# The new run on release 1.7's RTL, whose loop waits after every step at mu 7
# to 9 and steps of 16 LSBs or more
r18-sim-old: $(R18_BENCH) $(R17_RTL)
	$(call r18_new_runs,$(R18_OLD_DIR),$(R17_RTL),release 1.7 RTL,$(R18_PERIOD),miss)

# The new runs on release 1.8's RTL, at the rated period unless R18_NEW_PERIOD is given
r18-sim-new: $(R18_BENCH) $(R18_RTL)
	$(call r18_new_runs,$(R18_NEW_DIR),$(R18_RTL),release 1.8 RTL,$(R18_NEW_PERIOD),pass)
