set failures 0
proc report_check {name failed detail} {
  global failures
  if {$failed} {
    incr failures
    puts "ci check $name: FAIL $detail"
  } else {
    puts "ci check $name: pass $detail"
  }
}

foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)
set block [ord::get_db_block]

# constraints
# Every warning while the constraints are read fails, a name that matches nothing first among them.
set sdc_file $::env(NVC_CHECK_SDC)
set mode $::env(NVC_CHECK_MODE)
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc_file} read_error]
set messages [utl::teeStringEnd]
set complaints {}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR|[Nn]ot found} $line]} {
    lappend complaints [string trim $line]
  }
}
if {$read_failed} {
  lappend complaints $read_error
}
report_check "$mode: constraints read cleanly ([file tail $sdc_file])" [llength $complaints] "[llength $complaints] complaints"
foreach complaint $complaints {
  puts "  $complaint"
}

# constrained endpoints
if {$::env(NVC_CHECK_ENDPOINTS)} {
  utl::teeStringBegin
  check_setup -verbose
  set setup_report [utl::teeStringEnd]
  set findings [regexp -all -line {^Warning: There (is|are) \d+} $setup_report]
  report_check "$mode: check_setup clean" $findings "$findings kinds of finding"
}

# macros
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend bad_macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend bad_macros "$name is off the manufacturing grid at ($x, $y)"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend bad_macros "$name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend bad_macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
report_check "$mode: macros legal" [expr {[llength $bad_macros] > 0 || [llength $macros] == 0}] "[llength $macros] macros, [llength $bad_macros] faults"
foreach fault $bad_macros {
  puts "  $fault"
}

# supplies
set open_supplies {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [$pin getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
report_check "$mode: supply pins connected" [llength $open_supplies] "[llength $open_supplies] open"
foreach pin [lrange $open_supplies 0 19] {
  puts "  $pin"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  # Cells are not legalized yet, so only fixed instances (macros, taps) are held to the grid here.
  set grid_failed [catch {check_power_grid -floorplanning -net [$net getName]} grid_error]
  report_check "$mode: power grid [$net getName]" $grid_failed [expr {$grid_failed ? $grid_error : "connected"}]
}

if {$failures} {
  puts "ci checks, $mode: $failures failed"
  exit 1
}
puts "ci checks, $mode: all passed"
