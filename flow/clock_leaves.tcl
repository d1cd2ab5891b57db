# The tree builder puts a buffer behind every register clock gate, which then drives one cluster of about eight
# registers. The gate can drive such a cluster itself, and the buffer's own power is saved in every enabled cycle.
# The edges at the registers are sized afterwards (clock_edges.tcl).
set max_leaf_sinks 12
set leaf_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set leaf [[$buffer findITerm Y] getNet]
  set sinks 0
  set registers_only 1
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set registers_only 0
      }
    }
  }
  if {$registers_only && $sinks <= $max_leaf_sinks} {
    lappend leaf_buffers [$buffer getName]
  }
}
remove_buffers [get_cells $leaf_buffers]
puts "clock leaves: [llength $leaf_buffers] buffers behind register clock gates removed"

# root delay
# Direct leaves make the tree faster than release 1.1's, whose insertion delay the chip balances against, so a
# buffer beside the first buffer of the tree gives the time back to every clock pin alike.
set root_net [[[ord::get_db_block] findBTerm clk] getNet]
set first_buffer ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    set first_buffer [$iterm getInst]
  }
}
if {[llength [$root_net getITerms]] != 1 || ![string match BUF* [[$first_buffer getMaster] getName]]} {
  error "the clock port drives more than the first buffer of the tree"
}
# An LVT buffer brings the mean arrival back to within a few picoseconds of release 1.1's at SS, TT and FF, where
# an RVT one overshoots by about 9 ps at FF.
set root_buffer BUFx2_ASAP7_75t_L
set root_dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [$first_buffer getLocation] root_x root_y
insert_buffer -net [get_nets [$root_net getName]] -buffer_cell [lindex [get_lib_cells */$root_buffer] 0] \
  -location [list [expr {$root_x / double($root_dbu)}] [expr {$root_y / double($root_dbu)}]] -buffer_name clock_root -net_name clock_root
puts "clock leaves: $root_buffer before [$first_buffer getName]"
