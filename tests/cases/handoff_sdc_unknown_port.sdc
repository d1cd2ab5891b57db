
# Deliberate test fault: reg_done is no port of the block.
set_output_delay -clock clk -max 100 [get_ports reg_done]
