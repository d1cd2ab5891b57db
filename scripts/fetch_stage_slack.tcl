foreach variable {NVC_ODB NVC_LIBS NVC_SDC NVC_SPEF NVC_STAGES} {
  if {![info exists ::env($variable)]} {
    puts "fetch stage slack: $variable is not set"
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

# worst setup path of each stage
source $::env(NVC_STAGES)
foreach stage $fetch_stages {
  lassign $stage bank edge starts ends
  set start_cells [get_cells -quiet $starts]
  set end_pins [get_pins -quiet $ends]
  set slack none
  if {[llength $start_cells] > 0 && [llength $end_pins] > 0} {
    set paths [find_timing_paths -from $start_cells -to $end_pins -path_delay max -group_path_count 1]
    if {[llength $paths] > 0} {
      set slack [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  puts "STAGE bank $bank edge $edge starts [llength $start_cells]/[llength $starts] ends [llength $end_pins]/[llength $ends] slack $slack"
}
puts "STAGES END"
