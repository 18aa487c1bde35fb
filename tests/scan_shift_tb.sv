// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 4096;
  localparam int FLUSH_BITS = 64;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_CYCLES = 3 * MAX_LENGTH;
  localparam int PROGRESS_CYCLES = 500;
  localparam real HALF_PERIOD_NS = 25.0;

  // Ports
  logic clk_core = 1'b1;
  logic clk_ring = 1'b1;
  logic rst_core_n;
  logic rst_ring_n;
  logic trap_tvalid;
  wire trap_tready;
  logic [63:0] trap_tdata;
  logic trap_tlast;
  logic mesh_tvalid;
  wire mesh_tready;
  logic [31:0] mesh_tdata;
  logic mesh_tlast;
  wire pix_tvalid;
  logic pix_tready;
  wire [31:0] pix_tdata;
  wire pix_tlast;
  logic ring_data_in;
  logic ring_shift;
  logic ring_update;
  logic ring_capture;
  wire ring_data_out;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  bancroft_ras dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .trap_tvalid   (trap_tvalid),
    .trap_tready   (trap_tready),
    .trap_tdata    (trap_tdata),
    .trap_tlast    (trap_tlast),
    .mesh_tvalid   (mesh_tvalid),
    .mesh_tready   (mesh_tready),
    .mesh_tdata    (mesh_tdata),
    .mesh_tlast    (mesh_tlast),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tdata     (pix_tdata),
    .pix_tlast     (pix_tlast),
    .ring_data_in  (ring_data_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .ring_data_out (ring_data_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks at the shift period, in phase, falling first
  always #(HALF_PERIOD_NS) clk_core = ~clk_core;
  always #(HALF_PERIOD_NS) clk_ring = ~clk_ring;

  int chain_length [CHAINS];
  logic stimulus [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int longest;
  int cycles;

  // Read the chain lengths from the stitch report
  task automatic read_chains(input string path);
    int file;
    int chain;
    int input_bit;
    int output_bit;
    int length;
    int found;
    string line;

    for (int k = 0; k < CHAINS; k++) chain_length[k] = -1;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift_tb: cannot open %s", path);
    found = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d scan_in[%d] scan_out[%d] %d", chain, input_bit, output_bit, length) == 4) begin
        if (chain < 0 || chain >= CHAINS || input_bit != chain || output_bit != chain)
          $fatal(1, "scan_shift_tb: unexpected chain line in %s: %s", path, line);
        if (length < 1 || length > MAX_LENGTH)
          $fatal(1, "scan_shift_tb: chain %0d has %0d flops, outside 1 to %0d", chain, length, MAX_LENGTH);
        chain_length[chain] = length;
        found++;
      end
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++)
      if (chain_length[k] < 0) $fatal(1, "scan_shift_tb: chain %0d is missing from %s", k, path);
    $display("scan_shift_tb: %0d chains read from %s", found, path);
  endtask

  // Build each chain's stream: a flush of 0011, then a PRBS31 sequence
  task automatic build_stimulus();
    logic [30:0] lfsr;

    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      if (chain_length[k] > longest) longest = chain_length[k];
    cycles = FLUSH_BITS + (longest + EXTRA_BITS) + longest;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 31'h2545f491 ^ (31'(k + 1) * 31'h0cafe5);
      for (int t = 0; t < cycles; t++) begin
        if (t < FLUSH_BITS) begin
          stimulus[k][t] = t[1];
        end else begin
          stimulus[k][t] = lfsr[30];
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end
      end
    end
  endtask

  // Compare one chain against its input, delayed by its length
  function automatic bit check_chain(input int k);
    int length;
    int measured;
    int compared;
    int mismatches;
    int first_mismatch;

    length = chain_length[k];
    measured = cycles;
    for (int t = 0; t < cycles; t++) begin
      if (!$isunknown(observed[k][t])) begin
        measured = t;
        break;
      end
    end

    compared = 0;
    mismatches = 0;
    first_mismatch = -1;
    for (int t = length; t < cycles; t++) begin
      compared++;
      if (observed[k][t] !== stimulus[k][t - length]) begin
        if (first_mismatch < 0) first_mismatch = t;
        mismatches++;
      end
    end

    if (measured == length && mismatches == 0) begin
      $display("scan_shift_tb: PASS chain %0d: %0d flops, first known bit after %0d cycles, %0d bits compared",
               k, length, measured, compared);
      return 1'b1;
    end
    $display("scan_shift_tb: FAIL chain %0d: %0d flops, first known bit after %0d cycles, %0d of %0d bits wrong",
             k, length, measured, mismatches, compared);
    if (first_mismatch >= 0)
      $display("scan_shift_tb:   first wrong bit at cycle %0d: scan_out[%0d] = %b, expected %b",
               first_mismatch, k, observed[k][first_mismatch], stimulus[k][first_mismatch - length]);
    return 1'b0;
  endfunction

  initial begin
    string chains_path;
    int passed;
    int failed;

    if (!$value$plusargs("chains=%s", chains_path))
      $fatal(1, "scan_shift_tb: give the stitch report with +chains=FILE");
    read_chains(chains_path);
    build_stimulus();
    $display("scan_shift_tb: shifting %0d cycles at %0.0f ns, longest chain %0d flops",
             cycles, 2.0 * HALF_PERIOD_NS, longest);

    // Hold mode shift with both resets released and the functional inputs idle
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    trap_tvalid = 1'b0;
    trap_tdata = '0;
    trap_tlast = 1'b0;
    mesh_tvalid = 1'b0;
    mesh_tdata = '0;
    mesh_tlast = 1'b0;
    pix_tready = 1'b0;
    ring_data_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;

    // Sample scan_out and drive scan_in at each falling edge
    // scan_in stays unknown until the first falling edge, so that no known bit enters ahead of the
    // stream. The sample taken ahead of rising edge t then holds the bit that entered at edge t - length.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][t] = scan_out[k];
        scan_in[k] = stimulus[k][t];
      end
      if (t > 0 && t % PROGRESS_CYCLES == 0)
        $display("scan_shift_tb: cycle %0d of %0d", t, cycles);
    end

    passed = 0;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (check_chain(k)) passed++;
      else failed++;
    end
    $display("scan_shift_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scan_shift_tb: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
