# ============================================================================
# 014_hold_buffers.tcl   What the top's hold buffers stand between
# ============================================================================
#
# Run 014. Reads DB (a database of the top after hold repair) and follows
# each chain of hold buffers back to its driver and forward to its sinks.
# It counts the buffers by the kind of driver at the chain's start, and the
# sink pins that a hold buffer feeds by kind.
#   DB=build/flow/qinling_sxr/9_hold.odb OUT=report.txt \
#   openroad -no_init -no_splash -exit runs/014_hold_buffers.tcl

read_db $::env(DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# Kind of a pin: a flop's pin, a block's or memory's port by bus name, or logic
proc kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    regsub {\[.*} $pin {} pin
    return "$name:$pin"
  }
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    return "flop:$pin"
  }
  return "logic"
}

# Driver of a net: a hold buffer (with the instance), a pin's kind, or a port
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[is_hold [$iterm getInst]]} {
        return [list hold [$iterm getInst]]
      }
      return [list [kind $iterm] {}]
    }
  }
  foreach bterm [$net getBTerms] {
    regsub {\[.*} [$bterm getName] {} port
    return [list port:$port {}]
  }
  return [list none {}]
}

set starts [dict create]
set sinks [dict create]
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr buffers
  set current $inst
  while {1} {
    lassign [driver [[$current findITerm A] getNet]] start previous
    if {$start ne "hold"} {
      break
    }
    set current $previous
  }
  dict incr starts $start
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_hold [$iterm getInst]]} {
      dict incr sinks [kind $iterm]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    dict incr sinks port
  }
}

set report [open $::env(OUT) w]
puts $report [format "%-36s %6d" "Hold buffers" $buffers]
puts $report "Buffers by the driver at the start of their chain"
foreach key [lsort [dict keys $starts]] {
  puts $report [format "  %-34s %6d" $key [dict get $starts $key]]
}
puts $report "Sink pins fed by a hold buffer"
foreach key [lsort [dict keys $sinks]] {
  puts $report [format "  %-34s %6d" $key [dict get $sinks $key]]
}
close $report
