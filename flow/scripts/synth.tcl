# ============================================================================
# synth.tcl   Yosys synthesis to ASAP7 LVT cells
# ============================================================================

yosys -import

source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set out $::env(FLOW_OUT)
file mkdir $out/reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set cell_libs [cell_liberty LVT SS]
set macro_libs [macro_liberty $memory_macros]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

set sources {}
foreach dir $rtl_dirs {
  lappend sources {*}[lsort [glob $dir/*.sv]]
}
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach name [concat $memory_macros $black_boxes] {
  lappend slang_args --blackboxed-module $name
}
# A top parameter can be overridden for a trial, such as LANES=2
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend slang_args -G $parameter
  }
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $design

# Hardened blocks are instantiated without parameters, since the netlist
# readers downstream take none on a black box
foreach name $black_boxes {
  set cells [tee -q -s result.string dump t:$name]
  foreach parameter [lsort -unique [regexp -all -inline {parameter \\(\S+)} $cells]] {
    if {![string match {parameter *} $parameter]} {
      setparam -unset $parameter t:$name
    }
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $design -flatten -run :fine
chformal -remove
synth -top $design -flatten -noabc -run fine:check
opt_clean -purge

# Name each flop after the register it holds
yosys rename -wire

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}

dfflibmap -liberty [sequential_liberty LVT SS] {*}$dont_use
opt

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# Load of four BUFx2 inputs on every output, as in the kit's own settings
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.9"
close $constraints

# Adders are left to ABC, not mapped to the kit's full-adder cells. ABC maps
# for delay against the clock period and then sizes the gates.
abc -D $clock_period -constr $out/abc.constr {*}$liberty_args {*}$dont_use \
  -script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;dch,-f;map,-B,0.9,{D};topo;buffer,-c;upsize,-c,{D};dnsize,-c,{D};stime,-p"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
opt_clean -purge

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------

tee -o $out/reports/synth_check.txt check -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

# Cell count and area by kind, from the statistics above
set counts [dict create cells 0 flops 0 slvt 0 macros 0]
set areas  [dict create cells 0.0 macros 0.0]
set stat [open $out/reports/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
  if {![regexp {^\s+(\d+)\s+([0-9][-0-9.eE+]*|-)\s+(\S+)$} $line -> count area cell]} {
    continue
  }
  if {$area eq "-"} {
    set area 0.0
  }
  if {$cell in {cells wires ports}} {
    continue
  }
  if {[string match *_ASAP7_75t_* $cell]} {
    dict incr counts cells $count
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match DFF* $cell]} {
      dict incr counts flops $count
    }
    if {[string match *_ASAP7_75t_SL $cell]} {
      dict incr counts slvt $count
    }
  } else {
    dict incr counts macros $count
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  }
}
close $stat

set report [open $out/reports/synth_cells.txt w]
puts $report [format "%-28s %s" "Level" $design]
puts $report [format "%-28s %d" "Standard cells" [dict get $counts cells]]
puts $report [format "%-28s %.1f" "Standard-cell area (um2)" [dict get $areas cells]]
puts $report [format "%-28s %d" "Flops" [dict get $counts flops]]
puts $report [format "%-28s %d" "SLVT cells" [dict get $counts slvt]]
puts $report [format "%-28s %d" "Macros and blocks" [dict get $counts macros]]
puts $report [format "%-28s %.1f" "Macro area, Liberty (um2)" [dict get $areas macros]]
if {[llength $black_boxes]} {
  puts $report [format "%-28s %s" "Black boxes, no area" [join $black_boxes {, }]]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.partial
file rename -force $out/1_synth.v.partial $out/1_synth.v
