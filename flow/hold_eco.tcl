foreach variable {NVC_ODB NVC_OUT NVC_SLOW_LIBS NVC_FAST_LIBS NVC_SDC NVC_SPEF NVC_HOLD_TARGET NVC_HOLD_PORT_TARGET NVC_REGISTER_PORT_RESERVE} {
  if {![info exists ::env($variable)]} {
    puts "FAIL hold eco: $variable is not set"
    exit 1
  }
}

proc fail {message} {
  puts "FAIL hold eco: $message"
  exit 1
}

# slow and fast corner, both modes' paths
# The design has one clock and no generated clock, so one session holds both corners: setup is read at SS and
# hold at FF. Functional mode holds scan_en low, which still times the hold of every scan input.
define_corners slow fast
foreach lib $::env(NVC_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(NVC_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(NVC_ODB)
set block [ord::get_db_block]
unset -nocomplain ::env(NVC_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(NVC_SDC)
read_spef -corner slow $::env(NVC_SPEF)
read_spef -corner fast $::env(NVC_SPEF)
set target $::env(NVC_HOLD_TARGET)

# setup slack through a pin, less the register port's reserve where the pin's worst path is one of the port's
# The port's paths keep the setup that a register-map change in spare cells needs (NVC_REGISTER_PORT_RESERVE), so
# a delay cell never spends it: on run r40 one such cell took 37 ps from the address decode into cfg_error.
set register_ports [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]
set register_port_names [lmap port $register_ports {get_full_name $port}]
set port_target $::env(NVC_HOLD_PORT_TARGET)
proc setup_room {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || ![string is double -strict $slack] || $slack > 1e20} {
    return 1e9
  }
  set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
  if {$path ne ""} {
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[get_full_name $end] in $::register_port_names} {
        return [expr {$slack - $::env(NVC_REGISTER_PORT_RESERVE)}]
      }
    }
  }
  return $slack
}

# delay cells, with about what they add at FF and cost at SS
# An endpoint short by more than the smallest cell gives takes the largest that its setup slack allows, else a
# smaller one, else nothing; the rounds that follow can add another. The SLVT buffer serves the register port's
# short branches, whose setup slack above the port's reserve is small.
set delay_cells {
  {HB1xp67_ASAP7_75t_R 15.0 90.0}
  {BUFx2_ASAP7_75t_R 7.0 50.0}
  {BUFx2_ASAP7_75t_SL 5.0 15.0}
}
foreach entry $delay_cells {
  if {[llength [get_lib_cells -quiet */[lindex $entry 0]]] == 0} {
    fail "no library cell [lindex $entry 0]"
  }
}

set start_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set start_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
puts "hold eco: worst hold slack [format %.1f $start_hold] ps and setup slack [format %.1f $start_setup] ps at the start, target $::env(NVC_HOLD_TARGET) ps"

# edits under the incremental global route, so that only the nets that they touch are routed again
set_routing_layers -signal M2-M7
global_route -start_incremental
remove_fillers

# hold delay off the register port's long branches
# The flow's hold repair puts its cells on the net where the short hold paths of a few loads leave a shared gate,
# so that the long paths through the same gate lose the cell's delay at SS too (run r41: 35 ps of the address
# decode into cfg_error, for the hold of the request's path through the same AND). A hold cell whose every load
# lies on the register port's paths goes, and the rounds below put the delay back on each short path where its
# setup slack allows, which on a path that joins a longer one is the short branch in front of the joining gate.
set removed 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
    continue
  }
  set loads {}
  set port_loads 1
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {[setup_room $pin] >= [get_property $pin slack_max]} {
      set port_loads 0
      break
    }
    lappend loads $iterm
  }
  if {!$port_loads || ![llength $loads]} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "hold eco: $removed hold cells on the register port's paths removed"

set inserted 0
set skipped {}
for {set round 0} {$round < 5} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set round_inserted 0
  foreach path_end $paths {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set need [expr {$target - [get_property $path_end slack]}]
    # The register port's inputs earn no reconvergence credit, so the flow's reading of their hold agrees with
    # sign-off's to about 1 ps and their target stays near the goal: each ps of delay costs about 2 ps of setup.
    if {[get_full_name [get_property $path_end startpoint]] in $register_port_names} {
      set need [expr {$port_target - [get_property $path_end slack]}]
      if {$need <= 0} {
        continue
      }
    }

    # the load pin nearest the endpoint whose worst setup path has room for the cell: on a path that joins a
    # longer one only at its last gate, the delay then goes in front of that gate on the short branch alone
    # the path's pins from the endpoint back to the startpoint's output, so that no pin of the clock network is taken
    set pins {}
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [get_property $pin direction] ne "input"} {
        if {$iterm eq "NULL" || [regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [[[$iterm getInst] getMaster] getName]]} {
          break
        }
        continue
      }
      lappend pins $pin
    }
    set choice ""
    foreach pin $pins {
      set room [setup_room $pin]
      foreach entry $delay_cells {
        lassign $entry name adds costs
        if {$room >= $costs && ($need > [lindex $delay_cells end 1] || $name eq [lindex $delay_cells end 0])} {
          set choice [list $pin $name]
          break
        }
      }
      if {$choice ne ""} {
        break
      }
    }
    if {$choice eq ""} {
      dict set skipped $endpoint "no pin of its path has the setup slack"
      continue
    }
    lassign $choice pin cell
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell [lindex [get_lib_cells */$cell] 0] \
      -buffer_name hold_eco -net_name hold_eco
    dict unset skipped $endpoint
    incr round_inserted
  }
  incr inserted $round_inserted
  puts "hold eco: round $round, [llength $paths] endpoints under the target, $round_inserted delay cells"
  if {$round_inserted == 0} {
    break
  }
}
foreach {key reason} $skipped {
  puts "hold eco: left $key, $reason"
}

# legal places, fill, and the routes of the touched nets
detailed_placement
check_placement -verbose
set fill_masters {}
foreach flavor {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_masters
global_route -end_incremental
detailed_route -verbose 0
detailed_route -check_only -output_drc $::env(NVC_OUT).drc.rpt
if {![file exists $::env(NVC_OUT).drc.rpt]} {
  fail "the router wrote no report of its check"
}
set report [open $::env(NVC_OUT).drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "hold eco: $inserted delay cells, [dict size $skipped] endpoints left, worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps and setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps before the new wires, routing violations $violations"
if {$violations != 0} {
  fail "$violations routing violations after the hold ECO"
}
write_db $::env(NVC_OUT)
