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
