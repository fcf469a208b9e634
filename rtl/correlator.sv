// Accumulate-and-dump correlator for the I and Q arms of one reference.
module correlator
  import xpdr_pkg::*;
(
  input  logic                            accumulate_clk,
  input  logic                            dump_clk,
  input  logic                            rst_n,
  input  logic                            clear,
  input  logic                            last,        // last sample of the period
  input  logic                            negate,      // chip value 1
  input  logic signed [BASEBAND_BITS-1:0] baseband_i,
  input  logic signed [BASEBAND_BITS-1:0] baseband_q,
  output logic signed [ACC_BITS-1:0]      dump_i,
  output logic signed [ACC_BITS-1:0]      dump_q
);

  // SIGNED TERMS
  // The negation is the inverted term plus a carry in, so each arm needs one adder.
  logic [BASEBAND_BITS-1:0] inverted_i;
  logic [BASEBAND_BITS-1:0] inverted_q;
  logic signed [ACC_BITS-1:0] accumulator_i;
  logic signed [ACC_BITS-1:0] accumulator_q;
  logic signed [ACC_BITS-1:0] sum_i;
  logic signed [ACC_BITS-1:0] sum_q;

  assign inverted_i = baseband_i ^ {BASEBAND_BITS{negate}};
  assign inverted_q = baseband_q ^ {BASEBAND_BITS{negate}};
  assign sum_i = accumulator_i + ACC_BITS'(signed'(inverted_i)) + ACC_BITS'(negate);
  assign sum_q = accumulator_q + ACC_BITS'(signed'(inverted_q)) + ACC_BITS'(negate);

  // ACCUMULATORS
  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else if (clear || last) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  // DUMP REGISTERS
  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_i <= '0;
      dump_q <= '0;
    end else if (clear) begin
      dump_i <= '0;
      dump_q <= '0;
    end else begin
      dump_i <= sum_i;
      dump_q <= sum_q;
    end
  end

endmodule
