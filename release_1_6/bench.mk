# Release 1.6: bench runs of the four mends
# Each run must miss on release 1.4's RTL and pass on release 1.6's. The
# design takes the four tests in one run, +test=mends, beside the other bench
# runs, since sign-off allows 12 runs; here each runs alone, so that each is
# seen to miss on its own.

R16_NEW_RUNS := test=pending test=disabled_freq test=loop_residue test=reset_commands
R16_OLD_DIR ?= $(R16_DIR)/sim_old
R16_NEW_DIR ?= $(R16_DIR)/sim_new
R16_NEW_PERIOD ?= $(R16_PERIOD)

.PHONY: r16-sim-new

# Run the new runs on one RTL with release 1.6's bench
# $(1): folder of the logs, $(2): RTL files, $(3): what the RTL is,
# $(4): core period in ns, $(5): miss or pass, the outcome each run must have
define r16_new_runs
	@rm -rf $(1) && mkdir -p $(1)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R16_DESIGN)"))["bench"]["plusargs"]]' > $(1)/runs.txt
	@failed=0; \
	for run in $(R16_NEW_RUNS); do \
		args="+$$run +case_root=$(R16_CASES)"; \
		log=$(1)/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
		if ! grep -qxF -- "+test=mends +case_root=$(R16_CASES)" $(1)/runs.txt; then \
			echo "not in $(R16_DESIGN): +test=mends, the run of the four tests"; failed=$$((failed + 1)); continue; \
		fi; \
		echo "== $$args on $(3) at $(4) ns, from $$(date -u +%H:%M:%S)"; \
		{ timeout $(R16_SIM_SECONDS) $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(KIT_CELL_MODELS) $(2) $(R16_BENCH),$$args +period_ns=$(4)) \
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
	echo "$@: $$failed of $(words $(R16_NEW_RUNS)) run(s) did not $(5)"; \
	test $$failed -eq 0
endef

# The new runs on release 1.4's RTL, which has none of the mends
r16-sim-old: $(R16_BENCH) $(R14_RTL)
	$(call r16_new_runs,$(R16_OLD_DIR),$(R14_RTL),release 1.4 RTL,$(R16_PERIOD),miss)

# The new runs on release 1.6's RTL, at the rated period unless R16_NEW_PERIOD is given
r16-sim-new: $(R16_BENCH) $(R16_RTL)
	$(call r16_new_runs,$(R16_NEW_DIR),$(R16_RTL),release 1.6 RTL,$(R16_NEW_PERIOD),pass)
