foreach variable {NVC_ODB NVC_LIBS NVC_SDC NVC_SPEF NVC_SLACK NVC_OUT} {
  if {![info exists ::env($variable)]} {
    puts "FAIL endpoint slack: $variable is not set"
    exit 1
  }
}

# one corner a session
foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)
read_spef $::env(NVC_SPEF)
puts "PARASITICS $::env(NVC_SPEF)"

# The constraints set the port budgets against the register whose clock arrival lies nearest the mean ($outside),
# and sign-off may choose another than this session would. NVC_REFERENCE names the clock pin to take instead, so
# that the port paths are measured as sign-off measured them, or two layouts from the same register.
if {[info exists ::env(NVC_REFERENCE)] && $::env(NVC_REFERENCE) ne ""} {
  set reference [get_pins -quiet [string map {[ \\[ ] \\]} $::env(NVC_REFERENCE)]]
  if {[llength $reference] != 1} {
    puts "FAIL endpoint slack: NVC_REFERENCE '$::env(NVC_REFERENCE)' names [llength $reference] pins, not one"
    exit 1
  }
  trace add variable ::outside write [list apply {{reference args} {
    set ::outside [list {*}[lrange $::outside 0 1] -reference_pin $reference]
  }} $reference]
}

# the functional constraints on the built tree, with scan_en held as sign-off holds it
unset -nocomplain ::env(NVC_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(NVC_SDC)
set_propagated_clock [all_clocks]
if {[info exists reference] && (![info exists ::outside] || [lsearch -exact $::outside $reference] < 0)} {
  puts "FAIL endpoint slack: the constraints set no port budget against a register, so NVC_REFERENCE cannot serve"
  exit 1
}

proc slack_of {pin} {
  set slack [get_property $pin $::env(NVC_SLACK)]
  if {$slack eq "" || $slack eq "INF" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    return inf
  }
  return [format %.3f $slack]
}

# every endpoint, named as in the database
set out [open $::env(NVC_OUT).tmp w]
puts $out "# $::env(NVC_SLACK) [sta::unit_scale_abbreviation time][sta::unit_suffix time] $::env(NVC_SPEF)"

# the register of the port budgets, with its late and early clock arrival
if {[info exists ::outside] && [set at [lsearch $::outside -reference_pin]] >= 0} {
  set pin [lindex $::outside [expr {$at + 1}]]
  puts $out "# reference [get_full_name $pin] [format %.3f [get_property $pin arrival_max_rise]] [format %.3f [get_property $pin arrival_min_rise]]"
}
set count 0
foreach pin [sta::endpoints] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    puts $out "pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [slack_of $pin]"
  } else {
    puts $out "port [get_full_name $pin] [slack_of $pin]"
  }
  incr count
}

# the driver of each listed net that the database holds
set drivers 0
if {[info exists ::env(NVC_NETS)] && $::env(NVC_NETS) ne ""} {
  set block [ord::get_db_block]
  set names [open $::env(NVC_NETS)]
  foreach name [split [read $names] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        puts $out "driver $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [slack_of [sta::db_to_sta_pin $iterm]]"
        incr drivers
      }
    }
  }
  close $names
}
close $out
file rename -force $::env(NVC_OUT).tmp $::env(NVC_OUT)
puts "endpoint slack: $::env(NVC_SLACK) of $count endpoints and $drivers drivers written"
