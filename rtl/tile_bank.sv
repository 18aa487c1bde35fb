// Tile bank read-modify-write

module tile_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fill_valid,
  input  logic [8:0]  fill_addr,
  input  logic [31:0] fill_data,

  input  logic        drain_read_valid,
  input  logic [8:0]  drain_read_addr,

  input  logic        clear_valid,
  input  logic [8:0]  clear_addr,

  output logic [31:0] rdata_q,
  output logic        drain_data_valid,
  output logic        bank_busy
);

  logic        read_request;
  logic [8:0]  read_addr;
  logic        read_hits_write;
  logic        read_enable;
  logic [31:0] read_data;

  logic        write_enable;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] write_port_unused;

  logic        fetch_fill_q;
  logic        fetch_drain_q;
  logic [8:0]  fetch_addr_q;
  logic [31:0] fetch_data_q;

  logic        merge_valid_q;
  logic [8:0]  merge_addr_q;
  logic [31:0] merge_data_q;

  logic        last_write_valid_q;
  logic [8:0]  last_write_addr_q;
  logic [31:0] last_write_data_q;
  logic [31:0] older_write_data_q;

  logic        forward_last_next;
  logic        forward_older_next;
  logic        use_read_q;
  logic        forward_last_q;
  logic        forward_older_q;

  logic [31:0] stored_word;
  logic        fetch_any;
  logic        fetch_clock;
  logic        merge_clock;
  logic        last_write_clock;
  logic        older_write_clock;
  logic [31:0] merged_word;

  // Drive port A from the grant register or the drain
  assign read_request = fill_valid | drain_read_valid;
  assign read_addr = fill_valid ? fill_addr : drain_read_addr;

  // Drop a read that meets the port B write on the same edge
  assign read_hits_write = write_enable & (read_addr == write_addr);
  assign read_enable = read_request & ~read_hits_write;

  // Write the merge, the drain clear or the clear after reset on port B
  assign write_enable = merge_valid_q | drain_data_valid | clear_valid;
  assign write_addr = (merge_valid_q | drain_data_valid) ? merge_addr_q : clear_addr;
  assign write_data = {32{merge_valid_q}} & merged_word;

  sram_2p_512x32 u_ram (
    .clk     (clk),
    .a_en    (read_enable),
    .a_write (1'b0),
    .a_addr  (read_addr),
    .a_wdata (32'd0),
    .a_rdata (read_data),
    .b_en    (write_enable),
    .b_write (1'b1),
    .b_addr  (write_addr),
    .b_wdata (write_data),
    .b_rdata (write_port_unused)
  );

  // Follow each read to its merge or clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_fill_q <= 1'b0;
      fetch_drain_q <= 1'b0;
      merge_valid_q <= 1'b0;
      drain_data_valid <= 1'b0;
      bank_busy <= 1'b0;
    end else begin
      fetch_fill_q <= fill_valid;
      fetch_drain_q <= drain_read_valid;
      merge_valid_q <= fetch_fill_q;
      drain_data_valid <= fetch_drain_q;
      bank_busy <= fill_valid | fetch_fill_q;
    end
  end

  // Clock the fetch stage on a read request
  clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (read_request),
    .scan_en   (scan_en),
    .gated_clk (fetch_clock)
  );

  always_ff @(posedge fetch_clock or negedge rst_n) begin
    if (!rst_n) begin
      fetch_addr_q <= '0;
      fetch_data_q <= '0;
    end else begin
      fetch_addr_q <= read_addr;
      fetch_data_q <= fill_data;
    end
  end

  // Clock the read data and the merge stage a cycle after a read request
  assign fetch_any = fetch_fill_q | fetch_drain_q;

  clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (fetch_any),
    .scan_en   (scan_en),
    .gated_clk (merge_clock)
  );

  // Register the read data with no logic in front
  always_ff @(posedge merge_clock or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= read_data;
    end
  end

  always_ff @(posedge merge_clock or negedge rst_n) begin
    if (!rst_n) begin
      merge_addr_q <= '0;
      merge_data_q <= '0;
    end else begin
      merge_addr_q <= fetch_addr_q;
      merge_data_q <= fetch_data_q;
    end
  end

  // Choose the forwarding source a cycle ahead, newest write first
  assign forward_last_next = fetch_fill_q & merge_valid_q & (fetch_addr_q == merge_addr_q);
  assign forward_older_next = fetch_fill_q & last_write_valid_q & (fetch_addr_q == last_write_addr_q) & ~forward_last_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_read_q <= 1'b0;
      forward_last_q <= 1'b0;
      forward_older_q <= 1'b0;
    end else begin
      use_read_q <= ~forward_last_next & ~forward_older_next;
      forward_last_q <= forward_last_next;
      forward_older_q <= forward_older_next;
    end
  end

  // Keep the last two merge writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write_valid_q <= 1'b0;
    end else begin
      last_write_valid_q <= merge_valid_q;
    end
  end

  clock_gate u_last_write_gate (
    .clk       (clk),
    .enable    (merge_valid_q),
    .scan_en   (scan_en),
    .gated_clk (last_write_clock)
  );

  always_ff @(posedge last_write_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_write_addr_q <= '0;
      last_write_data_q <= '0;
    end else begin
      last_write_addr_q <= merge_addr_q;
      last_write_data_q <= merged_word;
    end
  end

  clock_gate u_older_write_gate (
    .clk       (clk),
    .enable    (last_write_valid_q),
    .scan_en   (scan_en),
    .gated_clk (older_write_clock)
  );

  always_ff @(posedge older_write_clock or negedge rst_n) begin
    if (!rst_n) begin
      older_write_data_q <= '0;
    end else begin
      older_write_data_q <= last_write_data_q;
    end
  end

  // Merge with the newest copy of the word, nibble by nibble
  assign stored_word = ({32{use_read_q}} & rdata_q) | ({32{forward_last_q}} & last_write_data_q) | ({32{forward_older_q}} & older_write_data_q);

  always_comb begin
    for (int nibble = 0; nibble < 8; nibble++) begin
      if (merge_data_q[4*nibble +: 4] > stored_word[4*nibble +: 4]) begin
        merged_word[4*nibble +: 4] = merge_data_q[4*nibble +: 4];
      end else begin
        merged_word[4*nibble +: 4] = stored_word[4*nibble +: 4];
      end
    end
  end

  // Check the port rules of the macro
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(read_enable && write_enable && read_addr == write_addr));
  assert property (@(posedge clk) disable iff (!rst_n) !(fill_valid && drain_read_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(drain_read_valid && read_hits_write));
  assert property (@(posedge clk) disable iff (!rst_n) !(clear_valid && (read_request || merge_valid_q || drain_data_valid)));

  // Check that a dropped read is replaced by a forwarded word
  assert property (@(posedge clk) disable iff (!rst_n) !(merge_valid_q && use_read_q && $past(read_hits_write, 2)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
