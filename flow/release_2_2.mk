# Release 2.2, the 137.28 MHz speed grade of release 1.7
# The flow variant RELEASE=2.2 lays out release 2.2's synthesized netlist
# under build/release_2_2 with release 2.0's flow settings.

R22_LAYOUT_DIR = $(R22_DIR)/layout/$(VARIANT)
R22_VIEWS_DIR = $(R22_DIR)/views/$(VARIANT)
SIGNOFF_R22 = signoff run signoff/nbis_137mhz_r22_$(1).toml -j $(THREADS)

.PHONY: signoff-r22-reva signoff-r22-revb early-r22 r22-compare-views

# Whole sign-off run of one revision
# The bench reads release 2.2's cases, so they are written first.
signoff-r22-reva signoff-r22-revb: signoff-r22-%: $(R22_CASES)/written
	$(call SIGNOFF_R22,$*) $(SIGNOFF_FLAGS) --out build/signoff/nbis-137mhz-r22-$*

# Constraints and taps against the placed design, for CI
early-r22: $(R22_CASES)/written
	$(MAKE) --no-print-directory place VARIANT=$(VARIANT) RELEASE=2.2
	$(call SIGNOFF_R22,$(VARIANT)) --early $(R22_LAYOUT_DIR)/3_place.def --out build/signoff/early-137mhz-r22-$(VARIANT)

# Hold the views to release 2.1's and check the timing model of each corner
# The pins against release 1.3's are judged by sign-off's frozen check, since
# release 2.0's TopMetal1 straps differ from release 1.3's in the abstract.
r22-compare-views:
	$(PYTHON) scripts/compare_views.py --old build/release_2_1/views/$(VARIANT) --new $(R22_VIEWS_DIR)
	$(PYTHON) scripts/check_timing_views.py --views $(R22_VIEWS_DIR) --corners $(VIEW_CORNERS) --period $(R22_PERIOD)

# Checks of one layout, at the grade's period
R22_STATES_OUT = $(R22_DIR)/states/release_2_2-$(VARIANT)
R22_SIGNOFF_RUN = nbis-137mhz-r22-$(VARIANT)
R22_GATING_DIR := $(R22_DIR)/gating
R22_GATING_LOG = $(R22_GATING_DIR)/release_2_2-$(VARIANT).log

.PHONY: r22-states r22-states-workload r22-picture r22-gating

# Power by operating state at the grade's period
r22-states:
	$(MAKE) --no-print-directory state-power RELEASE=2.2 LAYOUT=$(R22_LAYOUT_DIR) STATES_OUT=$(R22_STATES_OUT) \
		STATE_PERIOD_NS=$(R22_PERIOD)

# Hold the whole workload to sign-off's power, on the grade's bench and cases
R22_WORKLOAD_ARGS = $(call r22_design,[run for run in d["bench"]["plusargs"] if "+case=workload" in run.split()][0])

r22-states-workload: $(R22_BENCH) $(R22_CASES)/written
	$(MAKE) --no-print-directory state-power-workload RELEASE=2.2 LAYOUT=$(R22_LAYOUT_DIR) STATES_OUT=$(R22_STATES_OUT) \
		WORKLOAD_BENCH="$(R22_BENCH)" WORKLOAD_ARGS="$(R22_WORKLOAD_ARGS)" CORE_PERIOD=$(R22_PERIOD) \
		WORKLOAD_SIGNOFF_RUN=$(R22_SIGNOFF_RUN)

# Picture of the units
r22-picture:
	$(PYTHON) scripts/unit_picture.py --def $(R22_LAYOUT_DIR)/final.def \
		--title "Release 2.2 (137.28 MHz), revision $(REVISION_LETTER)" --out $(R22_LAYOUT_DIR)/units.png --width 1600

# Clock gating checks of the final layout at the grade's period, with release
# 2.0's flow settings
r22-gating: export CORE_PERIOD_NS = $(R22_PERIOD)
r22-gating:
	@mkdir -p $(R22_GATING_DIR)
	@test -s $(R22_LAYOUT_DIR)/final.odb || { echo "gating: missing $(R22_LAYOUT_DIR)/final.odb"; exit 1; }
	VARIANT=$(VARIANT) LAYOUT_DIR=$(R22_LAYOUT_DIR) THREADS=2 RELEASE=2.0 SDC=$(FUNC_SDC) \
		OUT=$(R22_GATING_DIR)/release_2_2-$(VARIANT).csv $(PNR) flow/gating_slack.tcl > $(R22_GATING_LOG) 2>&1 \
		|| { tail -n 5 $(R22_GATING_LOG); exit 1; }
	@grep '^gating: ' $(R22_GATING_LOG)
	@awk '/^gating: worst / { checks++; if ($$4 + 0 < 0) short++ } END { exit !(checks == 2 && short == 0) }' $(R22_GATING_LOG) \
		|| { echo "r22-gating: a worst slack is negative or missing"; exit 1; }

# Layout and own checks of one revision
r22_steps = layout:VARIANT=$(1):RELEASE=2.2 floorplan-check:VARIANT=$(1):RELEASE=2.2 \
	scan-sim:VARIANT=$(1):RELEASE=2.2 reset-sim:VARIANT=$(1):RELEASE=2.2 handoff:VARIANT=$(1):RELEASE=2.2 \
	clock-report:VARIANT=$(1):RELEASE=2.2 density:VARIANT=$(1):RELEASE=2.2 r22-states:VARIANT=$(1) \
	r22-picture:VARIANT=$(1) r22-gating:VARIANT=$(1)

.PHONY: r22-run-reva r22-run-revb r22-run-signoff-reva r22-run-signoff-revb
r22-run-reva r22-run-revb: r22-run-%:
	$(call run_steps,$(call r22_steps,$*))

r22-run-signoff-reva r22-run-signoff-revb: r22-run-signoff-%:
	$(call run_steps,signoff-r22-$*)

# Sources, bench runs and checks of releases 1.7 and 2.2
r17_sources = r17-src r17-cases r17-sim r17-sim-old r17-synth r17-equiv \
	reset-crossings:RESET_CROSSINGS_NETLIST=$(R17_SYNTH_NETLIST)
r22_sources = r22-src r22-cases r22-sim r22-synth r22-equiv \
	reset-crossings:RESET_CROSSINGS_NETLIST=$(R22_SYNTH_NETLIST)

.PHONY: r22-run-sources r22-run-views r22-run-report release-2.2
r22-run-sources:
	$(call run_steps,$(r17_sources) $(r22_sources))

# The views against the earlier releases', once release 1.3's change has run
r22-run-views:
	$(call run_steps,r16-compare-views:VARIANT=reva r16-compare-views:VARIANT=revb \
		r21-compare-views:VARIANT=reva r21-compare-views:VARIANT=revb \
		r17-compare-views:VARIANT=reva r17-compare-views:VARIANT=revb \
		r22-compare-views:VARIANT=reva r22-compare-views:VARIANT=revb)

r22-run-report:
	$(call run_steps,r17-states-workload:VARIANT=reva r17-states-workload:VARIANT=revb \
		r22-states-workload:VARIANT=reva r22-states-workload:VARIANT=revb)

# Build releases 1.7 and 2.2 and sign them off, with releases 1.0 to 2.1 beside them
# The sources, bench runs and checks of every release come first. The four
# new layouts with their checks then run beside the layouts of releases 2.1,
# 1.6, 1.5, 2.0, 1.4 and 1.2 and the rebuild of releases 1.0 and 1.1, which
# must meet their checkpoint sums; release 1.3's change follows on release
# 1.2's layouts, and the views are compared with the earlier releases'. Then
# the four sign-off runs of the new releases, and last the workload power of
# each new layout against its sign-off. Each part is logged under build/logs.
release-2.2:
	@mkdir -p build/logs
	@start=$$(date +%s); failed=0; \
	for part in r20-run-sources r15-run-sources r21-run-sources r22-run-sources; do \
		$(MAKE) --no-print-directory $$part > build/logs/$$part.log 2>&1 || failed=$$((failed + 1)); \
		grep -E '^(== |[0-9]+ passed|r1[67]-sim|r2[12]-sim|r21-resets-sweep: |failed as listed|RESET CROSSINGS)' build/logs/$$part.log || true; \
	done; \
	( $(call r14_branches,r17-run-reva r17-run-revb r22-run-reva r22-run-revb r16-run-reva r16-run-revb \
		r21-run-reva r21-run-revb r20-run-reva r20-run-revb r15-run-reva r15-run-revb r15-run-r14-reva r15-run-r14-revb \
		r12-run-reva r12-run-revb r12-run-release) ) || failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_0.md5 runs/release_1_1.md5 runs/release_1_2.md5 > build/logs/r22-sums.log 2>&1 \
		|| { grep -v ': OK$$' build/logs/r22-sums.log; failed=$$((failed + 1)); }; \
	echo "checkpoint sums of releases 1.0 to 1.2: $$(grep -c ': OK$$' build/logs/r22-sums.log) OK"; \
	( $(call r14_branches,r15-run-r13-reva r15-run-r13-revb) ) || failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_3.md5 runs/release_1_4.md5 runs/release_1_5.md5 runs/release_2_0.md5 \
		runs/release_1_6.md5 || failed=$$((failed + 1)); \
	$(if $(wildcard runs/release_1_7.md5),md5sum -c runs/release_1_7.md5 || failed=$$((failed + 1));) \
	$(MAKE) --no-print-directory r22-run-views > build/logs/r22-run-views.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(== |[0-9]+ passed|PASS|FAIL)' build/logs/r22-run-views.log || true; \
	( $(call r14_branches,r17-run-signoff-reva r17-run-signoff-revb r22-run-signoff-reva r22-run-signoff-revb) ) \
		|| failed=$$((failed + $$?)); \
	$(MAKE) --no-print-directory r22-run-report > build/logs/r22-run-report.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(== |[0-9]+ passed|workload)' build/logs/r22-run-report.log || true; \
	echo "make release-2.2: $$failed parts failed in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	test $$failed -eq 0
