// Sample-level reference model of the transponder core.
package xpdr_model_pkg;

  // TESTBENCH TYPES
  typedef struct {
    bit enable;
    bit loop_closed;
    int unsigned int_len;
    bit [31:0] carrier_rate_init, code_rate_init, tone_a_rate_init, tone_b_rate_init;
    bit [31:0] tone_a_ratio, tone_b_ratio, code_ratio;
    shortint carrier_kp, carrier_ki, code_k;
    bit [9:0] pn_seed;
  } link_settings_t;

  typedef struct {
    longint early_i, early_q, prompt_i, prompt_q, late_i, late_q;
    longint tone_a_i, tone_a_q, tone_b_i, tone_b_q;
    int unsigned dump_count;                 // count before the increment
    bit [15:0] apply_index;
  } dump_rec_t;

  typedef struct {
    bit [31:0] carrier, code, tone_a, tone_b;
  } rates_rec_t;

  typedef struct {
    bit [47:0] carrier, code, tone_a, tone_b;
  } phases_rec_t;

  // MODEL STATE TYPES
  typedef struct {
    bit [15:0] cycles;
    bit carry;
    bit [31:0] frac;
  } model_nco_t;

  typedef struct {
    bit [15:0] cycles;
    bit [2:0] carry;
    bit [61:0] frac;
  } model_wide_nco_t;

  typedef struct {
    model_nco_t code, tone_a, tone_b;
    bit [9:0] lfsr;
    bit early, prompt, late;
  } model_code_t;

  typedef struct {
    bit valid;
    bit [15:0] apply_index;
    bit [63:0] carrier;                      // upper half used by the return only
    bit [31:0] code, tone_a, tone_b;
  } model_rate_write_t;

  typedef struct {
    int sample_number;
    phases_rec_t link[4];
    phases_rec_t return_phases;
    shortint carrier_error[4], tone_a_residual[4], tone_b_residual[4];
    bit realign;
    bit [1:0] select;
  } model_meas_input_t;

  typedef struct {
    int sample_number;
    bit [15:0] count;
    bit realign;
    phases_rec_t link[4];
    phases_rec_t local_phases;
  } model_epoch_t;

  localparam real MODEL_PI = 3.14159265358979323846;
  localparam int MODEL_HISTORY = 64;

  // TABLES
  function automatic int cos_lut(int n);
    return int'(63.0 * $cos(2.0 * MODEL_PI * (real'(n & 63) + 0.5) / 64.0));
  endfunction

  function automatic int sin_lut(int n);
    return int'(63.0 * $sin(2.0 * MODEL_PI * (real'(n & 63) + 0.5) / 64.0));
  endfunction

  function automatic int atan_step(int k);
    return int'($atan(2.0 ** (-k)) / (2.0 * MODEL_PI) * 65536.0);
  endfunction

  // CORDIC
  function automatic longint wrap21(longint v);
    return (v <<< 43) >>> 43;
  endfunction

  function automatic bit in_range18(longint v);
    return v >= -(64'sd1 <<< 17) && v < (64'sd1 <<< 17);
  endfunction

  function automatic shortint cordic_angle(longint x, longint y);
    longint xs, ys, x_old;
    bit [15:0] z = 16'h0000;
    int s = 0;

    while (!(in_range18(x >>> s) && in_range18(y >>> s)))
      s++;
    xs = x >>> s;
    ys = y >>> s;

    if (xs < 0) begin
      xs = -xs;
      ys = -ys;
      z = 16'h8000;
    end

    for (int k = 0; k < 16; k++) begin
      x_old = xs;
      if (ys >= 0) begin
        xs = wrap21(xs + (ys >>> k));
        ys = wrap21(ys - (x_old >>> k));
        z = z + 16'(atan_step(k));
      end else begin
        xs = wrap21(xs - (ys >>> k));
        ys = wrap21(ys + (x_old >>> k));
        z = z - 16'(atan_step(k));
      end
    end
    return shortint'(z);
  endfunction

  // CODE DISCRIMINATOR
  function automatic longint envelope(longint i, longint q);
    longint a = (i < 0) ? -i : i;
    longint b = (q < 0) ? -q : q;
    return (a > b) ? a + (b >> 1) : b + (a >> 1);
  endfunction

  function automatic shortint code_discriminator(longint ei, longint eq, longint li, longint lq);
    longint early = envelope(ei, eq);
    longint late = envelope(li, lq);
    longint diff = early - late;
    longint magnitude = (diff < 0) ? -diff : diff;
    longint quotient;

    if (early + late == 0)
      return 0;
    quotient = (magnitude <<< 15) / (early + late);
    if (quotient > 32767)
      quotient = 32767;
    return shortint'((diff < 0) ? -quotient : quotient);
  endfunction

  // NCO AND CODE STEPS
  function automatic bit [47:0] nco_phase(model_nco_t n);
    return {n.cycles + 16'(n.carry), n.frac};
  endfunction

  function automatic bit [47:0] wide_nco_phase(model_wide_nco_t n);
    return {n.cycles + 16'(n.carry), n.frac[61:30]};
  endfunction

  function automatic model_nco_t nco_next(model_nco_t n, bit [31:0] rate);
    model_nco_t r;
    bit [32:0] sum = {1'b0, n.frac} + {1'b0, rate};
    r.frac = sum[31:0];
    r.cycles = n.cycles + 16'(n.carry);
    r.carry = sum[32];
    return r;
  endfunction

  function automatic model_wide_nco_t wide_nco_next(model_wide_nco_t n, bit [63:0] rate);
    model_wide_nco_t r;
    bit [63:0] sum = {2'b00, n.frac} + {2'b00, rate[61:0]};
    r.frac = sum[61:0];
    r.cycles = n.cycles + 16'(n.carry);
    r.carry = 3'(sum[62]);
    return r;
  endfunction

  // Chip register and LFSR move on the sample that carries a half-chip carry.
  function automatic model_code_t code_next(model_code_t s, bit [31:0] code_rate, bit [31:0] tone_a_rate,
                                            bit [31:0] tone_b_rate);
    model_code_t r = s;
    bit [15:0] half_chips = s.code.cycles + 16'(s.code.carry);

    if (s.code.carry) begin
      r.late = s.prompt;
      r.prompt = s.early;
      r.early = s.lfsr[0];
      if (!half_chips[0])
        r.lfsr = {s.lfsr[0] ^ s.lfsr[3], s.lfsr[9:1]};
    end

    r.code = nco_next(s.code, code_rate);
    r.tone_a = nco_next(s.tone_a, tone_a_rate);
    r.tone_b = nco_next(s.tone_b, tone_b_rate);
    return r;
  endfunction

  // MODEL
  class xpdr_model;
    link_settings_t link_cfg[4];
    bit epoch_source;
    int unsigned epoch_period;
    bit return_enable;
    bit [1:0] return_select;
    bit [31:0] turnaround, code_to_wl;

    local int n_links;
    local int cos_table[64], sin_table[64];

    // sample bus
    local int sample_total;
    local bit [15:0] sample_index;
    local int unsigned epoch_counter;

    // links
    local bit running[4];
    local model_nco_t carrier_nco[4];
    local model_code_t code[4];
    local longint acc[4][10];
    local int unsigned timer[4];
    local bit [15:0] dump_count[4];
    local rates_rec_t rates[4];
    local bit [31:0] carrier_init_taken[4];  // CARRIER_RATE_INIT as the link took it at its enable
    local model_rate_write_t rate_pending[4], rate_staged[4];
    local dump_rec_t dumps[4][$];

    // loop unit
    local bit [31:0] carrier_int[4];
    local shortint carrier_err[4], code_err[4], tone_a_res[4], tone_b_res[4];
    local bit update_open[4];                // dump of the last sample, nothing written yet
    local shortint prior_err[4][4];          // errors and residuals before that dump

    // return generator
    local model_wide_nco_t return_carrier;
    local model_code_t return_code;
    local model_rate_write_t return_rates, return_pending, return_staged;
    local int return_staged_link;
    local bit realign_armed;
    local int dac_i[$], dac_q[$];

    // phase measurement
    local bit [63:0] candidates[2][512];
    local bit [15:0] epoch_count;
    local bit [63:0] results[$];
    local model_epoch_t epochs[$];
    local model_meas_input_t history[$];

    function new(int num_links);
      n_links = (num_links > 4) ? 4 : num_links;
      for (int n = 0; n < 64; n++) begin
        cos_table[n] = cos_lut(n);
        sin_table[n] = sin_lut(n);
      end
      for (int k = 0; k < 4; k++) begin
        link_cfg[k] = '{default: 0};
        clear_link(k);
        carrier_err[k] = 0;
        code_err[k] = 0;
        tone_a_res[k] = 0;
        tone_b_res[k] = 0;
      end
      return_carrier = '{default: 0};
      return_code = '{default: 0};
      return_rates = '{default: 0};
      return_pending = '{default: 0};
      return_staged = '{default: 0};
      return_staged_link = 0;
      realign_armed = 0;
      foreach (candidates[b, w])
        candidates[b][w] = '0;
      sample_total = 0;
      sample_path_reset();
      meas_reset();
    endfunction

    // RESETS AND HOST WRITES
    function void sample_path_reset();
      sample_index = 0;
      epoch_counter = 0;
    endfunction

    // A link that stops on the sample after its dump stops inside the loop update, before
    // anything of that dump is written. The dump is then dropped: the link and the return get
    // no rates from it, and the errors and residuals keep their earlier values. A testbench
    // must keep other stops out of the 64 samples that follow a dump of the link.
    local function void clear_link(int k);
      if (update_open[k]) begin
        carrier_err[k] = prior_err[k][0];
        code_err[k] = prior_err[k][1];
        tone_a_res[k] = prior_err[k][2];
        tone_b_res[k] = prior_err[k][3];
        if (return_staged.valid && return_staged_link == k)
          return_staged.valid = 0;
        update_open[k] = 0;
      end
      running[k] = 0;
      carrier_nco[k] = '{default: 0};
      code[k] = '{default: 0};
      for (int a = 0; a < 10; a++)
        acc[k][a] = 0;
      timer[k] = 0;
      dump_count[k] = 0;
      rates[k] = '{default: 0};
      carrier_init_taken[k] = 0;
      rate_pending[k] = '{default: 0};
      rate_staged[k] = '{default: 0};
      carrier_int[k] = 0;
    endfunction

    function void link_reset(int k);
      if (k < 0 || k > 3)
        return;
      clear_link(k);
      dumps[k].delete();
    endfunction

    function void meas_reset();
      epoch_count = 0;
      results.delete();
    endfunction

    function void arm_realign();
      realign_armed = 1;
    endfunction

    function bit realign_pending();
      return realign_armed && return_enable;
    endfunction

    // Two copies whose returns agree give the same DAC samples from now on.
    function bit same_return(xpdr_model other);
      return return_enable == other.return_enable && return_select == other.return_select
             && turnaround == other.turnaround && realign_armed == other.realign_armed
             && return_carrier == other.return_carrier && return_code == other.return_code
             && return_rates == other.return_rates && return_pending == other.return_pending
             && return_staged == other.return_staged;
    endfunction

    function void write_candidate(int sram_b, int word, bit [63:0] value);
      candidates[sram_b != 0][word & 511] = value;
    endfunction

    // LINK
    local function void start_link(int k);
      clear_link(k);
      dumps[k].delete();
      running[k] = 1;
      rates[k].carrier = link_cfg[k].carrier_rate_init;
      carrier_init_taken[k] = link_cfg[k].carrier_rate_init;
      rates[k].code = link_cfg[k].code_rate_init;
      rates[k].tone_a = link_cfg[k].tone_a_rate_init;
      rates[k].tone_b = link_cfg[k].tone_b_rate_init;
      code[k].lfsr = link_cfg[k].pn_seed;
    endfunction

    local function phases_rec_t link_phase_set(int k);
      phases_rec_t p;
      p.carrier = nco_phase(carrier_nco[k]);
      p.code = nco_phase(code[k].code);
      p.tone_a = nco_phase(code[k].tone_a);
      p.tone_b = nco_phase(code[k].tone_b);
      return p;
    endfunction

    local function void mix(int i, int q, bit [31:0] frac, output longint bb_i, output longint bb_q);
      int c = cos_table[frac[31:26]];
      int s = sin_table[frac[31:26]];
      bb_i = longint'((i * c + q * s) >>> 6);
      bb_q = longint'((q * c - i * s) >>> 6);
    endfunction

    local function void step_link(int k, int i, int q, bit [15:0] index);
      longint bb[6];
      longint sign_early, sign_prompt, sign_late;
      bit [15:0] period = link_cfg[k].int_len[15:0];

      mix(i, q, carrier_nco[k].frac, bb[0], bb[1]);
      mix(i, q, code[k].tone_a.frac, bb[2], bb[3]);
      mix(i, q, code[k].tone_b.frac, bb[4], bb[5]);

      sign_early = code[k].early ? -1 : 1;
      sign_prompt = code[k].prompt ? -1 : 1;
      sign_late = code[k].late ? -1 : 1;
      acc[k][0] += sign_early * bb[0];
      acc[k][1] += sign_early * bb[1];
      acc[k][2] += sign_prompt * bb[0];
      acc[k][3] += sign_prompt * bb[1];
      acc[k][4] += sign_late * bb[0];
      acc[k][5] += sign_late * bb[1];
      for (int a = 0; a < 4; a++)
        acc[k][6 + a] += bb[2 + a];
      for (int a = 0; a < 10; a++)
        acc[k][a] = (acc[k][a] <<< 36) >>> 36;

      carrier_nco[k] = nco_next(carrier_nco[k], rates[k].carrier);
      code[k] = code_next(code[k], rates[k].code, rates[k].tone_a, rates[k].tone_b);

      if (timer[k] + 1 >= 32'(period)) begin
        timer[k] = 0;
        dump(k, index + 16'd1 + period);
      end else begin
        timer[k]++;
      end
    endfunction

    local function void dump(int k, bit [15:0] apply_index);
      dump_rec_t d;
      d.early_i = acc[k][0];
      d.early_q = acc[k][1];
      d.prompt_i = acc[k][2];
      d.prompt_q = acc[k][3];
      d.late_i = acc[k][4];
      d.late_q = acc[k][5];
      d.tone_a_i = acc[k][6];
      d.tone_a_q = acc[k][7];
      d.tone_b_i = acc[k][8];
      d.tone_b_q = acc[k][9];
      d.dump_count = 32'(dump_count[k]);
      d.apply_index = apply_index;
      dumps[k].push_back(d);
      dump_count[k]++;
      for (int a = 0; a < 10; a++)
        acc[k][a] = 0;
      loop_update(k, d);
    endfunction

    // LOOP UNIT
    local function void loop_update(int k, dump_rec_t d);
      shortint c_err = cordic_angle(d.prompt_i, d.prompt_q);
      shortint d_err = code_discriminator(d.early_i, d.early_q, d.late_i, d.late_q);
      bit [31:0] integ, carrier_rate;
      bit [63:0] product;
      model_rate_write_t w;

      update_open[k] = 1;
      prior_err[k] = '{carrier_err[k], code_err[k], tone_a_res[k], tone_b_res[k]};
      integ = carrier_int[k] + 32'(int'(link_cfg[k].carrier_ki) * int'(c_err));
      carrier_int[k] = integ;
      carrier_rate = carrier_init_taken[k] + integ + 32'(int'(link_cfg[k].carrier_kp) * int'(c_err));

      w.valid = 1;
      w.apply_index = d.apply_index;
      product = {32'b0, carrier_rate} * {32'b0, link_cfg[k].code_ratio};
      w.code = product[61:30] + 32'(int'(link_cfg[k].code_k) * int'(d_err));
      product = {32'b0, carrier_rate} * {32'b0, link_cfg[k].tone_a_ratio};
      w.tone_a = product[61:30];
      product = {32'b0, carrier_rate} * {32'b0, link_cfg[k].tone_b_ratio};
      w.tone_b = product[61:30];

      carrier_err[k] = c_err;
      code_err[k] = d_err;

      if (link_cfg[k].loop_closed) begin
        w.carrier = {32'b0, carrier_rate};
        rate_staged[k] = w;
        if (return_enable && return_select == 2'(k)) begin
          w.carrier = {32'b0, carrier_rate} * {32'b0, turnaround};
          return_staged = w;
          return_staged_link = k;
        end
      end

      tone_a_res[k] = cordic_angle(d.tone_a_i, d.tone_a_q);
      tone_b_res[k] = cordic_angle(d.tone_b_i, d.tone_b_q);
    endfunction

    // Rates written at a dump move into the pending register one sample later. In the chip the
    // write lands tens of cycles after the dump, so the previous pending rates, due on the sample
    // right after the dump, are used first.
    local function void take_rates(bit [15:0] index);
      for (int k = 0; k < n_links; k++) begin
        if (!running[k])
          continue;
        if (rate_pending[k].valid && rate_pending[k].apply_index == index) begin
          rates[k].carrier = rate_pending[k].carrier[31:0];
          rates[k].code = rate_pending[k].code;
          rates[k].tone_a = rate_pending[k].tone_a;
          rates[k].tone_b = rate_pending[k].tone_b;
          rate_pending[k].valid = 0;
        end
        if (rate_staged[k].valid) begin
          rate_pending[k] = rate_staged[k];
          rate_staged[k].valid = 0;
        end
      end

      if (return_pending.valid && return_pending.apply_index == index) begin
        return_rates = return_pending;
        return_pending.valid = 0;
      end
      if (return_staged.valid) begin
        return_pending = return_staged;
        return_staged.valid = 0;
      end
    endfunction

    // RETURN GENERATOR
    local function phases_rec_t return_phase_set();
      phases_rec_t p;
      p.carrier = wide_nco_phase(return_carrier);
      p.code = nco_phase(return_code.code);
      p.tone_a = nco_phase(return_code.tone_a);
      p.tone_b = nco_phase(return_code.tone_b);
      return p;
    endfunction

    local function void step_return(output int out_i, output int out_q);
      int b;
      int c = cos_table[return_carrier.frac[61:56]];
      int s = sin_table[return_carrier.frac[61:56]];

      if (!return_enable) begin
        out_i = 0;
        out_q = 0;
        return;
      end

      b = (return_code.prompt ? -128 : 128) + (cos_table[return_code.tone_a.frac[31:26]] >>> 1)
          + (cos_table[return_code.tone_b.frac[31:26]] >>> 1);
      out_i = (b * c) >>> 5;
      out_q = (b * s) >>> 5;

      return_carrier = wide_nco_next(return_carrier, return_rates.carrier);
      return_code = code_next(return_code, return_rates.code, return_rates.tone_a, return_rates.tone_b);
    endfunction

    // PHASE MEASUREMENT
    local function phases_rec_t effective_local(model_meas_input_t m, bit realign);
      phases_rec_t p = m.return_phases;
      if (realign) begin
        p.code = m.link[m.select].code;
        p.tone_a = m.link[m.select].tone_a;
        p.tone_b = m.link[m.select].tone_b;
      end
      return p;
    endfunction

    local function void score(model_meas_input_t m, bit realign, bit [15:0] count, output bit [63:0] words[$]);
      phases_rec_t loc = effective_local(m, realign);
      words = {};
      for (int k = 0; k < n_links; k++) begin
        bit [47:0] rx_carrier, rx_tone_a, rx_tone_b, d_carrier, d_code, d_tone_a, d_tone_b, wide_lane;
        bit [63:0] range_product;
        bit [31:0] code_range, error, magnitude, best_score;
        bit [7:0] best_index;

        rx_carrier = m.link[k].carrier + (48'(m.carrier_error[k]) << 16);
        rx_tone_a = m.link[k].tone_a + (48'(m.tone_a_residual[k]) << 16);
        rx_tone_b = m.link[k].tone_b + (48'(m.tone_b_residual[k]) << 16);
        d_carrier = rx_carrier - loc.carrier;
        d_code = m.link[k].code - loc.code;
        d_tone_a = rx_tone_a - loc.tone_a;
        d_tone_b = rx_tone_b - loc.tone_b;
        wide_lane = d_tone_a - d_tone_b;

        range_product = 64'(longint'(signed'(d_code[47:16])) * longint'(signed'(code_to_wl)));
        code_range = range_product[55:24];

        best_score = '1;
        best_index = 0;
        for (int c = 0; c < 256; c++) begin
          bit [63:0] cand = candidates[k / 2][(k % 2) * 256 + c];
          error = code_range - ((cand[63:32] << 16) + {16'b0, wide_lane[31:16]} + cand[31:0]);
          magnitude = error[31] ? -error : error;
          if (c == 0 || magnitude < best_score) begin
            best_score = magnitude;
            best_index = 8'(c);
          end
        end

        words.push_back({count, 6'b0, 2'(k), best_index, best_score});
        words.push_back({16'b0, d_carrier});
        words.push_back({16'b0, d_code});
        words.push_back({16'b0, wide_lane});
      end
    endfunction

    // SAMPLES
    // The residuals and carrier errors in a measurement are those of the last dump before the
    // epoch sample. The chip takes them tens of cycles after the dump, so a testbench must keep
    // epochs out of the 64 samples that follow a dump, where the outcome depends on timing.
    function void push_sample(int i, int q, bit pps_epoch = 0);
      int si = (i <<< 22) >>> 22;
      int sq = (q <<< 22) >>> 22;
      bit [15:0] index = sample_index;
      bit epoch;
      model_meas_input_t m;
      model_code_t latched[4];
      int out_i, out_q;

      if (epoch_source)
        epoch = epoch_counter + 1 >= epoch_period;
      else
        epoch = pps_epoch;

      // link enables
      for (int k = 0; k < 4; k++) begin
        if (k >= n_links || !link_cfg[k].enable) begin
          if (running[k])
            clear_link(k);
        end else if (!running[k]) begin
          start_link(k);
        end
      end

      take_rates(index);
      foreach (update_open[k])
        update_open[k] = 0;

      // state before the step
      m.sample_number = sample_total;
      for (int k = 0; k < 4; k++) begin
        m.link[k] = running[k] ? link_phase_set(k) : '{default: 0};
        latched[k] = running[k] ? code[k] : '{default: 0};
        m.carrier_error[k] = carrier_err[k];
        m.tone_a_residual[k] = tone_a_res[k];
        m.tone_b_residual[k] = tone_b_res[k];
      end
      m.return_phases = return_phase_set();
      m.realign = realign_armed && return_enable;
      m.select = return_select;
      history.push_back(m);
      if (history.size() > MODEL_HISTORY)
        void'(history.pop_front());

      for (int k = 0; k < n_links; k++)
        if (running[k])
          step_link(k, si, sq, index);

      // The loaded state stands for the state before this sample's step, so the output and the
      // local phases of the epoch sample already follow the link.
      if (epoch && realign_armed && return_enable) begin
        return_code = latched[return_select];
        realign_armed = 0;
      end
      if (epoch)
        measure(m, m.realign);
      step_return(out_i, out_q);
      dac_i.push_back(out_i);
      dac_q.push_back(out_q);

      // sample bus counters
      sample_index++;
      sample_total++;
      if (epoch_counter + 1 >= epoch_period)
        epoch_counter = 0;
      else
        epoch_counter++;
    endfunction

    // Every epoch is scored. Epochs closer together than one scoring pass are overruns in the
    // chip, so a testbench must space them further apart.
    local function void measure(model_meas_input_t m, bit realign);
      model_epoch_t e;
      bit [63:0] words[$];

      e.sample_number = m.sample_number;
      e.count = epoch_count;
      e.realign = realign;
      e.link = m.link;
      e.local_phases = effective_local(m, realign);
      epochs.push_back(e);

      score(m, realign, epoch_count, words);
      foreach (words[w])
        results.push_back(words[w]);
      epoch_count++;
    endfunction

    // OBSERVATIONS
    function int num_dumps(int k);
      return dumps[k].size();
    endfunction

    function dump_rec_t get_dump(int k, int n);
      dump_rec_t d = '{default: 0};
      if (n < 0 || n >= dumps[k].size()) begin
        $error("xpdr_model: link %0d has no dump %0d", k, n);
        return d;
      end
      return dumps[k][n];
    endfunction

    function rates_rec_t rates_in_use(int k);
      return rates[k];
    endfunction

    function shortint carrier_error(int k);
      return carrier_err[k];
    endfunction

    function shortint code_error(int k);
      return code_err[k];
    endfunction

    function shortint tone_a_residual(int k);
      return tone_a_res[k];
    endfunction

    function shortint tone_b_residual(int k);
      return tone_b_res[k];
    endfunction

    function int num_dac();
      return dac_i.size();
    endfunction

    function void get_dac(int n, output int i, output int q);
      i = 0;
      q = 0;
      if (n < 0 || n >= dac_i.size()) begin
        $error("xpdr_model: no DAC sample %0d", n);
        return;
      end
      i = dac_i[n];
      q = dac_q[n];
    endfunction

    function int num_results();
      return results.size();
    endfunction

    function bit [63:0] get_result(int n);
      if (n < 0 || n >= results.size()) begin
        $error("xpdr_model: no result word %0d", n);
        return '0;
      end
      return results[n];
    endfunction

    function int num_epochs();
      return epochs.size();
    endfunction

    function int epoch_sample(int n);
      if (n < 0 || n >= epochs.size()) begin
        $error("xpdr_model: no epoch %0d", n);
        return -1;
      end
      return epochs[n].sample_number;
    endfunction

    function phases_rec_t link_phases(int k, int epoch_n);
      phases_rec_t p = '{default: 0};
      if (epoch_n < 0 || epoch_n >= epochs.size()) begin
        $error("xpdr_model: no epoch %0d", epoch_n);
        return p;
      end
      return epochs[epoch_n].link[k];
    endfunction

    function phases_rec_t local_phases(int epoch_n);
      phases_rec_t p = '{default: 0};
      if (epoch_n < 0 || epoch_n >= epochs.size()) begin
        $error("xpdr_model: no epoch %0d", epoch_n);
        return p;
      end
      return epochs[epoch_n].local_phases;
    endfunction

    // An epoch of the model near the sample is taken as the one being moved, so its count and
    // realignment apply. Otherwise the sample is scored as a new epoch.
    function void score_epoch_at(int sample_number, output bit [63:0] words[$]);
      bit [15:0] count = epoch_count;
      bit realign;
      int h = -1;

      words = {};
      foreach (history[n])
        if (history[n].sample_number == sample_number)
          h = n;
      if (h < 0) begin
        $error("xpdr_model: sample %0d is outside the history", sample_number);
        return;
      end

      realign = history[h].realign;
      for (int n = epochs.size() - 1; n >= 0; n--) begin
        int distance = epochs[n].sample_number - sample_number;
        if (distance < 0)
          distance = -distance;
        if (distance <= MODEL_HISTORY) begin
          count = epochs[n].count;
          realign = epochs[n].realign;
          break;
        end
        if (epochs[n].sample_number < sample_number - MODEL_HISTORY)
          break;
      end

      score(history[h], realign, count, words);
    endfunction
  endclass

endpackage
