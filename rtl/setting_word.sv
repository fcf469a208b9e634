// Settings register clocked through its own gate, which opens only for a host write.
module setting_word #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= wdata;
    end
  end

endmodule
