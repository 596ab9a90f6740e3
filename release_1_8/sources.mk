# Release 1.8: the frequency loop of the rated grade
# Release 1.7's patched sources are copied to build/release_1_8/src and the
# patches of this folder are applied to the copy. The cases come from the
# model with release 1.8's notch rules.

R18_DIR := build/release_1_8
R18_SRC := $(R18_DIR)/src
R18_PATCHES := $(sort $(wildcard release_1_8/*.patch))
R18_DESIGN := release_1_8/design.json
r18_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(R18_DESIGN)")); print($(1))')
R18_RTL = $(call r18_design," ".join(d["files"]))
R18_BENCH = $(call r18_design," ".join(d["bench"]["files"]))
R18_PERIOD = $(call r18_design,d["clocks"][0]["period_ns"])
R18_CASES := $(R18_DIR)/cases

# A run that outlives its bound is killed and counted as failed.
R18_SIM_SECONDS ?= 900

.PHONY: r18-src r18-cases r18-sim r18-sim-old r18-synth

# Copy release 1.7's sources and apply this release's patches
r18-src: $(R18_SRC)/applied

$(R18_SRC)/applied: $(R17_SRC)/applied $(R18_PATCHES)
	@rm -rf $(R18_DIR)/patched && mkdir -p $(R18_DIR)/patched
	cp -r $(R17_SRC)/rtl $(R17_SRC)/tb $(R17_SRC)/tests $(R18_DIR)/patched/
	@for patch in $(R18_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(R18_DIR)/patched --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@cd $(R18_DIR)/patched && find . -type f | while read -r file; do \
		mkdir -p ../src/$$(dirname $$file); \
		cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	@echo "r18-src: $$(diff -rqN $(R17_SRC)/rtl $(R18_DIR)/patched/rtl | wc -l) RTL files differ from release 1.7"
	@touch $@

$(R18_RTL) $(R18_BENCH): $(R18_SRC)/applied ;

# Write the cases under release 1.8's notch rules
r18-cases: $(R18_CASES)/written

$(R18_CASES)/written: model/gen_cases.py model/nbis_model.py
	@rm -rf $(R18_CASES) && mkdir -p $(R18_CASES)
	@echo "== cases of release 1.8, from $$(date -u +%H:%M:%S)"
	$(PYTHON) model/gen_cases.py -j $(THREADS) --rules 1.8 --out $(R18_CASES)
	@written=$$(ls $(R18_CASES) | wc -l); expected=$$(ls tests/cases | wc -l); \
	echo "r18-cases: $$written case folders, $$expected in tests/cases"; \
	test $$written -eq $$expected
	@touch $@

# Run every bench run of release 1.8, each with its log under sim/
# A run of release_1_8/misses.txt fails as listed only with its listed misses,
# and fails the target if it passes, so that the list stays true.
# $(1): folder of the logs, $(2): design files
R18_MISSES := release_1_8/misses.txt

define r18_runs
	@rm -rf $(1) && mkdir -p $(1)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(R18_DESIGN)"))["bench"]["plusargs"]]' > $(1)/runs.txt
	@failed=0; runs=0; listed=0; \
	while read -r args; do \
		runs=$$((runs + 1)); \
		log=$(1)/$$(echo "$$args" | sed 's/ *+case_root=[^ ]*//' | tr -c 'a-z0-9\n' '_' | sed 's/^_*//').log; \
		echo "== $$args, from $$(date -u +%H:%M:%S)"; \
		{ timeout $(R18_SIM_SECONDS) $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(KIT_CELL_MODELS) $(2) $(R18_BENCH),$$args +period_ns=$(R18_PERIOD)) \
			2>&1 || echo "simulator exit $$?"; } > $$log; \
		grep -E '^(MISS|FIGURE notch_update_cycles|BENCH (PASS|FAIL)|simulator exit)' $$log || true; \
		if verdict=$$($(PYTHON) scripts/listed_miss.py --list $(R18_MISSES) --period $(R18_PERIOD) --args "$$args" --log $$log); then \
			if [ -n "$$verdict" ]; then \
				echo "failed as listed: $$args, $$verdict"; listed=$$((listed + 1)); \
			else \
				echo "passed: $$args"; \
			fi; \
		else \
			echo "failed: $$args, log $$log$${verdict:+, $$verdict}"; failed=$$((failed + 1)); \
		fi; \
	done < $(1)/runs.txt; \
	echo "$(notdir $(1)): $$failed of $$runs run(s) failed, $$listed more failed as listed"; \
	test $$failed -eq 0
endef

r18-sim: $(R18_RTL) $(R18_BENCH) $(R18_CASES)/written $(R18_MISSES) scripts/listed_miss.py
	$(call r18_runs,$(R18_DIR)/sim,$(R18_RTL))

# Synthesize the patched RTL with the frozen design's script
R18_SYNTH_DIR := $(R18_DIR)/synth
R18_SYNTH_NETLIST := $(R18_SYNTH_DIR)/nbis.v

r18-synth: $(R18_SYNTH_NETLIST)

$(R18_SYNTH_NETLIST): $(R18_RTL) $(SDC) tools/synth.tcl
	@mkdir -p $(R18_SYNTH_DIR)
	@echo "== synthesis of release 1.8, from $$(date -u +%H:%M:%S)"
	timeout 3600 $(SYNTH) $(R18_SYNTH_DIR) $(THREADS) $(R18_RTL) 2>&1 | tee $(R18_SYNTH_DIR)/synth.log
	@cat $(R18_SYNTH_DIR)/results.rpt $(R18_SYNTH_DIR)/units.rpt

# Offsets that the frequency loop leaves, by mu and step, from the reference
# model with release 1.8's notch rules
.PHONY: loop-probe
loop-probe: model/probe_loop.py model/nbis_model.py
	@mkdir -p $(R18_DIR)
	$(PYTHON) model/probe_loop.py -j $(THREADS) | tee $(R18_DIR)/probe_loop.txt

# Tone left by a notch held at offsets up to the residue limit's range, at
# the frequency loop region's corners, from the reference model
RESIDUE_PROBE_OFFSETS := 0,64,128,160,192

.PHONY: residue-probe
residue-probe: model/probe_residue.py model/nbis_model.py
	@mkdir -p $(R18_DIR)/residue_probe
	@for mu in 7 9; do for amplitude in 20 50; do \
		echo "== residue probe, mu $$mu, $$amplitude LSB, from $$(date -u +%H:%M:%S)"; \
		PROBE_MU=$$mu PROBE_AMPLITUDE=$$amplitude PROBE_PERIODS=64 PROBE_OFFSETS=$(RESIDUE_PROBE_OFFSETS) \
			$(PYTHON) model/probe_residue.py | tee $(R18_DIR)/residue_probe/mu$$mu-$${amplitude}lsb.txt || exit 1; \
	done; done

# The strong-tone runs of the bench's loop_strong test, on the reference
# model under releases 1.4's, 1.7's and 1.8's notch rules, which gives its
# seeds and the specification's strong-tone table in the rated grade
STRONG_PROBE_SEEDS ?= 1-192

.PHONY: strong-probe
strong-probe: model/probe_strong.py model/nbis_model.py
	@mkdir -p $(R18_DIR)
	$(PYTHON) model/probe_strong.py -j $(THREADS) --rules 1.4,1.7,1.8 --steps 6,7,8 --seeds $(STRONG_PROBE_SEEDS) \
		| tee $(R18_DIR)/probe_strong.txt
