# Release 2.3, the 137.28 MHz speed grade of release 1.8
# The flow variant RELEASE=2.3 lays out release 2.3's synthesized netlist
# under build/release_2_3 with release 2.0's flow settings.

R23_LAYOUT_DIR = $(R23_DIR)/layout/$(VARIANT)
R23_VIEWS_DIR = $(R23_DIR)/views/$(VARIANT)
SIGNOFF_R23 = signoff run signoff/nbis_137mhz_r23_$(1).toml -j $(THREADS)

.PHONY: signoff-r23-reva signoff-r23-revb early-r23 r23-compare-views

# Whole sign-off run of one revision
# The bench reads release 2.3's cases, so they are written first.
signoff-r23-reva signoff-r23-revb: signoff-r23-%: $(R23_CASES)/written
	$(call SIGNOFF_R23,$*) $(SIGNOFF_FLAGS) --out build/signoff/nbis-137mhz-r23-$*

# Constraints and taps against the placed design, for CI
early-r23: $(R23_CASES)/written
	$(MAKE) --no-print-directory place VARIANT=$(VARIANT) RELEASE=2.3
	$(call SIGNOFF_R23,$(VARIANT)) --early $(R23_LAYOUT_DIR)/3_place.def --out build/signoff/early-137mhz-r23-$(VARIANT)

# Hold the views to release 2.2's and check the timing model of each corner
# The pins against release 1.3's are judged by sign-off's frozen check, since
# release 2.0's TopMetal1 straps differ from release 1.3's in the abstract.
r23-compare-views:
	$(PYTHON) scripts/compare_views.py --old build/release_2_2/views/$(VARIANT) --new $(R23_VIEWS_DIR)
	$(PYTHON) scripts/check_timing_views.py --views $(R23_VIEWS_DIR) --corners $(VIEW_CORNERS) --period $(R23_PERIOD)

# Checks of one layout, at the grade's period
R23_STATES_OUT = $(R23_DIR)/states/release_2_3-$(VARIANT)
R23_SIGNOFF_RUN = nbis-137mhz-r23-$(VARIANT)
R23_GATING_DIR := $(R23_DIR)/gating
R23_GATING_LOG = $(R23_GATING_DIR)/release_2_3-$(VARIANT).log

.PHONY: r23-states r23-states-workload r23-picture r23-gating

# Power by operating state at the grade's period
r23-states:
	$(MAKE) --no-print-directory state-power RELEASE=2.3 LAYOUT=$(R23_LAYOUT_DIR) STATES_OUT=$(R23_STATES_OUT) \
		STATE_PERIOD_NS=$(R23_PERIOD)

# Hold the whole workload to sign-off's power, on the grade's bench and cases
R23_WORKLOAD_ARGS = $(call r23_design,[run for run in d["bench"]["plusargs"] if "+case=workload" in run.split()][0])

r23-states-workload: $(R23_BENCH) $(R23_CASES)/written
	$(MAKE) --no-print-directory state-power-workload RELEASE=2.3 LAYOUT=$(R23_LAYOUT_DIR) STATES_OUT=$(R23_STATES_OUT) \
		WORKLOAD_BENCH="$(R23_BENCH)" WORKLOAD_ARGS="$(R23_WORKLOAD_ARGS)" CORE_PERIOD=$(R23_PERIOD) \
		WORKLOAD_SIGNOFF_RUN=$(R23_SIGNOFF_RUN)

# Picture of the units
r23-picture:
	$(PYTHON) scripts/unit_picture.py --def $(R23_LAYOUT_DIR)/final.def \
		--title "Release 2.3 (137.28 MHz), revision $(REVISION_LETTER)" --out $(R23_LAYOUT_DIR)/units.png --width 1600

# Clock gating checks of the final layout at the grade's period, with release
# 2.0's flow settings
r23-gating: export CORE_PERIOD_NS = $(R23_PERIOD)
r23-gating:
	@mkdir -p $(R23_GATING_DIR)
	@test -s $(R23_LAYOUT_DIR)/final.odb || { echo "gating: missing $(R23_LAYOUT_DIR)/final.odb"; exit 1; }
	VARIANT=$(VARIANT) LAYOUT_DIR=$(R23_LAYOUT_DIR) THREADS=2 RELEASE=2.0 SDC=$(FUNC_SDC) \
		OUT=$(R23_GATING_DIR)/release_2_3-$(VARIANT).csv $(PNR) flow/gating_slack.tcl > $(R23_GATING_LOG) 2>&1 \
		|| { tail -n 5 $(R23_GATING_LOG); exit 1; }
	@grep '^gating: ' $(R23_GATING_LOG)
	@awk '/^gating: worst / { checks++; if ($$4 + 0 < 0) short++ } END { exit !(checks == 2 && short == 0) }' $(R23_GATING_LOG) \
		|| { echo "r23-gating: a worst slack is negative or missing"; exit 1; }

# Layout and own checks of one revision
r23_steps = layout:VARIANT=$(1):RELEASE=2.3 floorplan-check:VARIANT=$(1):RELEASE=2.3 \
	scan-sim:VARIANT=$(1):RELEASE=2.3 reset-sim:VARIANT=$(1):RELEASE=2.3 handoff:VARIANT=$(1):RELEASE=2.3 \
	clock-report:VARIANT=$(1):RELEASE=2.3 density:VARIANT=$(1):RELEASE=2.3 r23-states:VARIANT=$(1) \
	r23-picture:VARIANT=$(1) r23-gating:VARIANT=$(1)

.PHONY: r23-run-reva r23-run-revb r23-run-signoff-reva r23-run-signoff-revb
r23-run-reva r23-run-revb: r23-run-%:
	$(call run_steps,$(call r23_steps,$*))

r23-run-signoff-reva r23-run-signoff-revb: r23-run-signoff-%:
	$(call run_steps,signoff-r23-$*)

# Sources, bench runs and checks of releases 1.8 and 2.3
r18_sources = r18-src r18-cases r18-sim r18-sim-old r18-synth r18-equiv \
	reset-crossings:RESET_CROSSINGS_NETLIST=$(R18_SYNTH_NETLIST) loop-probe residue-probe strong-probe
r23_sources = r23-src r23-cases r23-sim r23-synth r23-equiv \
	reset-crossings:RESET_CROSSINGS_NETLIST=$(R23_SYNTH_NETLIST)

.PHONY: r23-run-sources r23-run-views r23-run-report release-2.3
r23-run-sources:
	$(call run_steps,$(r18_sources) $(r23_sources))

# The views against the earlier releases', once release 1.3's change has run
r23-run-views:
	$(call run_steps,r18-compare-views:VARIANT=reva r18-compare-views:VARIANT=revb \
		r23-compare-views:VARIANT=reva r23-compare-views:VARIANT=revb)

r23-run-report:
	$(call run_steps,r18-states-workload:VARIANT=reva r18-states-workload:VARIANT=revb \
		r23-states-workload:VARIANT=reva r23-states-workload:VARIANT=revb)

# Build releases 1.8 and 2.3 and sign them off, with releases 1.0 to 2.2 beside them
# The sources, bench runs and checks of every release come first. The four
# new layouts with their checks then run beside the layouts of releases 2.2,
# 1.7, 2.1, 1.6, 1.5, 2.0, 1.4 and 1.2 and the rebuild of releases 1.0 and
# 1.1, which must meet their checkpoint sums; release 1.3's change follows on
# release 1.2's layouts, and the views are compared with the earlier
# releases'. Then the four sign-off runs of releases 1.7 and 2.2, the four of
# the new releases, and last the workload power of each layout of releases
# 1.7 to 2.3 against its sign-off. Each part is logged under build/logs.
release-2.3:
	@mkdir -p build/logs
	@start=$$(date +%s); failed=0; \
	for part in r20-run-sources r15-run-sources r21-run-sources r22-run-sources r23-run-sources; do \
		$(MAKE) --no-print-directory $$part > build/logs/$$part.log 2>&1 || failed=$$((failed + 1)); \
		grep -E '^(== |[0-9]+ passed|r1[678]-sim|r2[123]-sim|r21-resets-sweep: |failed as listed|RESET CROSSINGS)' build/logs/$$part.log || true; \
	done; \
	( $(call r14_branches,r18-run-reva r18-run-revb r23-run-reva r23-run-revb r17-run-reva r17-run-revb \
		r22-run-reva r22-run-revb r16-run-reva r16-run-revb \
		r21-run-reva r21-run-revb r20-run-reva r20-run-revb r15-run-reva r15-run-revb r15-run-r14-reva r15-run-r14-revb \
		r12-run-reva r12-run-revb r12-run-release) ) || failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_0.md5 runs/release_1_1.md5 runs/release_1_2.md5 > build/logs/r23-sums.log 2>&1 \
		|| { grep -v ': OK$$' build/logs/r23-sums.log; failed=$$((failed + 1)); }; \
	echo "checkpoint sums of releases 1.0 to 1.2: $$(grep -c ': OK$$' build/logs/r23-sums.log) OK"; \
	( $(call r14_branches,r15-run-r13-reva r15-run-r13-revb) ) || failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_3.md5 runs/release_1_4.md5 runs/release_1_5.md5 runs/release_2_0.md5 \
		runs/release_1_6.md5 runs/release_1_7.md5 || failed=$$((failed + 1)); \
	$(if $(wildcard runs/release_1_8.md5),md5sum -c runs/release_1_8.md5 || failed=$$((failed + 1));) \
	for part in r22-run-views r23-run-views; do \
		$(MAKE) --no-print-directory $$part > build/logs/$$part.log 2>&1 || failed=$$((failed + 1)); \
		grep -E '^(== |[0-9]+ passed|PASS|FAIL)' build/logs/$$part.log || true; \
	done; \
	( $(call r14_branches,r17-run-signoff-reva r17-run-signoff-revb r22-run-signoff-reva r22-run-signoff-revb) ) \
		|| failed=$$((failed + $$?)); \
	( $(call r14_branches,r18-run-signoff-reva r18-run-signoff-revb r23-run-signoff-reva r23-run-signoff-revb) ) \
		|| failed=$$((failed + $$?)); \
	for part in r22-run-report r23-run-report; do \
		$(MAKE) --no-print-directory $$part > build/logs/$$part.log 2>&1 || failed=$$((failed + 1)); \
		grep -E '^(== |[0-9]+ passed|workload)' build/logs/$$part.log || true; \
	done; \
	echo "make release-2.3: $$failed parts failed in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	test $$failed -eq 0
