# scan twins
# Every rising-edge flop becomes the scan flop of the same drive and Vt.
# ASAP7's scan flops have only QN, so only the QN flops have a twin, and a
# flop with Q, a falling edge or an asynchronous set or reset stops the flow.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_port [$block findBTerm scan_en]
  if {$scan_port eq "NULL"} {
    error "the netlist has no scan_en port"
  }
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set twin [$db findMaster "SDFHx${drive}_$suffix"]
    if {$twin eq "NULL"} {
      error "no scan twin SDFHx${drive}_$suffix for [$inst getName]"
    }
    set inst_name [$inst getName]
    set module [$inst getModule]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    if {$module ne [$block getTopModule]} {
      $module addInst $scan_flop
    }
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* $name] && ![string match SDFH* $name]} {
    lappend refused "[$inst getName] ($name)"
  }
}

if {[llength $refused] > 0} {
  error "[llength $refused] registers have no scan twin: [lrange $refused 0 9]"
}
puts "scan swap: $swapped flops replaced by their scan twins"
