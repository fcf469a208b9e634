// ADC input registers beside the west pads.
module adc_capture
  import xpdr_pkg::*;
(
  input  logic                          adc_clk,
  input  logic                          rst_n,
  input  logic                          soft_rst,
  input  logic [SAMPLE_BITS-1:0]        adc_i,
  input  logic [SAMPLE_BITS-1:0]        adc_q,
  output logic signed [SAMPLE_BITS-1:0] sample_i,
  output logic signed [SAMPLE_BITS-1:0] sample_q
);

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else if (soft_rst) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= adc_i;
      sample_q <= adc_q;
    end
  end

endmodule
