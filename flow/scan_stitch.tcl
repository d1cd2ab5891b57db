# scan chains
# Chains are cut from vertical strips of equal flop count, west to east, and
# chain c runs on scan_in[c] and scan_out[c]. Inside its strip a chain climbs
# the west half and comes back down the east half, so both of its ends lie
# near the scan pins on the south edge.
set chain_count 24
set max_chain_length 700

set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# input pins that a net reaches directly or through buffers, and through
# inverters too when asked
proc buffered_loads {net {inverters 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] || ($inverters && [is_inverter $inst])} {
      set output_net [[signal_output $inst] getNet]
      if {$output_net ne "NULL"} {
        lappend loads {*}[buffered_loads $output_net $inverters]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set source [driver $net]
  odb::dbNet_destroy $net
  if {$source ne "NULL"} {
    set inst [$source getInst]
    set input [signal_input $inst]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL"} {
      remove_unloaded $input_net
    }
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# clock gate that drives an instance's clock pin, through buffers, or "" on
# the ungated branch
proc clock_gate_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  set source [driver [$pin getNet]]
  while {$source ne "NULL" && [is_buffer [$source getInst]]} {
    set source [driver [[signal_input [$source getInst]] getNet]]
  }
  if {$source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
    return [$source getInst]
  }
  return ""
}

# order of one half strip
# Flops of one root clock gate stay together, and inside it flops of one
# register clock gate, so that few shift paths cross between clock branches
# whose insertion delays differ; every such crossing costs hold buffers.
proc branch_order {entries decreasing} {
  set direction [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set leaf_sum {}
  set leaf_count {}
  set root_sum {}
  set root_count {}
  foreach entry $entries {
    lassign $entry inst x y leaf root
    dict incr leaf_count $leaf
    dict incr leaf_sum $leaf $y
    dict incr root_count $root
    dict incr root_sum $root $y
  }
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y leaf root
    set leaf_y [expr {double([dict get $leaf_sum $leaf]) / [dict get $leaf_count $leaf]}]
    set root_y [expr {double([dict get $root_sum $root]) / [dict get $root_count $root]}]
    lappend keyed [list $inst $y $leaf_y $leaf $root_y $root]
  }

  # stable sorts, the first key last
  set keyed [lsort $direction -real -index 1 $keyed]
  set keyed [lsort -index 3 $keyed]
  set keyed [lsort $direction -real -index 2 $keyed]
  set keyed [lsort -index 5 $keyed]
  set keyed [lsort $direction -real -index 4 $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" && [$master isSequential]} {
    if {![$inst isPlaced]} {
      error "scan flop [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set leaf [clock_gate_of $inst]
    set root $leaf
    while {$root ne "" && [set upper [clock_gate_of $root]] ne ""} {
      set root $upper
    }
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {$leaf eq "" ? "clk" : [$leaf getName]}] [expr {$root eq "" ? "clk" : [$root getName]}]]
  }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "no scan flops to stitch"
}
if {$flop_count > $chain_count * $max_chain_length} {
  error "$flop_count scan flops do not fit $chain_count chains of $max_chain_length"
}

# reset synchronizer
# Its second stage follows its first in the chain, so the first stage, which
# samples rst_n, feeds nothing but the second stage and never ends a chain.
set first_stages {}
foreach iterm [buffered_loads [port_net rst_n]] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend first_stages $inst
  }
}
if {[llength $first_stages] == 0} {
  error "no scan flop samples rst_n"
}
set second_stages {}
foreach first_stage $first_stages {
  set found {}
  foreach iterm [buffered_loads [[$first_stage findITerm QN] getNet] 1] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SI] ne "NULL"} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "the reset synchronizer's first stage [$first_stage getName] feeds [llength $found] flops, not one second stage"
  }
  dict set second_stages $first_stage [lindex $found 0]
}

# strips of equal count, west to east
set flops [lsort -real -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $flop_count) / $chain_count}]
  set last [expr {(($chain + 1) * $flop_count) / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set climb [branch_order [lrange $strip 0 [expr {$half - 1}]] 0]
  set descend [branch_order [lrange $strip $half end] 1]
  lappend orders [concat $climb $descend]
}

dict for {first_stage second_stage} $second_stages {
  set orders [lmap order $orders {lsearch -all -inline -exact -not $order $second_stage}]
  set orders [lmap order $orders {
    set index [lsearch -exact $order $first_stage]
    expr {$index < 0 ? $order : [linsert $order [expr {$index + 1}] $second_stage]}
  }]
}

set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $orders $chain]
  if {[llength $order] > $max_chain_length} {
    error "chain $chain would hold [llength $order] flops"
  }

  set previous [port_net "scan_in\[$chain\]"]
  set scan_in_loads [buffered_loads $previous]
  if {[llength $scan_in_loads] > 0} {
    error "scan_in\[$chain\] already drives [llength $scan_in_loads] pins"
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out is tied low in the netlist, perhaps behind buffers
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set root $tied
  while {$root ne "NULL" && [driver $root] ne "NULL" && [is_buffer [[driver $root] getInst]]} {
    set root [[signal_input [[driver $root] getInst]] getNet]
  }
  if {$root ne "NULL" && [driver $root] ne "NULL" && ![string match TIE* [[[[driver $root] getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [[[driver $root] getInst] getName], not by a constant"
  }
  set source [expr {$tied eq "NULL" ? "NULL" : [driver $tied]}]
  if {$source ne "NULL" && [is_buffer [$source getInst]]} {
    set buffer_input [signal_input [$source getInst]]
    set constant [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$constant ne "NULL"} {
      remove_unloaded $constant
    }
  } else {
    if {$tied ne "NULL"} {
      $port disconnect
      remove_unloaded $tied
    }

    # every output port keeps a buffer of its own
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $port connect $net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 2000}]
    $buffer setPlacementStatus PLACED
  }
  incr stitched [llength $order]
  puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
global_connect
puts "scan stitch: $stitched flops in $chain_count chains"

# spare cells, which join no chain
source $::env(NVC_SPARE_CELLS_TCL)
