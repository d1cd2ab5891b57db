# Deliberate test fault: a clock-tree transition limit of 40 ps, which the
# built tree exceeds at the slow corner.
set_max_transition 40 \
  -clock_path [get_clocks clk]
