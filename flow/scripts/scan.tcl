# ============================================================================
# scan.tcl   Swap plain flops for scan flops
# ============================================================================

source flow/scripts/load.tcl
open_checkpoint 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL"} {
  error "scan: no net $scan_enable"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Only DFFHQNx1 is swapped. The reset synchronizers' flops have an
# asynchronous reset, which no scan flop has, so they stay out of the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $plain_flop} {
    if {[string match DFF* $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }

  # The scan flop has two more pins, so it replaces the plain one by name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      odb::dbITerm_connect [$scan_inst findITerm $pin] $net
    }
  }
  odb::dbITerm_connect [$scan_inst findITerm SE] $enable_net
  incr swapped
}

set report [open $out/reports/scan_swap.txt w]
puts $report [format "%-32s %d" "Flops swapped to $scan_flop" $swapped]
puts $report [format "%-32s %d" "Flops left unscanned" [llength $kept]]
foreach line $kept {
  puts $report "  $line"
}
close $report

connect_supplies
save_checkpoint 4_scan
