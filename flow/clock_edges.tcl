# clock edges at the registers and inside the tree
# A register clock gate that drives its registers directly takes a larger size where its edge is slower than the
# aim, and gets a buffer back where even the largest is too slow. Clock buffers whose edge at their loads is slower
# than the aim take a larger size too. This runs once the lockup latches of the scan chains have joined the
# leaves. The aims leave room for the routed wires under the clock-tree transition limit.
set leaf_slew_aim 62.0
set tree_slew_aim 72.0
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
estimate_parasitics -placement

# slowest edge at the input pins of a net, ps at the slow corner
proc edge_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

set gates_resized 0
set buffers_restored 0
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set direct 1
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set direct 0
    }
  }
  if {!$direct} {
    continue
  }
  set sizes [lrange $gate_sizes [expr {[lsearch $gate_sizes [[$gate getMaster] getName]] + 1}] end]
  set start [[$gate getMaster] getName]
  while {[edge_slew $gated] > $leaf_slew_aim && [llength $sizes] > 0} {
    replace_cell [$gate getName] [lindex [get_lib_cells */[lindex $sizes 0]] 0]
    set sizes [lrange $sizes 1 end]
  }
  if {[edge_slew $gated] > $leaf_slew_aim} {
    replace_cell [$gate getName] [lindex [get_lib_cells */$start] 0]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0] -net [get_nets [$gated getName]] \
      -buffer_name leaf_buffer -net_name leaf_clock
    incr buffers_restored
  } elseif {[[$gate getMaster] getName] ne $start} {
    incr gates_resized
  }
}

# clock buffers, from the clock port down
set tree_cells {}
set front [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $tree_cells [$inst getName]] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set tree_cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
set buffers_resized 0
dict for {name inst} $tree_cells {
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavor]} {
    continue
  }
  set position [lsearch $buffer_sizes $size]
  if {$position < 0} {
    continue
  }
  set larger [lrange $buffer_sizes [expr {$position + 1}] end]
  while {[llength $larger] > 0 && [edge_slew [[$inst findITerm Y] getNet]] > $tree_slew_aim} {
    replace_cell $name [lindex [get_lib_cells */[lindex $larger 0]_ASAP7_75t_$flavor] 0]
    set larger [lrange $larger 1 end]
    incr buffers_resized
  }
}
estimate_parasitics -placement
puts "clock edges: $gates_resized register clock gates sized up, $buffers_restored leaf buffers put back, $buffers_resized steps up in clock buffers"
