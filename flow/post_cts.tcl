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
# The port budgets count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(NVC_SDC_FILE)
estimate_parasitics -placement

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
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
