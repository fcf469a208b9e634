`timescale 1ns/1ps

module rates_tb;
  import xpdr_model_pkg::*;

  // REGISTER MAP
  localparam int REG_CTRL        = 'h0001;
  localparam int REG_EPOCH_CTRL  = 'h0005;
  localparam int REG_RETURN_CTRL = 'h0007;
  localparam int REG_TURNAROUND  = 'h0008;
  localparam int REG_LINK_COUNT  = 'h000E;

  localparam int LINK_CTRL         = 'h00;
  localparam int LINK_CARRIER_INIT = 'h02;
  localparam int LINK_RATES        = 'h10;
  localparam int LINK_DUMP_COUNT   = 'h14;
  localparam int LINK_DUMP         = 'h20;

  function automatic int link_reg(int k, int offset);
    return 'h100 + 'h40 * k + offset;
  endfunction

  function automatic int dump_mem(int k);
    return 'h1000 + 'h400 * k;
  endfunction

  // PINS
  logic clk = 0;
  logic adc_clk = 0;
  logic rst_n = 1;
  logic pps = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [9:0] adc_i = '0;
  logic [9:0] adc_q = '0;
  logic spi_sck = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  wire dac_clk;
  wire [9:0] dac_i;
  wire [9:0] dac_q;
  wire spi_miso;
  wire irq;

  xpdr_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pps       (pps),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .adc_clk   (adc_clk),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .dac_clk   (dac_clk),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq)
  );

  // RESULTS
  string test_name = "";
  int errors = 0;
  int checks = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [%0t] %s", $realtime, msg);
  endfunction

  function automatic void check_eq(string what, bit [63:0] got, bit [63:0] expected);
    checks++;
    if (got !== expected) fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, expected));
  endfunction

  function automatic void check_true(string what, bit condition);
    checks++;
    if (!condition) fail(what);
  endfunction

  // CORE CLOCK
  // The half period is kept in whole picoseconds, so every rise falls where clk_rise
  // puts it and the bench can plan a host write against a given rise.
  real clk_period = 8.695;
  real clk_half = 4.348;
  int clk_count = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
    clk_half = real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(clk_half) clk = 1;
      #(clk_half) clk = 0;
    end
  end

  function automatic real clk_rise(int i);
    return real'(2 * i + 1) * clk_half;
  endfunction

  // number of the first clk rise after t
  function automatic int rise_after(real t);
    int i = (t < clk_half) ? 0 : $rtoi((t - clk_half) / (2.0 * clk_half));
    while (clk_rise(i) <= t) i++;
    while (i > 0 && clk_rise(i - 1) > t) i--;
    return i;
  endfunction

  always @(posedge clk) begin
    real off;
    off = $realtime - clk_rise(clk_count);
    if (off > 0.0005 || off < -0.0005) fail($sformatf("bench: clk rise %0d is %0.4f ns off its grid", clk_count, off));
    clk_count++;
  end

  // ADC CLOCK
  localparam real ADC_START = 3.3;
  int adc_edge = -1;

  initial begin
    #(ADC_START);
    forever begin
      adc_clk = 1;
      #(12.5);
      adc_clk = 0;
      #(12.5);
    end
  end

  function automatic real adc_rise(int e);
    return ADC_START + 25.0 * real'(e);
  endfunction

  function automatic int adc_after(real t);
    return (t < ADC_START) ? 0 : $rtoi((t - ADC_START) / 25.0) + 1;
  endfunction

  // INPUT SIGNAL
  // A carrier in noise, with no code, so the prompt correlator sees the carrier alone.
  bit [31:0] signal_rate = 0;
  bit [31:0] signal_phase = 0;
  int signal_amp = 0;
  int noise_amp = 0;
  bit [31:0] noise_state = 32'h2C5B_9E17;

  function automatic int noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    if (noise_amp == 0) return 0;
    return int'(noise_state % (2 * noise_amp + 1)) - noise_amp;
  endfunction

  function automatic int clamp10(real value);
    int v = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (v > 511) v = 511;
    if (v < -512) v = -512;
    return v;
  endfunction

  function automatic void next_sample(output int si, output int sq);
    real angle = 6.283185307179586 * real'(signal_phase) / 4294967296.0;
    si = clamp10(signal_amp * $cos(angle) + noise());
    sq = clamp10(signal_amp * $sin(angle) + noise());
    signal_phase += signal_rate;
  endfunction

  // ADC DRIVER
  // cap_i[e] and cap_q[e] hold what the chip captures on adc_clk rise e.
  int cap_i[$];
  int cap_q[$];

  always @(posedge adc_clk) begin
    int si, sq;
    adc_edge++;
    cap_i.push_back(int'($signed(adc_i)));
    cap_q.push_back(int'($signed(adc_q)));
    if (adc_rise(adc_edge) - $realtime > 0.0005 || $realtime - adc_rise(adc_edge) > 0.0005)
      fail($sformatf("bench: adc_clk rise %0d off its grid", adc_edge));
    next_sample(si, sq);
    #(2.0 + real'((adc_edge * 37) % 90) / 10.0);
    adc_i = 10'(si);
    adc_q = 10'(sq);
  end

  // SPI HOST
  localparam real SCK_HALF = 50.0;
  localparam real CS_GAP = 120.0;

  // The last bit of a one-word write is sampled this long after chip select falls.
  localparam real WRITE_LAST_RISE = 95.0 * SCK_HALF;

  real last_rise = 0.0;

  task automatic spi_frame(input bit out_bits[$], output bit in_bits[$]);
    in_bits.delete();
    spi_cs_n = 0;
    foreach (out_bits[b]) begin
      spi_mosi = out_bits[b];
      #(SCK_HALF);
      spi_sck = 1;
      last_rise = $realtime;
      in_bits.push_back(spi_miso === 1'b1);
      #(SCK_HALF);
      spi_sck = 0;
    end
    #(SCK_HALF);
    spi_cs_n = 1;
    spi_mosi = 0;
    #(CS_GAP);
  endtask

  function automatic void put_bits(ref bit bits[$], input bit [31:0] value, input int width);
    for (int b = width - 1; b >= 0; b--) bits.push_back(value[b]);
  endfunction

  task automatic spi_write(int addr, bit [31:0] data[$]);
    bit out_bits[$], in_bits[$];
    put_bits(out_bits, {1'b0, 15'(addr)}, 16);
    foreach (data[w]) put_bits(out_bits, data[w], 32);
    spi_frame(out_bits, in_bits);
  endtask

  task automatic spi_write1(int addr, bit [31:0] value);
    bit [31:0] data[$];
    data.push_back(value);
    spi_write(addr, data);
  endtask

  task automatic spi_read(int addr, int count, output bit [31:0] data[$]);
    bit out_bits[$], in_bits[$];
    data.delete();
    put_bits(out_bits, {1'b1, 15'(addr)}, 16);
    repeat (8 + 32 * count) out_bits.push_back(1'b0);
    spi_frame(out_bits, in_bits);
    for (int w = 0; w < count; w++) begin
      bit [31:0] value = 0;
      for (int b = 0; b < 32; b++) value = {value[30:0], in_bits[24 + 32 * w + b]};
      data.push_back(value);
    end
  endtask

  task automatic spi_read1(int addr, output bit [31:0] value);
    bit [31:0] data[$];
    spi_read(addr, 1, data);
    value = data[0];
  endtask

  // TIMED WRITES
  // A write whose last bit is sampled halfway between clk rises h - 1 and h is taken by
  // the first flop of the request synchronizer at rise h, and by the register file in
  // the cycle of rise h + 2. Edges closer than MARGIN to a clock rise could be taken one
  // rise late, so the bench keeps clear of them.
  localparam real MARGIN = 1.0;

  task automatic write_at(int h, int addr, bit [31:0] value, output int h_seen, output bit clear);
    real start = clk_rise(h) - clk_half - WRITE_LAST_RISE;
    if (start < $realtime) fail($sformatf("bench: write for rise %0d planned %0.1f ns late", h, $realtime - start));
    else #(start - $realtime);
    spi_write1(addr, value);
    h_seen = rise_after(last_rise);
    clear = clk_rise(h_seen) - last_rise >= MARGIN && last_rise - clk_rise(h_seen - 1) >= MARGIN;
  endtask

  // MODEL
  xpdr_model m;
  int num_links = 3;
  link_settings_t cfg[4];
  bit [31:0] turnaround = 0;
  int return_link = 0;

  int zero_edge = -1;           // capture edge of sample 0 of this segment
  int segment = 0;              // segments end at sample-path resets
  int pushed = 0;               // samples of this segment in the model
  int pushed_all = 0;
  int segment_last = -1;        // last sample that the links take in this segment, once planned
  int return_skip = -1;         // sample that the return's copy of the bus drops
  int return_from = 0;          // first sample of segment 0 with rates in the return

  // RETURN CARRIER AND TONES
  // A sample-path reset can drop at the return a sample that the links still take, which
  // the model does not follow, so the bench keeps its own return phases. They are checked
  // against the model's DAC samples up to the first reset.
  bit [61:0] ret_carrier = 0;
  bit [31:0] ret_tone_a = 0;
  bit [31:0] ret_tone_b = 0;
  int dac_want_i[$], dac_want_q[$];
  int model_dac_errors = 0;

  function automatic void return_sample(output int out_i, output int out_q);
    int b = 128 + (cos_lut(int'(ret_tone_a[31:26])) >>> 1) + (cos_lut(int'(ret_tone_b[31:26])) >>> 1);
    out_i = (b * cos_lut(int'(ret_carrier[61:56]))) >>> 5;
    out_q = (b * sin_lut(int'(ret_carrier[61:56]))) >>> 5;
  endfunction

  function automatic void model_to(int upto);
    if (zero_edge < 0) return;
    if (segment_last >= 0 && upto > segment_last) upto = segment_last;
    if (upto > adc_edge - zero_edge) upto = adc_edge - zero_edge;
    while (pushed <= upto) begin
      int e = zero_edge + pushed;
      m.push_sample(cap_i[e], cap_q[e]);
      if (pushed != return_skip) begin
        int out_i, out_q;
        rates_rec_t r = m.rates_in_use(return_link);
        bit [63:0] product = 64'(r.carrier) * 64'(turnaround);
        return_sample(out_i, out_q);
        dac_want_i.push_back(out_i);
        dac_want_q.push_back(out_q);
        if (segment == 0) begin
          int mi, mq;
          m.get_dac(pushed_all, mi, mq);
          if (mi != out_i || mq != out_q) begin
            model_dac_errors++;
            if (model_dac_errors <= 3)
              fail($sformatf("bench: return sample %0d is %0d/%0d, the model's %0d/%0d", pushed, out_i, out_q, mi, mq));
          end
        end
        if (segment > 0 || pushed >= return_from) begin
          ret_carrier += product[61:0];
          ret_tone_a += r.tone_a;
          ret_tone_b += r.tone_b;
        end
      end
      pushed++;
      pushed_all++;
    end
  endfunction

  // sample that the links take about now
  function automatic int now_index();
    return adc_edge - zero_edge - 2;
  endfunction

  // DAC MONITOR
  localparam int DAC_OFF = 0;
  localparam int DAC_ZERO = 1;
  localparam int DAC_RUN = 2;

  int dac_mode = DAC_OFF;
  int dac_count = 0;            // dac_clk rises
  int dac_first = -1;           // dac_clk rise of the first sample of this segment
  int dac_delay = -1;           // from capture to DAC pins, the same after every release
  int dac_got_i[$], dac_got_q[$];
  int dac_checked = 0;
  int dac_checked_all = 0;
  int dac_errors = 0;

  always @(posedge dac_clk) begin
    int di, dq;
    di = int'($signed(dac_i));
    dq = int'($signed(dac_q));
    dac_count++;
    case (dac_mode)
      DAC_ZERO:
        if (di != 0 || dq != 0) begin
          dac_errors++;
          if (dac_errors <= 5) fail($sformatf("DAC pins %0d/%0d with the sample path in reset", di, dq));
        end
      DAC_RUN: begin
        if (dac_first < 0 && (di != 0 || dq != 0)) dac_first = dac_count;
        if (dac_first >= 0) begin
          dac_got_i.push_back(di);
          dac_got_q.push_back(dq);
        end
      end
      default: ;
    endcase
  end

  function automatic void dac_compare();
    while (dac_checked < dac_got_i.size() && dac_checked < dac_want_i.size()) begin
      int n = dac_checked;
      if (dac_got_i[n] != dac_want_i[n] || dac_got_q[n] != dac_want_q[n]) begin
        dac_errors++;
        if (dac_errors <= 5)
          fail($sformatf("segment %0d DAC sample %0d: got %0d/%0d, expected %0d/%0d", segment, n,
                         dac_got_i[n], dac_got_q[n], dac_want_i[n], dac_want_q[n]));
      end
      dac_checked++;
      dac_checked_all++;
    end
  endfunction

  // RESETS AND RELEASES
  task automatic chip_reset();
    bit [31:0] value;
    rst_n = 1;
    repeat (3) @(posedge adc_clk);
    rst_n = 0;
    repeat (2) begin
      #(SCK_HALF) spi_sck = 1;
      #(SCK_HALF) spi_sck = 0;
    end
    #(30.0);
    rst_n = 1;
    #(200.0);

    // the sample path waits in reset while the settings go in
    spi_write1(REG_CTRL, 1);
    spi_read1(REG_LINK_COUNT, value);
    num_links = int'(value);
    if (num_links < 2 || num_links > 4) begin
      fail($sformatf("LINK_COUNT reads %0d", num_links));
      num_links = 3;
    end
    m = new(num_links);
    for (int k = 0; k < 4; k++) cfg[k] = '{default: 0};
  endtask

  // Sample 0 after a release is the one captured at the third adc_clk rise after clk rise
  // h + 3 of the releasing write. The write is placed so that no adc_clk rise lies within
  // MARGIN of that clk rise.
  task automatic release_path();
    int h = rise_after($realtime + WRITE_LAST_RISE + 100.0);
    int e, h_seen;
    bit clear;
    forever begin
      real t = clk_rise(h + 3);
      e = adc_after(t);
      if (adc_rise(e) - t >= MARGIN && t - adc_rise(e - 1) >= MARGIN) break;
      h++;
    end
    dac_mode = DAC_OFF;
    write_at(h, REG_CTRL, 0, h_seen, clear);
    check_true($sformatf("bench: release write taken at rise %0d, planned for %0d", h_seen, h), clear && h_seen == h);
    zero_edge = e + 2;
    pushed = 0;
    segment_last = -1;
    return_skip = -1;
    dac_want_i.delete();
    dac_want_q.delete();
    dac_got_i.delete();
    dac_got_q.delete();
    dac_checked = 0;
    dac_first = -1;
    dac_mode = DAC_RUN;
  endtask

  // The first DAC sample of a segment comes a fixed number of adc_clk cycles after the
  // capture of its sample 0.
  task automatic check_turnaround();
    int delay;
    wait (dac_first >= 0 || adc_edge > zero_edge + 64);
    delay = dac_first - 1 - zero_edge;
    if (dac_first < 0) fail($sformatf("segment %0d: no DAC sample after the release", segment));
    else if (dac_delay < 0) dac_delay = delay;
    else check_eq($sformatf("segment %0d: ADC capture to DAC pins in adc_clk cycles", segment), delay, dac_delay);
  endtask

  // LIVE READS
  // A read of count words fetches its last word this many samples after the frame starts
  // (four samples to a bit, the header and eight dummy bits first).
  function automatic int fetch_span(int count);
    int bits = (count == 1) ? 17 : 26 + 32 * (count - 2);
    return 4 * bits + 8;
  endfunction

  // Read between samples lo and hi of this segment, over which the words are steady, and
  // bring the model to the last fetch.
  task automatic read_in(int lo, int hi, int addr, int count, output bit [31:0] data[$]);
    int start;
    wait (adc_edge >= zero_edge + lo + 2);
    start = now_index();
    if (start + fetch_span(count) > hi)
      fail($sformatf("bench: read of 0x%0h at sample %0d runs past sample %0d", addr, start, hi));
    spi_read(addr, count, data);
    model_to(start + fetch_span(count));
  endtask

  function automatic bit [31:0] rate_word(rates_rec_t r, int w);
    case (w)
      0: return r.carrier;
      1: return r.code;
      2: return r.tone_a;
      default: return r.tone_b;
    endcase
  endfunction

  function automatic bit [31:0] dump_word(dump_rec_t d, int w);
    case (w)
      0: return 32'(d.early_i);
      1: return 32'(d.early_q);
      2: return 32'(d.prompt_i);
      3: return 32'(d.prompt_q);
      4: return 32'(d.late_i);
      5: return 32'(d.late_q);
      6: return 32'(d.tone_a_i);
      7: return 32'(d.tone_a_q);
      8: return 32'(d.tone_b_i);
      default: return 32'(d.tone_b_q);
    endcase
  endfunction

  task automatic check_rates(string what, int k, int lo, int hi);
    bit [31:0] data[$];
    rates_rec_t r;
    read_in(lo, hi, link_reg(k, LINK_RATES), 4, data);
    r = m.rates_in_use(k);
    for (int w = 0; w < 4; w++)
      check_eq($sformatf("%s: link %0d rate word %0d", what, k, w), data[w], rate_word(r, w));
  endtask

  // DUMP words first to first + count - 1 of the link's last dump
  task automatic check_dump(string what, int k, int first, int count, int lo, int hi);
    bit [31:0] data[$];
    dump_rec_t d;
    read_in(lo, hi, link_reg(k, LINK_DUMP + first), count, data);
    if (m.num_dumps(k) == 0) begin
      fail($sformatf("%s: the model has no dump of link %0d", what, k));
      return;
    end
    d = m.get_dump(k, m.num_dumps(k) - 1);
    for (int w = 0; w < count; w++)
      check_eq($sformatf("%s: link %0d dump %0d DUMP word %0d", what, k, d.dump_count, first + w),
               data[w], dump_word(d, first + w));
  endtask

  // SETTINGS
  function automatic bit [31:0] rate_of(real cycles_per_sample);
    return 32'($rtoi(cycles_per_sample * 4294967296.0));
  endfunction

  function automatic bit [31:0] q2_30(real value);
    return 32'($rtoi(value * 1073741824.0));
  endfunction

  function automatic bit [31:0] ratio_product(bit [31:0] rate, bit [31:0] ratio);
    bit [63:0] product = 64'(rate) * 64'(ratio);
    return product[61:30];
  endfunction

  function automatic bit [31:0] link_word(link_settings_t c, int offset);
    case (offset)
      0: return {30'h0, c.loop_closed, c.enable};
      1: return c.int_len;
      2: return c.carrier_rate_init;
      3: return c.code_rate_init;
      4: return c.tone_a_rate_init;
      5: return c.tone_b_rate_init;
      6: return c.tone_a_ratio;
      7: return c.tone_b_ratio;
      8: return c.code_ratio;
      9: return {16'h0, 16'(c.carrier_kp)};
      10: return {16'h0, 16'(c.carrier_ki)};
      11: return {16'h0, 16'(c.code_k)};
      12: return {22'h0, c.pn_seed};
      default: return 0;
    endcase
  endfunction

  task automatic write_link(int k);
    bit [31:0] data[$];
    for (int w = 0; w <= 12; w++) data.push_back(link_word(cfg[k], w));
    spi_write(link_reg(k, 0), data);
    m.link_cfg[k] = cfg[k];
  endtask

  // INITIAL RATE WRITTEN WHILE THE LINKS RUN
  // With zero gains every loop update writes the carrier rate that the link took at its
  // enable, and the other rates as its ratio products.
  function automatic rates_rec_t loop_rates(link_settings_t c);
    rates_rec_t r;
    r.carrier = c.carrier_rate_init;
    r.code = ratio_product(c.carrier_rate_init, c.code_ratio);
    r.tone_a = ratio_product(c.carrier_rate_init, c.tone_a_ratio);
    r.tone_b = ratio_product(c.carrier_rate_init, c.tone_b_ratio);
    return r;
  endfunction

  function automatic rates_rec_t init_rates(link_settings_t c);
    return '{c.carrier_rate_init, c.code_rate_init, c.tone_a_rate_init, c.tone_b_rate_init};
  endfunction

  task automatic expect_rates(string what, int k, rates_rec_t r);
    bit [31:0] data[$];
    spi_read(link_reg(k, LINK_RATES), 4, data);
    for (int w = 0; w < 4; w++)
      check_eq($sformatf("%s: link %0d rate word %0d", what, k, w), data[w], rate_word(r, w));
  endtask

  task automatic test_init_write();
    link_settings_t taken[4], rewritten[4];
    bit [31:0] data[$];
    int started[4];
    int written;
    chip_reset();
    signal_rate = rate_of(0.0213);
    signal_amp = 150;
    noise_amp = 120;
    for (int k = 0; k < num_links; k++) begin
      cfg[k].enable = 1;
      cfg[k].loop_closed = 1;
      cfg[k].int_len = 800;
      cfg[k].carrier_rate_init = 32'h2001_A67C + 32'h0003_0000 * k;
      cfg[k].code_rate_init = 32'h0100_0000;
      cfg[k].tone_a_rate_init = 32'h0131_0000 + 32'h0000_0100 * k;
      cfg[k].tone_b_rate_init = 32'h00B9_0000 + 32'h0000_0100 * k;
      cfg[k].code_ratio = 32'h0200_0000;
      cfg[k].tone_a_ratio = q2_30(0.61 - 0.05 * k);
      cfg[k].tone_b_ratio = q2_30(0.37 + 0.04 * k);
      cfg[k].pn_seed = 10'h001;
      write_link(k);
      taken[k] = cfg[k];
    end
    release_path();

    // three periods on the rates taken at the start
    wait (adc_edge >= zero_edge + 3 * 800 + 100);
    for (int k = 0; k < num_links; k++) expect_rates("after three periods", k, loop_rates(taken[k]));

    // new initial rates while the links run
    for (int k = 0; k < num_links; k++) begin
      rewritten[k] = cfg[k];
      rewritten[k].carrier_rate_init = cfg[k].carrier_rate_init + 32'h0100_0000;
      rewritten[k].code_rate_init = cfg[k].code_rate_init + 32'h0001_2000;
      rewritten[k].tone_a_rate_init = cfg[k].tone_a_rate_init + 32'h0003_0000;
      rewritten[k].tone_b_rate_init = cfg[k].tone_b_rate_init + 32'h0002_0000;
      for (int w = 2; w <= 5; w++) data.push_back(link_word(rewritten[k], w));
      spi_write(link_reg(k, LINK_CARRIER_INIT), data);
      data.delete();
    end
    written = adc_edge;
    wait (adc_edge >= written + 4 * 800 + 50);
    for (int k = 0; k < num_links; k++) begin
      spi_read(link_reg(k, LINK_CARRIER_INIT), 4, data);
      for (int w = 0; w < 4; w++)
        check_eq($sformatf("link %0d initial rate word %0d as written", k, w), data[w], link_word(rewritten[k], 2 + w));
      expect_rates("four periods after the initial rates were written", k, loop_rates(taken[k]));
    end

    // the next enable takes the new initial rates, and the loop keeps them
    for (int k = 0; k < num_links; k++) begin
      spi_write1(link_reg(k, LINK_CTRL), 0);
      spi_write1(link_reg(k, LINK_CTRL), 3);
      started[k] = now_index();
      expect_rates("first period after the new enable", k, init_rates(rewritten[k]));
    end
    wait (adc_edge >= zero_edge + started[num_links - 1] + 3 * 800 + 100);
    for (int k = 0; k < num_links; k++) begin
      check_true($sformatf("bench: link %0d read too close to its first rate update", k),
                 now_index() - started[k] > 2 * 800 + 100);
      expect_rates("three periods after the new enable", k, loop_rates(rewritten[k]));
    end
  endtask

  // SAMPLE-PATH RESET BETWEEN A RATE'S LAST SAMPLE AND ITS APPLY SAMPLE
  localparam int PERIOD = 900;

  int landed[3] = '{0, 0, 0};   // rounds whose CTRL write was taken in cycle R, R + 1, R + 2
  int period_base = 0;          // period of the targets that starts on sample 0

  // The register file takes the CTRL write in cycle h + 2, and sample_bus reads a sample in
  // the cycle of rise w + 2, w being the first clk rise after the adc_clk rise that writes
  // it into the ADC FIFO. The links then lose the samples read from cycle h + 3 on, and the
  // return's copy of the bus those read from cycle h + 1 on.
  function automatic bit fifo_rise(int n, output int w);
    real t = adc_rise(zero_edge + n + 1);
    w = rise_after(t);
    return clk_rise(w) - t >= MARGIN && t - clk_rise(w - 1) >= MARGIN;
  endfunction

  // Plan the write for cycle R + offset, R being the cycle that reads sample apply - 1, with
  // sample apply stopped at the links.
  function automatic bit landing_for(int apply, int offset, output int h, output int w);
    int w_next;
    bit clear = fifo_rise(apply - 1, w) && fifo_rise(apply, w_next);
    h = w + offset;
    return clear && w_next >= h + 1;
  endfunction

  task automatic reset_round(int offset, int first_period, int targets[2]);
    bit [31:0] value, data[$];
    int apply, h, w, h_seen, n;
    bit clear;

    // the first period end that the write can be placed against
    apply = PERIOD * first_period;
    while (!landing_for(apply, offset, h, w)
           || clk_rise(h) - clk_half - WRITE_LAST_RISE < $realtime + 200.0)
      apply += PERIOD;
    n = period_base + apply / PERIOD - 2;
    segment_last = apply - 1;
    return_skip = (offset <= 1) ? apply - 1 : -1;
    $display("segment %0d: sample-path reset planned between samples %0d and %0d, CTRL write for cycle R + %0d",
             segment, apply - 1, apply, offset);

    // The DAC samples of the segment end with the frame.
    model_to(apply - 1);
    dac_compare();
    dac_mode = DAC_OFF;
    write_at(h, REG_CTRL, 1, h_seen, clear);

    // cycle of the write against cycle R, from the spi_sck rise as it came
    begin
      int w_last, w_next, cycle;
      bit fifo_clear = fifo_rise(apply - 1, w_last) && fifo_rise(apply, w_next);
      cycle = h_seen - w_last;
      $display("segment %0d: sample %0d read at rise %0d, sample %0d at rise %0d, CTRL write taken at rise %0d, cycle R + %0d",
               segment, apply - 1, w_last + 2, apply, w_next + 2, h_seen + 2, cycle);
      check_true($sformatf("bench: CTRL write taken in cycle R + %0d, planned for R + %0d", cycle, offset),
                 clear && fifo_clear && cycle == offset && w_next >= h_seen + 1);
      if (clear && fifo_clear && cycle >= 0 && cycle <= 2 && w_next >= h_seen + 1) landed[cycle]++;
    end

    // HOLD
    repeat (8) @(posedge adc_clk);
    dac_mode = DAC_ZERO;
    model_to(apply - 1);
    check_true("bench: the model did not reach the last sample of the segment", pushed == apply);
    dac_compare();
    for (int j = 0; j < 2; j++) begin
      int k = targets[j];
      spi_read1(link_reg(k, LINK_DUMP_COUNT), value);
      check_eq($sformatf("link %0d DUMP_COUNT with the sample path in reset", k), value, m.num_dumps(k) & 'hFFFF);
      spi_read(link_reg(k, LINK_RATES), 4, data);
      for (int w = 0; w < 4; w++)
        check_eq($sformatf("link %0d rate word %0d with the sample path in reset", k, w), data[w],
                 rate_word(m.rates_in_use(k), w));
    end
    #(2000.0);

    // RELEASE
    // The rates that the loop unit wrote during the hold wait for their own apply sample,
    // and the links run period n + 2 on the rates of dump n - 1.
    m.sample_path_reset();
    segment++;
    period_base = n + 2;
    release_path();
    check_turnaround();
    check_rates($sformatf("period %0d after the release", n + 2), targets[0], 40, PERIOD - 40);
    check_rates($sformatf("period %0d after the release", n + 2), targets[1], 40, 2 * PERIOD - 40);
    check_dump($sformatf("dump %0d after the release", n + 2), targets[0], 2, 2, PERIOD + 40, 2 * PERIOD - 40);
    check_dump($sformatf("dump %0d after the release", n + 2), targets[1], 2, 2, PERIOD + 40, 2 * PERIOD - 40);
    check_dump($sformatf("dump %0d after the release", n + 3), targets[0], 0, 6, 2 * PERIOD + 40, 3 * PERIOD - 40);
    check_dump($sformatf("dump %0d after the release", n + 4), targets[1], 4, 6, 3 * PERIOD + 40, 4 * PERIOD - 40);
    model_to(now_index() - 8);
    dac_compare();
  endtask

  // dump SRAM words of a link, prompt I and Q with the dump number
  task automatic check_dump_words(int k, int first, int count);
    bit [31:0] data[$];
    model_to(now_index() - 8);
    if (first + count > m.num_dumps(k)) begin
      fail($sformatf("bench: link %0d has %0d dumps in the model", k, m.num_dumps(k)));
      return;
    end
    spi_read(dump_mem(k) + 2 * first, 2 * count, data);
    for (int n = 0; n < count; n++) begin
      dump_rec_t d = m.get_dump(k, first + n);
      check_eq($sformatf("link %0d dump word %0d", k, first + n), {data[2 * n + 1], data[2 * n]},
               {28'(d.prompt_q), 28'(d.prompt_i), 8'(first + n)});
    end
  endtask

  task automatic test_apply_reset();
    int targets[2];
    chip_reset();
    targets = '{0, num_links - 1};
    return_link = targets[1];
    signal_rate = rate_of(0.0213);
    signal_amp = 200;
    noise_amp = 60;
    foreach (targets[j]) begin
      int k = targets[j];
      cfg[k].enable = 1;
      cfg[k].loop_closed = 1;
      cfg[k].int_len = PERIOD;
      cfg[k].carrier_rate_init = signal_rate + ((j == 0) ? -rate_of(0.0003) : rate_of(0.00022));
      cfg[k].tone_a_ratio = q2_30(0.61 - 0.05 * j);
      cfg[k].tone_b_ratio = q2_30(0.37 + 0.04 * j);
      cfg[k].tone_a_rate_init = ratio_product(cfg[k].carrier_rate_init, cfg[k].tone_a_ratio);
      cfg[k].tone_b_rate_init = ratio_product(cfg[k].carrier_rate_init, cfg[k].tone_b_ratio);
      cfg[k].carrier_kp = 16'sd120;
      cfg[k].carrier_ki = 16'sd6;
      cfg[k].pn_seed = 10'h2A5;
      write_link(k);
    end

    // The return follows the last target. Its LFSR stays at zero and it takes no epoch,
    // so its code is a steady +1 and the DAC samples show carrier and tones alone.
    turnaround = q2_30(240.0 / 221.0);
    spi_write1(REG_EPOCH_CTRL, 0);
    spi_write1(REG_TURNAROUND, turnaround);
    spi_write1(REG_RETURN_CTRL, {29'h0, 2'(return_link), 1'b1});
    m.turnaround = turnaround;
    m.return_enable = 1;
    m.return_select = 2'(return_link);
    m.arm_realign();
    return_from = 2 * PERIOD;
    release_path();
    check_turnaround();

    // the write lands after the last sample of a period, in cycle R and then R + 1
    reset_round(0, 5, targets);
    reset_round(1, 5, targets);

    // a write one cycle later, which sample A - 1 also passes at the return
    reset_round(2, 5, targets);

    check_true($sformatf("no CTRL write was taken in cycle R (%0d rounds)", landed[0]), landed[0] > 0);
    check_true($sformatf("no CTRL write was taken in cycle R + 1 (%0d rounds)", landed[1]), landed[1] > 0);
    model_to(now_index() - 8);
    foreach (targets[j]) check_dump_words(targets[j], 0, m.num_dumps(targets[j]));
    model_to(now_index() - 8);
    dac_compare();
    check_true($sformatf("only %0d DAC samples compared", dac_checked_all), dac_checked_all > 10000);
  endtask

  // RUN
  task automatic finish_run(string why = "");
    if (why != "") fail({"run stopped: ", why});
    if (checks == 0) fail("no check ran");
    $display("checks %0d, DAC samples compared %0d, %0d of them wrong", checks, dac_checked_all, dac_errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    fork
      begin
        #(2000000.0);
        fail("watchdog after 2000 us");
        finish_run();
      end
    join_none
    #1;
    case (test_name)
      "init_write": test_init_write();
      "apply_reset": test_apply_reset();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
