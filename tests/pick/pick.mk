# Automatic pick test on release 1.4

.PHONY: r14-pick r14-pick-mutant

PICK_BENCH := tests/pick/pick_tb.sv
R14_PICK_DIR := $(R14_DIR)/pick

# Run the pick bench on RTL files into a log
# $(1): RTL files, $(2): log, $(3): name of the RTL
# A crash or a run without a verdict leaves "simulator exit" or no PICK line,
# which the targets count as a failure.
define r14_pick_run
	@mkdir -p $(dir $(2))
	@echo "== pick bench on $(3), from $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); \
	{ $(call SIM,pick_tb,$(MACRO_MODELS) $(KIT_CELL_MODELS) $(1) $(PICK_BENCH),+period_ns=$(CORE_PERIOD)) \
		2>&1 || echo "simulator exit $$?"; } > $(2); \
	grep -E '^(pick:|PICK |simulator exit)' $(2) || true; \
	echo "pick: run took $$(( $$(date +%s) - start )) s, log $(2)"
endef

# The unchanged RTL must pass
r14-pick: $(R14_RTL) $(PICK_BENCH)
	$(call r14_pick_run,$(R14_RTL),$(R14_PICK_DIR)/pick.log,the patched RTL)
	@if grep -q '^simulator exit' $(R14_PICK_DIR)/pick.log || ! grep -qx 'PICK PASS' $(R14_PICK_DIR)/pick.log; then \
		echo "r14-pick: failed"; exit 1; \
	fi
	@echo "r14-pick: passed"

# Hold the core's copy of CTRL.auto_pick at 1
# The copy fails unless the sed changed exactly one line. The reset branch
# keeps its 0, so the value turns 1 with the first configuration that lands.
R14_PICK_MUTANT_DIR := $(R14_PICK_DIR)/mutant
R14_PICK_MUTANT_RTL = $(patsubst $(R14_SRC)/rtl/%,$(R14_PICK_MUTANT_DIR)/rtl/%,$(R14_RTL))

# The bench must fail on the mutant, and only at the check with auto_pick clear
r14-pick-mutant: $(R14_RTL) $(PICK_BENCH)
	@rm -rf $(R14_PICK_MUTANT_DIR) && mkdir -p $(R14_PICK_MUTANT_DIR)
	cp -r $(R14_SRC)/rtl $(R14_PICK_MUTANT_DIR)/rtl
	sed -E "s/^( *cfg_auto_pick +<= *)cfg_held\.auto_pick;/\11'b1;/" $(R14_SRC)/rtl/cdc.sv > $(R14_PICK_MUTANT_DIR)/rtl/cdc.sv
	@changed=$$(diff $(R14_SRC)/rtl/cdc.sv $(R14_PICK_MUTANT_DIR)/rtl/cdc.sv | grep -c '^>' || true); \
	if [ $$changed -ne 1 ]; then \
		echo "r14-pick-mutant: the sed changed $$changed lines of cdc.sv, expected one"; exit 1; \
	fi
	@diff $(R14_SRC)/rtl/cdc.sv $(R14_PICK_MUTANT_DIR)/rtl/cdc.sv || true
	$(call r14_pick_run,$(R14_PICK_MUTANT_RTL),$(R14_PICK_MUTANT_DIR)/pick.log,the mutant)
	@log=$(R14_PICK_MUTANT_DIR)/pick.log; \
	if grep -q '^simulator exit' $$log || ! grep -q '^PICK FAIL' $$log; then \
		echo "r14-pick-mutant: the bench did not report PICK FAIL, so the mutant lives"; exit 1; \
	elif grep '^pick: FAIL' $$log | grep -qv '^pick: FAIL auto_pick 0: notch took the peak'; then \
		echo "r14-pick-mutant: the bench failed at other checks than the one with auto_pick clear"; exit 1; \
	fi
	@echo "r14-pick-mutant: the bench failed on the mutant, as it must"
