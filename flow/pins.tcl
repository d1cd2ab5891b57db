source $::env(NVC_VARIANT_TCL)

# seven tracks between neighbours, unless the variant sets a pitch
set ::pitch_tracks [dict get $::variant pin_pitch_tracks]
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

# Pins go along an edge from start, pitch apart in the given direction, each
# on the nearest track of its layer. Layers alternate where an edge has two.
proc place_edge {names layer_names edge start direction pitch} {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  set inset [expr {$::pin_length / 2}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layer_names [expr {$index % [llength $layer_names]}]]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set along [ord::dbu_to_microns [nearest_track $layer_name $position]]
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
      east {
        set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $inset}] $along]
        set size [list $::pin_length $width]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    set position [expr {$position + $direction * $pitch}]
    incr index
  }
}

# edges
# North and south run west to east, west and east north to south. An edge
# starts where its rule puts it: with a named pin at the centre of the edge
# (or half a pitch past it), with the middle of its list at the centre, or
# one pitch below the top of the core.
set placed {}
foreach edge {north west south east} {
  if {![dict exists $::variant pins $edge]} {
    continue
  }
  set names [expand [dict get $::variant pins $edge]]
  set layer_names [dict get $::variant pin_layers $edge]
  set first_layer [lindex $layer_names 0]
  lassign [track_pattern $first_layer] origin count step
  if {[dict exists $::variant pin_pitch $edge]} {
    set pitch [ord::microns_to_dbu [dict get $::variant pin_pitch $edge]]
  } else {
    set pitch [expr {$::pitch_tracks * $step}]
  }
  set direction [expr {$edge in {north south} ? 1 : -1}]
  if {$edge in {north south}} {
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  } else {
    set centre [expr {([$die yMin] + [$die yMax]) / 2}]
  }
  set rule [dict get $::variant pin_start $edge]
  switch [lindex $rule 0] {
    centre {
      lassign $rule kind pin offset
      set first [nearest_track $first_layer [expr {$centre - $direction * ([lsearch $names $pin] + $offset) * $pitch}]]
    }
    middle {
      set first [nearest_track $first_layer [expr {$centre - $direction * ([llength $names] - 1) * $pitch / 2}]]
    }
    core_top {
      set first [nearest_track $first_layer [expr {[[$block getCoreArea] yMax] - $pitch}]]
    }
    default {
      error "pins: no start rule $rule for the $edge edge"
    }
  }
  place_edge $names $layer_names $edge $first $direction $pitch
  lappend placed {*}$names
}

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
