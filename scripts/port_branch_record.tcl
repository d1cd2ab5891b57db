foreach variable {NVC_CORNER NVC_LIBS NVC_ODB NVC_SDC NVC_OUT} {
  if {![info exists ::env($variable)]} {
    puts "FAIL port branch record: $variable is not set"
    exit 1
  }
}

set corner $::env(NVC_CORNER)
if {$corner ni {SS TT FF}} {
  puts "FAIL port branch record: NVC_CORNER is $corner, not SS, TT or FF"
  exit 1
}

proc fail {message} {
  puts "FAIL port branch record $::corner: $message"
  exit 1
}

# delivered mean early and late arrival, in ps
set delivered [expr {[info exists ::env(NVC_DELIVERED)] ? $::env(NVC_DELIVERED) : ""}]
if {$delivered ne "" && ([llength $delivered] != 2 || ![string is double -strict [lindex $delivered 0]] ||
                         ![string is double -strict [lindex $delivered 1]])} {
  fail "NVC_DELIVERED is '$delivered', not two numbers"
}

# one corner a session
foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)

# parasitics: the router's, or the placement estimate of the clock tree stage
# They come before the constraints, because the register of the port budgets is chosen by its clock arrival while
# the constraints are read, and again after them, so that the port loads are timed with them.
set spef [expr {[info exists ::env(NVC_SPEF)] ? $::env(NVC_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
  fail "no parasitics $spef"
}
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# functional constraints on the built tree, as sign-off reads them
unset -nocomplain ::env(NVC_SCAN_EN_FREE)
set ::clock_tree_built 1

# Where sign-off has judged this layout, NVC_REFERENCE names the register that its constraints took, and the
# port budgets count from that one.
set reference_source own
if {[info exists ::env(NVC_REFERENCE)] && $::env(NVC_REFERENCE) ne ""} {
  set reference [get_pins -quiet [string map {[ \\[ ] \\]} $::env(NVC_REFERENCE)]]
  if {[llength $reference] != 1} {
    fail "NVC_REFERENCE '$::env(NVC_REFERENCE)' names [llength $reference] pins, not one"
  }
  set reference_source signoff
  trace add variable ::outside write [list apply {{reference args} {
    set ::outside [list {*}[lrange $::outside 0 1] -reference_pin $reference]
  }} $reference]
}

# The derates and the register port's delays are kept as the constraints give them: the real arrivals are
# measured without the derates, and the delivered figures replace the port delays.
set derates {}
set port_delays {}
trace add execution set_timing_derate enter [list apply {{command operation} {
  lappend ::derates $command
}}]
foreach command {set_input_delay set_output_delay} {
  trace add execution $command enter [list apply {{command operation} {
    lappend ::port_delays $command
  }}]
}
read_sdc $::env(NVC_SDC)
foreach command {set_timing_derate set_input_delay set_output_delay} {
  foreach entry [trace info execution $command] {
    trace remove execution $command {*}$entry
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics $spef
} else {
  estimate_parasitics -placement
  set parasitics placement
}
if {![llength $derates]} {
  fail "[file tail $::env(NVC_SDC)] sets no timing derate"
}
set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
if {$unit ne "ps"} {
  fail "the time unit is $unit, not ps"
}

set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
  fail "[file tail $::env(NVC_SDC)] defines no clock clk"
}
foreach source [get_property $clock sources] {
  set driven [lmap pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $source]] {
    expr {[get_property $pin is_register_clock] ? $pin : [continue]}
  }]
  if {[llength $driven]} {
    fail "[get_full_name $source] drives [llength $driven] register clock pins with no tree between"
  }
}
set at [expr {[info exists ::outside] ? [lsearch $::outside -reference_pin] : -1}]
if {$at < 0} {
  fail "the port budgets have no reference register"
}
set reference [lindex $::outside [expr {$at + 1}]]
set reference_name [get_full_name $reference]
if {$reference_source eq "signoff" && $reference_name ne $::env(NVC_REFERENCE)} {
  fail "the port budgets count from $reference_name, not from $::env(NVC_REFERENCE)"
}

# registers of the clock tree
# As sign-off counts them: each register on its active edge of clk, less the macros and the clock gates, with
# the time of that edge taken off. The timer here does not count the memories as macros, so they are left out by
# their own property. The flops are those on the rising edge, which leaves out the scan lockup latches.
set sinks {}
set flops {}
set flop_pins {}
foreach edge {rise fall} {
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  set edge_triggered {}
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    dict set edge_triggered [get_full_name $pin] 1
  }
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[dict exists $sinks $name] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    dict set sinks $name [list $pin $edge $edge_time]
    if {$edge eq "rise" && [dict exists $edge_triggered $name]} {
      dict set flops $name [list $pin $edge $edge_time]
      dict set flop_pins [get_full_name $cell] $name
    }
  }
}
if {![dict size $flops]} {
  fail "no flop receives clk"
}
if {![dict exists $flops $reference_name]} {
  fail "the reference $reference_name is not a flop of clk"
}

# registers of u_regs
set registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match u_regs.* $name]} {
    if {![dict exists $flop_pins $name]} {
      fail "register $name is not a flop of clk"
    }
    dict set registers [dict get $flop_pins $name] $cell
  }
}
if {![dict size $registers]} {
  fail "no register of u_regs"
}
set register_cells [dict values $registers]
set other_cells [lmap cell [all_registers -cells] {
  expr {[string match u_regs.* [get_full_name $cell]] ? [continue] : $cell}
}]

# clock arrival at every register, early and late, from its active edge
proc arrivals {sinks} {
  set found {}
  dict for {name sink} $sinks {
    lassign $sink pin edge edge_time
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
      fail "$name has no arrival of clk"
    }
    dict set found $name [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
  }
  return $found
}
set derated [arrivals $sinks]

# real arrivals, with every derate at 1.0, then the constraints' derates again
proc worst_slack {} {
  get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack
}
set slack [worst_slack]
unset_timing_derate
set real [arrivals $flops]
foreach command $derates {
  eval $command
}
lassign [dict get $derated $reference_name] early late
if {abs([get_property $reference arrival_min_rise] - $early) > 1e-3 || abs([get_property $reference arrival_max_rise] - $late) > 1e-3 ||
    abs([worst_slack] - $slack) > 1e-3} {
  fail "the derates did not come back: $reference_name arrives at [get_property $reference arrival_min_rise], [get_property $reference arrival_max_rise] against $early, $late, worst slack [worst_slack] against $slack"
}

proc real_arrival {name} {
  lassign [dict get $::real $name] early late
  expr {($early + $late) / 2}
}

set out [open $::env(NVC_OUT).tmp w]
puts $out "corner $corner $unit parasitics $parasitics"
puts $out "database $::env(NVC_ODB)"

# the reference register and the mean of all flops
lassign [dict get $derated $reference_name] reference_early reference_late
set reference_real [real_arrival $reference_name]
puts $out [format "reference %s source %s early %.1f late %.1f real %.1f" $reference_name $reference_source \
  $reference_early $reference_late $reference_real]
set real_sum 0.0
set early_sum 0.0
set late_sum 0.0
dict for {name _} $flops {
  lassign [dict get $derated $name] early late
  set real_sum [expr {$real_sum + [real_arrival $name]}]
  set early_sum [expr {$early_sum + $early}]
  set late_sum [expr {$late_sum + $late}]
}
set count [dict size $flops]
puts $out [format "flops %d real %.1f early %.1f late %.1f" $count [expr {$real_sum / $count}] \
  [expr {$early_sum / $count}] [expr {$late_sum / $count}]]

# registers of u_regs against the reference
# A port input is captured on the register's early arrival and launched from the reference's late one, and read
# data the other way round.
set offsets {}
foreach name [lsort -dictionary [dict keys $registers]] {
  lassign [dict get $derated $name] early late
  set arrival [real_arrival $name]
  set offset [expr {$arrival - $reference_real}]
  lappend offsets $offset
  puts $out [format "register %s real %.1f early %.1f late %.1f offset %.1f input %.1f read_data %.1f" $name \
    $arrival $early $late $offset [expr {$early - $reference_late}] [expr {$late - $reference_early}]]
}
puts $out [format "registers %d offset min %.1f mean %.1f max %.1f" [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
  [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::max {*}$offsets]]

# worst paths, with the reconvergence credit from the timer's own report of each
# The report adds the credit to the required time of a setup check and takes it off that of a hold check, so the
# credit is written as the slack that it gives.
proc worst_paths {delay count args} {
  lrange [find_timing_paths {*}$args -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 $count-1
}

proc path_line {label check path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  format "path %s %s %.1f from %s to %s" $label $check [get_property $path slack] [get_full_name $start] [get_full_name $end]
}

proc credit {path delay} {
  set start [get_property $path startpoint]
  set from [expr {[$start is_top_level_port] ? $start : [get_cells -of_objects $start]}]
  with_output_to_variable report {
    report_checks -from $from -to [get_property $path endpoint] -path_delay $delay -format full_clock_expanded -digits 4
  }
  set credits [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$} $report]
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)$} $report]
  if {[llength $credits] != 2 || [llength $slacks] != 2} {
    fail "the path report from [get_full_name $start] gives [expr {[llength $credits] / 2}] reconvergence lines and [expr {[llength $slacks] / 2}] slacks"
  }
  if {abs([lindex $slacks 1] - [get_property $path slack]) > 0.01} {
    fail "the path report from [get_full_name $start] gives slack [lindex $slacks 1], not [get_property $path slack]"
  }
  expr {$delay eq "max" ? [lindex $credits 1] : 0.0 - [lindex $credits 1]}
}

proc port_path {label check arguments} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set path [lindex [worst_paths $delay 1 {*}$arguments] 0]
  if {$path eq ""} {
    fail "no $check path for $label"
  }
  puts $::out [format "%s crpr %.1f" [path_line $label $check $path] [credit $path $delay]]
  get_property $path slack
}

set inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {reg_ack reg_rdata[*]}]
set checks [expr {$corner eq "FF" ? {setup hold} : {setup}}]

proc register_port {prefix} {
  foreach check $::checks {
    set input [port_path ${prefix}input $check [list -from $::inputs -to $::register_cells]]
    set read_data [port_path ${prefix}read_data $check [list -from $::register_cells -to $::outputs]]
    port_path ${prefix}other_read_data $check [list -from $::other_cells -to $::outputs]
    puts $::out [format "sum %s%s %.1f" $prefix $check [expr {$input + $read_data}]]
  }
}
register_port ""

# internal paths into and out of u_regs
foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  foreach {label from to} [list into $other_cells $register_cells out_of $register_cells $other_cells] {
    set path [lindex [worst_paths $delay 1 -from $from -to $to] 0]
    if {$path eq ""} {
      fail "no $check path $label u_regs"
    }
    puts $out [path_line $label $check $path]
  }
}
if {$corner eq "SS"} {
  foreach {label from to} [list into $other_cells $register_cells out_of $register_cells $other_cells] {
    set paths [worst_paths max 5 -from $from -to $to]
    if {[llength $paths] != 5} {
      fail "[llength $paths] setup paths $label u_regs, not five"
    }
    set rank 0
    foreach path $paths {
      puts $out [regsub {^path (\S+)} [path_line $label setup $path] "worst \\1 [incr rank]"]
    }
  }
}

# port skew as sign-off reads it
# Each register's latency is midway between its early and late arrival, against their mean over the registers
# of the tree, latches included. The registers at ports capture from an input or launch to an output, over every
# port but the clock.
set latencies {}
dict for {name times} $derated {
  dict set latencies $name [expr {[tcl::mathop::+ {*}$times] / 2}]
}
set mean_latency [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set port_inputs [lmap port [all_inputs] {expr {[sta::is_clock_src [sta::get_port_pin $port]] ? [continue] : $port}}]
set at_ports {}
set at_register_port {}
foreach end [find_timing_paths -from $port_inputs -path_delay max -group_path_count 10000000] {
  if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
    set pin [get_full_name [get_property $end endpoint_clock_pin]]
    dict set at_ports $pin 1
  }
}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000] {
  if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
    dict set at_register_port [get_full_name [get_property $end endpoint_clock_pin]] 1
  }
}
set delayed {}
foreach end [find_timing_paths -path_delay max -group_path_count 10000000] {
  if {[$end is_output_delay] && ![sta::is_clock [get_property $end endpoint]]} {
    lappend delayed [get_property $end endpoint]
  }
}
if {![llength $delayed]} {
  fail "no output has a delay"
}
foreach pin [get_fanin -to $delayed -flat -startpoints_only] {
  dict set at_ports [get_full_name $pin] 1
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  dict set at_register_port [get_full_name $pin] 1
}
foreach {label pins} [list all $at_ports register_port $at_register_port] {
  set apart {}
  dict for {name _} $pins {
    if {[dict exists $latencies $name]} {
      lappend apart [list [expr {abs([dict get $latencies $name] - $mean_latency)}] $name]
    }
  }
  if {![llength $apart]} {
    fail "no flop at the ports ($label)"
  }
  lassign [lindex [lsort -real -decreasing -index 0 $apart] 0] skew name
  puts $out [format "port_skew %s %.1f at %s latency %.1f mean %.1f registers %d" $label $skew $name \
    [dict get $latencies $name] $mean_latency [llength $apart]]
}

# delivered figures
# The register port's delays count from the delivered mean early and late arrival as plain clk delays: the late
# one on the late side of each check (input -max, output -min), the early one on the other.
if {$delivered ne ""} {
  lassign $delivered delivered_early delivered_late
  puts $out [format "delivered early %.1f late %.1f" $delivered_early $delivered_late]

  # the budgets of the register port, as the constraints set them
  set budgets {}
  foreach command $port_delays {
    set words [lrange $command 1 end]
    set sides {max min}
    set values {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch -- $word {
        -clock - -reference_pin {
          incr index
        }
        -max - -min {
          set sides [string range $word 1 end]
        }
        default {
          if {![string match -* $word] || [string is double -strict $word]} {
            lappend values $word
          }
        }
      }
    }
    if {[llength $values] != 2} {
      fail "can't read the port delay '[string range $command 0 80]'"
    }
    lassign $values budget objects
    foreach port [get_ports -quiet $objects] {
      foreach side $sides {
        dict set budgets [get_full_name $port] $side $budget
      }
    }
  }
  foreach {direction ports} [list input $inputs output $outputs] {
    foreach port $ports {
      set name [get_full_name $port]
      foreach side {max min} {
        if {![dict exists $budgets $name $side]} {
          fail "the constraints give $name no -$side delay"
        }
        set budget [dict get $budgets $name $side]
        if {$direction eq "input"} {
          set_input_delay -clock clk -$side [expr {$budget + ($side eq "max" ? $delivered_late : $delivered_early)}] $port
        } else {
          set_output_delay -clock clk -$side [expr {$budget - ($side eq "max" ? $delivered_early : $delivered_late)}] $port
        }
      }
    }
  }
  register_port delivered_
} else {
  puts $out "delivered none"
}

puts $out "end"
close $out
file rename -force $::env(NVC_OUT).tmp $::env(NVC_OUT)
puts "PORT BRANCH $corner written to $::env(NVC_OUT)"
