foreach variable {NVC_ODB NVC_OUT NVC_SLOW_LIBS NVC_TYPICAL_LIBS NVC_FAST_LIBS NVC_SDC NVC_SPEF NVC_RCX_RULES NVC_DELIVERED_SLOW NVC_REFERENCE_TYPICAL NVC_REFERENCE_FAST NVC_HOLD_TARGET NVC_HOLD_PORT_TARGET NVC_REGISTER_PORT_RESERVE} {
  if {![info exists ::env($variable)]} {
    puts "FAIL hold eco: $variable is not set"
    exit 1
  }
}

proc fail {message} {
  puts "FAIL hold eco: $message"
  exit 1
}

# slow, typical and fast corner, both modes' paths
# The design has one clock and no generated clock, so one session holds the corners: setup is read at SS and
# hold at FF and TT. The register port's branch of RVT buffers arrives later against the tree of LVT buffers at
# TT than at FF, so TT can bind on the port's inputs. Functional mode holds scan_en low, which still times the
# hold of every scan input.
define_corners slow typical fast
foreach lib $::env(NVC_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(NVC_TYPICAL_LIBS) {
  read_liberty -corner typical $lib
}
foreach lib $::env(NVC_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(NVC_ODB)
set block [ord::get_db_block]
unset -nocomplain ::env(NVC_SCAN_EN_FREE)

# The parasitics come before the constraints, since the register that the port budgets count from is picked by
# its clock arrival when they are read: picked without wires, it read the square's address decode 13 ps above
# sign-off at SS and its hold 6 ps below at FF (run r46b). They are read again for the ports' loads.
foreach scene {slow typical fast} {
  read_spef -corner $scene $::env(NVC_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(NVC_SDC)
foreach scene {slow typical fast} {
  read_spef -corner $scene $::env(NVC_SPEF)
}
set target $::env(NVC_HOLD_TARGET)

# port paths against the delivered figures and sign-off's reference
# One register serves every corner here, while the hand-off counts each corner from its own mean arrival, early
# and late, and sign-off from the register nearest that mean, as the sessions of one corner give them. Setup at SS
# counts from the mean (NVC_DELIVERED_SLOW), against which the register port's target keeps 3 ps over its
# reserve. Hold at TT and FF counts from the earliest early and the latest late arrival among the registers that
# sign-off may pick (NVC_REFERENCE_TYPICAL and NVC_REFERENCE_FAST), or the mean where that is worse, since
# sign-off's pick can arrive about 2 ps before the mean early arrival. A path from or to a port takes the
# distance between the session's register and the figure as a correction of its slack.
proc delivered {file corner} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp "delivered $corner clk early (\\S+) late (\\S+) ps" $text -> early late]} {
    fail "$file gives no figures of clk at $corner"
  }
  return [list $early $late]
}
proc reference {file corner} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp "^reference $corner clk early (\\S+) late (\\S+) ps over \\d+ registers within \\S+ ps of the mean, mean early (\\S+) late (\\S+) ps over \\d+\n?$" \
    $text -> early late mean_early mean_late]} {
    fail "$file gives no reference of clk at $corner"
  }
  return [list [expr {min($early, $mean_early)}] [expr {max($late, $mean_late)}]]
}
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "no arrival of clk at [get_full_name $pin] at $scene"
  }
  return [list $early $late]
}
set at [lsearch $::outside -reference_pin]
if {$at < 0} {
  fail "the constraints give the ports no reference register"
}
set reference [lindex $::outside $at+1]
lassign [delivered $::env(NVC_DELIVERED_SLOW) SS] slow_early slow_late
lassign [reference $::env(NVC_REFERENCE_TYPICAL) TT] typical_early typical_late
lassign [reference $::env(NVC_REFERENCE_FAST) FF] fast_early fast_late
set correction {}
foreach scene {slow typical fast} {
  lassign [clock_arrival $reference $scene] early late
  dict set correction input_max_$scene [expr {$late - [set ${scene}_late]}]
  dict set correction input_min_$scene [expr {[set ${scene}_early] - $early}]
  dict set correction output_max_$scene [expr {[set ${scene}_early] - $early}]
  dict set correction output_min_$scene [expr {$late - [set ${scene}_late]}]
}
puts [format "hold eco: ports from %s, corrections inputs %+.1f ps at SS, %+.1f ps at TT and %+.1f ps at FF, outputs %+.1f ps at SS, %+.1f ps at TT and %+.1f ps at FF" \
  [get_full_name $reference] {*}[lmap key {input_max_slow input_min_typical input_min_fast output_max_slow output_min_typical output_min_fast} {dict get $correction $key}]]
set input_names {}
foreach port [all_inputs] {
  dict set input_names [get_full_name $port] 1
}
set output_names {}
foreach port [all_outputs] {
  dict set output_names [get_full_name $port] 1
}
proc path_slack {path_end side {scene slow}} {
  set slack [get_property $path_end slack]
  if {[dict exists $::input_names [get_full_name [get_property $path_end startpoint]]]} {
    set slack [expr {$slack + [dict get $::correction input_${side}_$scene]}]
  }
  if {[dict exists $::output_names [get_full_name [get_property $path_end endpoint]]]} {
    set slack [expr {$slack + [dict get $::correction output_${side}_$scene]}]
  }
  return $slack
}

# setup slack through a pin at SS, less the register port's reserve where the pin's worst path is one of the port's
# The port's paths keep the setup that a register-map change in spare cells needs (NVC_REGISTER_PORT_RESERVE), so
# a delay cell never spends it: on run r40 one such cell took 37 ps from the address decode into cfg_error.
set register_ports [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]
set register_port_names [lmap port $register_ports {get_full_name $port}]
set port_target $::env(NVC_HOLD_PORT_TARGET)
# Returns the room, whether the path is the port's, and how many of this ECO's cells the path passes.
proc setup_room {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay max -scenes slow -group_path_count 1] 0]
  if {$path eq ""} {
    return {1e9 0 0}
  }
  set slack [path_slack $path max]
  if {![string is double -strict $slack] || $slack > 1e20} {
    return {1e9 0 0}
  }
  set cells {}
  foreach path_pin [[$path path] pins] {
    set inst [$path_pin instance]
    if {$inst ne "NULL" && [string match hold_eco* [get_name $inst]]} {
      dict set cells [get_name $inst] 1
    }
  }
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_full_name $end] in $::register_port_names} {
      return [list [expr {$slack - $::env(NVC_REGISTER_PORT_RESERVE)}] 1 [dict size $cells]]
    }
  }
  return [list $slack 0 [dict size $cells]]
}

# worst slack of a check at its corners, ports corrected
proc worst {side} {
  set worst 1e30
  foreach scene [expr {$side eq "max" ? "slow" : "typical fast"}] {
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [path_slack $path_end $side $scene])}]
    }
  }
  return $worst
}

# a delay cell taken out: its loads go back to its input net
proc remove_delay_cell {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# delay cells, with about what they add at FF and the setup room they ask for at SS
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

puts "hold eco: worst hold slack [format %.1f [worst min]] ps and setup slack [format %.1f [worst max]] ps at the start, target $::env(NVC_HOLD_TARGET) ps"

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
  set output_net [[$inst findITerm Y] getNet]
  if {[[$inst findITerm A] getNet] eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
    continue
  }
  set port_loads 0
  set other_loads 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[lindex [setup_room [sta::db_to_sta_pin $iterm]] 1]} {
        incr port_loads
      } else {
        incr other_loads
      }
    }
  }
  if {$port_loads == 0 || $other_loads > 0} {
    continue
  }
  remove_delay_cell $inst
  incr removed
}
puts "hold eco: $removed hold cells on the register port's paths removed"

# The nets that the removed cells joined are routed and extracted before the rounds, since their parasitics
# would otherwise end where the removed cell stood, and the port's paths would read faster than they route.
global_route -end_incremental
detailed_route -verbose 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(NVC_RCX_RULES)
write_spef $::env(NVC_OUT).joined.spef
foreach scene {slow typical fast} {
  read_spef -corner $scene $::env(NVC_OUT).joined.spef
}
global_route -start_incremental
puts "hold eco: worst hold slack [format %.1f [worst min]] ps and setup slack [format %.1f [worst max]] ps with the joined nets routed"

# register port inputs whose logic alone misses the reserve
# With the hold cells off, a port input path under the reserve is slow in its logic, and no delay cell will go on
# it. The repair takes these paths on the extracted wires, with the inputs' delays longer by the reserve less the
# correction to the mean arrival, and a margin of 0 for every other path, which all keep their slack: at the
# placement's estimate the post-CTS repair left the square's address decode into cfg_error at +25.7 ps, behind an
# AO331 of 47 ps (run r46b), and a pass that only sized that path's cells left it at +26.7 ps (run r47c). The
# delays are set back to the constraints' 480 ps after it.
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
proc register_input_setup {} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -from $::register_inputs -group_path_count 1] 0]
  return [format "%.1f ps (%s)" [path_slack $path_end max] [get_full_name [get_property $path_end endpoint]]]
}
puts "hold eco: register port inputs at [register_input_setup] before their repair"
set_input_delay {*}$::outside -max [expr {480 + $::env(NVC_REGISTER_PORT_RESERVE) - [dict get $correction input_max_slow]}] $register_inputs
repair_timing -setup -setup_margin 0 -skip_gate_cloning -verbose
set_input_delay {*}$::outside -max 480 $register_inputs
puts "hold eco: register port inputs at [register_input_setup] after their repair, worst setup slack [format %.1f [worst max]] ps"

# Each delay cell is judged once it stands: where the setup slack through it falls under the register port's
# reserve, or under zero, it goes again and the next choice is tried. A cell that asked for 15 ps of room took
# 20 ps from the square's address decode (run r46b). The wires and legal places that the cells get later cost
# about 3 ps a cell at SS more than this session sees (on run r46b's recovered database, three cells on one path
# of the address decode read 10 ps under the reserve once routed), so each of this ECO's cells on the path keeps
# that much room too.
set cell_wires 4.0
set inserted 0
set swapped 0
set undone 0
set skipped {}
# At TT every endpoint aims at the port's target: the flow's reading there is no worse than at FF.
for {set round 0} {$round < 8} {incr round} {
  set paths {}
  foreach scene {fast typical} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$target + 10.0}] \
      -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
      lappend paths [list $path_end $scene]
    }
  }
  set round_inserted 0
  set short 0
  set served {}
  foreach entry $paths {
    lassign $entry path_end scene
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [path_slack $path_end min $scene]
    set need [expr {($scene eq "fast" ? $target : $port_target) - $slack}]
    # The register port's inputs earn no reconvergence credit, and counted from the earliest register that sign-off
    # may pick, their corrected hold lies at or under sign-off's, so their target stays near the goal: each ps of
    # delay costs about 2 ps of setup.
    if {[get_full_name [get_property $path_end startpoint]] in $register_port_names} {
      set need [expr {$port_target - $slack}]
    }
    if {$need <= 0 || [dict exists $served $endpoint]} {
      continue
    }
    dict set served $endpoint 1
    incr short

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
    set placed 0
    foreach pin $pins {
      lassign [setup_room $pin] room port_path
      foreach entry $delay_cells {
        lassign $entry name adds asks
        if {$room < $asks || ($need <= [lindex $delay_cells end 1] && $name ne [lindex $delay_cells end 0])} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell [lindex [get_lib_cells */$name] 0] \
          -buffer_name hold_eco -net_name hold_eco
        set cell [[[$iterm getNet] getFirstOutput] getInst]
        lassign [setup_room $pin] room_after port_after cells_after
        if {$room_after < $cell_wires * $cells_after} {
          remove_delay_cell $cell
          incr undone
          continue
        }
        set placed 1
        break
      }
      if {$placed} {
        break
      }
    }
    # Where no delay cell fits, a gate of the path moves to a higher threshold voltage, which adds a few ps and
    # keeps its footprint, pins and wires. The gate nearest the endpoint whose every setup path keeps its room
    # after the move, the port's reserve included, takes it; a move that gives the endpoint no hold comes back.
    # This serves the read_select inputs, whose setup at SS stands a few ps over the port's target, less than the
    # smallest delay cell asks for.
    if {!$placed} {
      foreach pin $pins {
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} {
          continue
        }
        set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
        if {$output eq ""} {
          continue
        }
        foreach slower [expr {$flavor eq "SL" ? {L R} : {R}}] {
          set lib_cell [lindex [get_lib_cells -quiet */$stem$slower] 0]
          if {$lib_cell eq ""} {
            continue
          }
          set before [path_slack [lindex [find_timing_paths -to [get_property $path_end endpoint] -path_delay min -scenes $scene -group_path_count 1] 0] min $scene]
          replace_cell [get_full_name $inst] $lib_cell
          lassign [setup_room $output] room_after port_after cells_after
          set after [path_slack [lindex [find_timing_paths -to [get_property $path_end endpoint] -path_delay min -scenes $scene -group_path_count 1] 0] min $scene]
          if {$room_after < $cell_wires * $cells_after || $after <= $before} {
            replace_cell [get_full_name $inst] [lindex [get_lib_cells */$master] 0]
            incr undone
            continue
          }
          puts [format "hold eco: %s from %s to %s for %s at %s, %+.1f ps of hold" [get_full_name $inst] $master $stem$slower \
            $endpoint $scene [expr {$after - $before}]]
          incr swapped
          set placed 1
          break
        }
        if {$placed} {
          break
        }
      }
    }
    if {!$placed} {
      dict set skipped $endpoint "no pin of its path has the setup slack"
      continue
    }
    dict unset skipped $endpoint
    incr round_inserted
  }
  incr inserted $round_inserted
  puts "hold eco: round $round, $short endpoints under the target, $round_inserted delay cells or moves"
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
puts "hold eco: [expr {$inserted - $swapped}] delay cells, $swapped gates moved to a higher threshold voltage, $undone taken out or moved back again, [dict size $skipped] endpoints left, worst hold slack [format %.1f [worst min]] ps and setup slack [format %.1f [worst max]] ps before the new wires, routing violations $violations"
if {$violations != 0} {
  fail "$violations routing violations after the hold ECO"
}
write_db $::env(NVC_OUT)
