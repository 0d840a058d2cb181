# ============================================================================
# 017_route_guides.tcl   Global route guides of a stage's database
# ============================================================================
#
# Run 017. Opens STAGE from FLOW_OUT, routes it globally with the level's
# layer adjustments, writes the guides to GUIDES and the five worst setup
# paths at SS on global-routing parasitics to PATHS.
#   DESIGN=qinling_sxr FLOW_OUT=build/flow/qinling_sxr FLOW_SETTINGS=flow/qinling_sxr.tcl \
#   THREADS=1 STAGE=9_hold GUIDES=route.guide PATHS=paths.txt \
#   openroad -no_init -no_splash -exit runs/017_route_guides.tcl

set session_corners {slow}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
open_checkpoint $::env(STAGE)
foreach {layers adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
global_route -guide_file $::env(GUIDES)
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {cap slew fanout} \
  > $::env(PATHS)
