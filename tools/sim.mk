# Gate-level simulation
# $(call NETLIST_SIM,TOP,FILES,PLUSARGS) compiles and runs a testbench on a
# netlist with the kit's cell models. Every net starts unknown, and the cells'
# specify blocks are off, so only the delays that the models are given apply.
NETLIST_SIM = poppy sim -nospecify --threads 2 --build-threads 2 --top $(1) $(2) $(3)

# $(call SIM_VCD,TOP,FILES,PLUSARGS,VCD) runs one bench run and dumps every
# signal to VCD, with unpacked arrays, so that register arrays can be traced.
SIM_VCD = poppy sim -nospecify --top $(1) $(2) $(3) -vcd $(4) +vcd_arrays
