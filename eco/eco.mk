# Release 1.1: the CIR saturation flag as an ECO on release 1.0
# The frozen RTL and testbench stay as they are. The patches of this folder
# are applied to a copy under build/eco/src, and everything of the ECO is
# built from that copy and from the routed databases of release 1.0.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := eco/design.json
eco_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print($(1))')
ECO_RTL = $(call eco_design," ".join(d["files"]))
ECO_BENCH = $(call eco_design," ".join(d["bench"]["files"]))

.PHONY: eco-src eco-sim eco-synth

# The bench cases of the ECO
-include eco/bench.mk

# Copy the frozen sources and apply the patches
# The patched files are copied on only where their content changed, so a
# change of the bench does not make the layout run again.
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(RTL) $(BENCH) tests/reset/reset_x_tb.sv $(ECO_PATCHES)
	@rm -rf $(ECO_DIR)/patched && mkdir -p $(ECO_DIR)/patched/tests
	cp -r rtl tb $(ECO_DIR)/patched/
	cp -r tests/reset $(ECO_DIR)/patched/tests/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(ECO_DIR)/patched --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@cd $(ECO_DIR)/patched && find . -type f | while read -r file; do \
		mkdir -p ../src/$$(dirname $$file); \
		cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	@touch $@

$(ECO_RTL) $(ECO_BENCH) $(ECO_SRC)/tests/reset/reset_x_tb.sv: $(ECO_SRC)/applied ;

# Run every bench run of the ECO's design description on the patched copy
eco-sim: $(ECO_RTL) $(ECO_BENCH)
	@mkdir -p $(ECO_DIR)/sim
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]]' > $(ECO_DIR)/sim/runs.txt
	@failed=0; \
	while read -r args; do \
		echo "== $$args"; \
		if $(call SIM,$(BENCH_TOP),$(MACRO_MODELS) $(ECO_RTL) $(ECO_BENCH),$$args +period_ns=$(CORE_PERIOD)) 2>&1 | tee $(ECO_DIR)/sim/last.log | tail -n 20; \
			grep -q 'BENCH PASS' $(ECO_DIR)/sim/last.log && ! grep -q 'BENCH FAIL' $(ECO_DIR)/sim/last.log; then \
			echo "passed: $$args"; \
		else \
			echo "failed: $$args"; failed=$$((failed + 1)); \
		fi; \
	done < $(ECO_DIR)/sim/runs.txt; \
	test $$failed -eq 0

# Synthesize the patched RTL with the frozen design's script
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/nbis.v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_RTL) $(SDC) tools/synth.tcl
	@mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH) $(ECO_SYNTH_DIR) $(THREADS) $(ECO_RTL) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	@cat $(ECO_SYNTH_DIR)/results.rpt $(ECO_SYNTH_DIR)/units.rpt

# Layout of one revision, from release 1.0's final database
# The release layout is the one that make builds under build/layout. Its
# database is copied, and every ECO stage writes into the copy's folder.
ECO_LAYOUT_DIR = $(ECO_DIR)/layout/$(VARIANT)
RELEASE_LAYOUT_DIR = build/layout/$(VARIANT)
ECO_LAYOUT_ENV = VARIANT=$(VARIANT) LAYOUT_DIR=$(ECO_LAYOUT_DIR) THREADS=$(LAYOUT_THREADS) SDC=$(FUNC_SDC)
ECO_STD_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-layout eco-checks eco-handoff eco reva-eco revb-eco

eco-layout: $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/route.png $(ECO_LAYOUT_DIR)/eco.png

$(ECO_LAYOUT_DIR)/eco_start.odb: $(RELEASE_LAYOUT_DIR)/final.odb
	@mkdir -p $(ECO_LAYOUT_DIR)
	cp $< $@

# Dump the connectivity of the start database and of the new netlist
$(ECO_LAYOUT_DIR)/start_dump.txt: $(ECO_LAYOUT_DIR)/eco_start.odb flow/eco_dump.tcl flow/views.tcl
	DATABASE=$< DUMP=$@ $(PNR) flow/eco_dump.tcl > $(ECO_LAYOUT_DIR)/start_dump.log 2>&1 \
		|| { tail -n 20 $(ECO_LAYOUT_DIR)/start_dump.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT_DIR)/start_dump.log

$(ECO_SYNTH_DIR)/dump.txt: $(ECO_SYNTH_NETLIST) flow/eco_dump.tcl flow/views.tcl
	NETLIST=$< DUMP=$@ $(PNR) flow/eco_dump.tcl > $(ECO_SYNTH_DIR)/dump.log 2>&1 \
		|| { tail -n 20 $(ECO_SYNTH_DIR)/dump.log; exit 1; }
	@tail -n 1 $(ECO_SYNTH_DIR)/dump.log

# Work out the patch: new cells, their connections and scan links
# The fanout limit is sign-off's, which the patch must not break on the nets
# that it reuses. The scan outputs are stitched in layout, so the new
# netlist leaves them open.
ECO_MAX_FANOUT := 8

$(ECO_LAYOUT_DIR)/patch.tcl $(ECO_LAYOUT_DIR)/chains.txt &: $(ECO_LAYOUT_DIR)/start_dump.txt \
		$(ECO_SYNTH_DIR)/dump.txt $(RELEASE_LAYOUT_DIR)/chains.txt scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --liberty $(ECO_STD_LIB) \
		--database $(ECO_LAYOUT_DIR)/start_dump.txt --netlist $(ECO_SYNTH_DIR)/dump.txt \
		--chains $(RELEASE_LAYOUT_DIR)/chains.txt --ignore-port 'scan_out*' --max-fanout $(ECO_MAX_FANOUT) \
		--patch $(ECO_LAYOUT_DIR)/patch.tcl --chains-out $(ECO_LAYOUT_DIR)/chains.txt \
		--report $(ECO_LAYOUT_DIR)/patch.rpt

# Apply the patch, place and route the change
$(ECO_LAYOUT_DIR)/5_route.odb: $(ECO_LAYOUT_DIR)/eco_start.odb $(ECO_LAYOUT_DIR)/patch.tcl flow/eco.tcl $(TIMING_SCRIPTS)
	@echo "== eco $(VARIANT): patch, place and route"
	$(ECO_LAYOUT_ENV) PATCH=$(ECO_LAYOUT_DIR)/patch.tcl $(PNR) flow/eco.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/eco.log
	@grep -q '^eco: figures' $(ECO_LAYOUT_DIR)/eco.log || { echo "the ECO stage did not finish"; exit 1; }

# Fill and final views, with the flow's own finishing stage
$(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v &: \
		$(ECO_LAYOUT_DIR)/5_route.odb flow/finish.tcl $(TIMING_SCRIPTS)
	@echo "== eco $(VARIANT): finish"
	$(ECO_LAYOUT_ENV) $(PNR) flow/finish.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/final.log
	@grep -q '^final: ' $(ECO_LAYOUT_DIR)/final.log || { echo "the finishing stage did not finish"; exit 1; }

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def flow/gds.py
	@echo "== eco $(VARIANT): gds"
	klayout -b -zz -r flow/gds.py -rd def=$< -rd gds=$@ \
		-rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref \
		2>&1 | tee $(ECO_LAYOUT_DIR)/final_gds.log
	@test -s $@ || { echo "no GDS written"; exit 1; }

$(ECO_LAYOUT_DIR)/route.png: $(ECO_LAYOUT_DIR)/final.def flow/picture.tcl flow/views.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) LAYERS="$(ROUTE_PICTURE_LAYERS)" \
		openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(ECO_LAYOUT_DIR)/route_picture.log 2>&1 || { tail -n 20 $(ECO_LAYOUT_DIR)/route_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

# Picture of the added cells, marked over the placed rows and the top straps
$(ECO_LAYOUT_DIR)/eco.png: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/5_route.odb flow/picture.tcl flow/views.tcl
	grep '^added ' $(ECO_LAYOUT_DIR)/eco.rpt | cut -d' ' -f2 > $(ECO_LAYOUT_DIR)/added.txt
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) LAYERS=TopMetal1 \
		HIGHLIGHT=$(ECO_LAYOUT_DIR)/added.txt openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(ECO_LAYOUT_DIR)/eco_picture.log 2>&1 || { tail -n 20 $(ECO_LAYOUT_DIR)/eco_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

# Scan shift through every chain and reset from unknown state, on the ECO netlists
# The release database's files are marked old, so that the recursive make
# takes the ECO layout as it stands and never rebuilds it from a netlist.
ECO_KEEP = -o $(ECO_LAYOUT_DIR)/final.odb -o $(ECO_LAYOUT_DIR)/final.def -o $(ECO_LAYOUT_DIR)/final.gds \
	-o $(ECO_LAYOUT_DIR)/final.v

eco-checks: $(ECO_LAYOUT_DIR)/final.v
	$(call run_steps,eco-scan-sim:VARIANT=$(VARIANT) eco-reset-sim:VARIANT=$(VARIANT))

.PHONY: eco-scan-sim eco-reset-sim
eco-scan-sim:
	$(MAKE) --no-print-directory $(ECO_KEEP) scan-sim VARIANT=$(VARIANT) LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
		SCAN_DIR=$(ECO_DIR)/gatesim/scan-$(VARIANT)

eco-reset-sim: $(ECO_SRC)/tests/reset/reset_x_tb.sv
	$(MAKE) --no-print-directory $(ECO_KEEP) reset-sim VARIANT=$(VARIANT) LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
		RESET_NETLISTS="$(ECO_SYNTH_NETLIST) $(ECO_LAYOUT_DIR)/final.v" \
		RESET_BENCH=$(ECO_SRC)/tests/reset/reset_x_tb.sv RESET_DIR=$(ECO_DIR)/gatesim/reset-$(VARIANT)

# Hand-off views of the ECO layout
# The recursive make takes the final database as old, so the views are
# cleared here whenever the ECO layout is newer than they are.
ECO_VIEWS_DIR = $(ECO_DIR)/views/$(VARIANT)

eco-handoff: $(ECO_VIEWS_DIR)/views.done

$(ECO_VIEWS_DIR)/views.done: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.gds
	rm -rf $(ECO_VIEWS_DIR)
	$(MAKE) --no-print-directory $(ECO_KEEP) handoff VARIANT=$(VARIANT) LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
		VIEWS_DIR=$(ECO_VIEWS_DIR)
	@touch $@

# Clock tree figures and density of the ECO layout
# Both run the frozen design's targets on the ECO layout and its views. The
# corners are named here, because make passes no -o to a deeper make, and
# the flow's clock-report target would then rebuild the release flow into
# the ECO folder.
.PHONY: eco-clock-report eco-density
eco-clock-report: $(ECO_VIEWS_DIR)/views.done
	$(MAKE) --no-print-directory $(ECO_KEEP) $(foreach corner,$(VIEW_CORNERS),clock-report-$(corner)) \
		VARIANT=$(VARIANT) LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR)

eco-density: $(ECO_VIEWS_DIR)/views.done
	$(MAKE) --no-print-directory $(ECO_KEEP) density VARIANT=$(VARIANT) LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
		VIEWS_DIR=$(ECO_VIEWS_DIR)

# Everything of the ECO for one revision
eco:
	$(call run_steps,eco-src eco-sim eco-synth eco-layout:VARIANT=$(VARIANT) \
		eco-checks:VARIANT=$(VARIANT) eco-handoff:VARIANT=$(VARIANT))

reva-eco revb-eco: %-eco:
	$(MAKE) --no-print-directory eco VARIANT=$*

# Hold the ECO's abstract and pin placement to release 1.0's
# The pin file must be the same. The abstract must be the same but for its
# antenna figures, which move with any port wire that the router moves to
# make way for the new wires, and the pins whose figures changed are listed.
.PHONY: eco-compare-views
eco-compare-views:
	@failed=0; \
	release=build/views/$(VARIANT); eco=$(ECO_DIR)/views/$(VARIANT); \
	for file in nbis.lef nbis_pins.txt; do \
		if [ ! -s $$release/$$file ] || [ ! -s $$eco/$$file ]; then \
			echo "missing $$release/$$file or $$eco/$$file"; failed=$$((failed + 1)); \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
		if cmp -s $$release/nbis_pins.txt $$eco/nbis_pins.txt; then \
			echo "pin placement the same as release 1.0: $$eco/nbis_pins.txt"; \
		else \
			echo "pin placement differs from release 1.0:"; diff $$release/nbis_pins.txt $$eco/nbis_pins.txt | head -n 10; \
			failed=$$((failed + 1)); \
		fi; \
		if diff -q <(grep -v ANTENNA $$release/nbis.lef) <(grep -v ANTENNA $$eco/nbis.lef) > /dev/null; then \
			echo "abstract the same as release 1.0 but for antenna figures: $$eco/nbis.lef"; \
		else \
			echo "abstract differs from release 1.0 beyond its antenna figures:"; \
			diff <(grep -v ANTENNA $$release/nbis.lef) <(grep -v ANTENNA $$eco/nbis.lef) | head -n 10; \
			failed=$$((failed + 1)); \
		fi; \
		$(PYTHON) -c 'import sys; \
			pins = lambda path: {b.split()[0]: b for b in open(path).read().split("  PIN ")[1:]}; \
			old, new = pins(sys.argv[1]), pins(sys.argv[2]); \
			moved = sorted(name for name in old if old[name] != new.get(name)); \
			print("antenna figures changed on", len(moved), "pins:", " ".join(moved) or "none")' \
			$$release/nbis.lef $$eco/nbis.lef; \
	fi; \
	test $$failed -eq 0
