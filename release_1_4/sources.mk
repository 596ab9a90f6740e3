# Release 1.4: clock gates
# Release 1.1's patches, then release 1.3's, then the patches of this folder
# are applied to a copy under build/release_1_4/src. Nothing of releases 1.0
# to 1.3 is built from it.

R14_DIR := build/release_1_4
R14_SRC := $(R14_DIR)/src
R14_PATCHES := $(sort $(wildcard release_1_4/*.patch))
R14_DESIGN := release_1_4/design.json
r14_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(R14_DESIGN)")); print($(1))')
R14_RTL = $(call r14_design," ".join(d["files"]))
R14_BENCH = $(call r14_design," ".join(d["bench"]["files"]))

# The RTL holds the kit's clock gate, so its simulations take the kit's model.
KIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: r14-src r14-sim r14-synth

# Copy the frozen sources and apply the three patch sets
r14-src: $(R14_SRC)/applied

$(R14_SRC)/applied: $(RTL) $(BENCH) tests/reset/reset_x_tb.sv $(ECO_PATCHES) $(R13_PATCHES) $(R14_PATCHES)
	@rm -rf $(R14_DIR)/patched && mkdir -p $(R14_DIR)/patched/tests
	cp -r rtl tb $(R14_DIR)/patched/
	cp -r tests/reset $(R14_DIR)/patched/tests/
	@for patch in $(ECO_PATCHES) $(R13_PATCHES) $(R14_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(R14_DIR)/patched --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@cd $(R14_DIR)/patched && find . -type f | while read -r file; do \
		mkdir -p ../src/$$(dirname $$file); \
		cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	@touch $@

$(R14_RTL) $(R14_BENCH) $(R14_SRC)/tests/reset/reset_x_tb.sv: $(R14_SRC)/applied ;

# Run every bench run of release 1.4 on the patched copy
r14-sim: $(R14_RTL) $(R14_BENCH)
	@mkdir -p $(R14_DIR)/sim
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R14_DESIGN)"))["bench"]["plusargs"]]' > $(R14_DIR)/sim/runs.txt
	@failed=0; \
	while read -r args; do \
		echo "== $$args"; \
		if $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(KIT_CELL_MODELS) $(R14_RTL) $(R14_BENCH),$$args +period_ns=$(CORE_PERIOD)) 2>&1 | tee $(R14_DIR)/sim/last.log | tail -n 20; \
			grep -q 'BENCH PASS' $(R14_DIR)/sim/last.log && ! grep -q 'BENCH FAIL' $(R14_DIR)/sim/last.log; then \
			echo "passed: $$args"; \
		else \
			echo "failed: $$args"; failed=$$((failed + 1)); \
		fi; \
	done < $(R14_DIR)/sim/runs.txt; \
	echo "r14-sim: $$failed run(s) failed"; \
	test $$failed -eq 0

# Synthesize the patched RTL with the frozen design's script
R14_SYNTH_DIR := $(R14_DIR)/synth
R14_SYNTH_NETLIST := $(R14_SYNTH_DIR)/nbis.v

r14-synth: $(R14_SYNTH_NETLIST)

$(R14_SYNTH_NETLIST): $(R14_RTL) $(SDC) tools/synth.tcl
	@mkdir -p $(R14_SYNTH_DIR)
	$(SYNTH) $(R14_SYNTH_DIR) $(THREADS) $(R14_RTL) 2>&1 | tee $(R14_SYNTH_DIR)/synth.log
	@cat $(R14_SYNTH_DIR)/results.rpt $(R14_SYNTH_DIR)/units.rpt
