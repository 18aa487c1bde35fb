// Clock gate duty on the workload

// Count the cycles in which a gate's enable is high
module gate_duty (
  input logic clk,
  input logic enable
);

  longint cycles;
  longint open_cycles;

  initial begin
    cycles = 0;
    open_cycles = 0;
  end

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      open_cycles++;
    end
    if (enable === 1'b0 || enable === 1'b1) begin
      cycles++;
    end
  end

  final begin
    $display("DUTY %m %0d %0d", open_cycles, cycles);
  end

endmodule

bind clock_gate gate_duty u_gate_duty (
  .clk    (clk),
  .enable (enable)
);
