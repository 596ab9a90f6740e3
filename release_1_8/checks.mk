# Release 1.8: equivalence checks

.PHONY: r18-equiv r18-equiv-placed

r18-equiv: $(R18_SYNTH_NETLIST) $(R18_RTL) scripts/strip_scan_out.py
	$(call release_equiv,$(R18_DIR)/equiv,$(R18_SYNTH_NETLIST),$(R18_RTL),$(R18_SYNTH_DIR),release 1.8)

# The placed netlist of a revision, from the layout of release 1.8
r18-equiv-placed: $(R18_DIR)/layout/$(VARIANT)/3_place.v $(R18_SYNTH_NETLIST) $(R18_RTL) scripts/strip_scan_out.py
	$(call release_equiv,$(R18_DIR)/equiv_placed/$(VARIANT),$(R18_DIR)/layout/$(VARIANT)/3_place.v,$(R18_RTL),$(R18_SYNTH_DIR),release 1.8)
