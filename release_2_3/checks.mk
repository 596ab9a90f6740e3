# Release 2.3: equivalence checks

.PHONY: r23-equiv r23-equiv-placed

r23-equiv: $(R23_SYNTH_NETLIST) $(R23_RTL) scripts/strip_scan_out.py
	$(call release_equiv,$(R23_DIR)/equiv,$(R23_SYNTH_NETLIST),$(R23_RTL),$(R23_SYNTH_DIR),release 2.3)

# The placed netlist of a revision, from the layout of release 2.3
r23-equiv-placed: $(R23_DIR)/layout/$(VARIANT)/3_place.v $(R23_SYNTH_NETLIST) $(R23_RTL) scripts/strip_scan_out.py
	$(call release_equiv,$(R23_DIR)/equiv_placed/$(VARIANT),$(R23_DIR)/layout/$(VARIANT)/3_place.v,$(R23_RTL),$(R23_SYNTH_DIR),release 2.3)
