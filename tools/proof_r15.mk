# Release 1.5: release 1.4's RTL proved against release 1.3's, unit by unit

R15_PROOF_DIR := build/release_1_5/proof
R15_PROOF_UNITS := regenerator notch_bank detector cir_accum cdc regs sram_sp512x64 sram_tp256x32 sram_tp512x32 nbis

# Two units run side by side on two threads each.
R15_PROOF_LANES ?= 2
R15_PROOF_THREADS ?= 2

# Release 1.4 holds 43 clock gates, and the rewrite must leave none.
R15_PROOF_GATES := 43

R15_PROOF_SOURCES := build/release_1_3/src/applied build/release_1_4/src/applied scripts/gates_as_enables.py \
	scripts/add_input.py scripts/pair_registers.py scripts/strip_box_pin.py \
	tools/proof_r15_unit.sh tools/proof_r15_unit.tcl tools/eqcheck_r15_r14.yaml tools/eqcheck_r15_r13.yaml

# Release 1.4's sources of a case, as copied, and with the gates as enables
r15_proof_rtl14 = $(addprefix $(1)/rtl14/,$(notdir $(R14_RTL)))
r15_proof_rtl14e = $(addprefix $(1)/rtl14e/,$(filter-out clock_gate.sv,$(notdir $(R14_RTL))))

# Copy release 1.4's RTL into a case
# $(1): case folder
define r15_proof_copy
	@rm -rf $(1) && mkdir -p $(1)/rtl14 $(1)/gates
	cp $(R14_RTL) $(1)/rtl14/
endef

# Change one line of the copy for a fault case
# $(1): case folder, $(2): file, $(3): sed script of the change
define r15_proof_change
	sed -E "$(3)" $(R14_SRC)/rtl/$(2) > $(1)/rtl14/$(2)
	@changed=$$(diff $(R14_SRC)/rtl/$(2) $(1)/rtl14/$(2) | grep -c '^>' || true); \
	if [ $$changed -ne 1 ]; then \
		echo "$@: the change touched $$changed lines of $(2) and not one"; exit 1; \
	fi
	@diff $(R14_SRC)/rtl/$(2) $(1)/rtl14/$(2) || true
endef

# Rewrite the copy's gates as enables, and count the gates before and after
# $(1): case folder
define r15_proof_rewrite
	$(PYTHON) scripts/gates_as_enables.py --out $(1)/rtl14e $(call r15_proof_rtl14,$(1))
	@gatesyn tools/proof_r15_unit.tcl reference $(1)/gates/r14 $(R15_PROOF_THREADS) nbis - - $(call r15_proof_rtl14,$(1)) \
		> $(1)/gates/r14.log 2>&1 || { echo "$@: no reference of release 1.4, see $(1)/gates/r14.log"; exit 1; }
	@gatesyn tools/proof_r15_unit.tcl reference $(1)/gates/r14e $(R15_PROOF_THREADS) nbis - - $(call r15_proof_rtl14e,$(1)) \
		> $(1)/gates/r14e.log 2>&1 || { echo "$@: no reference of the rewritten RTL, see $(1)/gates/r14e.log"; exit 1; }
	@before=$$(grep -c '^ *sg13g2_slgcp_1 ' $(1)/gates/r14/ref.v || true); \
	after=$$(grep -c 'slgcp' $(1)/gates/r14e/ref.v || true); \
	echo "clock gates: $$before in release 1.4 and $$after after the rewrite"; \
	if [ "$$before" != $(R15_PROOF_GATES) ] || [ "$$after" != 0 ]; then \
		echo "$@: expected $(R15_PROOF_GATES) gates before the rewrite and none after"; exit 1; \
	fi
endef

# Prove the given units of a case, two at a time, and list a verdict for each
# $(1): case folder, $(2): units
# A unit without a verdict line counts as failed.
define r15_proof_units
	@echo "== units of $(1), from $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); \
	export R13_FILES="$(R13_RTL)" R14_FILES="$(call r15_proof_rtl14,$(1))" R14E_FILES="$(call r15_proof_rtl14e,$(1))"; \
	export R15_LIBS="$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')"; \
	printf '%s\n' $(2) | xargs -P $(R15_PROOF_LANES) -I UNIT \
		bash tools/proof_r15_unit.sh UNIT $(1)/UNIT $(R15_PROOF_THREADS) 2>&1 | tee $(1)/units.log || true; \
	echo "== verdicts, $$(( $$(date +%s) - start )) s in all"; \
	for unit in $(2); do \
		cat $(1)/$$unit/verdict 2>/dev/null || echo "$$unit ERROR no-verdict"; \
	done | tee $(1)/verdicts.txt
endef

r15_proof_comma := ,

.PHONY: r15-proof r15-proof-widened r15-proof-address r15-enables-fault

# Every unit must be proved
r15-proof: $(R15_PROOF_SOURCES)
	$(call r15_proof_copy,$(R15_PROOF_DIR)/units)
	$(call r15_proof_rewrite,$(R15_PROOF_DIR)/units)
	$(call r15_proof_units,$(R15_PROOF_DIR)/units,$(R15_PROOF_UNITS))
	@passed=$$(grep -c ' EQUIVALENT ' $(R15_PROOF_DIR)/units/verdicts.txt || true); \
	echo "r15-proof: $$passed of $(words $(R15_PROOF_UNITS)) units equivalent"; \
	test $$passed -eq $(words $(R15_PROOF_UNITS))

# One gate's enable widened by a term, which the proof must find
# The first slot of the regenerator's beat buffer then also loads on a pop,
# which overwrites a beat that waits for the link.
R15_PROOF_WIDEN_UNIT ?= regenerator
R15_PROOF_WIDEN_FILE ?= regenerator.sv
R15_PROOF_WIDEN_GATE ?= u_gate_slot0
R15_PROOF_WIDEN_TERM ?= pop

# The register file's address gate held open, which the proof must find
R15_PROOF_ADDRESS_GATE := u_gate_address

# Hold a case to a NOT-EQUIVALENT verdict of its unit against release 1.3,
# with its netlist still equal to the changed RTL
# $(1): case folder, $(2): unit
define r15_proof_must_differ
	@if grep -q '^$(2) NOT-EQUIVALENT r14=0/.* r13=1/' $(1)/verdicts.txt; then \
		echo "$@: $(2) NOT-EQUIVALENT against release 1.3, as it must"; \
	else \
		echo "$@: $(2) was not found NOT-EQUIVALENT against release 1.3 alone"; exit 1; \
	fi
endef

r15-proof-widened: $(R15_PROOF_SOURCES)
	$(call r15_proof_copy,$(R15_PROOF_DIR)/widened)
	$(call r15_proof_change,$(R15_PROOF_DIR)/widened,$(R15_PROOF_WIDEN_FILE),/clock_gate +$(R15_PROOF_WIDEN_GATE) *\(/$(r15_proof_comma)/\);/ s/(\.enable +)\((.*)\)$(r15_proof_comma)$$/\1((\2) | $(R15_PROOF_WIDEN_TERM))$(r15_proof_comma)/)
	$(call r15_proof_rewrite,$(R15_PROOF_DIR)/widened)
	$(call r15_proof_units,$(R15_PROOF_DIR)/widened,$(R15_PROOF_WIDEN_UNIT))
	$(call r15_proof_must_differ,$(R15_PROOF_DIR)/widened,$(R15_PROOF_WIDEN_UNIT))

r15-proof-address: $(R15_PROOF_SOURCES)
	$(call r15_proof_copy,$(R15_PROOF_DIR)/address)
	$(call r15_proof_change,$(R15_PROOF_DIR)/address,regs.sv,/clock_gate +$(R15_PROOF_ADDRESS_GATE) *\(/$(r15_proof_comma)/\);/ s/(\.enable +)\(.*\)/\1(1'b1)/)
	$(call r15_proof_rewrite,$(R15_PROOF_DIR)/address)
	$(call r15_proof_units,$(R15_PROOF_DIR)/address,regs)
	$(call r15_proof_must_differ,$(R15_PROOF_DIR)/address,regs)

# A gated clock that drives a unit's clock pin, which the rewrite must refuse
r15-enables-fault: build/release_1_4/src/applied scripts/gates_as_enables.py
	@rm -rf $(R15_PROOF_DIR)/enables_fault && mkdir -p $(R15_PROOF_DIR)/enables_fault/rtl14
	sed -E '/tap_link u_link/,/\);/ s/(\.clk +)\(clk\)/\1(stream_clock)/' $(R14_SRC)/rtl/regenerator.sv \
		> $(R15_PROOF_DIR)/enables_fault/rtl14/regenerator.sv
	@! cmp -s $(R14_SRC)/rtl/regenerator.sv $(R15_PROOF_DIR)/enables_fault/rtl14/regenerator.sv || \
		{ echo "$@: the sed changed nothing"; exit 1; }
	@if $(PYTHON) scripts/gates_as_enables.py --out $(R15_PROOF_DIR)/enables_fault/rtl14e \
		$(R15_PROOF_DIR)/enables_fault/rtl14/regenerator.sv; then \
		echo "$@: the rewrite took a gated clock on a unit's clock pin"; exit 1; \
	else \
		echo "$@: the rewrite refused it, as it must"; \
	fi
