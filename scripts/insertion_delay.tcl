foreach variable {NVC_ODB NVC_LIBS NVC_SDC NVC_SPEF NVC_CORNER} {
  if {![info exists ::env($variable)]} {
    puts "insertion delay: $variable is not set"
    exit 1
  }
}

# one corner a session, so that every arrival is that corner's
foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)
read_spef $::env(NVC_SPEF)
puts "PARASITICS $::env(NVC_SPEF)"

# the functional constraints on the built tree, with scan_en held as sign-off and the hand-off hold it
unset -nocomplain ::env(NVC_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(NVC_SDC)

# mean clock arrival at the registers
# Every flop on the rising edge counts and the memory macros do not, as for the port budgets of the hand-off.
proc register_arrival {clock} {
  set early 0.0
  set late 0.0
  set count 0
  set spares 0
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
    if {[string match spare_* [get_full_name [$pin instance]]]} {
      incr spares
    }
  }
  if {$count == 0} {
    error "no register receives $clock"
  }
  return [list [expr {$early / $count}] [expr {$late / $count}] $count $spares]
}

lassign [register_arrival clk] early late count spares
puts [format "INSERTION DELAY %s clk: %.1f ps early, %.1f ps late, %.1f ps mean, %d registers, %d of them spare" \
  $::env(NVC_CORNER) $early $late [expr {($early + $late) / 2}] $count $spares]
