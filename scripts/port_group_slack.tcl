foreach variable {NVC_CORNER NVC_LIBS NVC_ODB NVC_SDC NVC_SPEF NVC_OUT} {
  if {![info exists ::env($variable)]} {
    puts "FAIL port group slack: $variable is not set"
    exit 1
  }
}

# setup at the slow corner, hold at the fast one
set corner $::env(NVC_CORNER)
switch -- $corner {
  SS {
    set check setup
    set delay max
  }
  FF {
    set check hold
    set delay min
  }
  default {
    puts "FAIL port group slack: NVC_CORNER is $corner, not SS or FF"
    exit 1
  }
}

# constraints as the hand-off delivers them
# NVC_SDC_DELIVERED marks constraints that the hand-off's writer made, whose port delays count from the delivered
# figures as numbers.
source [file join [file dirname [info script]] delivered_arrival.tcl]
set delivered [expr {[info exists ::env(NVC_SDC_DELIVERED)] && $::env(NVC_SDC_DELIVERED) ne ""}]

# one corner a session
foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)

# functional constraints on the built tree, as sign-off reads them
# The flow's tightening of the register port budgets and its free scan_en stay out. The parasitics come first, as
# in sign-off, because the register of the port budgets is chosen by its clock arrival. Without wires another
# register is chosen, and the port slacks move by several picoseconds. They are read again after the
# constraints, so that the port loads are timed with them.
read_spef $::env(NVC_SPEF)
unset -nocomplain ::env(NVC_SCAN_EN_FREE)
set ::clock_tree_built 1

# Where sign-off has judged this layout, NVC_REFERENCE names the register that its constraints took, and the
# port budgets count from that one.
if {!$delivered && [info exists ::env(NVC_REFERENCE)] && $::env(NVC_REFERENCE) ne ""} {
  set reference [get_pins -quiet [string map {[ \\[ ] \\]} $::env(NVC_REFERENCE)]]
  if {[llength $reference] != 1} {
    puts "FAIL port group slack: NVC_REFERENCE '$::env(NVC_REFERENCE)' names [llength $reference] pins, not one"
    exit 1
  }
  trace add variable ::outside write [list apply {{reference args} {
    set ::outside [list {*}[lrange $::outside 0 1] -reference_pin $reference]
  }} $reference]
}
read_sdc $::env(NVC_SDC)
read_spef $::env(NVC_SPEF)
puts "PARASITICS $::env(NVC_SPEF)"

# the register of the port budgets, with its late and early clock arrival, or the delivered figures
set out [open $::env(NVC_OUT).tmp w]
puts $out "corner $corner $check [sta::unit_scale_abbreviation time][sta::unit_suffix time] $::env(NVC_SPEF)"
if {$delivered} {
  if {[catch {delivered_figures $::env(NVC_SDC)} figures] || [dict size $figures] != 1} {
    puts "FAIL port group slack: $::env(NVC_SDC) carries no delivered figures of one clock ($figures)"
    exit 1
  }
  lassign [lindex $figures 1] early late
  puts $out [format "delivered %s early %.3f late %.3f" [lindex $figures 0] $early $late]
} elseif {[info exists ::outside] && [set at [lsearch $::outside -reference_pin]] >= 0} {
  set pin [lindex $::outside [expr {$at + 1}]]
  puts $out "reference [get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]] [format %.1f [get_property $pin arrival_min_rise]]"
} else {
  puts $out "reference none"
}

# worst path of each port group
set groups {
  register_port_in  -from {reg_req reg_we reg_addr[*] reg_wdata[*]}
  register_port_out -to   {reg_ack reg_rdata[*]}
  weight_load_in    -from {wld_valid wld_data[*]}
  weight_load_out   -to   {wld_ready}
  features_in       -from {feat_valid feat_data[*]}
  features_out      -to   {feat_ready}
  pcm_in            -from {pcm_ready}
  pcm_out           -to   {pcm_valid pcm_data[*]}
}
foreach {group side patterns} $groups {
  set ports [get_ports -quiet $patterns]
  set unmatched [lmap pattern $patterns {expr {[llength [get_ports -quiet $pattern]] ? [continue] : $pattern}}]
  if {[llength $unmatched]} {
    set line "group $group $check none: no port matches [join $unmatched {, }]"
  } else {
    set path [lindex [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      set line "group $group $check none: no timed path [expr {$side eq "-from" ? "from" : "to"}] [llength $ports] ports"
    } else {
      set line [format "group %s %s %.1f from %s to %s" $group $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $out $line
  puts "PORT GROUP $corner $line"
}
puts $out "end [expr {[llength $groups] / 3}] groups"
close $out
file rename -force $::env(NVC_OUT).tmp $::env(NVC_OUT)
