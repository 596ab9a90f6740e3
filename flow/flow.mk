# Layout stages, from the synthesized netlist to GDS
# Each stage reads the checkpoint of the one before and writes its own, as a
# database and a DEF, under build/layout/VARIANT.

# Release 1.2 is a flow variant of its own, chosen by RELEASE=1.2. It lays
# out the patched RTL of release 1.1 under build/release_1_2, with the
# settings of flow/release_1_2.tcl. RELEASE=1.4 lays out release 1.4's
# netlist under build/release_1_4, with release 1.2's settings and those of
# flow/release_1_4.tcl, and RELEASE=1.5 lays out the same netlist under
# build/release_1_5 with flow/release_1_5.tcl added. RELEASE=2.0 lays out the
# speed grade's netlist under build/release_2_0 with flow/release_2_0.tcl
# added to release 1.5's, at the grade's core period. RELEASE=1.6, 1.7 and 1.8
# lay out their releases' netlists under build/release_1_6 to build/release_1_8
# with release 1.5's settings, and RELEASE=2.1, 2.2 and 2.3 the speed grade's
# netlists of releases 2.1 to 2.3 with release 2.0's; FLOW_RELEASE names the
# settings that the stage scripts take. Without any of them the flow builds release 1.0.
RELEASE ?= 1.0
FLOW_RELEASE = $(RELEASE)

ifeq ($(RELEASE),1.2)
LAYOUT_DIR := build/release_1_2/layout/$(VARIANT)
LAYOUT_NETLIST := build/eco/synth/nbis.v
VIEWS_DIR := build/release_1_2/views/$(VARIANT)
GROWTH_SYNTH := $(LAYOUT_NETLIST)
GROWTH_LAYOUT := $(LAYOUT_DIR)
GROWTH_COMPARE := --compare-synth build/synth/nbis.v --compare-layout build/layout/$(VARIANT) \
	--compare-eco build/eco/layout/$(VARIANT)
RESET_NETLISTS := $(LAYOUT_NETLIST) $(LAYOUT_DIR)/final.v
RESET_BENCH := build/eco/src/tests/reset/reset_x_tb.sv
SCAN_DIR := build/release_1_2/gatesim/scan-$(VARIANT)
RESET_DIR := build/release_1_2/gatesim/reset-$(VARIANT)
RELEASE_SCRIPTS := flow/release_1_2.tcl
else ifeq ($(RELEASE),1.4)
LAYOUT_DIR := build/release_1_4/layout/$(VARIANT)
LAYOUT_NETLIST := build/release_1_4/synth/nbis.v
VIEWS_DIR := build/release_1_4/views/$(VARIANT)
GROWTH_SYNTH := $(LAYOUT_NETLIST)
GROWTH_LAYOUT := $(LAYOUT_DIR)
GROWTH_COMPARE := --compare-synth build/release_1_3/synth/nbis.v --compare-layout build/release_1_3/layout/$(VARIANT)
RESET_NETLISTS := $(LAYOUT_NETLIST) $(LAYOUT_DIR)/final.v
RESET_BENCH := build/release_1_4/src/tests/reset/reset_x_tb.sv
SCAN_DIR := build/release_1_4/gatesim/scan-$(VARIANT)
RESET_DIR := build/release_1_4/gatesim/reset-$(VARIANT)
RELEASE_SCRIPTS := flow/release_1_2.tcl flow/release_1_4.tcl
else ifeq ($(RELEASE),1.5)
LAYOUT_DIR := build/release_1_5/layout/$(VARIANT)
LAYOUT_NETLIST := build/release_1_4/synth/nbis.v
VIEWS_DIR := build/release_1_5/views/$(VARIANT)
GROWTH_SYNTH := $(LAYOUT_NETLIST)
GROWTH_LAYOUT := $(LAYOUT_DIR)
GROWTH_COMPARE := --compare-synth build/release_1_3/synth/nbis.v --compare-layout build/release_1_4/layout/$(VARIANT)
RESET_NETLISTS := $(LAYOUT_NETLIST) $(LAYOUT_DIR)/final.v
RESET_BENCH := build/release_1_4/src/tests/reset/reset_x_tb.sv
SCAN_DIR := build/release_1_5/gatesim/scan-$(VARIANT)
RESET_DIR := build/release_1_5/gatesim/reset-$(VARIANT)
RELEASE_SCRIPTS := flow/release_1_2.tcl flow/release_1_4.tcl flow/release_1_5.tcl tools/clock_tree.tcl
else ifeq ($(RELEASE),2.0)
LAYOUT_DIR := build/release_2_0/layout/$(VARIANT)
LAYOUT_NETLIST := build/release_2_0/synth/nbis.v
VIEWS_DIR := build/release_2_0/views/$(VARIANT)
GROWTH_SYNTH := $(LAYOUT_NETLIST)
GROWTH_LAYOUT := $(LAYOUT_DIR)
GROWTH_COMPARE := --compare-synth build/release_1_4/synth/nbis.v --compare-layout build/release_1_5/layout/$(VARIANT)
RESET_NETLISTS := $(LAYOUT_NETLIST) $(LAYOUT_DIR)/final.v
RESET_BENCH := build/release_2_0/src/tests/reset/reset_x_tb.sv
SCAN_DIR := build/release_2_0/gatesim/scan-$(VARIANT)
RESET_DIR := build/release_2_0/gatesim/reset-$(VARIANT)
RELEASE_SCRIPTS := flow/release_1_2.tcl flow/release_1_4.tcl flow/release_1_5.tcl flow/release_2_0.tcl \
	tools/clock_tree.tcl
# The speed grade's core period, from its design description, for every
# stage that reads the functional constraints
export CORE_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("release_2_0/design.json"))["clocks"][0]["period_ns"])')
else ifneq ($(filter 1.6 1.7 1.8,$(RELEASE)),)
RELEASE_DIR := build/release_$(subst .,_,$(RELEASE))
LAYOUT_DIR := $(RELEASE_DIR)/layout/$(VARIANT)
LAYOUT_NETLIST := $(RELEASE_DIR)/synth/nbis.v
VIEWS_DIR := $(RELEASE_DIR)/views/$(VARIANT)
GROWTH_SYNTH := $(LAYOUT_NETLIST)
GROWTH_LAYOUT := $(LAYOUT_DIR)
GROWTH_COMPARE := $(if $(filter 1.6,$(RELEASE)),--compare-synth build/release_1_4/synth/nbis.v --compare-layout build/release_1_5/layout/$(VARIANT), \
	$(if $(filter 1.7,$(RELEASE)),--compare-synth build/release_1_6/synth/nbis.v --compare-layout build/release_1_6/layout/$(VARIANT), \
	--compare-synth build/release_1_7/synth/nbis.v --compare-layout build/release_1_7/layout/$(VARIANT)))
RESET_NETLISTS := $(LAYOUT_NETLIST) $(LAYOUT_DIR)/final.v
RESET_BENCH := $(RELEASE_DIR)/src/tests/reset/reset_x_tb.sv
SCAN_DIR := $(RELEASE_DIR)/gatesim/scan-$(VARIANT)
RESET_DIR := $(RELEASE_DIR)/gatesim/reset-$(VARIANT)
RELEASE_SCRIPTS := flow/release_1_2.tcl flow/release_1_4.tcl flow/release_1_5.tcl tools/clock_tree.tcl
FLOW_RELEASE = 1.5
else ifneq ($(filter 2.1 2.2 2.3,$(RELEASE)),)
RELEASE_DIR := build/release_$(subst .,_,$(RELEASE))
LAYOUT_DIR := $(RELEASE_DIR)/layout/$(VARIANT)
LAYOUT_NETLIST := $(RELEASE_DIR)/synth/nbis.v
VIEWS_DIR := $(RELEASE_DIR)/views/$(VARIANT)
GROWTH_SYNTH := $(LAYOUT_NETLIST)
GROWTH_LAYOUT := $(LAYOUT_DIR)
GROWTH_COMPARE := $(if $(filter 2.1,$(RELEASE)),--compare-synth build/release_2_0/synth/nbis.v --compare-layout build/release_2_0/layout/$(VARIANT), \
	$(if $(filter 2.2,$(RELEASE)),--compare-synth build/release_2_1/synth/nbis.v --compare-layout build/release_2_1/layout/$(VARIANT), \
	--compare-synth build/release_2_2/synth/nbis.v --compare-layout build/release_2_2/layout/$(VARIANT)))
RESET_NETLISTS := $(LAYOUT_NETLIST) $(LAYOUT_DIR)/final.v
RESET_BENCH := $(RELEASE_DIR)/src/tests/reset/reset_x_tb.sv
SCAN_DIR := $(RELEASE_DIR)/gatesim/scan-$(VARIANT)
RESET_DIR := $(RELEASE_DIR)/gatesim/reset-$(VARIANT)
RELEASE_SCRIPTS := flow/release_1_2.tcl flow/release_1_4.tcl flow/release_1_5.tcl flow/release_2_0.tcl \
	tools/clock_tree.tcl
FLOW_RELEASE = 2.0
export CORE_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("release_$(subst .,_,$(RELEASE))/design.json"))["clocks"][0]["period_ns"])')
else ifeq ($(RELEASE),1.0)
LAYOUT_DIR := build/layout/$(VARIANT)
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
RELEASE_SCRIPTS :=
else
$(error RELEASE is 1.0, 1.2, 1.4, 1.5, 1.6, 1.7, 1.8, 2.0, 2.1, 2.2 or 2.3, not $(RELEASE))
endif
ifeq ($(filter 2.0 2.1 2.2 2.3,$(RELEASE)),)
unexport CORE_PERIOD_NS
endif

LAYOUT_SCRIPTS := flow/settings.tcl flow/views.tcl flow/outline_reva.tcl flow/outline_$(VARIANT).tcl $(RELEASE_SCRIPTS)
# The thread count is pinned, so that a rerun gives the same layout.
LAYOUT_THREADS := 4
LAYOUT_ENV = VARIANT=$(VARIANT) LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(LAYOUT_THREADS) \
	NETLIST=$(LAYOUT_NETLIST) SDC=$(FUNC_SDC) RELEASE=$(FLOW_RELEASE)

# Run one stage script, with its log beside the checkpoint
define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "== layout $(VARIANT): $(1)"
	$(LAYOUT_ENV) $(PNR) flow/$(1).tcl 2>&1 | tee $(LAYOUT_DIR)/$(2).log
endef

.PHONY: floorplan pins scan pdn place floorplan-check

floorplan: $(LAYOUT_DIR)/2_1_floorplan.odb
pins: $(LAYOUT_DIR)/2_2_pins.odb
scan: $(LAYOUT_DIR)/2_3_scan.odb
pdn: $(LAYOUT_DIR)/2_4_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/place.png

$(LAYOUT_DIR)/2_1_floorplan.odb: $(LAYOUT_NETLIST) $(SDC) flow/floorplan.tcl $(LAYOUT_SCRIPTS)
	$(call run_stage,floorplan,2_1_floorplan)

$(LAYOUT_DIR)/2_2_pins.odb: $(LAYOUT_DIR)/2_1_floorplan.odb flow/pins.tcl
	$(call run_stage,pins,2_2_pins)

$(LAYOUT_DIR)/2_3_scan.odb: $(LAYOUT_DIR)/2_2_pins.odb flow/scan_swap.tcl
	$(call run_stage,scan_swap,2_3_scan)

$(LAYOUT_DIR)/2_4_pdn.odb: $(LAYOUT_DIR)/2_3_scan.odb flow/pdn.tcl $(RELEASE_SCRIPTS)
	$(call run_stage,pdn,2_4_pdn)

# The stage writes its database, DEF, netlist and chain list together.
$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v $(LAYOUT_DIR)/chains.txt &: \
		$(LAYOUT_DIR)/2_4_pdn.odb flow/place.tcl flow/capture_flops.tcl flow/scan_stitch.tcl \
		$(if $(RELEASE_SCRIPTS),flow/spares.tcl flow/share_ties.tcl $(RELEASE_SCRIPTS))
	$(call run_stage,place,3_place)

# Clock tree, routing and the final database
TIMING_SCRIPTS := flow/settings.tcl flow/views.tcl flow/corners.tcl tools/timing_reports.tcl tools/spare_route.tcl \
	$(RELEASE_SCRIPTS)

.PHONY: cts grt route finish gds layout reva-gds revb-gds

cts: $(LAYOUT_DIR)/4_cts.odb
grt: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_route.odb
finish: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
layout: gds $(LAYOUT_DIR)/route.png $(if $(RELEASE_SCRIPTS),$(LAYOUT_DIR)/spares.png)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb flow/cts.tcl flow/memory_lead.tcl tools/clock_tree.tcl $(TIMING_SCRIPTS)
	$(call run_stage,cts,4_cts)

# Global routing has a checkpoint of its own, so that a change can be judged
# there before the detailed route.
$(LAYOUT_DIR)/5_1_grt.odb: $(LAYOUT_DIR)/4_cts.odb flow/global_route.tcl tools/routed_repair.tcl $(TIMING_SCRIPTS)
	$(call run_stage,global_route,5_1_grt)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_1_grt.odb flow/route.tcl $(TIMING_SCRIPTS)
	$(call run_stage,route,5_route)

# From release 1.2 a repair stage on the routed layout comes between.
ROUTED_DB := $(LAYOUT_DIR)/$(if $(RELEASE_SCRIPTS),5_2_eco,5_route).odb

$(LAYOUT_DIR)/5_2_eco.odb: $(LAYOUT_DIR)/5_route.odb flow/route_eco.tcl flow/memory_lead.tcl tools/routed_repair.tcl $(TIMING_SCRIPTS)
	$(call run_stage,route_eco,5_2_eco)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final_physical.v &: \
		$(ROUTED_DB) flow/finish.tcl $(TIMING_SCRIPTS)
	$(call run_stage,finish,final)

# Merge the routed DEF with the kit's cell and memory layouts
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	@echo "== layout $(VARIANT): gds"
	klayout -b -zz -r flow/gds.py -rd def=$< -rd gds=$@ \
		-rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref \
		2>&1 | tee $(LAYOUT_DIR)/final_gds.log
	@test -s $@ || { echo "no GDS written"; exit 1; }

# Picture of the routed layout, with the signal layers
ROUTE_PICTURE_LAYERS ?= Metal2 Metal3 Metal4 Metal5

$(LAYOUT_DIR)/route.png: $(LAYOUT_DIR)/final.def flow/picture.tcl flow/views.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) LAYERS="$(ROUTE_PICTURE_LAYERS)" \
		openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(LAYOUT_DIR)/route_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/route_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; tail -n 5 $(LAYOUT_DIR)/route_picture.log; exit 1; }
	@echo "picture: $@"

# Picture of the spare cells, marked over the placed rows and the top straps
$(LAYOUT_DIR)/spares.png: $(LAYOUT_DIR)/final.def flow/picture.tcl flow/views.tcl
	sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $< | grep -oE '^ +- spare_c[0-9]+_r[0-9]+_[a-z0-9]+ ' \
		| awk '{print $$2}' > $(LAYOUT_DIR)/spares.txt
	@test -s $(LAYOUT_DIR)/spares.txt || { echo "no spare cells in $<"; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) LAYERS=TopMetal1 \
		HIGHLIGHT=$(LAYOUT_DIR)/spares.txt openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(LAYOUT_DIR)/spares_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/spares_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
	@echo "picture: $@"

# Each revision from its netlist to GDS
reva-gds:
	$(MAKE) --no-print-directory layout VARIANT=reva

revb-gds:
	$(MAKE) --no-print-directory layout VARIANT=revb

FINAL_TARGETS := reva-gds revb-gds

# Picture of the placed layout
# The open OpenROAD draws it, from the DEF.
PICTURE_WIDTH ?= 1400

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/3_place.def flow/picture.tcl flow/views.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(LAYOUT_DIR)/place_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/place_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; tail -n 5 $(LAYOUT_DIR)/place_picture.log; exit 1; }
	@echo "picture: $@"

# The floorplan and scan targets, held against the placed layout
# Revision B pins are also held against revision A.
FLOORPLAN_REFERENCE := $(if $(filter revb,$(VARIANT)),$(subst /revb,/reva,$(LAYOUT_DIR))/3_place.def)

floorplan-check: $(LAYOUT_DIR)/3_place.def $(FLOORPLAN_REFERENCE)
	$(PYTHON) scripts/check_floorplan.py --def $< --variant $(VARIANT) --settings flow \
		$(if $(FLOORPLAN_REFERENCE),--reference $(FLOORPLAN_REFERENCE)) $(if $(filter 1.2 1.4 1.5 2.0,$(FLOW_RELEASE)),--release $(FLOW_RELEASE))

ifeq ($(VARIANT),revb)
$(FLOORPLAN_REFERENCE):
	$(MAKE) --no-print-directory place VARIANT=reva
endif

-include flow/commands.mk
-include flow/speed_paths.mk
