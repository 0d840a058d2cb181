# ============================================================================
# sxr_slice.post_cts.tcl   Slice steps once the tree is built
# ============================================================================

source flow/scripts/scan_restitch.tcl
