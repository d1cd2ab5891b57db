# pin order
# North runs west to east, west runs north to south and south runs west to
# east. clk and rst_n straddle the centre of the north edge and scan_en sits
# at the centre of the south edge, under the spine. This is the pin order
# delivered to integration.
set north {
  reg_req reg_ack reg_we reg_addr[0:9] reg_wdata[0:31] reg_rdata[0:31]
  clk rst_n
  wld_valid wld_ready wld_data[0:127]
}
set north_centre_pin clk

set west {
  feat_valid feat_ready feat_data[0:63]
  pcm_valid pcm_ready pcm_data[0:15]
}

set south {
  scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
  scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]
  scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11]
  scan_en
  scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14] scan_in[15] scan_out[15]
  scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19]
  scan_in[20] scan_out[20] scan_in[21] scan_out[21] scan_in[22] scan_out[22] scan_in[23] scan_out[23]
}
set south_centre_pin scan_en

# seven tracks between neighbours
set ::pitch_tracks 7
set ::pin_length 0.192

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

proc expand {names} {
  set expanded {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend expanded "$bus\[$bit\]"
      }
    } else {
      lappend expanded $name
    }
  }
  return $expanded
}

# track positions, x on vertical and y on horizontal layers
proc track_pattern {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [$grid getGridPatternX 0]
  }
  return [$grid getGridPatternY 0]
}

proc nearest_track {layer_name position} {
  lassign [track_pattern $layer_name] origin count step
  return [expr {$origin + round(double($position - $origin) / $step) * $step}]
}

proc place_edge {names layer_name edge start direction} {
  set die [[ord::get_db_block] getDieArea]
  lassign [track_pattern $layer_name] origin count step
  set pitch [expr {$::pitch_tracks * $step}]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set position $start
  set inset [expr {$::pin_length / 2}]
  foreach name $names {
    set along [ord::dbu_to_microns $position]
    switch $edge {
      north {
        set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $inset}]]
        set size [list $width $::pin_length]
      }
      south {
        set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + $inset}]]
        set size [list $width $::pin_length]
      }
      west {
        set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $inset}] $along]
        set size [list $::pin_length $width]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    set position [expr {$position + $direction * $pitch}]
  }
}

set placed {}

# north edge
set names [expand $north]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
lassign [track_pattern M5] origin count step
set first [nearest_track M5 [expr {$centre - ([lsearch $names $north_centre_pin] + 0.5) * $::pitch_tracks * $step}]]
place_edge $names M5 north $first 1
lappend placed {*}$names

# west edge, from the top of the core down through the north band
set names [expand $west]
lassign [track_pattern M4] origin count step
set top [nearest_track M4 [expr {[[$block getCoreArea] yMax] - $::pitch_tracks * $step}]]
place_edge $names M4 west $top -1
lappend placed {*}$names

# south edge
set names [expand $south]
lassign [track_pattern M5] origin count step
set first [nearest_track M5 [expr {$centre - [lsearch $names $south_centre_pin] * $::pitch_tracks * $step}]]
place_edge $names M5 south $first 1
lappend placed {*}$names

# every port placed exactly once
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing {}
foreach port $ports {
  if {$port ni $placed} {
    lappend missing $port
  }
}
if {[llength $missing] > 0} {
  error "ports without a place in the pin order: $missing"
}
if {[llength [lsort -unique $placed]] != [llength $placed] || [llength $placed] != [llength $ports]} {
  error "the pin order names [llength $placed] pins for [llength $ports] ports"
}
