// Bancroft-RAS top

module bancroft_ras #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic        trap_tvalid,
  output logic        trap_tready,
  input  logic [63:0] trap_tdata,
  input  logic        trap_tlast,

  input  logic        mesh_tvalid,
  output logic        mesh_tready,
  input  logic [31:0] mesh_tdata,
  input  logic        mesh_tlast,

  output logic        pix_tvalid,
  input  logic        pix_tready,
  output logic [31:0] pix_tdata,
  output logic        pix_tlast,

  input  logic        ring_data_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic        ring_data_out,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Resets
  logic                    core_reset_n;
  logic                    ring_reset_n;

  // Trapezoid queue to dispatcher
  logic                    record_valid;
  logic [63:0]             record_data;
  logic                    record_pop;
  logic                    count_valid;
  logic [15:0]             count;
  logic                    count_pop;

  // Mesh buffer and row registers
  logic                    mesh_ready;
  logic                    mesh_take;
  logic                    mesh_release;
  logic                    row_load_valid;
  logic [4:0]              row_load_row;
  logic [1:0]              row_load_register;
  logic                    row_load_done;
  logic                    mesh_error_pulse;

  // Dispatcher to lanes
  logic [NUM_LANES-1:0]    lane_record_valid;
  logic [61:0]             lane_record_fields;
  logic                    lane_record_buffer;
  logic [1:0]              lane_record_top_select;
  logic [1:0]              lane_record_bottom_select;
  logic [NUM_LANES-1:0]    lane_record_ready;
  logic [NUM_LANES-1:0]    span_idle;
  logic [NUM_LANES-1:0]    warp_idle;
  logic [NUM_LANES*3-1:0]  lane_registers_in_use;
  logic                    malformed_pulse;
  logic                    fill_busy;

  // Span lanes to warp lanes and node select
  logic [NUM_LANES-1:0]    group_valid;
  logic [NUM_LANES*9-1:0]  group_y;
  logic [NUM_LANES*6-1:0]  group_wx;
  logic [NUM_LANES*5-1:0]  group_column;
  logic [NUM_LANES*32-1:0] group_nibbles;
  logic [NUM_LANES-1:0]    group_buffer;
  logic [NUM_LANES*2-1:0]  group_top_select;
  logic [NUM_LANES*2-1:0]  group_bottom_select;
  logic [NUM_LANES-1:0]    group_pulses;
  logic [NUM_LANES*34-1:0] node_top;
  logic [NUM_LANES*34-1:0] node_bottom;

  // Warp lanes to crossbar
  logic [NUM_LANES-1:0]    req_valid;
  logic [NUM_LANES-1:0]    req_w0_valid;
  logic [NUM_LANES*3-1:0]  req_w0_bank;
  logic [NUM_LANES*9-1:0]  req_w0_addr;
  logic [NUM_LANES*32-1:0] req_w0_data;
  logic [NUM_LANES-1:0]    req_w1_valid;
  logic [NUM_LANES*3-1:0]  req_w1_bank;
  logic [NUM_LANES*9-1:0]  req_w1_addr;
  logic [NUM_LANES*32-1:0] req_w1_data;
  logic [NUM_LANES-1:0]    lane_stall;
  logic [NUM_LANES-1:0]    clamp_pulses;
  logic                    crossbar_busy;

  // Crossbar and drain to banks
  logic [7:0]              fill_valid;
  logic [8*9-1:0]          fill_addr;
  logic [8*32-1:0]         fill_data;
  logic                    drain_hold_valid;
  logic [2:0]              drain_hold_bank;
  logic [7:0]              drain_read_valid;
  logic [8:0]              drain_read_addr;
  logic [8*32-1:0]         bank_rdata;
  logic [7:0]              bank_drain_valid;
  logic [7:0]              bank_busy;

  // Tile buffer ownership
  logic                    clear_valid;
  logic [8:0]              clear_addr;
  logic                    clear_done;
  logic                    fill_grant_valid;
  logic                    fill_grant_buf;
  logic                    fill_take;
  logic                    fill_done;
  logic                    drain_tile_valid;
  logic                    drain_tile_buf;
  logic                    drain_take;
  logic                    drain_done;
  logic                    drain_done_buf;

  // Configuration and status
  logic [159:0]            active_ramp;
  logic                    tile_start;
  logic                    drain_idle;
  logic                    tile_sent;

  // Synchronize the resets
  reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reset_sync_ring (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Queue the trapezoids
  trap_ingress u_trap_ingress (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .clear_done   (clear_done),
    .trap_tvalid  (trap_tvalid),
    .trap_tready  (trap_tready),
    .trap_tdata   (trap_tdata),
    .trap_tlast   (trap_tlast),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_pop   (record_pop),
    .count_valid  (count_valid),
    .count        (count),
    .count_pop    (count_pop)
  );

  // Buffer the mesh and select nodes
  mesh_ingress #(
    .NUM_LANES (NUM_LANES)
  ) u_mesh_ingress (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .clear_done          (clear_done),
    .mesh_tvalid         (mesh_tvalid),
    .mesh_tready         (mesh_tready),
    .mesh_tdata          (mesh_tdata),
    .mesh_tlast          (mesh_tlast),
    .mesh_error_pulse    (mesh_error_pulse),
    .mesh_ready          (mesh_ready),
    .mesh_take           (mesh_take),
    .mesh_release        (mesh_release),
    .row_load_valid      (row_load_valid),
    .row_load_row        (row_load_row),
    .row_load_register   (row_load_register),
    .row_load_done       (row_load_done),
    .lane_stall          (lane_stall),
    .group_valid         (group_valid),
    .group_column        (group_column),
    .group_top_select    (group_top_select),
    .group_bottom_select (group_bottom_select),
    .node_top            (node_top),
    .node_bottom         (node_bottom)
  );

  // Dispatch records to lanes
  lane_dispatch #(
    .NUM_LANES (NUM_LANES)
  ) u_lane_dispatch (
    .clk                       (clk_core),
    .rst_n                     (core_reset_n),
    .scan_en                   (scan_en),
    .record_valid              (record_valid),
    .record_data               (record_data),
    .record_pop                (record_pop),
    .count_valid               (count_valid),
    .count                     (count),
    .count_pop                 (count_pop),
    .mesh_ready                (mesh_ready),
    .mesh_take                 (mesh_take),
    .mesh_release              (mesh_release),
    .row_load_valid            (row_load_valid),
    .row_load_row              (row_load_row),
    .row_load_register         (row_load_register),
    .row_load_done             (row_load_done),
    .fill_grant_valid          (fill_grant_valid),
    .fill_grant_buf            (fill_grant_buf),
    .fill_take                 (fill_take),
    .fill_done                 (fill_done),
    .crossbar_busy             (crossbar_busy),
    .bank_busy                 (bank_busy),
    .lane_record_ready         (lane_record_ready),
    .span_idle                 (span_idle),
    .warp_idle                 (warp_idle),
    .lane_registers_in_use     (lane_registers_in_use),
    .lane_record_valid         (lane_record_valid),
    .lane_record_fields        (lane_record_fields),
    .lane_record_buffer        (lane_record_buffer),
    .lane_record_top_select    (lane_record_top_select),
    .lane_record_bottom_select (lane_record_bottom_select),
    .malformed_pulse           (malformed_pulse),
    .fill_busy                 (fill_busy)
  );

  // Paint and warp in each lane
  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_lane
    span_lane u_span_lane (
      .clk                  (clk_core),
      .rst_n                (core_reset_n),
      .scan_en              (scan_en),
      .lane_stall           (lane_stall[k]),
      .record_valid         (lane_record_valid[k]),
      .record_fields        (lane_record_fields),
      .record_buffer        (lane_record_buffer),
      .record_top_select    (lane_record_top_select),
      .record_bottom_select (lane_record_bottom_select),
      .record_ready         (lane_record_ready[k]),
      .lane_idle            (span_idle[k]),
      .registers_in_use     (lane_registers_in_use[k*3 +: 3]),
      .group_valid          (group_valid[k]),
      .group_y              (group_y[k*9 +: 9]),
      .group_wx             (group_wx[k*6 +: 6]),
      .group_column         (group_column[k*5 +: 5]),
      .group_nibbles        (group_nibbles[k*32 +: 32]),
      .group_buffer         (group_buffer[k]),
      .group_top_select     (group_top_select[k*2 +: 2]),
      .group_bottom_select  (group_bottom_select[k*2 +: 2]),
      .group_pulse          (group_pulses[k])
    );

    warp_lane u_warp_lane (
      .clk           (clk_core),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .lane_stall    (lane_stall[k]),
      .group_valid   (group_valid[k]),
      .group_y       (group_y[k*9 +: 9]),
      .group_wx      (group_wx[k*6 +: 6]),
      .group_nibbles (group_nibbles[k*32 +: 32]),
      .group_buffer  (group_buffer[k]),
      .node_top      (node_top[k*34 +: 34]),
      .node_bottom   (node_bottom[k*34 +: 34]),
      .req_valid     (req_valid[k]),
      .req_w0_valid  (req_w0_valid[k]),
      .req_w0_bank   (req_w0_bank[k*3 +: 3]),
      .req_w0_addr   (req_w0_addr[k*9 +: 9]),
      .req_w0_data   (req_w0_data[k*32 +: 32]),
      .req_w1_valid  (req_w1_valid[k]),
      .req_w1_bank   (req_w1_bank[k*3 +: 3]),
      .req_w1_addr   (req_w1_addr[k*9 +: 9]),
      .req_w1_data   (req_w1_data[k*32 +: 32]),
      .clamp_pulse   (clamp_pulses[k]),
      .lane_idle     (warp_idle[k])
    );
  end

  // Arbitrate the bank writes
  bank_crossbar #(
    .NUM_LANES (NUM_LANES)
  ) u_bank_crossbar (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_w0_valid     (req_w0_valid),
    .req_w0_bank      (req_w0_bank),
    .req_w0_addr      (req_w0_addr),
    .req_w0_data      (req_w0_data),
    .req_w1_valid     (req_w1_valid),
    .req_w1_bank      (req_w1_bank),
    .req_w1_addr      (req_w1_addr),
    .req_w1_data      (req_w1_data),
    .lane_stall       (lane_stall),
    .drain_hold_valid (drain_hold_valid),
    .drain_hold_bank  (drain_hold_bank),
    .fill_valid       (fill_valid),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .crossbar_busy    (crossbar_busy)
  );

  // Hold the tile in eight banks
  for (genvar k = 0; k < 8; k++) begin : gen_bank
    tile_bank u_tile_bank (
      .clk              (clk_core),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .fill_valid       (fill_valid[k]),
      .fill_addr        (fill_addr[k*9 +: 9]),
      .fill_data        (fill_data[k*32 +: 32]),
      .drain_read_valid (drain_read_valid[k]),
      .drain_read_addr  (drain_read_addr),
      .clear_valid      (clear_valid),
      .clear_addr       (clear_addr),
      .rdata_q          (bank_rdata[k*32 +: 32]),
      .drain_data_valid (bank_drain_valid[k]),
      .bank_busy        (bank_busy[k])
    );
  end

  // Drain the finished tile
  tile_drain u_tile_drain (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .drain_tile_valid (drain_tile_valid),
    .drain_tile_buf   (drain_tile_buf),
    .drain_take       (drain_take),
    .drain_done       (drain_done),
    .drain_done_buf   (drain_done_buf),
    .drain_hold_valid (drain_hold_valid),
    .drain_hold_bank  (drain_hold_bank),
    .drain_read_valid (drain_read_valid),
    .drain_read_addr  (drain_read_addr),
    .bank_rdata       (bank_rdata),
    .bank_drain_valid (bank_drain_valid),
    .active_ramp      (active_ramp),
    .tile_start       (tile_start),
    .drain_idle       (drain_idle),
    .tile_sent        (tile_sent),
    .pix_tvalid       (pix_tvalid),
    .pix_tready       (pix_tready),
    .pix_tdata        (pix_tdata),
    .pix_tlast        (pix_tlast)
  );

  // Own and clear the tile buffers
  tile_control u_tile_control (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .clear_valid      (clear_valid),
    .clear_addr       (clear_addr),
    .clear_done       (clear_done),
    .fill_grant_valid (fill_grant_valid),
    .fill_grant_buf   (fill_grant_buf),
    .fill_take        (fill_take),
    .fill_done        (fill_done),
    .drain_tile_valid (drain_tile_valid),
    .drain_tile_buf   (drain_tile_buf),
    .drain_take       (drain_take),
    .drain_done       (drain_done),
    .drain_done_buf   (drain_done_buf)
  );

  // Run the register ring
  config_ring #(
    .NUM_LANES (NUM_LANES)
  ) u_config_ring (
    .clk_ring         (clk_ring),
    .rst_ring_n       (ring_reset_n),
    .ring_data_in     (ring_data_in),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_capture     (ring_capture),
    .ring_data_out    (ring_data_out),
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .scan_en          (scan_en),
    .active_ramp      (active_ramp),
    .tile_start       (tile_start),
    .drain_idle       (drain_idle),
    .tile_sent        (tile_sent),
    .malformed_pulse  (malformed_pulse),
    .mesh_error_pulse (mesh_error_pulse),
    .clamp_pulses     (clamp_pulses),
    .group_pulses     (group_pulses),
    .fill_busy        (fill_busy)
  );

  // Tie off scan, which is stitched in layout
  assign scan_out = '0;

endmodule
