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

# Hold the views to release 1.3's and release 1.5's
r16-compare-views:
	$(PYTHON) scripts/compare_views.py --old build/release_1_3/views/$(VARIANT) --new $(R16_VIEWS_DIR)
	$(PYTHON) scripts/compare_views.py --old build/release_1_5/views/$(VARIANT) --new $(R16_VIEWS_DIR)
