# ============================================================================
# block_outputs.tcl   Buffers at hardened blocks' far-reaching outputs
# ============================================================================

# A hardened block drives its outputs through small port buffers of its
# own, and no row lies over it for the resizer to place a buffer on a net
# that crosses it. An output whose net reaches farther than
# block_output_reach (um) from the pin gets a buffer beside the pin, which
# the legalizer puts in the nearest row of the top.
if {[info exists block_output_reach]} {
  set reach [expr {round($block_output_reach * [$block getDbUnitsPerMicron])}]
  set block_output_master [[ord::get_db] findMaster $block_output_buffer]
  set block_outputs 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni [dict keys $block_clock_tree]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set farthest 0
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lassign [[$other getInst] getLocation] x y
          set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set farthest [expr {max($farthest, abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y))}]
      }
      if {$farthest < $reach} {
        continue
      }
      set feed [odb::dbNet_create $block block_output_feed_$block_outputs]
      $iterm disconnect
      $iterm connect $feed
      set buffer [odb::dbInst_create $block $block_output_master block_output_buffer_$block_outputs]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
      $buffer setPlacementStatus PLACED
      incr block_outputs
    }
  }
  puts "repair: $block_outputs block outputs buffered at their pins"
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Electrical repair with margin
# ----------------------------------------------------------------------------

# Extraction reads long nets' slews well above the placed estimate (run 023:
# 0.372 ns on a net that repair had passed), so slew and capacitance are
# repaired here against limits lowered by repair_electrical_margin (%),
# ahead of the repair stage's own pass
if {[info exists repair_electrical_margin]} {
  unset_case_analysis [get_ports $scan_enable]
  repair_design -slew_margin $repair_electrical_margin -cap_margin $repair_electrical_margin \
    -max_wire_length $repair_max_wire_length
  set_case_analysis 0 [get_ports $scan_enable]
  detailed_placement
  estimate_parasitics -placement
}
