foreach variable {NVC_ODB NVC_OUT NVC_LIBS NVC_SDC NVC_RCX_RULES NVC_SETUP_TARGET NVC_REGISTER_PORT_TARGET NVC_DELIVERED_TCL NVC_DELIVERED_TARGETS} {
  if {![info exists ::env($variable)]} {
    puts "FAIL threshold recovery: $variable is not set"
    exit 1
  }
}

foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)
set block [ord::get_db_block]
if {[info exists ::env(NVC_VARIANT_TCL)]} {
  source $::env(NVC_VARIANT_TCL)
}
set delivered_view [expr {[info exists ::variant] && [dict exists $::variant recovery_port_view] && [dict get $::variant recovery_port_view] eq "delivered"}]

# functional constraints at the slow corner, on extracted wires
# A logic cell that moves to a higher threshold voltage gets slower, while clock cells, registers and latches are
# left as they are, so setup is what can be lost and every hold check keeps or gains slack. The few cells that
# move the other way, on paths below the target, are checked for hold by sign-off.
set ::clock_tree_built 1
if {!$delivered_view} {
  read_sdc $::env(NVC_SDC)
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(NVC_RCX_RULES)
write_spef $::env(NVC_OUT).spef
read_spef $::env(NVC_OUT).spef

# The port budgets count from the register nearest the mean arrival, which the constraints pick when they are
# read. Read again on the extracted wires, they pick the register that sign-off picks, so that the port groups'
# targets are measured as sign-off measures them.
# In the delivered view they count instead from the mean early and late arrival over every flop, as numbers, as
# the delivered constraints do: a -max input delay and a -min output delay from the late mean, the others from
# the early one. The constraints are then read once only, since OpenSTA cannot replace a delay that had a
# reference pin.
source $::env(NVC_DELIVERED_TCL)
set delivered_figures {}
proc delivered_delay {command args} {
  set at [lsearch $args -reference_pin]
  if {!$::delivered_view || $at < 0} {
    return [uplevel 1 [list nvc_sdc_$command {*}$args]]
  }
  set args [lreplace $args $at [expr {$at + 1}]]
  set clock [lindex $args [expr {[lsearch $args -clock] + 1}]]
  if {![dict exists $::delivered_figures $clock]} {
    dict set ::delivered_figures $clock [lrange [delivered_arrival $clock] 0 1]
    puts "threshold recovery: delivered figures of $clock [format {%.1f ps early, %.1f ps late} {*}[dict get $::delivered_figures $clock]]"
  }
  lassign [dict get $::delivered_figures $clock] early late
  set value_at -1
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-clock"} {
      incr index
    } elseif {[string is double -strict $word]} {
      set value_at $index
      break
    }
  }
  set late_side [expr {("-max" in $args) == ($command eq "set_input_delay")}]
  if {$value_at < 0 || ("-max" in $args) == ("-min" in $args)} {
    error "threshold recovery: $command $args has no single side and value to count from the delivered figures"
  }
  set value [lindex $args $value_at]
  set shift [expr {$late_side ? $late : $early}]
  set value [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
  uplevel 1 [list nvc_sdc_$command {*}[lreplace $args $value_at $value_at $value]]
}
foreach command {set_input_delay set_output_delay} {
  rename $command nvc_sdc_$command
  interp alias {} $command {} delivered_delay $command
}
read_sdc $::env(NVC_SDC)
foreach command {set_input_delay set_output_delay} {
  interp alias {} $command {}
  rename nvc_sdc_$command $command
}
if {$delivered_view && ![dict size $delivered_figures]} {
  puts "FAIL threshold recovery: the constraints give no port delay against the mean arrival"
  exit 1
}

# worst setup slack in ps
proc worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

# port groups with targets of their own
# Sign-off read the paths from the input ports about 3 ps below this extraction, against about 1 ps for the
# rest, so those paths are held 4 ps higher. The register port's read data and its inputs keep the margin that a
# register-map change in spare cells needs (NVC_REGISTER_PORT_TARGET), since a metal change cannot make a cell
# faster.
set port_margin 4.0
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set other_inputs {}
foreach port [all_inputs] {
  if {![string match reg_* [get_name $port]]} {
    lappend other_inputs $port
  }
}
set port_groups [list \
  [list inputs [list -from $other_inputs] $port_margin] \
  [list register_in [list -from $register_inputs] [expr {$::env(NVC_REGISTER_PORT_TARGET) - $::env(NVC_SETUP_TARGET)}]] \
  [list register_out [list -to $register_outputs] [expr {$::env(NVC_REGISTER_PORT_TARGET) - $::env(NVC_SETUP_TARGET)}]]]

# The budgets of the other ports count from the register that sign-off picks on the final layout. Against this
# session's pick the paths of the reset synchronizer took 43 ps of clock reconvergence credit and against
# sign-off's 18 ps (run r37), and a pick beyond the first branches of the tree shares only the root. Where the
# variant asks for it, the paths of these ports, outputs too, keep that much more than the target.
if {[info exists ::variant] && [dict exists $::variant recovery_port_margin]} {
  set port_margin [dict get $::variant recovery_port_margin]
  set other_outputs [get_ports {feat_ready pcm_valid pcm_data[*] wld_ready}]
  set port_groups [list \
    [list inputs [list -from $other_inputs] $port_margin] \
    [list outputs [list -to $other_outputs] $port_margin] \
    {*}[lrange $port_groups 1 end]]
}

# In the delivered view no path earns reconvergence credit against the reference, and the targets are those of
# the delivered figures: the hand-off's zero with a margin for the other ports, the register port's +35 ps for its
# inputs, which earn no credit against sign-off's reference either, and for its read data the +35 ps less the
# credit that sign-off's reference gives them at the least (NVC_DELIVERED_TARGETS: other ports, register port
# inputs, read data).
if {$delivered_view} {
  lassign $::env(NVC_DELIVERED_TARGETS) other_target input_target output_target
  set target $::env(NVC_SETUP_TARGET)
  set other_outputs [get_ports {feat_ready pcm_valid pcm_data[*] wld_ready}]
  set port_groups [list \
    [list inputs [list -from $other_inputs] [expr {$other_target - $target}]] \
    [list outputs [list -to $other_outputs] [expr {$other_target - $target}]] \
    [list register_in [list -from $register_inputs] [expr {$input_target - $target}]] \
    [list register_out [list -to $register_outputs] [expr {$output_target - $target}]]]
}

# worst slack of a group less its margin, so that every group compares with the one target
proc group_worst {group} {
  lassign $group name selection margin
  set path_end [lindex [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -sort_by_slack] 0]
  return [expr {$path_end eq "" ? 1e30 : [$path_end slack] * 1e12 - $margin}]
}
proc worst_port_setup {} {
  set worst 1e30
  foreach group $::port_groups {
    set worst [expr {min($worst, [group_worst $group])}]
  }
  return $worst
}

set target $::env(NVC_SETUP_TARGET)
if {[info exists ::outside] && [set at [lsearch $::outside -reference_pin]] >= 0} {
  puts "threshold recovery: port budgets from [get_full_name [lindex $::outside $at+1]]"
}
set start_slack [worst_setup]
puts "threshold recovery: worst setup slack [format %.1f $start_slack] ps at the start, target $target ps"

# clock network
# Every buffer, inverter and clock gate between the clock port and the registers' clock pins stays as built, so
# that the insertion delay does not move.
set clock_cells {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $clock_cells [$inst getName]] || ![regexp {^(BUF|CKINV|INV|ICG)} $master]} {
        continue
      }
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
puts "threshold recovery: [dict size $clock_cells] clock network cells kept"

# candidates: logic cells on LVT or SLVT
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavor]} {
    continue
  }
  if {[dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    continue
  }
  # Clock gates keep their cells. Registers and latches only leave SLVT for LVT, which moves their clock pins'
  # load and their own checks by little.
  if {[regexp {^ICG} $base] || ([regexp {^(SDF|DFF|DHL|DLL)} $base] && $flavor ne "SL")} {
    continue
  }
  if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]] == 0} {
    continue
  }
  lappend candidates $inst
}
puts "threshold recovery: [llength $candidates] candidates on LVT or SLVT"

proc output_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {[string is double -strict $value] && $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}

proc flavor_of {inst} {
  regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavor
  return $flavor
}

proc set_flavor {inst flavor} {
  regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavor" master
  replace_cell [$inst getName] [get_lib_cells */$master]
}

# names of the timer's cells as the database spells them
# The database escapes the brackets of a register's bus bit and the timer does not, so the recovery of release 1.4
# matched no register by name when it took cells back. The square matches exactly, and where a path still misses
# once its own cells and loads are back, it also takes back the drivers of the path's side inputs, whose slews
# the timer merges at each output, and the registers beside the path's own on their clock nets.
set exact_reverts [expr {[info exists ::variant] && [dict exists $::variant recovery_reverts] && [dict get $::variant recovery_reverts] eq "exact"}]
proc cell_key {inst} {
  if {$::exact_reverts} {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ne "NULL"} {
      return [$db_inst getName]
    }
  }
  return [get_name $inst]
}

# paths below the target
# Logic cells on the worst paths move one step to a lower threshold voltage, a few paths at a time, until the
# target is met or a round gains nothing. Hold buffers stay as they are, since they must keep their delay.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && ![string match hold* [get_name $inst]]} {
      dict set cells [cell_key $inst] 1
    }
  }
  return [dict keys $cells]
}

# the cells on a path and every cell that loads one of its nets, whose input load slows the path too
proc path_loads {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL"} {
      dict set cells [cell_key $inst] 1
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        dict set cells [cell_key [$load instance]] 1
      }
    }
  }
  return [dict keys $cells]
}

# drivers of the side inputs of a path's cells, levels deep, and the registers on the clock nets of its start,
# its end and the port budgets' reference register
proc path_neighbours {path_end levels} {
  set cells {}
  set front {}
  foreach pin [[$path_end path] pins] {
    if {[$pin instance] ne "NULL"} {
      lappend front [$pin instance]
    }
  }
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach inst $front {
      foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} {
          continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
          set key [cell_key [$driver instance]]
          if {![dict exists $cells $key]} {
            dict set cells $key 1
            lappend next [$driver instance]
          }
        }
      }
    }
    set front $next
  }
  set registers [list [$path_end startpoint] [$path_end endpoint]]
  if {$::reference_pin ne ""} {
    lappend registers $::reference_pin
  }
  foreach pin $registers {
    if {[$pin instance] eq "NULL"} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "direction==input"] {
      set net [get_nets -quiet -of_objects $clock_pin]
      if {![string match */CLK [get_full_name $clock_pin]] || $net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        dict set cells [cell_key [$load instance]] 1
      }
    }
  }
  return [dict keys $cells]
}
set ::reference_pin ""
if {$exact_reverts && [info exists ::outside] && [set at [lsearch $::outside -reference_pin]] >= 0} {
  set ::reference_pin [lindex $::outside $at+1]
}
# paths that miss their target: every path below the target, and each port group's below its own
# Where the register port's paths are kept, every path of the port below its floor is taken, not only the worst
# at each endpoint: its 33 outputs gather hundreds of paths of nearly equal slack, and the second of them is
# never mended while the first stays the worst.
proc missing_paths {floor port_floors} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -slack_max $floor]
  foreach group $::port_groups {
    lassign $group name selection margin
    set per_endpoint 1
    if {$name in {register_in register_out} && [info exists ::variant] && [dict exists $::variant register_port_paths]} {
      set per_endpoint 20
    }
    lappend paths {*}[find_timing_paths -path_delay max {*}$selection -group_path_count [expr {100 * $per_endpoint}] \
      -endpoint_path_count $per_endpoint -sort_by_slack -slack_max [expr {[dict get $port_floors $name] + $margin}]]
  }
  return $paths
}
# Each port group keeps a floor of its own, so that one group's slack is never spent down to another's.
proc short_of {floor port_floors} {
  if {[worst_setup] < $floor} {
    return 1
  }
  foreach group $::port_groups {
    if {[group_worst $group] < [dict get $port_floors [lindex $group 0]]} {
      return 1
    }
  }
  return 0
}
proc floors_of {value} {
  set floors {}
  foreach group $::port_groups {
    dict set floors [lindex $group 0] $value
  }
  return $floors
}

proc report_groups {when} {
  foreach group $::port_groups {
    lassign $group name selection margin
    puts "threshold recovery: $when, port group $name [format %.1f [expr {[group_worst $group] + $margin}]] ps, target [format %.1f [expr {$::target + $margin}]] ps"
  }
}
report_groups "at the start"

# The hold ECO takes the flow's hold cells off the register port's input paths and puts back only what each
# path's hold needs, so such a path is short here by delay that it will not keep. Its cells stay as they are,
# since a lower threshold voltage there would only take hold slack that the ECO then buys back with setup.
set register_input_names [lmap port $register_inputs {get_full_name $port}]
proc hold_cell_port_path {path_end} {
  if {[get_full_name [$path_end startpoint]] ni $::register_input_names} {
    return 0
  }
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [string match hold* [get_name $inst]]} {
      return 1
    }
  }
  return 0
}

set port_target [floors_of $target]
set faster 0
set passed 0
for {set round 0} {$round < 40 && [short_of $target $port_target]} {incr round} {
  set steps 0
  set names {}
  foreach path_end [missing_paths $target $port_target] {
    if {[hold_cell_port_path $path_end]} {
      incr passed
      continue
    }
    foreach name [path_cells $path_end] {
      dict set names $name 1
    }
  }
  foreach name [dict keys $names] {
    if {1} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $clock_cells $name] || [$inst isDoNotTouch] || [string match spare_* $name]} {
        continue
      }
      # Registers on such paths step too, since their clock to output is a large part of a port path. Clock gates
      # and latches keep their cells.
      set master [[$inst getMaster] getName]
      if {[regexp {^(DHL|DLL|ICG)} $master] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavor]} {
        continue
      }
      set next [expr {$flavor eq "R" ? "L" : "SL"}]
      if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_$next]] == 0} {
        continue
      }
      set_flavor $inst $next
      incr steps
    }
  }
  incr faster $steps
  # A round with no cell left to step ends the mending: what misses then lies on registers or SLVT cells.
  if {$steps == 0} {
    break
  }
}
puts "threshold recovery: $passed register port input paths through hold cells left as they are"
puts "threshold recovery: $faster steps to a lower threshold voltage on paths below the target, worst setup slack [format %.1f [worst_setup]] ps, port groups [format %.1f [worst_port_setup]] ps past their targets"

# Where the layout still starts below the target, the worst slack must not fall further, and only cells whose
# paths all have slack beyond the target change.
set floor [expr {min($target, [worst_setup]) - 0.3}]
set port_floor {}
foreach group $port_groups {
  dict set port_floor [lindex $group 0] [expr {min($target, [group_worst $group]) - 0.3}]
}

# rounds from the cells with the most slack down
# A cell moves to RVT where its slack exceeds the target by the round's margin, else an SLVT cell tries LVT.
# Cells on paths that then miss the target go back, and stay there for the rounds that follow.
set kept {}

# Where the variant asks for it, cells on the register port's paths below the port's target keep their flavor:
# the rounds would otherwise slow every such path down to the worst of its group, and a run's worst path
# differs by some picoseconds from the next run's. In the delivered view the paths up to 25 ps over their
# group's target keep theirs too, because a path of six cells loses about 20 ps from SLVT to LVT, and the
# rounds guard only the group's worst path (run r42: the address decode into read_select went from +45.6 to
# +21.9 ps while the group's worst was +14).
set kept_cushion [expr {$delivered_view ? 25.0 : 0.0}]
if {[info exists ::variant] && [dict exists $::variant register_port_paths] && [dict get $::variant register_port_paths] eq "kept"} {
  foreach group $port_groups {
    lassign $group name selection margin
    if {$name ni {register_in register_out}} {
      continue
    }
    set kept_below [expr {$delivered_view ? $target + $margin + $kept_cushion : $::env(NVC_REGISTER_PORT_TARGET)}]
    foreach path_end [find_timing_paths -path_delay max {*}$selection -group_path_count 5000 -endpoint_path_count 20 \
      -slack_max $kept_below] {
      foreach cell [path_cells $path_end] {
        dict set kept $cell 1
      }
    }
  }
  puts "threshold recovery: [dict size $kept] cells on the register port's paths below its target kept"
}
set moved 0
foreach margin {80 50 30 15 8 4} {
  set changed {}
  foreach inst $candidates {
    set name [$inst getName]
    if {[dict exists $kept $name]} {
      continue
    }
    set flavor [flavor_of $inst]
    if {$flavor eq "R"} {
      continue
    }
    set slack [output_slack $inst]
    if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      if {$flavor eq "SL" && $slack > $target + $margin} {
        lappend changed [list $inst $flavor]
        set_flavor $inst L
      }
    } elseif {$slack > $target + $margin} {
      lappend changed [list $inst $flavor]
      set_flavor $inst R
    } elseif {$flavor eq "SL" && $slack > $target + $margin / 2.0} {
      lappend changed [list $inst $flavor]
      set_flavor $inst L
    }
  }
  set reverted 0
  set previous {}
  foreach entry $changed {
    lassign $entry inst flavor
    dict set previous [$inst getName] $flavor
  }
  set levels 0
  for {set pass 0} {$pass < 50 && [short_of $floor $port_floor]} {incr pass} {
    set back 0
    foreach path_end [missing_paths $floor $port_floor] {
      set names [path_loads $path_end]
      if {$levels > 0} {
        lappend names {*}[path_neighbours $path_end $levels]
      }
      foreach name $names {
        if {[dict exists $previous $name] && ![dict exists $kept $name]} {
          set_flavor [$block findInst $name] [dict get $previous $name]
          dict set kept $name 1
          incr back
        }
      }
    }
    incr reverted $back
    if {$back == 0} {
      if {!$exact_reverts || $levels >= 4} {
        break
      }
      incr levels
    }
  }
  if {[short_of $floor $port_floor]} {
    # the miss lies on no changed cell: take the whole round back
    dict for {name flavor} $previous {
      if {![dict exists $kept $name]} {
        set_flavor [$block findInst $name] $flavor
        dict set kept $name 1
        incr reverted
      }
    }
  }
  set moved [expr {$moved + [llength $changed] - $reverted}]
  puts "threshold recovery: margin $margin ps, [llength $changed] cells changed, $reverted taken back, worst setup slack [format %.1f [worst_setup]] ps"
}

report_groups "at the end"

# result by flavor
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavor] && [[$inst getMaster] getType] eq "CORE"} {
    dict incr counts $flavor
  }
}
puts "threshold recovery: $moved cells moved, worst setup slack [format %.1f [worst_setup]] ps, port groups [format %.1f [worst_port_setup]] ps past their targets; core cells RVT [dict get $counts R], LVT [dict get $counts L], SLVT [dict get $counts SL]"
set port_floor_below {}
dict for {name value} $port_floor {
  dict set port_floor_below $name [expr {$value - 0.05}]
}
if {[short_of [expr {$floor - 0.05}] $port_floor_below]} {
  puts "FAIL threshold recovery: worst setup slack [format %.1f [worst_setup]] ps is below where it started"
  exit 1
}
write_db $::env(NVC_OUT)
