# ============================================================================
# sxr_slice.floorplan.tcl   Slice macro and pin placement
# ============================================================================

# Macro origins sit on a 0.432 um grid in x (sites and M5 tracks) and on the
# M4 pitch in y, so that the M4 pins meet their tracks.
proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set weight_ram [macros_of fakeram_256x128]
set desc_ram   [macros_of fakeram_256x64]
set banks      [macros_of fakeregfile_64x64]
if {[llength $weight_ram] != 1 || [llength $desc_ram] != 1 || [llength $banks] != 4} {
  error "slice floorplan: expected 1 weight, 1 descriptor and 4 bank macros"
}

set ram_width  16.720
set bank_width 8.360
set bank_depth 28.000

# Free width beside the three macro columns, shared by the lane channel
# (between the weight wall and the first column), the ring channel (between
# the pairs) and the east strip beside the second pair
set free_width   [expr {$side - 3 * $ram_width}]
set lane_channel [expr {0.40 * $free_width}]
set ring_channel [expr {0.30 * $free_width}]

# Weight memory: a wall on the west edge of the core, flush with its north
# edge, with its pins facing east into the lane channel
set core_left  $core_margin
set core_top   [expr {$core_margin + $side}]
set weight_y   [snap [expr {$core_top - 84.0}] 0.048]
place_macro -macro_name $weight_ram -location [list $core_left $weight_y] -orientation MY

# Descriptor memory: first column, flush north, pins facing the weight wall
set column1_x [snap [expr {$core_left + $ram_width + $lane_channel}] 0.432]
set desc_y    [snap [expr {$core_top - 42.0}] 0.048]
place_macro -macro_name $desc_ram -location [list $column1_x $desc_y] -orientation R0

# Ring banks: two back-to-back pairs at one height, the first under the
# descriptor memory. Banks 0 and 2 face west, banks 1 and 3 face east.
set pair_y    [snap [expr {$desc_y - $bank_depth - 0.024}] 0.048]
set column2_x [snap [expr {$column1_x + $ram_width + $ring_channel}] 0.432]
foreach {west east} $banks column_x [list $column1_x $column2_x] {
  place_macro -macro_name $west -location [list $column_x $pair_y] -orientation R0
  place_macro -macro_name $east -location [list [expr {$column_x + $bank_width}] $pair_y] \
    -orientation MY
}

foreach name [concat $weight_ram $desc_ram $banks] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports named by the patterns, in that order, spread evenly over one span of
# the south edge on the pin layer
proc spread_pins {patterns x_from x_to} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  set step [expr {($x_to - $x_from) / [llength $names]}]
  set x [expr {$x_from + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list $x 0] \
      -pin_size {0.018 0.144} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Every signal pin is on the south edge, which faces the top's spine. The
# spike and configuration ports lie under the lane channel and the memories
# that they feed, the clock and controls in the middle, and the event,
# counter and scan ports under the ring banks and the drain.
set middle [expr {$column1_x + $ram_width}]
spread_pins {spk_valid spk_desc* spk_tick* spk_credit cfg_valid cfg_write cfg_target \
  cfg_index* cfg_word* cfg_wdata* cfg_rvalid cfg_rdata*} $core_left [expr {$middle - 2.0}]
spread_pins {rst_n tick clk scan_en test_mode} [expr {$middle - 2.0}] [expr {$middle + 2.0}]
spread_pins {evt_valid* evt_neuron* evt_weight* evt_tick* evt_credit* cnt_late* cnt_busy* \
  cnt_full* cnt_discard scan_in* scan_out*} [expr {$middle + 2.0}] [expr {$die_side - $core_margin}]

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "slice floorplan: port [$bterm getName] has no pin"
  }
}
