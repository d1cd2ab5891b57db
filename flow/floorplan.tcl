source $::env(NVC_VARIANT_TCL)

# outline
set die_area [dict get $::variant die_area]
set core_area [dict get $::variant core_area]
set macro_halo 2.0

# The macros' obstructions cover M1 to M4 whole, so macros stacked one above
# the other keep M4's wide-metal spacing between them.
set macro_gap 0.072

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# M4 track grid
# The tracks count from the die origin, which stays at 0 0, so the grid read
# here still holds after the outline is set again below.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set pattern [$m4_grid getGridPatternY 0]
set ::track_origin [lindex $pattern 0]
set ::track_step [lindex $pattern 2]

proc pin_offset {master orient} {
  set height [$master getHeight]
  set offsets {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orient in {MX R180}} {
          set center [expr {$height - $center}]
        }
        lappend offsets [expr {($center - $::track_origin) % $::track_step}]
      }
    }
  }
  set offsets [lsort -unique -integer $offsets]
  if {[llength $offsets] != 1} {
    error "[$master getName] $orient has M4 pins on [llength $offsets] different track offsets"
  }
  return [lindex $offsets 0]
}

# lowest y at or above y that puts every M4 pin on a track
proc on_track {master orient y} {
  set offset [expr {($y + [pin_offset $master $orient]) % $::track_step}]
  return [expr {$y + ($::track_step - $offset) % $::track_step}]
}

proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {master_name pattern} {
  set found [find_macros $master_name $pattern]
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# macros by query
set bank_master [$db findMaster fakeram_256x128]
set banks [find_macros fakeram_256x128 {^u_group[0-3]\W+u_bank[0-3]\W+u_ram$}]
if {[llength $banks] != 16} {
  error "expected 16 weight banks, found [llength $banks]"
}
set embedding [find_macro fakeram_256x128 {^u_emb\W+u_ram$}]
set state [find_macro fakeram_256x64 {^u_state\W+u_ram$}]
set activation0 [find_macro fakeregfile_64x64 {^u_act0\W+u_ram$}]
set activation1 [find_macro fakeregfile_64x64 {^u_act1\W+u_ram$}]
set distribution [find_macro fakeram7_256x32 {^u_sampler\W+u_cdf\W+u_ram$}]

initialize_floorplan -die_area $die_area -core_area $core_area -site [$site getName]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]

switch [dict get $::variant arrangement] {
columns {
  # bank group geometry
  # A bank flipped in y has its pins half a track off an unflipped one, so the
  # upper bank of each column sits 84.072 um above the lower, the first on-track
  # pitch that keeps the gap.
  set lower_bank_y [on_track $bank_master MX [$core yMin]]
  set upper_bank_y [on_track $bank_master R0 [expr {$lower_bank_y + $bank_height + [um $macro_gap]}]]
  set group_width [expr {2 * $bank_width + [um [dict get $::variant channel_width]]}]
  set spine_width [expr {[$core dx] - 4 * $group_width}]
  set band_height [expr {[$core yMax] - $upper_bank_y - $bank_height}]
  if {$spine_width < [um [dict get $::variant min_spine_width]]} {
    error "the spine is [ord::dbu_to_microns $spine_width] um wide, under [dict get $::variant min_spine_width] um"
  }
  if {$band_height < [um [dict get $::variant min_band_height]]} {
    error "the north band is [ord::dbu_to_microns $band_height] um high, under [dict get $::variant min_band_height] um"
  }
  puts "floorplan: spine [ord::dbu_to_microns $spine_width] um, north band [ord::dbu_to_microns $band_height] um, banks stacked [ord::dbu_to_microns [expr {$upper_bank_y - $lower_bank_y}]] um apart"

  # bank groups
  # Group g holds banks 4g to 4g+3. Groups 0 and 1 stand west of the spine and
  # 2 and 3 east of it, so each active pair (0 with 2, 1 with 3) has one outer
  # and one inner group. Bank b sits in column b/2 and row b%2 of its group.
  set spine_x [expr {[$core xMin] + 2 * $group_width}]
  set spine_right [expr {$spine_x + $spine_width}]
  foreach inst $banks {
    regexp {^u_group([0-3])\W+u_bank([0-3])} [$inst getName] -> group bank
    set group_x [expr {$group < 2 ? [$core xMin] + $group * $group_width : $spine_right + ($group - 2) * $group_width}]
    set column [expr {$bank / 2}]
    set row [expr {$bank % 2}]
    if {$column == 0} {
      set x $group_x
      set orient [expr {$row == 0 ? "R180" : "MY"}]
    } else {
      set x [expr {$group_x + $bank_width + [um [dict get $::variant channel_width]]}]
      set orient [expr {$row == 0 ? "MX" : "R0"}]
    }
    set y [expr {$row == 0 ? $lower_bank_y : $upper_bank_y}]
    place_fixed $inst $x $y $orient
  }

  # spine
  # West side, south to north: embedding table, then port 0's activation copy.
  # East side: distribution RAM, state RAM, then port 1's activation copy.
  # Their backs rest against the inner groups, their pins face the spine logic,
  # and read data points north toward the crossbar and MAC ports.
  set embedding_y [on_track [$embedding getMaster] R180 [$core yMin]]
  place_fixed $embedding $spine_x $embedding_y R180

  set activation_master [$activation0 getMaster]
  set activation0_y [on_track $activation_master R180 [expr {$embedding_y + [[$embedding getMaster] getHeight] + [um $macro_gap]}]]
  place_fixed $activation0 $spine_x $activation0_y R180

  set distribution_master [$distribution getMaster]
  set distribution_y [on_track $distribution_master MX [$core yMin]]
  place_fixed $distribution [expr {$spine_right - [$distribution_master getWidth]}] $distribution_y MX

  set state_master [$state getMaster]
  set state_y [on_track $state_master R0 [expr {$distribution_y + [$distribution_master getHeight] + [um $macro_gap]}]]
  place_fixed $state [expr {$spine_right - [$state_master getWidth]}] $state_y R0

  set activation1_y [on_track $activation_master MX [expr {$state_y + [$state_master getHeight] + [um $macro_gap]}]]
  place_fixed $activation1 [expr {$spine_right - [$activation_master getWidth]}] $activation1_y MX
}
rows {
  # bank rows
  # Every bank stands upright, south row at the core's south edge and north row
  # at its north edge, each as high as the M4 tracks allow. Banks flipped in x
  # keep their pin offsets, so one y serves a whole row.
  proc on_track_below {master orient top} {
    set y [expr {$top - [$master getHeight] - $::track_step + 1}]
    return [on_track $master $orient $y]
  }
  set channel [um [dict get $::variant channel_width]]
  set pair_width [expr {2 * $bank_width + $channel}]
  set north_y [on_track_below $bank_master R0 [$core yMax]]
  set south_y [on_track $bank_master MX [$core yMin]]
  set band_height [expr {$north_y - $south_y - $bank_height}]
  set row_width [expr {4 * $pair_width}]
  set end_room [expr {[$core dx] - $row_width - $bank_width}]
  if {$band_height < [um [dict get $::variant min_band_height]]} {
    error "the spine is [ord::dbu_to_microns $band_height] um high, under [dict get $::variant min_band_height] um"
  }
  if {$end_room < [um [dict get $::variant min_end_room]]} {
    error "the rows leave [ord::dbu_to_microns $end_room] um before the end macros' pins, under [dict get $::variant min_end_room] um"
  }
  puts "floorplan: spine [ord::dbu_to_microns $band_height] um, [ord::dbu_to_microns $end_room] um before the end macros' pins"

  # Each row leaves its end slot at the end that the variant names.
  set row_x {}
  foreach row {north south} {
    if {[dict get $::variant row_ends $row] eq "west"} {
      dict set row_x $row [expr {[$core xMax] - $row_width}]
    } else {
      dict set row_x $row [$core xMin]
    }
  }

  # bank groups
  # Group g holds banks 4g to 4g+3 in two facing pairs, each pair across its
  # channel. Groups 0 and 1 stand in the north row, west and east, and groups 3
  # and 2 in the south row, west and east, so each active pair (0 with 2, 1
  # with 3) has one group in each row and in each half. Bank b sits in pair
  # b/2 of its group, west of the channel for an even b. Read data point toward
  # the spine.
  foreach inst $banks {
    regexp {^u_group([0-3])\W+u_bank([0-3])} [$inst getName] -> group bank
    set north [expr {$group < 2}]
    set half [expr {$group == 0 || $group == 3 ? 0 : 1}]
    set pair [expr {2 * $half + $bank / 2}]
    set x [expr {[dict get $row_x [expr {$north ? "north" : "south"}]] + $pair * $pair_width}]
    if {$bank % 2 == 0} {
      set orient [expr {$north ? "MY" : "R180"}]
    } else {
      set x [expr {$x + $bank_width + $channel}]
      set orient [expr {$north ? "R0" : "MX"}]
    }
    place_fixed $inst $x [expr {$north ? $north_y : $south_y}] $orient
  }

  # other macros
  # Each stands either in its row's end slot, with its pins toward the row
  # across the room that the row leaves, or in the spine against the backs of
  # two banks of a row, centred on the junction after a pair, clear of every
  # channel's mouth. In a slot a macro sits against the spine (inner) or the
  # core's edge (outer). Read data point toward the spine.
  set macros [dict create embedding $embedding state $state distribution $distribution \
    activation0 $activation0 activation1 $activation1]
  dict for {role place} [dict get $::variant macro_places] {
    set inst [dict get $macros $role]
    set master [$inst getMaster]
    lassign $place kind row position
    set north [expr {$row eq "north"}]
    set row_top [expr {$north ? [$core yMax] : $south_y + $bank_height}]
    switch $kind {
      slot {
        if {[dict get $::variant row_ends $row] eq "west"} {
          set x [$core xMin]
          set orient [expr {$north ? "MY" : "R180"}]
        } else {
          set x [expr {[$core xMax] - [$master getWidth]}]
          set orient [expr {$north ? "R0" : "MX"}]
        }
        if {$position eq "inner" && $north || $position eq "outer" && !$north} {
          set y [on_track $master $orient [expr {$north ? $north_y : [$core yMin]}]]
        } else {
          set y [on_track_below $master $orient $row_top]
        }
      }
      spine {
        set x [expr {[dict get $row_x $row] + $position * $pair_width - [$master getWidth] / 2}]
        set orient [expr {$north ? "R0" : "MX"}]
        if {$north} {
          set y [on_track_below $master $orient [expr {$north_y - [um $macro_gap]}]]
        } else {
          set y [on_track $master $orient [expr {$south_y + $bank_height + [um $macro_gap]}]]
        }
      }
      default {
        error "floorplan: no place $place for the $role macro"
      }
    }
    place_fixed $inst $x $y $orient
  }

}
default {
  error "floorplan: no macro arrangement [dict get $::variant arrangement]"
}
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
