# Global-route congestion of the placement

read_db $::env(DB_IN)

# Route on Metal2 to Metal5, keeping back part of the lower layers for the detailed router
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -allow_congestion -verbose
