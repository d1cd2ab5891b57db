# SRAM clock advance
# Each SRAM is clocked about 80 ps ahead of the registers that drive it, so
# that its 50 ps hold is met by skew and not by buffers. The tree builder
# leaves an SRAM anywhere from 30 ps behind to 150 ps ahead of them, and its
# clock gate leaves no earlier tap near it. So, a round at a time, an SRAM
# that leads by too much gets a buffer in front of its clock pin, and
# registers that lead one of their SRAMs get a buffer in front of theirs.
# Arrivals are late arrivals in ps at the slow corner.
set sram_clock_advance 80.0
set arrival_tolerance 10.0
set fanin_depth 16
set delay_rounds 10

# A register held much later than the tree put it hurts its own inputs more
# than it helps the SRAM, so no register is delayed past this.
set max_register_delay 150.0

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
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

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers behind some nets, through combinational cells
proc registers_behind {nets depth} {
  set found {}
  set visited {}
  set frontier $nets
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      set source [driver_of $net]
      if {$source eq "NULL"} {
        continue
      }
      set inst [$source getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]]} {
          dict set found $inst 1
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

# registers ahead of some nets, through combinational cells
proc registers_ahead {nets depth} {
  set found {}
  set visited {}
  set frontier $nets
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          if {![string match ICG* [$master getName]] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            dict set found $inst 1
          }
          continue
        }
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

proc launching_registers {macro depth} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [registers_behind $nets $depth]
}

proc earliest_clock_arrival {registers} {
  return [tcl::mathfunc::min {*}[lmap register $registers {arrival [clock_pin_of $register]}]]
}

set ::sram_skew_buffers 0
proc add_delay {pins} {
  set block [ord::get_db_block]
  set leaf [[lindex $pins 0] getNet]
  set source [driver_of $leaf]
  set suffix [lindex [split [[[$source getInst] getMaster] getName] _] end]
  # BUFx4f gave 101 ps into an SRAM clock pin at the slow corner, over the
  # tree's transition limit. BUFx6f gives about 65 ps.
  set master [[ord::get_db] findMaster "BUFx6f_ASAP7_75t_$suffix"]
  if {$master eq "NULL"} {
    error "no BUFx6f_ASAP7_75t_$suffix for the SRAM clock advance"
  }
  set name "sram_skew_$::sram_skew_buffers"
  incr ::sram_skew_buffers
  set buffer [odb::dbInst_create $block $master $name]
  # a net named like its buffer stops sign-off's netlist reader
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach pin $pins {
    lassign [pin_centre $pin] px py
    incr x $px
    incr y $py
    $pin disconnect
    $pin connect $net
  }
  [output_of $buffer] connect $net
  [input_of $buffer] connect $leaf
  set count [llength $pins]
  $buffer setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
}

# port registers
# Registers on functional port paths stay where the tree put them, because the
# port budgets hold them to the mean clock arrival. Scan ports and scan_en are
# timed in shift mode only, at ten times the period.
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [string match scan_* [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $net
  } else {
    lappend outputs $net
  }
}
set port_registers {}
foreach register [concat [registers_ahead $inputs $fanin_depth] [registers_behind $outputs $fanin_depth]] {
  dict set port_registers $register 1
}

# SRAM clock pins and the registers that drive them
set served {}
set sram_clocks {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set registers {}
  set held 0
  foreach register [launching_registers $macro $fanin_depth] {
    if {[dict exists $port_registers $register]} {
      incr held
    } else {
      lappend registers $register
    }
  }
  if {[llength $registers] == 0} {
    error "no register that may move drives [$macro getName]"
  }
  foreach clock_pin [$macro getITerms] {
    if {[[$clock_pin getMTerm] getSigType] ne "CLOCK" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    lappend sram_clocks [list $clock_pin $registers [arrival $clock_pin] [earliest_clock_arrival $registers] $held]
    foreach register $registers {
      dict lappend served $register $clock_pin
    }
  }
}

set tree_arrival {}
dict for {register clock_pins} $served {
  dict set tree_arrival $register [arrival [clock_pin_of $register]]
}

# SRAMs that lead by too much, then registers that lead an SRAM
# The two passes run apart, because trimmed together an SRAM made later makes
# its registers early, and both climb the tree round after round.
for {set round 0} {$round < $delay_rounds} {incr round} {
  set late {}
  foreach entry $sram_clocks {
    lassign $entry clock_pin registers
    if {[earliest_clock_arrival $registers] - [arrival $clock_pin] > $sram_clock_advance + $arrival_tolerance} {
      dict lappend late [$clock_pin getNet] $clock_pin
    }
  }
  if {[dict size $late] == 0} {
    break
  }
  dict for {leaf pins} $late {
    add_delay $pins
  }
  estimate_parasitics -placement
}

for {set round 0} {$round < $delay_rounds} {incr round} {
  set late {}
  dict for {register clock_pins} $served {
    set latest [tcl::mathfunc::max {*}[lmap pin $clock_pins {arrival $pin}]]
    set pin [clock_pin_of $register]
    set time [arrival $pin]
    if {$time < $latest + $sram_clock_advance - $arrival_tolerance && $time < [dict get $tree_arrival $register] + $max_register_delay} {
      dict lappend late [$pin getNet] $pin
    }
  }
  if {[dict size $late] == 0} {
    break
  }
  dict for {leaf pins} $late {
    add_delay $pins
  }
  estimate_parasitics -placement
}

global_connect

# result
set smallest ""
set largest ""
foreach entry $sram_clocks {
  lassign $entry clock_pin registers before register_before held
  set after [arrival $clock_pin]
  set earliest [earliest_clock_arrival $registers]
  set advance [expr {$earliest - $after}]
  set smallest [expr {$smallest eq "" ? $advance : min($smallest, $advance)}]
  set largest [expr {$largest eq "" ? $advance : max($largest, $advance)}]
  puts [format "sram clock %-36s %4d registers, advance %6.1f -> %6.1f (clock %6.1f, earliest register %6.1f), %d port registers held" \
    [$clock_pin getName] [llength $registers] [expr {$register_before - $before}] $advance $after $earliest $held]
}
puts [format "sram clock: %d pins, %d registers, %d buffers, advance %.1f to %.1f ps against %.0f" \
  [llength $sram_clocks] [dict size $served] $::sram_skew_buffers $smallest $largest $sram_clock_advance]
