# ============================================================================
# flat_load.tcl   Flat sta session of the top and its slices
# ============================================================================

source flow/asap7.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode      [setting MODE func]
set corner    [setting CORNER SS]
set top_out   [setting TOP_SIGNOFF build/signoff/qinling_sxr]
set slice_out [setting SLICE_SIGNOFF build/signoff/sxr_slice]
set out       [setting CHECK_OUT build/own-checks]/$check
set sdc       [setting FLAT_SDC flow/constraints/qinling_sxr.$mode.sdc]
file mkdir $out

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Sign-off writes each level's final netlist and extracted parasitics
set top_netlist   $top_out/layout/final.v
set slice_netlist $slice_out/layout/final.v
set top_spef      $top_out/parasitics/$corner.spef
set slice_spef    $slice_out/parasitics/$corner.spef
foreach path [concat [list $top_netlist $slice_netlist $top_spef $slice_spef] $sdc] {
  if {![file exists $path]} {
    puts "$check $mode $corner: no $path  FAIL"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------

# The slice is linked from its netlist, so its abstract view is not read.
# The kit's Liberty has timing groups on output pins, reported once a cell.
suppress_msg 1212
foreach lib [concat [cell_liberty LVT $corner] [cell_liberty SLVT $corner] \
               [cell_liberty RVT $corner] [macro_liberty $memory_macros]] {
  read_liberty $lib
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design qinling_sxr

set slices [get_cells -filter "ref_name == sxr_slice" *]
if {[llength $slices] == 0} {
  puts "$check $mode $corner: no sxr_slice instance in $top_netlist  FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The slice's parasitics are read once for each of its instances
proc read_parasitics {} {
  read_spef $::top_spef
  foreach slice $::slices {
    read_spef -path [get_full_name $slice] $::slice_spef
  }
}

# The port loads that the constraints set are timed wrongly until the
# parasitics are read again, so they are read before the constraints, for
# the mean clock arrival, and once more after them.
read_parasitics
set ::clock_tree_built 1
foreach file $sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]
read_parasitics

# The top's constraints derate only its own memories. The slice's memories
# have a typical view only as well, so they take the slice's 10% here.
set slice_memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $slice_memories
set_timing_derate -late  1.10 -cell_delay $slice_memories
set_timing_derate -late  1.10 -cell_check $slice_memories
