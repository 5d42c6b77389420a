# Trenchet-BEQ sign-off limits, from the requirements
kind = "block"
kit = "asap7"

# planned size, about 50,000 placed cells
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# supply current of each macro for the static drop
[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_64x256 = 2.0, fakeram7_128x64 = 1.0, fakeregfile_32x46 = 1.0 }

# compute clock, 1.125 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

# fabric clock, 500 MHz, asynchronous to the compute clock
[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# samples from the dispersion stage, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# equalized symbols to carrier recovery, east edge
[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# descriptor, configuration and response streams from the scheduler across the die, south edge
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan data from the tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port, clocks and resets included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# one output symbol for every valid cycle that carries payload, in the sustained workload
[[goal]]
figure = "bench_payload_symbols_per_valid_cycle"
min = 1.0
max = 1.0

[[goal]]
figure = "bench_mismatches"
max = 0

[[goal]]
figure = "bench_rls_overruns"
max = 0

# outline at 54% utilization and 1.6:1, from the frozen design: 14,230 um2 of cells, 149 um2 of taps
# and 7,891 um2 of macros give a 41,240 um2 core, and a 1.6:1 die with a 2.7 um margin round it
[[goal]]
figure = "die_area_um2"
max = 43530
