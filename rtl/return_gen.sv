// Coherent return: carrier at the turnaround ratio with regenerated code and tones.
module return_gen
  import xpdr_pkg::*;
  import xpdr_tables_pkg::*;
#(
  parameter int NUM_LINKS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          soft_rst,      // sample-path reset
  input  sample_t                       sample,
  input  sample_t                       sample_ahead,  // the bus copy two cycles ahead of sample
  input  logic                          enable,
  input  logic [1:0]                    select,
  input  logic                          realign_arm,
  input  code_state_t                   link_state [NUM_LINKS],
  input  logic                          rate_we,
  input  return_rates_t                 rates,
  output logic                          out_valid,
  output logic signed [SAMPLE_BITS-1:0] out_i,
  output logic signed [SAMPLE_BITS-1:0] out_q,
  output phase_set_t                    epoch_phases
);

  localparam int CARRIER_FRAC_BITS = 62;

  // CLOCK GATES
  return_rates_t pending;
  logic epoch_sample;
  logic apply_soon;
  logic apply_rates;
  logic valid_1;
  logic rate_clk;
  logic apply_clk;
  logic sample_clk;
  logic output_clk;
  logic epoch_clk;

  assign epoch_sample = sample.valid && sample.epoch;
  assign apply_rates = apply_soon && !soft_rst;

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_we),
    .test_enable (scan_en),
    .gclk        (rate_clk)
  );

  clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply_rates),
    .test_enable (scan_en),
    .gclk        (apply_clk)
  );

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample.valid),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (epoch_sample),
    .test_enable (scan_en),
    .gclk        (epoch_clk)
  );

  // RATES
  // A write waits in its own register and moves to the rates in use in the cycle
  // before its apply sample reaches this unit, so no rate mux sits in the NCO loops.
  // The move is decided on the bus copy two cycles ahead, and the sample-path reset,
  // which can still drop that sample on its way, blocks it in either cycle. Waiting
  // rates stay through the reset. The loop unit writes hundreds of samples ahead of
  // the apply index, so the hand-over is never missed. Both registers start at zero
  // and the NCOs hold still until the first write.
  logic [CARRIER_FRAC_BITS-1:0]  carrier_rate;
  logic [FRAC_BITS-1:0]          code_rate;
  logic [FRAC_BITS-1:0]          tone_a_rate;
  logic [FRAC_BITS-1:0]          tone_b_rate;
  logic [15:0]                   pending_index_next;

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= rates;
    end
  end

  assign pending_index_next = rate_we ? rates.apply_index : pending.apply_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_soon <= 1'b0;
    end else begin
      apply_soon <= sample_ahead.valid && !soft_rst && sample_ahead.index == pending_index_next;
    end
  end

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_rate <= '0;
      code_rate <= '0;
      tone_a_rate <= '0;
      tone_b_rate <= '0;
    end else begin
      carrier_rate <= pending.carrier[CARRIER_FRAC_BITS-1:0];
      code_rate <= pending.code;
      tone_a_rate <= pending.tone_a;
      tone_b_rate <= pending.tone_b;
    end
  end

  // REALIGNMENT
  logic        armed;
  logic        step;
  logic        realign;
  code_state_t chosen;

  assign step = sample.valid && enable;
  assign realign = armed && step && sample.epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= realign_arm || (armed && !realign);
    end
  end

  always_comb begin
    chosen = '0;
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (select == 2'(k)) begin
        chosen = link_state[k];
      end
    end
  end

  // NCOS
  logic [CARRIER_FRAC_BITS-1:0] carrier_frac;
  logic [CYCLE_BITS-1:0]        carrier_phase_cycles;
  logic [FRAC_BITS-1:0]         code_frac;
  logic [CYCLE_BITS-1:0]        code_cycles;
  logic                         code_carry;
  logic [FRAC_BITS-1:0]         tone_a_frac;
  logic [CYCLE_BITS-1:0]        tone_a_cycles;
  logic                         tone_a_carry;
  logic [FRAC_BITS-1:0]         tone_b_frac;
  logic [CYCLE_BITS-1:0]        tone_b_cycles;
  logic                         tone_b_carry;
  logic [2:0]                   chips;

  nco #(
    .FRAC_BITS  (CARRIER_FRAC_BITS),
    .CYCLE_BITS (CYCLE_BITS)
  ) u_carrier_nco (
    .clk          (sample_clk),
    .rst_n        (rst_n),
    .clear        (1'b0),
    .step         (step),
    .rate         (carrier_rate),
    .load         (1'b0),
    .load_frac    ('0),
    .load_cycles  ('0),
    .load_carry   (1'b0),
    .frac         (carrier_frac),
    .cycles       (),
    .carry        (),
    .phase_cycles (carrier_phase_cycles)
  );

  nco u_code_nco (
    .clk          (sample_clk),
    .rst_n        (rst_n),
    .clear        (1'b0),
    .step         (step),
    .rate         (code_rate),
    .load         (realign),
    .load_frac    (chosen.code.frac),
    .load_cycles  (chosen.code.cycles),
    .load_carry   (chosen.carry),
    .frac         (code_frac),
    .cycles       (code_cycles),
    .carry        (code_carry),
    .phase_cycles ()
  );

  nco u_tone_a_nco (
    .clk          (sample_clk),
    .rst_n        (rst_n),
    .clear        (1'b0),
    .step         (step),
    .rate         (tone_a_rate),
    .load         (realign),
    .load_frac    (chosen.tone_a.frac),
    .load_cycles  (chosen.tone_a.cycles),
    .load_carry   (chosen.tone_a_carry),
    .frac         (tone_a_frac),
    .cycles       (tone_a_cycles),
    .carry        (tone_a_carry),
    .phase_cycles ()
  );

  nco u_tone_b_nco (
    .clk          (sample_clk),
    .rst_n        (rst_n),
    .clear        (1'b0),
    .step         (step),
    .rate         (tone_b_rate),
    .load         (realign),
    .load_frac    (chosen.tone_b.frac),
    .load_cycles  (chosen.tone_b.cycles),
    .load_carry   (chosen.tone_b_carry),
    .frac         (tone_b_frac),
    .cycles       (tone_b_cycles),
    .carry        (tone_b_carry),
    .phase_cycles ()
  );

  // STATE SEEN BY THIS SAMPLE
  // On a realignment the sample is mixed and latched with the loaded state, as the
  // link did with the same sample.
  logic [FRAC_BITS-1:0]  code_frac_now;
  logic [CYCLE_BITS-1:0] code_cycles_now;
  logic                  code_carry_now;
  logic [FRAC_BITS-1:0]  tone_a_frac_now;
  logic [CYCLE_BITS-1:0] tone_a_cycles_now;
  logic                  tone_a_carry_now;
  logic [FRAC_BITS-1:0]  tone_b_frac_now;
  logic [CYCLE_BITS-1:0] tone_b_cycles_now;
  logic                  tone_b_carry_now;
  logic [2:0]            chips_now;

  assign code_frac_now = realign ? chosen.code.frac : code_frac;
  assign code_cycles_now = realign ? chosen.code.cycles : code_cycles;
  assign code_carry_now = realign ? chosen.carry : code_carry;
  assign tone_a_frac_now = realign ? chosen.tone_a.frac : tone_a_frac;
  assign tone_a_cycles_now = realign ? chosen.tone_a.cycles : tone_a_cycles;
  assign tone_a_carry_now = realign ? chosen.tone_a_carry : tone_a_carry;
  assign tone_b_frac_now = realign ? chosen.tone_b.frac : tone_b_frac;
  assign tone_b_cycles_now = realign ? chosen.tone_b.cycles : tone_b_cycles;
  assign tone_b_carry_now = realign ? chosen.tone_b_carry : tone_b_carry;
  assign chips_now = realign ? chosen.chips : chips;

  pn_code u_pn_code (
    .clk        (sample_clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .seed       ('0),
    .step       (step),
    .half_chip  (code_carry_now),
    .count_odd  (code_cycles_now[0]),
    .load       (realign),
    .load_lfsr  (chosen.lfsr),
    .load_chips (chosen.chips),
    .lfsr       (),
    .chips      (chips)
  );

  // EPOCH LATCH
  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_phases <= '0;
    end else begin
      epoch_phases.carrier.cycles <= carrier_phase_cycles;
      epoch_phases.carrier.frac <= carrier_frac[CARRIER_FRAC_BITS-1 -: FRAC_BITS];
      epoch_phases.code.cycles <= code_cycles_now + CYCLE_BITS'(code_carry_now);
      epoch_phases.code.frac <= code_frac_now;
      epoch_phases.tone_a.cycles <= tone_a_cycles_now + CYCLE_BITS'(tone_a_carry_now);
      epoch_phases.tone_a.frac <= tone_a_frac_now;
      epoch_phases.tone_b.cycles <= tone_b_cycles_now + CYCLE_BITS'(tone_b_carry_now);
      epoch_phases.tone_b.frac <= tone_b_frac_now;
    end
  end

  // COMPOSITE BASEBAND
  // A disabled return sends b = 0, so the products below are zero as well.
  logic signed [8:0] chip_level;
  logic signed [8:0] baseband;
  logic signed [6:0] carrier_cos;
  logic signed [6:0] carrier_sin;

  assign chip_level = chips_now[1] ? -9'sd128 : 9'sd128;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      baseband <= '0;
      carrier_cos <= '0;
      carrier_sin <= '0;
    end else begin
      if (enable) begin
        baseband <= chip_level
                  + 9'(cos_lut(tone_a_frac_now[FRAC_BITS-1 -: 6]) >>> 1)
                  + 9'(cos_lut(tone_b_frac_now[FRAC_BITS-1 -: 6]) >>> 1);
      end else begin
        baseband <= '0;
      end
      carrier_cos <= cos_lut(carrier_frac[CARRIER_FRAC_BITS-1 -: 6]);
      carrier_sin <= sin_lut(carrier_frac[CARRIER_FRAC_BITS-1 -: 6]);
    end
  end

  // CARRIER MIXING
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;

  assign product_i = baseband * carrier_cos;
  assign product_q = baseband * carrier_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= sample.valid;
      out_valid <= valid_1;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= product_i[5 +: SAMPLE_BITS];
      out_q <= product_q[5 +: SAMPLE_BITS];
    end
  end

endmodule
