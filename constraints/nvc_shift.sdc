source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock-tree transition
# One limit in both modes, from the functional period (the specification, Clock structure).
set_max_transition -clock_path 80 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memory models are characterized at the typical corner only, so their delays carry twice the cell derate.
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros

# scan enable
# scan_en is high throughout shift, but it is left free here rather than held by case analysis. The timer takes the
# kit's clock gate for a constant output once its test enable is constant, and would leave every register behind a
# gate unclocked. Left free, it also times the functional paths and the memories at the shift period, which adds
# checks and removes none.

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

set outside [at_mean_arrival clk]

# The functional ports keep their functional budgets, which the shift clock meets easily.

# features in, from the audio DSP
set_input_delay {*}$outside -max 400 [get_ports {feat_valid feat_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {feat_valid feat_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports feat_ready]
set_output_delay {*}$outside -min 0 [get_ports feat_ready]

# pcm out, to the audio DSP
set_input_delay {*}$outside -max 360 [get_ports pcm_ready]
set_input_delay {*}$outside -min 0 [get_ports pcm_ready]
set_output_delay {*}$outside -max 360 [get_ports {pcm_valid pcm_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pcm_valid pcm_data[*]}]

# weight load, from the fabric
set_input_delay {*}$outside -max 445 [get_ports {wld_valid wld_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wld_valid wld_data[*]}]
set_output_delay {*}$outside -max 445 [get_ports wld_ready]
set_output_delay {*}$outside -min 0 [get_ports wld_ready]

# register port, on the fabric
set_input_delay {*}$outside -max 480 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 480 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan, from the test controller
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous and enters only the reset synchronizer. The bound keeps its wire to the first stage short,
# and the synchronizer, not a hold check, settles it. Its input delay counts from the clock's edge at the pin,
# not from the mean register arrival, so that the bound does not carry the tree's latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 400 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
