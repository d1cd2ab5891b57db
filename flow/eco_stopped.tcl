# STATUS.STOPPED and the ID version on the routed release 1.0 database
# The cells come from the cones that the resynthesized netlist adds (NVC_EDIT). They go into free sites near
# the pins that they join, and no cell of the base moves. Fill gives way where a new cell lands.
foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)
set ::clock_tree_built 1
read_sdc $::env(NVC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(NVC_EDIT)

set out $::env(NVC_OUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "FAIL eco: $message"
  exit 1
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no cell $name"
  }
  return $master
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_fill {inst} {
  return [string match {FILLER_*} [$inst getName]]
}

# The global router follows the edits from here on, so that only the nets that they touch are routed again.
set_routing_layers -signal M2-M7
global_route -start_incremental

# the register port's clock branch
# STOPPED must see the stop and the start while every root clock gate is off, so it takes the leaf that clocks
# CFG_ERROR, which is set and cleared by the same writes.
set status_flop [$block findInst {u_regs.cfg_error$_SDFFE_PP0P_}]
if {$status_flop eq "NULL"} {
  fail "no CFG_ERROR register"
}
set clock_net [[$status_flop findITerm CLK] getNet]
set stage [driver_of $clock_net]
while {$stage ne "NULL"} {
  set cell [[$stage getInst] getMaster]
  if {[string match {ICG*} [$cell getName]]} {
    fail "[$clock_net getName] lies behind the clock gate [[$stage getInst] getName]"
  }
  set input [lindex [lmap iterm [[$stage getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set stage [driver_of [$input getNet]]
}
puts "clock leaf [$clock_net getName]: [llength [$clock_net getITerms]] pins"

# setup slack of each net of the base that a new pin can take, before the edits
# A new load on a net with little slack would slow the paths of the base through it, so such a tap gets a
# buffer beside the net's driver.
set tap_slack_limit 60.0
estimate_parasitics -placement
foreach entry $eco_cells {
  foreach {pin nets} [lindex $entry 2] {
    foreach name $nets {
      if {[string match {eco_net_*} $name] || [info exists net_slack($name)]} {
        continue
      }
      set driver [driver_of [net_named $name]]
      set net_slack($name) [expr {$driver eq "NULL" ? inf : [get_property [sta::db_to_sta_pin $driver] slack_max]}]
    }
  }
}

# new nets and cells
foreach name $eco_nets {
  odb::dbNet_create $block $name
}

set new_cells {}
foreach entry $eco_registers {
  lassign $entry name master output data
  set inst [odb::dbInst_create $block [master_of $master] $name]
  [$inst findITerm QN] connect [net_named $output]
  [$inst findITerm D] connect [net_named $data]
  [$inst findITerm CLK] connect $clock_net
  set pins_of($name) [list QN $output D $data]
  lappend new_cells $inst
}
foreach entry $eco_cells {
  lassign $entry name master pins source
  set inst [odb::dbInst_create $block [master_of $master] $name]
  set pins_of($name) $pins
  lappend new_cells $inst
  foreach {pin nets} $pins {
    if {[llength $nets] == 1} {
      [$inst findITerm $pin] connect [net_named $nets]
    }
  }
}

# the read data of the changed bits come from the new cones
set touched_nets {}
foreach entry $eco_moves {
  lassign $entry port buffer pin old root
  set iterm [[$block findInst $buffer] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} {
    fail "$buffer/$pin is on [[$iterm getNet] getName], not on $old"
  }
  $iterm disconnect
  $iterm connect [net_named $root]
  lappend touched_nets $old
}

# targets
# Each new cell aims at the mean place of the placed pins of its nets, its new neighbours' aims included.
proc placed {inst} {
  return [expr {[lsearch {PLACED FIRM LOCKED FIXED} [$inst getPlacementStatus]] >= 0}]
}

proc pin_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $skip && [placed $inst]} {
      lappend points [center $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set all_points {}
foreach inst $new_cells {
  set fixed($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend fixed($inst) {*}[pin_points $net $inst]
    }
  }
  lappend all_points {*}$fixed($inst)
}
foreach inst $new_cells {
  set aim($inst) [expr {[llength $fixed($inst)] ? [mean $fixed($inst)] : [mean $all_points]}]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set points $fixed($inst)
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [info exists aim($neighbour)]} {
          lappend points $aim($neighbour)
        }
      }
    }
    if {[llength $points]} {
      set aim($inst) [mean $points]
    }
  }
}

# pins that several nets of the base can serve take the one whose driver is nearest
set taps {}
foreach inst $new_cells {
  foreach {pin nets} $pins_of([$inst getName]) {
    if {[string match {eco_net_*} [lindex $nets 0]]} {
      continue
    }
    set best [lindex $nets 0]
    set best_distance inf
    foreach candidate $nets {
      set driver [driver_of [net_named $candidate]]
      if {$driver eq "NULL"} {
        continue
      }
      set gap [distance [center [$driver getInst]] $aim($inst)]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $candidate
      }
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    if {$net_slack($best) >= $tap_slack_limit} {
      $iterm connect [net_named $best]
      continue
    }
    if {![info exists tap_of($best)]} {
      set name eco_tap_[llength $taps]
      set buffer [odb::dbInst_create $block [master_of BUFx2_ASAP7_75t_R] $name]
      set tap_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect [net_named $best]
      [$buffer findITerm Y] connect $tap_net
      set aim($buffer) [center [[driver_of [net_named $best]] getInst]]
      set tap_of($best) $tap_net
      lappend taps $buffer
      puts [format "tap %s on %s, %.1f ps of setup slack" $name $best $net_slack($best)]
    }
    $iterm connect $tap_of($best)
  }
}

# free sites
# Each row lists the spans that cells hold; fill can give way, other cells can't.
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set row_bottom [lindex $rows 0 0]
set row_height [expr {[[[lindex $rows 0 1] getBBox] yMax] - $row_bottom}]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
foreach entry $rows {
  lassign $entry bottom row
  set index [expr {($bottom - $row_bottom) / $row_height}]
  set row_of($index) $row
  set held($index) {}
}
set row_count [llength $rows]

proc row_range {box} {
  upvar #0 row_bottom bottom row_height height row_count count
  set first [expr {max(0, ([$box yMin] - $bottom) / $height)}]
  set last [expr {min($count - 1, ([$box yMax] - 1 - $bottom) / $height)}]
  return [list $first $last]
}

foreach inst [$block getInsts] {
  if {![placed $inst]} {
    continue
  }
  set box [$inst getBBox]
  lassign [row_range $box] first last
  for {set index $first} {$index <= $last} {incr index} {
    if {[is_fill $inst]} {
      lappend fill_in($index) [list [$box xMin] [$box xMax] $inst]
    } else {
      lappend held($index) [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign [row_range $box] first last
  for {set index $first} {$index <= $last} {incr index} {
    lappend held($index) [list [$box xMin] [$box xMax]]
  }
}

# the nearest free span that fits, searched over 20 rows each way
proc free_place {width aim} {
  upvar #0 row_bottom bottom row_height height row_count count row_of row_of held held site_width site
  lassign $aim aim_x aim_y
  set aim_row [expr {int(($aim_y - $bottom) / $height)}]
  set best {}
  set best_cost inf
  for {set offset 0} {$offset <= 20} {incr offset} {
    foreach index [lsort -unique [list [expr {$aim_row - $offset}] [expr {$aim_row + $offset}]]] {
      if {$index < 0 || $index >= $count} {
        continue
      }
      set box [$row_of($index) getBBox]
      set row_x [$box xMin]
      set row_end [$box xMax]
      set spans [lsort -integer -index 0 $held($index)]
      set start $row_x
      foreach span [concat $spans [list [list $row_end $row_end]]] {
        lassign $span span_start span_end
        set left [expr {$row_x + (($start - $row_x + $site - 1) / $site) * $site}]
        set right [expr {min($span_start, $row_end) - $width}]
        if {$right >= $left} {
          set x [expr {$row_x + int(round(($aim_x - $width / 2.0 - $row_x) / $site)) * $site}]
          set x [expr {max($left, min($x, $left + (($right - $left) / $site) * $site))}]
          set y [expr {$bottom + $index * $height}]
          set cost [expr {abs($x + $width / 2.0 - $aim_x) + abs($y + $height / 2.0 - $aim_y)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $index $x $y]
          }
        }
        set start [expr {max($start, $span_end)}]
      }
    }
    if {$best ne {} && $best_cost < ($offset + 1) * $height} {
      break
    }
  }
  return $best
}

# a legal place for one new cell, where fill gives way
set fill_removed 0
proc legalize {inst} {
  upvar #0 aim aim held held fill_in fill_in row_of row_of fill_removed fill_removed dbu dbu
  set width [[$inst getMaster] getWidth]
  set place [free_place $width $aim($inst)]
  if {$place eq {}} {
    fail "no free site near the aim of [$inst getName]"
  }
  lassign $place index x y
  $inst setOrient [$row_of($index) getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    fail "[$inst getName] lies at [$box xMin] [$box yMin], not at $x $y"
  }
  lappend held($index) [list $x [expr {$x + $width}]]
  set kept {}
  foreach fill [expr {[info exists fill_in($index)] ? $fill_in($index) : {}}] {
    lassign $fill fill_start fill_end fill_inst
    if {$fill_start < $x + $width && $fill_end > $x} {
      odb::dbInst_destroy $fill_inst
      incr fill_removed
    } else {
      lappend kept $fill
    }
  }
  set fill_in($index) $kept
  puts [format "placed %s %s at %.3f %.3f, %.1f um from its aim" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[distance [center $inst] $aim($inst)] / $dbu}]]
}

# the register first
set register [lindex $new_cells 0]
legalize $register

# scan: STOPPED joins the chain of the nearest scan flop, just ahead of it
# The chains invert at every stage, and the chain description is written from the final netlist, so one more
# stage needs nothing else. The link from STOPPED to its neighbour is a few microns long and both take the same
# clock leaf, so it gets a hold buffer, as the scan links of the base do.
set next ""
set next_distance inf
foreach inst [$block getInsts] {
  if {$inst eq $register || ![string match {SDFH*} [[$inst getMaster] getName]]} {
    continue
  }
  set gap [distance [center $inst] [center $register]]
  if {$gap < $next_distance} {
    set next_distance $gap
    set next $inst
  }
}
set scan_net [[$next findITerm SI] getNet]
set enable_net [[$next findITerm SE] getNet]
[$next findITerm SI] disconnect
[$register findITerm SI] connect $scan_net
[$register findITerm SE] connect $enable_net
set scan_hold [odb::dbInst_create $block [master_of BUFx2_ASAP7_75t_R] eco_scan_hold]
set scan_hold_net [odb::dbNet_create $block eco_scan_hold_net]
[$scan_hold findITerm A] connect [[$register findITerm QN] getNet]
[$scan_hold findITerm Y] connect $scan_hold_net
[$next findITerm SI] connect $scan_hold_net
set aim($scan_hold) [center $next]
lappend touched_nets [$scan_net getName]
puts "scan: [$register getName] joins the chain ahead of [$next getName], [format %.1f [expr {$next_distance / double($dbu)}]] um away"
puts "scan enable net [$enable_net getName]: [expr {[llength [$enable_net getITerms]] - 1}] loads"

# then the cones in their order, the tap buffers and the hold buffer
set new_cells [concat $new_cells $taps [list $scan_hold]]
foreach inst [lrange $new_cells 1 end] {
  legalize $inst
}
puts "fill cells removed: $fill_removed"

# fill in what the new cells left of the removed fill
set fill_masters {}
foreach flavor {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_masters
check_placement -verbose

# routes
# Nets that lost a pin lose their wires and are routed anew; nets that gained one keep theirs, and the router
# adds the way to the new pin.
foreach name [lsort -unique $touched_nets] {
  set wire [[net_named $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
write_def $out/eco_global.def

# every net that the edit left alone keeps its wires
foreach name $touched_nets {
  set edited($name) 1
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      set edited([[$iterm getNet] getName]) 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![info exists edited([$net getName])]} {
    $net setSpecial
    lappend held_nets $net
  }
}
puts "nets edited: [array size edited], nets held: [llength $held_nets]"
detailed_route -verbose 1
foreach net $held_nets {
  $net clearSpecial
}

# the whole design against the rules, every net as the router reads it
detailed_route -check_only -output_drc $out/eco_drc.rpt
if {![file exists $out/eco_drc.rpt]} {
  fail "the router wrote no report of its check"
}
set report [open $out/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "routing violations with every net: $violations"
if {$violations != 0} {
  fail "$violations routing violations after the ECO"
}
write_db $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells {TAPCELL*} $out/eco.v
