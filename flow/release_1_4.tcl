# Release 1.4 settings

# Spare flop clock gate
# Each cluster's flop gets a gate, closed by the cluster's second tie, so the
# unused flop draws no clock power. A metal-only change opens it by tying
# GATE to the cluster's high tie.
lappend spare_cells gate sg13g2_lgcp_1
dict lappend spare_ties tie1 gate/GATE

