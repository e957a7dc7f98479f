kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 3.0
fakeram_256x128 = 2.0
fakeram7_256x32 = 0.5

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# configuration clock, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# samples from the fft, west
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# decode results, east
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# llr stream, east
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# sensing records, north
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

# register port, north, on cfg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

# equalization of one full-band two-layer data symbol
[[goal]]
figure = "bench_symbol_cycles"
max = 3500

# accepted decode result to first shared-channel llr
[[goal]]
figure = "bench_turnaround_cycles"
max = 64

# the same limit for every run that measures a turnaround, so that each modulation and layer count is held to it
[[goal]]
figure = "bench_max_turnaround_cycles"
max = 64

# 4:1 outline at 52% utilization of the area placed at rtl freeze (33,400 um2 with macros and taps, 2 um core inset)
[[goal]]
figure = "die_area_um2"
min = 66000
max = 68100
