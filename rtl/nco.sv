// Phase accumulator with its wrap carry registered into a cycle count.
module nco #(
  parameter int FRAC_BITS = 32,
  parameter int CYCLE_BITS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  step,
  input  logic [FRAC_BITS-1:0]  rate,
  input  logic                  load,
  input  logic [FRAC_BITS-1:0]  load_frac,
  input  logic [CYCLE_BITS-1:0] load_cycles,
  input  logic                  load_carry,
  output logic [FRAC_BITS-1:0]  frac,
  output logic [CYCLE_BITS-1:0] cycles,
  output logic                  carry,
  output logic [CYCLE_BITS-1:0] phase_cycles
);

  // STATE SEEN BY THIS SAMPLE
  logic [FRAC_BITS-1:0]  frac_now;
  logic [CYCLE_BITS-1:0] cycles_now;
  logic                  carry_now;
  logic [FRAC_BITS:0]    sum;

  assign frac_now = load ? load_frac : frac;
  assign cycles_now = load ? load_cycles : cycles;
  assign carry_now = load ? load_carry : carry;
  assign sum = {1'b0, frac_now} + {1'b0, rate};
  assign phase_cycles = cycles + CYCLE_BITS'(carry);

  // STEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac <= '0;
      cycles <= '0;
      carry <= 1'b0;
    end else if (clear) begin
      frac <= '0;
      cycles <= '0;
      carry <= 1'b0;
    end else if (step) begin
      frac <= sum[FRAC_BITS-1:0];
      cycles <= cycles_now + CYCLE_BITS'(carry_now);
      carry <= sum[FRAC_BITS];
    end
  end

endmodule
