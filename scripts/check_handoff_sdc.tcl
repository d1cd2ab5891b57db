source [file join [file dirname [info script]] delivered_arrival.tcl]

set failures 0
proc verdict {passed subject message} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $subject: $message"
}

proc finish {} {
  global failures
  exit [expr {$failures > 0}]
}

# NVC_RECORD names the file that takes the results of the block's own constraints. Without it, the delivered
# file in NVC_SDC is judged against the results in NVC_REFERENCE.
set sdc $::env(NVC_SDC)
set subject [file tail $sdc]
set recording [info exists ::env(NVC_RECORD)]

# files
set inputs [concat $::env(NVC_LIBS) [list $::env(NVC_NETLIST) $::env(NVC_SPEF) $sdc]]
if {!$recording} {
  lappend inputs $::env(NVC_REFERENCE)
}
set missing [lmap file $inputs {expr {[file isfile $file] && [file size $file] > 0 ? [continue] : $file}}]
verdict [expr {![llength $missing]}] "$subject files" \
  [expr {[llength $missing] ? "missing or empty: [join $missing {, }]" : "[llength $inputs] present"}]
if {[llength $missing]} {
  finish
}

# delivered views
utl::teeStringBegin
set failed [catch {
  foreach lib $::env(NVC_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NVC_NETLIST)
  link_design nvc
  read_spef $::env(NVC_SPEF)
} error]
set messages [utl::teeStringEnd]
if {$failed} {
  verdict 0 "$subject views" "cannot read ($error)"
  finish
}
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    puts "note: [string trim $line]"
  }
}

# constraints
# The chip has none of sign-off's files, so a delivered file that sources anything fails. Every warning while it
# is read fails too, a name that matches nothing first among them.
if {$recording} {
  unset -nocomplain ::env(NVC_SCAN_EN_FREE)
  set ::clock_tree_built 1
} else {
  rename source ::checked_source
  proc source {args} {
    error "sources [lindex $args end]"
  }
}
utl::teeStringBegin
set failed [catch {read_sdc $sdc} error]
set messages [utl::teeStringEnd]
if {!$recording} {
  rename source ""
  rename ::checked_source source
}
set complaints [lsearch -all -inline -regexp -nocase [split $messages "\n"] {warning|error|not found}]
if {$failed} {
  lappend complaints $error
}
verdict [expr {![llength $complaints]}] "$subject read" \
  [expr {[llength $complaints] ? "[llength $complaints] [expr {[llength $complaints] == 1 ? "complaint" : "complaints"}]" : "no warning or error"}]
foreach complaint [lrange $complaints 0 19] {
  puts "  [string trim $complaint]"
}
if {$failed} {
  finish
}

# delivered clock arrival
# The port delays of a delivered file count from its numbers, which must be the mean early and late arrival over
# the flops of the views that it comes with. Numbers taken from another database, or from one register, fail.
set arrival_tolerance 0.05
if {!$recording} {
  if {[catch {delivered_figures $sdc} carried]} {
    verdict 0 "$subject delivered arrival" $carried
    set carried {}
  } elseif {![dict size $carried]} {
    verdict 0 "$subject delivered arrival" "no figures of a clock's arrival"
  }
  set clocks {}
  foreach clock [all_clocks] {
    dict set clocks [string map {{[} _ {]} _} [get_name $clock]] [get_name $clock]
  }
  dict for {name figures} $carried {
    lassign $figures carried_early carried_late
    if {![dict exists $clocks $name]} {
      verdict 0 "$subject delivered arrival" "figures of $name, which is no clock of the file"
      continue
    }
    set clock [dict get $clocks $name]
    if {[catch {delivered_arrival $clock} result]} {
      verdict 0 "$subject delivered arrival" "$clock cannot be measured ($result)"
      continue
    }
    lassign $result early late count
    set figure [format "%s %.3f ps early and %.3f ps late, the mean over %d flops of these views %.3f and %.3f" \
      $clock $carried_early $carried_late $count $early $late]
    set passed [expr {abs($carried_early - $early) <= $arrival_tolerance && abs($carried_late - $late) <= $arrival_tolerance}]
    verdict $passed "$subject delivered arrival" [expr {$passed ? "$figure, within $arrival_tolerance ps" : \
      "$figure, [format "%+.3f and %+.3f ps" [expr {$carried_early - $early}] [expr {$carried_late - $late}]] away, over $arrival_tolerance ps"}]
  }
}

# findings of check_setup, by kind
utl::redirectStringBegin
check_setup -verbose
set report [utl::redirectStringEnd]
set findings {}
set kind ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> kind]} {
    regsub -all {s\M} $kind "" kind
    dict set findings $kind {}
  } elseif {$kind ne "" && [regexp {^\s+(\S+)} $line -> item]} {
    dict lappend findings $kind $item
  } elseif {[string trim $line] ne ""} {
    set kind ""
  }
}

# port delays as the timer holds them
if {$recording} {
  set written [file rootname $::env(NVC_RECORD)].own.sdc
} else {
  set written [file join [file dirname $::env(NVC_REFERENCE)] [file rootname $subject].held.sdc]
}
write_sdc $written
set delays {}
set stream [open $written]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]\s*$} $line -> direction port]} {
    set side [expr {[regexp -- {-(min|max)\M} $line -> side] ? $side : "both"}]
    dict set delays "$direction $side $port" 1
  }
}
close $stream

# worst slack of register paths and of port paths
proc worst_slack {delay args} {
  set slacks [lmap path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {get_property $path slack}]
  if {![llength $slacks]} {
    return none
  }
  return [tcl::mathfunc::min {*}$slacks]
}
set slacks {}
foreach delay {max min} {
  dict set slacks "register $delay" [worst_slack $delay -from [all_registers] -to [all_registers]]
  dict set slacks "input $delay" [worst_slack $delay -from [all_inputs -no_clocks]]
  dict set slacks "output $delay" [worst_slack $delay -to [all_outputs]]
}

if {$recording} {
  set stream [open $::env(NVC_RECORD) w]
  puts $stream [list findings $findings delays [dict keys $delays] slacks $slacks]
  close $stream
  puts "RECORDED $subject: [dict size $delays] port delays, [llength [dict keys $findings]] kinds of finding, slacks $slacks"
  finish
}

set stream [open $::env(NVC_REFERENCE)]
set reference [read $stream]
close $stream

# unconstrained endpoints and the other findings
# A finding that the block's own constraints also give is no fault of the delivered file, such as the unread
# feature bits. The scan path itself must stay timed in every mode.
set own_findings [dict get $reference findings]
foreach kind [lsort -unique [concat [dict keys $findings] [dict keys $own_findings] {{unconstrained endpoint}}]] {
  set found [expr {[dict exists $findings $kind] ? [dict get $findings $kind] : {}}]
  set own [expr {[dict exists $own_findings $kind] ? [dict get $own_findings $kind] : {}}]
  set added [lmap item $found {expr {$item in $own ? [continue] : $item}}]
  set faults {}
  if {[llength $added]} {
    lappend faults "[llength $added] not given by the block's own constraints, such as [join [lrange $added 0 4] {, }]"
  }
  if {$kind eq "unconstrained endpoint"} {
    set scan [lsearch -all -inline -regexp $found {/S[IE]$|^scan_}]
    if {[llength $scan]} {
      lappend faults "[llength $scan] on the scan path, such as [join [lrange $scan 0 4] {, }]"
    }
  }
  set sorts {}
  foreach item $found {
    if {[string first / $item] < 0} {
      dict incr sorts ports
    } elseif {[get_property [get_cells -of_objects [get_pins $item]] is_memory]} {
      dict incr sorts "memory pins"
    } elseif {[get_property [get_cells -of_objects [get_pins $item]] is_sequential]} {
      dict incr sorts "register pins"
    } else {
      dict incr sorts "other pins"
    }
  }
  set sorts [join [lmap {sort count} $sorts {string cat $count " " $sort}] ", "]
  verdict [expr {![llength $faults]}] "$subject $kind" [expr {[llength $faults] ? [join $faults {; }] : \
    "[llength $found][expr {$sorts eq "" ? "" : " ($sorts)"}], against [llength $own] with the block's own constraints"}]
}

# port delays
set own_delays [dict get $reference delays]
set added [lmap item [dict keys $delays] {expr {$item in $own_delays ? [continue] : $item}}]
set lost [lmap item $own_delays {expr {[dict exists $delays $item] ? [continue] : $item}}]
set inputs [llength [lsearch -all -glob [dict keys $delays] "input max *"]]
set outputs [llength [lsearch -all -glob [dict keys $delays] "output max *"]]
set faults {}
if {[llength $lost]} {
  lappend faults "[llength $lost] missing, such as [join [lrange $lost 0 4] {, }]"
}
if {[llength $added]} {
  lappend faults "[llength $added] not in the block's own constraints, such as [join [lrange $added 0 4] {, }]"
}
verdict [expr {![llength $faults]}] "$subject port delays" [expr {[llength $faults] ? [join $faults {; }] : \
  "$inputs inputs and $outputs outputs with -max and -min delays, as in the block's own constraints"}]

# slack
# Register paths see no port delay, so their slack must not move. Port paths may lose the credit that a
# reference pin shares with the register's clock path. They may gain no more than the distance of the block's
# own reference register from the mean, which is well under 2 ps.
set own_slacks [dict get $reference slacks]
foreach {path delay tolerance} {register max 0.5 register min 0.5 input max 2.0 input min 2.0 output max 2.0 output min 2.0} {
  set key "$path $delay"
  set slack [dict get $slacks $key]
  set own [dict get $own_slacks $key]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  if {$slack eq "none" || $own eq "none"} {
    verdict [expr {$slack eq $own}] "$subject $path $check slack" "delivered $slack, own $own"
    continue
  }
  set change [expr {$slack - $own}]
  set passed [expr {$path eq "register" ? abs($change) <= $tolerance : $change <= $tolerance}]
  verdict $passed "$subject $path $check slack" [format "%.1f ps, %+.1f ps against the block's own constraints" $slack $change]
}

# port paths with the delivered constraints
# Every path from an input or to an output keeps 0 or more setup and hold slack at each corner. A port's slack is
# that of its worst path. The corner is that of the session's cell libraries.
set corners [lsort -unique [lmap lib $::env(NVC_LIBS) {expr {[regexp {_(SS|TT|FF)_nldm_} [file tail $lib] -> corner] ? $corner : [continue]}}]]
set corner [expr {[llength $corners] == 1 ? [lindex $corners 0] : "of [join $corners {, }]"}]
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach {delay check} {max setup min hold} {
  set timed {}
  foreach port $ports {
    set slack [get_property $port slack_$delay]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend timed [list [get_full_name $port] $slack]
    }
  }
  if {![llength $timed]} {
    verdict 0 "$subject port $check slack at $corner" "no port path is timed"
    continue
  }
  set timed [lsort -real -index 1 $timed]
  lassign [lindex $timed 0] worst_port worst
  set below [lmap item $timed {expr {[lindex $item 1] < 0 ? $item : [continue]}}]
  set figure [format "%+.1f ps at %s" $worst $worst_port]
  if {[llength $below]} {
    verdict 0 "$subject port $check slack at $corner" "$figure, [llength $below] of [llength $timed] ports below 0:\
      [join [lmap item [lrange $below 0 9] {format "%s %.1f" {*}$item}] {, }]"
  } else {
    verdict 1 "$subject port $check slack at $corner" "$figure, none of [llength $timed] ports below 0"
  }
}
finish
