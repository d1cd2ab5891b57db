foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)
read_spef $::env(NVC_SPEF)

# the block's own constraints on the built tree
# Mode func leaves scan_en free where NVC_SCAN_EN_FREE is set. The delivered files hold it as sign-off does, so
# the variable must not reach this session from the caller.
unset -nocomplain ::env(NVC_SCAN_EN_FREE)
set ::clock_tree_built 1
set source_sdc $::env(NVC_SDC)
set corner $::env(NVC_CORNER)
read_sdc $source_sdc

# mean clock arrival over the flops, the delivered figures
source [file join [file dirname [info script]] delivered_arrival.tcl]

# translation
# The constraints run again in an interpreter of their own, where every command that the timer would take is
# written out as given. Object queries stay as text, and the reference of the port delays becomes the mean
# arrival as numbers.
set signoff_procedures /opt/signoff/sdc.tcl
set statements {}
set pending {}
set arrivals {}
set references 0

interp create reader
reader eval {set ::clock_tree_built 1}

proc emit {line} {
  global statements pending
  if {[llength $pending]} {
    set blank 0
    foreach comment $pending {
      if {$comment eq ""} {
        set blank 1
        continue
      }
      if {$blank && [llength $statements]} {
        lappend statements ""
      }
      set blank 0
      lappend statements $comment
    }
    if {$blank && [llength $statements]} {
      lappend statements ""
    }
    set pending {}
  }
  lappend statements $line
}

proc sdc_word {word} {
  if {[string first "\x01" $word] >= 0} {
    return [string map {"\x01" ""} $word]
  }
  return [list $word]
}

proc sdc_line {words} {
  join [lmap word $words {sdc_word $word}]
}

proc query {args} {
  return "\x01\[[sdc_line $args]\]"
}

# The block's own constraints count from sign-off's register nearest the mean arrival. The delivered file counts
# from the mean early and late arrival over the flops themselves, as numbers, which do not move with that pick.
proc arrival_words {clock} {
  global arrivals corner
  if {![dict exists $arrivals $clock]} {
    lassign [delivered_arrival $clock] early late count
    dict set arrivals $clock [list $early $late $count]
    set name [string map {{[} _ {]} _} $clock]
    emit "# Port delays count from the mean arrival of $clock over the block's $count flops at corner $corner, the mean"
    emit "# early arrival on the early side of each check and the mean late arrival on its late side."
    emit "set nvc_${name}_arrival_early [format %.3f $early]"
    emit "set nvc_${name}_arrival_late [format %.3f $late]"
  }
  return [list -clock $clock "\x02$clock"]
}

# port delays against the mean arrival
# -max input delays and -min output delays take the late arrival, the others the early one.
proc port_delay {command words} {
  global references
  set marker [lsearch -glob $words "\x02*"]
  if {$marker < 0} {
    emit [sdc_line [concat $command $words]]
    return
  }
  set clock [string range [lindex $words $marker] 1 end]
  set words [lreplace $words $marker $marker]
  if {"-clock_fall" in $words} {
    error "$command: a reference on the falling edge of $clock is not carried"
  }
  set value_index -1
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock -reference_pin}} {
      incr index
    } elseif {[string is double -strict $word] || [string index $word 0] ne "-"} {
      set value_index $index
      break
    }
  }
  if {$value_index < 0} {
    error "$command: no delay value in '$words'"
  }
  set budget [lindex $words $value_index]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $words} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set name [string map {{[} _ {]} _} $clock]
  foreach side $sides {
    set late [expr {($command eq "set_input_delay") == ($side eq "max")}]
    set arrival "\$nvc_${name}_arrival_[expr {$late ? "late" : "early"}]"
    set operator [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set line [lreplace $words $value_index $value_index "\x01\[expr {$budget $operator $arrival}\]"]
    if {"-$side" ni $line} {
      set line [linsert $line $value_index -$side]
    }
    emit [sdc_line [concat $command $line]]
    incr references
  }
}

proc record {command args} {
  if {[regexp {^(get|all)_} $command]} {
    return [query $command {*}$args]
  }
  if {$command in {set_input_delay set_output_delay}} {
    port_delay $command $args
  } else {
    emit [sdc_line [concat $command $args]]
  }
  return ""
}

proc source_file {path} {
  global signoff_procedures
  if {[file normalize $path] ne [file normalize $signoff_procedures]} {
    error "sources $path, which the delivered file cannot carry"
  }
  return ""
}

reader alias unknown record
reader alias source source_file
reader alias at_mean_arrival arrival_words
reader alias mean_clock_arrival error "mean_clock_arrival is not carried; the constraints must use at_mean_arrival"

# top-level commands of the file, each with the comments above it
set stream [open $source_sdc]
set command ""
while {[gets $stream line] >= 0} {
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line -> comment]} {
    lappend pending $comment
    continue
  }
  append command $line "\n"
  if {[info complete $command] && ![regexp {\\\n$} $command]} {
    reader eval $command
    set command ""
  }
}
close $stream
if {$command ne ""} {
  error "$source_sdc ends inside a command"
}
if {[dict size $arrivals] == 0} {
  error "$source_sdc gives no port delay against the mean clock arrival"
}

set mode [file rootname [file tail $source_sdc]]
set stream [open $::env(NVC_OUT) w]
puts $stream "# generated by scripts/handoff_sdc.tcl from $source_sdc for corner $corner; do not edit"
puts $stream ""
puts $stream [join $statements "\n"]
close $stream

dict for {clock figures} $arrivals {
  lassign $figures early late count
  puts [format "MEAN ARRIVAL %s %s %s: %.3f ps early, %.3f ps late over %d flops, delivered" $mode $corner $clock $early $late $count]
}
set commands [llength [lsearch -all -regexp $statements {^[a-z]}]]
puts "CARRIED $mode $corner: $commands commands into [file tail $::env(NVC_OUT)], $references port delays against the mean arrival"
