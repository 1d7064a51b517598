# Global routing of a placed stage, for its congestion only; nothing is saved
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $::env(REPORT)
