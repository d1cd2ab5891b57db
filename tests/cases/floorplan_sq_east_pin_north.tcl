# one east port moved to the north edge
# Reads NVC_ODB, puts feat_valid on an M5 track of the north edge, a quarter
# of the width in from the east corner, and writes the copy to NVC_BAD_ODB.
# The floorplan check must fail on pin sides and name the port.
if {[file extension $::env(NVC_ODB)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    read_lef $lef
  }
  read_def $::env(NVC_ODB)
} else {
  read_db $::env(NVC_ODB)
}

set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M5]
if {[$block findBTerm feat_valid] eq "NULL"} {
  error "no port feat_valid"
}
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set x [expr {[$die xMin] + 3 * [$die dx] / 4}]
set x [expr {$origin + (($x - $origin) / $step) * $step}]
set length 0.192
place_pin -pin_name feat_valid -layer M5 \
  -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]] \
  -pin_size [list [ord::dbu_to_microns [$layer getWidth]] $length]
puts "moved feat_valid to the north edge at x [ord::dbu_to_microns $x] um"

if {[file extension $::env(NVC_BAD_ODB)] eq ".def"} {
  write_def $::env(NVC_BAD_ODB)
} else {
  write_db $::env(NVC_BAD_ODB)
}
