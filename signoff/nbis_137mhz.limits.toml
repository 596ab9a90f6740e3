# Narrowband-interference suppressor, 137.28 MHz speed grade: the
# specification's limits, with the core clock 10% above the rated 124.8 MHz

kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling: twice the 32,000-cell estimate
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# functional clocks: the core clock of the speed grade, the fabric clock as rated
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.2843
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 13.0208
uncertainty_ns = [0.05, 0.39]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.39]

# west sample input, with the rated grade's budget in ns
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.2]

# east correlator links: notched samples, CIR taps and ready, receiver state
[[timing.port]]
name = "cor_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# north AHB-Lite slave and interrupt
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 6.5]

# sustained workload throughput and the notch update bound, in cycles
[[goal]]
figure = "bench_notched_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_taps_per_cycle"
min = 1.0

[[goal]]
figure = "bench_notch_update_cycles"
max = 8

# the rated grade's outline: the 3:1 strip of 2,640 x 880 um; revision B lies inside it
[[goal]]
figure = "die_area_um2"
max = 2323200
