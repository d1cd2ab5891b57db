set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# inferred gates onto scan_en
# Clock gates that synthesis infers (clockgate$N) come with their test enable tied low. Behind such a gate a
# register would miss shift clocks whenever the enable, itself shifted data, is low. Gates written in the RTL
# keep the test enable that the RTL gives them.
set moved 0
set freed_ties {}
foreach inst [$block getInsts] {
  if {![string match {clockgate$*} [$inst getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr moved
  if {$old_net ne "NULL"} {
    lappend freed_ties $old_net
  }
}

# tie cells left without a load
set removed 0
foreach net [lsort -unique $freed_ties] {
  set loads 0
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach driver $drivers {
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      incr removed
    }
  }
  odb::dbNet_destroy $net
}

puts "scan clock gates: $moved inferred gates moved to scan_en, $removed tie cells removed"
