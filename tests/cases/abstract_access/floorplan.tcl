set block [ord::get_db_block]
set instance [$block findInst u_nvc]
set master [$instance getMaster]

# die
# The margin is 8.64 um, the least common multiple of the platform's track pitches and of its M2 pattern. The
# block's tracks then fall on the wrapper's, so every pin of the block lies on a wrapper track.
set margin 8.64
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# block in the middle
set origin [ord::microns_to_dbu $margin]
$instance setOrient R0
$instance setLocation $origin $origin
$instance setPlacementStatus FIRM

# one port for each signal pin, on the die edge nearest the pin, on the pin's layer and track
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pin [$mterm getName] of the block has no net"
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "net [$net getName] has [llength $bterms] ports"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    lappend shapes {*}[$mpin getGeometry]
  }
  if {[llength $shapes] != 1} {
    error "pin [$mterm getName] of the block has [llength $shapes] shapes"
  }
  set shape [lindex $shapes 0]
  set layer [[$shape getTechLayer] getName]
  set x_min [ord::dbu_to_microns [$shape xMin]]
  set y_min [ord::dbu_to_microns [$shape yMin]]
  set x_max [ord::dbu_to_microns [$shape xMax]]
  set y_max [ord::dbu_to_microns [$shape yMax]]
  set distances [dict create west $x_min east [expr {$width - $x_max}] south $y_min north [expr {$height - $y_max}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set pin_width [expr {$x_max - $x_min}]
  set pin_height [expr {$y_max - $y_min}]
  set x [expr {$margin + ($x_min + $x_max) / 2}]
  set y [expr {$margin + ($y_min + $y_max) / 2}]
  switch $edge {
    west  { set x [expr {$pin_width / 2}] }
    east  { set x [expr {$die_width - $pin_width / 2}] }
    south { set y [expr {$pin_height / 2}] }
    north { set y [expr {$die_height - $pin_height / 2}] }
  }
  place_pin -pin_name [[lindex $bterms 0] getName] -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
}
