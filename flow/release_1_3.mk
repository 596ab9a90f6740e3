# Release 1.3
# STATUS bit 7 made on the metal layers alone, from two spare cells of each
# release 1.2 layout. The change starts from release 1.2's final database of
# the revision, which must carry the checkpoint sums of release 1.2's run, and
# keeps release 1.2's flow settings. Every result lies under build/release_1_3.

R13_DIR := build/release_1_3
R13_LAYOUT_DIR = $(R13_DIR)/layout/$(VARIANT)
R13_VIEWS_DIR = $(R13_DIR)/views/$(VARIANT)
R13_SYNTH_NETLIST := $(R13_DIR)/synth/nbis.v
R12_LAYOUT_DIR = build/release_1_2/layout/$(VARIANT)
R13_ENV = VARIANT=$(VARIANT) LAYOUT_DIR=$(R13_LAYOUT_DIR) THREADS=$(LAYOUT_THREADS) SDC=$(FUNC_SDC) RELEASE=1.2
R13_STD_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SIGNOFF_R13 = signoff run signoff/nbis_r13_$(1).toml -j $(THREADS)

.PHONY: r13-layout r13-checks r13-handoff r13-scan-sim r13-reset-sim r13-clock-report r13-compare-views \
	r13-routes release-1.3 signoff-r13-reva signoff-r13-revb

signoff-r13-reva signoff-r13-revb: signoff-r13-%:
	$(call SIGNOFF_R13,$*) $(SIGNOFF_FLAGS) --out build/signoff/nbis-r13-$*

r13-layout: $(R13_LAYOUT_DIR)/final.gds $(R13_LAYOUT_DIR)/route.png $(R13_LAYOUT_DIR)/change.png \
	$(R13_LAYOUT_DIR)/routes.rpt

# Start from release 1.2's final database
# The DEF must match the checkpoint sum of release 1.2's run, so that the
# change is made on the layout that was signed off.
$(R13_LAYOUT_DIR)/6_0_start.odb: $(R12_LAYOUT_DIR)/final.odb $(R12_LAYOUT_DIR)/final.def runs/release_1_2.md5
	@mkdir -p $(R13_LAYOUT_DIR)
	grep ' $(R12_LAYOUT_DIR)/final.def$$' runs/release_1_2.md5 | md5sum -c
	cp $(R12_LAYOUT_DIR)/final.def $(R13_LAYOUT_DIR)/6_0_start.def
	cp $(R12_LAYOUT_DIR)/chains.txt $(R13_LAYOUT_DIR)/chains.txt
	cp $< $@

$(R13_LAYOUT_DIR)/start_dump.txt: $(R13_LAYOUT_DIR)/6_0_start.odb flow/eco_dump.tcl flow/views.tcl
	DATABASE=$< DUMP=$@ $(PNR) flow/eco_dump.tcl > $(R13_LAYOUT_DIR)/start_dump.log 2>&1 \
		|| { tail -n 20 $(R13_LAYOUT_DIR)/start_dump.log; exit 1; }
	@tail -n 1 $(R13_LAYOUT_DIR)/start_dump.log

# Find the nets and the nearest free spares, and write the edits
$(R13_LAYOUT_DIR)/patch.tcl $(R13_LAYOUT_DIR)/used.txt $(R13_LAYOUT_DIR)/plan.rpt &: \
		$(R13_LAYOUT_DIR)/start_dump.txt scripts/spare_eco.py scripts/eco_patch.py
	$(PYTHON) scripts/spare_eco.py --liberty $(R13_STD_LIB) --database $< --def $(R13_LAYOUT_DIR)/6_0_start.def \
		--max-fanout $(ECO_MAX_FANOUT) --patch $(R13_LAYOUT_DIR)/patch.tcl --used $(R13_LAYOUT_DIR)/used.txt \
		--report $(R13_LAYOUT_DIR)/plan.rpt

# Rewire, route and time the change, one checkpoint a step
define r13_step
	@echo "== release 1.3 $(VARIANT): $(1)"
	$(R13_ENV) STEP=$(1) PATCH=$(R13_LAYOUT_DIR)/patch.tcl USED=$(R13_LAYOUT_DIR)/used.txt \
		$(PNR) flow/spare_eco.tcl 2>&1 | tee $(R13_LAYOUT_DIR)/$(2).log
endef

$(R13_LAYOUT_DIR)/6_1_rewire.odb: $(R13_LAYOUT_DIR)/6_0_start.odb $(R13_LAYOUT_DIR)/patch.tcl flow/spare_eco.tcl \
		$(TIMING_SCRIPTS)
	$(call r13_step,rewire,6_1_rewire)

$(R13_LAYOUT_DIR)/6_2_route.odb: $(R13_LAYOUT_DIR)/6_1_rewire.odb flow/spare_eco.tcl $(TIMING_SCRIPTS)
	$(call r13_step,route,6_2_route)

$(R13_LAYOUT_DIR)/final.odb $(R13_LAYOUT_DIR)/final.def $(R13_LAYOUT_DIR)/final.v &: \
		$(R13_LAYOUT_DIR)/6_2_route.odb $(R13_LAYOUT_DIR)/used.txt flow/spare_eco.tcl $(TIMING_SCRIPTS)
	$(call r13_step,final,final)

$(R13_LAYOUT_DIR)/final.gds: $(R13_LAYOUT_DIR)/final.def flow/gds.py
	@echo "== release 1.3 $(VARIANT): gds"
	klayout -b -zz -r flow/gds.py -rd def=$< -rd gds=$@ \
		-rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref \
		2>&1 | tee $(R13_LAYOUT_DIR)/final_gds.log
	@test -s $@ || { echo "no GDS written"; exit 1; }

# Nets routed again and the wire that they gained, against release 1.2
$(R13_LAYOUT_DIR)/routes.rpt: $(R13_LAYOUT_DIR)/6_0_start.def $(R13_LAYOUT_DIR)/final.def scripts/route_changes.py
	$(PYTHON) scripts/route_changes.py --old $(R13_LAYOUT_DIR)/6_0_start.def --new $(R13_LAYOUT_DIR)/final.def \
		--report $@

# Pictures: the routed layout, and the change with its spares and nets marked
# The change is drawn over the cell rows alone, since Metal2 to Metal4 hide
# the few nets that it routes again.
$(R13_LAYOUT_DIR)/route.png: $(R13_LAYOUT_DIR)/final.def flow/picture.tcl flow/views.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) LAYERS="$(ROUTE_PICTURE_LAYERS)" \
		openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(R13_LAYOUT_DIR)/route_picture.log 2>&1 || { tail -n 20 $(R13_LAYOUT_DIR)/route_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

$(R13_LAYOUT_DIR)/change.png: $(R13_LAYOUT_DIR)/final.def $(R13_LAYOUT_DIR)/routes.rpt $(R13_LAYOUT_DIR)/used.txt \
		flow/picture.tcl flow/views.tcl
	grep -v '^#' $(R13_LAYOUT_DIR)/used.txt | cut -f1 | sort -u > $(R13_LAYOUT_DIR)/change_cells.txt
	grep '^rerouted ' $(R13_LAYOUT_DIR)/routes.rpt | cut -d' ' -f2 > $(R13_LAYOUT_DIR)/change_nets.txt
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) LAYERS="Metal1" \
		HIGHLIGHT=$(R13_LAYOUT_DIR)/change_cells.txt HIGHLIGHT_NETS=$(R13_LAYOUT_DIR)/change_nets.txt \
		ZOOM_CELLS=$(R13_LAYOUT_DIR)/change_cells.txt ZOOM_MARGIN=120 \
		openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(R13_LAYOUT_DIR)/change_picture.log 2>&1 || { tail -n 20 $(R13_LAYOUT_DIR)/change_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

# Checks of one revision, on release 1.2's targets
# The final files are marked old, so that the deeper make takes the layout
# as it stands and never rebuilds it from a netlist. It runs with release
# 1.2's flow settings, which the change keeps.
R13_KEEP = -o $(R13_LAYOUT_DIR)/final.odb -o $(R13_LAYOUT_DIR)/final.def -o $(R13_LAYOUT_DIR)/final.gds \
	-o $(R13_LAYOUT_DIR)/final.v
R13_SUBMAKE = $(MAKE) --no-print-directory $(R13_KEEP) VARIANT=$(VARIANT) RELEASE=1.2 LAYOUT_DIR=$(R13_LAYOUT_DIR) \
	VIEWS_DIR=$(R13_VIEWS_DIR)

r13-checks: $(R13_LAYOUT_DIR)/final.v
	$(call run_steps,r13-scan-sim:VARIANT=$(VARIANT) r13-reset-sim:VARIANT=$(VARIANT) \
		r13-handoff:VARIANT=$(VARIANT) r13-clock-report:VARIANT=$(VARIANT) r13-compare-views:VARIANT=$(VARIANT) \
		r13-new-paths:VARIANT=$(VARIANT) new-paths-fault:VARIANT=$(VARIANT))

# Slack of the new logic in each mode and corner, one session each, on the
# views' parasitics
R13_NEW_PATHS = DATABASE=$(R13_LAYOUT_DIR)/final.odb USED=$(R13_LAYOUT_DIR)/used.txt $(PNR) scripts/new_paths.tcl

.PHONY: r13-new-paths new-paths-fault
r13-new-paths: $(R13_VIEWS_DIR)/views.done
	@failed=0; \
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
		SPEF=$(R13_VIEWS_DIR)/nbis_$$corner.spef SDC=constraints/$$mode.sdc CORNER=$$corner MODE=$$mode \
			$(R13_NEW_PATHS) > $(R13_VIEWS_DIR)/new_paths_$${mode}_$$corner.rpt 2>&1 || failed=$$((failed + 1)); \
		grep '^new paths: ' $(R13_VIEWS_DIR)/new_paths_$${mode}_$$corner.rpt \
			|| { echo "new paths: FAIL $$mode $$corner wrote no result"; failed=$$((failed + 1)); }; \
	done; done; \
	echo "r13-new-paths: $$failed of 6 runs failed"; \
	test $$failed -eq 0

# The same report must fail with ahb_hrdata[7] due 12.5 ns outside the block
new-paths-fault: $(R13_VIEWS_DIR)/views.done
	status=0; SPEF=$(R13_VIEWS_DIR)/nbis_slow.spef SDC=tests/new_paths/late_port.sdc CORNER=slow MODE=func \
		$(R13_NEW_PATHS) > $(R13_VIEWS_DIR)/new_paths_fault.rpt 2>&1 || status=$$?; \
	grep '^new paths: ' $(R13_VIEWS_DIR)/new_paths_fault.rpt | grep -v ' slew '; \
	test $$status -eq 1 || { echo "new paths fault: FAIL, the report ended with status $$status, not 1"; exit 1; }
	grep -q '^new paths: FAIL func slow setup through .*mux2/X to ahb_hrdata\[7\], slack -' $(R13_VIEWS_DIR)/new_paths_fault.rpt
	@echo "new paths fault: the late port failed as it must"

r13-scan-sim:
	$(R13_SUBMAKE) scan-sim SCAN_DIR=$(R13_DIR)/gatesim/scan-$(VARIANT)

r13-reset-sim: $(R13_SRC)/applied
	$(R13_SUBMAKE) reset-sim RESET_NETLISTS="$(R13_SYNTH_NETLIST) $(R13_LAYOUT_DIR)/final.v" \
		RESET_BENCH=$(R13_SRC)/tests/reset/reset_x_tb.sv RESET_DIR=$(R13_DIR)/gatesim/reset-$(VARIANT)

# Hand-off views, with the used spares marked in the spare-cell map
r13-handoff: $(R13_VIEWS_DIR)/views.done

$(R13_VIEWS_DIR)/views.done: $(R13_LAYOUT_DIR)/final.odb $(R13_LAYOUT_DIR)/final.gds $(R13_LAYOUT_DIR)/used.txt
	rm -rf $(R13_VIEWS_DIR)
	$(R13_SUBMAKE) handoff SPARE_MAP_FLAGS="--used $(R13_LAYOUT_DIR)/used.txt"
	@touch $@

r13-clock-report: $(R13_VIEWS_DIR)/views.done
	$(R13_SUBMAKE) $(foreach corner,$(VIEW_CORNERS),clock-report-$(corner))

# Hold the views to release 1.2's
r13-compare-views: $(R13_VIEWS_DIR)/views.done
	$(PYTHON) scripts/compare_views.py --old build/release_1_2/views/$(VARIANT) --new $(R13_VIEWS_DIR)

# Build release 1.3 and sign it off, with releases 1.0 to 1.2 beside it
# Release 1.2's two layouts and the rebuild of releases 1.0 and 1.1 run side
# by side and must meet their checkpoint sums. Then each revision's change,
# its own checks, the mask comparison and both fault cases run, and last
# both release 1.3 sign-off runs. The release 1.3 layouts must meet the sums of
# run r13_record. Each part is logged under build/logs.
r13_steps = r13-layout:VARIANT=$(1) r13-checks:VARIANT=$(1) r13-masks:VARIANT=$(1) \
	mask-compare-fault:VARIANT=$(1) spare-map-fault:VARIANT=$(1) spare-eco-fault:VARIANT=$(1)

.PHONY: r13-run-sources r13-run-reva r13-run-revb r13-run-signoff-reva r13-run-signoff-revb
r13-run-sources:
	$(call run_steps,synth eco-src eco-synth r13-src r13-sim r13-sim-old r13-mutant r13-synth)

r13-run-reva r13-run-revb: r13-run-%:
	$(call run_steps,$(call r13_steps,$*))

r13-run-signoff-reva r13-run-signoff-revb: r13-run-signoff-%:
	$(call run_steps,signoff-r13-$*)

define r13_branches
	failed=0; \
	for branch in $(1); do \
		$(MAKE) --no-print-directory $$branch > build/logs/$$branch.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || failed=$$((failed + 1)); done; \
	for branch in $(1); do \
		echo "== $$branch, build/logs/$$branch.log"; \
		grep -E '^(== |[0-9]+ passed|SIGNOFF |compare masks: |r13-sim: |r13-.*did not miss)' build/logs/$$branch.log || true; \
	done; \
	exit $$failed
endef

release-1.3:
	@mkdir -p build/logs
	@start=$$(date +%s); failed=0; \
	$(MAKE) --no-print-directory r13-run-sources > build/logs/r13-run-sources.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(== |[0-9]+ passed)' build/logs/r13-run-sources.log || true; \
	( $(call r13_branches,r12-run-reva r12-run-revb r12-run-release) ) || failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_0.md5 runs/release_1_1.md5 runs/release_1_2.md5 > build/logs/r13-sums.log 2>&1 \
		|| { grep -v ': OK$$' build/logs/r13-sums.log; failed=$$((failed + 1)); }; \
	echo "checkpoint sums of releases 1.0 to 1.2: $$(grep -c ': OK$$' build/logs/r13-sums.log) OK"; \
	( $(call r13_branches,r13-run-reva r13-run-revb) ) || failed=$$((failed + $$?)); \
	md5sum -c runs/release_1_3.md5 || failed=$$((failed + 1)); \
	( $(call r13_branches,r13-run-signoff-reva r13-run-signoff-revb) ) || failed=$$((failed + $$?)); \
	echo "make release-1.3: $$failed parts failed in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	test $$failed -eq 0
