# Release 1.6: equivalence checks

.PHONY: r16-equiv r16-equiv-placed

# Prove a netlist equal to its release's RTL
# $(1): working folder, $(2): netlist, $(3): RTL files, $(4): synthesis
# folder, $(5): release name
# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real folder with its inputs one level below. Only exit code 0 is a pass,
# and the job's budget ends a search that runs too long without one.
define release_equiv
	@rm -rf $(1) && mkdir -p $(1)/in
	$(call EQUIV_REF,$(1)/in/ref.v,$(3))
	$(PYTHON) scripts/strip_scan_out.py $(2) $(1)/in/net.v
	@cp -r $(4)/stages $(1)/in/stages
	@sed -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" $(EQUIV_JOB) > $(1)/job.yaml
	@echo "== equivalence of $(2) with $(5)'s RTL, from $$(date -u +%H:%M:%S)"
	@cd $$(readlink -f $(1)) && start=$$(date +%s) && \
		{ $(EQUIV) job.yaml 2>&1 && echo 0 > exit_code || echo $$? > exit_code; } | tee run.log; \
		echo "equivalence: exit $$(cat exit_code) after $$(( $$(date +%s) - start )) s" | tee -a run.log
	@test "$$(cat $(1)/exit_code)" = 0
endef

r16-equiv: $(R16_SYNTH_NETLIST) $(R16_RTL) scripts/strip_scan_out.py
	$(call release_equiv,$(R16_DIR)/equiv,$(R16_SYNTH_NETLIST),$(R16_RTL),$(R16_SYNTH_DIR),release 1.6)

# The placed netlist of a revision, from the layout of release 1.6
r16-equiv-placed: $(R16_DIR)/layout/$(VARIANT)/3_place.v $(R16_SYNTH_NETLIST) $(R16_RTL) scripts/strip_scan_out.py
	$(call release_equiv,$(R16_DIR)/equiv_placed/$(VARIANT),$(R16_DIR)/layout/$(VARIANT)/3_place.v,$(R16_RTL),$(R16_SYNTH_DIR),release 1.6)
