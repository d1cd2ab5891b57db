foreach variable {NVC_ODB NVC_LIBS NVC_SDC NVC_SPEF NVC_SCOPE NVC_WINDOWS} {
  if {![info exists ::env($variable)]} {
    puts "window power: $variable is not set"
    exit 1
  }
}

foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(NVC_SDC)

# parasitics
read_spef $::env(NVC_SPEF)
puts "PARASITICS $::env(NVC_SPEF)"

# kind of each cell
# The group follows the timer's own rule: a cell whose every output lies on a clock network is a clock cell,
# then come registers and latches, and all else is combinational. Spare cells, hold buffers and lockup latches
# are taken out of their group as parts of their own.
proc output_pins {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] in {output tristate bidirect}} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_name $register] 1
}

proc timer_group {inst cell} {
  if {[get_property $cell is_memory]} {
    return Macro
  }
  set clocked 1
  foreach pin [output_pins $inst] {
    if {![sta::is_clock $pin]} {
      set clocked 0
      break
    }
  }
  if {$clocked} {
    return Clock
  }
  if {[dict exists $::registers [get_name $inst]]} {
    return Sequential
  }
  return Combinational
}

# The repair names its hold buffers hold<N>. Release 1.1's ECO added one more by name.
proc is_hold_buffer {name} {
  return [expr {[regexp {^hold[0-9]+$} $name] || $name eq "eco_scan_hold"}]
}

# A hold buffer is on a scan link when its output, through any further hold buffers, reaches the scan input of
# a register. Those that drive a scan input themselves are also counted alone.
proc hold_loads {inst} {
  set loads {}
  foreach pin [output_pins $inst] {
    set loads [concat $loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]
  }
  return $loads
}

proc drives_scan_input {inst} {
  foreach load [hold_loads $inst] {
    if {[get_property $load lib_pin_name] eq "SI"} {
      return 1
    }
  }
  return 0
}

proc on_scan_link {inst} {
  if {[drives_scan_input $inst]} {
    return 1
  }
  foreach load [hold_loads $inst] {
    set next [get_cells -of_objects $load]
    if {[is_hold_buffer [get_name $next]] && [on_scan_link $next]} {
      return 1
    }
  }
  return 0
}

set kinds {}
set untimed [dict create]
set scan_input_holds 0
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    dict incr untimed [get_name [$inst cell]]
    continue
  }
  set name [get_name $inst]
  set group [timer_group $inst $cell]
  if {$group eq "Macro"} {
    set part macro
  } elseif {[string match spare_* $name]} {
    set part spare
  } elseif {[string match scan_lockup_* $name]} {
    set part lockup_latch
  } elseif {[is_hold_buffer $name]} {
    set part [expr {[on_scan_link $inst] ? "hold_scan" : "hold_data"}]
    incr scan_input_holds [drives_scan_input $inst]
  } else {
    set part [string tolower $group]
  }
  lappend kinds [list $inst "$part $group [get_name $cell]"]
}
dict for {master count} $untimed {
  puts "UNTIMED $master $count"
}
puts "SCAN_INPUT_HOLD_BUFFERS $scan_input_holds"

# power of each window
# Every window's activity file covers the same nets, so each read replaces all that the one before set.
set scene [sta::cmd_scene]
foreach {window activity} $::env(NVC_WINDOWS) {
  read_saif -scope $::env(NVC_SCOPE) $activity
  puts "WINDOW $window BEGIN"
  report_activity_annotation
  report_power -digits 6

  # sums by part, group and master
  set sums [dict create]
  foreach kind $kinds {
    lassign $kind inst key
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    if {[dict exists $sums $key]} {
      lassign [dict get $sums $key] count internal_sum switching_sum leakage_sum total_sum
      dict set sums $key [list [incr count] [expr {$internal_sum + $internal}] [expr {$switching_sum + $switching}] \
        [expr {$leakage_sum + $leakage}] [expr {$total_sum + $total}]]
    } else {
      dict set sums $key [list 1 $internal $switching $leakage $total]
    }
  }
  dict for {key sum} $sums {
    lassign $sum count internal switching leakage total
    puts [format "CELLS %s %d %.6e %.6e %.6e %.6e" $key $count $internal $switching $leakage $total]
  }
  puts "WINDOW $window END"
}
puts "WINDOWS END"
