# the registers that sign-off may count the port budgets from, at one corner, and their clock arrivals
# Sign-off reads the constraints in a session of one corner and takes, as the ports' reference, the register
# whose clock arrival midway between early and late lies nearest the mean of those midpoints. Hundreds of
# registers lie within a quarter of a ps of it, so the pick moves with every change of the layout, while their
# early arrivals reach about 2 ps before the mean early arrival, and a pick that early takes that much from the
# hold of every input path. This session writes the earliest early and the latest late arrival among the
# registers within NVC_REFERENCE_WINDOW ps of the mean midpoint, against the mean early and late arrival.
# Memories do not count, as in sign-off's pick.
foreach variable {NVC_LIBS NVC_ODB NVC_SPEF NVC_SDC NVC_CORNER NVC_REFERENCE_WINDOW NVC_OUT} {
  if {![info exists ::env($variable)]} {
    puts "FAIL port reference: $variable is not set"
    exit 1
  }
}
foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)
unset -nocomplain ::env(NVC_SCAN_EN_FREE)

set corner $::env(NVC_CORNER)
set found [lsort -unique [lmap library [get_libs *] {
  expr {[regexp {_(SS|TT|FF)_} [get_name $library] -> name] ? $name : [continue]}
}]]
if {$found ne $corner} {
  puts "FAIL port reference: NVC_CORNER is $corner, and the libraries are of [join $found {, }]"
  exit 1
}
set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
if {$unit ne "ps"} {
  puts "FAIL port reference: the session's time unit is $unit, not ps"
  exit 1
}
set window $::env(NVC_REFERENCE_WINDOW)
if {![string is double -strict $window] || $window <= 0} {
  puts "FAIL port reference: NVC_REFERENCE_WINDOW is '$window', not a positive number of ps"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(NVC_SDC)
read_spef $::env(NVC_SPEF)
puts "PARASITICS $::env(NVC_SPEF)"

set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_memory]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    puts "FAIL port reference: [get_full_name $pin] has no arrival of clk"
    exit 1
  }
  lappend arrivals [list $early $late]
}
set count [llength $arrivals]
if {$count == 0} {
  puts "FAIL port reference: no flop receives clk"
  exit 1
}
set mean_early [expr {[tcl::mathop::+ {*}[lmap pair $arrivals {lindex $pair 0}]] / $count}]
set mean_late [expr {[tcl::mathop::+ {*}[lmap pair $arrivals {lindex $pair 1}]] / $count}]
set middle [expr {($mean_early + $mean_late) / 2}]
set near 0
set earliest 1e30
set latest -1e30
foreach pair $arrivals {
  lassign $pair early late
  if {abs(($early + $late) / 2 - $middle) <= $window} {
    incr near
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
}
if {$near == 0} {
  puts "FAIL port reference: no register lies within $window ps of the mean midpoint"
  exit 1
}
set line [format "reference %s clk early %.3f late %.3f ps over %d registers within %s ps of the mean, mean early %.3f late %.3f ps over %d" \
  $corner $earliest $latest $near $window $mean_early $mean_late $count]
set stream [open $::env(NVC_OUT).tmp w]
puts $stream $line
close $stream
file rename -force $::env(NVC_OUT).tmp $::env(NVC_OUT)
puts $line
