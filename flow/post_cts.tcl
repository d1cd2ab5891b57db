# register clock gates drive their registers directly, with edges sized for them
source $::env(NVC_VARIANT_TCL)
source $::env(NVC_CLOCK_LEAVES_TCL)
source $::env(NVC_REGISTER_PORT_CLOCK_TCL)
source $::env(NVC_CLOCK_EDGES_TCL)

# SRAM clock advance
source $::env(NVC_SRAM_CLOCK_TCL)

# scan chains in the order of the built tree
source $::env(NVC_SCAN_ORDER_TCL)

# edges again, for the leaves that took lockup latches
source $::env(NVC_CLOCK_EDGES_TCL)

# register port branch, against the final mean
register_port_tune

# constraints against the built tree
# The port budgets count from the register nearest the mean clock arrival, which exists only once the tree is
# built. The wires are estimated first, since that register is picked by its arrival when the constraints are read.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(NVC_SDC_FILE)
estimate_parasitics -placement

# register port inputs
# The register port's inputs keep +35 ps at sign-off for a register-map change in metal, 38 ps by the flow's
# reading, 18 ps over this repair's margin. The registers that they reach take 18 ps more setup uncertainty for the
# repair, and the clock's own figure again after it: the command decode's logic alone sets its setup, and the
# square's decode into cfg_error came to +25.7 ps (run r46b). read_select keeps the clock's figure, since the
# short and long paths of the address decode into it share their gates, so that a faster decode needs more hold
# delay: with every input's delay 18 ps longer, the repair rebuilt that decode and left it at +16.3 ps (run r47b).
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set decode_clock_pins {}
foreach path_end [find_timing_paths -path_delay max -from $register_inputs -group_path_count 1000 -endpoint_path_count 1] {
  set register [get_cells -of_objects [get_property $path_end endpoint]]
  if {![string match u_regs.read_select* [get_full_name $register]]} {
    lappend decode_clock_pins {*}[get_pins -of_objects $register -filter "direction==input && is_clock"]
  }
}
puts "register port inputs: [llength $decode_clock_pins] registers take 48 ps of setup uncertainty for the repair"
set_clock_uncertainty -setup 48 $decode_clock_pins

# repair
# The hold repair may take the library's delay cells, which give a hold path more delay for less power and area
# than a chain of buffers. The platform bars them with the other cells under one drive.
unset_dont_use [get_lib_cells $::env(NVC_HOLD_CELLS)]

repair_timing_helper

# The repair removes buffers where that gains slack, the one between a port and its logic included, which
# sign-off requires. A port left meeting logic gets a buffer again.
set clock_ports [lmap pin [get_property [all_clocks] sources] {get_full_name $pin}]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} {
      puts "port buffer: [$bterm getName] meets [[$iterm getInst] getName] ($master) after the repair"
      insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0] -net [$net getName] \
        -buffer_name port_buffer -net_name port_buffer_net
      break
    }
  }
}
unset_clock_uncertainty -setup $decode_clock_pins

detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
