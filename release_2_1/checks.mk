# Release 2.1: equivalence checks

.PHONY: r21-equiv r21-equiv-placed

r21-equiv: $(R21_SYNTH_NETLIST) $(R21_RTL) scripts/strip_scan_out.py
	$(call release_equiv,$(R21_DIR)/equiv,$(R21_SYNTH_NETLIST),$(R21_RTL),$(R21_SYNTH_DIR),release 2.1)

# The placed netlist of a revision, from the layout of release 2.1
r21-equiv-placed: $(R21_DIR)/layout/$(VARIANT)/3_place.v $(R21_SYNTH_NETLIST) $(R21_RTL) scripts/strip_scan_out.py
	$(call release_equiv,$(R21_DIR)/equiv_placed/$(VARIANT),$(R21_DIR)/layout/$(VARIANT)/3_place.v,$(R21_RTL),$(R21_SYNTH_DIR),release 2.1)
