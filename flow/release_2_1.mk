# Release 2.1, the 137.28 MHz speed grade of release 1.6
# The flow variant RELEASE=2.1 lays out release 2.1's synthesized netlist
# under build/release_2_1 with release 2.0's flow settings.

R21_LAYOUT_DIR = $(R21_DIR)/layout/$(VARIANT)
R21_VIEWS_DIR = $(R21_DIR)/views/$(VARIANT)
SIGNOFF_R21 = signoff run signoff/nbis_137mhz_r21_$(1).toml -j $(THREADS)

.PHONY: signoff-r21-reva signoff-r21-revb early-r21 r21-compare-views

# Whole sign-off run of one revision
# The bench reads release 2.1's cases, so they are written first.
signoff-r21-reva signoff-r21-revb: signoff-r21-%: $(R21_CASES)/written
	$(call SIGNOFF_R21,$*) $(SIGNOFF_FLAGS) --out build/signoff/nbis-137mhz-r21-$*

# Constraints and taps against the placed design, for CI
early-r21: $(R21_CASES)/written
	$(MAKE) --no-print-directory place VARIANT=$(VARIANT) RELEASE=2.1
	$(call SIGNOFF_R21,$(VARIANT)) --early $(R21_LAYOUT_DIR)/3_place.def --out build/signoff/early-137mhz-r21-$(VARIANT)

# Hold the views to release 2.0's and check the timing model of each corner
# The pins against release 1.3's are judged by sign-off's frozen check, since
# release 2.0's TopMetal1 straps differ from release 1.3's in the abstract.
r21-compare-views:
	$(PYTHON) scripts/compare_views.py --old build/release_2_0/views/$(VARIANT) --new $(R21_VIEWS_DIR)
	$(PYTHON) scripts/check_timing_views.py --views $(R21_VIEWS_DIR) --corners $(VIEW_CORNERS) --period $(R21_PERIOD)

# Checks of one layout, at the grade's period
R21_STATES_OUT = $(R21_DIR)/states/release_2_1-$(VARIANT)
R21_SIGNOFF_RUN = nbis-137mhz-r21-$(VARIANT)
R21_GATING_DIR := $(R21_DIR)/gating
R21_GATING_LOG = $(R21_GATING_DIR)/release_2_1-$(VARIANT).log

.PHONY: r21-states r21-states-workload r21-picture r21-gating

# Power by operating state at the grade's period
r21-states:
	$(MAKE) --no-print-directory state-power RELEASE=2.1 LAYOUT=$(R21_LAYOUT_DIR) STATES_OUT=$(R21_STATES_OUT) \
		STATE_PERIOD_NS=$(R21_PERIOD)

# Hold the whole workload to sign-off's power, on the grade's bench and cases
R21_WORKLOAD_ARGS = $(call r21_design,[run for run in d["bench"]["plusargs"] if "+case=workload" in run.split()][0])

r21-states-workload: $(R21_BENCH) $(R21_CASES)/written
	$(MAKE) --no-print-directory state-power-workload RELEASE=2.1 LAYOUT=$(R21_LAYOUT_DIR) STATES_OUT=$(R21_STATES_OUT) \
		WORKLOAD_BENCH="$(R21_BENCH)" WORKLOAD_ARGS="$(R21_WORKLOAD_ARGS)" CORE_PERIOD=$(R21_PERIOD) \
		WORKLOAD_SIGNOFF_RUN=$(R21_SIGNOFF_RUN)

# Picture of the units
r21-picture:
	$(PYTHON) scripts/unit_picture.py --def $(R21_LAYOUT_DIR)/final.def \
		--title "Release 2.1 (137.28 MHz), revision $(REVISION_LETTER)" --out $(R21_LAYOUT_DIR)/units.png --width 1600

# Clock gating checks of the final layout at the grade's period, with release
# 2.0's flow settings
r21-gating: export CORE_PERIOD_NS = $(R21_PERIOD)
r21-gating:
	@mkdir -p $(R21_GATING_DIR)
	@test -s $(R21_LAYOUT_DIR)/final.odb || { echo "gating: missing $(R21_LAYOUT_DIR)/final.odb"; exit 1; }
	VARIANT=$(VARIANT) LAYOUT_DIR=$(R21_LAYOUT_DIR) THREADS=2 RELEASE=2.0 SDC=$(FUNC_SDC) \
		OUT=$(R21_GATING_DIR)/release_2_1-$(VARIANT).csv $(PNR) flow/gating_slack.tcl > $(R21_GATING_LOG) 2>&1 \
		|| { tail -n 5 $(R21_GATING_LOG); exit 1; }
	@grep '^gating: ' $(R21_GATING_LOG)
	@awk '/^gating: worst / { checks++; if ($$4 + 0 < 0) short++ } END { exit !(checks == 2 && short == 0) }' $(R21_GATING_LOG) \
		|| { echo "r21-gating: a worst slack is negative or missing"; exit 1; }

# Layout and own checks of one revision
r21_steps = layout:VARIANT=$(1):RELEASE=2.1 floorplan-check:VARIANT=$(1):RELEASE=2.1 \
	scan-sim:VARIANT=$(1):RELEASE=2.1 reset-sim:VARIANT=$(1):RELEASE=2.1 handoff:VARIANT=$(1):RELEASE=2.1 \
	clock-report:VARIANT=$(1):RELEASE=2.1 density:VARIANT=$(1):RELEASE=2.1 r21-states:VARIANT=$(1) \
	r21-picture:VARIANT=$(1) r21-gating:VARIANT=$(1)

.PHONY: r21-run-reva r21-run-revb r21-run-signoff-reva r21-run-signoff-revb
r21-run-reva r21-run-revb: r21-run-%:
	$(call run_steps,$(call r21_steps,$*))

r21-run-signoff-reva r21-run-signoff-revb: r21-run-signoff-%:
	$(call run_steps,signoff-r21-$*)

# Sources, bench runs and checks of releases 1.6 and 2.1
r16_sources = r16-src r16-cases r16-sim r16-sim-old r16-synth r16-equiv r16-reset-crossings r16-reset-crossings-old
r21_sources = r21-src r21-cases r21-sim r21-misses-fault r21-resets-sweep r21-synth r21-equiv \
	reset-crossings:RESET_CROSSINGS_NETLIST=$(R21_SYNTH_NETLIST)

# The views against the earlier releases', once release 1.3's change has run
r21-run-views:
	$(call run_steps,r16-compare-views:VARIANT=reva r16-compare-views:VARIANT=revb \
		r21-compare-views:VARIANT=reva r21-compare-views:VARIANT=revb)

.PHONY: r21-run-sources r21-run-views r21-run-report
r21-run-sources:
	$(call run_steps,$(r16_sources) $(r21_sources))

r21-run-report:
	$(call run_steps,r16-states-workload:VARIANT=reva r16-states-workload:VARIANT=revb \
		r21-states-workload:VARIANT=reva r21-states-workload:VARIANT=revb)
