# release 1.3 on the routed release 1.2 database: spare cells wired in metal
# No cell is added, removed, moved or resized. The spare cells that the change takes (NVC_EDIT) leave their tie
# nets, the two flops join the register port's clock leaf and the nearest scan chain, and only the nets whose
# pins change are routed again.
define_corners slow fast
foreach lib $::env(NVC_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(NVC_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(NVC_ODB)
set ::clock_tree_built 1
read_sdc $::env(NVC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(NVC_EDIT)

set out $::env(NVC_OUT)
set hold_target $::env(NVC_HOLD_TARGET)
set chain_limit 700
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "FAIL eco: $message"
  exit 1
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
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

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_spare {inst} {
  return [regexp {^spare_g\d+_[a-z0-9]+_\d+$} [$inst getName]]
}

# A pin leaves its net. A net that loses a pin loses its wires, which would still reach the pin; a net that only
# gains one keeps them, and the router adds the way to the new pin.
set edited {}
set rewired {}
proc move_pin {iterm net} {
  global edited rewired
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend edited [$old getName]
    lappend rewired [$old getName]
  }
  $iterm connect $net
  lappend edited [$net getName]
}

set_routing_layers -signal M2-M7
global_route -start_incremental

# the register port's clock leaves, which no clock gate may precede
proc gated {net} {
  set stage [driver_of $net]
  while {$stage ne "NULL"} {
    set inst [$stage getInst]
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
      return 1
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set stage [driver_of [$input getNet]]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match {u_regs.*} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [lsearch $leaves $net] < 0 && ![gated $net]} {
    lappend leaves $net
  }
}
if {[lsearch $leaves [[[inst_named $eco_register_port_flop] findITerm CLK] getNet]] < 0} {
  fail "the clock leaf of $eco_register_port_flop is not among the register port's ungated leaves"
}
puts "register port: [llength $leaves] ungated clock leaves"

# the used spares leave their tie nets and dont_touch
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  odb::dbNet_create $block $name
}
set used {}
foreach entry $eco_connections {
  lassign $entry name pin net
  set inst [inst_named $name]
  if {![is_spare $inst]} {
    fail "$name is no spare cell"
  }
  if {[lsearch $used $inst] < 0} {
    lappend used $inst
    $inst setDoNotTouch 0
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && ![string match {spare_g*_tie_net} [$old getName]]} {
    fail "$name/$pin is on [$old getName], not on its tie net"
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  move_pin $iterm [net_named $net]
}

# the conjuncts of the read data that the new terms mask
foreach entry $eco_moves {
  lassign $entry name pin old net
  set iterm [[inst_named $name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} {
    fail "$name/$pin is on [[$iterm getNet] getName], not on $old"
  }
  move_pin $iterm [net_named $net]
}

# Each new register takes the nearest of those leaves that no other new register has taken. The leaves are
# BUFx2 with four or five sinks, so two more sinks and their wire on one leaf would make its registers' clock
# 12 ps later at SS (run r21).
foreach name $eco_flops {
  set flop [inst_named $name]
  set best ""
  set best_distance inf
  foreach net $leaves {
    set gap [distance [centre [[driver_of $net] getInst]] [centre $flop]]
    if {$gap < $best_distance} {
      set best_distance $gap
      set best $net
    }
  }
  set leaves [lsearch -all -inline -not -exact $leaves $best]
  set iterm [$flop findITerm CLK]
  puts [format "clock: %s moves from %s to %s, %d pins, driver %.1f um away" $name [[$iterm getNet] getName] \
    [$best getName] [llength [$best getITerms]] [expr {$best_distance / double($dbu)}]]
  move_pin $iterm $best
}

# scan chains, walked back from each scan output through buffers and lockup latches
proc chain_from {bterm} {
  set flops {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {SDFH*} $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|DLL)} $master]} {
      set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" ? $iterm : [continue]}}] 0]
      set net [$input getNet]
    } else {
      fail "scan chain of [$bterm getName] passes [$inst getName] ($master)"
    }
  }
  return $flops
}

proc chains {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [list [$bterm getName] [chain_from $bterm]]
    }
  }
  return $found
}

# Each new register joins the chain of the nearest scan flop just ahead of it, with that flop's scan enable.
set hold_pins {}
foreach name $eco_flops {
  set flop [inst_named $name]
  set next ""
  set next_distance inf
  foreach inst [$block getInsts] {
    if {[lsearch $eco_flops [$inst getName]] >= 0 || [is_spare $inst] || ![string match {SDFH*} [[$inst getMaster] getName]]} {
      continue
    }
    set gap [distance [centre $inst] [centre $flop]]
    if {$gap < $next_distance} {
      set next_distance $gap
      set next $inst
    }
  }
  set link [[$next findITerm SI] getNet]
  move_pin [$flop findITerm SI] $link
  move_pin [$flop findITerm SE] [[$next findITerm SE] getNet]
  set scan_net [odb::dbNet_create $block eco_scan_[llength [array names scan_sink]]]
  move_pin [$next findITerm SI] $scan_net
  lappend hold_pins [$next findITerm SI] [$flop findITerm SI] [$flop findITerm D]
  set scan_source($name) [[$flop findITerm QN] getNet]
  set scan_sink($name) $scan_net
  puts [format "scan: %s joins the chain ahead of %s, %.1f um away" $name [$next getName] [expr {$next_distance / double($dbu)}]]
}

# spare buffers nearest to a pin
proc take_buffer {near} {
  global used
  set best ""
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || [lsearch $used $inst] >= 0 || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
      continue
    }
    set gap [distance [centre $inst] $near]
    if {$gap < $best_distance} {
      set best_distance $gap
      set best $inst
    }
  }
  if {$best eq ""} {
    fail "no spare buffer is left"
  }
  lappend used $best
  $best setDoNotTouch 0
  return $best
}

# the link from each new register to its neighbour starts with one spare buffer
foreach name $eco_flops {
  set buffer [take_buffer [centre [inst_named $name]]]
  move_pin [$buffer findITerm A] $scan_source($name)
  move_pin [$buffer findITerm Y] $scan_sink($name)
  puts "scan buffer [$buffer getName] on [$scan_sink($name) getName]"
}

foreach entry [chains] {
  lassign $entry port flops
  if {[llength $flops] > $chain_limit} {
    fail "the chain of $port holds [llength $flops] flops, over $chain_limit"
  }
  foreach name $eco_flops {
    if {[lsearch $flops [inst_named $name]] >= 0} {
      puts "scan: $name is on the chain of $port, [llength $flops] flops"
    }
  }
}

# hold, from the placement's estimate at the fast corner
# A pin short of the target gets one more spare buffer ahead of it, nearest to the pin, and the timing is read
# again; scan enable is free here, so the shift paths are timed too.
estimate_parasitics -placement
set rounds 0
while {1} {
  set short {}
  foreach iterm $hold_pins {
    set pin [sta::db_to_sta_pin $iterm]
    set slack [get_property $pin slack_min]
    if {$slack < $hold_target} {
      lappend short [list $iterm $slack]
    }
  }
  if {$short eq {} || $rounds == 6} {
    break
  }
  incr rounds
  foreach entry $short {
    lassign $entry iterm slack
    set inst [$iterm getInst]
    set buffer [take_buffer [centre $inst]]
    set net [$iterm getNet]
    set buffered [odb::dbNet_create $block eco_hold_[llength $used]]
    move_pin [$buffer findITerm A] $net
    move_pin $iterm $buffered
    move_pin [$buffer findITerm Y] $buffered
    puts [format "hold: %s/%s at %.1f ps takes %s" [$inst getName] [[$iterm getMTerm] getName] $slack [$buffer getName]]
  }
  estimate_parasitics -placement
}
foreach iterm $hold_pins {
  set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
  puts [format "hold estimate %s/%s: %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack]
  if {$slack < $hold_target} {
    fail "hold at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] stays under $hold_target ps"
  }
}

# the setup estimate of every pin that the change drives
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      puts [format "setup estimate %s/%s: %.1f ps" [$inst getName] [[$iterm getMTerm] getName] \
        [get_property [sta::db_to_sta_pin $iterm] slack_max]]
    }
  }
}
foreach entry $eco_moves {
  lassign $entry name pin
  puts [format "setup estimate %s/%s: %.1f ps" $name $pin [get_property [get_pins $name/$pin] slack_max]]
}

# routes: every edited net is routed again; the others keep their wires as special wiring
set edited [lsort -unique $edited]
set rewired [lsort -unique $rewired]
puts "nets that lose a pin: [llength $rewired]"
foreach name $rewired {
  set wire [[net_named $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# New wires run at twice the spacing, so that they couple less into the nets beside them.
if {$::env(NVC_WIDE_SPACING)} {
  create_ndr -name eco_spacing -spacing {M2:M7 *2}
  foreach name $rewired {
    assign_ndr -ndr eco_spacing -net $name
  }
  foreach name $eco_new_nets {
    assign_ndr -ndr eco_spacing -net $name
  }
  puts "wide spacing on [expr {[llength $rewired] + [llength $eco_new_nets]}] nets"
}
global_route -end_incremental
foreach name $edited {
  set is_edited($name) 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![info exists is_edited([$net getName])]} {
    $net setSpecial
    lappend held_nets $net
  }
}
puts "nets edited: [llength $edited], nets held: [llength $held_nets]"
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

# the change list for the hand-off
set list [open $out/change_list.txt w]
puts $list "# spare cells taken, with their connections"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $list "cell [$inst getName] [[$inst getMaster] getName] [join $pins { }]"
}
puts $list "# nets edited"
foreach name $edited {
  puts $list "net $name"
}
close $list
puts "spare cells used: [llength $used]"
write_db $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells {TAPCELL*} $out/eco.v
