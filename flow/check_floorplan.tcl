# ============================================================================
# check_floorplan.tcl   Floorplan and scan targets of a placed level
# ============================================================================

source flow/asap7.tcl
source $::env(FLOW_SETTINGS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Specification, sections 6 and 7, and interface, section 1.7. The slice may
# miss its utilization by two points and the keep-out its share by half a
# point.
set slice_utilization     0.53
set utilization_tolerance 0.02
set channel_limit_um      12.0
set keepout_share_target  0.08
set keepout_tolerance     0.005
set top_layer             [dict create sxr_slice M5 qinling_sxr M7]
set chain_plan            [dict create sxr_slice {clk {0 1}} qinling_sxr {clk {8 9 10} pclk {11}}]
set chain_count           12
set rotations             {R90 R270 MXR90 MYR90}

# Top port groups by edge
set edge_groups {
  north {mesh_n_* apb_* tick clk rst_n pclk presetn}
  south {mesh_s_* scan_* test_mode}
  west  {mesh_w_* core0_* core1_*}
  east  {mesh_e_* core2_* core3_*}
}

# The ECO revision moves the north mesh link to the east half of the north
# edge, west of the keep-out
set east_half_pins {}
if {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) eq "eco"} {
  set east_half_pins {mesh_n_*}
}

set failures 0
proc verdict {name passed detail} {
  puts [format "%-4s  %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# A count with the first few names, for a report line
proc counted {names} {
  set text [llength $names]
  if {[llength $names]} {
    append text " ([join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? {, ...} : {}}])"
  }
  return $text
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

verdict settings/top_layer [expr {$max_layer eq [dict get $top_layer $design]}] \
  "routing up to $max_layer, target [dict get $top_layer $design]"

# Chains by clock domain, each with its own scan port index
set planned [dict get $chain_plan $design]
verdict settings/chains [expr {$scan_chains eq $planned}] "$scan_chains, target $planned"

if {$design eq "sxr_slice"} {
  verdict settings/utilization [expr {abs($utilization - $slice_utilization) < 1e-6}] \
    "$utilization, target $slice_utilization"
} else {
  verdict settings/channel [expr {$channel_width <= $channel_limit_um}] \
    "$channel_width um, limit $channel_limit_um um"
  verdict settings/spine [expr {$spine_height <= $channel_limit_um}] \
    "$spine_height um, limit $channel_limit_um um"
  verdict settings/keepout_share [expr {abs($keepout_share - $keepout_share_target) < 1e-6}] \
    "$keepout_share, target $keepout_share_target"

  # Two chains in each of four slices and the top's own
  set top_chains [llength [concat {*}[dict values $scan_chains]]]
  verdict settings/chain_count [expr {8 + $top_chains == $chain_count}] \
    "[expr {8 + $top_chains}] chains, target $chain_count"
}

if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
  puts "$failures failed"
  exit [expr {$failures > 0}]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set blocks {}
# Fill and decap, which the route stage adds, are not counted
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[$master isBlock]} {
    lappend blocks $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Macro orientation
set rotated {}
foreach inst $blocks {
  if {[$inst getOrient] in $rotations} {
    lappend rotated "[$inst getName] [$inst getOrient]"
  }
}
verdict macros/orientation [expr {![llength $rotated]}] \
  "[llength $blocks] macros, rotated: [counted $rotated]"

# Routing layers: the level's limit and no shape above it
set target [[$tech findLayer [dict get $top_layer $design]] getRoutingLevel]
set limit [$block getMaxRoutingLayer]
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {![$box isVia] && [$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
verdict layers/routing [expr {$limit == $target && $highest <= $target}] \
  "routing limit [[$tech findRoutingLayer $limit] getName], highest shape\
   [[$tech findRoutingLayer $highest] getName], target [[$tech findRoutingLayer $target] getName]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge of a pin, from the side of the die that its box touches
proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$::die yMax]} { return north }
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  return inside
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins $bterm
  }
}

if {$design eq "sxr_slice"} {
  set wrong {}
  foreach bterm $signal_pins {
    if {[pin_edge $bterm] ne "south"} {
      lappend wrong [$bterm getName]
    }
  }
  verdict pins/south [expr {![llength $wrong]}] \
    "[llength $signal_pins] signal pins, off the south edge: [counted $wrong]"
}

# ----------------------------------------------------------------------------
# Slice outline
# ----------------------------------------------------------------------------

if {$design eq "sxr_slice"} {
  verdict slice/square [expr {[$die dx] == [$die dy] && [$core dx] == [$core dy]}] \
    [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] \
      [um [$core dx]] [um [$core dy]]]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set measured [expr {($cell_area + $macro_area) / $core_area}]
  # The target is the routed slice's: the side is sized from the routed cell
  # area (routed_growth), so a placed slice, without its tree and hold
  # buffers, lies about three points under it and is reported, not judged
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    verdict slice/utilization [expr {abs($measured - $slice_utilization) <= $utilization_tolerance}] \
      [format "%.1f %% routed, target %.0f %% within %.0f points" [expr {100 * $measured}] \
        [expr {100 * $slice_utilization}] [expr {100 * $utilization_tolerance}]]
  } else {
    puts [format "INFO  %-30s %.1f %% placed, not judged: the target of %.0f %% applies to the routed slice (make check-floorplan-final)" \
      slice/utilization [expr {100 * $measured}] [expr {100 * $slice_utilization}]]
  }
}

# ----------------------------------------------------------------------------
# Top outline, channels and keep-out
# ----------------------------------------------------------------------------

if {$design eq "qinling_sxr"} {
  set slices [dict create]
  set memories {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] eq "sxr_slice"} {
      dict set slices [$inst getName] $inst
    } else {
      lappend memories $inst
    }
  }
  set names [lsort [dict keys $slices]]
  verdict top/slices [expr {$names eq {u_slice0 u_slice1 u_slice2 u_slice3}}] $names
  if {$names ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    puts "$failures failed"
    exit 1
  }
  foreach name $names {
    set $name [[dict get $slices $name] getBBox]
  }

  set width  [um [$die dx]]
  set height [um [$die dy]]
  verdict top/aspect [expr {$width > $height}] [format "W x H %.3f x %.3f um, W/H %.3f" \
    $width $height [expr {$width / $height}]]

  # Slice squares, rows and orientation
  set square 1
  foreach name $names {
    set box [set $name]
    if {[$box getDX] != [$box getDY]} {
      set square 0
    }
  }
  verdict top/slice_square $square [format "side %.3f um" [um [$u_slice0 getDX]]]
  set placement [expr {[$u_slice0 yMin] > [$u_slice1 yMax] && [$u_slice2 yMin] > [$u_slice3 yMax] &&
                       [$u_slice2 xMin] > [$u_slice0 xMax] && [$u_slice3 xMin] > [$u_slice1 xMax]}]
  set orients {}
  foreach name $names {
    lappend orients [[dict get $slices $name] getOrient]
  }
  verdict top/slice_rows [expr {$placement && $orients eq {R0 MX R0 MX}}] \
    "u_slice0 to u_slice3 oriented $orients, north row R0, south row MX"

  # Channels between slices, and between a slice and the die edge
  set channels [list \
    "spine west"            [expr {[$u_slice0 yMin] - [$u_slice1 yMax]}] \
    "spine east"            [expr {[$u_slice2 yMin] - [$u_slice3 yMax]}] \
    "north channel"         [expr {[$u_slice2 xMin] - [$u_slice0 xMax]}] \
    "south channel"         [expr {[$u_slice3 xMin] - [$u_slice1 xMax]}] \
    "west edge, u_slice0"   [expr {[$u_slice0 xMin] - [$die xMin]}] \
    "west edge, u_slice1"   [expr {[$u_slice1 xMin] - [$die xMin]}] \
    "north edge, u_slice0"  [expr {[$die yMax] - [$u_slice0 yMax]}] \
    "north edge, u_slice2"  [expr {[$die yMax] - [$u_slice2 yMax]}] \
    "south edge, u_slice1"  [expr {[$u_slice1 yMin] - [$die yMin]}] \
    "south edge, u_slice3"  [expr {[$u_slice3 yMin] - [$die yMin]}]]
  foreach {name gap} $channels {
    verdict "channel/$name" [expr {[um $gap] <= $channel_limit_um}] \
      [format "%.3f um, limit %.1f um" [um $gap] $channel_limit_um]
  }

  # Keep-out: a hard placement blockage and an obstruction on every routing
  # layer over one box, at the north-east corner, of the planned share
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard [$blockage getBBox]
    }
  }
  verdict keepout/blockage [expr {[llength $hard] == 1}] "[llength $hard] hard placement blockages"
  set keepout [lindex $hard 0]
  set corner [expr {[llength $hard] == 1 && [$keepout xMax] == [$die xMax] &&
                    [$keepout yMax] == [$die yMax]}]
  verdict keepout/corner $corner "at the north-east corner of the die"
  if {[llength $hard] == 1} {
    set area [expr {[um [$keepout getDX]] * [um [$keepout getDY]]}]
    set share [expr {$area / ($width * $height)}]
    verdict keepout/area [expr {abs($share - $keepout_share_target) <= $keepout_tolerance}] \
      [format "%.3f x %.3f um, %.1f um2, %.2f %% of the die" [um [$keepout getDX]] \
        [um [$keepout getDY]] $area [expr {100 * $share}]]

    set closed {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin] &&
          [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
        lappend closed [[$box getTechLayer] getName]
      }
    }
    set open {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getName] ni $closed} {
        lappend open [$layer getName]
      }
    }
    verdict keepout/layers [expr {![llength $open]}] \
      "closed on [llength $closed] routing layers, open on: [expr {[llength $open] ? $open : {none}}]"

    set inside 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
          [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        incr inside
      }
    }
    verdict keepout/empty [expr {$inside == 0}] "$inside instances inside"
  }

  # Top's own utilization: cells over the die less slices, memories and keep-out
  set free [expr {$width * $height - $macro_area}]
  if {[llength $hard] == 1} {
    set free [expr {$free - [um [$keepout getDX]] * [um [$keepout getDY]]}]
  }
  puts [format "INFO  %-30s %.1f um2 of cells in %.1f um2, %.1f %%" top/utilization \
    $cell_area $free [expr {100 * $cell_area / $free}]]

  # Pin sides
  set grouped {}
  foreach {edge patterns} $edge_groups {
    set wrong {}
    set count 0
    foreach bterm $signal_pins {
      set name [$bterm getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      lappend grouped $name
      incr count
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set place_ok [expr {[pin_edge $bterm] eq $edge}]
      set east_half 0
      foreach pattern $east_half_pins {
        if {[string match $pattern $name]} {
          set east_half 1
        }
      }
      set middle [expr {([$die xMin] + [$die xMax]) / 2}]
      if {$edge eq "north" && !$east_half && [$box xMax] > $middle} {
        set place_ok 0
      }
      if {$edge eq "north" && $east_half &&
          ([$box xMin] < $middle || ([llength $hard] == 1 && [$box xMax] > [$keepout xMin]))} {
        set place_ok 0
      }
      if {$edge eq "east" && [llength $hard] == 1 && [$box yMax] > [$keepout yMin]} {
        set place_ok 0
      }
      if {$edge eq "south" && ([$box xMax] < [$u_slice1 xMax] - $channel_limit_um * $dbu ||
                               [$box xMin] > [$u_slice3 xMin] + $channel_limit_um * $dbu)} {
        set place_ok 0
      }
      if {!$place_ok} {
        lappend wrong $name
      }
    }
    set rule [dict get {north "west half" south "at the south channel" west "" \
                        east "below the keep-out"} $edge]
    if {$edge eq "north" && [llength $east_half_pins]} {
      set rule "west half, $east_half_pins east half west of the keep-out"
    }
    verdict "pins/$edge" [expr {$count > 0 && ![llength $wrong]}] \
      "$count pins [string trim "$edge edge $rule"], misplaced: [counted $wrong]"
  }
  set loose {}
  foreach bterm $signal_pins {
    if {[$bterm getName] ni $grouped} {
      lappend loose [$bterm getName]
    }
  }
  verdict pins/grouped [expr {![llength $loose]}] "pins in no group: [counted $loose]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock port behind a flop's clock pin, through clock gates and, once the
# tree is built, through its buffers
proc clock_port {iterm {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 64} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_port [[$driver getInst] findITerm CLK] [expr {$depth + 1}]]
    }
    if {[string match BUF* $master]} {
      return [clock_port [[$driver getInst] findITerm A] [expr {$depth + 1}]]
    }
  }
  return ""
}

# Scan inputs and ports that a net reaches, through the buffers that repair
# may have put on it
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Follow each chain from its scan input through SI and QN to its scan output,
# once the chains are stitched
set stitched 0
dict for {clock indices} $scan_chains {
  foreach index $indices {
    set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      verdict "chain/$index" 0 "no scan ports"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set domains {}
    set last ""
    set ends 0
    while {$net ne "NULL" && $length <= [llength [$block getInsts]]} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        break
      }
      lassign [lindex $loads 0] kind load
      if {$kind eq "port"} {
        set ends [expr {$load eq $scan_out}]
        break
      }
      set flop [$load getInst]
      incr length
      dict set domains [clock_port [$flop findITerm CLK]] 1
      set last [$flop getName]
      set net [[$flop findITerm QN] getNet]
    }
    if {$length == 0} {
      continue
    }
    set stitched 1
    set synchronizer [string match $sync_first_stage $last]
    verdict "chain/$index" [expr {$ends && [dict keys $domains] eq [list $clock] && !$synchronizer}] \
      "$length flops on [dict keys $domains], ends at its port: [expr {$ends ? yes : no}],\
       last on a first stage: [expr {$synchronizer ? yes : no}]"
  }
}
if {!$stitched} {
  puts [format "INFO  %-30s %s" chains "not stitched in this database"]
}

puts "$failures failed"
exit [expr {$failures > 0}]
