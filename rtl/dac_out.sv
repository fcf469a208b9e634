// DAC output registers, scan-out muxes and the forwarded DAC clock beside the east pads.
module dac_out
  import xpdr_pkg::*;
(
  input  logic                          adc_clk,
  input  logic                          rst_n,
  input  logic                          soft_rst,
  input  logic                          test_mode,
  input  logic signed [SAMPLE_BITS-1:0] data_i,
  input  logic signed [SAMPLE_BITS-1:0] data_q,
  output logic [SAMPLE_BITS-1:0]        dac_i,
  output logic [SAMPLE_BITS-1:0]        dac_q,
  output logic                          dac_clk
);

  logic [2*SAMPLE_BITS-1:0] data;
  logic [2*SAMPLE_BITS-1:0] pins;

  // OUTPUT REGISTERS
  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else if (soft_rst) begin
      data <= '0;
    end else begin
      data <= {data_q, data_i};
    end
  end

  // SCAN-OUT MUXES
  // The tie cell stands in for the tail of chain c. The layout flow finds both cells
  // by these instance names, connects A1 to the chain's last flop and removes the tie.
  for (genvar c = 0; c < 2 * SAMPLE_BITS; c++) begin : g_scan
    logic tail;

    sg13g2_tielo u_scan_tail (
      .L_LO (tail)
    );

    sg13g2_mux2_2 u_scan_mux (
      .A0 (data[c]),
      .A1 (tail),
      .S  (test_mode),
      .X  (pins[c])
    );
  end

  assign dac_i = pins[SAMPLE_BITS-1:0];
  assign dac_q = pins[2*SAMPLE_BITS-1:SAMPLE_BITS];

  // FORWARDED CLOCK
  // Drive dac_clk through one clock cell and never through a register, so it stays
  // in phase with the data registers' clock.
  sg13g2_buf_8 u_dac_clk_cell (
    .A (adc_clk),
    .X (dac_clk)
  );

endmodule
