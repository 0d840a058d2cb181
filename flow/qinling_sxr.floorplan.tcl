# ============================================================================
# qinling_sxr.floorplan.tcl   Top outline, slices, memories, keep-out and pins
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_nearest {value step} {
  return [expr {round($value / $step) * $step}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Remove the part of every row that overlaps a box {x1 y1 x2 y2} in um. The
# rows west and east of the box stay, each cut to whole sites.
proc clear_rows {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box {expr {round($value * $::dbu)}}] x1 y1 x2 y2
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y1 || [$bounds yMin] >= $y2 ||
        [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} {
      continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set pitch   [$row getSpacing]
    set count   [$row getSiteCount]
    lassign [$row getOrigin] row_x row_y
    odb::dbRow_destroy $row

    set west_count [expr {max(0, ($x1 - $row_x) / $pitch)}]
    if {$west_count > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL \
        $west_count $pitch
    }
    set east_first [expr {max(0, ($x2 - $row_x + $pitch - 1) / $pitch)}]
    if {$east_first < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$row_x + $east_first * $pitch}] \
        $row_y $orient HORIZONTAL [expr {$count - $east_first}] $pitch
    }
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The slice side S comes from its abstract
set slice_master [[ord::get_db] findMaster sxr_slice]
set side [expr {double([$slice_master getWidth]) / $dbu}]
if {[$slice_master getWidth] != [$slice_master getHeight]} {
  error "top floorplan: the slice abstract is not square"
}
set slices [instances_of sxr_slice]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  error "top floorplan: expected the slices u_slice0 to u_slice3, found $slices"
}

# Two rows of slices with the spine between them, and a vertical channel
# between the west and east columns. The spine is cut to whole rows. S is a
# multiple of the x grid, and the channel is rounded up to it.
set spine   [snap_down $spine_height $row_height]
set channel [snap_up $channel_width $grid_x]

# The rows stop one row short of the north and south edges, so that no rail
# or strap end lies on the die edge. The south row of slices stands on the
# lowest row, since the detailed placer rejects a block whose lower edge lies
# below it.
set south_y $row_height
set height  [expr {$south_y + 2 * $side + $spine}]

# East strip of width e, from e x S = share x (2S + channel + e) x H
set columns [expr {2 * $side + $channel}]
set strip   [expr {$keepout_share * $columns * $height / ($side - $keepout_share * $height)}]
set strip   [snap_nearest $strip $grid_x]
set width   [expr {$columns + $strip}]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $south_y $width [expr {$height - $row_height}]] -site $site
source $tracks_script
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Lower edge of the north row, west edge of the east column and the
# keep-out box {x1 y1 x2 y2}, in um
set north_y   [expr {$south_y + $side + $spine}]
set east_x    [expr {$side + $channel}]
set keepout   [list $columns $north_y $width $height]

set keepout_area [expr {$strip * $side}]
set die_area     [expr {$width * $height}]
set report [open $out/reports/floorplan.txt w]
puts $report [format "%-32s %.3f" "Slice side S (um)" $side]
puts $report [format "%-32s %.3f" "South margin (um)" $south_y]
puts $report [format "%-32s %.3f" "Spine height (um)" $spine]
puts $report [format "%-32s %.3f" "Vertical channel width (um)" $channel]
puts $report [format "%-32s %.3f" "East strip width e (um)" $strip]
puts $report [format "%-32s %.3f x %.3f" "Die W x H (um)" $width $height]
puts $report [format "%-32s %.3f" "W/H" [expr {$width / $height}]]
puts $report [format "%-32s %.1f" "Die area (um2)" $die_area]
puts $report [format "%-32s %.1f (%.2f %%)" "Keep-out area (um2)" $keepout_area \
  [expr {100 * $keepout_area / $die_area}]]
close $report

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The north row stands unmirrored with its pins facing south onto the spine,
# the south row mirrored about the x axis with its pins facing north. The
# north row reaches the die edge above the core, where place_macro would
# refuse it.
foreach {name x y orient} [list u_slice0 0 $north_y R0 u_slice1 0 $south_y MX \
                             u_slice2 $east_x $north_y R0 u_slice3 $east_x $south_y MX] {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The tile's process and thermal monitor takes the north part of the east
# strip, closed to placement and to routing on every layer
create_blockage -region $keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -region $keepout -layer [$layer getName]
  }
}

# The rows go from the keep-out and from the part of the spine's top row
# below it, whose upper rail would run half inside the obstructions
clear_rows [list $columns [expr {$north_y - $row_height}] $width $height]

# The south pins' vias came down to M4 in the strip below the first row,
# where sign-off's deck marked M4.S.1 and M4.AUX.3 at (153.76, 0.13) um
# (run 015). The strip is closed to M2 to M5 up to the first row's rail.
foreach layer {M2 M3 M4 M5} {
  create_obstruction -region [list 0 0 $width $edge_strip] -layer $layer
}

# ----------------------------------------------------------------------------
# Map memories
# ----------------------------------------------------------------------------

# Both map memories stand in the pocket against slice 3, mirrored so that
# their M4 pins face east into the pocket's logic, the upper one a halo
# below the spine. Origins lie on the M4 pitch in y. Stacked edge to edge,
# the lower memory's top shapes stood beside the upper one's lowest pin,
# and the router left an M4 spacing violation at the access to that pin
# (run 015), so a gap of memory_gap stands between them.
set memories [instances_of fakeram7_256x32]
if {[llength $memories] != 2} {
  error "top floorplan: expected 2 map memories, found [llength $memories]"
}
set memory_master [[ord::get_db] findMaster fakeram7_256x32]
set memory_width  [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
set memory_y [snap_down [expr {$south_y + $side - $memory_halo_other - $memory_height}] 0.048]
foreach memory $memories {
  place_macro -macro_name $memory -location [list $columns $memory_y] -orientation MY
  clear_rows [list [expr {$columns - $memory_halo_other}] [expr {$memory_y - $memory_halo_other}] \
    [expr {$columns + $memory_width + $memory_halo_pins}] \
    [expr {$memory_y + $memory_height + $memory_halo_other}]]
  set memory_y [snap_down [expr {$memory_y - $memory_height - $memory_gap}] 0.048]
}

foreach name [concat $slices $memories] {
  [$block findInst $name] setPlacementStatus FIRM
}

# A slice's abstract leaves its edge margin (die to core) open on M1 and
# M2, and its rails there end at the core. The top's router ran an M2 wire
# into that margin, 13 nm from a rail's end (run 015). The top takes no
# route inside a slice's outline on the layers given, which hold no slice
# pin. The closed box stops a row short of the slice's north and south
# edges, where the spine's outer rails run, which the power grid would
# otherwise cut.
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  set region [list [expr {double([$box xMin]) / $dbu}] \
                [expr {double([$box yMin]) / $dbu + $row_height}] \
                [expr {double([$box xMax]) / $dbu}] \
                [expr {double([$box yMax]) / $dbu - $row_height}]]
  foreach layer $slice_obstruction_layers {
    create_obstruction -region $region -layer $layer
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Supply strap pairs on the pin layers, as {start end} across the strap
# direction, widened by the clearance that a pin needs. The power grid puts
# the centre of each pair's first strap at the offset from the core's lower
# left corner.
proc strap_bands {layer} {
  set core [[ord::get_db_block] getCoreArea]
  switch $layer {
    M6 { lassign [list $::m6_strap_width $::m6_strap_spacing $::m6_strap_pitch $::m6_strap_offset \
                    [expr {double([$core yMin]) / $::dbu}] $::height] \
           width spacing pitch offset origin extent }
    M7 { lassign [list $::m7_strap_width $::m7_strap_spacing $::m7_strap_pitch $::m7_strap_offset \
                    [expr {double([$core xMin]) / $::dbu}] $::width] \
           width spacing pitch offset origin extent }
  }
  set clearance 0.112
  set bands {}
  set first [expr {$origin + $offset}]
  for {set centre $first} {$centre < $extent} {set centre [expr {$centre + $pitch}]} {
    lappend bands [list [expr {$centre - $width / 2 - $clearance}] \
      [expr {$centre + 1.5 * $width + $spacing + $clearance}]]
  }
  return $bands
}

# Ports named by the patterns, in that order, spread evenly over the free
# tracks of one span of an edge. The span runs west to east on the north
# and south edges and north to south on the west and east edges.
proc edge_pins {edge from to patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      lappend group [get_name $port]
    }
    if {![llength $group]} {
      error "top floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }

  if {$edge in {north south}} {
    set layer $::pin_layer_ns
    set grid [$block findTrackGrid [$::tech findLayer $layer]]
    set tracks [$grid getGridX]
    set size [list 0.032 $::pin_length]
  } else {
    set layer $::pin_layer_we
    set grid [$block findTrackGrid [$::tech findLayer $layer]]
    set tracks [lreverse [$grid getGridY]]
    set size [list $::pin_length 0.032]
  }

  set low  [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  set bands [strap_bands $layer]
  set free {}
  set index 0
  foreach track $tracks {
    set position [expr {double($track) / $::dbu}]
    if {$position < $low || $position > $high || [incr index] % $::pin_step_tracks} {
      continue
    }
    set clear 1
    foreach band $bands {
      if {$position > [lindex $band 0] && $position < [lindex $band 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  if {[llength $free] < [llength $names]} {
    error "top floorplan: [llength $names] pins need more than the [llength $free] free\
      tracks on the $edge edge"
  }

  set step [expr {double([llength $free]) / [llength $names]}]
  set slot [expr {$step / 2}]
  foreach name $names {
    set position [lindex $free [expr {int($slot)}]]
    switch $edge {
      north { set location [list $position $::height] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
      east  { set location [list $::width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set slot [expr {$slot + $step}]
  }
}

# Every pin moves by up to a track onto the die edge, which place_pin reports
# once for each
suppress_message PPL 70

# North edge, west half: APB and the clocks, resets and tick over the top of
# the north channel, the north mesh link east of them toward the centre line
edge_pins north [expr {$side - 24}] [expr {$width / 2 - 1}] \
  {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot* \
   apb_prdata* apb_pready apb_pslverr pclk presetn clk rst_n tick \
   mesh_n_in_* mesh_n_out_*}

# South edge at the south channel: the south mesh link in its mouth, the
# test ports on either side
edge_pins south [expr {$side - 12}] [expr {$east_x + 12}] \
  {scan_en test_mode scan_in* mesh_s_in_* mesh_s_out_* scan_out*}

# West edge, centred on the spine: core 0 along slice 0, the west mesh link
# at the spine's mouth, core 1 along slice 1
set spine_middle [expr {$south_y + $side + $spine / 2}]
edge_pins west [expr {$spine_middle + 50}] [expr {$spine_middle - 50}] \
  {core0_* mesh_w_in_* mesh_w_out_* core1_*}

# East edge below the keep-out, beside the pocket: core 2 nearest the spine,
# then the east mesh link and core 3
edge_pins east [expr {$north_y - 1}] [expr {$north_y - 100}] \
  {core2_* mesh_e_in_* mesh_e_out_* core3_*}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "top floorplan: port [$bterm getName] has no pin"
  }
}
