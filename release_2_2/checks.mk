# Release 2.2: equivalence checks

.PHONY: r22-equiv r22-equiv-placed

r22-equiv: $(R22_SYNTH_NETLIST) $(R22_RTL) scripts/strip_scan_out.py
	$(call release_equiv,$(R22_DIR)/equiv,$(R22_SYNTH_NETLIST),$(R22_RTL),$(R22_SYNTH_DIR),release 2.2)

# The placed netlist of a revision, from the layout of release 2.2
r22-equiv-placed: $(R22_DIR)/layout/$(VARIANT)/3_place.v $(R22_SYNTH_NETLIST) $(R22_RTL) scripts/strip_scan_out.py
	$(call release_equiv,$(R22_DIR)/equiv_placed/$(VARIANT),$(R22_DIR)/layout/$(VARIANT)/3_place.v,$(R22_RTL),$(R22_SYNTH_DIR),release 2.2)
