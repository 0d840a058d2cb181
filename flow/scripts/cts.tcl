# ============================================================================
# cts.tcl   Clock tree with the memories on the register tree
# ============================================================================

set session_corners {slow typical fast}
source flow/scripts/load_corners.tcl
open_checkpoint 6_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the memories a tree of their own and clock
# them well ahead of the registers, so their clock pins are taken off the
# net while the tree is built. Each entry holds the memory, its clock pins
# and the net that they were on. A hardened block stays on the net, and the
# tree builder balances it by the clock-tree delay of its timing view.
set memory_clocks {}
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $macros} {
    continue
  }
  set iterms {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      lappend iterms [$inst findITerm [get_property $pin lib_pin_name]]
      lappend memory_pins [get_full_name $pin]
    }
  }
  if {[llength $iterms] == 0} {
    continue
  }
  set net [[lindex $iterms 0] getNet]
  lappend memory_clocks [list $inst $iterms [$net getName]]
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Regions between blocks
# ----------------------------------------------------------------------------

# No horizontal clock layer crosses a memory, so a tree net that joins the
# two sides of a memory column detours around its end. In the lane channel
# that put 70 registers 50 ps behind the mean once routed. The tree builder
# also spreads one net's branch points over the die's box, blind to the
# blocks: at the top a level-4 buffer for the pocket's registers was
# legalized into the vertical channel and drove them across slice 3, 111 um
# away, which put 60 registers 150 ps behind it once routed (run 016). The
# sinks are parted by the blocks beside them at their height: the facing
# edges of the nearest blocks west and east, or none. Each channel closed by
# blocks on both sides gets a buffer of its own at its sinks' centre, and
# the tree builder gives that buffer a subtree inside the channel and
# balances it against the rest, as it does behind a clock gate. A level
# whose settings set clock_regions to all does so for every region, open
# sides included (at the top: channel, pocket and spine).
if {![info exists clock_regions]} {
  set clock_regions channels
}
set walls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Facing edges of the nearest blocks west and east of a point, at its
# height, as a key. A missing side is -1 or none.
proc channel_of {x y} {
  set west -1
  set east none
  foreach wall $::walls {
    lassign $wall x0 y0 x1 y1
    if {$y < $y0 || $y > $y1} {
      continue
    }
    if {$x1 <= $x && $x1 > $west} {
      set west $x1
    }
    if {$x0 >= $x && ($east eq "none" || $x0 < $east)} {
      set east $x0
    }
  }
  return [list $west $east]
}

# Where a level asks for arms, the tree's root stands where the gaps
# between its blocks cross. A region closed on both sides is cut there into
# a north and a south arm, and an open one into a west and an east arm, so
# that no subtree spans the die.
if {[info exists clock_arms]} {
  set columns {}
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict keys $block_clock_tree]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [$box xMax]
    dict lappend rows [$box yMin] [$box yMax]
  }
  set column_starts [lsort -integer [dict keys $columns]]
  set row_starts [lsort -integer [dict keys $rows]]
  set crossing_x [expr {([tcl::mathfunc::max {*}[dict get $columns [lindex $column_starts 0]]] +
                         [lindex $column_starts 1]) / 2}]
  set crossing_y [expr {([tcl::mathfunc::max {*}[dict get $rows [lindex $row_starts 0]]] +
                         [lindex $row_starts 1]) / 2}]
}

set channels {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set channel [channel_of $x $y]
  if {$clock_regions eq "all" ||
      ([lindex $channel 0] >= 0 && [lindex $channel 1] ne "none")} {
    if {[info exists clock_arms]} {
      if {[lindex $channel 0] >= 0 && [lindex $channel 1] ne "none"} {
        lappend channel [expr {$y < $crossing_y ? "south" : "north"}]
      } else {
        lappend channel [expr {$x < $crossing_x ? "west" : "east"}]
      }
    }
    dict lappend channels $channel $iterm
  }
}

set channel_buffer BUFx12f_ASAP7_75t_L
set channel_buffer_master [[ord::get_db] findMaster $channel_buffer]
set root [[$block findBTerm clk] getNet]

# With every region on a buffer of its own, the region buffers hang from
# one more buffer at the centre of all their sinks, so that the tree
# builder's delay buffers, which bring the registers to the slices' late
# insertion, stand once on a common trunk rather than once on each region's
# branch. Under the 5% derate a path between two regions loses a tenth of
# the clock latency below their common point: run 016's worst path joined
# its regions 100 ps below the root and lost some 30 ps there.
if {$clock_regions eq "all"} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {channel iterms} $channels {
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set buffer [odb::dbInst_create $block $channel_buffer_master clkbuf_regs_root]
  set net [odb::dbNet_create $block clknet_regs_root]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  if {[info exists clock_arms]} {
    $buffer setLocation $crossing_x $crossing_y
  } else {
    $buffer setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
  $buffer setPlacementStatus PLACED
  set root $net
}

set index 0
dict for {channel iterms} $channels {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block $channel_buffer_master clkbuf_channel_$index]
  set net [odb::dbNet_create $block clknet_channel_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  set count [llength $iterms]
  $buffer setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# LVT buffers up to x12f keep the slew at the flops near 20 ps at TT. Leaf
# clusters of at most 12 sinks within 25 um hold the spread of the
# register arrivals to about 25 ps at SS. Dummy loads are left out, since
# they would be cells without a function.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

if {![info exists cts_macro_clustering]} {
  set cts_macro_clustering {}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  {*}$cts_macro_clustering -dont_use_dummy_load -repair_clock_nets

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------

# Port net at the root of a clock buffer, or an empty string where the
# path up the tree passes a clock gate
proc clock_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
  return ""
}

# Leaf buffers: tree buffers that drive a flop's clock pin. A buffer that
# drives clock gates sits higher up the tree.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend leaves $inst
      break
    }
  }
}

# Each memory clock pin gets a leaf buffer of its own beside it, fed from
# the net that feeds the nearest register leaf of its old net in the same
# channel. A memory clock pin loads 25 fF, as much as 50 flops, so none is
# put on a register leaf, and the two pins of a register file are driven
# apart.
set memory_buffer BUFx12f_ASAP7_75t_L
set memory_buffer_master [[ord::get_db] findMaster $memory_buffer]
set pin_clearance [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
set hung {}
set index 0
foreach entry $memory_clocks {
  lassign $entry inst iterms root
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y

    # Just outside the macro's halo on its pin edge, legalized below
    set box [$inst getBBox]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
      set buffer_x [expr {[$box xMin] - $pin_clearance - [$memory_buffer_master getWidth]}]
    } else {
      set buffer_x [expr {[$box xMax] + $pin_clearance}]
    }
    set channel [channel_of $buffer_x $y]

    set nearest ""
    set nearest_distance 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {[channel_of $leaf_x $leaf_y] ne $channel} {
        set distance [expr {$distance + 1e9}]
      }
      if {$distance < $nearest_distance && [clock_root $leaf] eq $root} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "cts: no register leaf of $root for [$inst getName]"
    }
    set feed [[$nearest findITerm A] getNet]

    set buffer [odb::dbInst_create $block $memory_buffer_master clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED

    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend hung [list [string map {\\ {}} $pin_name] [$feed getName] \
      [expr {fmod($nearest_distance, 1e9) / 1000.0}]]
    incr index
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance by delay
# ----------------------------------------------------------------------------

# Where the tree builder leaves the leaves of a level spread too far, a
# level's settings ask for balance: each leaf whose latest register
# arrives more than the tolerance ahead of the target gets a chain of delay
# buffers ahead of its driver (for a block, ahead of its clock pin). The
# target is the 98th percentile of the leaves' latest arrivals at SS, and a
# second pass mends what the first left.
proc leaf_arrivals {} {
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name [get_property $pin clocks]] ne "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $cell ref_name] in [dict keys $::block_clock_tree]} {
      set arrival [expr {$arrival + [dict get $::block_clock_tree [get_property $cell ref_name]]}]
      dict lappend leaves [get_full_name $pin] $arrival
    } else {
      set leaf [get_full_name [get_nets -of_objects $pin]]
      dict lappend leaves $leaf $arrival
      dict lappend ::leaf_pins $leaf [get_full_name $pin]
    }
  }
  return $leaves
}

set balance_buffers 0
if {[info exists clock_balance]} {
  lassign $clock_balance delay_cell step tolerance
  set_propagated_clock [all_clocks]

  set latest {}
  dict for {leaf arrivals} [leaf_arrivals] {
    lappend latest [tcl::mathfunc::max {*}$arrivals]
  }
  set target [lindex [lsort -real $latest] [expr {int(0.98 * [llength $latest])}]]

  foreach pass {1 2} {
    set ::leaf_pins {}
    dict for {leaf arrivals} [leaf_arrivals] {
      set deficit [expr {$target - [tcl::mathfunc::max {*}$arrivals]}]
      if {$deficit < $tolerance} {
        continue
      }
      # A leaf net's driver can feed other branches too, so the delay goes
      # ahead of the leaf's registers alone and never ahead of its driver
      if {[dict exists $::leaf_pins $leaf]} {
        set loads [dict get $::leaf_pins $leaf]
      } else {
        set loads [list $leaf]
      }
      for {set count [expr {max(1, round($deficit / $step))}]} {$count > 0} {incr count -1} {
        insert_buffer -buffer_cell $delay_cell \
          -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] \
          -load_pins $loads -buffer_name clkbuf_balance -net_name clknet_balance
        incr balance_buffers
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
  check_placement -verbose
}
connect_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]

set clock_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_cells
  }
}

# Worst clock-pin slew at TT, flops and memories apart
set typical [list [sta::find_scene typical]]
set slew [dict create flops 0.0 memories 0.0]
foreach {kind pins} [list flops [all_registers -edge_triggered -clock_pins] \
                       memories [get_pins $memory_pins]] {
  foreach pin $pins {
    if {$kind eq "flops" && [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set value [sta::Vertex_slew_scenes_string $vertex $edge $typical max 0 2]
      if {$value > [dict get $slew $kind]} {
        dict set slew $kind $value
      }
    }
  }
}

set report [open $out/reports/cts_summary.txt w]
puts $report [format "%-40s %d" "Clock buffers" $clock_cells]
puts $report [format "%-40s %d" "Delay buffers for balance" $balance_buffers]
puts $report [format "%-40s %.1f" "Worst clock slew at flops, TT (ps)" [dict get $slew flops]]
puts $report [format "%-40s %.1f" "Worst clock slew at memories, TT (ps)" [dict get $slew memories]]
puts $report ""
puts $report [format "%-10s %s" Corner "Mean register clock arrival (ps)"]
foreach corner $session_corners {
  puts $report [format "%-10s %.1f" $corner [mean_clock_arrival clk $corner]]
}
puts $report ""
puts $report [format "%-36s %-36s %s" "Memory clock pin" "Feeding net" "Nearest leaf (um)"]
foreach line $hung {
  puts $report [format "%-36s %-36s %.1f" {*}$line]
}
close $report

sta::redirect_file_begin $out/reports/cts_latency.txt
foreach corner $session_corners {
  puts "Corner $corner"
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}
sta::redirect_file_end

save_checkpoint 7_cts
