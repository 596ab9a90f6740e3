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
r16_sources = r16-src r16-cases r16-sim r16-sim-old r16-synth r16-equiv r16-reset-crossings r16-reset-crossings-old \
	r16-loop-probe
r21_sources = r21-src r21-cases r21-sim r21-misses-fault r21-resets-sweep r21-synth r21-equiv \
	reset-crossings:RESET_CROSSINGS_NETLIST=$(R21_SYNTH_NETLIST)

# The views against the earlier releases', once release 1.3's change has run
r21-run-views:
	$(call run_steps,r16-compare-views:VARIANT=reva r16-compare-views:VARIANT=revb \
		r21-compare-views:VARIANT=reva r21-compare-views:VARIANT=revb)

.PHONY: r21-run-sources r21-run-bench r21-run-views r21-run-report release-2.1
r21-run-sources:
	$(call run_steps,$(r16_sources) $(r21_sources))

# The bench groups without the locked saturation run, for both releases
r21-run-bench:
	$(call run_steps,signoff-r16-bench signoff-r21-bench)

r21-run-report:
	$(call run_steps,r16-states-workload:VARIANT=reva r16-states-workload:VARIANT=revb \
		r21-states-workload:VARIANT=reva r21-states-workload:VARIANT=revb)

# Build releases 1.6 and 2.1 and sign them off, with releases 1.0 to 2.0 beside them
# The sources, bench runs and checks of every release come first. The four
# new layouts with their checks then run beside the layouts of releases 1.5,
# 2.0, 1.4 and 1.2 and the rebuild of releases 1.0 and 1.1, which must meet
# their checkpoint sums; release 1.3's change follows on release 1.2's
# layouts, and the new views are compared with those of releases 1.3, 1.5
# and 2.0. Then the four sign-off runs of the new releases beside the bench
# groups without the locked saturation run, and last the workload power of
# each new layout against its sign-off. Each part is logged under build/logs.
release-2.1:
	@mkdir -p build/logs
	@start=$$(date +%s); failed=0; \
	for part in r20-run-sources r15-run-sources r21-run-sources; do \
		$(MAKE) --no-print-directory $$part > build/logs/$$part.log 2>&1 || failed=$$((failed + 1)); \
		grep -E '^(== |[0-9]+ passed|r16-sim|r21-sim|r21-resets-sweep: |failed as listed|RESET CROSSINGS)' build/logs/$$part.log || true; \
	done; \
	( $(call r14_branches,r16-run-reva r16-run-revb r21-run-reva r21-run-revb r20-run-reva r20-run-revb \
		r15-run-reva r15-run-revb r15-run-r14-reva r15-run-r14-revb r12-run-reva r12-run-revb r12-run-release) ) \
		|| failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_0.md5 runs/release_1_1.md5 runs/release_1_2.md5 > build/logs/r21-sums.log 2>&1 \
		|| { grep -v ': OK$$' build/logs/r21-sums.log; failed=$$((failed + 1)); }; \
	echo "checkpoint sums of releases 1.0 to 1.2: $$(grep -c ': OK$$' build/logs/r21-sums.log) OK"; \
	( $(call r14_branches,r15-run-r13-reva r15-run-r13-revb) ) || failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_3.md5 runs/release_1_4.md5 runs/release_1_5.md5 runs/release_2_0.md5 || failed=$$((failed + 1)); \
	$(if $(wildcard runs/release_1_6.md5),md5sum -c runs/release_1_6.md5 || failed=$$((failed + 1));) \
	$(MAKE) --no-print-directory r21-run-views > build/logs/r21-run-views.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(== |[0-9]+ passed|PASS|FAIL)' build/logs/r21-run-views.log || true; \
	( $(call r14_branches,r16-run-signoff-reva r16-run-signoff-revb r21-run-signoff-reva r21-run-signoff-revb r21-run-bench) ) \
		|| failed=$$((failed + $$?)); \
	$(MAKE) --no-print-directory r21-run-report > build/logs/r21-run-report.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(== |[0-9]+ passed|workload)' build/logs/r21-run-report.log || true; \
	echo "make release-2.1: $$failed parts failed in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	test $$failed -eq 0
