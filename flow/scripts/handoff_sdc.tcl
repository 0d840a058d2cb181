# ============================================================================
# handoff_sdc.tcl   Stand-alone hand-off constraints of one mode and corner
# ============================================================================

source flow/scripts/handoff_load.tcl
set mode $::env(MODE)
set sdc_files $::env(HANDOFF_SDC)

read_spef $handoff/${design}_$corner.spef
read_sdc_files $sdc_files
set_propagated_clock [all_clocks]
read_spef $handoff/${design}_$corner.spef
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# at_mean_arrival names, for each clock, the register nearest the mean
# arrival, and OpenSTA counts a port delay from that register's late clock
# arrival on setup paths and from its early one on hold paths
set arrivals {}
foreach {key pin} [array get ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  set pin_name [get_full_name $pin]
  if {[dict exists $arrivals $clock] && [lindex [dict get $arrivals $clock] 0] ne $pin_name} {
    error "hand-off SDC: $clock has two reference registers"
  }
  set vertex [lindex [$pin vertices] 0]
  set late {}
  set early {}
  foreach side {max min} {
    dict for {edge_key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge_key 0] eq $clock && [lindex $edge_key 2] eq "rise"} {
        set [expr {$side eq "max" ? "late" : "early"}] [sta::time_sta_ui $time]
      }
    }
  }
  if {$late eq "" || $early eq ""} {
    error "hand-off SDC: no $clock arrival at the reference register $pin_name"
  }
  dict set arrivals $clock [list $pin_name $late $early]
}

set report [open $work/reports/clock_reference_${mode}_$corner.txt w]
puts $report [format "%-8s %-8s %10s %10s %10s  %s" Clock Corner Mean Late Early "Reference register"]
dict for {clock arrival} $arrivals {
  lassign $arrival pin_name late early
  puts $report [format "%-8s %-8s %10.1f %10.1f %10.1f  %s" $clock $corner \
    [mean_clock_arrival $clock] $late $early $pin_name]
}
close $report

# Ports whose delays count from a reference register, by direction and
# clock, as OpenSTA holds them
write_sdc -no_timestamp $work/reports/committed_${mode}_$corner.sdc
set shifted {}
set input [open $work/reports/committed_${mode}_$corner.sdc]
foreach line [split [read $input] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin .*\[get_ports \{(.+)\}\]$} \
         $line -> direction clock port]} {
    dict set shifted $direction $clock $port 1
  }
}
close $input

# Port slacks under the committed constraints, which the stand-alone file
# must repeat
set report [open $work/reports/port_slack_${mode}_$corner.txt w]
foreach line [port_slacks] {
  puts $report $line
}
close $report

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

set references {}
set latency_free {}

# One command of the committed constraints, with the helper's words
# replaced by numbers. A port delay from a reference register becomes one
# from the clock edge at the port: its arrival is added to an input delay
# and taken from an output delay.
proc resolve {command} {
  set flat [regsub -all {\\\n\s*} $command " "]
  set trimmed [string trim $flat]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    return $command
  }

  if {[regexp {^source\s+(\S+)$} $trimmed -> file] && [file tail $file] eq "sdc.tcl"} {
    return "set_propagated_clock \[all_clocks\]"
  }

  if {[regexp {^set\s+(?:::)?(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> variable clock]} {
    if {![dict exists $::arrivals $clock]} {
      error "hand-off SDC: no reference register for $clock"
    }
    dict set ::references $variable $clock
    lassign [dict get $::arrivals $clock] pin_name late early
    return [format "# %s: %s reaches %s at %.1f ps late and %.1f ps early at %s" \
      $variable $clock $pin_name $late $early $::corner]
  }

  set delay_command {^(set_input_delay|set_output_delay)\s+(.*)$}
  if {[regexp {\{\*\}\$(?:::)?(\w+)} $trimmed -> variable] && [dict exists $::references $variable]} {
    if {![regexp $delay_command $trimmed -> name arguments]} {
      error "hand-off SDC: \$$variable outside a port delay: $trimmed"
    }
    set clock [dict get $::references $variable]
    lassign [dict get $::arrivals $clock] pin_name late early
    set arguments [regsub "\\{\\*\\}\\\$(?:::)?$variable" $arguments "-clock $clock"]
    if {![regexp {(?:^|\s)-(max|min)\s+(\S+)} $arguments -> side value] ||
        ![string is double -strict $value] || [regexp {\s-(rise|fall|clock_fall)(\s|$)} $arguments]} {
      error "hand-off SDC: expected a number after -max or -min, and no edge option: $trimmed"
    }
    set arrival [expr {$side eq "max" ? $late : $early}]
    set value [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    regsub {((?:^|\s)-(?:max|min)\s+)\S+} $arguments "\\1[format %.1f $value]" arguments
    return "$name $arguments"
  }

  if {[regexp {^set_(max|min)_delay\s} $trimmed] && [regexp {\s-ignore_clock_latency(\s|$)} $trimmed]} {
    lappend ::latency_free $trimmed
  }

  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $trimmed]} {
    error "hand-off SDC: a sign-off helper is left in: $trimmed"
  }
  return $command
}

set source_db $::env(HANDOFF_SOURCE)
set sdc_file $handoff/${design}_${mode}_$corner.sdc
set out [open $sdc_file.partial w]
puts $out "# ${design}_${mode}_$corner.sdc: generated by flow/scripts/handoff_sdc.tcl (make handoff)"
puts $out "# from [join $sdc_files {, }] on $source_db, corner $corner."
puts $out "# Port delays count from the clock edge at the port and include the reference"
puts $out "# register's clock arrival at this corner, so this file serves corner $corner alone."
puts $out ""

foreach file $sdc_files {
  set input [open $file]
  set pending ""
  foreach line [split [read -nonewline $input] \n] {
    if {$pending eq "" && [string index [string trim $line] 0] eq "#"} {
      puts $out $line
      continue
    }
    append pending $line \n
    if {[info complete $pending]} {
      puts $out [resolve [string trimright $pending \n]]
      set pending ""
    }
  }
  close $input
  if {[string trim $pending] ne ""} {
    error "hand-off SDC: $file ends inside a command"
  }
}

# ----------------------------------------------------------------------------
# Bounds that ignore clock latency
# ----------------------------------------------------------------------------

# OpenSTA leaves a reference register's arrival out of a bound set with
# -ignore_clock_latency, which the numbers above now hold. Each such bound
# is repeated, with the arrival taken out again, for the ports that it
# reaches: an input's arrival is added to the bound and an output's taken
# from it.
proc port_list {names} {
  return "\[get_ports {[join [lsort -dictionary $names]]}\]"
}

proc clock_of {spec} {
  if {$spec eq ""} {
    return ""
  }
  if {![regexp {^\[get_clocks\s+\{?(\w+)\}?\]$} $spec -> clock]} {
    error "hand-off SDC: a latency-free bound to or from $spec is not carried over"
  }
  return $clock
}

set bounds {}
foreach command $latency_free {
  if {![regexp {^set_max_delay\s+([-0-9.]+)\s} $command -> value]} {
    error "hand-off SDC: expected set_max_delay with its value first: $command"
  }
  set from ""
  set to ""
  regexp {\s-from\s+(\[[^\]]*\])} $command -> from
  regexp {\s-to\s+(\[[^\]]*\])} $command -> to
  if {[regexp {\s-(through|rise_from|fall_from|rise_to|fall_to)\s} $command]} {
    error "hand-off SDC: a latency-free bound with other path options is not carried over: $command"
  }

  # Starts: the original -from, and the inputs of its clock apart
  set starts [list [list $from 0.0]]
  set from_clock [expr {[string match {\[get_clocks*} $from] ? [clock_of $from] : ""}]
  if {$from_clock ne "" && [dict exists $shifted input $from_clock]} {
    lappend starts [list [port_list [dict keys [dict get $shifted input $from_clock]]] \
      [lindex [dict get $arrivals $from_clock] 1]]
  }

  # Ends: the original -to, and the outputs of its clock, or of every clock
  set ends [list [list $to 0.0]]
  if {$to eq "" || [string match {\[get_clocks*} $to]} {
    set to_clock [clock_of $to]
    if {[dict exists $shifted output]} {
      dict for {clock ports} [dict get $shifted output] {
        if {$to_clock eq "" || $clock eq $to_clock} {
          lappend ends [list [port_list [dict keys $ports]] [lindex [dict get $arrivals $clock] 1]]
        }
      }
    }
  } else {
    error "hand-off SDC: a latency-free bound to $to is not carried over"
  }

  foreach start $starts {
    foreach end $ends {
      lassign $start start_spec start_arrival
      lassign $end end_spec end_arrival
      if {$start_arrival == 0.0 && $end_arrival == 0.0} {
        continue
      }
      set bound "set_max_delay [format %.1f [expr {$value + $start_arrival - $end_arrival}]]\
        -ignore_clock_latency"
      foreach option {-from -to} spec [list $start_spec $end_spec] {
        if {$spec ne ""} {
          append bound " $option $spec"
        }
      }
      lappend bounds $bound
    }
  }
}

if {[llength $bounds]} {
  puts $out ""
  puts $out "# [string repeat - 76]"
  puts $out "# Latency-free bounds at ports with a reference register"
  puts $out "# [string repeat - 76]"
  puts $out ""
  puts $out "# A bound set with -ignore_clock_latency leaves the reference register's arrival"
  puts $out "# out, so for the ports whose delays above include it the bound moves by as much"
  foreach bound $bounds {
    puts $out $bound
  }
}
close $out
publish $sdc_file
