# mean clock arrival over the flops, the delivered figures
# The delivered constraints count port delays from these as numbers, in place of sign-off's register nearest the
# mean, whose pick moves between layouts and sessions. Memories do not count, and the clock gates are latches in
# the libraries. An arrival would mix corners, so a session of several is refused.
proc delivered_arrival {clock} {
  set scenes [expr {[info commands ::sta::scenes] ne "" ? [sta::scenes] : [sta::corners]}]
  if {[llength $scenes] != 1} {
    error "[llength $scenes] corners are loaded, and the delivered figures are those of a session of one corner"
  }
  set corners [lsort -unique [lmap library [get_libs *] {
    expr {[regexp {_(SS|TT|FF)_} [get_name $library] -> corner] ? $corner : [continue]}
  }]]
  if {[llength $corners] > 1} {
    error "libraries of corners [join $corners {, }] are loaded, and the delivered figures are those of one corner"
  }
  set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
  if {$unit ne "ps"} {
    error "the session's time unit is $unit, not ps"
  }
  set clocks [get_clocks -quiet $clock]
  if {[llength $clocks] != 1} {
    error "no clock $clock"
  }
  if {![get_property $clocks is_propagated]} {
    error "$clock is ideal, so its arrival does not measure the clock tree"
  }

  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_memory]} {
      continue
    }
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    if {![string is double -strict $pin_early] || ![string is double -strict $pin_late] || abs($pin_early) > 1e9 || abs($pin_late) > 1e9} {
      error "[get_full_name $pin] has no arrival of $clock"
    }
    set early [expr {$early + $pin_early}]
    set late [expr {$late + $pin_late}]
    incr count
  }
  if {$count == 0} {
    error "no flop receives $clock"
  }
  return [list [expr {$early / $count}] [expr {$late / $count}] $count]
}

# the figures that a delivered file carries, as {name {early late}}, where name is its clock's with brackets as _
proc delivered_figures {sdc} {
  set stream [open $sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set figures {}
  foreach line $lines {
    if {[regexp {^set nvc_(\S+)_arrival_(early|late) (\S+)\s*$} $line -> name side value]} {
      if {![string is double -strict $value] || [dict exists $figures $name $side]} {
        error "$sdc: unreadable or repeated figure '$line'"
      }
      dict set figures $name $side $value
    }
  }
  dict for {name sides} $figures {
    if {[dict size $sides] != 2} {
      error "$sdc gives [dict keys $sides] alone of the arrival of $name"
    }
  }
  return [dict map {name sides} $figures {list [dict get $sides early] [dict get $sides late]}]
}

# session driver, where this is the session's own script: every clock's figures at one corner, into NVC_OUT
# Without NVC_SPEF the parasitics are estimated from the placement, as on the clock tree's database.
if {[info frame] == 1} {
  foreach variable {NVC_LIBS NVC_ODB NVC_SDC NVC_CORNER NVC_OUT} {
    if {![info exists ::env($variable)]} {
      puts "FAIL delivered arrival: $variable is not set"
      exit 1
    }
  }
  foreach lib $::env(NVC_LIBS) {
    read_liberty $lib
  }
  read_db $::env(NVC_ODB)

  unset -nocomplain ::env(NVC_SCAN_EN_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(NVC_SDC)
  if {[info exists ::env(NVC_SPEF)]} {
    read_spef $::env(NVC_SPEF)
    puts "PARASITICS $::env(NVC_SPEF)"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS placement"
  }

  set corner $::env(NVC_CORNER)
  set found [lsort -unique [lmap library [get_libs *] {
    expr {[regexp {_(SS|TT|FF)_} [get_name $library] -> name] ? $name : [continue]}
  }]]
  if {$found ne $corner} {
    puts "FAIL delivered arrival: NVC_CORNER is $corner, and the libraries are of [join $found {, }]"
    exit 1
  }
  set lines {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
      continue
    }
    set name [get_name $clock]
    if {[catch {delivered_arrival $name} result]} {
      puts "FAIL delivered arrival: $result"
      exit 1
    }
    lassign $result early late count
    lappend lines [format "delivered %s %s early %.3f late %.3f ps over %d flops" $corner $name $early $late $count]
  }
  if {![llength $lines]} {
    puts "FAIL delivered arrival: $::env(NVC_SDC) defines no clock"
    exit 1
  }
  set stream [open $::env(NVC_OUT).tmp w]
  puts $stream [join $lines "\n"]
  close $stream
  file rename -force $::env(NVC_OUT).tmp $::env(NVC_OUT)
  puts [join $lines "\n"]
}
