# Release 1.4
# The flow variant RELEASE=1.4 lays out release 1.4's synthesized netlist
# under build/release_1_4 with release 1.2's settings and flow/release_1_4.tcl.
# Its sign-off runs hold the layouts to release 1.3's ports, pins and outline
# and its netlists to release 1.3's synthesized netlist, so release 1.3 is
# rebuilt beside it.

R14_LAYOUT_DIR = $(R14_DIR)/layout/$(VARIANT)
R14_VIEWS_DIR = $(R14_DIR)/views/$(VARIANT)
SIGNOFF_R14 = signoff run signoff/nbis_r14_$(1).toml -j $(THREADS)

.PHONY: signoff-r14-reva signoff-r14-revb r14-compare-views r14-states r13-states r13-density release-1.4

signoff-r14-reva signoff-r14-revb: signoff-r14-%:
	$(call SIGNOFF_R14,$*) $(SIGNOFF_FLAGS) --out build/signoff/nbis-r14-$*

# Hold the views to release 1.3's
r14-compare-views:
	$(PYTHON) scripts/compare_views.py --old build/release_1_3/views/$(VARIANT) --new $(R14_VIEWS_DIR)

# Prove the placed netlist of a revision equal to release 1.4's RTL
# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real folder with its inputs one level below.
R14_PLACED_EQUIV_DIR = $(R14_DIR)/equiv_placed/$(VARIANT)

.PHONY: r14-equiv-placed
r14-equiv-placed: $(R14_LAYOUT_DIR)/3_place.v $(R14_SYNTH_NETLIST) scripts/strip_scan_out.py
	@rm -rf $(R14_PLACED_EQUIV_DIR) && mkdir -p $(R14_PLACED_EQUIV_DIR)/in
	$(call EQUIV_REF,$(R14_PLACED_EQUIV_DIR)/in/ref.v,$(R14_RTL))
	$(PYTHON) scripts/strip_scan_out.py $(R14_LAYOUT_DIR)/3_place.v $(R14_PLACED_EQUIV_DIR)/in/net.v
	@cp -r $(R14_SYNTH_DIR)/stages $(R14_PLACED_EQUIV_DIR)/in/stages
	@sed -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" $(EQUIV_JOB) > $(R14_PLACED_EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(R14_PLACED_EQUIV_DIR)) && $(EQUIV) job.yaml

# Picture of the clock gates, marked over the placed rows and the top straps
.PHONY: r14-gates-picture
r14-gates-picture: $(R14_LAYOUT_DIR)/gates.png

$(R14_LAYOUT_DIR)/gates.png: $(R14_LAYOUT_DIR)/final.def flow/picture.tcl flow/views.tcl
	sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $< | grep -E ' (sg13g2_slgcp_1|sg13g2_lgcp_1) ' \
		| awk '{print $$2}' > $(R14_LAYOUT_DIR)/gates.txt
	@test -s $(R14_LAYOUT_DIR)/gates.txt || { echo "no clock gates in $<"; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) LAYERS=TopMetal1 \
		HIGHLIGHT=$(R14_LAYOUT_DIR)/gates.txt openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(R14_LAYOUT_DIR)/gates_picture.log 2>&1 || { tail -n 20 $(R14_LAYOUT_DIR)/gates_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
	@echo "picture: $@ ($$(wc -l < $(R14_LAYOUT_DIR)/gates.txt) gates)"

# Power by operating state, release 1.3 and release 1.4
r13-states:
	$(MAKE) --no-print-directory state-power LAYOUT=build/release_1_3/layout/$(VARIANT) \
		STATES_OUT=$(R14_DIR)/states/release_1_3-$(VARIANT)

r14-states:
	$(MAKE) --no-print-directory state-power LAYOUT=$(R14_LAYOUT_DIR) STATES_OUT=$(R14_DIR)/states/release_1_4-$(VARIANT)

# Density rules on release 1.3's views, which were not run at its release
r13-density: $(R13_VIEWS_DIR)/views.done
	$(R13_SUBMAKE) -o $(R13_VIEWS_DIR)/nbis.gds density

# Layout and own checks of one revision
r14_steps = layout:VARIANT=$(1):RELEASE=1.4 floorplan-check:VARIANT=$(1):RELEASE=1.4 \
	scan-sim:VARIANT=$(1):RELEASE=1.4 reset-sim:VARIANT=$(1):RELEASE=1.4 handoff:VARIANT=$(1):RELEASE=1.4 \
	clock-report:VARIANT=$(1):RELEASE=1.4 density:VARIANT=$(1):RELEASE=1.4 \
	r14-states:VARIANT=$(1) r14-gates-picture:VARIANT=$(1) \
	r14-gates-netlist:GATE_NETLIST=$(R14_DIR)/layout/$(1)/final.v:GATE_NETLIST_DIR=$(R14_DIR)/gates_netlist/$(1)

# Release 1.3's layouts, their checks and views, on release 1.2's, and release
# 1.4's views held to them
r13_rebuild_steps = r13-layout:VARIANT=$(1) r13-checks:VARIANT=$(1) r13-density:VARIANT=$(1) r13-states:VARIANT=$(1) \
	r14-compare-views:VARIANT=$(1)

.PHONY: r14-run-sources r14-run-reva r14-run-revb r14-run-r13-reva r14-run-r13-revb \
	r14-run-signoff-reva r14-run-signoff-revb r14-run-proof
r14-run-sources:
	$(call run_steps,synth eco-src eco-synth r13-src r13-synth r14-src r14-sim r14-gates r14-gates-mutant \
		r14-synth r14-gates-netlist r14-pick r14-pick-mutant)

# The proof against release 1.3's RTL runs beside the sign-off runs, since it
# may take its whole budget.
r14-run-proof:
	$(call run_steps,r14-equiv r14-equiv-placed:VARIANT=reva r14-equiv-placed:VARIANT=revb)

r14-run-reva r14-run-revb: r14-run-%:
	$(call run_steps,$(call r14_steps,$*))

r14-run-r13-reva r14-run-r13-revb: r14-run-r13-%:
	$(call run_steps,$(call r13_rebuild_steps,$*))

r14-run-signoff-reva r14-run-signoff-revb: r14-run-signoff-%:
	$(call run_steps,signoff-r14-$*)

define r14_branches
	failed=0; \
	for branch in $(1); do \
		$(MAKE) --no-print-directory $$branch > build/logs/$$branch.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || failed=$$((failed + 1)); done; \
	for branch in $(1); do \
		echo "== $$branch, build/logs/$$branch.log"; \
		grep -E '^(== |[0-9]+ passed|SIGNOFF |r14-.*: |state power|density: |GATES |equivalence: )' build/logs/$$branch.log || true; \
	done; \
	exit $$failed
endef

# Build release 1.4 and sign it off, with releases 1.0 to 1.3 beside it
# The sources, bench runs and gate checks come first. Both
# release 1.4 layouts with their checks then run beside release 1.2's layouts
# and the rebuild of releases 1.0 and 1.1, which must meet their checkpoint
# sums; release 1.3's change follows on release 1.2's layouts and must meet
# its sums, and last both release 1.4 sign-off runs beside the equivalence
# proofs. Each part is logged under build/logs.
release-1.4:
	@mkdir -p build/logs
	@start=$$(date +%s); failed=0; \
	$(MAKE) --no-print-directory r14-run-sources > build/logs/r14-run-sources.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(== |[0-9]+ passed)' build/logs/r14-run-sources.log || true; \
	( $(call r14_branches,r14-run-reva r14-run-revb r12-run-reva r12-run-revb r12-run-release) ) || failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_0.md5 runs/release_1_1.md5 runs/release_1_2.md5 > build/logs/r14-sums.log 2>&1 \
		|| { grep -v ': OK$$' build/logs/r14-sums.log; failed=$$((failed + 1)); }; \
	echo "checkpoint sums of releases 1.0 to 1.2: $$(grep -c ': OK$$' build/logs/r14-sums.log) OK"; \
	( $(call r14_branches,r14-run-r13-reva r14-run-r13-revb) ) || failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_3.md5 || failed=$$((failed + 1)); \
	$(if $(wildcard runs/release_1_4.md5),md5sum -c runs/release_1_4.md5 || failed=$$((failed + 1));) \
	( $(call r14_branches,r14-run-signoff-reva r14-run-signoff-revb r14-run-proof) ) || failed=$$((failed + $$?)); \
	echo "make release-1.4: $$failed parts failed in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	test $$failed -eq 0
