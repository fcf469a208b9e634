// PN code generator with early, prompt and late chips half a chip apart.
module pn_code (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [9:0] seed,
  input  logic       step,
  input  logic       half_chip,
  input  logic       count_odd,
  input  logic       load,
  input  logic [9:0] load_lfsr,
  input  logic [2:0] load_chips,
  output logic [9:0] lfsr,
  output logic [2:0] chips
);

  // STATE SEEN BY THIS SAMPLE
  logic [9:0] lfsr_now;
  logic [2:0] chips_now;

  assign lfsr_now = load ? load_lfsr : lfsr;
  assign chips_now = load ? load_chips : chips;

  // STEP ON EACH HALF-CHIP BOUNDARY
  // chips[2] is early, chips[1] prompt and chips[0] late; the LFSR steps when the
  // half-chip count becomes even, which is when it was odd before the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= '0;
      chips <= '0;
    end else if (clear) begin
      lfsr <= seed;
      chips <= '0;
    end else if (step) begin
      if (half_chip) begin
        chips <= {lfsr_now[0], chips_now[2:1]};
      end else begin
        chips <= chips_now;
      end
      if (half_chip && count_odd) begin
        lfsr <= {lfsr_now[0] ^ lfsr_now[3], lfsr_now[9:1]};
      end else begin
        lfsr <= lfsr_now;
      end
    end
  end

endmodule
