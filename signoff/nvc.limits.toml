# Herford-NVC vocoder engine: the specification's targets
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer = "M7"                # M8 and M9 carry the chip's power

# scan shift: 100 MHz on the core clock pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional: 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

# adjacent audio DSP, west edge
[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "pcm_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# fabric across the die, north edge
[[timing.port]]
name = "wld_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# one sample in at most 2,800 core cycles
[[goal]]
figure = "bench_sample_cycles"
max = 2800

# outline fixed at RTL freeze: 305.964 x 203.850 um, 1.5:1, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 62371
