# Layout stages, from the synthesized netlist to placement
# Each stage reads the checkpoint of the one before and writes its own, as a
# database and a DEF, under build/layout/VARIANT.

LAYOUT_DIR := build/layout/$(VARIANT)
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SCRIPTS := flow/settings.tcl flow/views.tcl flow/outline_reva.tcl flow/outline_$(VARIANT).tcl
LAYOUT_ENV = VARIANT=$(VARIANT) LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) \
	NETLIST=$(LAYOUT_NETLIST) SDC=$(FUNC_SDC)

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

$(LAYOUT_DIR)/2_4_pdn.odb: $(LAYOUT_DIR)/2_3_scan.odb flow/pdn.tcl
	$(call run_stage,pdn,2_4_pdn)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_4_pdn.odb flow/place.tcl
	$(call run_stage,place,3_place)

$(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.odb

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
FLOORPLAN_REFERENCE := $(if $(filter revb,$(VARIANT)),build/layout/reva/3_place.def)

floorplan-check: $(LAYOUT_DIR)/3_place.def $(FLOORPLAN_REFERENCE)
	$(PYTHON) scripts/check_floorplan.py --def $< --variant $(VARIANT) --settings flow \
		$(if $(FLOORPLAN_REFERENCE),--reference $(FLOORPLAN_REFERENCE))

ifeq ($(VARIANT),revb)
build/layout/reva/3_place.def:
	$(MAKE) --no-print-directory place VARIANT=reva
endif
