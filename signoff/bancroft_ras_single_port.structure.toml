[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Handshakes between clk_ring and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.update_request_q", "u_config_ring.update_ack_q", "u_config_ring.status_request_q", "u_config_ring.status_ack_q", "u_config_ring.fetch_request_q"]
reason = "request and acknowledge levels of the update and status handshakes, and the core's refetch request, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.held_q", "u_config_ring.status_snapshot_q"]
reason = "held configuration and status snapshot, stable while the request is high and captured through a clock gate that the synchronized request opens"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through reset_sync in their own domain"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, and scan_out is tied low in the RTL"
