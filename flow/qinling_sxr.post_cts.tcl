# ============================================================================
# qinling_sxr.post_cts.tcl   Top steps once the tree is built
# ============================================================================

source flow/scripts/clock_leaves.tcl
source flow/scripts/scan_restitch.tcl
source flow/scripts/block_outputs.tcl
