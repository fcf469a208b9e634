// Complex mixer that turns a sample by minus the phase of one NCO, in three stages.
module mixer
  import xpdr_pkg::*;
  import xpdr_tables_pkg::*;
(
  input  logic                            clk,
  input  logic signed [SAMPLE_BITS-1:0]   sample_i,
  input  logic signed [SAMPLE_BITS-1:0]   sample_q,
  input  logic signed [SAMPLE_BITS:0]     sample_sum,  // i + q
  input  logic [5:0]                      phase,       // upper bits of the NCO fraction
  output logic signed [BASEBAND_BITS-1:0] baseband_i,
  output logic signed [BASEBAND_BITS-1:0] baseband_q
);

  // TABLE
  // The table values are registered so that the products get a whole cycle. The sample
  // ports are therefore one stage behind the phase.
  logic signed [6:0] cosine;
  logic signed [7:0] sine_plus_cosine;
  logic signed [7:0] sine_minus_cosine;

  always_ff @(posedge clk) begin
    cosine <= cos_lut(phase);
    sine_plus_cosine <= 8'(sin_lut(phase)) + 8'(cos_lut(phase));
    sine_minus_cosine <= 8'(sin_lut(phase)) - 8'(cos_lut(phase));
  end

  // PRODUCTS
  // Three products instead of four. With common = c * (i + q), the sums below are
  // i * c + q * s = common + q * (s - c) and q * c - i * s = common - i * (s + c), exactly.
  logic signed [16:0] common;
  logic signed [16:0] q_part;
  logic signed [16:0] i_part;

  always_ff @(posedge clk) begin
    common <= 17'(sample_sum) * 17'(cosine);
    q_part <= 17'(sample_q) * 17'(sine_minus_cosine);
    i_part <= 17'(sample_i) * 17'(sine_plus_cosine);
  end

  // SUMS
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  assign sum_i = common + q_part;
  assign sum_q = common - i_part;

  always_ff @(posedge clk) begin
    baseband_i <= sum_i[16:6];
    baseband_q <= sum_q[16:6];
  end

endmodule
