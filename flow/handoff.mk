# Hand-off views of a revision
# Every view is written from the revision's final database under
# build/views/VARIANT.

LAYOUT_DIR ?= build/layout/$(VARIANT)
VIEWS_DIR ?= build/views/$(VARIANT)
VIEWS_DB ?= $(LAYOUT_DIR)/final.odb
VIEWS_GDS ?= $(LAYOUT_DIR)/final.gds
VIEW_CORNERS := slow typ fast
VIEWS_THREADS := 2
VIEWS_ENV = DATABASE=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS) RELEASE=$(FLOW_RELEASE)

LAYOUT_VIEWS := $(addprefix $(VIEWS_DIR)/,nbis.lef nbis.v nbis_physical.v nbis_pins.txt \
	$(foreach corner,$(VIEW_CORNERS),nbis_$(corner).spef))
SDC_VIEWS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/nbis_$(mode)_$(corner).sdc))
TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/nbis_$(corner).lib)

# Run one session of the view script, with its log under logs/
define run_view
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "== views $(VARIANT): $(1)"
	$(VIEWS_ENV) $(2) $(PNR) flow/handoff.tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
	@grep '^views:' $(VIEWS_DIR)/logs/$(1).log
endef

.PHONY: handoff views-layout views-sdc views-timing reva-handoff revb-handoff clock-report density

handoff: $(LAYOUT_VIEWS) $(SDC_VIEWS) $(TIMING_VIEWS) $(VIEWS_DIR)/nbis.gds \
		$(if $(filter 1.2 1.4 1.5 2.0,$(FLOW_RELEASE)),$(VIEWS_DIR)/nbis_spares.txt)
	@echo "hand-off views of $(VARIANT) in $(VIEWS_DIR)"

views-layout: $(LAYOUT_VIEWS)
views-sdc: $(SDC_VIEWS)
views-timing: $(TIMING_VIEWS)

# Abstract, netlists, pins and parasitics, from one session
$(LAYOUT_VIEWS) &: $(VIEWS_DB) flow/handoff.tcl flow/views.tcl
	$(call run_view,layout,VIEW=layout)

# Constraints of each mode and corner, the functional ones also without port drivers
$(VIEWS_DIR)/nbis_func_%.sdc $(VIEWS_DIR)/model/nbis_%.sdc: $(VIEWS_DIR)/nbis_%.spef $(SDC) flow/handoff.tcl
	$(call run_view,func_$*,VIEW=sdc MODE=func SDC=constraints/func.sdc CORNER=$*)

$(VIEWS_DIR)/nbis_shift_%.sdc: $(VIEWS_DIR)/nbis_%.spef $(SDC) flow/handoff.tcl
	$(call run_view,shift_$*,VIEW=sdc MODE=shift SDC=constraints/shift.sdc CORNER=$*)

# Keep the model's constraints, which record what the model was timed against
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/model/nbis_$(corner).sdc)

# Timing model of each corner, each in a session of its own
$(VIEWS_DIR)/nbis_%.lib: $(VIEWS_DIR)/model/nbis_%.sdc $(VIEWS_DIR)/nbis_%.spef flow/handoff.tcl
	$(call run_view,model_$*,VIEW=model CORNER=$*)

$(VIEWS_DIR)/nbis.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Spare-cell map, from the final DEF beside the database
# Only release 1.2 has spare cells, and the script fails on a layout without
# them.
$(VIEWS_DIR)/nbis_spares.txt: $(VIEWS_DB:.odb=.def) scripts/spare_map.py
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/spare_map.py $(SPARE_MAP_FLAGS) $< $@

reva-handoff:
	$(MAKE) --no-print-directory handoff VARIANT=reva

revb-handoff:
	$(MAKE) --no-print-directory handoff VARIANT=revb

# Clock tree figures of one corner: make clock-report-slow VARIANT=revb
# The routed database is timed with its extracted parasitics. Another
# database, such as the clock tree stage's, takes CLOCK_DB and CLOCK_SPEF=
# to be timed on placement estimates.
CLOCK_DB ?= $(VIEWS_DB)
# Release 1.2 also holds the register spread to the 0.10 ns skew budget.
# Release 1.4 misses it, and so do release 1.5 in revision B and releases
# 1.6 to 1.8 and 2.0 to 2.3 in both, and their sign-off goals are on the pending list,
# so the report prints the spread as pending there.
CLOCK_LIMITS := $(if $(filter 1.2 1.4 1.5 2.0,$(FLOW_RELEASE)),SPREAD_LIMIT=0.10) $(if $(filter 1.4,$(FLOW_RELEASE)),SPREAD_PENDING=1) \
	$(if $(filter 1.5 2.0,$(FLOW_RELEASE)),SPREAD_ALL_CORNERS=1) \
	$(if $(filter 2.0,$(FLOW_RELEASE)),LEAD_WINDOW='0.70 1.00') $(if $(and $(filter 1.5,$(FLOW_RELEASE)),$(filter revb,$(VARIANT))),SPREAD_PENDING=1) $(if $(filter 2.0,$(FLOW_RELEASE)),SPREAD_PENDING=1) \
	$(if $(filter 1.6 1.7 1.8,$(RELEASE)),SPREAD_PENDING=1)
CLOCK_SPEF ?= $(VIEWS_DIR)/nbis_%.spef

clock-report-%: $(CLOCK_DB) $(CLOCK_SPEF) scripts/clock_report.tcl
	@mkdir -p $(VIEWS_DIR)
	DATABASE=$(CLOCK_DB) SPEF=$(subst %,$*,$(CLOCK_SPEF)) SDC=$(FUNC_SDC) CORNER=$* $(CLOCK_LIMITS) \
		$(PNR) scripts/clock_report.tcl 2>&1 | tee $(VIEWS_DIR)/clock_$*.rpt | grep -v '^read '

clock-report:
	$(call run_steps,$(foreach corner,$(VIEW_CORNERS),clock-report-$(corner):VARIANT=$(VARIANT)))

# Global and window density of a revision's GDS view
# Fill is left to the chip, so the kit's density rules are expected to
# report markers: the step fails only if the run or its summary fails.
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_THREADS ?= 2
DENSITY_PYTHON ?= $(or $(PYTHON_EXE),python3)

density: $(VIEWS_DIR)/density.txt

$(VIEWS_DIR)/density.txt: $(VIEWS_DIR)/nbis.gds scripts/density_table.py
	@rm -rf $(VIEWS_DIR)/density
	@mkdir -p $(VIEWS_DIR)/density
	$(DENSITY_PYTHON) $(DENSITY_DECK) --path=$(abspath $<) --topcell=nbis --density_only \
		--density_thr=$(DENSITY_THREADS) --run_dir=$(abspath $(VIEWS_DIR)/density) \
		> $(VIEWS_DIR)/density/run.log 2>&1 || true
	python3 scripts/density_table.py $(VIEWS_DIR)/density/run.log \
		$(VIEWS_DIR)/density/nbis_nbis_density.lyrdb --label "of $(VARIANT)" > $@.tmp \
		|| { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@
