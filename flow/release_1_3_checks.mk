# Release 1.3 checks
# Release 1.3 is a metal-only change on release 1.2's routed layouts, so its
# GDS may differ from release 1.2's on the drawing layers of Metal1 to Metal4
# and Via1 to Via3 only. Their pin and text datatypes hold the block's own
# ports and the kit cells' pins, which the change must not move.

R13_DIR := build/release_1_3
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_LAYERS := Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
# A comparison of one revision takes about 3.5 minutes on 4 threads.
MASK_TIMEOUT := 900
COMPARE_MASKS = timeout $(MASK_TIMEOUT) $(MASK_PYTHON) scripts/compare_masks.py --allow $(MASK_LAYERS) \
	--threads $(THREADS)

.PHONY: r13-masks mask-compare-fault

# Compare release 1.3's masks with release 1.2's
r13-masks:
	@rm -f $(R13_DIR)/layout/$(VARIANT)/masks.rpt
	$(COMPARE_MASKS) build/release_1_2/layout/$(VARIANT)/final.gds $(R13_DIR)/layout/$(VARIANT)/final.gds \
		--report $(R13_DIR)/layout/$(VARIANT)/masks.rpt

# Show the comparison failing on a base layer and passing on Metal2
# Each case is release 1.2's GDS with one box of 2 x 2 um added near the
# die's south-west corner, where neither layer holds shapes. Exit status 1
# alone would also cover a crash, so the failing case must also write its
# report and name Activ as the only layer that may not change.
MASK_FAULT_DIR = $(R13_DIR)/mask_faults/$(VARIANT)
MASK_FAULT_BOX := 2 2 4 4

mask-compare-fault:
	@rm -rf $(MASK_FAULT_DIR) && mkdir -p $(MASK_FAULT_DIR)

	@echo "== mask fault $(VARIANT): a box on Activ must fail"
	$(MASK_PYTHON) tests/masks/add_shape.py build/release_1_2/layout/$(VARIANT)/final.gds \
		$(MASK_FAULT_DIR)/activ.gds --layer 1/0 --box $(MASK_FAULT_BOX)
	status=0; $(COMPARE_MASKS) build/release_1_2/layout/$(VARIANT)/final.gds $(MASK_FAULT_DIR)/activ.gds \
		--report $(MASK_FAULT_DIR)/activ.rpt > $(MASK_FAULT_DIR)/activ.log 2>&1 || status=$$?; \
	tail -n 3 $(MASK_FAULT_DIR)/activ.log; \
	test $$status -eq 1 || { echo "mask fault: FAIL, the comparison ended with status $$status, not 1"; exit 1; }
	grep -Eq '^Activ +1/0 .* changed no$$' $(MASK_FAULT_DIR)/activ.rpt
	grep -Fxq 'compare masks: FAIL, Activ changed and may not' $(MASK_FAULT_DIR)/activ.rpt
	@echo "mask fault: Activ case failed as it must"

	@echo "== mask fault $(VARIANT): a box on Metal2 must pass"
	$(MASK_PYTHON) tests/masks/add_shape.py build/release_1_2/layout/$(VARIANT)/final.gds \
		$(MASK_FAULT_DIR)/metal2.gds --layer 10/0 --box $(MASK_FAULT_BOX)
	$(COMPARE_MASKS) build/release_1_2/layout/$(VARIANT)/final.gds $(MASK_FAULT_DIR)/metal2.gds \
		--report $(MASK_FAULT_DIR)/metal2.rpt > $(MASK_FAULT_DIR)/metal2.log 2>&1 \
		|| { tail -n 3 $(MASK_FAULT_DIR)/metal2.log; exit 1; }
	tail -n 3 $(MASK_FAULT_DIR)/metal2.log
	grep -Eq '^Metal2 +10/0 .* 4.0000 +changed yes$$' $(MASK_FAULT_DIR)/metal2.rpt
	grep -Fxq 'compare masks: PASS, changed within the allowed layers: Metal2' $(MASK_FAULT_DIR)/metal2.rpt
	@echo "mask fault: Metal2 case passed with Metal2 changed, as it must"


# Show the spare-cell map refusing a used pin that the layout doesn't have
# The bad list moves the mux's select onto the old read-data net, and names a
# spare cell that the layout lacks.
SPARE_FAULT_DIR = $(R13_DIR)/spare_faults/$(VARIANT)

.PHONY: spare-map-fault
spare-map-fault: $(R13_DIR)/layout/$(VARIANT)/final.def $(R13_DIR)/layout/$(VARIANT)/used.txt
	@rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	@echo "== spare map fault $(VARIANT): the layout's own list must pass"
	$(PYTHON) scripts/spare_map.py --used $(R13_DIR)/layout/$(VARIANT)/used.txt $< $(SPARE_FAULT_DIR)/good.txt
	@echo "== spare map fault $(VARIANT): a select on the wrong net and an unknown cell must fail"
	awk -F'\t' 'BEGIN { OFS = "\t" } /^#/ { print; next } $$2 == "A0" { a0 = $$3 } { rows[NR] = $$0; pins[NR] = $$2 } \
		END { for (i = 1; i <= NR; i++) { if (pins[i] == "S") { split(rows[i], f, "\t"); print f[1], "S", a0 } \
		else if (rows[i] !~ /^#/) print rows[i] } print "spare_c99_r99_mux2", "S", a0 }' \
		$(R13_DIR)/layout/$(VARIANT)/used.txt > $(SPARE_FAULT_DIR)/bad_used.txt
	status=0; $(PYTHON) scripts/spare_map.py --used $(SPARE_FAULT_DIR)/bad_used.txt $< $(SPARE_FAULT_DIR)/bad.txt \
		> $(SPARE_FAULT_DIR)/bad.log 2>&1 || status=$$?; \
	cat $(SPARE_FAULT_DIR)/bad.log; \
	test $$status -eq 1 || { echo "spare map fault: FAIL, the map ended with status $$status, not 1"; exit 1; }
	grep -q '/S should serve .*, the DEF has it on ' $(SPARE_FAULT_DIR)/bad.log
	grep -q 'spare_c99_r99_mux2 is not a spare cell of the DEF' $(SPARE_FAULT_DIR)/bad.log
	grep -q 'spare map: FAIL: 2 used pins disagree' $(SPARE_FAULT_DIR)/bad.log
	@echo "spare map fault: the bad list failed as it must"

# Show the change's own function check failing on the plan that took the
# count registers' nets as the bits
# Those registers reset to 1 on flops with only a clear, so they hold the
# inverse, and a NAND2 of their nets gives count[0] | count[1], not the flag.
SPARE_ECO_FAULT_DIR = $(R13_DIR)/spare_eco_fault/$(VARIANT)

.PHONY: spare-eco-fault
spare-eco-fault: $(R13_DIR)/layout/$(VARIANT)/start_dump.txt scripts/spare_eco.py
	@rm -rf $(SPARE_ECO_FAULT_DIR) && mkdir -p $(SPARE_ECO_FAULT_DIR)
	status=0; $(PYTHON) scripts/spare_eco.py --liberty $(R13_STD_LIB) --database $< \
		--def $(R13_DIR)/layout/$(VARIANT)/6_0_start.def --max-fanout $(ECO_MAX_FANOUT) --assume-true-count \
		--patch $(SPARE_ECO_FAULT_DIR)/patch.tcl --used $(SPARE_ECO_FAULT_DIR)/used.txt \
		--report $(SPARE_ECO_FAULT_DIR)/plan.rpt > $(SPARE_ECO_FAULT_DIR)/plan.log 2>&1 || status=$$?; \
	tail -n 2 $(SPARE_ECO_FAULT_DIR)/plan.log; \
	test $$status -eq 1 || { echo "spare eco fault: FAIL, the plan ended with status $$status, not 1"; exit 1; }
	grep -Fxq 'spare eco: FAIL: the flag from the spares differs from ~&count[1:0] on the register values' \
		$(SPARE_ECO_FAULT_DIR)/plan.log
	@test ! -e $(SPARE_ECO_FAULT_DIR)/patch.tcl || { echo "spare eco fault: FAIL, a patch was written"; exit 1; }
	@echo "spare eco fault: the plan on the count nets as bits failed as it must"
