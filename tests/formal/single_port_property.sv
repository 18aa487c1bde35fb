// One-port rule of the mesh buffers

module single_port_property #(
  parameter int NUM_LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear_done,

  input  logic                   mesh_tvalid,
  input  logic [31:0]            mesh_tdata,
  input  logic                   mesh_tlast,

  input  logic                   record_valid,
  input  logic [63:0]            record_data,
  input  logic                   count_valid,
  input  logic [15:0]            count,
  input  logic                   fill_grant_valid,
  input  logic                   fill_grant_buf,
  input  logic                   crossbar_busy,
  input  logic [7:0]             bank_busy,
  input  logic [NUM_LANES-1:0]   lane_record_ready,
  input  logic [NUM_LANES-1:0]   span_idle,
  input  logic [NUM_LANES-1:0]   warp_idle,
  input  logic [NUM_LANES*3-1:0] lane_registers_in_use,

  input  logic [NUM_LANES-1:0]   lane_stall,
  input  logic [NUM_LANES-1:0]   group_valid,
  input  logic [NUM_LANES*5-1:0] group_column,
  input  logic [NUM_LANES*2-1:0] group_top_select,
  input  logic [NUM_LANES*2-1:0] group_bottom_select
);

  logic                   mesh_tready;
  logic                   mesh_error_pulse;
  logic                   mesh_ready;
  logic                   mesh_take;
  logic                   mesh_release;
  logic                   row_load_valid;
  logic [4:0]             row_load_row;
  logic [1:0]             row_load_register;
  logic                   row_load_done;
  logic [NUM_LANES*34-1:0] node_top;
  logic [NUM_LANES*34-1:0] node_bottom;

  logic                   record_pop;
  logic                   count_pop;
  logic                   fill_take;
  logic                   fill_done;
  logic [NUM_LANES-1:0]   lane_record_valid;
  logic [61:0]            lane_record_fields;
  logic                   lane_record_buffer;
  logic [1:0]             lane_record_top_select;
  logic [1:0]             lane_record_bottom_select;
  logic                   malformed_pulse;
  logic                   fill_busy;

  // Mesh ingress and dispatcher, connected as in the block's top
  mesh_ingress #(
    .NUM_LANES (NUM_LANES)
  ) u_mesh_ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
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

  lane_dispatch #(
    .NUM_LANES (NUM_LANES)
  ) u_lane_dispatch (
    .clk                       (clk),
    .rst_n                     (rst_n),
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

  // Start in reset
  // The reset is free after the first cycle, so that a core reset can fall in any cycle of a
  // mesh load, a row load or a tile.
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Follow the taken buffer and the row load in flight at the ports
  logic mesh_held;
  logic row_load_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mesh_held <= 1'b0;
      row_load_pending <= 1'b0;
    end else begin
      if (mesh_release) begin
        mesh_held <= 1'b0;
      end else if (mesh_take) begin
        mesh_held <= 1'b1;
      end
      if (row_load_valid) begin
        row_load_pending <= 1'b1;
      end else if (row_load_done) begin
        row_load_pending <= 1'b0;
      end
    end
  end

  // Check the dispatcher's guarantees
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      row_load_while_taken: assert (!row_load_valid || mesh_held);
      take_while_ready: assert (!mesh_take || mesh_ready);
      release_without_row_load: assert (!mesh_release || !(row_load_valid | row_load_pending
                                                           | u_mesh_ingress.load_active
                                                           | u_mesh_ingress.issued_valid
                                                           | u_mesh_ingress.node_valid));
    end
  end

endmodule
