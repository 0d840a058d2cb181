# ============================================================================
# qinling_sxr.tcl   Implementation settings of the top level
# ============================================================================

set design            qinling_sxr
set clock_period      937.2

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slice is hardened on its own and placed four times, so it stays a
# black box here
set rtl_dirs          {rtl/common rtl/slice rtl/top}
set macros            {fakeram7_256x32}
set black_boxes       {sxr_slice}
set block_lefs        {}
set block_liberty     {}
