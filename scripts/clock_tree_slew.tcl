foreach variable {NVC_ODB NVC_LIBS NVC_SDC NVC_SPEF NVC_MODE NVC_CORNER} {
  if {![info exists ::env($variable)]} {
    puts "clock tree slew: $variable is not set"
    exit 1
  }
}

foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(NVC_SDC)

read_spef $::env(NVC_SPEF)
puts "PARASITICS $::env(NVC_SPEF)"

# walk the tree from the clock port
# A register or macro clock pin ends a branch. Every other cell on a clock net (buffers, inverters, clock gates,
# any mux) belongs to the tree, and the walk goes on from each of its outputs.
proc pin_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[regexp {^ICG} $master]} {
    return gate
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  if {[regexp {^fake} $master]} {
    return macro
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    return register
  }
  return other
}

set port [get_ports clk]
set tree [list [list $port port]]
set visited [dict create]
set nets [get_nets -of_objects $port]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      set kind [pin_kind $pin]
      lappend tree [list $pin $kind]
      if {[get_property $pin direction] ne "input" || $kind eq "register" || $kind eq "macro"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set output_name [get_full_name $output]
        if {[dict exists $visited $output_name]} {
          continue
        }
        dict set visited $output_name 1
        lappend tree [list $output $kind]
        lappend next [get_nets -of_objects $output]
      }
    }
  }
  set nets $next
}

proc cell_name {object kind} {
  if {$kind eq "port"} {
    return port
  }
  return [get_property [get_cells -of_objects $object] ref_name]
}

# slew at every pin of the tree
# The timer passes no edge through a clock gate whose test enable is held at 1, so in shift mode some pins behind
# the gates get no transition. Those are read again with the case on scan_en lifted, which changes no driver or load.
set unpropagated {}
foreach entry $tree {
  lassign $entry object kind
  set slew [get_property $object slew_max]
  if {$slew < 0.5} {
    lappend unpropagated $entry
    continue
  }
  puts "PIN $::env(NVC_MODE) $::env(NVC_CORNER) [get_full_name $object] [cell_name $object $kind] $kind [format %.2f $slew] timed"
}
if {[llength $unpropagated] > 0} {
  catch {unset_case_analysis [get_ports scan_en]}
  foreach entry $unpropagated {
    lassign $entry object kind
    set slew [get_property $object slew_max]
    puts "PIN $::env(NVC_MODE) $::env(NVC_CORNER) [get_full_name $object] [cell_name $object $kind] $kind [format %.2f $slew] lifted"
  }
}

# every register and macro clock pin must lie on the walk
set missing 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $visited [get_full_name $pin]]} {
    incr missing
    if {$missing <= 10} {
      puts "MISSING [get_full_name $pin]"
    }
  }
}
puts "SINKS [llength [all_registers -clock_pins]] missing $missing"
puts "WALK END"
