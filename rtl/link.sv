// Receive channel that tracks one partner's carrier, code and tones.
module link
  import xpdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        soft_rst,
  input  link_cfg_t   cfg,
  input  sample_t     sample,
  input  logic        freeze,
  input  logic        epoch_hold,
  output logic        active,
  output logic        started,       // a sample was taken since the start
  input  logic        rate_we,
  input  link_rates_t rates,
  output logic        dump_strobe,
  output dump_t       dump,
  output logic [15:0] dump_apply_index,
  output logic [15:0] dump_count,
  output link_rates_t rates_in_use,
  output phase_set_t  epoch_phases,
  output code_state_t epoch_state,
  input  host_req_t   host_req,
  output host_rsp_t   host_rsp,
  input  bist_t       bist,
  output logic [63:0] bist_dout
);

  // SAMPLE STROBE AND CLEAR
  // The clear lasts one cycle, the first in which the link is stopped. Nothing else
  // writes a stopped link, so its state stays at zero while the clocks are gated off.
  logic take;
  logic clear;
  logic active_q;
  logic table_valid;
  logic product_valid;
  logic baseband_valid;
  logic baseband_last;
  logic dump_cycle;

  assign active = cfg.enable && !soft_rst;
  assign take = sample.valid && active;
  assign clear = active_q && !active;
  assign dump_cycle = baseband_valid && baseband_last && active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      table_valid <= 1'b0;
      product_valid <= 1'b0;
      baseband_valid <= 1'b0;
      dump_strobe <= 1'b0;
    end else begin
      active_q <= active;
      table_valid <= take;
      product_valid <= table_valid && active;
      baseband_valid <= product_valid && active;
      dump_strobe <= dump_cycle;
    end
  end

  // CLOCK GATES
  // Most registers load on every edge of their gated clock, so each enable below is
  // exactly their write condition. The stage registers of the pipeline also load
  // between samples, where the valid flags mark their contents as unused.
  logic step_clk;
  logic pipe_clk;
  logic accumulate_clk;
  logic dump_clk;
  logic latch_clk;
  logic rate_clk;
  logic pending_clk;
  logic apply_next;              // the next sample takes the pending rates

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (take || clear),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (take || table_valid || product_valid),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (baseband_valid || clear),
    .test_enable (scan_en),
    .gclk        (accumulate_clk)
  );

  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_cycle || clear),
    .test_enable (scan_en),
    .gclk        (dump_clk)
  );

  clock_gate u_latch_gate (
    .clk         (clk),
    .enable      ((take && sample.epoch && !epoch_hold) || clear),
    .test_enable (scan_en),
    .gclk        (latch_clk)
  );

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      ((take && (!started || apply_next)) || clear),
    .test_enable (scan_en),
    .gclk        (rate_clk)
  );

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (rate_we && active),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  // PENDING RATES
  // The apply index is compared a cycle ahead, with the index of the next sample and
  // the pending rates as they will stand, and the result is registered to keep the
  // compare out of the NCO adders' path. Between samples the sample copy already
  // shows the next index, the restarted one too, because the bus has no sample for
  // two cycles after a sample-path reset.
  link_rates_t pending;
  logic        pending_valid;
  logic        pending_valid_next;
  logic [15:0] pending_index_next;
  logic [15:0] index_ahead;
  logic        apply_match;

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= rates;
    end
  end

  always_comb begin
    if (!active) begin
      pending_valid_next = 1'b0;
    end else if (rate_we) begin
      pending_valid_next = 1'b1;
    end else if (take && started && apply_next) begin
      pending_valid_next = 1'b0;
    end else begin
      pending_valid_next = pending_valid;
    end
  end

  assign pending_index_next = rate_we ? rates.apply_index : pending.apply_index;
  assign index_ahead = sample.index + 16'(sample.valid);
  assign apply_match = pending_valid_next && index_ahead == pending_index_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      apply_next <= 1'b0;
    end else begin
      pending_valid <= pending_valid_next;
      apply_next <= apply_match;
    end
  end

  // RATES IN USE
  // The first sample after a start can come in the same cycle as the enable, so it
  // takes the initial rates straight from the settings.
  link_rates_t rate_now;

  always_comb begin
    if (!started) begin
      rate_now.apply_index = '0;
      rate_now.carrier = cfg.carrier_rate_init;
      rate_now.code = cfg.code_rate_init;
      rate_now.tone_a = cfg.tone_a_rate_init;
      rate_now.tone_b = cfg.tone_b_rate_init;
    end else if (apply_next) begin
      rate_now = pending;
    end else begin
      rate_now = rates_in_use;
    end
  end

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rates_in_use <= '0;
    end else if (clear) begin
      rates_in_use <= '0;
    end else begin
      rates_in_use <= rate_now;
    end
  end

  // NCOS
  logic [FRAC_BITS-1:0]  carrier_frac;
  logic [CYCLE_BITS-1:0] carrier_cycles;
  logic [FRAC_BITS-1:0]  code_frac;
  logic [CYCLE_BITS-1:0] code_cycles;
  logic                  code_carry;
  logic [FRAC_BITS-1:0]  tone_a_frac;
  logic [CYCLE_BITS-1:0] tone_a_cycles;
  logic                  tone_a_carry;
  logic [FRAC_BITS-1:0]  tone_b_frac;
  logic [CYCLE_BITS-1:0] tone_b_cycles;
  logic                  tone_b_carry;

  nco u_carrier_nco (
    .clk          (step_clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .step         (1'b1),
    .rate         (rate_now.carrier),
    .load         (1'b0),
    .load_frac    ('0),
    .load_cycles  ('0),
    .load_carry   (1'b0),
    .frac         (carrier_frac),
    .cycles       (),
    .carry        (),
    .phase_cycles (carrier_cycles)
  );

  nco u_code_nco (
    .clk          (step_clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .step         (1'b1),
    .rate         (rate_now.code),
    .load         (1'b0),
    .load_frac    ('0),
    .load_cycles  ('0),
    .load_carry   (1'b0),
    .frac         (code_frac),
    .cycles       (code_cycles),
    .carry        (code_carry),
    .phase_cycles ()
  );

  nco u_tone_a_nco (
    .clk          (step_clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .step         (1'b1),
    .rate         (rate_now.tone_a),
    .load         (1'b0),
    .load_frac    ('0),
    .load_cycles  ('0),
    .load_carry   (1'b0),
    .frac         (tone_a_frac),
    .cycles       (tone_a_cycles),
    .carry        (tone_a_carry),
    .phase_cycles ()
  );

  nco u_tone_b_nco (
    .clk          (step_clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .step         (1'b1),
    .rate         (rate_now.tone_b),
    .load         (1'b0),
    .load_frac    ('0),
    .load_cycles  ('0),
    .load_carry   (1'b0),
    .frac         (tone_b_frac),
    .cycles       (tone_b_cycles),
    .carry        (tone_b_carry),
    .phase_cycles ()
  );

  // PN CODE
  // The first sample loads the seed and zero chips into the state it sees.
  logic [9:0] lfsr;
  logic [2:0] chips;
  logic [9:0] lfsr_now;
  logic [2:0] chips_now;

  pn_code u_pn_code (
    .clk        (step_clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .seed       (cfg.pn_seed),
    .step       (1'b1),
    .half_chip  (code_carry),
    .count_odd  (code_cycles[0]),
    .load       (!started),
    .load_lfsr  (cfg.pn_seed),
    .load_chips (3'b000),
    .lfsr       (lfsr),
    .chips      (chips)
  );

  assign lfsr_now = started ? lfsr : cfg.pn_seed;
  assign chips_now = started ? chips : 3'b000;

  // INTEGRATION TIMER
  logic [15:0] period_count;     // samples taken in this period
  logic [15:0] count_next;
  logic        period_end;
  logic [15:0] next_apply_index;

  assign count_next = period_count + 16'd1;
  assign period_end = count_next == cfg.int_len;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      period_count <= '0;
      next_apply_index <= '0;
    end else if (clear) begin
      started <= 1'b0;
      period_count <= '0;
      next_apply_index <= '0;
    end else begin
      started <= 1'b1;
      if (period_end) begin
        period_count <= '0;
        next_apply_index <= sample.index + cfg.int_len + 16'd1;
      end else begin
        period_count <= count_next;
      end
    end
  end

  // MIXERS
  logic signed [SAMPLE_BITS-1:0]   table_i;
  logic signed [SAMPLE_BITS-1:0]   table_q;
  logic signed [SAMPLE_BITS:0]     table_sum;
  logic signed [BASEBAND_BITS-1:0] carrier_i;
  logic signed [BASEBAND_BITS-1:0] carrier_q;
  logic signed [BASEBAND_BITS-1:0] tone_a_i;
  logic signed [BASEBAND_BITS-1:0] tone_a_q;
  logic signed [BASEBAND_BITS-1:0] tone_b_i;
  logic signed [BASEBAND_BITS-1:0] tone_b_q;

  always_ff @(posedge pipe_clk) begin
    table_i <= sample.i;
    table_q <= sample.q;
    table_sum <= {sample.i[SAMPLE_BITS-1], sample.i} + {sample.q[SAMPLE_BITS-1], sample.q};
  end

  mixer u_carrier_mixer (
    .clk        (pipe_clk),
    .sample_i   (table_i),
    .sample_q   (table_q),
    .sample_sum (table_sum),
    .phase      (carrier_frac[FRAC_BITS-1 -: 6]),
    .baseband_i (carrier_i),
    .baseband_q (carrier_q)
  );

  mixer u_tone_a_mixer (
    .clk        (pipe_clk),
    .sample_i   (table_i),
    .sample_q   (table_q),
    .sample_sum (table_sum),
    .phase      (tone_a_frac[FRAC_BITS-1 -: 6]),
    .baseband_i (tone_a_i),
    .baseband_q (tone_a_q)
  );

  mixer u_tone_b_mixer (
    .clk        (pipe_clk),
    .sample_i   (table_i),
    .sample_q   (table_q),
    .sample_sum (table_sum),
    .phase      (tone_b_frac[FRAC_BITS-1 -: 6]),
    .baseband_i (tone_b_i),
    .baseband_q (tone_b_q)
  );

  // CHIPS AND PERIOD END ALONG THE MIXER STAGES
  logic       table_last;
  logic [2:0] table_chips;
  logic       product_last;
  logic [2:0] product_chips;
  logic [2:0] baseband_chips;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_last <= 1'b0;
      table_chips <= '0;
      product_last <= 1'b0;
      product_chips <= '0;
      baseband_last <= 1'b0;
      baseband_chips <= '0;
    end else begin
      table_last <= period_end;
      table_chips <= chips_now;
      product_last <= table_last;
      product_chips <= table_chips;
      baseband_last <= product_last;
      baseband_chips <= product_chips;
    end
  end

  // CORRELATORS
  correlator u_early (
    .accumulate_clk (accumulate_clk),
    .dump_clk       (dump_clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .last           (baseband_last),
    .negate         (baseband_chips[2]),
    .baseband_i     (carrier_i),
    .baseband_q     (carrier_q),
    .dump_i         (dump.early_i),
    .dump_q         (dump.early_q)
  );

  correlator u_prompt (
    .accumulate_clk (accumulate_clk),
    .dump_clk       (dump_clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .last           (baseband_last),
    .negate         (baseband_chips[1]),
    .baseband_i     (carrier_i),
    .baseband_q     (carrier_q),
    .dump_i         (dump.prompt_i),
    .dump_q         (dump.prompt_q)
  );

  correlator u_late (
    .accumulate_clk (accumulate_clk),
    .dump_clk       (dump_clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .last           (baseband_last),
    .negate         (baseband_chips[0]),
    .baseband_i     (carrier_i),
    .baseband_q     (carrier_q),
    .dump_i         (dump.late_i),
    .dump_q         (dump.late_q)
  );

  correlator u_tone_a (
    .accumulate_clk (accumulate_clk),
    .dump_clk       (dump_clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .last           (baseband_last),
    .negate         (1'b0),
    .baseband_i     (tone_a_i),
    .baseband_q     (tone_a_q),
    .dump_i         (dump.tone_a_i),
    .dump_q         (dump.tone_a_q)
  );

  correlator u_tone_b (
    .accumulate_clk (accumulate_clk),
    .dump_clk       (dump_clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .last           (baseband_last),
    .negate         (1'b0),
    .baseband_i     (tone_b_i),
    .baseband_q     (tone_b_q),
    .dump_i         (dump.tone_b_i),
    .dump_q         (dump.tone_b_q)
  );

  // DUMP COUNT AND APPLY INDEX
  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_count <= '0;
      dump_apply_index <= '0;
    end else if (clear) begin
      dump_count <= '0;
      dump_apply_index <= '0;
    end else begin
      dump_count <= dump_count + 16'd1;
      dump_apply_index <= next_apply_index;
    end
  end

  // DUMP MEMORY
  // The word goes in with the strobe, after the count has moved on, so its number is
  // one below the count.
  logic [8:0] dump_number;

  assign dump_number = dump_count[8:0] - 9'd1;

  dump_memory u_dump_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (dump_strobe && !freeze),
    .write_addr (dump_number),
    .write_data ({dump.prompt_q, dump.prompt_i, dump_number[7:0]}),
    .refuse     (soft_rst || freeze),
    .host_req   (host_req),
    .host_rsp   (host_rsp),
    .bist       (bist),
    .bist_dout  (bist_dout)
  );

  // EPOCH LATCH
  logic [CYCLE_BITS-1:0] epoch_carrier_cycles;
  logic [FRAC_BITS-1:0]  epoch_carrier_frac;

  always_ff @(posedge latch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_carrier_cycles <= '0;
      epoch_carrier_frac <= '0;
      epoch_state <= '0;
    end else if (clear) begin
      epoch_carrier_cycles <= '0;
      epoch_carrier_frac <= '0;
      epoch_state <= '0;
    end else begin
      epoch_carrier_cycles <= carrier_cycles;
      epoch_carrier_frac <= carrier_frac;
      epoch_state.code.cycles <= code_cycles;
      epoch_state.code.frac <= code_frac;
      epoch_state.carry <= code_carry;
      epoch_state.lfsr <= lfsr_now;
      epoch_state.chips <= chips_now;
      epoch_state.tone_a.cycles <= tone_a_cycles;
      epoch_state.tone_a.frac <= tone_a_frac;
      epoch_state.tone_a_carry <= tone_a_carry;
      epoch_state.tone_b.cycles <= tone_b_cycles;
      epoch_state.tone_b.frac <= tone_b_frac;
      epoch_state.tone_b_carry <= tone_b_carry;
    end
  end

  // The code and tone phases add the pending carry to the raw latched state.
  assign epoch_phases.carrier.cycles = epoch_carrier_cycles;
  assign epoch_phases.carrier.frac = epoch_carrier_frac;
  assign epoch_phases.code.cycles = epoch_state.code.cycles + CYCLE_BITS'(epoch_state.carry);
  assign epoch_phases.code.frac = epoch_state.code.frac;
  assign epoch_phases.tone_a.cycles = epoch_state.tone_a.cycles + CYCLE_BITS'(epoch_state.tone_a_carry);
  assign epoch_phases.tone_a.frac = epoch_state.tone_a.frac;
  assign epoch_phases.tone_b.cycles = epoch_state.tone_b.cycles + CYCLE_BITS'(epoch_state.tone_b_carry);
  assign epoch_phases.tone_b.frac = epoch_state.tone_b.frac;

endmodule
