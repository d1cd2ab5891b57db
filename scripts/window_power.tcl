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

# power of each window
# Every window's activity file covers the same nets, so each read replaces all that the one before set.
foreach {window activity} $::env(NVC_WINDOWS) {
  read_saif -scope $::env(NVC_SCOPE) $activity
  puts "WINDOW $window BEGIN"
  report_activity_annotation
  report_power -digits 6
  puts "WINDOW $window END"
}
puts "WINDOWS END"
