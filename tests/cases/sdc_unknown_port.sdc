source constraints/nvc_func.sdc

# reg_done is no port of the block
set_output_delay -clock clk 100 [get_ports reg_done]
