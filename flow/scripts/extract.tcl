# ============================================================================
# extract.tcl   Extracted parasitics of a routed database, in a session of
#               its own
# ============================================================================

# Extraction rewrites the wires of the database that it reads. A stage that
# goes on to route that database takes its parasitics from here instead.
#
# EXTRACT_SOURCE the routed database, EXTRACT_SPEF the SPEF to write

source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $macros] $block_lefs] {
  read_lef $lef
}
read_db $::env(EXTRACT_SOURCE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).partial
file rename -force $::env(EXTRACT_SPEF).partial $::env(EXTRACT_SPEF)
