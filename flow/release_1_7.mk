# Release 1.7
# The flow variant RELEASE=1.7 lays out release 1.7's synthesized netlist
# under build/release_1_7 with release 1.5's flow settings, as release 1.6.

R17_LAYOUT_DIR = $(R17_DIR)/layout/$(VARIANT)
R17_VIEWS_DIR = $(R17_DIR)/views/$(VARIANT)
SIGNOFF_R17 = signoff run signoff/nbis_r17_$(1).toml -j $(THREADS)

.PHONY: signoff-r17-reva signoff-r17-revb early-r17 r17-compare-views

# Whole sign-off run of one revision
# The bench reads release 1.7's cases, so they are written first.
signoff-r17-reva signoff-r17-revb: signoff-r17-%: $(R17_CASES)/written
	$(call SIGNOFF_R17,$*) $(SIGNOFF_FLAGS) --out build/signoff/nbis-r17-$*

# Constraints and taps against the placed design, for CI
early-r17: $(R17_CASES)/written
	$(MAKE) --no-print-directory place VARIANT=$(VARIANT) RELEASE=1.7
	$(call SIGNOFF_R17,$(VARIANT)) --early $(R17_LAYOUT_DIR)/3_place.def --out build/signoff/early-r17-$(VARIANT)

# Hold the views to release 1.3's and release 1.6's and check the timing
# model of each corner
r17-compare-views:
	$(PYTHON) scripts/compare_views.py --old build/release_1_3/views/$(VARIANT) --new $(R17_VIEWS_DIR)
	$(PYTHON) scripts/compare_views.py --old build/release_1_6/views/$(VARIANT) --new $(R17_VIEWS_DIR)
	$(PYTHON) scripts/check_timing_views.py --views $(R17_VIEWS_DIR) --corners $(VIEW_CORNERS) --period $(R17_PERIOD)

# Checks of one layout
R17_STATES_OUT = $(R17_DIR)/states/release_1_7-$(VARIANT)
R17_SIGNOFF_RUN = nbis-r17-$(VARIANT)
R17_GATING_DIR := $(R17_DIR)/gating
R17_GATING_LOG = $(R17_GATING_DIR)/release_1_7-$(VARIANT).log

.PHONY: r17-states r17-states-workload r17-picture r17-gating

# Power by operating state
r17-states:
	$(MAKE) --no-print-directory state-power LAYOUT=$(R17_LAYOUT_DIR) STATES_OUT=$(R17_STATES_OUT)

# Hold the whole workload to sign-off's power, on release 1.7's bench and cases
R17_WORKLOAD_ARGS = $(call r17_design,[run for run in d["bench"]["plusargs"] if "+case=workload" in run.split()][0])

r17-states-workload: $(R17_BENCH) $(R17_CASES)/written
	$(MAKE) --no-print-directory state-power-workload LAYOUT=$(R17_LAYOUT_DIR) STATES_OUT=$(R17_STATES_OUT) \
		WORKLOAD_BENCH="$(R17_BENCH)" WORKLOAD_ARGS="$(R17_WORKLOAD_ARGS)" WORKLOAD_SIGNOFF_RUN=$(R17_SIGNOFF_RUN)

# Picture of the units
r17-picture:
	$(PYTHON) scripts/unit_picture.py --def $(R17_LAYOUT_DIR)/final.def \
		--title "Release 1.7, revision $(REVISION_LETTER)" --out $(R17_LAYOUT_DIR)/units.png --width 1600 --no-marks

# Clock gating checks of the final layout, slow setup and fast hold on each
# gate's enable, with release 1.5's flow settings
r17-gating:
	@mkdir -p $(R17_GATING_DIR)
	@test -s $(R17_LAYOUT_DIR)/final.odb || { echo "gating: missing $(R17_LAYOUT_DIR)/final.odb"; exit 1; }
	VARIANT=$(VARIANT) LAYOUT_DIR=$(R17_LAYOUT_DIR) THREADS=2 RELEASE=1.5 SDC=$(FUNC_SDC) \
		OUT=$(R17_GATING_DIR)/release_1_7-$(VARIANT).csv $(PNR) flow/gating_slack.tcl > $(R17_GATING_LOG) 2>&1 \
		|| { tail -n 5 $(R17_GATING_LOG); exit 1; }
	@grep '^gating: ' $(R17_GATING_LOG)
	@awk '/^gating: worst / { checks++; if ($$4 + 0 < 0) short++ } END { exit !(checks == 2 && short == 0) }' $(R17_GATING_LOG) \
		|| { echo "r17-gating: a worst slack is negative or missing"; exit 1; }

# Layout and own checks of one revision
r17_steps = layout:VARIANT=$(1):RELEASE=1.7 floorplan-check:VARIANT=$(1):RELEASE=1.7 \
	scan-sim:VARIANT=$(1):RELEASE=1.7 reset-sim:VARIANT=$(1):RELEASE=1.7 handoff:VARIANT=$(1):RELEASE=1.7 \
	clock-report:VARIANT=$(1):RELEASE=1.7 density:VARIANT=$(1):RELEASE=1.7 r17-states:VARIANT=$(1) \
	r17-picture:VARIANT=$(1) r17-gating:VARIANT=$(1)

.PHONY: r17-run-reva r17-run-revb r17-run-signoff-reva r17-run-signoff-revb
r17-run-reva r17-run-revb: r17-run-%:
	$(call run_steps,$(call r17_steps,$*))

r17-run-signoff-reva r17-run-signoff-revb: r17-run-signoff-%:
	$(call run_steps,signoff-r17-$*)
