# Release 1.4: gate activity and equivalence checks

.PHONY: r14-gates r14-gates-mutant r14-equiv r14-equiv-fault

R14_GATES_DIR := $(R14_DIR)/gates
GATE_MONITOR := tests/gates/gate_monitor.sv tests/gates/gate_bind.sv

# Run every bench run of release 1.4 with a monitor in each gate, then judge the gates
# $(1): folder of the logs, $(2): RTL files, $(3): report options
# A run that fails or does not finish leaves its log without BENCH PASS, which
# the report counts as a fault.
define r14_gate_check
	@rm -rf $(1) && mkdir -p $(1)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R14_DESIGN)"))["bench"]["plusargs"]]' > $(1)/runs.txt
	@logs=""; \
	while read -r args; do \
		log=$(1)/$$(echo "$$args" | tr -c 'a-z0-9\n' '_' | sed 's/^_*//').log; \
		logs="$$logs $$log"; \
		echo "== $$args"; \
		{ $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(KIT_CELL_MODELS) $(2) $(R14_BENCH) $(GATE_MONITOR),$$args +period_ns=$(CORE_PERIOD)) \
			2>&1 || echo "simulator exit $$?"; } > $$log; \
		grep -E '^(BENCH (PASS|FAIL)|simulator exit)' $$log || echo "no verdict in $$log"; \
		echo "gates: $$(grep -c '^GATE ' $$log) gate lines in $$log"; \
	done < $(1)/runs.txt; \
	$(PYTHON) tests/gates/gate_report.py --rtl $(2) $(3) --logs $$logs | tee $(1)/report.txt
endef

# Every gate must close out of reset and open at least once
r14-gates: $(R14_RTL) $(R14_BENCH)
	$(call r14_gate_check,$(R14_GATES_DIR),$(R14_RTL),)

# One gate held open, which the bench can't see and the gate check must
# The registers behind the register file's configuration gate keep their own
# write enables, so holding that gate open changes no function and every
# bench run still passes.
R14_GATE_MUTANT_FILE ?= regs.sv
R14_GATE_MUTANT ?= u_gate_config
R14_GATE_MUTANT_PATH ?= nbis_tb.dut.u_regs.$(R14_GATE_MUTANT)
R14_GATE_MUTANT_DIR := $(R14_DIR)/gates_mutant
R14_GATE_MUTANT_RTL = $(patsubst $(R14_SRC)/rtl/%,$(R14_GATE_MUTANT_DIR)/rtl/%,$(R14_RTL))

r14-gates-mutant: $(R14_RTL) $(R14_BENCH)
	@rm -rf $(R14_GATE_MUTANT_DIR) && mkdir -p $(R14_GATE_MUTANT_DIR)
	cp -r $(R14_SRC)/rtl $(R14_GATE_MUTANT_DIR)/rtl

# tie the enable of one gate high
	sed -E "/clock_gate +$(R14_GATE_MUTANT) *\(/,/\);/ s/(\.enable +)\(.*\)/\1(1'b1)/" \
		$(R14_SRC)/rtl/$(R14_GATE_MUTANT_FILE) > $(R14_GATE_MUTANT_DIR)/rtl/$(R14_GATE_MUTANT_FILE)
	@changed=$$(diff $(R14_SRC)/rtl/$(R14_GATE_MUTANT_FILE) $(R14_GATE_MUTANT_DIR)/rtl/$(R14_GATE_MUTANT_FILE) | grep -c '^>' || true); \
	if [ $$changed -ne 1 ]; then \
		echo "r14-gates-mutant: the sed changed $$changed lines of $(R14_GATE_MUTANT_FILE), expected one"; exit 1; \
	fi
	@diff $(R14_SRC)/rtl/$(R14_GATE_MUTANT_FILE) $(R14_GATE_MUTANT_DIR)/rtl/$(R14_GATE_MUTANT_FILE) || true

	$(call r14_gate_check,$(R14_GATE_MUTANT_DIR)/runs,$(R14_GATE_MUTANT_RTL),--expect-fail $(R14_GATE_MUTANT_PATH))

# Prove a netlist of release 1.4 equal to release 1.3's RTL
# $(1): working folder, $(2): netlist, $(3): stages of its synthesis
# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real folder with its inputs one level below. Only exit code 0 is a pass.
define r14_equiv
	@rm -rf $(1) && mkdir -p $(1)/in
	$(call EQUIV_REF,$(1)/in/ref.v,$(R13_RTL))
	$(PYTHON) scripts/strip_scan_out.py $(2) $(1)/in/net.v
	@cp -r $(3) $(1)/in/stages
	@sed -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" $(R14_EQUIV_JOB) > $(1)/job.yaml
	@echo "== equivalence of $(2) with release 1.3's RTL, from $$(date -u +%H:%M:%S)"
	@cd $$(readlink -f $(1)) && start=$$(date +%s) && \
		{ $(EQUIV) job.yaml 2>&1 && echo 0 > exit_code || echo $$? > exit_code; } | tee run.log; \
		echo "equivalence: exit $$(cat exit_code) after $$(( $$(date +%s) - start )) s" | tee -a run.log
endef

R14_EQUIV_DIR := $(R14_DIR)/equiv
R14_EQUIV_JOB := $(EQUIV_JOB:.yaml=_r14.yaml)

r14-equiv: $(R14_SYNTH_NETLIST) $(R13_RTL) scripts/strip_scan_out.py $(R14_EQUIV_JOB)
	$(call r14_equiv,$(R14_EQUIV_DIR),$(R14_SYNTH_NETLIST),$(R14_SYNTH_DIR)/stages)
	@test "$$(cat $(R14_EQUIV_DIR)/exit_code)" = 0

# Run every bench run on a netlist with a monitor in each gate cell, then judge the gates
# The synthesized netlist by default; GATE_NETLIST takes a final one.
GATE_NETLIST ?= $(R14_SYNTH_NETLIST)
GATE_NETLIST_DIR ?= $(R14_DIR)/gates_netlist/synth
GATE_CELL_MONITOR := tests/gates/gate_monitor.sv tests/gates/gate_bind_cells.sv

.PHONY: r14-gates-netlist
r14-gates-netlist: $(CELL_MODELS) $(R14_BENCH)
	@test -s $(GATE_NETLIST) || { echo "gates: no netlist $(GATE_NETLIST)"; exit 1; }
	@rm -rf $(GATE_NETLIST_DIR) && mkdir -p $(GATE_NETLIST_DIR)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R14_DESIGN)"))["bench"]["plusargs"]]' > $(GATE_NETLIST_DIR)/runs.txt
	@logs=""; \
	while read -r args; do \
		log=$(GATE_NETLIST_DIR)/$$(echo "$$args" | tr -c 'a-z0-9\n' '_' | sed 's/^_*//').log; \
		logs="$$logs $$log"; \
		echo "== $$args on $(GATE_NETLIST)"; \
		{ $(call NETLIST_SIM,$(BENCH_TOP),$(MACRO_MODELS) $(CELL_MODELS) $(GATE_NETLIST) $(R14_BENCH) $(GATE_CELL_MONITOR),$$args +period_ns=$(CORE_PERIOD)) \
			2>&1 || echo "simulator exit $$?"; } > $$log; \
		grep -E '^(BENCH (PASS|FAIL)|simulator exit)' $$log || echo "no verdict in $$log"; \
	done < $(GATE_NETLIST_DIR)/runs.txt; \
	$(PYTHON) tests/gates/gate_report.py --netlist $(GATE_NETLIST) --logs $$logs | tee $(GATE_NETLIST_DIR)/report.txt
