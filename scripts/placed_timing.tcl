foreach variable {NVC_ODB NVC_LIBS NVC_SDC NVC_CORNER NVC_OUT} {
  if {![info exists ::env($variable)]} {
    puts "FAIL placed timing: $variable is not set"
    exit 1
  }
}

# one corner a session
foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)

# ideal clocks and placement parasitics, functional mode
unset -nocomplain ::env(NVC_SCAN_EN_FREE)
read_sdc $::env(NVC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

if {$::env(NVC_CORNER) eq "FF"} {
  set delay min
} else {
  set delay max
}

# classes of path, each as its start and end points
# A class with a pattern that matches nothing is reported as such, never skipped.
proc pins_of {pattern} {
  set pins {}
  foreach item $pattern {
    if {[string match "port:*" $item]} {
      set pins [concat $pins [get_ports -quiet [string range $item 5 end]]]
    } else {
      set pins [concat $pins [get_pins -quiet $item]]
    }
  }
  return $pins
}

set classes {
  {register_port_in    {port:reg_req port:reg_we port:reg_addr* port:reg_wdata*} {}}
  {register_port_out   {} {port:reg_ack port:reg_rdata*}}
  {register_port_inner {u_regs.*/CLK} {u_regs.*/D}}
  {weight_load_in      {port:wld_valid port:wld_data*} {}}
  {weight_load_out     {} {port:wld_ready}}
  {features_in         {port:feat_valid port:feat_data*} {}}
  {features_out        {} {port:feat_ready}}
  {pcm_in              {port:pcm_ready} {}}
  {pcm_out             {} {port:pcm_valid port:pcm_data*}}
  {fetch_issue_to_bank {u_seq.*/CLK} {u_group*.bank_address*/D u_group*.bank_ce*/D u_group*.bank_we*/D}}
  {fetch_bank_to_sram  {u_group*.bank_*/CLK} {u_group*.u_bank*.u_ram/*}}
  {fetch_sram_to_group {u_group*.u_bank*.u_ram/clk} {u_group*.group_data*/D}}
  {fetch_group_to_port {u_group*.group_data*/CLK} {u_xbar.port_word*/D}}
  {fetch_port_to_lane  {u_xbar.port_word*/CLK} {u_mac*.u_lane*.operand*/D}}
  {multiply            {} {u_mac*.u_lane*.product*/D}}
  {accumulator         {u_mac*.u_lane*.acc*/CLK} {u_mac*.u_lane*.acc*/D}}
  {gate_units          {} {u_gate*/D}}
  {sampler             {} {u_sampler.*/D}}
  {sequencer           {} {u_seq.*/D}}
  {clock_gate_enables  {} {*/ENA}}
  {memory_inputs       {} {*.u_ram/*}}
}

set out [open $::env(NVC_OUT) w]
puts $out "# placed timing, $::env(NVC_CORNER), $delay paths, ideal clocks, placement parasitics"
foreach class $classes {
  lassign $class name from to
  set arguments {}
  if {[llength $from] > 0} {
    set from_pins [pins_of $from]
    if {[llength $from_pins] == 0} {
      puts $out "CLASS $name matches no start point"
      continue
    }
    lappend arguments -from $from_pins
  }
  if {[llength $to] > 0} {
    set to_pins [pins_of $to]
    if {[llength $to_pins] == 0} {
      puts $out "CLASS $name matches no end point"
      continue
    }
    lappend arguments -to $to_pins
  }
  set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $out "CLASS $name no path"
    continue
  }
  puts $out "CLASS $name worst [format %.1f [get_property [lindex $paths 0] slack]]"
  foreach path $paths {
    puts $out "  [format %7.1f [get_property $path slack]]  [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

# fetch stages by bank and by group
# Every bank must keep one path structure, so each stage's worst path is read for each bank on its own.
set stages {}
for {set group 0} {$group < 4} {incr group} {
  lappend stages [list "issue_to_bank g$group" {u_seq.*/CLK} [list "u_group$group.bank_address*/D" "u_group$group.bank_ce*/D"]]
  for {set bank 0} {$bank < 4} {incr bank} {
    lappend stages [list "bank_to_sram g$group.b$bank" [list "u_group$group.bank_*/CLK"] [list "u_group$group.u_bank$bank.u_ram/*"]]
    lappend stages [list "sram_to_group g$group.b$bank" [list "u_group$group.u_bank$bank.u_ram/clk"] [list "u_group$group.group_data*/D"]]
  }
  lappend stages [list "group_to_port g$group" [list "u_group$group.group_data*/CLK"] {u_xbar.port_word*/D}]
}
foreach stage $stages {
  lassign $stage name from to
  set from_pins [pins_of $from]
  set to_pins [pins_of $to]
  if {[llength $from_pins] == 0 || [llength $to_pins] == 0} {
    puts $out "BANK $name matches no start or end point"
    continue
  }
  set path [lindex [find_timing_paths -from $from_pins -to $to_pins -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts $out "BANK $name no path"
    continue
  }
  puts $out "BANK $name worst [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# the whole design
set worst [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
puts $out "CLASS all worst [format %.1f [get_property [lindex $worst 0] slack]]"
foreach path $worst {
  puts $out "  [format %7.1f [get_property $path slack]]  [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
if {$delay eq "max"} {
  puts $out "TNS [format %.1f [total_negative_slack -max]]"
}
close $out
puts "placed timing written"
