# Deliberate test fault: a clock-path slew limit that no own check measures.
create_clock -name clk -period 888 [get_ports clk]
set_max_transition 60 \
  -clock_path [get_clocks clk]
