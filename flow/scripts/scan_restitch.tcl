# ============================================================================
# scan_restitch.tcl   Scan chains put in order leaf by leaf after the tree
# ============================================================================

# Sourced by the repair stage of a level that sets post_cts_tcl to it, once
# the clock tree is built and before any repair. Global placement stitched
# each chain in snake order, blind to the tree; a shift path between flops
# on two different leaf nets then carries their skew, and hold repair put
# about two buffers on every such path at the top. Here each chain keeps its
# flops, its ports and its length (so its polarity too), and its flops are
# put in order one leaf net after the other, in a short tour of the leaf
# nets from the chain's scan input. Only the shift paths between two leaf
# nets then carry skew.

set block [ord::get_db_block]

# Flop whose scan input a net reaches, directly or through buffers
proc restitch_next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::scan_flop && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* $master]} {
      set next [restitch_next_flop [[$inst findITerm Y] getNet]]
      if {$next ne "NULL"} {
        return $next
      }
    }
  }
  return NULL
}

# A buffer left driving nothing goes, and so in turn does its input's
# buffer, where that drives nothing else
proc restitch_remove_idle_buffer {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  restitch_remove_idle_buffer $input
}

# The scan output's pin, or the input of the first of the buffers that
# placement may have put ahead of it, with the net that it sits on
proc restitch_tail {bterm} {
  set net [$bterm getNet]
  set tail $bterm
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan restitch: [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $tail $net]
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
}

proc restitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set restitch_report [open $out/reports/scan_restitch.txt w]
puts $restitch_report [format "%-6s %7s %10s %14s %14s %12s %12s" Chain Length "Leaf nets" \
  "Links apart" "Links after" "Wire before" "Wire after"]

dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set scan_in  [$block findBTerm "$scan_in_port\[$chain\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan restitch: chain $chain has no scan ports"
    }
    lassign [restitch_tail $scan_out] tail out_net

    # The chain as stitched: from the scan input's net, flop by flop, to the
    # net that drives the scan output
    set first [restitch_next_flop [$scan_in getNet]]
    if {$first eq "NULL"} {
      error "scan restitch: chain $chain reaches no flop from its scan input"
    }
    set head_net [[$first findITerm SI] getNet]
    set members {}
    set inst $first
    while {$inst ne "NULL"} {
      lappend members $inst
      if {[llength $members] > 100000} {
        error "scan restitch: chain $chain does not end"
      }
      set qn [[$inst findITerm QN] getNet]
      if {$qn eq $out_net} {
        break
      }
      set inst [restitch_next_flop $qn]
    }
    if {[[[lindex $members end] findITerm QN] getNet] ne $out_net} {
      error "scan restitch: chain $chain does not reach its scan output"
    }

    # Old figures: shift paths between two leaf nets, and wire by distance
    set apart_before 0
    set wire_before 0
    set previous_inst {}
    foreach inst $members {
      if {$previous_inst ne {}} {
        if {[[$inst findITerm CLK] getNet] ne [[$previous_inst findITerm CLK] getNet]} {
          incr apart_before
        }
        set wire_before [expr {$wire_before + [restitch_distance [restitch_center $inst] \
          [restitch_center $previous_inst]]}]
      }
      set previous_inst $inst
    }

    # Flops by leaf net
    set leaves [dict create]
    foreach inst $members {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      set ::restitch_at($inst) [restitch_center $inst]
    }

    # The chain starts and ends where it did, at the flops beside its scan
    # ports (placement's buffers to the scan output stay). Its leaf nets go
    # in a short tour of their centroids from the first flop's leaf net to
    # the last flop's: nearest neighbour, then shortened by reversing
    # stretches of it (2-opt) while that saves more than a site. Within each
    # leaf net its flops go by nearest neighbour from the previous flop.
    # Ties go to the lower name, so that the order repeats.
    set last [lindex $members end]
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set leaf_names [lsort [dict keys $leaves]]
    foreach leaf $leaf_names {
      set sum_x 0
      set sum_y 0
      set flops [dict get $leaves $leaf]
      foreach inst $flops {
        lassign $::restitch_at($inst) x y
        incr sum_x $x
        incr sum_y $y
      }
      set centroid($leaf) [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    }
    set tour [list $first_leaf]
    set at $centroid($first_leaf)
    set left [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $leaf_names \
      $first_leaf] $last_leaf]
    while {[llength $left] > 0} {
      set best_leaf {}
      set best_distance {}
      foreach leaf $left {
        set d [restitch_distance $at $centroid($leaf)]
        if {$best_distance eq {} || $d < $best_distance} {
          set best_distance $d
          set best_leaf $leaf
        }
      }
      lappend tour $best_leaf
      set left [lsearch -all -inline -not -exact $left $best_leaf]
      set at $centroid($best_leaf)
    }
    if {$last_leaf ne $first_leaf} {
      lappend tour $last_leaf
    }
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set count [llength $tour]
    set improved 1
    while {$improved} {
      set improved 0
      for {set i 1} {$i < $count - 2} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
          set a $centroid([lindex $tour [expr {$i - 1}]])
          set b $centroid([lindex $tour $i])
          set c $centroid([lindex $tour $j])
          set e $centroid([lindex $tour [expr {$j + 1}]])
          set old [expr {[restitch_distance $a $b] + [restitch_distance $c $e]}]
          set new [expr {[restitch_distance $a $c] + [restitch_distance $b $e]}]
          if {$new < $old - $site_width} {
            set tour [concat [lrange $tour 0 [expr {$i - 1}]] [lreverse [lrange $tour $i $j]] \
              [lrange $tour [expr {$j + 1}] end]]
            set improved 1
          }
        }
      }
    }

    # The first flop opens its leaf net and the last flop closes its own
    set at $::restitch_at($first)
    set order [list $first]
    foreach leaf $tour {
      set flops {}
      foreach inst [dict get $leaves $leaf] {
        if {$inst ne $first && $inst ne $last} {
          lappend flops $inst
        }
      }
      set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
      while {[llength $flops] > 0} {
        set best 0
        set best_distance {}
        set index 0
        foreach inst $flops {
          set d [restitch_distance $at $::restitch_at($inst)]
          if {$best_distance eq {} || $d < $best_distance} {
            set best_distance $d
            set best $index
          }
          incr index
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $inst
        set at $::restitch_at($inst)
      }
    }
    if {$last ne $first} {
      lappend order $last
    }

    # A synchronizer's first stage may be metastable, so it never ends a chain
    if {[string match $sync_first_stage [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Rewire: each flop's scan input to the previous flop's output, the
    # first to the chain's head net, the scan output to the last flop's
    # output. Buffers left without loads on the old shift paths go.
    set old_nets {}
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    $tail disconnect
    set previous $head_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail connect $previous
    foreach net [lsort -unique $old_nets] {
      restitch_remove_idle_buffer $net
    }

    # New figures and the chain's order
    set apart_after 0
    set wire_after 0
    set previous_inst {}
    set order_file [open $out/reports/scan_chain_$chain.txt w]
    foreach inst $order {
      if {$previous_inst ne {}} {
        if {[[$inst findITerm CLK] getNet] ne [[$previous_inst findITerm CLK] getNet]} {
          incr apart_after
        }
        set wire_after [expr {$wire_after + [restitch_distance [restitch_center $inst] \
          [restitch_center $previous_inst]]}]
      }
      set previous_inst $inst
      puts $order_file [string map {\\ {}} [$inst getName]]
    }
    close $order_file
    if {[llength $order] != [llength $members]} {
      error "scan restitch: chain $chain changed length"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts $restitch_report [format "%-6d %7d %10d %14d %14d %12.1f %12.1f" $chain [llength $order] \
      [dict size $leaves] $apart_before $apart_after \
      [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
  }
}
close $restitch_report
