// Reset four-state testbench

`timescale 1ns/1ps

module reset_xsim_tb;

  localparam real CORE_HALF_NS = 4.35;
  localparam real RING_HALF_NS = 25.0;
  localparam real RING_PHASE_NS = 3.1;
  localparam real RESET_NS = 200.0;
  localparam real RESET_SETTLE_NS = 10.0;
  localparam int SYNC_CYCLES = 3;
  localparam int RUN_CYCLES = 800;
  localparam int PROGRESS_CYCLES = 200;
  localparam int SIGNALS = 7;
  localparam int CHAIN_BITS = 272;
  localparam logic [CHAIN_BITS-1:0] CHAIN_RESET = {112'd0, {32{5'd16}}};

  // Ports
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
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
  logic [8:0] scan_in;
  wire [8:0] scan_out;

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

  // Run the functional clocks, asynchronous to each other
  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) clk_ring = ~clk_ring;
  end

  // Checked outputs, with the sample counts of each window
  string signal_name [SIGNALS] = '{"trap_tready", "mesh_tready", "pix_tvalid", "pix_tlast", "ring_data_out",
                                   "pix_tdata while pix_tvalid", "ring_readback"};
  int checked [SIGNALS];
  int unknown [SIGNALS];
  int reset_checked [SIGNALS];
  int reset_wrong [SIGNALS];
  realtime core_release;
  realtime ring_release;
  real core_reset_ns;
  real ring_reset_ns;
  int core_cycles = 0;
  int ring_cycles = 0;
  int trap_ready_cycle = -1;
  int mesh_ready_cycle = -1;

  // Print a sampled value at the width of its port
  function automatic string bits(input int index, input logic [31:0] value);
    string text;

    text = $sformatf("%b", value);
    return index >= 5 ? text : text.substr(31, 31);
  endfunction

  // Count one sample after release, and print the first unknown one
  task automatic sample(input int index, input logic [31:0] value);
    checked[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        $display("reset_xsim_tb: %s is %s at %0.2f ns", signal_name[index], bits(index, value), $realtime);
      unknown[index]++;
    end
  endtask

  // Count one sample in reset, where the output must be known and low
  task automatic sample_in_reset(input int index, input logic [31:0] value);
    reset_checked[index]++;
    if (value !== '0) begin
      if (reset_wrong[index] == 0)
        $display("reset_xsim_tb: %s is %s in reset at %0.2f ns", signal_name[index], bits(index, value), $realtime);
      reset_wrong[index]++;
    end
  endtask

  // Sample the core outputs in the middle of each clk_core cycle
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b0 && $realtime >= RESET_SETTLE_NS) begin
      sample_in_reset(0, trap_tready);
      sample_in_reset(1, mesh_tready);
      sample_in_reset(2, pix_tvalid);
      sample_in_reset(3, pix_tlast);
      sample_in_reset(5, pix_tdata);
    end
    if (rst_core_n === 1'b1 && $realtime >= core_release + SYNC_CYCLES * 2.0 * CORE_HALF_NS) begin
      sample(0, trap_tready);
      sample(1, mesh_tready);
      sample(2, pix_tvalid);
      sample(3, pix_tlast);
      if (pix_tvalid !== 1'b0) sample(5, pix_tdata);
      if (trap_ready_cycle < 0 && trap_tready === 1'b1) trap_ready_cycle = core_cycles;
      if (mesh_ready_cycle < 0 && mesh_tready === 1'b1) mesh_ready_cycle = core_cycles;
    end
    if (rst_core_n === 1'b1) core_cycles++;
  end

  // Sample the ring output in the middle of each clk_ring cycle
  always @(negedge clk_ring) begin
    if (rst_ring_n === 1'b0 && $realtime >= RESET_SETTLE_NS) begin
      reset_checked[4]++;
      if ($isunknown(ring_data_out)) begin
        if (reset_wrong[4] == 0)
          $display("reset_xsim_tb: ring_data_out is %b in reset at %0.2f ns", ring_data_out, $realtime);
        reset_wrong[4]++;
      end
    end
    if (rst_ring_n === 1'b1 && $realtime >= ring_release + SYNC_CYCLES * 2.0 * RING_HALF_NS)
      sample(4, ring_data_out);
    if (rst_ring_n === 1'b1) ring_cycles++;
  end

  // Judge one output over both windows
  function automatic bit judge(input int index);
    string verdict;

    verdict = (checked[index] > 0 || index == 5) && unknown[index] == 0 && reset_wrong[index] == 0 ? "PASS" : "FAIL";
    if (index == 6) begin
      $display("reset_xsim_tb: %s %s: %0d chain bits read, %0d unknown, %0d differ from the reset values",
               verdict, signal_name[index], checked[index], unknown[index], reset_wrong[index]);
      return verdict == "PASS";
    end
    $display("reset_xsim_tb: %s %s: %0d samples after release, %0d unknown; %0d samples in reset, %0d wrong",
             verdict, signal_name[index], checked[index], unknown[index], reset_checked[index], reset_wrong[index]);
    return verdict == "PASS";
  endfunction

  initial begin
    int passed;
    int failed;

    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) core_reset_ns = RESET_NS;
    if (!$value$plusargs("ring_reset_ns=%f", ring_reset_ns)) ring_reset_ns = RESET_NS;
    $display("reset_xsim_tb: core reset %0.0f ns, ring reset %0.0f ns, then %0d clk_core cycles with idle inputs",
             core_reset_ns, ring_reset_ns, RUN_CYCLES);

    // Hold mode func with every input idle
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    trap_tvalid = 1'b0;
    trap_tdata = '0;
    trap_tlast = 1'b0;
    mesh_tvalid = 1'b0;
    mesh_tdata = '0;
    mesh_tlast = 1'b0;
    pix_tready = 1'b1;
    ring_data_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;

    // Assert both resets from the start, with both clocks running, and release each after its length
    rst_core_n = core_reset_ns > 0.0 ? 1'b0 : 1'b1;
    rst_ring_n = ring_reset_ns > 0.0 ? 1'b0 : 1'b1;
    core_release = core_reset_ns;
    ring_release = ring_reset_ns;
    fork
      #(core_reset_ns) rst_core_n = 1'b1;
      #(ring_reset_ns) rst_ring_n = 1'b1;
    join_none

    // Run idle after the later release
    wait (rst_core_n === 1'b1 && rst_ring_n === 1'b1);
    $display("reset_xsim_tb: both resets released at %0.2f ns", $realtime);
    while (core_cycles < RUN_CYCLES) begin
      @(posedge clk_core);
      if (core_cycles > 0 && core_cycles % PROGRESS_CYCLES == 0)
        $display("reset_xsim_tb: cycle %0d of %0d, trap_tready %b, mesh_tready %b, pix_tvalid %b, ring_data_out %b",
                 core_cycles, RUN_CYCLES, trap_tready, mesh_tready, pix_tvalid, ring_data_out);
    end
    @(negedge clk_core);

    // Capture the ring and shift it out, which reads every status and configuration register through the chain
    // After an idle run from both resets, the status snapshot holds zeros and the weights are 16.
    @(negedge clk_ring);
    ring_capture = 1'b1;
    @(negedge clk_ring);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    for (int bit_index = 0; bit_index < CHAIN_BITS; bit_index++) begin
      checked[6]++;
      if ($isunknown(ring_data_out)) begin
        if (unknown[6] == 0)
          $display("reset_xsim_tb: ring chain bit %0d is %b after capture", bit_index, ring_data_out);
        unknown[6]++;
      end else if (ring_data_out !== CHAIN_RESET[bit_index]) begin
        if (reset_wrong[6] == 0)
          $display("reset_xsim_tb: ring chain bit %0d is %b after capture, not %b", bit_index, ring_data_out,
                   CHAIN_RESET[bit_index]);
        reset_wrong[6]++;
      end
      @(negedge clk_ring);
    end
    ring_shift = 1'b0;
    $display("reset_xsim_tb: read the %0d ring chain bits after capture", CHAIN_BITS);

    $display("reset_xsim_tb: %0d clk_core and %0d clk_ring cycles after release", core_cycles, ring_cycles);
    $display("reset_xsim_tb: trap_tready rose after %0d cycles, mesh_tready after %0d (-1: never)",
             trap_ready_cycle, mesh_ready_cycle);
    passed = 0;
    failed = 0;
    for (int k = 0; k < SIGNALS; k++) begin
      if (judge(k)) passed++;
      else failed++;
    end
    $display("reset_xsim_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset_xsim_tb: %0d of %0d outputs unknown or wrong after reset", failed, SIGNALS);
    $finish;
  end

endmodule
