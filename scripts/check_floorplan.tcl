# floorplan and scan targets
# The outline, utilization and port edges come from the variant's settings.
set aspect_tolerance 0.01
set macro_keep_out 2.0
set macro_spacing 0.072
set min_pin_clearance 10.0
set centre_tolerance 5.0
set chain_count 24
set max_chain_length 700
set max_scan_enable_fanout 64
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_pin_layer M9

set passed 0
set failed 0

proc report {item ok figure} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $figure"
  } else {
    incr ::failed
    puts "FAIL $item: $figure"
  }
}

proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    report $item 0 "could not be checked: $message"
  }
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# layout
# A .def needs the flow's LEF files, which an .odb carries itself.
if {![info exists ::env(NVC_ODB)] || ![file exists $::env(NVC_ODB)]} {
  puts "FAIL layout: NVC_ODB names no file"
  puts "0 passed, 1 failed"
  exit 1
}
if {[file extension $::env(NVC_ODB)] eq ".def"} {
  foreach variable {TECH_LEF SC_LEF} {
    if {![info exists ::env($variable)]} {
      puts "FAIL layout: $variable is needed to read a DEF"
      puts "0 passed, 1 failed"
      exit 1
    }
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    read_lef $lef
  }
  read_def $::env(NVC_ODB)
} else {
  read_db $::env(NVC_ODB)
}

# flow settings, from the environment or else from the flow's configuration
set flow_config [file join [file dirname [file normalize [info script]]] .. flow config.mk]

proc flow_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {![file exists $::flow_config]} {
    error "$name is not set and $::flow_config is missing"
  }
  set config [open $::flow_config]
  set text [read $config]
  close $config
  set value ""
  set pattern [format {^\s*(?:export\s+)?%s\s*[:?]?=(.*)$} $name]
  foreach line [split $text "\n"] {
    if {[regexp $pattern $line -> found]} {
      set value [string trim [lindex [split $found #] 0]]
    }
  }
  if {$value eq "" || [string match {*$*} $value]} {
    error "$name has no plain value in $::flow_config"
  }
  return $value
}

# layout variant
if {![info exists ::env(NVC_VARIANT_TCL)] || ![file exists $::env(NVC_VARIANT_TCL)]} {
  puts "FAIL variant: NVC_VARIANT_TCL names no file"
  puts "0 passed, 1 failed"
  exit 1
}
if {[catch {source $::env(NVC_VARIANT_TCL)} message] || ![info exists ::variant]} {
  puts "FAIL variant: $::env(NVC_VARIANT_TCL) could not be read: $message"
  puts "0 passed, 1 failed"
  exit 1
}

proc variant_setting {name args} {
  if {[dict exists $::variant $name]} {
    return [dict get $::variant $name]
  }
  if {[llength $args] > 0} {
    return [lindex $args 0]
  }
  error "the variant sets no $name"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set banks {}
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[regexp {^u_group([0-3])\W+u_bank[0-3]\W+u_ram$} [$inst getName] -> group]} {
      lappend banks $inst
      dict lappend groups $group $inst
    }
  }
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|CKBUF)} [master_name $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [master_name $inst]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# input pins and ports that a net reaches through buffers and inverters,
# each with the number of inversions on the way
proc reach {net {parity 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set through [expr {[is_buffer $inst] ? 0 : ([is_inverter $inst] ? 1 : -1)}]
    if {$through < 0} {
      lappend found [list pin $iterm $parity]
      continue
    }
    set output [output_iterm $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[reach [$output getNet] [expr {$parity ^ $through}]]
    }
  }
  return $found
}

# pin shapes of a placed macro in layout coordinates
proc pin_boxes {inst layer_name} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend boxes [list [$mterm getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# outline
check outline {
  set aspect_ratio [variant_setting aspect_ratio]
  set max_side [variant_setting max_side 0]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set ok [expr {abs($ratio - $aspect_ratio) <= $aspect_tolerance * $aspect_ratio}]
  set figure "die [um [$die dx]] x [um [$die dy]] um, aspect ratio [format %.4f $ratio] against $aspect_ratio"
  if {$max_side > 0} {
    set ok [expr {$ok && max([$die dx], [$die dy]) <= [ord::microns_to_dbu $max_side]}]
    append figure ", sides at most $max_side um"
  }
  report outline $ok $figure
}

# utilization
# Placement adds scan flops, buffers and taps to the synthesized cells, so
# each variant's range leaves room above the utilization its outline was sized for.
check utilization {
  set utilization_range [variant_setting utilization_range]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  lassign $utilization_range low high
  report utilization [expr {$percent >= $low && $percent <= $high}] \
    "[format %.1f $percent]% of the core (cells, taps and macros) against $low to $high%"
}

# macros fixed, inside the core, apart
check macros {
  set problems {}
  if {[llength $macros] != 21} {
    lappend problems "[llength $macros] macros, 21 expected"
  }
  if {[llength $banks] != 16} {
    lappend problems "[llength $banks] weight banks found by name, 16 expected"
  }
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {![$inst isFixed]} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend problems "[$inst getName] leaves the core"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      lassign [box_of $other] ox0 oy0 ox1 oy1
      set dx [expr {max($ox0 - $x1, $x0 - $ox1)}]
      set dy [expr {max($oy0 - $y1, $y0 - $oy1)}]
      set gap [expr {max($dx, $dy)}]
      if {$gap < 0} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      } elseif {$gap > 0 && $gap < [ord::microns_to_dbu $macro_spacing] && [string compare [$inst getName] [$other getName]] < 0} {
        lappend problems "[$inst getName] and [$other getName] are [um $gap] um apart, under $macro_spacing"
      }
    }
  }
  report macros [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] == 0 ? "[llength $macros] macros fixed inside the core, abutting or at least $macro_spacing um apart" : [join [lrange $problems 0 9] "; "]}]
}

# M4 pin offsets
check "macro pins on M4 tracks" {
  set grid [$block findTrackGrid [$tech findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set problems {}
  set pins 0
  foreach inst $macros {
    set offsets {}
    foreach box [pin_boxes $inst M4] {
      lassign $box name x0 y0 x1 y1
      set offset [expr {(($y0 + $y1) / 2 - $origin) % $step}]
      incr pins
      if {$offset != 0} {
        dict set offsets $offset 1
      }
    }
    foreach offset [dict keys $offsets] {
      lappend problems "[$inst getName] has M4 pins [um $offset] um off the M4 tracks"
    }
  }
  report "macro pins on M4 tracks" [expr {$pins > 0 && [llength $problems] == 0}] \
    [expr {[llength $problems] == 0 ? "$pins pins of [llength $macros] macros on tracks [um $origin] + [um $step]k um" : [join $problems "; "]}]
}

# mean height of a bank's read data pins, empty where it has none
proc read_data_y {inst} {
  set sum 0.0
  set count 0
  foreach box [pin_boxes $inst M4] {
    lassign $box name px0 py0 px1 py1
    if {[string match rd_out* $name]} {
      set sum [expr {$sum + ($py0 + $py1) / 2.0}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : ""}]
}

# height halfway between the lowest and the highest bank edge
proc bank_middle {} {
  set low {}
  set high {}
  foreach inst $::banks {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend low $y0
    lappend high $y1
  }
  return [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0}]
}

# macro orientation
check "macro orientation" {
  set problems {}
  set keep [ord::microns_to_dbu $min_pin_clearance]
  foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      lappend problems "[$inst getName] is turned ($orient)"
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set west 0
    set east 0
    foreach box [pin_boxes $inst M4] {
      lassign $box name px0 py0 px1 py1
      if {$px0 == $x0} {
        incr west
      } elseif {$px1 == $x1} {
        incr east
      }
    }
    if {$west > 0 && $east > 0 || $west + $east == 0} {
      lappend problems "[$inst getName] has no single pin edge"
      continue
    }
    set front [expr {$west > 0 ? [list [expr {$x0 - $keep}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $keep}] $y1]}]
    lassign $front fx0 fy0 fx1 fy1
    if {$fx0 < [$core xMin] || $fx1 > [$core xMax]} {
      lappend problems "[$inst getName] has its pins toward the core edge"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $front [box_of $other]]} {
        lappend problems "[$inst getName] has its pins within $min_pin_clearance um of [$other getName]"
      }
    }
  }

  switch [variant_setting arrangement] {
    columns {
      # read data toward the middle of each group's channel
      dict for {group members} $groups {
        set low [lindex [box_of [lindex $members 0]] 1]
        set high [lindex [box_of [lindex $members 0]] 3]
        foreach inst $members {
          lassign [box_of $inst] x0 y0 x1 y1
          set low [expr {min($low, $y0)}]
          set high [expr {max($high, $y1)}]
        }
        set middle [expr {($low + $high) / 2.0}]
        foreach inst $members {
          lassign [box_of $inst] x0 y0 x1 y1
          set read [read_data_y $inst]
          if {$read eq "" || abs($read - $middle) >= abs(($y0 + $y1) / 2.0 - $middle)} {
            lappend problems "[$inst getName] has its read data away from the middle of group $group"
          }
        }
      }
      set rule "read data toward each channel's middle"
    }
    rows {
      # read data toward the spine, below the centre of a north bank
      set middle [bank_middle]
      foreach inst $banks {
        lassign [box_of $inst] x0 y0 x1 y1
        set centre [expr {($y0 + $y1) / 2.0}]
        set read [read_data_y $inst]
        if {$read eq "" || ($centre > $middle ? $read >= $centre : $read <= $centre)} {
          lappend problems "[$inst getName] has its read data away from the spine"
        }
      }
      set rule "read data toward the spine"
    }
    default {
      error "no rule for the arrangement [variant_setting arrangement]"
    }
  }
  report "macro orientation" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] == 0 ? "every macro upright with $min_pin_clearance um free before its pins; $rule" : [join [lrange $problems 0 9] "; "]}]
}

# keep-outs
# Rows stop short of every macro by the keep-out, so no cell can be legalized
# into it. A global placement may still overlap it before legalization.
check keep-outs {
  set halo [ord::microns_to_dbu $macro_keep_out]
  set zones {}
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend zones [list [$inst getName] [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  set problems {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach zone $zones {
      if {[overlaps $row_box [lrange $zone 1 end]]} {
        lappend problems "row [$row getName] runs within $macro_keep_out um of [lindex $zone 0]"
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
      continue
    }
    foreach zone $zones {
      if {[overlaps [box_of $inst] [lrange $zone 1 end]]} {
        lappend problems "fixed cell [$inst getName] lies within $macro_keep_out um of [lindex $zone 0]"
        break
      }
    }
  }
  report keep-outs [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] == 0 ? "[llength [$block getRows]] rows and every fixed cell clear of the macros by $macro_keep_out um" : "[llength $problems] intrusions: [join [lrange $problems 0 4] {; }]"}]
}

# pin sides
check "pin sides" {
  set arrangement [variant_setting arrangement]
  set port_edges [variant_setting port_edges]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  switch $arrangement {
    columns {
      # south pins under the spine, side pins above the bank groups
      set west_banks {}
      set east_banks {}
      set band_bottom [$core yMin]
      foreach inst $banks {
        lassign [box_of $inst] x0 y0 x1 y1
        set band_bottom [expr {max($band_bottom, $y1)}]
        if {$x1 <= $centre} {
          lappend west_banks $x1
        } else {
          lappend east_banks $x0
        }
      }
      set spine_west [tcl::mathfunc::max {*}$west_banks]
      set spine_east [tcl::mathfunc::min {*}$east_banks]
    }
    rows {
      # side pins in the spine band, between every macro of the south row
      # (banks and the macros at its end) and every macro of the north row
      set middle [bank_middle]
      set south_low {}
      set south_high {}
      set north_low {}
      set north_high {}
      foreach inst $banks {
        lassign [box_of $inst] x0 y0 x1 y1
        if {($y0 + $y1) / 2.0 > $middle} {
          lappend north_low $y0
          lappend north_high $y1
        } else {
          lappend south_low $y0
          lappend south_high $y1
        }
      }
      set south_row [list [tcl::mathfunc::min {*}$south_low] [tcl::mathfunc::max {*}$south_high]]
      set north_row [list [tcl::mathfunc::min {*}$north_low] [tcl::mathfunc::max {*}$north_high]]
      set band_bottom [lindex $south_row 1]
      set band_top [lindex $north_row 0]
      foreach inst $macros {
        lassign [box_of $inst] x0 y0 x1 y1
        if {$y0 < [lindex $south_row 1] && $y1 > [lindex $south_row 0]} {
          set band_bottom [expr {max($band_bottom, $y1)}]
        }
        if {$y0 < [lindex $north_row 1] && $y1 > [lindex $north_row 0]} {
          set band_top [expr {min($band_top, $y0)}]
        }
      }
    }
    default {
      error "no rule for the arrangement $arrangement"
    }
  }
  set problems {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set edge ""
    foreach {pattern side} $port_edges {
      if {[string match $pattern $name]} {
        set edge $side
        break
      }
    }
    if {$edge eq ""} {
      lappend problems "$name has no edge in the plan"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      lappend problems "$name has [llength $bpins] pins"
      continue
    }
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] == 0} {
      lappend problems "$name is not placed"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set direction [[$box getTechLayer] getDirection]
    switch $edge {
      north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
      south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
      west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
      east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
      default {set on_edge 0}
    }
    if {!$on_edge} {
      lappend problems "$name is not on the $edge edge"
      continue
    }
    set grid [$block findTrackGrid [$box getTechLayer]]
    if {$direction eq "VERTICAL"} {
      lassign [$grid getGridPatternX 0] origin tracks step
      set along [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      lassign [$grid getGridPatternY 0] origin tracks step
      set along [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {($along - $origin) % $step != 0} {
      lappend problems "$name is off the $layer tracks"
    }
    if {$name in {clk rst_n} && abs(([$box xMin] + [$box xMax]) / 2 - $centre) > [ord::microns_to_dbu $centre_tolerance]} {
      lappend problems "$name is [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre)}]] um from the centre of the north edge"
    }
    if {$arrangement eq "columns"} {
      if {$edge eq "south" && ([$box xMin] < $spine_west || [$box xMax] > $spine_east)} {
        lappend problems "$name is not under the spine"
      }
      if {$edge in {west east} && [$box yMin] < $band_bottom} {
        lappend problems "$name is below the north band"
      }
    } elseif {$edge in {west east} && ([$box yMin] < $band_bottom || [$box yMax] > $band_top)} {
      lappend problems "$name is outside the spine band"
    }
    incr count
  }
  report "pin sides" [expr {[llength $problems] == 0 && $count > 0}] \
    [expr {[llength $problems] == 0 ? "$count ports on their edges and tracks" : [join [lrange $problems 0 9] "; "]}]
}

# scan chains
# A lockup latch passes a shift path on from its D to its Q, and spare flops stand outside every chain.
proc shift_reach {net} {
  set found {}
  foreach entry [reach $net] {
    lassign $entry kind object parity
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "D" && [regexp {^DLL} [master_name [$object getInst]]]} {
      set output [output_iterm [$object getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach further [shift_reach [$output getNet]] {
          lappend found [concat [lrange $further 0 2] [$object getInst] [lrange $further 3 end]]
        }
      }
      continue
    }
    lappend found $entry
  }
  return $found
}

check "scan chains" {
  set scan_flops {}
  set spare_flops {}
  set latches {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[$master findMTerm SI] ne "NULL" && [string match spare_* [$inst getName]]} {
      dict set spare_flops $inst 1
    } elseif {[$master findMTerm SI] ne "NULL"} {
      dict set scan_flops $inst 0
    } elseif {[regexp {^DLL} [$master getName]]} {
      dict set latches $inst 0
    } else {
      lappend plain_flops [$inst getName]
    }
  }
  set reset_samplers {}
  set reset_port [$block findBTerm rst_n]
  if {$reset_port ne "NULL" && [$reset_port getNet] ne "NULL"} {
    foreach entry [reach [$reset_port getNet]] {
      lassign $entry kind object parity
      if {$kind eq "pin" && [[$object getMTerm] getName] eq "D"} {
        lappend reset_samplers [$object getInst]
      }
    }
  }
  if {[llength $reset_samplers] == 0} {
    error "no flop samples rst_n"
  }

  set problems {}
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
      set next {}
      set ends {}
      set crossed {}
      foreach entry [shift_reach $net] {
        lassign $entry kind object parity
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
          lappend next [$object getInst]
          lappend crossed {*}[lrange $entry 3 end]
        } elseif {$kind eq "port" && [string match scan_out* [$object getName]]} {
          lappend ends [$object getName]
          lappend crossed {*}[lrange $entry 3 end]
        }
      }
      foreach latch $crossed {
        if {[dict exists $latches $latch]} {
          dict set latches $latch [expr {$chain + 1}]
        }
      }
      if {[llength $next] == 0 && $ends eq [list "scan_out\[$chain\]"]} {
        break
      }
      if {[llength $next] != 1 || [llength $ends] > 0} {
        lappend problems "chain $chain breaks after $length flops ([llength $next] scan inputs, ports {$ends})"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $spare_flops $flop]} {
        lappend problems "chain $chain takes the spare flop [$flop getName]"
        break
      }
      if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop] != 0} {
        lappend problems "chain $chain meets [$flop getName] twice"
        break
      }
      dict set scan_flops $flop [expr {$chain + 1}]
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $chain stops at [$flop getName]"
        break
      }
    }
    lappend lengths $length
    if {$length > $max_chain_length} {
      lappend problems "chain $chain holds $length flops, over $max_chain_length"
    }
    if {$last ne "" && $last in $reset_samplers} {
      lappend problems "chain $chain ends on the reset synchronizer's first stage [$last getName]"
    }
  }
  set outside {}
  dict for {flop chain} $scan_flops {
    if {$chain == 0} {
      lappend outside [$flop getName]
    }
  }
  if {[llength $outside] > 0} {
    lappend problems "[llength $outside] scan flops in no chain, such as [lrange $outside 0 2]"
  }
  set stray {}
  dict for {latch chain} $latches {
    if {$chain == 0} {
      lappend stray [$latch getName]
    }
  }
  if {[llength $stray] > 0} {
    lappend problems "[llength $stray] latches on no chain, such as [lrange $stray 0 2]"
  }
  if {[llength $plain_flops] > 0} {
    lappend problems "[llength $plain_flops] flops without scan, such as [lrange $plain_flops 0 2]"
  }
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  report "scan chains" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] == 0 ? "[dict size $scan_flops] flops in $chain_count chains, longest $longest against $max_chain_length, [dict size $latches] lockup latches, [dict size $spare_flops] spare flops outside" : [join [lrange $problems 0 9] "; "]}]
}

# scan enable tree
check "scan enable" {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_en drives nothing"
  }
  set enabled {}
  set inverted {}
  foreach entry [reach [$port getNet]] {
    lassign $entry kind object parity
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "SE" && [[[$object getInst] getMaster] findMTerm SI] ne "NULL"} {
      if {$parity} {
        lappend inverted [[$object getInst] getName]
      } else {
        dict set enabled [$object getInst] 1
      }
    }
  }
  # spare flops have their scan enable tied low and sit in no chain
  set missing 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SI] eq "NULL" || [dict exists $enabled $inst]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } else {
      incr missing
    }
  }
  set widest 0
  set pending [list [$port getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_inverter $inst]} {
        lappend pending [[output_iterm $inst] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  report "scan enable" [expr {$missing == 0 && [llength $inverted] == 0 && $widest <= $max_scan_enable_fanout}] \
    "[dict size $enabled] scan flops enabled, $missing missed, $spares spare flops apart, [llength $inverted] inverted; widest net in the tree drives $widest pins against $max_scan_enable_fanout"
}

# routing layers
check "routing layers" {
  set problems {}
  foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {[catch {flow_setting $variable} value]} {
      lappend problems $value
    } elseif {$value ni $signal_layers} {
      lappend problems "$variable is $value"
    } elseif {$variable eq "MAX_ROUTING_LAYER" && $value ne [lindex $signal_layers end]} {
      lappend problems "MAX_ROUTING_LAYER is $value, not [lindex $signal_layers end]"
    }
  }
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {!$supply && $layer ni $signal_layers} {
          lappend problems "port [$bterm getName] is on $layer"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    if {[dict keys $layers] ne [list $supply_pin_layer]} {
      lappend problems "$net pins on {[dict keys $layers]}, not $supply_pin_layer"
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $signal_layers} {
        lappend problems "net [$net getName] is routed on $layer"
        break
      }
    }
  }
  report "routing layers" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] == 0 ? "signals on [lindex $signal_layers 0] to [lindex $signal_layers end], supply pins on $supply_pin_layer" : [join [lrange $problems 0 9] "; "]}]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
