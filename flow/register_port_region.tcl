# register port region
# The register port's registers stay in a region at the west end of the
# spine, level with their pins, since the placer otherwise draws them toward
# the middle of the die, away from the port's 290 ps budgets. The group is
# made after the scan swap, which replaces every flop.
if {[dict exists $::variant register_port_region]} {
  set block [ord::get_db_block]
  lassign [dict get $::variant register_port_region] type x0 y0 x1 y1
  set region [odb::dbRegion_create $block register_port]
  $region setRegionType $type
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region register_port]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.} [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr members
    }
  }
  puts "register port region: $members registers in $type region $x0 $y0 $x1 $y1"
}
