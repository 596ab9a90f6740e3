# Power by operating state of a laid-out revision
# LAYOUT names the folder of the final netlist, DEF and SPEF, and STATES_OUT
# the folder of the results. The layout is read as it stands and never rebuilt.

LAYOUT ?= build/release_1_3/layout/$(VARIANT)
STATES_OUT ?= build/release_1_4/states/$(VARIANT)
STATES ?= idle hunt notch accumulate sfd
STATE_BENCH := tests/power/state_tb.sv
STATE_SCOPE := state_tb/dut

# Move the results of the release targets
# r13-states and r14-states name their own folder under build/release_1_4.
# STATES_ROOT puts a folder of the same name under another root instead.
ifneq ($(STATES_ROOT),)
override STATES_OUT := $(STATES_ROOT)/$(notdir $(STATES_OUT))
endif

# Power analysis
# The router reads the dump and writes each pin's activity, and OpenROAD's
# timer, which sign-off also uses, gives the power. The router's own report
# counts a cell's unconditioned internal power table only for the time that no
# condition of the other tables holds, where the timer adds it in full, and it
# read release 1.3's workload 17% below sign-off, nearly all in the registers.
STATE_TIMER := openroad -no_init -no_splash -threads 1 -exit

.PHONY: state-power

# Simulate each state on the netlist, then analyse its window
# Every state runs even after one fails, and the tables list those that passed.
state-power: $(CELL_MODELS) $(STATE_BENCH) flow/state_activity.tcl flow/state_power.tcl scripts/state_power_table.py
	@for file in $(LAYOUT)/final.v $(LAYOUT)/final.def $(LAYOUT)/final.spef; do \
		test -s $$file || { echo "state power: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(STATES_OUT)
	@rm -f $(STATES_OUT)/*.result $(STATES_OUT)/*.window $(STATES_OUT)/*.activity.tcl $(STATES_OUT)/times.txt
	@failed=0; \
	for state in $(STATES); do \
		echo "== state $$state: simulation of $(LAYOUT)/final.v"; \
		start=$$(date +%s); \
		{ $(call NETLIST_SIM,state_tb,$(MACRO_MODELS) $(CELL_MODELS) $(LAYOUT)/final.v $(STATE_BENCH),+state=$$state +vcd=$(STATES_OUT)/$$state.vcd) \
			2>&1 || echo "simulator exit $$?"; } > $(STATES_OUT)/$$state.sim.log; \
		grep -E '^state: ' $(STATES_OUT)/$$state.sim.log || true; \
		middle=$$(date +%s); \
		if grep -q '^simulator exit' $(STATES_OUT)/$$state.sim.log || ! grep -q '^STATE PASS' $(STATES_OUT)/$$state.sim.log; then \
			echo "state $$state: simulation failed, see $(STATES_OUT)/$$state.sim.log"; tail -n 3 $(STATES_OUT)/$$state.sim.log; \
			failed=$$((failed + 1)); continue; \
		fi; \
		grep '^state: window_ps ' $(STATES_OUT)/$$state.sim.log | cut -d' ' -f3,4 > $(STATES_OUT)/$$state.window; \
		read -r begin end < $(STATES_OUT)/$$state.window; \
		echo "== state $$state: activity of $$begin to $$end ps"; \
		{ LAYOUT_DIR=$(LAYOUT) STATE=$$state ACTIVITY=$(STATES_OUT)/$$state.activity.tcl SDC=$(FUNC_SDC) \
			VCD=$(STATES_OUT)/$$state.vcd SCOPE=$(STATE_SCOPE) BEGIN_PS=$$begin END_PS=$$end \
			$(PNR) flow/state_activity.tcl 2>&1 || echo "activity exit $$?"; } > $(STATES_OUT)/$$state.activity.log; \
		if grep -q '^activity exit' $(STATES_OUT)/$$state.activity.log || [ ! -s $(STATES_OUT)/$$state.activity.tcl ]; then \
			echo "state $$state: activity failed, see $(STATES_OUT)/$$state.activity.log"; \
			tail -n 3 $(STATES_OUT)/$$state.activity.log; failed=$$((failed + 1)); continue; \
		fi; \
		grep -E '^state .*written' $(STATES_OUT)/$$state.activity.log || true; \
		echo "== state $$state: power"; \
		{ LAYOUT_DIR=$(LAYOUT) STATE=$$state RESULT=$(STATES_OUT)/$$state.result \
			ACTIVITY=$(STATES_OUT)/$$state.activity.tcl VIEW_DIR=$(STATES_OUT)/views \
			$(STATE_TIMER) flow/state_power.tcl 2>&1 || echo "power exit $$?"; } > $(STATES_OUT)/$$state.power.log; \
		if grep -q '^power exit' $(STATES_OUT)/$$state.power.log || [ ! -s $(STATES_OUT)/$$state.result ]; then \
			echo "state $$state: power analysis failed, see $(STATES_OUT)/$$state.power.log"; \
			tail -n 3 $(STATES_OUT)/$$state.power.log; rm -f $(STATES_OUT)/$$state.result; \
			failed=$$((failed + 1)); continue; \
		fi; \
		grep -E '^state .*take the dump' $(STATES_OUT)/$$state.power.log || true; \
		rm -f $(STATES_OUT)/$$state.vcd $(STATES_OUT)/$$state.activity.tcl; \
		finish=$$(date +%s); \
		echo "$$state $$((middle - start)) $$((finish - middle))" >> $(STATES_OUT)/times.txt; \
		echo "state $$state: simulation $$((middle - start)) s, power $$((finish - middle)) s"; \
	done; \
	$(PYTHON) scripts/state_power_table.py --dir $(STATES_OUT) --label "$(LAYOUT)" $(STATES) || failed=$$((failed + 1)); \
	test $$failed -eq 0

# Power of a whole bench run, for comparison with sign-off
# The bench is the locked one, so a second top dumps its block's nets.
# WORKLOAD_SIGNOFF_RUN names the sign-off run of the same layout in
# runs/signoff.csv, whose power the total must meet within WORKLOAD_TOLERANCE
# percent. The tolerance covers what still differs between the two analyses,
# the layout's own extraction and the values that the four-state simulation
# leaves unknown, 0.5% to 0.7% on the workloads of releases 1.3 and 1.4.
WORKLOAD_BENCH ?= $(R13_BENCH)
WORKLOAD_ARGS ?= +test=vectors +case=workload
WORKLOAD_OUT ?= $(STATES_OUT)/workload
WORKLOAD_SIGNOFF_RUN ?=
WORKLOAD_TOLERANCE := 2

.PHONY: state-power-workload
# The bench files are taken as they stand, so that their sources are not patched again.
state-power-workload: $(CELL_MODELS) tests/power/workload_dump.sv flow/state_activity.tcl flow/state_power.tcl \
		scripts/state_power_table.py
	@for file in $(LAYOUT)/final.v $(LAYOUT)/final.def $(LAYOUT)/final.spef $(WORKLOAD_BENCH); do \
		test -s $$file || { echo "workload: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(WORKLOAD_OUT)
	@rm -f $(WORKLOAD_OUT)/workload.result $(WORKLOAD_OUT)/workload.window $(WORKLOAD_OUT)/workload.activity.tcl
	@echo "== workload: simulation of $(LAYOUT)/final.v"
	@{ $(call NETLIST_SIM,$(BENCH_TOP) --top workload_dump,$(MACRO_MODELS) $(CELL_MODELS) $(LAYOUT)/final.v $(WORKLOAD_BENCH) tests/power/workload_dump.sv,$(WORKLOAD_ARGS) +period_ns=$(CORE_PERIOD) +vcd=$(WORKLOAD_OUT)/workload.vcd) \
		2>&1 || echo "simulator exit $$?"; } > $(WORKLOAD_OUT)/workload.sim.log
	@grep -E '^(FIGURE|BENCH)' $(WORKLOAD_OUT)/workload.sim.log || true
	@if grep -q '^simulator exit' $(WORKLOAD_OUT)/workload.sim.log || ! grep -q '^BENCH PASS' $(WORKLOAD_OUT)/workload.sim.log; then \
		echo "workload: simulation failed, see $(WORKLOAD_OUT)/workload.sim.log"; exit 1; \
	fi
	@end=$$(tail -c 4096 $(WORKLOAD_OUT)/workload.vcd | grep '^#' | tail -n 1 | tr -d '#'); \
	echo "0 $$end" > $(WORKLOAD_OUT)/workload.window; \
	echo "== workload: activity of 0 to $$end ps"; \
	{ LAYOUT_DIR=$(LAYOUT) STATE=workload ACTIVITY=$(WORKLOAD_OUT)/workload.activity.tcl SDC=$(FUNC_SDC) \
		VCD=$(WORKLOAD_OUT)/workload.vcd SCOPE=$(BENCH_TOP)/dut BEGIN_PS=0 END_PS=$$end \
		$(PNR) flow/state_activity.tcl 2>&1 || echo "activity exit $$?"; } > $(WORKLOAD_OUT)/workload.activity.log
	@if grep -q '^activity exit' $(WORKLOAD_OUT)/workload.activity.log || [ ! -s $(WORKLOAD_OUT)/workload.activity.tcl ]; then \
		echo "workload: activity failed, see $(WORKLOAD_OUT)/workload.activity.log"; exit 1; \
	fi
	@grep -E '^state .*written' $(WORKLOAD_OUT)/workload.activity.log || true
	@echo "== workload: power"
	@{ LAYOUT_DIR=$(LAYOUT) STATE=workload RESULT=$(WORKLOAD_OUT)/workload.result \
		ACTIVITY=$(WORKLOAD_OUT)/workload.activity.tcl VIEW_DIR=$(WORKLOAD_OUT)/views \
		$(STATE_TIMER) flow/state_power.tcl 2>&1 || echo "power exit $$?"; } > $(WORKLOAD_OUT)/workload.power.log
	@if grep -q '^power exit' $(WORKLOAD_OUT)/workload.power.log || [ ! -s $(WORKLOAD_OUT)/workload.result ]; then \
		echo "workload: power analysis failed, see $(WORKLOAD_OUT)/workload.power.log"; \
		tail -n 3 $(WORKLOAD_OUT)/workload.power.log; exit 1; \
	fi
	@grep -E '^state .*take the dump' $(WORKLOAD_OUT)/workload.power.log || true
	@rm -f $(WORKLOAD_OUT)/workload.vcd $(WORKLOAD_OUT)/workload.activity.tcl
	$(PYTHON) scripts/state_power_table.py --dir $(WORKLOAD_OUT) --label "$(LAYOUT), whole workload" \
		$(if $(WORKLOAD_SIGNOFF_RUN),--signoff runs/signoff.csv --signoff-run $(WORKLOAD_SIGNOFF_RUN) \
		--tolerance $(WORKLOAD_TOLERANCE)) workload
