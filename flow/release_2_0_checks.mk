# Release 2.0 layout checks

R20_VIEWS_DIR = $(R20_DIR)/views/$(VARIANT)
R20_STATES_OUT = $(R20_DIR)/states/release_2_0-$(VARIANT)
R20_SIGNOFF_RUN = nbis-137mhz-$(VARIANT)

.PHONY: r20-states r20-states-workload r20-picture r20-clock r20-gating r20-compare-views

# Run the state bench at another core period
# The generic state target has no way to take plusargs, so this appends the
# bench's period plusarg to its simulator call when STATE_PERIOD_NS is given.
ifneq ($(STATE_PERIOD_NS),)
$(eval state-power: NETLIST_SIM = $(value NETLIST_SIM) +period_ns=$(STATE_PERIOD_NS))
endif

# Power by operating state at the grade's period
# The generic targets get RELEASE=2.0, so that the functional constraints
# take the grade's core period.
r20-states:
	$(MAKE) --no-print-directory state-power RELEASE=2.0 LAYOUT=$(R20_LAYOUT_DIR) STATES_OUT=$(R20_STATES_OUT) \
		STATE_PERIOD_NS=$(R20_PERIOD)

# Hold the whole workload to sign-off's power, on the grade's bench and cases
R20_WORKLOAD_ARGS = $(call r20_design,[run for run in d["bench"]["plusargs"] if "+case=workload" in run.split()][0])

r20-states-workload: $(R20_BENCH) $(R20_CASES)/written
	$(MAKE) --no-print-directory state-power-workload RELEASE=2.0 LAYOUT=$(R20_LAYOUT_DIR) STATES_OUT=$(R20_STATES_OUT) \
		WORKLOAD_BENCH="$(R20_BENCH)" WORKLOAD_ARGS="$(R20_WORKLOAD_ARGS)" CORE_PERIOD=$(R20_PERIOD) \
		WORKLOAD_SIGNOFF_RUN=$(R20_SIGNOFF_RUN)

# Picture of the units and of the pipeline registers that the grade adds
r20-picture:
	$(PYTHON) scripts/unit_picture.py --def $(R20_LAYOUT_DIR)/final.def \
		--title "Release 2.0 (137.28 MHz), revision $(REVISION_LETTER)" --out $(R20_LAYOUT_DIR)/units.png --width 1600

# Clock arrivals at four checkpoints, against release 1.5
R20_CAUSE_DIR := $(R20_DIR)/cause

r20-clock: export CORE_PERIOD_NS = $(R20_PERIOD)
r20-clock:
	$(call clock_checkpoints,$(R20_CAUSE_DIR)/r20-$(VARIANT),$(R20_LAYOUT_DIR),$(VARIANT),2.0)
	$(call clock_cause,$(R20_CAUSE_DIR)/r20-$(VARIANT),Release 2.0$(comma) revision $(REVISION_LETTER),$(R15_CAUSE_DIR)/r15-$(VARIANT),release 1.5,build/signoff/$(R20_SIGNOFF_RUN)/timing/func)

# Clock gating checks of the final layout at the grade's period
# Slow setup and fast hold on each gate's enable must be at least
# R20_GATING_MARGIN.
R20_GATING_DIR := $(R20_DIR)/gating
R20_GATING_LOG = $(R20_GATING_DIR)/release_2_0-$(VARIANT).log
R20_GATING_MARGIN ?= 0

r20-gating: export CORE_PERIOD_NS = $(R20_PERIOD)
r20-gating:
	@mkdir -p $(R20_GATING_DIR)
	@test -s $(R20_LAYOUT_DIR)/final.odb || { echo "gating: missing $(R20_LAYOUT_DIR)/final.odb"; exit 1; }
	VARIANT=$(VARIANT) LAYOUT_DIR=$(R20_LAYOUT_DIR) THREADS=2 RELEASE=2.0 SDC=$(FUNC_SDC) \
		OUT=$(R20_GATING_DIR)/release_2_0-$(VARIANT).csv $(PNR) flow/gating_slack.tcl > $(R20_GATING_LOG) 2>&1 \
		|| { tail -n 5 $(R20_GATING_LOG); exit 1; }
	@grep '^gating: ' $(R20_GATING_LOG)
	@awk -v margin=$(R20_GATING_MARGIN) '/^gating: worst / { checks++; if ($$4 + 0 < margin) short++ } \
		END { exit !(checks == 2 && short == 0) }' $(R20_GATING_LOG) \
		|| { echo "r20-gating: a worst slack is below $(R20_GATING_MARGIN) ns or missing"; exit 1; }
	@echo "r20-gating: every gate meets setup and hold by $(R20_GATING_MARGIN) ns or more"

# Hold the views to release 1.5's and check the timing model of each corner
r20-compare-views:
	$(PYTHON) scripts/compare_views.py --old $(R15_DIR)/views/$(VARIANT) --new $(R20_VIEWS_DIR)
	$(PYTHON) scripts/check_timing_views.py --views $(R20_VIEWS_DIR) --corners $(VIEW_CORNERS) --period $(R20_PERIOD)

# Layout and own checks of one revision
r20_steps = layout:VARIANT=$(1):RELEASE=2.0 floorplan-check:VARIANT=$(1):RELEASE=2.0 \
	scan-sim:VARIANT=$(1):RELEASE=2.0 reset-sim:VARIANT=$(1):RELEASE=2.0 handoff:VARIANT=$(1):RELEASE=2.0 \
	clock-report:VARIANT=$(1):RELEASE=2.0 density:VARIANT=$(1):RELEASE=2.0 r20-states:VARIANT=$(1) \
	r20-gates-netlist:R20_GATE_NETLIST=$(R20_DIR)/layout/$(1)/final.v:R20_GATE_NETLIST_DIR=$(R20_DIR)/gates_netlist/$(1) \
	r20-picture:VARIANT=$(1) r20-gating:VARIANT=$(1) r20-compare-views:VARIANT=$(1)
