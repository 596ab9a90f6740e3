# Release 2.0, the 137.28 MHz speed grade
# The flow variant RELEASE=2.0 lays out the speed grade's netlist under
# build/release_2_0 with release 1.5's settings and flow/release_2_0.tcl.

R20_LAYOUT_DIR = $(R20_DIR)/layout/$(VARIANT)
SIGNOFF_R20 = signoff run signoff/nbis_137mhz_$(1).toml -j $(THREADS)

.PHONY: signoff-r20-reva signoff-r20-revb early-r20

# Whole sign-off run of one revision
# The bench reads the speed grade's cases, so they are written first.
signoff-r20-reva signoff-r20-revb: signoff-r20-%: $(R20_CASES)/written
	$(call SIGNOFF_R20,$*) $(SIGNOFF_FLAGS) --out build/signoff/nbis-137mhz-$*

# Constraints and taps against the placed design, for CI
early-r20: $(R20_CASES)/written
	$(MAKE) --no-print-directory place VARIANT=$(VARIANT) RELEASE=2.0
	$(call SIGNOFF_R20,$(VARIANT)) --early $(R20_LAYOUT_DIR)/3_place.def --out build/signoff/early-137mhz-$(VARIANT)

# Sources, bench runs, gate checks and proofs of the speed grade
r20_sources = r20-src r20-cases r20-sim r20-synth r20-equiv r20-gates r20-gates-mutant r20-pick r20-pick-mutant \
	r20-proof r20-proof-changed r20-proof-fault r20-proof-product-fault r20-proof-residue-fault

.PHONY: r20-run-sources r20-run-reva r20-run-revb r20-run-signoff-reva r20-run-signoff-revb r20-run-report release-2.0
r20-run-sources:
	$(call run_steps,synth eco-src eco-synth eco-bench-signoff r13-src r13-synth r14-src r14-synth $(r20_sources))

r20-run-reva r20-run-revb: r20-run-%:
	$(call run_steps,$(call r20_steps,$*))

r20-run-signoff-reva r20-run-signoff-revb: r20-run-signoff-%:
	$(call run_steps,signoff-r20-$*)

r20-run-report:
	$(call run_steps,r20-paths r15-cause:VARIANT=reva r15-cause:VARIANT=revb r15-clock:VARIANT=reva \
		r15-clock:VARIANT=revb r20-clock:VARIANT=reva r20-clock:VARIANT=revb \
		r20-states-workload:VARIANT=reva r20-states-workload:VARIANT=revb)

# Build release 2.0 and sign it off, with releases 1.0 to 1.5 beside it
# The sources, bench runs, gate checks and proofs of both grades come first.
# Both release 2.0 layouts with their checks then run beside release 1.5's
# and 1.4's layouts, release 1.2's and the rebuild of releases 1.0 and 1.1,
# which must meet their checkpoint sums; release 1.3's change follows on
# release 1.2's layouts. Then both sign-off runs of each grade, the proof of
# release 1.4's RTL against release 1.3's on its own, since its time budget
# ran out beside the sign-off runs, and last the path report of release 1.5
# at the new period, the clock reports of both releases and the workload power
# of release 2.0 against its sign-off. Each part is logged under build/logs.
release-2.0:
	@mkdir -p build/logs
	@start=$$(date +%s); failed=0; \
	$(MAKE) --no-print-directory r20-run-sources > build/logs/r20-run-sources.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(== |[0-9]+ passed|r20-sim: |failed as listed)' build/logs/r20-run-sources.log || true; \
	$(MAKE) --no-print-directory r15-run-sources > build/logs/r15-run-sources.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(== |[0-9]+ passed)' build/logs/r15-run-sources.log || true; \
	( $(call r14_branches,r20-run-reva r20-run-revb r15-run-reva r15-run-revb r15-run-r14-reva r15-run-r14-revb \
		r12-run-reva r12-run-revb r12-run-release) ) || failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_0.md5 runs/release_1_1.md5 runs/release_1_2.md5 > build/logs/r20-sums.log 2>&1 \
		|| { grep -v ': OK$$' build/logs/r20-sums.log; failed=$$((failed + 1)); }; \
	echo "checkpoint sums of releases 1.0 to 1.2: $$(grep -c ': OK$$' build/logs/r20-sums.log) OK"; \
	( $(call r14_branches,r15-run-r13-reva r15-run-r13-revb) ) || failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_3.md5 runs/release_1_4.md5 runs/release_1_5.md5 || failed=$$((failed + 1)); \
	$(if $(wildcard runs/release_2_0.md5),md5sum -c runs/release_2_0.md5 || failed=$$((failed + 1));) \
	( $(call r14_branches,r20-run-signoff-reva r20-run-signoff-revb r15-run-signoff-reva r15-run-signoff-revb) ) \
		|| failed=$$((failed + $$?)); \
	$(MAKE) --no-print-directory r15-run-proof > build/logs/r15-run-proof.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(== |[0-9]+ passed|r15-proof)' build/logs/r15-run-proof.log || true; \
	$(MAKE) --no-print-directory r20-run-report > build/logs/r20-run-report.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(== |[0-9]+ passed|paths: |clock cause: written|workload)' build/logs/r20-run-report.log || true; \
	echo "make release-2.0: $$failed parts failed in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	test $$failed -eq 0
