# Release 1.7: equivalence checks

.PHONY: r17-equiv r17-equiv-placed

r17-equiv: $(R17_SYNTH_NETLIST) $(R17_RTL) scripts/strip_scan_out.py
	$(call release_equiv,$(R17_DIR)/equiv,$(R17_SYNTH_NETLIST),$(R17_RTL),$(R17_SYNTH_DIR),release 1.7)

# The placed netlist of a revision, from the layout of release 1.7
r17-equiv-placed: $(R17_DIR)/layout/$(VARIANT)/3_place.v $(R17_SYNTH_NETLIST) $(R17_RTL) scripts/strip_scan_out.py
	$(call release_equiv,$(R17_DIR)/equiv_placed/$(VARIANT),$(R17_DIR)/layout/$(VARIANT)/3_place.v,$(R17_RTL),$(R17_SYNTH_DIR),release 1.7)
