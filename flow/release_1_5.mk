# Release 1.5
# The flow variant RELEASE=1.5 lays out release 1.4's synthesized netlist
# under build/release_1_5 with release 1.4's settings and flow/release_1_5.tcl,
# which change how the clock tree is built and routed.

R15_DIR := build/release_1_5
R15_LAYOUT_DIR = $(R15_DIR)/layout/$(VARIANT)
R15_VIEWS_DIR = $(R15_DIR)/views/$(VARIANT)
R15_CAUSE_DIR := $(R15_DIR)/cause
SIGNOFF_R15 = signoff run signoff/nbis_r15_$(1).toml -j $(THREADS)
PLATFORM_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

.PHONY: signoff-r15-reva signoff-r15-revb r15-cause r15-clock r15-tree r15-compare-views

signoff-r15-reva signoff-r15-revb: signoff-r15-%:
	$(call SIGNOFF_R15,$*) $(SIGNOFF_FLAGS) --out build/signoff/nbis-r15-$*

# Clock arrivals of one checkpoint
# $(1): output folder, $(2): layout folder, $(3): revision, $(4): checkpoint,
# $(5): nominal SPEF or nothing for an estimate, $(6): estimate, $(7): release
define clock_arrivals
	@mkdir -p $(dir $(1))
	@echo "== clock arrivals: $(2)/$(4)$(if $(5), with $(notdir $(5)), on $(6) estimates)"
	@VARIANT=$(3) LAYOUT_DIR=$(2) THREADS=2 RELEASE=$(7) SDC=$(FUNC_SDC) CHECKPOINT=$(4) SPEF=$(5) \
		ESTIMATE=$(6) OUT=$(1) $(PNR) flow/clock_arrivals.tcl > $(1).log 2>&1 \
		|| { tail -n 5 $(1).log; exit 1; }
	@grep '^arrivals: ' $(1).log
endef

# Arrivals of a layout at the tree stage, on the global routes, on the
# routed layout before the balance and on the final layout, with the final
# layout's clock wires. The routed checkpoints are extracted again with every
# cut layer's resistance, as sign-off extracts them.
# $(1): output prefix, $(2): layout folder, $(3): revision, $(4): release
define clock_checkpoints
	$(call clock_arrivals,$(1)-tree,$(2),$(3),4_cts,,placement,$(4))
	$(call clock_arrivals,$(1)-global,$(2),$(3),5_1_grt,,global_routing,$(4))
	$(call clock_arrivals,$(1)-routed,$(2),$(3),5_route,extract,,$(4))
	$(call clock_arrivals,$(1)-final,$(2),$(3),final,extract,,$(4))
	$(PYTHON) scripts/clock_wires.py --def $(2)/final.def --spef $(1)-final/wires.spef --out $(1)-final/wires.csv
endef

# Report one layout's clock against the release before
# $(1): output prefix, $(2): heading, $(3): older prefix, $(4): older name,
# $(5): sign-off folder
define clock_cause
	$(PYTHON) scripts/clock_cause.py --name "$(2)" --tree $(1)-tree --global-route $(1)-global \
		--routed $(1)-routed --final $(1)-final --wires $(1)-final/wires.csv \
		--older $(3)-final --older-wires $(3)-final/wires.csv --older-name "$(4)" \
		--platform-rc $(PLATFORM_RC) $(if $(wildcard $(5)),--signoff $(5)) --out $(1).rst
endef

# The cause of release 1.4's skew, on its layouts and release 1.3's
r15-cause:
	$(call clock_arrivals,$(R15_CAUSE_DIR)/r13-$(VARIANT)-final,build/release_1_3/layout/$(VARIANT),$(VARIANT),final,extract,,1.2)
	$(PYTHON) scripts/clock_wires.py --def build/release_1_3/layout/$(VARIANT)/final.def \
		--spef $(R15_CAUSE_DIR)/r13-$(VARIANT)-final/wires.spef --out $(R15_CAUSE_DIR)/r13-$(VARIANT)-final/wires.csv
	$(call clock_checkpoints,$(R15_CAUSE_DIR)/r14-$(VARIANT),build/release_1_4/layout/$(VARIANT),$(VARIANT),1.4)
	$(call clock_cause,$(R15_CAUSE_DIR)/r14-$(VARIANT),Release 1.4$(comma) revision $(REVISION_LETTER),$(R15_CAUSE_DIR)/r13-$(VARIANT),release 1.3,build/signoff/nbis-r14-$(VARIANT)/timing/func)

# The same figures for release 1.5, against release 1.4
r15-clock:
	$(call clock_checkpoints,$(R15_CAUSE_DIR)/r15-$(VARIANT),$(R15_LAYOUT_DIR),$(VARIANT),1.5)
	$(call clock_cause,$(R15_CAUSE_DIR)/r15-$(VARIANT),Release 1.5$(comma) revision $(REVISION_LETTER),$(R15_CAUSE_DIR)/r14-$(VARIANT),release 1.4,build/signoff/nbis-r15-$(VARIANT)/timing/func)

# Picture of the routed clock tree by level, with the gates and the earliest
# and latest register of the core clock
.PHONY: r15-picture
r15-picture:
	$(PYTHON) scripts/clock_picture.py --def $(R15_LAYOUT_DIR)/final.def --arrivals $(R15_CAUSE_DIR)/r15-$(VARIANT)-final \
		--title "Release 1.5, revision $(REVISION_LETTER)" --out $(R15_LAYOUT_DIR)/clock_tree.png --width 1600

# Power by operating state, and the whole workload held to sign-off's figure
.PHONY: r15-states r15-states-workload
r15-states:
	$(MAKE) --no-print-directory state-power LAYOUT=$(R15_LAYOUT_DIR) STATES_OUT=$(R15_DIR)/states/release_1_5-$(VARIANT)

r15-states-workload:
	$(MAKE) --no-print-directory state-power-workload LAYOUT=$(R15_LAYOUT_DIR) \
		STATES_OUT=$(R15_DIR)/states/release_1_5-$(VARIANT) WORKLOAD_SIGNOFF_RUN=nbis-r15-$(VARIANT)

comma := ,
REVISION_LETTER = $(if $(filter revb,$(VARIANT)),B,A)

# Tree stage of a revision, with the spread printed, for CI
r15-tree:
	$(MAKE) --no-print-directory cts VARIANT=$(VARIANT) RELEASE=1.5
	@grep -E '^core_clk +(slow|fast) +registers' $(R15_LAYOUT_DIR)/4_cts_clock.rpt | \
		awk '{printf "tree stage $(VARIANT): core_clk %s register spread %s ns\n", $$2, $$8}'

# Hold the views to release 1.3's and release 1.4's
r15-compare-views:
	$(PYTHON) scripts/compare_views.py --old build/release_1_3/views/$(VARIANT) --new $(R15_VIEWS_DIR)
	$(PYTHON) scripts/compare_views.py --old build/release_1_4/views/$(VARIANT) --new $(R15_VIEWS_DIR)

# Layout and own checks of one revision
r15_steps = layout:VARIANT=$(1):RELEASE=1.5 floorplan-check:VARIANT=$(1):RELEASE=1.5 \
	scan-sim:VARIANT=$(1):RELEASE=1.5 reset-sim:VARIANT=$(1):RELEASE=1.5 handoff:VARIANT=$(1):RELEASE=1.5 \
	clock-report:VARIANT=$(1):RELEASE=1.5 density:VARIANT=$(1):RELEASE=1.5 r15-states:VARIANT=$(1) \
	r14-gates-netlist:GATE_NETLIST=$(R15_DIR)/layout/$(1)/final.v:GATE_NETLIST_DIR=$(R15_DIR)/gates_netlist/$(1)

# Release 1.4's layouts and views, held to their sums and compared with release 1.5's
r15_r14_steps = layout:VARIANT=$(1):RELEASE=1.4 handoff:VARIANT=$(1):RELEASE=1.4

.PHONY: r15-run-sources r15-run-reva r15-run-revb r15-run-r14-reva r15-run-r14-revb r15-run-r13-reva \
	r15-run-r13-revb r15-run-clock r15-run-signoff-reva r15-run-signoff-revb r15-run-proof r15-run-report release-1.5
r15-run-sources:
	$(call run_steps,synth eco-src eco-synth eco-bench-signoff r13-src r13-synth r14-src r14-sim r14-gates r14-gates-mutant \
		r14-synth r14-gates-netlist r14-pick r14-pick-mutant)

r15-run-reva r15-run-revb: r15-run-%:
	$(call run_steps,$(call r15_steps,$*))

r15-run-r14-reva r15-run-r14-revb: r15-run-r14-%:
	$(call run_steps,$(call r15_r14_steps,$*))

r15-run-r13-reva r15-run-r13-revb: r15-run-r13-%:
	$(call run_steps,r13-layout:VARIANT=$* r13-checks:VARIANT=$*)

r15-run-clock:
	$(call run_steps,r15-cause:VARIANT=reva r15-cause:VARIANT=revb r15-compare-views:VARIANT=reva \
		r15-compare-views:VARIANT=revb)

r15-run-signoff-reva r15-run-signoff-revb: r15-run-signoff-%:
	$(call run_steps,signoff-r15-$*)

r15-run-proof:
	$(call run_steps,r15-proof r15-proof-widened r15-proof-address)

r15-run-report:
	$(call run_steps,r15-clock:VARIANT=reva r15-clock:VARIANT=revb r15-picture:VARIANT=reva r15-picture:VARIANT=revb \
		r15-gating:VARIANT=reva r15-gating:VARIANT=revb r15-states-workload:VARIANT=reva r15-states-workload:VARIANT=revb)

# Build release 1.5 and sign it off, with releases 1.0 to 1.4 beside it
# The sources, bench runs and gate checks come first. Both release 1.5
# layouts with their checks then run beside release 1.4's layouts, release
# 1.2's and the rebuild of releases 1.0 and 1.1, which must meet their
# checkpoint sums; release 1.3's change follows on release 1.2's layouts.
# Then the cause report of release 1.4's tree and the views' comparison, both
# release 1.5 sign-off runs beside the proof against release 1.3's RTL, and
# last the clock report of release 1.5 with its sign-off figures. Each part
# is logged under build/logs.
release-1.5:
	@mkdir -p build/logs
	@start=$$(date +%s); failed=0; \
	$(MAKE) --no-print-directory r15-run-sources > build/logs/r15-run-sources.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(== |[0-9]+ passed)' build/logs/r15-run-sources.log || true; \
	( $(call r14_branches,r15-run-reva r15-run-revb r15-run-r14-reva r15-run-r14-revb r12-run-reva r12-run-revb r12-run-release) ) \
		|| failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_0.md5 runs/release_1_1.md5 runs/release_1_2.md5 > build/logs/r15-sums.log 2>&1 \
		|| { grep -v ': OK$$' build/logs/r15-sums.log; failed=$$((failed + 1)); }; \
	echo "checkpoint sums of releases 1.0 to 1.2: $$(grep -c ': OK$$' build/logs/r15-sums.log) OK"; \
	( $(call r14_branches,r15-run-r13-reva r15-run-r13-revb) ) || failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_3.md5 runs/release_1_4.md5 || failed=$$((failed + 1)); \
	$(if $(wildcard runs/release_1_5.md5),md5sum -c runs/release_1_5.md5 || failed=$$((failed + 1));) \
	$(MAKE) --no-print-directory r15-run-clock > build/logs/r15-run-clock.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(== |[0-9]+ passed|clock cause: written)' build/logs/r15-run-clock.log || true; \
	( $(call r14_branches,r15-run-signoff-reva r15-run-signoff-revb r15-run-proof) ) || failed=$$((failed + $$?)); \
	$(MAKE) --no-print-directory r15-run-report > build/logs/r15-run-report.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(== |[0-9]+ passed|clock cause: written|picture: )' build/logs/r15-run-report.log || true; \
	echo "make release-1.5: $$failed parts failed in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	test $$failed -eq 0

# Clock gating checks of a release's final layout, slow setup and fast hold
# on each gate's enable: make r15-gating VARIANT=revb GATING_RELEASE=1.4
GATING_RELEASE ?= 1.5
GATING_DIR = build/release_$(subst .,_,$(GATING_RELEASE))/layout/$(VARIANT)

.PHONY: r15-gating
r15-gating:
	@mkdir -p $(R15_DIR)/gating
	VARIANT=$(VARIANT) LAYOUT_DIR=$(GATING_DIR) THREADS=2 RELEASE=$(GATING_RELEASE) SDC=$(FUNC_SDC) \
		OUT=$(R15_DIR)/gating/release_$(subst .,_,$(GATING_RELEASE))-$(VARIANT).csv $(PNR) flow/gating_slack.tcl \
		> $(R15_DIR)/gating/release_$(subst .,_,$(GATING_RELEASE))-$(VARIANT).log 2>&1 \
		|| { tail -n 5 $(R15_DIR)/gating/release_$(subst .,_,$(GATING_RELEASE))-$(VARIANT).log; exit 1; }
	@grep '^gating: ' $(R15_DIR)/gating/release_$(subst .,_,$(GATING_RELEASE))-$(VARIANT).log
