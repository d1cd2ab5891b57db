# Herford-NVC vocoder engine, square derivative of the 1.25 GHz grade: the specification's targets in the second
# chip's floorplan slot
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

# functional: 1.25 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

# adjacent audio DSP, east edge; the budgets are the neighbours' own delays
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

# fabric across the die, west edge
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

# the second chip's slot: a square of at most 240 x 240 um
[[goal]]
figure = "die_area_um2"
max = 57600
