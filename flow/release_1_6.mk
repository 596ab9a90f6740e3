# Release 1.6
# The flow variant RELEASE=1.6 lays out release 1.6's synthesized netlist
# under build/release_1_6 with release 1.5's flow settings.

R16_LAYOUT_DIR = $(R16_DIR)/layout/$(VARIANT)
R16_VIEWS_DIR = $(R16_DIR)/views/$(VARIANT)
SIGNOFF_R16 = signoff run signoff/nbis_r16_$(1).toml -j $(THREADS)

.PHONY: signoff-r16-reva signoff-r16-revb early-r16 r16-compare-views

# Whole sign-off run of one revision
# The bench reads release 1.6's cases, so they are written first.
signoff-r16-reva signoff-r16-revb: signoff-r16-%: $(R16_CASES)/written
	$(call SIGNOFF_R16,$*) $(SIGNOFF_FLAGS) --out build/signoff/nbis-r16-$*

# Constraints and taps against the placed design, for CI
early-r16: $(R16_CASES)/written
	$(MAKE) --no-print-directory place VARIANT=$(VARIANT) RELEASE=1.6
	$(call SIGNOFF_R16,$(VARIANT)) --early $(R16_LAYOUT_DIR)/3_place.def --out build/signoff/early-r16-$(VARIANT)

# Hold the views to release 1.3's and release 1.5's and check the timing
# model of each corner
r16-compare-views:
	$(PYTHON) scripts/compare_views.py --old build/release_1_3/views/$(VARIANT) --new $(R16_VIEWS_DIR)
	$(PYTHON) scripts/compare_views.py --old build/release_1_5/views/$(VARIANT) --new $(R16_VIEWS_DIR)
	$(PYTHON) scripts/check_timing_views.py --views $(R16_VIEWS_DIR) --corners $(VIEW_CORNERS) --period $(R16_PERIOD)

# Checks of one layout
R16_STATES_OUT = $(R16_DIR)/states/release_1_6-$(VARIANT)
R16_SIGNOFF_RUN = nbis-r16-$(VARIANT)
R16_GATING_DIR := $(R16_DIR)/gating
R16_GATING_LOG = $(R16_GATING_DIR)/release_1_6-$(VARIANT).log

.PHONY: r16-states r16-states-workload r16-picture r16-gating

# Power by operating state
r16-states:
	$(MAKE) --no-print-directory state-power LAYOUT=$(R16_LAYOUT_DIR) STATES_OUT=$(R16_STATES_OUT)

# Hold the whole workload to sign-off's power, on release 1.6's bench and cases
R16_WORKLOAD_ARGS = $(call r16_design,[run for run in d["bench"]["plusargs"] if "+case=workload" in run.split()][0])

r16-states-workload: $(R16_BENCH) $(R16_CASES)/written
	$(MAKE) --no-print-directory state-power-workload LAYOUT=$(R16_LAYOUT_DIR) STATES_OUT=$(R16_STATES_OUT) \
		WORKLOAD_BENCH="$(R16_BENCH)" WORKLOAD_ARGS="$(R16_WORKLOAD_ARGS)" WORKLOAD_SIGNOFF_RUN=$(R16_SIGNOFF_RUN)

# Picture of the units
r16-picture:
	$(PYTHON) scripts/unit_picture.py --def $(R16_LAYOUT_DIR)/final.def \
		--title "Release 1.6, revision $(REVISION_LETTER)" --out $(R16_LAYOUT_DIR)/units.png --width 1600 --no-marks

# Clock gating checks of the final layout, slow setup and fast hold on each
# gate's enable, with release 1.5's flow settings
r16-gating:
	@mkdir -p $(R16_GATING_DIR)
	@test -s $(R16_LAYOUT_DIR)/final.odb || { echo "gating: missing $(R16_LAYOUT_DIR)/final.odb"; exit 1; }
	VARIANT=$(VARIANT) LAYOUT_DIR=$(R16_LAYOUT_DIR) THREADS=2 RELEASE=1.5 SDC=$(FUNC_SDC) \
		OUT=$(R16_GATING_DIR)/release_1_6-$(VARIANT).csv $(PNR) flow/gating_slack.tcl > $(R16_GATING_LOG) 2>&1 \
		|| { tail -n 5 $(R16_GATING_LOG); exit 1; }
	@grep '^gating: ' $(R16_GATING_LOG)
	@awk '/^gating: worst / { checks++; if ($$4 + 0 < 0) short++ } END { exit !(checks == 2 && short == 0) }' $(R16_GATING_LOG) \
		|| { echo "r16-gating: a worst slack is negative or missing"; exit 1; }

# Layout and own checks of one revision
r16_steps = layout:VARIANT=$(1):RELEASE=1.6 floorplan-check:VARIANT=$(1):RELEASE=1.6 \
	scan-sim:VARIANT=$(1):RELEASE=1.6 reset-sim:VARIANT=$(1):RELEASE=1.6 handoff:VARIANT=$(1):RELEASE=1.6 \
	clock-report:VARIANT=$(1):RELEASE=1.6 density:VARIANT=$(1):RELEASE=1.6 r16-states:VARIANT=$(1) \
	r16-picture:VARIANT=$(1) r16-gating:VARIANT=$(1)

.PHONY: r16-run-reva r16-run-revb r16-run-signoff-reva r16-run-signoff-revb
r16-run-reva r16-run-revb: r16-run-%:
	$(call run_steps,$(call r16_steps,$*))

r16-run-signoff-reva r16-run-signoff-revb: r16-run-signoff-%:
	$(call run_steps,signoff-r16-$*)
