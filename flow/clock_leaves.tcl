# The tree builder puts a buffer behind every register clock gate, which then drives one cluster of about eight
# registers. The gate can drive such a cluster itself, and the buffer's own power is saved in every enabled cycle.
# The edges at the registers are sized afterwards (clock_edges.tcl).
set max_leaf_sinks 12
set leaf_buffers {}

# the buffers of a gate's subtree and its sinks; a subtree that holds anything but buffers and registers is kept
proc gate_subtree {net} {
  set buffers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set below [gate_subtree [[$inst findITerm Y] getNet]]
      if {$below eq ""} {
        return ""
      }
      lappend buffers [$inst getName] {*}[lindex $below 0]
      incr sinks [lindex $below 1]
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      incr sinks
    } else {
      return ""
    }
  }
  list $buffers $sinks
}

# A gate with few registers can drive them itself, where the tree builder gave it one buffer or a small subtree
# (run r41: eight registers behind three buffers arrived 50 ps after the mean, over the port skew limit). A
# subtree whose registers lie further apart than one leaf can reach keeps its buffers: collapsed, subtrees of
# 276 um on the square and 160 um on the 1.5:1 layout broke the clock pin slew limit at TT (runs r43 and r45).
# The variant may set the reach (clock_leaf_span, x plus y).
set max_leaf_span 210.0
if {[info exists ::variant] && [dict exists $::variant clock_leaf_span]} {
  set max_leaf_span [dict get $::variant clock_leaf_span]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set subtree [gate_subtree $gated]
  if {$subtree eq ""} {
    continue
  }
  lassign $subtree buffers sinks
  set span 0.0
  if {[llength $buffers] > 1} {
    set xs {}
    set ys {}
    foreach name $buffers {
      set net [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  }
  if {[llength $buffers] > 0 && $sinks <= $max_leaf_sinks && $span <= $max_leaf_span} {
    lappend leaf_buffers {*}$buffers
  }
}
# remove_buffers with no cell named strips every buffer, the tree's too
if {[llength $leaf_buffers] > 0} {
  remove_buffers [get_cells $leaf_buffers]
}
puts "clock leaves: [llength $leaf_buffers] buffers behind register clock gates removed"
