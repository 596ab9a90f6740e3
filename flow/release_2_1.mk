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

# Hold the views to release 1.3's and release 2.0's
r21-compare-views:
	$(PYTHON) scripts/compare_views.py --old build/release_1_3/views/$(VARIANT) --new $(R21_VIEWS_DIR)
	$(PYTHON) scripts/compare_views.py --old build/release_2_0/views/$(VARIANT) --new $(R21_VIEWS_DIR)
