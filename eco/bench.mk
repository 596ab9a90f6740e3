# Bench runs of release 1.1 on the frozen RTL
# The runs that hold a saturation case check the flag, which the frozen RTL
# does not have, so each of them must fail there. A run passes the target
# only when the bench ran to its verdict and gave BENCH FAIL.

ECO_FROZEN_DIR := $(ECO_DIR)/frozen

.PHONY: eco-sim-frozen

eco-sim-frozen: $(ECO_SRC)/applied
	@mkdir -p $(ECO_FROZEN_DIR)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"] if "saturation" in p]' \
		> $(ECO_FROZEN_DIR)/runs.txt
	@test -s $(ECO_FROZEN_DIR)/runs.txt || { echo "no new bench runs in $(ECO_DESIGN)"; exit 1; }
	@failed=0; \
	while read -r args; do \
		echo "== $$args on the frozen RTL"; \
		log=$(ECO_FROZEN_DIR)/$$(echo $$args | tr -c 'a-z0-9\n' '_').log; \
		{ $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(RTL) $(ECO_BENCH),$$args +period_ns=$(CORE_PERIOD)) 2>&1 || true; } > $$log; \
		grep -E '^MISS|saturation: step |misses, ' $$log || true; \
		if grep -q 'BENCH FAIL' $$log; then \
			echo "missed on the frozen RTL, as it must: $$args"; \
		elif grep -q 'BENCH PASS' $$log; then \
			echo "passed on the frozen RTL: $$args"; failed=$$((failed + 1)); \
		else \
			echo "no verdict on the frozen RTL, see $$log"; tail -n 5 $$log; failed=$$((failed + 1)); \
		fi; \
	done < $(ECO_FROZEN_DIR)/runs.txt; \
	echo "eco-sim-frozen: $$failed run(s) did not miss"; \
	test $$failed -eq 0
