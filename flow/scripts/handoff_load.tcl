# ============================================================================
# handoff_load.tcl   Session setup of the hand-off generators
# ============================================================================

source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)
set handoff $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK)
file mkdir $handoff $work/reports

read_db $::env(HANDOFF_SOURCE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Views at one corner
# ----------------------------------------------------------------------------

# The memories' typical view stands in at every corner, under the SDC's
# derate. A hardened block is read from the same revision's hand-off.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set libs [concat [cell_liberty LVT $corner] [cell_liberty SLVT $corner] [macro_liberty $macros]]
  foreach name $black_boxes {
    lappend libs $::env(HANDOFF_BLOCKS)/$name/${name}_$corner.lib
  }
  suppress_message STA 1212
  foreach lib $libs {
    read_liberty $lib
  }
}

# Hand-off files are routed blocks, so their port budgets follow the tree
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Write through a partial file, so that a session that stops leaves no result
proc publish {file} {
  file rename -force $file.partial $file
}

proc read_sdc_files {files} {
  foreach file $files {
    read_sdc $file
  }
}

# Every port but the clocks, with its worst setup and hold slack in ps
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      lappend lines [list $name [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  return [lsort -dictionary -index 0 $lines]
}
