# register port leaves
# In the square the register port stands at the west end of the spine, far from the middle of the tree, and
# the tree builder balances its leaves with a chain of delay buffers. There the corners drift apart: at FF
# they arrive some 18 ps after the mean and at SS some 10 ps before it, so every input of the port needs hold
# delay that costs it setup. The leaves whose registers are mostly the port's take their clock from a buffer
# of their own, lighter loaded than the shared one, on the net one level nearer the root, which clocks them a
# little before the mean at every corner.
if {[dict exists $::variant register_port_clock]} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [dict get $::variant register_port_clock]]
  if {$master eq "NULL"} {
    error "register port clock: no cell [dict get $::variant register_port_clock]"
  }

  # registers of u_regs
  set port_registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.} [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set port_registers $inst 1
    }
  }

  # leaf buffers whose registers are mostly the port's, by the net above them
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set in_pin A
    set out_pin Y
    set output [[$inst findITerm $out_pin] getNet]
    set input [[$inst findITerm $in_pin] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$input getSigType] ne "CLOCK"} {
      continue
    }
    set port 0
    set others 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {![[$sink getMaster] isSequential] || [string match ICG* [[$sink getMaster] getName]]} {
        incr others
      } elseif {[dict exists $port_registers $sink]} {
        incr port
      } else {
        incr others
      }
    }
    if {$port > 0 && $port > 2 * $others} {
      dict lappend moved [$input getName] [list $inst $in_pin]
    }
  }
  if {[dict size $moved] == 0} {
    error "register port clock: no leaf clocks the register port"
  }

  # one buffer for each group, fed from the net that feeds the group's present driver
  set added 0
  dict for {parent_name group} $moved {
    set parent [$block findNet $parent_name]
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "register port clock: $parent_name is not driven by a clock buffer"
    }
    set grandparent [[$driver findITerm A] getNet]
    set name "clkbuf_register_port_$added"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "clknet_register_port_$added"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $grandparent
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry cell pin
      [$cell findITerm $pin] disconnect
      [$cell findITerm $pin] connect $net
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    puts "register port clock: [llength $group] leaves moved from $parent_name ([$driver getName]) to $name on [$grandparent getName]"
    incr added
  }
  puts "register port clock: [dict size $port_registers] registers of u_regs, $added buffers added"
  global_connect
}
