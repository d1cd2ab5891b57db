# the square's draft arrangement
# Reads NVC_ODB, spreads the two bank rows to 20 um channels, so that a row
# of two groups is 213.76 um wide, keeps the embedding table at the east end
# of the north row and writes the copy to NVC_BAD_ODB. The table, and the
# state RAM at the end of the south row, are left with 7.34 um of rows in
# front of their pins. Rows are cut back and fixed cells released around the
# moved macros, so the floorplan check must fail on macro orientation alone.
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
set core [$block getCoreArea]
set channel [ord::microns_to_dbu 20.0]
set halo 2.0

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc move {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# bank rows
# Each row keeps its banks' order, heights and orientations, west to east in
# facing pairs.
set rows {}
foreach inst [$block getInsts] {
  if {[regexp {^u_group[0-3]\W+u_bank[0-3]\W+u_ram$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $inst]
  }
}
if {[dict size $rows] != 2} {
  error "expected two bank rows, found [dict size $rows]"
}
set north_y [tcl::mathfunc::max {*}[dict keys $rows]]
set bank_width [[[lindex [dict get $rows $north_y] 0 1] getMaster] getWidth]
set pair_width [expr {2 * $bank_width + $channel}]
dict for {y members} $rows {
  set index 0
  foreach member [lsort -integer -index 0 $members] {
    set inst [lindex $member 1]
    set x [expr {[$core xMin] + ($index / 2) * $pair_width + ($index % 2) * ($bank_width + $channel)}]
    move $inst $x $y [$inst getOrient]
    incr index
  }
}
set row_end [expr {[$core xMin] + 4 * $pair_width}]
puts "bank rows [ord::dbu_to_microns [expr {$row_end - [$core xMin]}]] um wide"

# row ends
# The embedding table ends the north row at the east, and every other macro
# beside a bank row goes to that row's east end, turned to face west.
proc row_of {inst rows} {
  set box [$inst getBBox]
  dict for {y members} $rows {
    set bank_box [[lindex $members 0 1] getBBox]
    if {[$box yMin] < [$bank_box yMax] && [$box yMax] > [$bank_box yMin]} {
      return $y
    }
  }
  return ""
}

set embedding [find_macro {^u_emb\W+u_ram$}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [regexp {^u_group[0-3]\W+u_bank[0-3]\W+u_ram$} [$inst getName]]} {
    continue
  }
  set row [row_of $inst $rows]
  if {$row eq "" && $inst ne $embedding} {
    continue
  }
  set orient [$inst getOrient]
  if {[[$inst getBBox] xMin] < ([$core xMin] + [$core xMax]) / 2} {
    set orient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
  }
  lassign [$inst getLocation] x y
  if {$inst eq $embedding} {
    set y $north_y
  }
  move $inst [expr {[$core xMax] - [[$inst getMaster] getWidth]}] $y $orient
}
set embedding_x [lindex [$embedding getLocation] 0]
puts "embedding table [ord::dbu_to_microns [expr {$embedding_x - $row_end}]] um east of the bank row"

# activation copies
# Each stays centred on its row.
foreach pattern {{^u_act0\W+u_ram$} {^u_act1\W+u_ram$}} {
  set inst [find_macro $pattern]
  lassign [$inst getLocation] x y
  move $inst [expr {[$core xMin] + 2 * $pair_width - [[$inst getMaster] getWidth] / 2}] $y [$inst getOrient]
}

# rows and fixed cells clear of the macros
# Fixed cells near a moved macro, taps and spare cells among them, become
# movable cells of the global placement, because spare cells are kept from
# deletion.
set margin [ord::microns_to_dbu $halo]
set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set released 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      $inst setPlacementStatus PLACED
      incr released
      break
    }
  }
}
puts "released $released fixed cells under the moved macros"

# The row cutter leaves every row that holds a placed cell, so every cell is
# set unplaced around it and then gets its status back, at its own location.
set statuses {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus UNPLACED
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}

if {[file extension $::env(NVC_BAD_ODB)] eq ".def"} {
  write_def $::env(NVC_BAD_ODB)
} else {
  write_db $::env(NVC_BAD_ODB)
}
