# one weight bank half a track off
# Reads NVC_ODB, lifts bank 1 of group 1 by 0.024 um and writes the
# copy to NVC_OFFTRACK. The floorplan check must fail on that copy and
# name the bank and the offset.
if {[file extension $::env(NVC_ODB)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    read_lef $lef
  }
  read_def $::env(NVC_ODB)
} else {
  read_db $::env(NVC_ODB)
}

set moved ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_group1\W+u_bank1\W+u_ram$} [$inst getName]]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "no bank 1 in group 1"
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + [ord::microns_to_dbu 0.024]}]
$moved setPlacementStatus FIRM
puts "moved [$moved getName] up by 0.024 um"

if {[file extension $::env(NVC_OFFTRACK)] eq ".def"} {
  write_def $::env(NVC_OFFTRACK)
} else {
  write_db $::env(NVC_OFFTRACK)
}
