# Release 1.8
# The flow variant RELEASE=1.8 lays out release 1.8's synthesized netlist
# under build/release_1_8 with release 1.5's flow settings, as releases 1.6
# and 1.7.

R18_LAYOUT_DIR = $(R18_DIR)/layout/$(VARIANT)
R18_VIEWS_DIR = $(R18_DIR)/views/$(VARIANT)
SIGNOFF_R18 = signoff run signoff/nbis_r18_$(1).toml -j $(THREADS)

.PHONY: signoff-r18-reva signoff-r18-revb early-r18 r18-compare-views

# Whole sign-off run of one revision
# The bench reads release 1.8's cases, so they are written first.
signoff-r18-reva signoff-r18-revb: signoff-r18-%: $(R18_CASES)/written
	$(call SIGNOFF_R18,$*) $(SIGNOFF_FLAGS) --out build/signoff/nbis-r18-$*

# Constraints and taps against the placed design, for CI
early-r18: $(R18_CASES)/written
	$(MAKE) --no-print-directory place VARIANT=$(VARIANT) RELEASE=1.8
	$(call SIGNOFF_R18,$(VARIANT)) --early $(R18_LAYOUT_DIR)/3_place.def --out build/signoff/early-r18-$(VARIANT)

# Hold the views to release 1.3's and release 1.7's and check the timing
# model of each corner
r18-compare-views:
	$(PYTHON) scripts/compare_views.py --old build/release_1_3/views/$(VARIANT) --new $(R18_VIEWS_DIR)
	$(PYTHON) scripts/compare_views.py --old build/release_1_7/views/$(VARIANT) --new $(R18_VIEWS_DIR)
	$(PYTHON) scripts/check_timing_views.py --views $(R18_VIEWS_DIR) --corners $(VIEW_CORNERS) --period $(R18_PERIOD)

# Checks of one layout
R18_STATES_OUT = $(R18_DIR)/states/release_1_8-$(VARIANT)
R18_SIGNOFF_RUN = nbis-r18-$(VARIANT)
R18_GATING_DIR := $(R18_DIR)/gating
R18_GATING_LOG = $(R18_GATING_DIR)/release_1_8-$(VARIANT).log

.PHONY: r18-states r18-states-workload r18-picture r18-gating

# Power by operating state
r18-states:
	$(MAKE) --no-print-directory state-power LAYOUT=$(R18_LAYOUT_DIR) STATES_OUT=$(R18_STATES_OUT)

# Hold the whole workload to sign-off's power, on release 1.8's bench and cases
R18_WORKLOAD_ARGS = $(call r18_design,[run for run in d["bench"]["plusargs"] if "+case=workload" in run.split()][0])

r18-states-workload: $(R18_BENCH) $(R18_CASES)/written
	$(MAKE) --no-print-directory state-power-workload LAYOUT=$(R18_LAYOUT_DIR) STATES_OUT=$(R18_STATES_OUT) \
		WORKLOAD_BENCH="$(R18_BENCH)" WORKLOAD_ARGS="$(R18_WORKLOAD_ARGS)" WORKLOAD_SIGNOFF_RUN=$(R18_SIGNOFF_RUN)

# Picture of the units
r18-picture:
	$(PYTHON) scripts/unit_picture.py --def $(R18_LAYOUT_DIR)/final.def \
		--title "Release 1.8, revision $(REVISION_LETTER)" --out $(R18_LAYOUT_DIR)/units.png --width 1600 --no-marks

# Clock gating checks of the final layout, slow setup and fast hold on each
# gate's enable, with release 1.5's flow settings
r18-gating:
	@mkdir -p $(R18_GATING_DIR)
	@test -s $(R18_LAYOUT_DIR)/final.odb || { echo "gating: missing $(R18_LAYOUT_DIR)/final.odb"; exit 1; }
	VARIANT=$(VARIANT) LAYOUT_DIR=$(R18_LAYOUT_DIR) THREADS=2 RELEASE=1.5 SDC=$(FUNC_SDC) \
		OUT=$(R18_GATING_DIR)/release_1_8-$(VARIANT).csv $(PNR) flow/gating_slack.tcl > $(R18_GATING_LOG) 2>&1 \
		|| { tail -n 5 $(R18_GATING_LOG); exit 1; }
	@grep '^gating: ' $(R18_GATING_LOG)
	@awk '/^gating: worst / { checks++; if ($$4 + 0 < 0) short++ } END { exit !(checks == 2 && short == 0) }' $(R18_GATING_LOG) \
		|| { echo "r18-gating: a worst slack is negative or missing"; exit 1; }

# Layout and own checks of one revision
r18_steps = layout:VARIANT=$(1):RELEASE=1.8 floorplan-check:VARIANT=$(1):RELEASE=1.8 \
	scan-sim:VARIANT=$(1):RELEASE=1.8 reset-sim:VARIANT=$(1):RELEASE=1.8 handoff:VARIANT=$(1):RELEASE=1.8 \
	clock-report:VARIANT=$(1):RELEASE=1.8 density:VARIANT=$(1):RELEASE=1.8 r18-states:VARIANT=$(1) \
	r18-picture:VARIANT=$(1) r18-gating:VARIANT=$(1)

.PHONY: r18-run-reva r18-run-revb r18-run-signoff-reva r18-run-signoff-revb
r18-run-reva r18-run-revb: r18-run-%:
	$(call run_steps,$(call r18_steps,$*))

r18-run-signoff-reva r18-run-signoff-revb: r18-run-signoff-%:
	$(call run_steps,signoff-r18-$*)
