// Tile drain and pixel stream

module tile_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         drain_tile_valid,
  input  logic         drain_tile_buf,
  output logic         drain_take,
  output logic         drain_done,
  output logic         drain_done_buf,

  output logic         drain_hold_valid,
  output logic [2:0]   drain_hold_bank,

  output logic [7:0]   drain_read_valid,
  output logic [8:0]   drain_read_addr,
  input  logic [255:0] bank_rdata,
  input  logic [7:0]   bank_drain_valid,

  input  logic [159:0] active_ramp,
  output logic         tile_start,
  output logic         drain_idle,
  output logic         tile_sent,

  output logic         pix_tvalid,
  input  logic         pix_tready,
  output logic [31:0]  pix_tdata,
  output logic         pix_tlast
);

  // Eight slots cover the loop from a read decision to the beat that frees its slot
  localparam int SLOTS = 8;
  localparam int FIFO_DEPTH = SLOTS - 1;

  logic        tile_active_q;
  logic        tile_buf_q;
  logic [10:0] word_q;
  logic [3:0]  outstanding_q;
  logic        issue;
  logic        issue_last;
  logic        tile_active_next;

  logic [10:0] hold_word_q;
  logic        hold_buf_q;

  logic        address_valid_q;
  logic [3:0]  address_column_q;
  logic        address_first_q;
  logic        address_last_q;

  logic        access_valid_q;
  logic [3:0]  access_column_q;
  logic        access_last_q;
  logic        access_buf_q;

  logic        fetched_valid_q;
  logic [3:0]  fetched_column_q;
  logic        fetched_last_q;
  logic        fetched_buf_q;

  logic [31:0] gather_word;
  logic [4:0]  column_weight [8];
  logic        gather_valid_q;
  logic        gather_last_q;
  logic [31:0] gather_data_q;
  logic [4:0]  gather_weight_q [8];

  logic [31:0] weighted_word;
  logic        product_valid_q;
  logic        product_last_q;
  logic [31:0] product_data_q;

  logic [32:0] fifo_entry_q [FIFO_DEPTH];
  logic [2:0]  fifo_write_q;
  logic [2:0]  fifo_read_q;
  logic [2:0]  fifo_count_q;
  logic        fifo_empty;
  logic        pixel_load;
  logic        pixel_from_fifo;
  logic        pixel_bypass;
  logic        fifo_push;
  logic        beat_sent;

  // Issue one read a cycle while the output has room
  assign issue = tile_active_q & (outstanding_q != 4'(SLOTS));
  assign issue_last = issue & (word_q == 11'h7ff);

  // Take the next full buffer with the last read of a tile, so tiles follow without a gap
  assign drain_take = drain_tile_valid & (~tile_active_q | issue_last);
  assign tile_active_next = drain_take | (tile_active_q & ~issue_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_active_q <= 1'b0;
      tile_buf_q <= 1'b0;
      word_q <= '0;
    end else begin
      tile_active_q <= tile_active_next;
      if (drain_take) begin
        tile_buf_q <= drain_tile_buf;
      end
      if (issue) begin
        word_q <= word_q + 11'd1;
      end
    end
  end

  // Count the words read but not yet sent
  assign beat_sent = pix_tvalid & pix_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else if (issue & ~beat_sent) begin
      outstanding_q <= outstanding_q + 4'd1;
    end else if (~issue & beat_sent) begin
      outstanding_q <= outstanding_q - 4'd1;
    end
  end

  // Announce the bank a cycle before its read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_hold_valid <= 1'b0;
      hold_word_q <= '0;
      hold_buf_q <= 1'b0;
    end else begin
      drain_hold_valid <= issue;
      hold_word_q <= word_q;
      hold_buf_q <= tile_buf_q;
    end
  end

  assign drain_hold_bank = hold_word_q[2:0];

  // Load the read address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_read_valid <= '0;
      drain_read_addr <= '0;
      address_valid_q <= 1'b0;
      address_column_q <= '0;
      address_first_q <= 1'b0;
      address_last_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        drain_read_valid[bank] <= drain_hold_valid & (hold_word_q[2:0] == 3'(bank));
      end
      drain_read_addr <= {hold_buf_q, hold_word_q[10:4], hold_word_q[3]};
      address_valid_q <= drain_hold_valid;
      address_column_q <= hold_word_q[3:0];
      address_first_q <= hold_word_q == 11'h000;
      address_last_q <= hold_word_q == 11'h7ff;
    end
  end

  // Follow the read through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      access_column_q <= '0;
      access_last_q <= 1'b0;
      access_buf_q <= 1'b0;
      tile_start <= 1'b0;
      fetched_valid_q <= 1'b0;
      fetched_column_q <= '0;
      fetched_last_q <= 1'b0;
      fetched_buf_q <= 1'b0;
      drain_done <= 1'b0;
      drain_done_buf <= 1'b0;
    end else begin
      access_valid_q <= address_valid_q;
      access_column_q <= address_column_q;
      access_last_q <= address_last_q;
      access_buf_q <= drain_read_addr[8];
      tile_start <= address_valid_q & address_first_q;
      fetched_valid_q <= access_valid_q;
      fetched_column_q <= access_column_q;
      fetched_last_q <= access_last_q;
      fetched_buf_q <= access_buf_q;
      drain_done <= fetched_valid_q & fetched_last_q;
      drain_done_buf <= fetched_buf_q;
    end
  end

  // Report an idle drain once no read is ahead of the weight select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_idle <= 1'b0;
    end else begin
      drain_idle <= ~(tile_active_next | issue | drain_hold_valid | address_valid_q);
    end
  end

  // Gather the word from its bank
  always_comb begin
    gather_word = '0;
    for (int bank = 0; bank < 8; bank++) begin
      gather_word = gather_word | ({32{bank_drain_valid[bank]}} & bank_rdata[32*bank +: 32]);
    end
  end

  // Pick the ramp weight of each column
  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      case (fetched_column_q)
        4'd0: column_weight[pixel] = active_ramp[5*pixel +: 5];
        4'd1: column_weight[pixel] = active_ramp[5*(8+pixel) +: 5];
        4'd14: column_weight[pixel] = active_ramp[80+5*pixel +: 5];
        4'd15: column_weight[pixel] = active_ramp[80+5*(8+pixel) +: 5];
        default: column_weight[pixel] = 5'd16;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid_q <= 1'b0;
      gather_last_q <= 1'b0;
      gather_data_q <= '0;
      for (int pixel = 0; pixel < 8; pixel++) begin
        gather_weight_q[pixel] <= '0;
      end
    end else begin
      gather_valid_q <= fetched_valid_q;
      gather_last_q <= fetched_last_q;
      gather_data_q <= gather_word;
      for (int pixel = 0; pixel < 8; pixel++) begin
        gather_weight_q[pixel] <= column_weight[pixel];
      end
    end
  end

  // Weight each pixel, any weight of 16 or more passing it unchanged
  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (gather_weight_q[pixel][4]) begin
        weighted_word[4*pixel +: 4] = gather_data_q[4*pixel +: 4];
      end else begin
        weighted_word[4*pixel +: 4] = 4'((8'(gather_data_q[4*pixel +: 4]) * 8'(gather_weight_q[pixel][3:0]) + 8'd8) >> 4);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_last_q <= 1'b0;
      product_data_q <= '0;
    end else begin
      product_valid_q <= gather_valid_q;
      product_last_q <= gather_last_q;
      product_data_q <= weighted_word;
    end
  end

  // Feed the pixel register from the FIFO, or straight from the multiply when it is empty
  assign fifo_empty = fifo_count_q == 3'd0;
  assign pixel_load = ~pix_tvalid | pix_tready;
  assign pixel_from_fifo = pixel_load & ~fifo_empty;
  assign pixel_bypass = pixel_load & fifo_empty;
  assign fifo_push = product_valid_q & ~pixel_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      fifo_count_q <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_q <= (fifo_write_q == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_write_q + 3'd1;
      end
      if (pixel_from_fifo) begin
        fifo_read_q <= (fifo_read_q == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_read_q + 3'd1;
      end
      if (fifo_push & ~pixel_from_fifo) begin
        fifo_count_q <= fifo_count_q + 3'd1;
      end else if (~fifo_push & pixel_from_fifo) begin
        fifo_count_q <= fifo_count_q - 3'd1;
      end
    end
  end

  // Write the entry at the write pointer whenever the product register holds a word
  // A word written while the FIFO is empty and the beat bypasses it is never read, because the
  // pointer stays. This keeps pix_tready off the entries, whose gates sit late in the tree.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : gen_fifo
    logic entry_clock;
    logic entry_write;

    assign entry_write = product_valid_q & (fifo_write_q == 3'(entry));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        fifo_entry_q[entry] <= '0;
      end else begin
        fifo_entry_q[entry] <= {product_last_q, product_data_q};
      end
    end
  end

  // Drive the pixel stream straight from its register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tvalid <= 1'b0;
      pix_tdata <= '0;
      pix_tlast <= 1'b0;
    end else if (pixel_from_fifo) begin
      pix_tvalid <= 1'b1;
      {pix_tlast, pix_tdata} <= fifo_entry_q[fifo_read_q];
    end else if (pixel_bypass) begin
      pix_tvalid <= product_valid_q;
      if (product_valid_q) begin
        pix_tdata <= product_data_q;
        pix_tlast <= product_last_q;
      end
    end
  end

  // Count a tile once its last beat is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_sent <= 1'b0;
    end else begin
      tile_sent <= beat_sent & pix_tlast;
    end
  end

  // Check the slot count
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(fifo_push && fifo_count_q == 3'(FIFO_DEPTH) && !pixel_from_fifo));
  assert property (@(posedge clk) disable iff (!rst_n) outstanding_q <= 4'(SLOTS));

  // Check that a read reaches the pixel register five cycles after its address
  assert property (@(posedge clk) disable iff (!rst_n) !(pix_tvalid && $past(pixel_bypass && product_valid_q)) || $past(address_valid_q, 5));
  /* verilator lint_on SYNCASYNCNET */

endmodule
