# Release 2.0 paths at the speed grade's period

R20_PATHS_DIR := build/release_2_0/paths
R20_PATHS_RUNS := $(R20_PATHS_DIR)/runs
R20_PERIOD := 7.2843
R20_RATED_PERIOD := 8.0128
R20_NETLIST := build/release_1_4/synth/nbis.v
R20_PATHS_TIMER := openroad -no_init -no_splash -threads 2 -exit
R20_PATHS_JOBS := 4

# Views of each corner, as the release 1.5 sign-off runs read them
# The 512x64 memory's Liberty is the sign-off run's corrected copy.
r20_signoff = build/signoff/nbis-r15-$(1)
r20_cell_corner = $(word $(1),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
r20_memory_corner = $(word $(1),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C)
r20_index = $(if $(filter slow,$(1)),1,$(if $(filter typ,$(1)),2,3))
r20_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(call r20_cell_corner,$(call r20_index,$(2))).lib \
	$(call r20_signoff,$(1))/liberty/opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(call r20_memory_corner,$(call r20_index,$(2))).lib \
	$(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
		$(KIT)/sg13g2_sram/lib/$(macro)_$(call r20_memory_corner,$(call r20_index,$(2))).lib)

# Runs, named revision-mode-corner-period
R20_LAYOUT_RUNS := $(foreach revision,reva revb, \
	$(foreach mode,func shift,$(foreach corner,slow typ fast,$(revision)-$(mode)-$(corner)-$(R20_PERIOD))) \
	$(revision)-func-slow-$(R20_RATED_PERIOD))
R20_RUNS := $(R20_LAYOUT_RUNS) synth-func-slow-$(R20_PERIOD)

r20_field = $(word $(2),$(subst -, ,$(1)))

# Time one layout run
# A run counts only when its log ends with the finished line.
define r20_layout_run
$(R20_PATHS_RUNS)/$(1)/done: scripts/speed_paths.tcl $(SDC) $(if $(R20_SPEF_OVERRIDE),,$(call r20_signoff,$(call r20_field,$(1),1))/parasitics/$(call r20_cell_corner,$(call r20_index,$(call r20_field,$(1),3))).spef)
	@rm -rf $(R20_PATHS_RUNS)/$(1) && mkdir -p $(R20_PATHS_RUNS)/$(1)
	@echo "== speed paths: $(1)"
	MODE=$(call r20_field,$(1),2) CORNER=$(call r20_field,$(1),3) OUT=$(R20_PATHS_RUNS)/$(1) \
		CORE_PERIOD_NS=$(call r20_field,$(1),4) SDC=constraints/$(call r20_field,$(1),2).sdc \
		LIBERTY="$(strip $(call r20_liberty,$(call r20_field,$(1),1),$(call r20_field,$(1),3)))" \
		DATABASE=$(call r20_signoff,$(call r20_field,$(1),1))/layout/final.odb \
		SPEF=$(or $(R20_SPEF_OVERRIDE),$(call r20_signoff,$(call r20_field,$(1),1))/parasitics/$(call r20_cell_corner,$(call r20_index,$(call r20_field,$(1),3))).spef) \
		$(R20_PATHS_TIMER) scripts/speed_paths.tcl > $(R20_PATHS_RUNS)/$(1)/run.log 2>&1 \
		|| { tail -n 5 $(R20_PATHS_RUNS)/$(1)/run.log; echo "speed paths: $(1) failed"; exit 1; }
	@grep -q '^speed paths: finished ' $(R20_PATHS_RUNS)/$(1)/run.log \
		|| { tail -n 5 $(R20_PATHS_RUNS)/$(1)/run.log; echo "speed paths: $(1) did not finish"; exit 1; }
	@grep -E '^speed paths: (worst|register mean)' $(R20_PATHS_RUNS)/$(1)/run.log | sed 's/^/$(1): /'
	@touch $$@
endef
$(foreach run,$(R20_LAYOUT_RUNS),$(eval $(call r20_layout_run,$(run))))

# Time the synthesized netlist with ideal clocks and no wires
# The netlist is read as it stands, and never rebuilt from here.
$(R20_PATHS_RUNS)/synth-func-slow-$(R20_PERIOD)/done: scripts/speed_paths.tcl $(SDC)
	@test -s $(R20_NETLIST) || { echo "speed paths: no netlist $(R20_NETLIST)"; exit 1; }
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	@echo "== speed paths: synth-func-slow-$(R20_PERIOD)"
	MODE=func CORNER=slow OUT=$(dir $@) CORE_PERIOD_NS=$(R20_PERIOD) SDC=constraints/func.sdc \
		LIBERTY="$(strip $(call r20_liberty,reva,slow))" NETLIST=$(R20_NETLIST) \
		$(R20_PATHS_TIMER) scripts/speed_paths.tcl > $(dir $@)run.log 2>&1 \
		|| { tail -n 5 $(dir $@)run.log; echo "speed paths: synthesized netlist failed"; exit 1; }
	@grep -q '^speed paths: finished ' $(dir $@)run.log \
		|| { tail -n 5 $(dir $@)run.log; echo "speed paths: synthesized netlist did not finish"; exit 1; }
	@grep -E '^speed paths: worst' $(dir $@)run.log | sed 's/^/synth: /'
	@touch $@

.PHONY: r20-paths r20-paths-runs r20-paths-fault

r20-paths-runs: $(foreach run,$(R20_RUNS),$(R20_PATHS_RUNS)/$(run)/done)

# Run at most four timers at once, then write and check the report
r20-paths:
	$(MAKE) --no-print-directory -j $(R20_PATHS_JOBS) r20-paths-runs
	$(PYTHON) scripts/speed_paths.py --runs $(R20_PATHS_RUNS) --period $(R20_PERIOD) --rated $(R20_RATED_PERIOD) \
		--out $(R20_PATHS_DIR)

# Show that a crashed run and a report with a missing figure both fail
R20_FAULT_DIR := $(R20_PATHS_DIR)/fault

r20-paths-fault:
	@rm -rf $(R20_FAULT_DIR) && mkdir -p $(R20_FAULT_DIR)
	@echo "== fault: a run pointed at a missing SPEF"
	@if $(MAKE) --no-print-directory $(R20_FAULT_DIR)/runs/reva-func-slow-$(R20_PERIOD)/done \
		R20_PATHS_RUNS=$(R20_FAULT_DIR)/runs R20_SPEF_OVERRIDE=$(R20_FAULT_DIR)/missing.spef \
		> $(R20_FAULT_DIR)/missing_spef.log 2>&1; then \
		echo "r20-paths-fault: the run passed without its SPEF"; exit 1; fi
	@grep -E 'no parasitics|failed' $(R20_FAULT_DIR)/missing_spef.log
	@echo "== fault: the report without one run's port figures"
	@test -d $(R20_PATHS_RUNS) || { echo "r20-paths-fault: run make r20-paths first"; exit 1; }
	cp -r $(R20_PATHS_RUNS) $(R20_FAULT_DIR)/copy
	rm $(R20_FAULT_DIR)/copy/revb-func-slow-$(R20_PERIOD)/port_irq.json
	@echo '{"checks": [' > $(R20_FAULT_DIR)/copy/reva-func-fast-$(R20_PERIOD)/hold.json
	@if $(PYTHON) scripts/speed_paths.py --runs $(R20_FAULT_DIR)/copy --period $(R20_PERIOD) \
		--rated $(R20_RATED_PERIOD) --out $(R20_FAULT_DIR)/report > $(R20_FAULT_DIR)/report.log 2>&1; then \
		echo "r20-paths-fault: the report passed with a figure missing"; exit 1; fi
	@grep -E '^speed paths report: FAIL' $(R20_FAULT_DIR)/report.log
	@echo "r20-paths-fault: both faults failed, as they must"
