# ============================================================================
# ir_spread.tcl   Top static IR drop with distributed slice loads
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "ir_spread $::net_name: $message  FAIL"
  exit 1
}

set net_name  [setting NET ""]
set top_out   [setting TOP_SIGNOFF build/signoff/qinling_sxr]
set slice_out [setting SLICE_SIGNOFF build/signoff/sxr_slice]
set slice_odb [setting SLICE_DB build/flow/sxr_slice/final.odb]
set limit     [setting LIMIT 2.0]
set bin       [setting BIN 1.08]
set out       [setting CHECK_OUT build/own-checks]/ir_spread

if {$net_name ni {VDD VSS}} {
  fail "NET must be VDD or VSS, not \"$net_name\""
}
foreach {name value} [list LIMIT $limit BIN $bin] {
  if {![string is double -strict $value] || $value <= 0} {
    fail "$name \"$value\" is not a positive number"
  }
}

# Inputs
set top_script   $top_out/ir/$net_name.tcl
set top_log      $top_out/ir/$net_name.log
set top_odb      $top_out/layout/final.odb
set slice_script $slice_out/ir/$net_name.tcl
foreach path [list $top_script $top_log $top_odb $slice_script $slice_odb] {
  if {![file exists $path]} {
    fail "no $path"
  }
}
file mkdir $out

# ----------------------------------------------------------------------------
# Sign-off settings
# ----------------------------------------------------------------------------

# Each needed "set ::so::NAME VALUE" line of sign-off's generated script is
# evaluated on its own, so nothing else in the script runs
proc read_signoff_settings {path names} {
  set settings {}
  set script [open $path]
  foreach line [split [read $script] "\n"] {
    if {[regexp {^set ::so::(\w+) (.*)$} $line -> name value] && $name in $names} {
      dict set settings $name [eval [list set value] $value]
    }
  }
  close $script
  foreach name $names {
    if {![dict exists $settings $name]} {
      fail "no ::so::$name in $path"
    }
  }
  return $settings
}

# Top and slice settings
set top_settings [read_signoff_settings $top_script {volts ohms sources watts}]
set volts   [dict get $top_settings volts]
set ohms    [dict get $top_settings ohms]
set sources [dict get $top_settings sources]
set watts   [dict get $top_settings watts]
set slice_watts [dict get [read_signoff_settings $slice_script watts] watts]
if {![string is double -strict $volts] || $volts <= 0} {
  fail "supply \"$volts\" in $top_script"
}

# Sign-off's own figure, for the lumped solve to reproduce
set log [open $top_log]
set signoff_text [read $log]
close $log
if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $signoff_text -> signoff_percent]} {
  fail "no percentage drop in $top_log"
}

# ----------------------------------------------------------------------------
# Top as sign-off solves it
# ----------------------------------------------------------------------------

read_db $top_odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "no net $net_name in $top_odb"
}

# Resistances and supply
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Instance power
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr powered
  }
}
if {$powered != [dict size $watts]} {
  fail "[expr {[dict size $watts] - $powered}] powered instances of $top_script not in $top_odb"
}

# The net's pins become plain wires and the feed points its only pin, as in
# sign-off's script, because the solver feeds a net over all of its pins
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net signoff_source]
}
set bpin [odb::dbBPin_create $bterm]
foreach source $sources {
  odb::dbBox_create $bpin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$bpin setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Solve and worst node
# ----------------------------------------------------------------------------

# The solver's report gives the worst drop, and its voltage file the node
# where it lies. Every instance named in loads must have a node there.
proc solve {stem loads} {
  global net_name out volts
  set voltage_file $out/$net_name.$stem.voltage.csv
  file delete $voltage_file
  psm::clear_solvers
  sta::redirect_string_begin
  set failed [catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    fail "$stem solve: $message"
  }
  set report_file [open $out/$net_name.$stem.log w]
  puts -nonewline $report_file $report
  close $report_file
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $report -> percent]} {
    fail "no IR report from the $stem solve"
  }
  if {![file exists $voltage_file]} {
    fail "no voltage file from the $stem solve"
  }

  # Worst node and every load's node
  set file [open $voltage_file]
  gets $file
  set worst ""
  set seen {}
  while {[gets $file line] >= 0} {
    lassign [split $line ","] instance terminal layer x y voltage
    set node_drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$worst eq "" || $node_drop > [lindex $worst 0]} {
      set worst [list $node_drop $instance $layer $x $y]
    }
    dict set seen $instance 1
  }
  close $file
  set missing 0
  foreach load $loads {
    if {![dict exists $seen $load]} {
      incr missing
    }
  }
  if {$missing > 0} {
    fail "$missing of [llength $loads] load points left off the grid in the $stem solve"
  }
  return [list $percent {*}$worst]
}

set lumped [solve lumped {}]
puts [format "ir_spread %s: lumped slice loads, worst drop %.2f%% at %s (%.2f, %.2f um), sign-off %.2f%%" \
  $net_name [lindex $lumped 0] [lindex $lumped 2] [lindex $lumped 4] [lindex $lumped 5] $signoff_percent]
if {abs([lindex $lumped 0] - $signoff_percent) > 0.01} {
  fail "lumped solve does not reproduce sign-off's [format %.2f $signoff_percent]%"
}

# ----------------------------------------------------------------------------
# Slice pin straps
# ----------------------------------------------------------------------------

# Slice instances
set slice_name sxr_slice
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_name} {
    lappend slices $inst
  }
}
if {[llength $slices] == 0} {
  fail "no $slice_name instance in $top_odb"
}
set slice_master [[lindex $slices 0] getMaster]

# Vertical straps of the net's pin in slice coordinates, each as centre x,
# bottom, top and width
set strap_layer M5
set straps {}
set mterm [$slice_master findMTerm $net_name]
if {$mterm eq "NULL"} {
  fail "no $net_name pin on $slice_name"
}
foreach mpin [$mterm getMPins] {
  foreach box [$mpin getGeometry] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $strap_layer && [$box getDY] > [$box getDX]} {
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box getDX]]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
if {[llength $straps] == 0} {
  fail "no $strap_layer strap on the $net_name pin of $slice_name"
}
set pin_side [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 3}]]
set bin_dbu [expr {round($bin * $dbu)}]

# ----------------------------------------------------------------------------
# Slice cells onto the straps
# ----------------------------------------------------------------------------

# A cell's power is shared out over its outline in squares of one bin, so a
# memory draws along every strap that crosses it. Each share goes to the
# nearest strap, in bins along it.
proc nearest_strap {x} {
  set best 0
  set best_distance ""
  set index 0
  foreach strap $::straps {
    set distance [expr {abs($x - [lindex $strap 0])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Routed slice in a database of its own
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $slice_odb
set slice_block [[$slice_db getChip] getBlock]
set slice_die [$slice_block getDieArea]
if {[$slice_block getDbUnitsPerMicron] != $dbu || [$slice_die xMin] != 0 || [$slice_die yMin] != 0
    || [$slice_die dx] != [$slice_master getWidth] || [$slice_die dy] != [$slice_master getHeight]} {
  fail "outline or units of $slice_odb differ from $slice_name in $top_odb"
}
set slice_total 0.0
set matched 0
set bins {}
foreach cell [$slice_block getInsts] {
  set name [string map {\\ {}} [$cell getName]]
  if {![dict exists $slice_watts $name]} {
    continue
  }
  set power [dict get $slice_watts $name]
  set slice_total [expr {$slice_total + $power}]
  incr matched
  set box [$cell getBBox]
  set columns [expr {max(1, round(double([$box getDX]) / $bin_dbu))}]
  set rows    [expr {max(1, round(double([$box getDY]) / $bin_dbu))}]
  set share   [expr {$power / ($columns * $rows)}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$box xMin] + ($column + 0.5) * [$box getDX] / $columns}]
    set strap_index [nearest_strap $x]
    lassign [lindex $straps $strap_index] strap_x bottom top
    set last_bin [expr {max(0, int(ceil(double($top - $bottom) / $bin_dbu)) - 1)}]
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {[$box yMin] + ($row + 0.5) * [$box getDY] / $rows}]
      set bin_index [expr {min($last_bin, max(0, int(floor(($y - $bottom) / $bin_dbu))))}]
      set key [list $strap_index $bin_index]
      if {![dict exists $bins $key]} {
        dict set bins $key 0.0
      }
      dict set bins $key [expr {[dict get $bins $key] + $share}]
    }
  }
}
if {$matched != [dict size $slice_watts]} {
  fail "[expr {[dict size $slice_watts] - $matched}] powered cells of $slice_script not in $slice_odb"
}
if {$slice_total <= 0} {
  fail "no slice power in $slice_script"
}

# Load points in slice coordinates, each with its share of the slice's power
set points {}
dict for {key power} $bins {
  lassign $key strap_index bin_index
  lassign [lindex $straps $strap_index] strap_x bottom top
  set y [expr {min($top - $pin_side / 2, $bottom + round(($bin_index + 0.5) * $bin_dbu))}]
  lappend points [list $strap_index $bin_index $strap_x $y [expr {$power / $slice_total}]]
}
puts [format "ir_spread %s: %d slice cells, %.2f mW, on %d load points along %d straps" \
  $net_name $matched [expr {1000 * $slice_total}] [llength $points] [llength $straps]]

# ----------------------------------------------------------------------------
# Load points in the top
# ----------------------------------------------------------------------------

# One small block with a square pin on the strap layer stands for each load
# point, because the solver draws current only through instance pins. The
# block is read from LEF, since a master made in the database alone has no
# cell in the timing network and the solver fails on it.
set side [format %.4f [expr {double($pin_side) / $dbu}]]
set lef [file tempfile lef_path ir_spread_load.lef]
puts $lef "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;
MACRO ir_spread_load
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE $side BY $side ;
  PIN $net_name
    DIRECTION INOUT ;
    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;
    PORT
      LAYER $strap_layer ;
        RECT 0 0 $side $side ;
    END
  END $net_name
END ir_spread_load
END LIBRARY"
close $lef
read_lef -library $lef_path
file delete $lef_path
set load_master [[ord::get_db] findMaster ir_spread_load]
if {$load_master eq "NULL"} {
  fail "load block not read"
}

# Load instances
set loads {}
foreach slice $slices {
  set slice_inst_name [$slice getName]
  if {![dict exists $watts $slice_inst_name]} {
    fail "no power for $slice_inst_name in $top_script"
  }
  set slice_power [dict get $watts $slice_inst_name]
  lassign [$slice getOrigin] origin_x origin_y
  set orient [$slice getOrient]
  # Slice to top coordinates
  switch $orient {
    R0   { set sign_x  1; set sign_y  1 }
    MX   { set sign_x  1; set sign_y -1 }
    MY   { set sign_x -1; set sign_y  1 }
    R180 { set sign_x -1; set sign_y -1 }
    default { fail "$slice_inst_name placed $orient" }
  }
  foreach point $points {
    lassign $point strap_index bin_index x y share
    set load [odb::dbInst_create $block $load_master ir_load_${slice_inst_name}_${strap_index}_${bin_index}]
    $load setOrigin [expr {$origin_x + $sign_x * $x - $pin_side / 2}] [expr {$origin_y + $sign_y * $y - $pin_side / 2}]
    $load setPlacementStatus FIRM
    [$load findITerm $net_name] connect $net
    set power [expr {$slice_power * $share}]
    psm::set_inst_power $load [sta::cmd_scene] $power
    lappend loads [$load getName]
  }
  psm::set_inst_power $slice [sta::cmd_scene] 0.0
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Connectivity
set connectivity_file $out/$net_name.spread.connectivity.rpt
if {[catch {check_power_grid -net $net_name -error_file $connectivity_file} connected] || !$connected} {
  fail "load points not connected to the grid, see $connectivity_file"
}
set spread [solve spread $loads]

# Verdict
set passed [expr {[lindex $spread 0] <= $limit}]
puts [format "ir_spread %s: spread slice loads, worst drop %.2f%% at %s (%.2f, %.2f um), limit %.2f%%  %s" \
  $net_name [lindex $spread 0] [lindex $spread 2] [lindex $spread 4] [lindex $spread 5] $limit \
  [expr {$passed ? "PASS" : "FAIL"}]]
exit [expr {$passed ? 0 : 1}]
