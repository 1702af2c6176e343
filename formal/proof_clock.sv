// Proof clock and source choice

module proof_clock (
  output reg clk
);

  (* gclk *) wire global_clock;

  initial clk = 1'b0;

  // toggle on every solver step
  always @(posedge global_clock) begin
    clk <= !clk;
  end

endmodule

module proof_source #(
  parameter WIDTH = 6
) (
  output [WIDTH-1:0] source
);

  (* anyconst *) reg [WIDTH-1:0] chosen;

  assign source = chosen;

endmodule
