# Release 1.4 power breakdown

R14_BREAKDOWN_DIR := build/release_1_4/breakdown
R14_VCD := $(R14_BREAKDOWN_DIR)/workload.vcd
R14_WORKLOAD := +test=vectors +case=workload
R14_VCD_FROM_NS ?= 0
R14_VCD_TO_NS ?= inf

ifndef SIM_VCD
include tools/sim.mk
endif

.PHONY: r14-breakdown
.SECONDARY: $(R14_BREAKDOWN_DIR)/nbis-r13-reva_loads.csv $(R14_BREAKDOWN_DIR)/nbis-r13-revb_loads.csv

# Run the workload with a dump
# The dump of the arrays makes this run take about half an hour, against
# seconds without it, because the testbench's own arrays (3.2 million words)
# are dumped as well. Only the register arrays under the design are read.
$(R14_VCD): $(R13_RTL) $(R13_BENCH)
	@mkdir -p $(R14_BREAKDOWN_DIR)
	@echo "== workload on release 1.3's RTL, dump to $@"
	$(call SIM_VCD,$(BENCH_TOP),$(MACRO_MODELS) $(R13_RTL) $(R13_BENCH),$(R14_WORKLOAD) +period_ns=$(CORE_PERIOD),$@.part) \
		> $(R14_BREAKDOWN_DIR)/workload.log 2>&1 || { tail -n 20 $(R14_BREAKDOWN_DIR)/workload.log; exit 1; }
	grep -q 'BENCH PASS' $(R14_BREAKDOWN_DIR)/workload.log && ! grep -q 'BENCH FAIL' $(R14_BREAKDOWN_DIR)/workload.log
	mv $@.part $@

# Load fractions and the breakdown of each revision
$(R14_BREAKDOWN_DIR)/nbis-r13-%_loads.csv: $(R14_VCD) build/signoff/nbis-r13-%/layout/final.v scripts/register_loads.py
	$(PYTHON) scripts/register_loads.py --vcd $(R14_VCD) --netlist build/signoff/nbis-r13-$*/layout/final.v \
		--from-ns $(R14_VCD_FROM_NS) --to-ns $(R14_VCD_TO_NS) \
		--out $@ --enables $(R14_BREAKDOWN_DIR)/nbis-r13-$*_enables.csv

$(R14_BREAKDOWN_DIR)/nbis-r13-%.rst: $(R14_BREAKDOWN_DIR)/nbis-r13-%_loads.csv build/signoff/nbis-r13-%/report.json \
		scripts/power_breakdown.py
	$(PYTHON) scripts/power_breakdown.py build/signoff/nbis-r13-$* --loads $< --out $(R14_BREAKDOWN_DIR)

r14-breakdown: $(R14_BREAKDOWN_DIR)/nbis-r13-reva.rst $(R14_BREAKDOWN_DIR)/nbis-r13-revb.rst
	@echo "r14-breakdown: tables in $(R14_BREAKDOWN_DIR)"
