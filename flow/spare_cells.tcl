# coverage
# The grid is laid out for 38 um, under the 40 um that the check allows, which leaves room for the spacing of
# the samples and for the cells of a group settling around their grid point.
source $::env(NVC_VARIANT_TCL)
set coverage_limit 40.0
set design_radius [dict get $::variant spare_radius]
set sample_step 2.0

# The cluster is sized for the largest spare type of the change on record, 32 inverters and 32 NOR2 at two a
# group, so that a change of that size can be made from the groups around the register port alone.
set register_port_groups [dict get $::variant spare_cluster_groups]
set cluster_pitch 10.0

set spare_types {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 4
  flop SDFHx1_ASAP7_75t_R 2
}
set tie_master_name TIELOx1_ASAP7_75t_R

# A grid group may hold fewer cells than a cluster group, by the variant's counts.
set grid_counts [dict get $::variant spare_grid_counts]
set full_groups 1
foreach {type name count} $spare_types {
  if {![dict exists $grid_counts $type] || [dict get $grid_counts $type] != $count} {
    set full_groups 0
  }
}

set db [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# masters
foreach {type name count} $spare_types {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare cells: the libraries have no $name"
  }
}
if {[$db findMaster $tie_master_name] eq "NULL"} {
  error "spare cells: the libraries have no $tie_master_name"
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare cells: the block has spare cells already, such as [$inst getName]"
  }
}

# standard-cell area
# The rows are cut around the macros and their halos, so they alone give the area. Rows that share their x
# extent over consecutive y form one rectangle.
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set row_ys [lsort -integer [dict keys $rows_at]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach y $row_ys {
  dict set rows_at $y [lsort -integer -index 0 [dict get $rows_at $y]]
}

set rectangles {}
set open_rectangles {}
set previous_y ""
foreach y [concat $row_ys end] {
  set current {}
  if {$y ne "end" && $previous_y ne "" && $y == $previous_y + $row_height} {
    foreach segment [dict get $rows_at $y] {
      lappend current [lrange $segment 0 1]
    }
  }
  dict for {extent start} $open_rectangles {
    if {$extent ni $current} {
      lappend rectangles [list [lindex $extent 0] $start [lindex $extent 1] [expr {$previous_y + $row_height}]]
      dict unset open_rectangles $extent
    }
  }
  if {$y eq "end"} {
    break
  }
  foreach segment [dict get $rows_at $y] {
    set extent [lrange $segment 0 1]
    if {![dict exists $open_rectangles $extent]} {
      dict set open_rectangles $extent $y
    }
  }
  set previous_y $y
}
set rectangles [lsort -integer -index 1 [lsort -integer -index 0 $rectangles]]

# samples of the area, for coverage
set samples {}
set step [um $sample_step]
set row_stride [expr {max(1, int($sample_step / 2 / [microns $row_height]))}]
set index 0
foreach y $row_ys {
  if {$index % $row_stride == 0} {
    set sample_y [expr {$y + $row_height / 2}]
    foreach segment [dict get $rows_at $y] {
      lassign $segment x0 x1
      for {set x [expr {$x0 + $step / 4}]} {$x < $x1} {incr x $step} {
        lappend samples [list $x $sample_y]
      }
      lappend samples [list [expr {$x1 - $step / 4}] $sample_y]
    }
  }
  incr index
}

# register port cluster
# The cluster comes first, on a square lattice around the centroid of the register port's registers, nearest
# lattice points first, on rows with room for a group.
set register_sum_x 0
set register_sum_y 0
set register_count 0
foreach inst [$block getInsts] {
  if {[string match u_regs* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [inst_centre $inst] x y
    incr register_sum_x $x
    incr register_sum_y $y
    incr register_count
  }
}
if {$register_count == 0} {
  error "spare cells: no register of the register port (u_regs*) found"
}
set port_centre [list [expr {$register_sum_x / $register_count}] [expr {$register_sum_y / $register_count}]]
set port_reach [um $coverage_limit]
set radius [um $design_radius]

proc inside_rows {rows_at row_height x y margin} {
  foreach row_y [dict keys $rows_at] {
    if {$y < $row_y || $y >= $row_y + $row_height} {
      continue
    }
    foreach segment [dict get $rows_at $row_y] {
      if {$x - $margin >= [lindex $segment 0] && $x + $margin <= [lindex $segment 1]} {
        return 1
      }
    }
  }
  return 0
}

set pitch [um $cluster_pitch]
set candidates {}
set span [expr {$radius / $pitch}]
for {set i -$span} {$i <= $span} {incr i} {
  for {set j -$span} {$j <= $span} {incr j} {
    set point [list [expr {[lindex $port_centre 0] + $i * $pitch}] [expr {[lindex $port_centre 1] + $j * $pitch}] cluster]
    if {[manhattan $point $port_centre] <= $radius} {
      lappend candidates [list [manhattan $point $port_centre] $j $i $point]
    }
  }
}
set candidates [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]]

set cluster {}
foreach candidate $candidates {
  if {[llength $cluster] == $register_port_groups} {
    break
  }
  lassign [lindex $candidate 3] x y
  if {[inside_rows $rows_at $row_height $x $y [um 3.0]]} {
    lappend cluster [lindex $candidate 3]
  }
}
if {[llength $cluster] < $register_port_groups} {
  error "spare cells: only [llength $cluster] groups fit within $design_radius um of the register port"
}

# grid
# Each rectangle gets the grid of fewest points whose cells reach no farther than the design radius from
# their centre.
set grid {}
foreach rectangle $rectangles {
  lassign $rectangle x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set columns 1} {$columns <= 64} {incr columns} {
    set left [expr {$radius - double($width) / (2 * $columns)}]
    if {$left <= 0} {
      continue
    }
    set lines [expr {max(1, int(ceil($height / (2 * $left))))}]
    if {$best eq "" || $columns * $lines < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $lines]
    }
  }
  lassign $best columns lines
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend grid [list [expr {$x0 + $width * (2 * $column + 1) / (2 * $columns)}] \
        [expr {$y0 + $height * (2 * $line + 1) / (2 * $lines)}] grid]
    }
  }
  puts "spare cells: rectangle [microns $x0] [microns $y0] [microns $x1] [microns $y1], grid $columns x $lines,\
    pitch [format %.1f [microns [expr {$width / $columns}]]] x [format %.1f [microns [expr {$height / $lines}]]] um"
}

proc samples_reached {samples radius point} {
  set reached {}
  set index 0
  foreach sample $samples {
    if {[manhattan $point $sample] <= $radius} {
      lappend reached $index
    }
    incr index
  }
  return $reached
}

set reached_by {}
foreach point [concat $cluster $grid] {
  lappend reached_by [samples_reached $samples $radius $point]
}

# The first cluster_size points of the cluster and the whole grid, less the grid points whose samples all lie
# within reach of other points, those that reach fewest first. Gives the indexes that stay.
proc plan_groups {cluster grid reached_by sample_count cluster_size} {
  set kept {}
  for {set index 0} {$index < $cluster_size} {incr index} {
    lappend kept $index
  }
  for {set index [llength $cluster]} {$index < [llength $cluster] + [llength $grid]} {incr index} {
    lappend kept $index
  }
  set cover [lrepeat $sample_count 0]
  foreach index $kept {
    foreach sample [lindex $reached_by $index] {
      lset cover $sample [expr {[lindex $cover $sample] + 1}]
    }
  }
  while 1 {
    set drop ""
    foreach index $kept {
      if {$index < [llength $cluster]} {
        continue
      }
      set reached [lindex $reached_by $index]
      set needed 0
      foreach sample $reached {
        if {[lindex $cover $sample] < 2} {
          set needed 1
          break
        }
      }
      if {!$needed && ($drop eq "" || [llength $reached] < [llength [lindex $reached_by $drop]])} {
        set drop $index
      }
    }
    if {$drop eq ""} {
      break
    }
    foreach sample [lindex $reached_by $drop] {
      lset cover $sample [expr {[lindex $cover $sample] - 1}]
    }
    set kept [lsearch -all -inline -exact -not -integer $kept $drop]
  }
  return $kept
}

# The cluster shrinks while the grid points that stay near the register port make up for it, and the plan
# with fewest groups is taken. Smaller grid groups can't stand in for the cluster's, which then stays whole.
set all_points [concat $cluster $grid]
set chosen {}
set smallest [expr {$full_groups ? 0 : $register_port_groups}]
for {set size $register_port_groups} {$size >= $smallest} {incr size -1} {
  set kept [plan_groups $cluster $grid $reached_by [llength $samples] $size]
  set near 0
  foreach index $kept {
    if {[manhattan [lindex $all_points $index] $port_centre] <= $radius} {
      incr near
    }
  }
  if {$near < $register_port_groups} {
    break
  }
  if {$chosen eq "" || [llength $kept] < [llength $chosen]} {
    set chosen $kept
  }
}
if {$chosen eq ""} {
  error "spare cells: no plan puts $register_port_groups groups near the register port"
}
set points {}
foreach index $chosen {
  lappend points [lindex $all_points $index]
}

# A sample that no point reaches gets a point of its own. That cannot happen while every rectangle has its
# grid, but keeps the rule should the rows change shape.
set cover [lrepeat [llength $samples] 0]
foreach index $chosen {
  foreach sample [lindex $reached_by $index] {
    lset cover $sample 1
  }
}
for {set index 0} {$index < [llength $samples]} {incr index} {
  if {[lindex $cover $index] == 0} {
    set point [concat [lindex $samples $index] grid]
    lappend points $point
    foreach sample [samples_reached $samples $radius $point] {
      lset cover $sample 1
    }
  }
}
set cluster_count [llength [lsearch -all -index 2 -exact $points cluster]]
set grid_count [expr {[llength $points] - $cluster_count}]

# groups numbered south to north, west to east
set points [lsort -integer -index 0 $points]
set points [lsort -integer -index 1 $points]

# occupied sites
# Macros, taps and other fixed cells block the rows. Cells still being placed do not, since detailed
# placement moves them off the spare cells.
set occupied {}
proc occupy_sites {occupied_name row_ys row_height x0 y0 x1 y1} {
  upvar 1 $occupied_name occupied
  foreach row_y $row_ys {
    if {$row_y + $row_height > $y0 && $row_y < $y1} {
      dict lappend occupied $row_y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    occupy_sites occupied $row_ys $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy_sites occupied $row_ys $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# nearest free legal site to a target for a cell of the given width: x y orient, or an empty list
proc free_site {rows_at row_ys row_height occupied target width} {
  lassign $target target_x target_y
  set best {}
  foreach row_y $row_ys {
    set row_distance [expr {abs($row_y + $row_height / 2 - $target_y)}]
    if {$best ne "" && $row_distance >= [lindex $best 0]} {
      continue
    }
    set taken {}
    if {[dict exists $occupied $row_y]} {
      set taken [lsort -integer -index 0 [dict get $occupied $row_y]]
    }
    foreach segment [dict get $rows_at $row_y] {
      lassign $segment x0 x1 orient site
      set gaps {}
      set start $x0
      foreach interval $taken {
        lassign $interval taken_x0 taken_x1
        if {$taken_x1 <= $start || $taken_x0 >= $x1} {
          continue
        }
        if {$taken_x0 > $start} {
          lappend gaps [list $start $taken_x0]
        }
        set start [expr {max($start, $taken_x1)}]
      }
      if {$start < $x1} {
        lappend gaps [list $start $x1]
      }
      foreach gap $gaps {
        lassign $gap gap_x0 gap_x1
        set low [expr {$x0 + (($gap_x0 - $x0 + $site - 1) / $site) * $site}]
        set high [expr {$x0 + (($gap_x1 - $width - $x0) / $site) * $site}]
        if {$high < $low} {
          continue
        }
        set wanted [expr {$target_x - $width / 2}]
        set x [expr {$x0 + round(double($wanted - $x0) / $site) * $site}]
        set x [expr {min(max($x, $low), $high)}]
        set cost [expr {$row_distance + abs($x + $width / 2 - $target_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $row_y $orient]
        }
      }
    }
  }
  return [lrange $best 1 end]
}

# functional flops and their clock nets
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock [$inst findITerm CLK]
  if {[$master isSequential] && [$master findMTerm D] ne "NULL" && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
    lappend flops [list [inst_centre $inst] [$clock getNet]]
  }
}
if {[llength $flops] == 0} {
  error "spare cells: no clocked flop to take a clock net from"
}

proc nearest_clock_net {flops point} {
  set best {}
  foreach flop $flops {
    set d [manhattan $point [lindex $flop 0]]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d [lindex $flop 1]]
    }
  }
  return [lindex $best 1]
}

# cells of each group
# The flops go first, since they are widest, and the tie last. Every cell takes the free site nearest the
# grid point.
set tie_master [$db findMaster $tie_master_name]
set order {flop aoi21 oai21 nand2 nor2 buf inv}
set group 0
set spare_cells 0
set group_centres {}
foreach point $points {
  set prefix "spare_g$group"
  set tie_net [odb::dbNet_create $block "${prefix}_tie_net"]
  set placed {}
  foreach type [concat $order tie] {
    if {$type eq "tie"} {
      set names [list "${prefix}_tie"]
      set master $tie_master
    } else {
      set master [$db findMaster [lindex $spare_types [expr {[lsearch -exact $spare_types $type] + 1}]]]
      set count [lindex $spare_types [expr {[lsearch -exact $spare_types $type] + 2}]]
      if {[lindex $point 2] eq "grid"} {
        set count [expr {[dict exists $grid_counts $type] ? [dict get $grid_counts $type] : 0}]
      }
      set names {}
      for {set i 0} {$i < $count} {incr i} {
        lappend names "${prefix}_${type}_$i"
      }
    }
    foreach name $names {
      set site [free_site $rows_at $row_ys $row_height $occupied $point [$master getWidth]]
      if {$site eq ""} {
        error "spare cells: no free site for $name"
      }
      lassign $site x y orient
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      occupy_sites occupied $row_ys $row_height $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
      lappend placed $inst

      if {$type eq "tie"} {
        [$inst findITerm L] connect $tie_net
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect [nearest_clock_net $flops [inst_centre $inst]]
        } else {
          $iterm connect $tie_net
        }
      }
      # A dont_touch flop stops the tree builder, so the flops are fixed but left free.
      $inst setPlacementStatus FIRM
      if {$type ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1

  set sum_x 0
  set sum_y 0
  foreach inst $placed {
    lassign [inst_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend group_centres [list [expr {$sum_x / [llength $placed]}] [expr {$sum_y / [llength $placed]}] [lindex $point 2]]
  incr spare_cells [llength $placed]
  incr group
}
global_connect

# summary
set counted 0
set worst 0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  incr counted
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set here [inst_centre $inst]
  set nearest ""
  foreach group_centre $group_centres {
    set d [manhattan $here $group_centre]
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
set worst_area 0
foreach sample $samples {
  set nearest ""
  foreach group_centre $group_centres {
    set d [manhattan $sample $group_centre]
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
    }
  }
  set worst_area [expr {max($worst_area, $nearest)}]
}
set near_port 0
foreach group_centre $group_centres {
  if {[manhattan $group_centre $port_centre] <= $port_reach} {
    incr near_port
  }
}
puts [format "spare cells: %d groups (%d on the grid, %d over the register port), %d cells" \
  [llength $group_centres] $grid_count [expr {[llength $group_centres] - $grid_count}] $spare_cells]
puts [format "spare cells: %.2f%% of %d placed standard cells, fill, taps and decaps not counted" \
  [expr {100.0 * $spare_cells / $counted}] $counted]
puts [format "spare cells: %d groups within %.0f um of the register port's registers at (%.2f, %.2f)" \
  $near_port $coverage_limit [microns [lindex $port_centre 0]] [microns [lindex $port_centre 1]]]
set capacity {}
foreach {type name count} $spare_types {
  set total 0
  foreach group_centre $group_centres {
    if {[manhattan $group_centre $port_centre] <= $port_reach} {
      incr total [expr {[lindex $group_centre 2] eq "grid" && [dict exists $grid_counts $type] ? [dict get $grid_counts $type] : \
        ([lindex $group_centre 2] eq "grid" ? 0 : $count)}]
    }
  }
  lappend capacity "$type $total"
}
puts "spare cells: capacity near the register port: [join $capacity {, }]"
puts [format "spare cells: worst distance to a group centre %.2f um from a logic cell (%s), %.2f um from a row sample" \
  [microns $worst] $worst_cell [microns $worst_area]]
# Cells are not legal yet and some stand over macros, so the rule is held on the rows, with the spacing of
# the samples added.
set slack [expr {$step / 2 + $row_stride * $row_height / 2}]
if {$worst_area + $slack > [um $coverage_limit]} {
  error "spare cells: a row lies [microns [expr {$worst_area + $slack}]] um from the nearest group, over $coverage_limit um"
}
