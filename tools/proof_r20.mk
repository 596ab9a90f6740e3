# Release 2.0: its RTL proved against release 1.4's, unit by unit

R20_PROOF_DIR := $(R20_DIR)/proof

# The units that the speed grade leaves alone, and the top with every unit as a box
R20_PROOF_UNITS := sample_in regenerator detector cir_accum cdc regs sram_sp512x64 sram_tp256x32 sram_tp512x32 nbis

# Two units run side by side on two threads each.
R20_PROOF_LANES ?= 2
R20_PROOF_THREADS ?= 2

R20_PROOF_WRAPPER := tools/proof_r20_residue.sv
R20_PROOF_SOURCES := $(R14_SRC)/applied $(R20_SRC)/applied tools/proof_r20_unit.sh tools/proof_r15_unit.tcl \
	tools/eqcheck_r20.yaml $(R20_PROOF_WRAPPER)

# Release 2.0's sources of a case, as copied
r20_proof_rtl20 = $(addprefix $(1)/rtl20/,$(notdir $(R20_RTL)))

# Copy release 2.0's RTL into a case
# $(1): case folder
define r20_proof_copy
	@rm -rf $(1) && mkdir -p $(1)/rtl20
	cp $(R20_RTL) $(1)/rtl20/
endef

# Change one line of the copy for a fault case
# $(1): case folder, $(2): file, $(3): sed script of the change
define r20_proof_change
	sed -E "$(3)" $(R20_SRC)/rtl/$(2) > $(1)/rtl20/$(2)
	@changed=$$(diff $(R20_SRC)/rtl/$(2) $(1)/rtl20/$(2) | grep -c '^>' || true); \
	if [ $$changed -ne 1 ]; then \
		echo "$@: the change touched $$changed lines of $(2) and not one"; exit 1; \
	fi
	@diff $(R20_SRC)/rtl/$(2) $(1)/rtl20/$(2) || true
endef

# Prove the given units of a case, two at a time, and list a verdict for each
# $(1): case folder, $(2): units
# A unit without a verdict line counts as failed.
define r20_proof_units
	@echo "== units of $(1), from $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); \
	export R14_FILES="$(R14_RTL)" R20_FILES="$(call r20_proof_rtl20,$(1))" R20_WRAPPER="$(R20_PROOF_WRAPPER)"; \
	export R20_LIBS="$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')"; \
	printf '%s\n' $(2) | xargs -P $(R20_PROOF_LANES) -I UNIT \
		bash tools/proof_r20_unit.sh UNIT $(1)/UNIT $(R20_PROOF_THREADS) 2>&1 | tee $(1)/units.log || true; \
	echo "== verdicts, $$(( $$(date +%s) - start )) s in all"; \
	for unit in $(2); do \
		cat $(1)/$$unit/verdict 2>/dev/null || echo "$$unit ERROR no-verdict"; \
	done | tee $(1)/verdicts.txt
endef

# Pass only if every unit of a case is equivalent
# $(1): case folder, $(2): units
define r20_proof_all_equal
	@passed=$$(grep -c ' EQUIVALENT ' $(1)/verdicts.txt || true); \
	echo "$@: $$passed of $(words $(2)) units equivalent"; \
	test $$passed -eq $(words $(2))
endef

# Hold a fault case to a NOT-EQUIVALENT verdict against release 1.4, with its
# netlist still equal to the changed RTL
# $(1): case folder, $(2): unit
define r20_proof_must_differ
	@if grep -q '^$(2) NOT-EQUIVALENT r14=1/.* r20=0/' $(1)/verdicts.txt; then \
		echo "$@: $(2) NOT-EQUIVALENT against release 1.4, as it must"; \
	else \
		echo "$@: $(2) was not found NOT-EQUIVALENT against release 1.4 alone"; exit 1; \
	fi
endef

r20_proof_comma := ,

.PHONY: r20-proof r20-proof-changed r20-proof-fault r20-proof-product-fault r20-proof-residue-fault

# Every unit that the grade leaves alone must be proved
r20-proof: $(R20_PROOF_SOURCES)
	$(call r20_proof_copy,$(R20_PROOF_DIR)/units)
	$(call r20_proof_units,$(R20_PROOF_DIR)/units,$(R20_PROOF_UNITS))
	$(call r20_proof_all_equal,$(R20_PROOF_DIR)/units,$(R20_PROOF_UNITS))

# The lane product and the residue, compared from a reset
R20_PROOF_CHANGED := lane_product notch_residue

r20-proof-changed: $(R20_PROOF_SOURCES)
	$(call r20_proof_copy,$(R20_PROOF_DIR)/changed)
	$(call r20_proof_units,$(R20_PROOF_DIR)/changed,$(R20_PROOF_CHANGED))
	$(call r20_proof_all_equal,$(R20_PROOF_DIR)/changed,$(R20_PROOF_CHANGED))

# The register file's address gate held open, which the unit proof must find
r20-proof-fault: $(R20_PROOF_SOURCES)
	$(call r20_proof_copy,$(R20_PROOF_DIR)/fault)
	$(call r20_proof_change,$(R20_PROOF_DIR)/fault,regs.sv,/clock_gate +u_gate_address *\(/$(r20_proof_comma)/\);/ s/(\.enable +)\(.*\)/\1(1'b1)/)
	$(call r20_proof_units,$(R20_PROOF_DIR)/fault,regs)
	$(call r20_proof_must_differ,$(R20_PROOF_DIR)/fault,regs)

# Bit 0 of the real part's second stage constant flipped
r20-proof-product-fault: $(R20_PROOF_SOURCES)
	$(call r20_proof_copy,$(R20_PROOF_DIR)/product_fault)
	$(call r20_proof_change,$(R20_PROOF_DIR)/product_fault,lane_product.sv,s/(assign total_re += 21'h100c0)0/\11/)
	$(call r20_proof_units,$(R20_PROOF_DIR)/product_fault,lane_product)
	$(call r20_proof_must_differ,$(R20_PROOF_DIR)/product_fault,lane_product)

# The first lane of a period taken as lane 1 for the early phasor
r20-proof-residue-fault: $(R20_PROOF_SOURCES)
	$(call r20_proof_copy,$(R20_PROOF_DIR)/residue_fault)
	$(call r20_proof_change,$(R20_PROOF_DIR)/residue_fault,notch_residue.sv,/assign next_lane/ s/(res_first \? 2'd)0/\11/)
	$(call r20_proof_units,$(R20_PROOF_DIR)/residue_fault,notch_residue)
	$(call r20_proof_must_differ,$(R20_PROOF_DIR)/residue_fault,notch_residue)
