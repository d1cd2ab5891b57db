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

# mean clock arrival at the registers, by the delivered figures' definition, and the spare flops among them
source [file join [file dirname [info script]] delivered_arrival.tcl]
set spares 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_memory] && [string match spare_* [get_full_name [$pin instance]]]} {
    incr spares
  }
}

lassign [delivered_arrival clk] early late count
puts [format "INSERTION DELAY %s clk: %.1f ps early, %.1f ps late, %.1f ps mean, %d registers, %d of them spare" \
  $::env(NVC_CORNER) $early $late [expr {($early + $late) / 2}] $count $spares]
