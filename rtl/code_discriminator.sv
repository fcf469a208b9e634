// Normalized early-minus-late code discriminator.
module code_discriminator
  import xpdr_pkg::ACC_BITS;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       start,
  input  logic signed [ACC_BITS-1:0] pair_i,    // early in the start cycle, late in the next
  input  logic signed [ACC_BITS-1:0] pair_q,
  output logic signed [15:0]         error      // from twelve cycles after start until the next load
);

  localparam int ENVELOPE_BITS = ACC_BITS;      // max + min / 2 stays below 2^27 + 2^26
  localparam int QUOTIENT_BITS = 16;

  // ENVELOPES, EARLY THEN LATE
  logic [ACC_BITS-1:0]      i_size;
  logic [ACC_BITS-1:0]      q_size;
  logic [ENVELOPE_BITS-1:0] envelope;
  logic [ENVELOPE_BITS-1:0] early_envelope;

  always_ff @(posedge clk) begin
    i_size <= pair_i[ACC_BITS-1] ? -pair_i : pair_i;
    q_size <= pair_q[ACC_BITS-1] ? -pair_q : pair_q;
    if (i_size >= q_size) begin
      envelope <= i_size + (q_size >> 1);
    end else begin
      envelope <= q_size + (i_size >> 1);
    end
    early_envelope <= envelope;
  end

  // DIVIDER OPERANDS
  // in the load cycle the newest envelope is the late one
  logic [ENVELOPE_BITS:0]   total;
  logic                     late_larger;
  logic [ENVELOPE_BITS-1:0] difference;

  assign total = {1'b0, early_envelope} + {1'b0, envelope};
  assign late_larger = envelope > early_envelope;
  assign difference = late_larger ? envelope - early_envelope : early_envelope - envelope;

  // CONTROL
  logic [2:0] started;
  logic       load;
  logic       running;
  logic [2:0] count;

  assign load = started[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
      running <= 1'b0;
      count <= '0;
    end else begin
      started <= {started[1:0], start};
      if (load) begin
        running <= 1'b1;
        count <= '0;
      end else if (running) begin
        running <= count != 3'd7;
        count <= count + 3'd1;
      end
    end
  end

  // TWO QUOTIENT BITS A CYCLE
  // partial is the remainder already doubled, which stays below twice the divisor
  logic [ENVELOPE_BITS+1:0] partial;
  logic [ENVELOPE_BITS:0]   divisor;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic                     negative;
  logic                     empty;
  logic [ENVELOPE_BITS+2:0] trial_first;
  logic [ENVELOPE_BITS+2:0] trial_second;
  logic                     bit_first;
  logic                     bit_second;
  logic [ENVELOPE_BITS:0]   rest_first;
  logic [ENVELOPE_BITS:0]   rest_second;

  always_comb begin
    trial_first = {1'b0, partial} - {2'b0, divisor};
    bit_first = !trial_first[ENVELOPE_BITS+2];
    rest_first = bit_first ? trial_first[ENVELOPE_BITS:0] : partial[ENVELOPE_BITS:0];

    trial_second = {1'b0, rest_first, 1'b0} - {2'b0, divisor};
    bit_second = !trial_second[ENVELOPE_BITS+2];
    rest_second = bit_second ? trial_second[ENVELOPE_BITS:0] : {rest_first[ENVELOPE_BITS-1:0], 1'b0};
  end

  logic divider_clk;

  clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (load | running),
    .test_enable (scan_en),
    .gclk        (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (load) begin
      partial <= {2'b0, difference};
      divisor <= total;
      quotient <= '0;
      negative <= late_larger;
      empty <= total == '0;
    end else begin
      partial <= {rest_second, 1'b0};
      quotient <= {quotient[QUOTIENT_BITS-3:0], bit_first, bit_second};
    end
  end

  // SATURATE AND SIGN
  // the quotient reaches 2^15 only when one envelope is zero
  logic [15:0] size;

  assign size = quotient[QUOTIENT_BITS-1] ? 16'h7fff : quotient;
  assign error = empty ? '0 : negative ? -size : size;

endmodule
