# Release 1.3: STATUS bit 7, cir_count_unaligned
# Release 1.1's patches are applied first, then the patches of this folder,
# to a copy under build/release_1_3/src. Nothing of releases 1.0 to 1.2 is
# built from it.

R13_DIR := build/release_1_3
R13_SRC := $(R13_DIR)/src
R13_PATCHES := $(sort $(wildcard release_1_3/*.patch))
R13_DESIGN := release_1_3/design.json
r13_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(R13_DESIGN)")); print($(1))')
R13_RTL = $(call r13_design," ".join(d["files"]))
R13_BENCH = $(call r13_design," ".join(d["bench"]["files"]))

# runs that hold the bench cases of STATUS bit 7
R13_NEW_RUNS := test=ahb test=resets

.PHONY: r13-src r13-sim r13-sim-old r13-mutant r13-synth

# Copy the frozen sources and apply both patch sets
# As for release 1.1, only files whose content changed are copied on.
r13-src: $(R13_SRC)/applied

$(R13_SRC)/applied: $(RTL) $(BENCH) tests/reset/reset_x_tb.sv $(ECO_PATCHES) $(R13_PATCHES)
	@rm -rf $(R13_DIR)/patched && mkdir -p $(R13_DIR)/patched/tests
	cp -r rtl tb $(R13_DIR)/patched/
	cp -r tests/reset $(R13_DIR)/patched/tests/
	@for patch in $(ECO_PATCHES) $(R13_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(R13_DIR)/patched --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@cd $(R13_DIR)/patched && find . -type f | while read -r file; do \
		mkdir -p ../src/$$(dirname $$file); \
		cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	@touch $@

$(R13_RTL) $(R13_BENCH) $(R13_SRC)/tests/reset/reset_x_tb.sv: $(R13_SRC)/applied ;

# Run every bench run of release 1.3 on the patched copy
r13-sim: $(R13_RTL) $(R13_BENCH)
	@mkdir -p $(R13_DIR)/sim
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R13_DESIGN)"))["bench"]["plusargs"]]' > $(R13_DIR)/sim/runs.txt
	@failed=0; \
	while read -r args; do \
		echo "== $$args"; \
		if $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(R13_RTL) $(R13_BENCH),$$args +period_ns=$(CORE_PERIOD)) 2>&1 | tee $(R13_DIR)/sim/last.log | tail -n 20; \
			grep -q 'BENCH PASS' $(R13_DIR)/sim/last.log && ! grep -q 'BENCH FAIL' $(R13_DIR)/sim/last.log; then \
			echo "passed: $$args"; \
		else \
			echo "failed: $$args"; failed=$$((failed + 1)); \
		fi; \
	done < $(R13_DIR)/sim/runs.txt; \
	echo "r13-sim: $$failed run(s) failed"; \
	test $$failed -eq 0

# Run the runs with the new cases on a given RTL, each of which must miss
# $(1): folder of the logs, $(2): RTL files, $(3): what the RTL is
define r13_must_miss
	@mkdir -p $(1)
	@failed=0; \
	for run in $(R13_NEW_RUNS); do \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		log=$(1)/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
		echo "== $$args on $(3)"; \
		{ $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(2) $(R13_BENCH),$$args +period_ns=$(CORE_PERIOD)) 2>&1 || true; } > $$log; \
		grep -E '^MISS|misses, ' $$log | head -n 8 || true; \
		if grep -q 'BENCH FAIL' $$log; then \
			echo "missed on $(3), as it must: $$args"; \
		elif grep -q 'BENCH PASS' $$log; then \
			echo "passed on $(3): $$args"; failed=$$((failed + 1)); \
		else \
			echo "no verdict on $(3), see $$log"; tail -n 5 $$log; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$@: $$failed run(s) did not miss"; \
	test $$failed -eq 0
endef

# The new cases on release 1.2's RTL, which has no bit 7
r13-sim-old: $(R13_BENCH) $(ECO_RTL)
	$(call r13_must_miss,$(R13_DIR)/old,$(ECO_RTL),release 1.2 RTL)

# The new cases on a mutant of the new logic: the flag taken from count[0] alone
# The sed must change the patched line, or the target fails.
R13_MUTANT_DIR := $(R13_DIR)/mutant
R13_MUTANT_RTL = $(patsubst $(R13_SRC)/rtl/regs.sv,$(R13_MUTANT_DIR)/regs.sv,$(R13_RTL))

r13-mutant: $(R13_RTL) $(R13_BENCH)
	@mkdir -p $(R13_MUTANT_DIR)
	sed 's/assign cir_count_unaligned = ~&cir_symbols\[1:0\];/assign cir_count_unaligned = ~cir_symbols[0];/' \
		$(R13_SRC)/rtl/regs.sv > $(R13_MUTANT_DIR)/regs.sv
	@if cmp -s $(R13_SRC)/rtl/regs.sv $(R13_MUTANT_DIR)/regs.sv; then \
		echo "r13-mutant: the sed changed nothing in regs.sv"; exit 1; \
	fi
	@diff $(R13_SRC)/rtl/regs.sv $(R13_MUTANT_DIR)/regs.sv || true
	$(call r13_must_miss,$(R13_MUTANT_DIR),$(R13_MUTANT_RTL),the mutant)

# Synthesize the patched RTL with the frozen design's script
R13_SYNTH_DIR := $(R13_DIR)/synth
R13_SYNTH_NETLIST := $(R13_SYNTH_DIR)/nbis.v

r13-synth: $(R13_SYNTH_NETLIST)

$(R13_SYNTH_NETLIST): $(R13_RTL) $(SDC) tools/synth.tcl
	@mkdir -p $(R13_SYNTH_DIR)
	$(SYNTH) $(R13_SYNTH_DIR) $(THREADS) $(R13_RTL) 2>&1 | tee $(R13_SYNTH_DIR)/synth.log
	@cat $(R13_SYNTH_DIR)/results.rpt $(R13_SYNTH_DIR)/units.rpt
