# register port branch
# The registers of u_regs both capture from the register port's pins and launch its read data, so a shift of their
# clock moves setup slack between the two sides, and the read data's other sources that are clocked without a
# gate join them. They get a branch of their own: leaf buffers that clock only them, clustered by place, under
# branch buffers that tap the tree at the net that feeds most of their present leaves, or up to five levels
# nearer the root. A branch that parts low keeps more of the tree in common with sign-off's reference register, and so
# more reconvergence credit. The tap and the sizes are chosen once the rest of the tree is final (register_port_tune).
if {[dict exists $::variant register_port_clock]} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set leaf_master [$db findMaster [dict get $::variant register_port_clock]]
  if {$leaf_master eq "NULL"} {
    error "register port clock: no cell [dict get $::variant register_port_clock]"
  }
  set leaf_sinks [dict get $::variant register_port_leaf_sinks]
  set branch_fanout 12
  set pattern {^u_regs\.}
  if {[dict exists $::variant register_port_sources]} {
    set pattern "$pattern|[dict get $::variant register_port_sources]"
  }

  # branch registers and the nets above their present leaves
  # A source behind a register clock gate keeps its gate, and with it its place in the tree.
  set port_registers {}
  set parents {}
  set gated {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $pattern [$inst getName]] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      error "register port clock: [$inst getName] has no clock"
    }
    set leaf_driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
      }
    }
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
      if {[regexp {^u_regs\.} [$inst getName]]} {
        error "register port clock: [$inst getName] is not clocked by a clock buffer"
      }
      lappend gated [$inst getName]
      continue
    }
    lappend port_registers $inst
    dict set ::register_port_names [$inst getName] 1
    dict incr parents [[[$leaf_driver findITerm A] getNet] getName]
  }
  if {[llength $port_registers] == 0} {
    error "register port clock: u_regs has no registers"
  }
  if {[llength $gated]} {
    puts "register port clock: [llength $gated] sources behind clock gates stay, [lrange $gated 0 4]"
  }

  # tap candidates: the net above most present leaves, then the nets nearer the root
  set tap [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]]
  set taps [list $tap]
  for {set level 0} {$level < 5} {incr level} {
    set driver ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set tap [[$driver findITerm A] getNet]
    lappend taps $tap
  }

  # leaf clusters by place, halving the longer side until each holds few enough registers
  proc split_registers {registers limit} {
    if {[llength $registers] <= $limit} {
      return [list $registers]
    }
    set xs [lmap inst $registers {lindex [$inst getLocation] 0}]
    set ys [lmap inst $registers {lindex [$inst getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
      set difference [expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}]
      expr {$difference != 0 ? ($difference < 0 ? -1 : 1) : [string compare [$a getName] [$b getName]]}
    }} $axis] $registers]
    set half [expr {[llength $sorted] / 2}]
    concat [split_registers [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_registers [lrange $sorted $half end] $limit]
  }
  proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
  }

  set leaves {}
  set index 0
  foreach cluster [split_registers $port_registers $leaf_sinks] {
    set leaf [odb::dbInst_create $block $leaf_master clkbuf_register_port_leaf_$index]
    set net [odb::dbNet_create $block clknet_register_port_leaf_$index]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    foreach inst $cluster {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
    }
    $leaf setLocation {*}[centre $cluster]
    $leaf setPlacementStatus PLACED
    lappend leaves $leaf
    incr index
  }
  set index 0
  foreach group [split_registers $leaves $branch_fanout] {
    set branch [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clkbuf_register_port_$index]
    set net [odb::dbNet_create $block clknet_register_port_$index]
    $net setSigType CLOCK
    [$branch findITerm A] connect [lindex $taps 0]
    [$branch findITerm Y] connect $net
    foreach leaf $group {
      [$leaf findITerm A] connect $net
    }
    $branch setLocation {*}[centre $group]
    $branch setPlacementStatus PLACED
    lappend ::register_port_branches [$branch getName]
    incr index
  }

  # clock buffers left without loads go, up the tree
  set emptied 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] eq "NULL"} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[[[$inst findITerm A] getNet] getSigType] ne "CLOCK" || $output eq "NULL"} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr emptied
        set found 1
      }
    }
  }
  global_connect
  set ::register_port_taps [lmap tap $taps {$tap getName}]
  set ::register_port_leaves [lmap leaf $leaves {$leaf getName}]
  puts "register port clock: [llength $port_registers] registers on [llength $leaves] leaves under [llength $::register_port_branches] branch buffers, $emptied emptied clock buffers removed"
}

# branch tap and size
# Run once the rest of the tree has its final sizes and the SRAM clocks their advance, since both move the mean.
# The offset is the branch registers' mean arrival, midway between early and late, less that of every other flop,
# at each corner of the session. The rest of the tree hardly moves with the branch, so its mean is taken once.
# The fast corner binds, since the read data's hold there limits how early the branch can be, while the tree's
# registers that sit behind clock gates arrive relatively later at the slow corner. The tap nearest the leaves
# that reaches the fast aim wins, with the sizes that come nearest to it, as long as the slow corner stays within
# its floor and the edges within the tree's slew aims.
proc midway_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "register port clock: no arrival of clk at [get_full_name $pin] at $scene"
  }
  expr {($early + $late) / 2}
}

proc mean_arrivals {pins} {
  set means {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [midway_arrival $pin $scene]}]
    }
    dict set means $scene [expr {$sum / [llength $pins]}]
  }
  return $means
}

proc register_port_offsets {} {
  estimate_parasitics -placement
  set offsets {}
  dict for {scene mean} [mean_arrivals $::register_port_pins] {
    dict set offsets $scene [expr {$mean - [dict get $::register_port_rest $scene]}]
  }
  return $offsets
}

proc worst_edge {nets} {
  set slew 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
      }
    }
  }
  return $slew
}

proc register_port_tune {} {
  if {![dict exists $::variant register_port_clock]} {
    return
  }
  set block [ord::get_db_block]
  set branches [lmap name $::register_port_branches {$block findInst $name}]
  set leaves [lmap name $::register_port_leaves {$block findInst $name}]
  set branch_nets [lmap branch $branches {[$branch findITerm Y] getNet}]
  set leaf_nets [lmap leaf $leaves {[$leaf findITerm Y] getNet}]
  lassign [dict get $::variant register_port_offset] fast_aim slow_floor
  set slew_aim 72.0
  set leaf_slew_aim 62.0
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::register_port_pins {}
  set rest {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_memory] || [string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    if {[dict exists $::register_port_names [[sta::sta_to_db_inst $inst] getName]]} {
      lappend ::register_port_pins $pin
    } else {
      lappend rest $pin
    }
  }
  if {[llength $::register_port_pins] != [dict size $::register_port_names]} {
    error "register port clock: [llength $::register_port_pins] of [dict size $::register_port_names] branch registers timed"
  }
  set ::register_port_rest [mean_arrivals $rest]
  set scenes [dict keys $::register_port_rest]
  if {[llength $scenes] != 2} {
    error "register port clock: the session has corners $scenes, not a slow and a fast one"
  }
  lassign [lsort -real -decreasing -stride 2 -index 1 $::register_port_rest] slow_scene slow_mean fast_scene fast_mean
  puts [format "register port clock: mean arrival of the other flops %.1f ps at %s, %.1f ps at %s" $slow_mean $slow_scene $fast_mean $fast_scene]

  proc resize {insts size} {
    foreach inst $insts {
      replace_cell [$inst getName] [lindex [get_lib_cells */${size}] 0]
    }
  }
  proc retap {branches net} {
    foreach branch $branches {
      [$branch findITerm A] disconnect
      [$branch findITerm A] connect $net
    }
  }

  # The tap's driver is sized for its former loads. With the branch buffers' inputs as well, it is taken up
  # to the smallest size of its kind that holds the tap's own edge to the branch's aim.
  proc driver_sizes {master} {
    set sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size flavor] || [lsearch $sizes $size] < 0} {
      return [list $master]
    }
    return [lmap larger [lrange $sizes [lsearch $sizes $size] end] {string cat $larger _ASAP7_75t_ $flavor}]
  }

  # LVT buffers are faster at SS against FF than the RVT clock gates of the rest of the tree, so a branch of
  # them that is early at FF is far earlier at SS. RVT buffers narrow that, and the smaller sizes fill the steps
  # between taps.
  set choice {}
  foreach tap_name $::register_port_taps {
    set tap_net [$block findNet $tap_name]
    set tap_drivers [lmap iterm [list [$tap_net getFirstOutput]] {expr {$iterm eq "NULL" ? [continue] : [$iterm getInst]}}]
    set driver_master [lmap driver $tap_drivers {[$driver getMaster] getName}]
    retap $branches $tap_net
    foreach flavor {L R} {
      foreach leaf_size {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f} {
        resize $leaves ${leaf_size}_ASAP7_75t_$flavor
        set leaf_edge [worst_edge $leaf_nets]
        if {$leaf_edge > $leaf_slew_aim} {
          puts [format "register port clock: leaves %s_%s, edge %.1f ps at the registers, over the aim" $leaf_size $flavor $leaf_edge]
          continue
        }
        foreach size {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx4 BUFx3 BUFx2} {
          resize $branches ${size}_ASAP7_75t_$flavor
          if {[worst_edge $branch_nets] > $slew_aim} {
            continue
          }
          set fits 0
          foreach driver_size [driver_sizes $driver_master] {
            resize $tap_drivers $driver_size
            if {[worst_edge [list $tap_net]] <= $slew_aim} {
              set fits 1
              break
            }
          }
          if {!$fits} {
            resize $tap_drivers $driver_master
            continue
          }
          set slew [worst_edge [concat [list $tap_net] $branch_nets]]
          set offsets [register_port_offsets]
          set slow [dict get $offsets $slow_scene]
          set fast [dict get $offsets $fast_scene]
          puts [format "register port clock: tap %s (%s), %s, branch %s, leaves %s, offset %.1f ps at the slow corner, %.1f ps at the fast corner, edges %.1f and %.1f ps" \
            $tap_name $driver_size $flavor $size $leaf_size $slow $fast $slew [worst_edge $leaf_nets]]
          resize $tap_drivers $driver_master
          # An option early at both corners wins over any other.
          set early [expr {$slow < 0 && $fast < 0}]
          if {$slow >= $slow_floor && (![llength $choice] || $early > [lindex $choice 5] || \
            ($early == [lindex $choice 5] && abs($fast - $fast_aim) < abs([lindex $choice 4] - $fast_aim)))} {
            set choice [list $tap_name ${size}_ASAP7_75t_$flavor ${leaf_size}_ASAP7_75t_$flavor $slow $fast $early \
              $driver_size]
          }
        }
      }
    }
    if {[llength $choice] && [lindex $choice 0] eq $tap_name && abs([lindex $choice 4] - $fast_aim) <= 2.0} {
      break
    }
  }
  if {![llength $choice]} {
    error "register port clock: no tap and size keep the branch's edges within their aims and the slow corner above $slow_floor ps"
  }
  lassign $choice tap_name size leaf_size slow fast early driver_size
  set tap_net [$block findNet $tap_name]
  retap $branches $tap_net
  resize $branches $size
  resize $leaves $leaf_size
  resize [lmap iterm [list [$tap_net getFirstOutput]] {expr {$iterm eq "NULL" ? [continue] : [$iterm getInst]}}] $driver_size
  puts [format "register port clock: branch %s on %s (driver %s), leaves %s, offset %.1f ps at the fast corner against an aim of %.1f ps, %.1f ps at the slow corner" \
    $size $tap_name $driver_size $leaf_size $fast $fast_aim $slow]
}
