# Release 2.0: gate, pick and equivalence checks

.PHONY: r20-gates r20-gates-mutant r20-gates-netlist r20-pick r20-pick-mutant r20-equiv r20-equiv-placed

# Release 1.4's 43 gates and the channel's gate of the lanes' amplitude copies
R20_GATES := 44
R20_GATES_DIR := $(R20_DIR)/gates

# Judge the gates from the report and hold the gate count to release 1.4's
# $(1): folder of the logs, $(2): report options
define r20_gate_judge
	@status=0; \
	$(PYTHON) tests/gates/gate_report.py $(2) --accept-listed --logs $$(cat $(1)/logs.txt) | tee $(1)/report.txt || status=$$?; \
	gates=$$(sed -n 's/^gates: \([0-9]*\) in the RTL.*/\1/p' $(1)/report.txt); \
	echo "gates: $${gates:-no} gates listed, $(R20_GATES) expected"; \
	test "$$gates" = $(R20_GATES) && test $$status -eq 0
endef

# Run every bench run of release 2.0 at the grade's period with a monitor in each gate
# $(1): folder of the logs, $(2): design files, $(3): simulator call
# A run that fails or does not finish leaves its log without BENCH PASS, which
# the report counts as a fault.
define r20_gate_runs
	@rm -rf $(1) && mkdir -p $(1)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R20_DESIGN)"))["bench"]["plusargs"]]' > $(1)/runs.txt
	@: > $(1)/logs.txt; \
	while read -r args; do \
		log=$(1)/$$(echo "$$args" | sed 's/ *+case_root=[^ ]*//' | tr -c 'a-z0-9\n' '_' | sed 's/^_*//').log; \
		echo $$log >> $(1)/logs.txt; \
		echo "== $$args +period_ns=$(R20_PERIOD), from $$(date -u +%H:%M:%S)"; \
		{ timeout $(R20_SIM_SECONDS) $(call $(3),$(BENCH_TOP),$(2),$$args +period_ns=$(R20_PERIOD)) \
			2>&1 || echo "simulator exit $$?"; } > $$log; \
		grep -E '^(BENCH (PASS|FAIL)|simulator exit)' $$log || echo "no verdict in $$log"; \
		if verdict=$$($(PYTHON) scripts/listed_miss.py --list $(R20_MISSES) --period $(R20_PERIOD) --args "$$args" --log $$log) \
			&& [ -n "$$verdict" ]; then echo "$$verdict" | tee $$log.listed; fi; \
		echo "gates: $$(grep -c '^GATE ' $$log) gate lines in $$log"; \
	done < $(1)/runs.txt
endef

# Every gate must close out of reset and open at least once
r20-gates: $(R20_RTL) $(R20_BENCH) $(R20_CASES)/written
	$(call r20_gate_runs,$(R20_GATES_DIR),$(MACRO_MODELS) $(KIT_CELL_MODELS) $(R20_RTL) $(R20_BENCH) $(GATE_MONITOR),SIM)
	$(call r20_gate_judge,$(R20_GATES_DIR),--rtl $(R20_RTL))

# Hold the register file's configuration gate open, which only the gate check can see
R20_GATE_MUTANT_DIR := $(R20_DIR)/gates_mutant
R20_GATE_MUTANT_RTL = $(patsubst $(R20_SRC)/rtl/%,$(R20_GATE_MUTANT_DIR)/rtl/%,$(R20_RTL))

r20-gates-mutant: $(R20_RTL) $(R20_BENCH) $(R20_CASES)/written
	@rm -rf $(R20_GATE_MUTANT_DIR) && mkdir -p $(R20_GATE_MUTANT_DIR)
	cp -r $(R20_SRC)/rtl $(R20_GATE_MUTANT_DIR)/rtl

# tie the enable of one gate high
	sed -E "/clock_gate +$(R14_GATE_MUTANT) *\(/,/\);/ s/(\.enable +)\(.*\)/\1(1'b1)/" \
		$(R20_SRC)/rtl/$(R14_GATE_MUTANT_FILE) > $(R20_GATE_MUTANT_DIR)/rtl/$(R14_GATE_MUTANT_FILE)
	@changed=$$(diff $(R20_SRC)/rtl/$(R14_GATE_MUTANT_FILE) $(R20_GATE_MUTANT_DIR)/rtl/$(R14_GATE_MUTANT_FILE) | grep -c '^>' || true); \
	if [ $$changed -ne 1 ]; then \
		echo "r20-gates-mutant: the sed changed $$changed lines of $(R14_GATE_MUTANT_FILE), expected one"; exit 1; \
	fi
	@diff $(R20_SRC)/rtl/$(R14_GATE_MUTANT_FILE) $(R20_GATE_MUTANT_DIR)/rtl/$(R14_GATE_MUTANT_FILE) || true

	$(call r20_gate_runs,$(R20_GATE_MUTANT_DIR)/runs,$(MACRO_MODELS) $(KIT_CELL_MODELS) $(R20_GATE_MUTANT_RTL) $(R20_BENCH) $(GATE_MONITOR),SIM)
	$(call r20_gate_judge,$(R20_GATE_MUTANT_DIR)/runs,--rtl $(R20_GATE_MUTANT_RTL) --expect-fail $(R14_GATE_MUTANT_PATH))

# The gate cells of a netlist, the synthesized one by default
R20_GATE_NETLIST ?= $(R20_SYNTH_NETLIST)
R20_GATE_NETLIST_DIR ?= $(R20_DIR)/gates_netlist/synth

r20-gates-netlist: $(CELL_MODELS) $(R20_BENCH) $(R20_CASES)/written
	@test -s $(R20_GATE_NETLIST) || { echo "gates: no netlist $(R20_GATE_NETLIST)"; exit 1; }
	$(call r20_gate_runs,$(R20_GATE_NETLIST_DIR),$(MACRO_MODELS) $(CELL_MODELS) $(R20_GATE_NETLIST) $(R20_BENCH) $(GATE_CELL_MONITOR),NETLIST_SIM)
	$(call r20_gate_judge,$(R20_GATE_NETLIST_DIR),--netlist $(R20_GATE_NETLIST))

# Run the pick bench at the grade's period into a log
# $(1): RTL files, $(2): log, $(3): name of the RTL
# A crash or a run without a verdict leaves "simulator exit" or no PICK line,
# which the targets count as a failure.
R20_PICK_DIR := $(R20_DIR)/pick

define r20_pick_run
	@mkdir -p $(dir $(2))
	@echo "== pick bench on $(3) at $(R20_PERIOD) ns, from $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); \
	{ timeout $(R20_SIM_SECONDS) $(call SIM,pick_tb,$(MACRO_MODELS) $(KIT_CELL_MODELS) $(1) $(PICK_BENCH),+period_ns=$(R20_PERIOD)) \
		2>&1 || echo "simulator exit $$?"; } > $(2); \
	grep -E '^(pick:|PICK |simulator exit)' $(2) || true; \
	echo "pick: run took $$(( $$(date +%s) - start )) s, log $(2)"
endef

r20-pick: $(R20_RTL) $(PICK_BENCH)
	$(call r20_pick_run,$(R20_RTL),$(R20_PICK_DIR)/pick.log,release 2.0's RTL)
	@if grep -q '^simulator exit' $(R20_PICK_DIR)/pick.log || ! grep -qx 'PICK PASS' $(R20_PICK_DIR)/pick.log; then \
		echo "r20-pick: failed"; exit 1; \
	fi
	@echo "r20-pick: passed"

# Hold the core's copy of CTRL.auto_pick at 1, which the bench must catch
R20_PICK_MUTANT_DIR := $(R20_PICK_DIR)/mutant
R20_PICK_MUTANT_RTL = $(patsubst $(R20_SRC)/rtl/%,$(R20_PICK_MUTANT_DIR)/rtl/%,$(R20_RTL))

r20-pick-mutant: $(R20_RTL) $(PICK_BENCH)
	@rm -rf $(R20_PICK_MUTANT_DIR) && mkdir -p $(R20_PICK_MUTANT_DIR)
	cp -r $(R20_SRC)/rtl $(R20_PICK_MUTANT_DIR)/rtl
	sed -E "s/^( *cfg_auto_pick +<= *)cfg_held\.auto_pick;/\11'b1;/" $(R20_SRC)/rtl/cdc.sv > $(R20_PICK_MUTANT_DIR)/rtl/cdc.sv
	@changed=$$(diff $(R20_SRC)/rtl/cdc.sv $(R20_PICK_MUTANT_DIR)/rtl/cdc.sv | grep -c '^>' || true); \
	if [ $$changed -ne 1 ]; then \
		echo "r20-pick-mutant: the sed changed $$changed lines of cdc.sv, expected one"; exit 1; \
	fi
	@diff $(R20_SRC)/rtl/cdc.sv $(R20_PICK_MUTANT_DIR)/rtl/cdc.sv || true
	$(call r20_pick_run,$(R20_PICK_MUTANT_RTL),$(R20_PICK_MUTANT_DIR)/pick.log,the mutant)
	@log=$(R20_PICK_MUTANT_DIR)/pick.log; \
	if grep -q '^simulator exit' $$log || ! grep -q '^PICK FAIL' $$log; then \
		echo "r20-pick-mutant: the bench did not report PICK FAIL, so the mutant lives"; exit 1; \
	elif grep '^pick: FAIL' $$log | grep -qv '^pick: FAIL auto_pick 0: notch took the peak'; then \
		echo "r20-pick-mutant: the bench failed at other checks than the one with auto_pick clear"; exit 1; \
	fi
	@echo "r20-pick-mutant: the bench failed on the mutant, as it must"

# Prove a netlist of release 2.0 equal to release 2.0's RTL
# $(1): working folder, $(2): netlist
# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real folder with its inputs one level below. Only exit code 0 is a pass,
# and the job's budget ends a search that runs too long without one.
define r20_equiv
	@rm -rf $(1) && mkdir -p $(1)/in
	$(call EQUIV_REF,$(1)/in/ref.v,$(R20_RTL))
	$(PYTHON) scripts/strip_scan_out.py $(2) $(1)/in/net.v
	@cp -r $(R20_SYNTH_DIR)/stages $(1)/in/stages
	@sed -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" $(EQUIV_JOB) > $(1)/job.yaml
	@echo "== equivalence of $(2) with release 2.0's RTL, from $$(date -u +%H:%M:%S)"
	@cd $$(readlink -f $(1)) && start=$$(date +%s) && \
		{ $(EQUIV) job.yaml 2>&1 && echo 0 > exit_code || echo $$? > exit_code; } | tee run.log; \
		echo "equivalence: exit $$(cat exit_code) after $$(( $$(date +%s) - start )) s" | tee -a run.log
	@test "$$(cat $(1)/exit_code)" = 0
endef

r20-equiv: $(R20_SYNTH_NETLIST) $(R20_RTL) scripts/strip_scan_out.py
	$(call r20_equiv,$(R20_DIR)/equiv,$(R20_SYNTH_NETLIST))

# The placed netlist of a revision, from the layout of release 2.0
R20_LAYOUT_DIR = $(R20_DIR)/layout/$(VARIANT)

r20-equiv-placed: $(R20_LAYOUT_DIR)/3_place.v $(R20_SYNTH_NETLIST) $(R20_RTL) scripts/strip_scan_out.py
	$(call r20_equiv,$(R20_DIR)/equiv_placed/$(VARIANT),$(R20_LAYOUT_DIR)/3_place.v)
