# Tool commands
# Every other makefile reaches the tools through these variables only.

# Synthesis: $(SYNTH) OUT_DIR THREADS RTL_FILES..
SYNTH = gatesyn tools/synth.tcl

# Place and route, on OpenROAD's command line: $(PNR) SCRIPT
PNR = laypnr -exit -no_splash

# Simulator: $(call SIM,TOP,FILES,PLUSARGS) compiles and runs one bench run, with
# the memory models' timing checks off because the RTL has no delays
SIM = poppy sim -nospecify --top $(1) $(2) $(3)

# Equivalence
# $(call EQUIV_REF,OUT,FILES) writes the RTL as a reference without the scan outputs.
# $(EQUIV) JOB checks a netlist against it, from the job's own folder.
EQUIV_REF = gatesyn ref --top nbis $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out -o $(1) $(2)
EQUIV = eqcheck --config
EQUIV_JOB = tools/eqcheck.yaml

# The equivalence check under the checker's own name
.PHONY: eqcheck
eqcheck: equiv

# Proof of release 1.4's RTL against release 1.3's, unit by unit
-include tools/proof_r15.mk

# Fault copies of the check that the layout scripts keep to OpenROAD's commands
-include tools/router_commands.mk
