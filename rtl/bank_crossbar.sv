// Bank crossbar and arbiter

module bank_crossbar #(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [NUM_LANES-1:0]    req_valid,
  input  logic [NUM_LANES-1:0]    req_w0_valid,
  input  logic [NUM_LANES*3-1:0]  req_w0_bank,
  input  logic [NUM_LANES*9-1:0]  req_w0_addr,
  input  logic [NUM_LANES*32-1:0] req_w0_data,
  input  logic [NUM_LANES-1:0]    req_w1_valid,
  input  logic [NUM_LANES*3-1:0]  req_w1_bank,
  input  logic [NUM_LANES*9-1:0]  req_w1_addr,
  input  logic [NUM_LANES*32-1:0] req_w1_data,
  output logic [NUM_LANES-1:0]    lane_stall,

  input  logic                    drain_hold_valid,
  input  logic [2:0]              drain_hold_bank,

  output logic [7:0]              fill_valid,
  output logic [8*9-1:0]          fill_addr,
  output logic [8*32-1:0]         fill_data,

  output logic                    crossbar_busy
);

  localparam int WORDS = 2 * NUM_LANES;

  // Words are numbered 2*lane + slot, slot 0 being w0
  logic [WORDS-1:0] incoming_valid;
  logic [2:0]       incoming_bank [WORDS];
  logic [8:0]       incoming_addr [WORDS];
  logic [31:0]      incoming_data [WORDS];
  logic [NUM_LANES-1:0] incoming_any;

  logic [WORDS-1:0] entry_pending_q [2];
  logic [WORDS-1:0] entry_pending_next [2];
  logic [2:0]       entry_bank_q [2][WORDS];
  logic [8:0]       entry_addr_q [2][WORDS];
  logic [31:0]      entry_data_q [2][WORDS];
  logic [NUM_LANES-1:0] read_pointer_q;
  logic [NUM_LANES-1:0] write_pointer_q;

  logic [NUM_LANES-1:0] head_full;
  logic [NUM_LANES-1:0] head_done;
  logic [NUM_LANES-1:0] incoming_kept;

  logic [WORDS-1:0] candidate_valid;
  logic [2:0]       candidate_bank [WORDS];
  logic [8:0]       candidate_addr [WORDS];
  logic [31:0]      candidate_data [WORDS];

  logic [7:0]       bank_held;
  logic [WORDS-1:0] bank_request [8];
  logic [WORDS-1:0] priority_mask_q [8];
  logic [WORDS-1:0] priority_mask_next [8];
  logic [WORDS-1:0] masked_request [8];
  logic [WORDS-1:0] chosen_request [8];
  logic [WORDS-1:0] grant [8];
  logic [7:0]       grant_any;
  logic [8:0]       grant_addr [8];
  logic [31:0]      grant_data [8];
  logic [WORDS-1:0] granted;
  logic [WORDS-1:0] remaining;
  logic [NUM_LANES-1:0] stall_next;

  // Unpack the lane requests, ignoring any offered under stall
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      incoming_valid[2*lane] = req_valid[lane] & req_w0_valid[lane] & ~lane_stall[lane];
      incoming_bank[2*lane] = req_w0_bank[3*lane +: 3];
      incoming_addr[2*lane] = req_w0_addr[9*lane +: 9];
      incoming_data[2*lane] = req_w0_data[32*lane +: 32];
      incoming_valid[2*lane+1] = req_valid[lane] & req_w1_valid[lane] & ~lane_stall[lane];
      incoming_bank[2*lane+1] = req_w1_bank[3*lane +: 3];
      incoming_addr[2*lane+1] = req_w1_addr[9*lane +: 9];
      incoming_data[2*lane+1] = req_w1_data[32*lane +: 32];
      incoming_any[lane] = incoming_valid[2*lane] | incoming_valid[2*lane+1];
    end
  end

  // Offer the oldest request of each lane, or the new one when the skid buffer is empty
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      head_full[lane] = entry_pending_q[read_pointer_q[lane]][2*lane] | entry_pending_q[read_pointer_q[lane]][2*lane+1];
    end
    for (int word = 0; word < WORDS; word++) begin
      if (head_full[word/2]) begin
        candidate_valid[word] = entry_pending_q[read_pointer_q[word/2]][word];
        candidate_bank[word] = entry_bank_q[read_pointer_q[word/2]][word];
        candidate_addr[word] = entry_addr_q[read_pointer_q[word/2]][word];
        candidate_data[word] = entry_data_q[read_pointer_q[word/2]][word];
      end else begin
        candidate_valid[word] = incoming_valid[word];
        candidate_bank[word] = incoming_bank[word];
        candidate_addr[word] = incoming_addr[word];
        candidate_data[word] = incoming_data[word];
      end
    end
  end

  // Sort the words by bank, leaving out the drain's bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_held[bank] = drain_hold_valid & (drain_hold_bank == 3'(bank));
      for (int word = 0; word < WORDS; word++) begin
        bank_request[bank][word] = candidate_valid[word] & (candidate_bank[word] == 3'(bank)) & ~bank_held[bank];
      end
    end
  end

  // Grant the first word at or after the priority pointer
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      masked_request[bank] = bank_request[bank] & priority_mask_q[bank];
      if (masked_request[bank] != '0) begin
        chosen_request[bank] = masked_request[bank];
      end else begin
        chosen_request[bank] = bank_request[bank];
      end
      grant_any[bank] = 1'b0;
      for (int word = 0; word < WORDS; word++) begin
        grant[bank][word] = chosen_request[bank][word] & ~grant_any[bank];
        grant_any[bank] = grant_any[bank] | chosen_request[bank][word];
      end
    end
  end

  // Select the granted word for each bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      grant_addr[bank] = '0;
      grant_data[bank] = '0;
      for (int word = 0; word < WORDS; word++) begin
        grant_addr[bank] = grant_addr[bank] | ({9{grant[bank][word]}} & candidate_addr[word]);
        grant_data[bank] = grant_data[bank] | ({32{grant[bank][word]}} & candidate_data[word]);
      end
    end
  end

  // Find the words left over
  always_comb begin
    granted = '0;
    for (int bank = 0; bank < 8; bank++) begin
      granted = granted | grant[bank];
    end
    remaining = candidate_valid & ~granted;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      head_done[lane] = ~remaining[2*lane] & ~remaining[2*lane+1];
    end
  end

  // Keep a new request that was not granted whole, and retire the head once it is
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      incoming_kept[lane] = incoming_any[lane] & (head_full[lane] | ~head_done[lane]);
      for (int entry = 0; entry < 2; entry++) begin
        for (int slot = 0; slot < 2; slot++) begin
          entry_pending_next[entry][2*lane+slot] = entry_pending_q[entry][2*lane+slot];
          if (head_full[lane] && read_pointer_q[lane] == 1'(entry)) begin
            entry_pending_next[entry][2*lane+slot] = remaining[2*lane+slot];
          end
          if (incoming_kept[lane] && write_pointer_q[lane] == 1'(entry)) begin
            if (head_full[lane]) begin
              entry_pending_next[entry][2*lane+slot] = incoming_valid[2*lane+slot];
            end else begin
              entry_pending_next[entry][2*lane+slot] = remaining[2*lane+slot];
            end
          end
        end
      end
      stall_next[lane] = (entry_pending_next[0][2*lane] | entry_pending_next[0][2*lane+1]) & (entry_pending_next[1][2*lane] | entry_pending_next[1][2*lane+1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_pending_q[0] <= '0;
      entry_pending_q[1] <= '0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      lane_stall <= '0;
    end else begin
      entry_pending_q[0] <= entry_pending_next[0];
      entry_pending_q[1] <= entry_pending_next[1];
      read_pointer_q <= read_pointer_q ^ (head_full & head_done);
      write_pointer_q <= write_pointer_q ^ incoming_kept;
      lane_stall <= stall_next;
    end
  end

  // Write each accepted request into the free entry
  // The load enables ignore the grants, so the arbiter drives only the pending bits and pointers.
  // Each word of an entry has its own gate, which opens on a valid word for that entry and
  // leaves the stall to the flops' own load select.
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    for (genvar word = 0; word < WORDS; word++) begin : gen_word
      logic word_clock;
      logic word_write;

      if (word % 2 == 0) begin : gen_first
        assign word_write = req_valid[word/2] & req_w0_valid[word/2] & (write_pointer_q[word/2] == 1'(entry));
      end else begin : gen_second
        assign word_write = req_valid[word/2] & req_w1_valid[word/2] & (write_pointer_q[word/2] == 1'(entry));
      end

      clock_gate u_word_gate (
        .clk       (clk),
        .enable    (word_write),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
      );

      always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
          entry_bank_q[entry][word] <= '0;
          entry_addr_q[entry][word] <= '0;
          entry_data_q[entry][word] <= '0;
        end else if (incoming_any[word/2]) begin
          entry_bank_q[entry][word] <= incoming_bank[word];
          entry_addr_q[entry][word] <= incoming_addr[word];
          entry_data_q[entry][word] <= incoming_data[word];
        end
      end
    end
  end

  // Move each bank's priority past its winner
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      priority_mask_next[bank][0] = 1'b0;
      for (int word = 1; word < WORDS; word++) begin
        priority_mask_next[bank][word] = priority_mask_next[bank][word-1] | grant[bank][word-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        priority_mask_q[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (grant_any[bank]) begin
          priority_mask_q[bank] <= priority_mask_next[bank];
        end
      end
    end
  end

  // Load the grant registers, which drive the banks directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= '0;
      fill_addr <= '0;
      fill_data <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        fill_valid[bank] <= grant_any[bank];
        if (grant_any[bank]) begin
          fill_addr[9*bank +: 9] <= grant_addr[bank];
          fill_data[32*bank +: 32] <= grant_data[bank];
        end
      end
    end
  end

  // Flag words held next cycle
  // A word pending or arriving now is either still pending or in a grant register next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossbar_busy <= 1'b0;
    end else begin
      crossbar_busy <= (|entry_pending_q[0]) | (|entry_pending_q[1]) | (|incoming_valid);
    end
  end

  // Check that every accepted request carries a word
  /* verilator lint_off SYNCASYNCNET */
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n) !req_valid[lane] || lane_stall[lane] || req_w0_valid[lane] || req_w1_valid[lane]);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
