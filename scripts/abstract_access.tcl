set platform $::env(FLOW_HOME)/platforms/asap7
set case $::env(NVC_CASE)
set out $::env(NVC_OUT)
set start [clock milliseconds]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(NVC_LEF)
read_verilog $case/nvc_wrapper.v
link_design nvc_wrapper

source $case/floorplan.tcl

# route
# Overflow is let through so that a pin which can't be reached shows up as an open or a violation of the detailed
# route, which is what the check judges.
set_routing_layers -signal M2-M7
global_route -allow_congestion -guide_file $out/route.guide
detailed_route -output_drc $out/drc.rpt
set violations [detailed_route_num_drvs]
write_def $out/nvc_wrapper.def

# shapes of a net as {layers x_min y_min x_max y_max}
proc box_shape {layers box} {
  return [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [box_shape $layers $shape]
    }
  }
  return $shapes
}

proc touches {first second} {
  lassign $first first_layers x0 y0 x1 y1
  lassign $second second_layers u0 v0 u1 v1
  foreach layer $first_layers {
    if {$layer in $second_layers && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
      return 1
    }
  }
  return 0
}

# A net counts as routed when its wire joins the shapes of all its terminals into one piece.
proc routed {net} {
  set terminals {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend terminals [box_shape [list [[$box getTechLayer] getName]] $box]
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      lappend terminals [box_shape [list [$layer getName]] $box]
    }
  }
  set wires [net_shapes $net]
  if {[llength $wires] == 0 || [llength $terminals] < 2} {
    return 0
  }

  set reached [list [lindex $terminals 0]]
  set pending [concat [lrange $terminals 1 end] $wires]
  set grown 1
  while {$grown} {
    set grown 0
    set left {}
    foreach shape $pending {
      set joined 0
      foreach piece $reached {
        if {[touches $shape $piece]} {
          set joined 1
          break
        }
      }
      if {$joined} {
        lappend reached $shape
        set grown 1
      } else {
        lappend left $shape
      }
    }
    set pending $left
  }
  foreach terminal [lrange $terminals 1 end] {
    if {$terminal in $pending} {
      return 0
    }
  }
  return 1
}

# violations as the router reports them, one line each
set listed {}
set report [open $out/drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    lappend listed [list $type {} {}]
  } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
    lset listed end 1 [regsub -all {net:} [lsearch -all -inline $sources net:*] {}]
  } elseif {[regexp {on Layer (\S+)$} $line -> layer]} {
    lset listed end 2 $layer
  } elseif {[string trim $line] ne ""} {
    error "unread line in the violation report: $line"
  }
}
close $report
foreach violation [lrange $listed 0 19] {
  lassign $violation type names layer
  puts "violation $type of [join $names ,] on $layer"
}

# judgement
set nets 0
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  if {![routed $net]} {
    lappend unrouted [$net getName]
  }
}
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "abstract access: $nets nets, [llength $unrouted] unrouted, $violations violations, $seconds s"
if {[llength $unrouted] > 0} {
  puts "unrouted: [lrange $unrouted 0 19]"
}
if {[llength $listed] != $violations} {
  puts "FAIL abstract access: the report lists [llength $listed] violations, the router counts $violations"
  exit 1
}
if {$nets == 0 || [llength $unrouted] > 0 || $violations != 0} {
  puts "FAIL abstract access: [llength $unrouted] of $nets nets unrouted, $violations violations"
  exit 1
}
puts "PASS abstract access: $nets of $nets nets routed, 0 violations"
