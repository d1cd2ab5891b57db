# setup and hold slack of every net of the release 1.2 database, at the driver, before the change
# Setup comes from the slow corner and hold from the fast one, each in a session of its own corner.
foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)
set ::clock_tree_built 1
read_sdc $::env(NVC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(NVC_SPEF)

set out [open $::env(NVC_OUT) w]
puts $out "# net driver slack_ps"
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set pin [sta::db_to_sta_pin $driver]
  if {[catch {get_property $pin $::env(NVC_SLACK)} slack] || $slack eq "" || $slack eq "INF"} {
    set slack inf
  }
  puts $out "[$net getName] [[$driver getInst] getName]/[[$driver getMTerm] getName] $slack"
  incr count
}
close $out
puts "eco slack: $::env(NVC_SLACK) of $count driven nets written"
