# Release 1.6: reset crossings of a synthesized netlist
# Each reset port is traced in the functional mode through logic and through
# asynchronous set and reset arcs. Where it reaches the other clock's flops,
# clock gates, memories or ports, it must land on the first stage of a
# synchronizer.

R16_CROSSINGS_DIR := $(R16_DIR)/crossings
RESET_CROSSINGS_LIBS ?= $(SLOW_LIBS)
RESET_CROSSINGS = $(PYTHON) scripts/check_reset_crossings.py $(foreach lib,$(RESET_CROSSINGS_LIBS),--liberty $(lib))

# Another netlist is checked with RESET_CROSSINGS_NETLIST=PATH, and its report
# is named after its path. That netlist is read as it stands and never rebuilt
# from here, so that no other release's build is touched.
RESET_CROSSINGS_NETLIST ?= $(R16_SYNTH_NETLIST)
RESET_CROSSINGS_REPORT ?= $(R16_CROSSINGS_DIR)/$(subst /,_,$(patsubst build/%,%,$(basename $(RESET_CROSSINGS_NETLIST)))).txt

.PHONY: r16-reset-crossings r16-reset-crossings-old reset-crossings

# Release 1.6's netlist must show no unsynchronized entry
r16-reset-crossings: $(R16_SYNTH_NETLIST) scripts/check_reset_crossings.py
	@mkdir -p $(R16_CROSSINGS_DIR)
	@echo "== reset crossings of release 1.6, from $$(date -u +%H:%M:%S)"
	$(RESET_CROSSINGS) $(R16_SYNTH_NETLIST) | tee $(R16_CROSSINGS_DIR)/release_1_6.txt

# Release 1.4's netlist must fail at the fabric's synchronizer of the core reset
# Only exit 1 with that finding passes. Exit 2 means that the check did not run.
r16-reset-crossings-old: $(R14_SYNTH_NETLIST) scripts/check_reset_crossings.py
	@mkdir -p $(R16_CROSSINGS_DIR)
	@echo "== reset crossings of release 1.4, from $$(date -u +%H:%M:%S)"
	@status=0; \
	$(RESET_CROSSINGS) $(R14_SYNTH_NETLIST) | tee $(R16_CROSSINGS_DIR)/release_1_4.txt || status=$$?; \
	if [ $$status -ne 1 ]; then \
		echo "r16-reset-crossings-old: exit $$status on release 1.4's netlist, expected 1"; exit 1; \
	fi; \
	if ! grep -q '^RESET CROSSINGS FAIL: [0-9]' $(R16_CROSSINGS_DIR)/release_1_4.txt || \
		! grep -q '^unsynchronized: core_rst_n > u_cdc\.u_core_rst_fab\.' $(R16_CROSSINGS_DIR)/release_1_4.txt; then \
		echo "r16-reset-crossings-old: no core_rst_n entry at u_cdc.u_core_rst_fab"; exit 1; \
	fi; \
	echo "r16-reset-crossings-old: release 1.4's netlist fails at u_cdc.u_core_rst_fab, as expected"

# Check any netlist of the block
reset-crossings: scripts/check_reset_crossings.py
	@mkdir -p $(dir $(RESET_CROSSINGS_REPORT))
	@echo "== reset crossings of $(RESET_CROSSINGS_NETLIST), from $$(date -u +%H:%M:%S)"
	$(RESET_CROSSINGS) $(RESET_CROSSINGS_NETLIST) | tee $(RESET_CROSSINGS_REPORT)
