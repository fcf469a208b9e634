// Signed 33 by 17 bit multiplier of the loop filters, two passes for a 32 by 32 bit product.
module loop_multiplier (
  input  logic               clk,
  input  logic signed [32:0] a,
  input  logic signed [16:0] b,
  output logic        [31:0] product,           // low bits, two cycles after a and b
  output logic        [63:0] wide               // low-half pass followed by high-half pass
);

  logic signed [32:0] a_held;
  logic signed [16:0] b_held;
  logic        [47:0] current;
  logic        [47:0] previous;

  always_ff @(posedge clk) begin
    a_held <= a;
    b_held <= b;
    current <= 48'(a_held * b_held);
    previous <= current;
  end

  assign product = current[31:0];
  assign wide = {16'b0, previous} + {current, 16'b0};

endmodule
