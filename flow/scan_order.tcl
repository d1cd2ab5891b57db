# scan chain order against the built clock tree
# Chains keep their flops and ports. A shift path holds at the fast corner where the capture is clocked later
# than the launch by no more than a clock-to-QN, less the scan input's hold time, the uncertainty and the repair's
# margin, and the clock path that both flops share counts back its late less its early delay. So the order
# follows the tree, and a local search then trades scan wire against the shift paths that it keeps. A shift path
# left short gets a lockup latch.

# The flow sources this file inside a proc, and the procs below read these as globals.
foreach name {hold_corner hold_uncertainty scan_input_hold order_target unsafe_cost hold_buffer_delay search_neighbours
  search_passes segment_length dbu flop_data node_credit reference_early units chain_ends cost_cache} {
  upvar #0 $name $name
}

set chain_count 24
set hold_corner fast
set hold_uncertainty 8.0
set repair_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? double($::env(HOLD_SLACK_MARGIN)) : 10.0}]

# The scan input's hold time at the fast corner runs from about 4 to 10 ps over the tree's slews, and the
# estimate takes 8 ps.
set scan_input_hold 8.0

# The order aims 4 ps past the repair's margin. A lockup goes only where the timer, by either the placement's or
# the global route's parasitics, finds a shift path short of zero slack, or the estimate finds it 10 ps short.
# A smaller miss is left to the repair, whose delay cell is smaller and takes no clock. A lockup on every shift
# path under the margin, about 600 of them, took 13 ps of setup from the layout and left the threshold recovery
# no cell to change.
set order_target [expr {$repair_margin + 4.0}]
set lockup_target 0.0
set estimate_floor -10.0

# Where the variant gives a lockup target, a shift path under it takes a lockup latch in place of the repair's
# hold buffers, which the specification counts at scan inputs.
if {[info exists ::variant] && [dict exists $::variant scan_lockup_target]} {
  set lockup_target [dict get $::variant scan_lockup_target]
}

# A shift path under the order's target costs as much as this much scan wire (um), and the path from scan_in
# to the first flop a share of it for each hold buffer that it needs.
set unsafe_cost 50.0
set hold_buffer_delay 12.0
set search_neighbours 20
set search_passes 20
set segment_length 3
set lockup_master DLLx1_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flop_data {}
array unset node_credit

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_shift_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV|DLL)} [master_name $inst]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# scan inputs and scan outputs that a net reaches through buffers, inverters and lockup latches
proc shift_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_shift_cell $inst] && $pin in {A D}} {
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[shift_loads [$output getNet]]
      }
    } elseif {$pin eq "SI"} {
      lappend found [list flop $inst]
    }
  }
  return $found
}

# input pins that a net reaches directly or through buffers and inverters
proc buffered_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [master_name $inst]]} {
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[buffered_inputs [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# early and late arrivals of the rising clock edge at a pin at the hold corner, each edge of the pin a pair
proc corner_arrival {iterm} {
  with_output_to_variable report [list report_arrival -scene $::hold_corner -digits 3 [sta::db_to_sta_pin $iterm]]
  set times {}
  foreach line [split $report "\n"] {
    if {![regexp {^\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} [string trim $line] -> rise_early rise_late fall_early fall_late]} {
      continue
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend times $early $late
      }
    }
  }
  if {[llength $times] == 0} {
    error "scan order: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock arrival at corner $::hold_corner"
  }
  return $times
}

# scan flops
# Spare flops sit in no chain.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" \
        && ![string match spare_* [$inst getName]]} {
    dict set scan_flops $inst 0
  }
}

# chains as stitched
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan order: scan_in\[$chain\] drives nothing"
  }
  set net [$port getNet]
  set flops {}
  set head_net ""
  while 1 {
    set loads [shift_loads $net]
    if {[llength $loads] != 1} {
      error "scan order: chain $chain forks or stops after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "scan order: chain $chain reaches [$object getName]"
      }
      break
    }
    if {![dict exists $scan_flops $object] || [dict get $scan_flops $object] != 0} {
      error "scan order: chain $chain meets [$object getName] twice or outside the scan flops"
    }
    dict set scan_flops $object 1
    if {$head_net eq ""} {
      set head_net [[[$object findITerm SI] getNet] getName]
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    error "scan order: chain $chain holds no flop"
  }

  # The buffer of scan_out takes the new last flop.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_driver [driver_of [$out_port getNet]]
  if {$out_driver eq "NULL" || ![regexp {^(BUF|HB)} [master_name [$out_driver getInst]]]} {
    error "scan order: scan_out\[$chain\] has no buffer of its own"
  }
  dict set chains $chain [dict create flops $flops head_net $head_net out_input [[$out_driver getInst] findITerm A] \
    scan_in [pin_centre $port] scan_out [pin_centre $out_port]]
}
dict for {inst state} $scan_flops {
  if {$state == 0} {
    error "scan order: scan flop [$inst getName] lies on no chain"
  }
}

# reset synchronizer
# Its second stage stays right behind its first, so the first stage feeds nothing but the second.
set second_stages {}
foreach iterm [buffered_inputs [[$block findBTerm rst_n] getNet]] {
  set first [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "D" || ![dict exists $scan_flops $first]} {
    continue
  }
  set found {}
  foreach load [buffered_inputs [[$first findITerm QN] getNet]] {
    if {[[$load getMTerm] getName] eq "D" && [dict exists $scan_flops [$load getInst]]} {
      lappend found [$load getInst]
    }
  }
  if {[llength $found] != 1} {
    error "scan order: the reset synchronizer's first stage [$first getName] feeds [llength $found] flops"
  }
  dict set second_stages $first [lindex $found 0]
}

# parasitics of a global route
# The repair runs again after global routing, which moves clock arrivals against the placement's estimate by a
# few picoseconds and at the register clock gates by more, so the arrivals come from a global route of the tree.
global_route -allow_congestion
estimate_parasitics -global_routing

# clock tree at the hold corner
# Each flop keeps its early and late clock arrival, its clock path from the root and its launch, the early
# arrival at QN. The repair after this step rebuffers heavy QN nets, so no launch counts a clock-to-QN longer than
# the median of its cell. Each cell of the tree keeps its late less its early arrival, which two flops below it
# get back.
set clock_to_output {}
dict for {inst state} $scan_flops {
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    error "scan order: [$inst getName] has no clock"
  }
  lassign [corner_arrival $clock_pin] early late
  set output_early [tcl::mathfunc::min {*}[lmap {first second} [corner_arrival [$inst findITerm QN]] {set first}]]
  dict lappend clock_to_output [master_name $inst] [expr {$output_early - $early}]

  set path {}
  set net [$clock_pin getNet]
  while {$net ne "NULL" && [set source [driver_of $net]] ne "NULL"} {
    set cell [$source getInst]
    set path [linsert $path 0 [$cell getName]]
    if {![info exists node_credit([$cell getName])]} {
      lassign [corner_arrival $source] node_early node_late
      set node_credit([$cell getName]) [expr {$node_late - $node_early}]
    }
    set net NULL
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  dict set flop_data $inst [dict create early $early late $late measured $output_early path $path \
    position [centre $inst] nominal [expr {($early + $late) / 2}]]
}
set median_clock_to_output {}
dict for {master values} $clock_to_output {
  set values [lsort -real $values]
  dict set median_clock_to_output $master [lindex $values [expr {[llength $values] / 2}]]
}
set early_sum 0.0
dict for {inst data} $flop_data {
  set early [dict get $data early]
  set launch [expr {min([dict get $data measured], $early + [dict get $median_clock_to_output [master_name $inst]])}]
  dict set flop_data $inst launch $launch
  set early_sum [expr {$early_sum + $early}]
}

# The scan_in ports' delays count from a register near the mean arrival, with no clock path shared.
set reference_early [expr {$early_sum / [dict size $flop_data]}]

# hold slack of a shift path by the arrivals above
proc estimated_slack {from to} {
  set credit 0.0
  foreach a [dict get $::flop_data $from path] b [dict get $::flop_data $to path] {
    if {$a ne $b} {
      break
    }
    set credit $::node_credit($a)
  }
  return [expr {[dict get $::flop_data $from launch] - [dict get $::flop_data $to late] + $credit \
    - $::hold_uncertainty - $::scan_input_hold}]
}

# start order: the chain's part of the tree, depth first
# A unit is a flop, or the two stages of the reset synchronizer, and is ordered by its first flop.
proc tree_order {members depth} {
  set here {}
  set branches {}
  foreach unit $members {
    set path [dict get $::flop_data [lindex $::units $unit 0] path]
    if {[llength $path] <= $depth + 1} {
      lappend here [list [dict get $::flop_data [lindex $::units $unit 0] late] $unit]
    } else {
      dict lappend branches [lindex $path $depth+1] $unit
    }
  }
  set order [lmap entry [lsort -real -decreasing -index 0 $here] {lindex $entry 1}]
  set keyed {}
  dict for {node branch} $branches {
    set sum 0.0
    foreach unit $branch {
      set sum [expr {$sum + [dict get $::flop_data [lindex $::units $unit 0] nominal]}]
    }
    lappend keyed [list [expr {$sum / [llength $branch]}] $node $branch]
  }
  foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $keyed]] {
    lappend order {*}[tree_order [lindex $entry 2] [expr {$depth + 1}]]
  }
  return $order
}

# cost of one link: its scan wire in um, and the penalty where the shift path misses the order's target
# Units -1 and -2 stand for the ports scan_in and scan_out. The wire from scan_in costs nothing, since scan_in
# holds still in functional mode and a longer wire only adds to the first flop's hold margin.
proc link_cost {from to} {
  if {$from < 0 && $to < 0} {
    return 0.0
  }
  if {[info exists ::cost_cache($from,$to)]} {
    return $::cost_cache($from,$to)
  }
  if {$from == -1} {
    set start [dict get $::chain_ends scan_in]
  } else {
    set start [dict get $::flop_data [lindex $::units $from end] position]
  }
  if {$to == -2} {
    set end [dict get $::chain_ends scan_out]
  } else {
    set end [dict get $::flop_data [lindex $::units $to 0] position]
  }
  set cost [expr {$from == -1 ? 0.0 : double([distance $start $end]) / $::dbu}]
  if {$from >= 0 && $to >= 0 && [estimated_slack [lindex $::units $from end] [lindex $::units $to 0]] < $::order_target} {
    set cost [expr {$cost + $::unsafe_cost}]
  }
  if {$from == -1 && $to >= 0} {
    set head_slack [expr {$::reference_early - [dict get $::flop_data [lindex $::units $to 0] late] \
      - $::hold_uncertainty - $::scan_input_hold}]
    set cost [expr {$cost + $::unsafe_cost * max(0.0, $::order_target - $head_slack) / $::hold_buffer_delay}]
  }
  set ::cost_cache($from,$to) $cost
  return $cost
}

# local search: a run of up to segment_length units moves next to a near unit, or to either end of the chain,
# while that lowers the cost
proc improve {order} {
  set neighbours {}
  foreach unit $order {
    set here [dict get $::flop_data [lindex $::units $unit 0] position]
    set ranked {}
    foreach other $order {
      if {$other != $unit} {
        lappend ranked [list [distance $here [dict get $::flop_data [lindex $::units $other 0] position]] $other]
      }
    }
    dict set neighbours $unit [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 $::search_neighbours-1] {lindex $entry 1}]
  }

  set sequence [concat -1 $order -2]
  for {set pass 0} {$pass < $::search_passes} {incr pass} {
    set moves 0
    for {set length 1} {$length <= $::segment_length} {incr length} {
      for {set start 1} {$start + $length < [llength $sequence]} {incr start} {
        set last [expr {$start + $length - 1}]
        set first_unit [lindex $sequence $start]
        set last_unit [lindex $sequence $last]
        set before [lindex $sequence $start-1]
        set after [lindex $sequence $last+1]
        set saving [expr {[link_cost $before $first_unit] + [link_cost $last_unit $after] - [link_cost $before $after]}]
        set segment [lrange $sequence $start $last]
        set rest [lreplace $sequence $start $last]
        set best 1e-6
        set best_index -1
        foreach other [concat [lsort -unique [concat [dict get $neighbours $first_unit] [dict get $neighbours $last_unit]]] -1 -2] {
          if {$other in $segment} {
            continue
          }
          set index [lsearch -exact -integer $rest $other]
          foreach slot [list $index [expr {$index + 1}]] {
            if {$slot < 1 || $slot >= [llength $rest]} {
              continue
            }
            set left [lindex $rest $slot-1]
            set right [lindex $rest $slot]
            set gain [expr {$saving - [link_cost $left $first_unit] - [link_cost $last_unit $right] + [link_cost $left $right]}]
            if {$gain > $best} {
              set best $gain
              set best_index $slot
            }
          }
        }
        if {$best_index >= 0} {
          set sequence [linsert $rest $best_index {*}$segment]
          incr moves
        }
      }
    }
    if {$moves == 0} {
      break
    }
  }
  return [lrange $sequence 1 end-1]
}

proc scan_wire {chain_data flops} {
  set total 0
  set previous [dict get $chain_data scan_in]
  foreach inst $flops {
    set here [centre $inst]
    incr total [distance $previous $here]
    set previous $here
  }
  incr total [distance $previous [dict get $chain_data scan_out]]
  return [expr {double($total) / $::dbu}]
}

# new order of each chain
set new_orders {}
set clock_nets {}
set second_set [dict values $second_stages]
dict for {chain chain_data} $chains {
  set units {}
  foreach inst [dict get $chain_data flops] {
    if {$inst in $second_set} {
      continue
    }
    if {[dict exists $second_stages $inst]} {
      set second [dict get $second_stages $inst]
      if {$second ni [dict get $chain_data flops]} {
        error "scan order: [$second getName] is not in the chain of [$inst getName]"
      }
      lappend units [list $inst $second]
    } else {
      lappend units [list $inst]
    }
  }
  set chain_ends $chain_data
  array unset cost_cache
  set members {}
  for {set unit 0} {$unit < [llength $units]} {incr unit} {
    lappend members $unit
  }
  set order [improve [tree_order $members -1]]
  dict set new_orders $chain [concat {*}[lmap unit $order {lindex $units $unit}]]
  dict set clock_nets $chain [llength [lsort -unique [lmap inst [dict get $chain_data flops] {
    lindex [dict get $flop_data $inst path] end
  }]]]
}

# old shift connections out
# Buffers, inverters and latches left without a load go with them. The net that fed the first flop stays, with
# any buffer of the scan_in port on it.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set source [driver_of $net]
  if {$source eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$source getInst]
  if {![is_shift_cell $inst]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

set freed {}
set heads {}
dict for {chain chain_data} $chains {
  foreach inst [dict get $chain_data flops] {
    set pin [$inst findITerm SI]
    lappend freed [[$pin getNet] getName]
    $pin disconnect
  }
  set out_input [dict get $chain_data out_input]
  lappend freed [[$out_input getNet] getName]
  $out_input disconnect
  lappend heads [dict get $chain_data head_net]
}
set cell_count [llength [$block getInsts]]
foreach name [lsort -unique $freed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && $name ni $heads} {
    remove_unloaded $net
  }
}
set removed_cells [expr {$cell_count - [llength [$block getInsts]]}]

# new shift connections
dict for {chain chain_data} $chains {
  set previous [$block findNet [dict get $chain_data head_net]]
  foreach inst [dict get $new_orders $chain] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [dict get $chain_data out_input] connect $previous
}

# lockup latches
# The lower of the timer's hold slacks at each scan input, by the global route and by the placement's estimate,
# less what a launch gains from a clock-to-QN over its cell's median, decides. The latch is transparent while the
# clock is low and sits on the launching flop's clock net, so it passes the bit half a period after the launch.
set lockup_object [[ord::get_db] findMaster $lockup_master]
if {$lockup_object eq "NULL"} {
  error "scan order: the libraries have no $lockup_master"
}
global_route -allow_congestion
estimate_parasitics -global_routing
set routed_slack {}
dict for {chain chain_data} $chains {
  foreach capture [lrange [dict get $new_orders $chain] 1 end] {
    dict set routed_slack $capture [get_property [sta::db_to_sta_pin [$capture findITerm SI]] slack_min]
  }
}
estimate_parasitics -placement

set lockups {}
set differences {}
dict for {chain chain_data} $chains {
  set order [dict get $new_orders $chain]
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    set slack [get_property [sta::db_to_sta_pin [$capture findITerm SI]] slack_min]
    set slack [expr {min($slack, [dict get $routed_slack $capture])}]
    set launch_data [dict get $flop_data $launch]
    set slack [expr {$slack - ([dict get $launch_data measured] - [dict get $launch_data launch])}]
    set estimate [estimated_slack $launch $capture]
    lappend differences [expr {$slack - $estimate}]
    # the reset synchronizer's first stage must feed its second stage alone
    if {[dict exists $second_stages $launch]} {
      continue
    }
    if {$slack < $lockup_target || $estimate < $estimate_floor} {
      dict lappend lockups $chain [list $launch $capture]
    }
  }
}

set lockup_count 0
dict for {chain pairs} $lockups {
  foreach pair $pairs {
    lassign $pair launch capture
    set name "scan_lockup_$lockup_count"
    set latch [odb::dbInst_create $block $lockup_object $name]
    set latch_net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm D] connect [[$launch findITerm QN] getNet]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $latch_net
    set scan_pin [$capture findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $latch_net
    lassign [$launch getLocation] x y
    $latch setOrient [$launch getOrient]
    $latch setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
    $latch setPlacementStatus PLACED
    incr lockup_count
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# report
set total_before 0.0
set total_after 0.0
dict for {chain chain_data} $chains {
  set before [scan_wire $chain_data [dict get $chain_data flops]]
  set after [scan_wire $chain_data [dict get $new_orders $chain]]
  set total_before [expr {$total_before + $before}]
  set total_after [expr {$total_after + $after}]
  set chain_lockups [expr {[dict exists $lockups $chain] ? [llength [dict get $lockups $chain]] : 0}]
  puts [format "scan order: chain %2d, %d flops on %d clock nets, %d lockups, scan wire %.0f um before, %.0f um after" \
    $chain [llength [dict get $chain_data flops]] [dict get $clock_nets $chain] $chain_lockups $before $after]
}
set differences [lsort -real $differences]
puts [format "scan order: %d flops in %d chains, %d lockup latches, %d old shift cells removed, scan wire %.0f um before, %.0f um after" \
  [dict size $scan_flops] $chain_count $lockup_count $removed_cells $total_before $total_after]
puts [format "scan order: timer less estimate over %d shift paths, %.1f to %.1f ps, median %.1f ps" \
  [llength $differences] [lindex $differences 0] [lindex $differences end] [lindex $differences [expr {[llength $differences] / 2}]]]
