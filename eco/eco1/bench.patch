diff --git a/design.json b/design.json
index 134e776..2f996da 100644
--- a/design.json
+++ b/design.json
@@ -79,7 +79,7 @@
       "+test=spi_frames",
       "+test=return_realign",
       "+test=tone_delay",
-      "+test=epoch_sample"
+      "+test=epoch_hold"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/xpdr_model_pkg.sv b/model/xpdr_model_pkg.sv
index 15a7085..437cce0 100644
--- a/model/xpdr_model_pkg.sv
+++ b/model/xpdr_model_pkg.sv
@@ -70,6 +70,14 @@ package xpdr_model_pkg;
     phases_rec_t local_phases;
   } model_epoch_t;
 
+  // return generator state that the sample-path reset leaves in place
+  typedef struct {
+    model_wide_nco_t carrier;
+    model_code_t code;
+    model_rate_write_t rates, pending, staged;
+    int staged_link;
+  } model_return_t;
+
   localparam real MODEL_PI = 3.14159265358979323846;
   localparam int MODEL_HISTORY = 64;
 
@@ -197,6 +205,16 @@ package xpdr_model_pkg;
 
   // MODEL
   class xpdr_model;
+    // Release 1.0 latches every epoch sample in the links and the return, so an overrun
+    // replaces the phases of the links that the pass has not yet differenced.
+    bit release_1_0 = 0;
+
+    // pass timing in core cycles after the epoch sample's arrival; 0 scores every epoch
+    int unsigned pass_cycles = 0;
+    int unsigned score_fill = 0;
+    int unsigned score_span = 0;
+    bit frozen = 0;                          // MBIST holds new passes
+
     link_settings_t link_cfg[4];
     bit epoch_source;
     int unsigned epoch_period;
@@ -243,6 +261,11 @@ package xpdr_model_pkg;
     local bit [63:0] results[$];
     local model_epoch_t epochs[$];
     local model_meas_input_t history[$];
+    local bit known[$];                      // a result word that the release defines
+    local longint pass_start = -1;
+    local model_meas_input_t pass_input;
+    local int pass_first_word;
+    local bit overrun = 0;
 
     function new(int num_links);
       n_links = (num_links > 4) ? 4 : num_links;
@@ -315,6 +338,24 @@ package xpdr_model_pkg;
     function void meas_reset();
       epoch_count = 0;
       results.delete();
+      known.delete();
+      pass_start = -1;
+    endfunction
+
+    function bit epoch_overrun();
+      return overrun;
+    endfunction
+
+    function void clear_epoch_overrun();
+      overrun = 0;
+    endfunction
+
+    function longint pass_end();
+      return (pass_start < 0) ? -1 : pass_start + longint'(pass_cycles);
+    endfunction
+
+    local function bit in_pass(longint cycle);
+      return pass_cycles != 0 && pass_start >= 0 && cycle > pass_start && cycle <= pass_end();
     endfunction
 
     function void arm_realign();
@@ -334,6 +375,19 @@ package xpdr_model_pkg;
              && return_staged == other.return_staged;
     endfunction
 
+    function model_return_t return_state();
+      return '{return_carrier, return_code, return_rates, return_pending, return_staged, return_staged_link};
+    endfunction
+
+    function void set_return_state(model_return_t r);
+      return_carrier = r.carrier;
+      return_code = r.code;
+      return_rates = r.rates;
+      return_pending = r.pending;
+      return_staged = r.staged;
+      return_staged_link = r.staged_link;
+    endfunction
+
     function void write_candidate(int sram_b, int word, bit [63:0] value);
       candidates[sram_b != 0][word & 511] = value;
     endfunction
@@ -576,11 +630,11 @@ package xpdr_model_pkg;
     // The residuals and carrier errors in a measurement are those of the last dump before the
     // epoch sample. The chip takes them tens of cycles after the dump, so a testbench must keep
     // epochs out of the 64 samples that follow a dump, where the outcome depends on timing.
-    function void push_sample(int i, int q, bit pps_epoch = 0);
+    function void push_sample(int i, int q, bit pps_epoch = 0, longint cycle = -1);
       int si = (i <<< 22) >>> 22;
       int sq = (q <<< 22) >>> 22;
       bit [15:0] index = sample_index;
-      bit epoch;
+      bit epoch, hold, take;
       model_meas_input_t m;
       model_code_t latched[4];
       int out_i, out_q;
@@ -626,12 +680,23 @@ package xpdr_model_pkg;
 
       // The loaded state stands for the state before this sample's step, so the output and the
       // local phases of the epoch sample already follow the link.
-      if (epoch && realign_armed && return_enable) begin
+      hold = epoch && (frozen || in_pass(cycle));
+      take = epoch && (!hold || release_1_0);
+      if (hold) begin
+        overrun = 1;
+        if (release_1_0 && in_pass(cycle))
+          relatch(m, cycle);
+      end
+      if (take && realign_armed && return_enable) begin
         return_code = latched[return_select];
         realign_armed = 0;
       end
-      if (epoch)
+      if (epoch && !hold) begin
+        pass_start = cycle;
+        pass_input = m;
+        pass_first_word = results.size();
         measure(m, m.realign);
+      end
       step_return(out_i, out_q);
       dac_i.push_back(out_i);
       dac_q.push_back(out_q);
@@ -645,8 +710,8 @@ package xpdr_model_pkg;
         epoch_counter++;
     endfunction
 
-    // Every epoch is scored. Epochs closer together than one scoring pass are overruns in the
-    // chip, so a testbench must space them further apart.
+    // Every epoch outside a pass and outside MBIST is scored. Without pass timing every epoch
+    // is, so a testbench must then keep epochs more than one pass apart.
     local function void measure(model_meas_input_t m, bit realign);
       model_epoch_t e;
       bit [63:0] words[$];
@@ -659,11 +724,38 @@ package xpdr_model_pkg;
       epochs.push_back(e);
 
       score(m, realign, epoch_count, words);
-      foreach (words[w])
+      foreach (words[w]) begin
         results.push_back(words[w]);
+        known.push_back(1);
+      end
       epoch_count++;
     endfunction
 
+    // Release 1.0 only. Link 0 is differenced from cycle 16 up to its first read, and each
+    // later link while the link before it is read. A link whose turn starts after the
+    // return latched the overrun, two cycles after the links, takes the new phases, and
+    // one whose turn is over keeps its words. Inside the turn the words are undefined.
+    local function void relatch(model_meas_input_t m, longint cycle);
+      model_meas_input_t mixed = pass_input;
+      bit [63:0] words[$];
+      longint offset = cycle - pass_start;
+
+      mixed.link = m.link;
+      mixed.return_phases = effective_local(m, m.realign);
+      score(mixed, 0, results[pass_first_word][63:48], words);
+      for (int k = 0; k < n_links; k++) begin
+        longint first = (k == 0) ? 16 : score_fill + score_span * (k - 1);
+        longint last = score_fill + score_span * k;
+        for (int w = 4 * k; w < 4 * k + 4; w++) begin
+          if (offset + 2 < first) begin
+            results[pass_first_word + w] = words[w];
+          end else if (offset < last) begin
+            known[pass_first_word + w] = 0;
+          end
+        end
+      end
+    endfunction
+
     // OBSERVATIONS
     function int num_dumps(int k);
       return dumps[k].size();
@@ -725,6 +817,10 @@ package xpdr_model_pkg;
       return results[n];
     endfunction
 
+    function bit result_known(int n);
+      return n >= 0 && n < known.size() && known[n];
+    endfunction
+
     function int num_epochs();
       return epochs.size();
     endfunction
diff --git a/tb/xpdr_tb.sv b/tb/xpdr_tb.sv
index a36fbf4..a07fde4 100644
--- a/tb/xpdr_tb.sv
+++ b/tb/xpdr_tb.sv
@@ -147,22 +147,76 @@ module xpdr_tb;
   real adc_start = 3.3;
   real adc_shift = 0.0;
   bit adc_running = 1;
+  int gen_edge = -1;
+
+  // arrival cycles that the next samples must take, in order, and the edges set for them
+  longint land_at[$];
+  int landed_edge[$];
+  longint landed_cycle[$];
 
   initial begin
     #(adc_start);
     forever begin
+      real period;
       if (!adc_running) wait (adc_running);
       if (adc_shift != 0.0) begin
         #(adc_shift);
         adc_shift = 0.0;
       end
       adc_clk = 1;
-      #(12.5 * clock_scale);
+      gen_edge++;
+      period = 25.0 * clock_scale;
+      if (land_at.size() > 0) period = land_period(period);
+      #(period / 2.0);
       adc_clk = 0;
-      #(12.5 * clock_scale);
+      #(period / 2.0);
     end
   end
 
+  // SAMPLE ARRIVAL CYCLES
+  // Clk rises are numbered from 1, and a cycle by the rise that begins it. adc_rise_next[e]
+  // is the first clk rise after adc_clk rise e, at which the ADC FIFO's pointer synchronizer
+  // takes the write made there.
+  int clk_rise_count = 0;
+  real clk_rise_time = 0.0;
+  real clk_step = 8.695;
+  int adc_rise_next[$];
+  int irq_rise = -1;
+
+  always @(posedge clk) begin
+    if (clk_rise_count > 0) clk_step = $realtime - clk_rise_time;
+    clk_rise_count++;
+    clk_rise_time = $realtime;
+    while (adc_rise_next.size() < adc_rises.size() && adc_rises[adc_rise_next.size()] < $realtime)
+      adc_rise_next.push_back(clk_rise_count);
+  end
+
+  always @(posedge irq) irq_rise = clk_rise_count;
+
+  // The next write lands on the first planned cycle if its natural time would reach it. It is
+  // then put 9/16 of a core cycle after a clk rise, which keeps it and the rises that follow
+  // at 25 ns clear of clk rises.
+  function automatic real land_period(real natural);
+    int w_now = clk_rise_count + 1;
+    real next_rise = clk_rise_time + clk_step;
+    longint target = land_at[0] - 3;
+    int w_natural;
+    while (next_rise <= $realtime) begin
+      next_rise += clk_step;
+      w_now++;
+    end
+    if (target <= w_now) begin
+      fail($sformatf("bench: arrival cycle %0d missed", land_at[0]));
+      void'(land_at.pop_front());
+      return natural;
+    end
+    w_natural = w_now + int'($floor(($realtime + natural - next_rise) / clk_step)) + 1;
+    if (w_natural < target) return natural;
+    landed_edge.push_back(gen_edge + 1);
+    landed_cycle.push_back(land_at.pop_front());
+    return next_rise + real'(target - 1 - w_now) * clk_step + clk_step * 9.0 / 16.0 - $realtime;
+  endfunction
+
   // INPUT SIGNAL
   bit gen_zero = 1;
   int noise_amp = 0;
@@ -247,9 +301,8 @@ module xpdr_tb;
     cap_q.push_back(int'($signed(adc_q)));
     next_sample(adc_edge + 1, si, sq);
     hold = 2.0 + real'((adc_edge * 37) % 90) / 10.0;
-    #(hold);
-    adc_i = 10'(si);
-    adc_q = 10'(sq);
+    adc_i <= #(hold) 10'(si);
+    adc_q <= #(hold) 10'(sq);
   end
 
   // SPI HOST
@@ -361,6 +414,8 @@ module xpdr_tb;
   int sync_limit = 32'h7FFF_FFFF;
   int result_base = 0;
   bit pump_on = 1;
+  bit track_cycles = 0;         // the model takes each sample's arrival cycle
+  bit release_1_0 = 0;          // +release=1.0 expects the epoch latch of release 1.0
 
   localparam int HOOK_SNAP = 0;
   localparam int HOOK_PPS = 1;
@@ -403,6 +458,14 @@ module xpdr_tb;
     return adc_edge - first_edge - 2;
   endfunction
 
+  // Sample n reaches the links and the phase measurement in the cycle of the third clk rise
+  // after its FIFO write, the adc_clk rise after its capture.
+  function automatic longint arrival(int n);
+    int e = first_edge + n + 1;
+    if (first_edge < 0 || e >= adc_rise_next.size()) return -1;
+    return adc_rise_next[e] + 3;
+  endfunction
+
   function automatic void add_hook(int n, int kind, int arg);
     hook_t h;
     if (n < m_pushed) fail($sformatf("bench: hook %0d at sample %0d already passed (%0d)", kind, n, m_pushed));
@@ -577,6 +640,7 @@ module xpdr_tb;
     while (m_pushed <= upto) begin
       int e = first_edge + m_pushed;
       int ev;
+      if (track_cycles && arrival(m_pushed) < 0) break;
       run_hooks(m_pushed);
       ev = pps_event_at(m_pushed);
       if (ev >= 0 && m_alt == null && pps_n[ev][1] != pps_n[ev][0] && m.realign_pending()) begin
@@ -584,8 +648,9 @@ module xpdr_tb;
         fork_ev = ev;
         fork_bad = '{0, 0};
       end
-      m.push_sample(cap_i[e], cap_q[e], pps_mark(m_pushed, 0));
-      if (m_alt != null) m_alt.push_sample(cap_i[e], cap_q[e], pps_mark(m_pushed, 1));
+      m.push_sample(cap_i[e], cap_q[e], pps_mark(m_pushed, 0), track_cycles ? arrival(m_pushed) : -1);
+      if (m_alt != null)
+        m_alt.push_sample(cap_i[e], cap_q[e], pps_mark(m_pushed, 1), track_cycles ? arrival(m_pushed) : -1);
       m_pushed++;
       m_global++;
     end
@@ -800,6 +865,7 @@ module xpdr_tb;
       num_links = 4;
     end
     m = new(num_links);
+    m.release_1_0 = release_1_0;
     m_alt = null;
     fork_ev = -1;
     m_pushed = 0;
@@ -817,14 +883,37 @@ module xpdr_tb;
     for (int k = 0; k < 4; k++) cfg[k] = '{default: 0};
   endtask
 
+
+  // RETURN THROUGH THE SAMPLE-PATH RESET
+  // The return keeps its phases through the reset, and the sample on which the CTRL write
+  // stops it is known only to within a few samples. The model stops well before that, and
+  // the return states after each later sample are kept until the release, where the first
+  // DAC samples pick one. Links that must run on through the reset are not followed here.
+  localparam int RESET_SPAN = 16;
+  model_return_t held_return[$];
+
   // Hold the sample path, and any other units in extra, in reset.
   task automatic sp_assert(bit [31:0] extra = 0);
     dac_mode = DAC_IGNORE;
     if (first_edge >= 0) msync(cur_sample());
     ctrl_shadow = 32'h1 | extra;
     spi_write1(REG_CTRL, ctrl_shadow);
-    if (first_edge >= 0) begin
+    held_return.delete();
+    if (first_edge >= 0 && m.return_enable && m_alt == null) begin
+      int last = cur_sample() + 2;
+      xpdr_model probe;
+      msync(last - RESET_SPAN);
+      probe = new m;
+      held_return.push_back(m.return_state());
+      for (int n = m_pushed; n <= last; n++) begin
+        probe.push_sample(cap_i[first_edge + n], cap_q[first_edge + n], pps_mark(n, 0),
+                          track_cycles ? arrival(n) : -1);
+        held_return.push_back(probe.return_state());
+      end
+    end else if (first_edge >= 0) begin
       msync(cur_sample() + 2);
+    end
+    if (first_edge >= 0) begin
       for (int k = 0; k < num_links; k++)
         if (extra[4 + k]) begin
           m.link_reset(k);
@@ -905,9 +994,35 @@ module xpdr_tb;
         for (int o = 0; o < 2; o++) pps_n[ev][o] = pps_edge[ev][o] - first_edge;
         add_hook(pps_n[ev][1] + 2, HOOK_PPS, ev);
       end
+    if (held_return.size() > 0) pick_return();
     msync(cur_sample());
   endtask
 
+  // Each kept return state runs the first samples of the release on a copy of the model.
+  function automatic void pick_return();
+    int picks[$];
+    int count = (dac_recs.size() < 16) ? dac_recs.size() : 16;
+    foreach (held_return[x]) begin
+      xpdr_model probe = new m;
+      bit same = count > 0;
+      probe.set_return_state(held_return[x]);
+      for (int n = 0; n < count && same; n++) begin
+        int ei, eq;
+        probe.push_sample(cap_i[first_edge + n], cap_q[first_edge + n], pps_mark(n, 0),
+                          track_cycles ? arrival(n) : -1);
+        probe.get_dac(m_base + n, ei, eq);
+        if (dac_recs[n].n != n || dac_recs[n].i != ei || dac_recs[n].q != eq) same = 0;
+      end
+      if (same) picks.push_back(x);
+    end
+    checks++;
+    if (picks.size() == 0)
+      fail($sformatf("sample-path reset: none of the %0d return states gives the first DAC samples", held_return.size()));
+    else
+      m.set_return_state(held_return[picks[0]]);
+    held_return.delete();
+  endfunction
+
   function automatic int turnaround_cycles();
     if (dac_first < 0 || first_edge < 0) return -1;
     return dac_first - first_edge;
@@ -1020,6 +1135,10 @@ module xpdr_tb;
         fail($sformatf("%s: the model has no result word %0d", what, n));
         continue;
       end
+      if (!m.result_known(n)) begin
+        skipped++;
+        continue;
+      end
       check_eq($sformatf("%s epoch %0d link %0d word %0d", what, epoch, first_link + j / 4, j % 4),
                words[j], m.get_result(n));
     end
@@ -2284,9 +2403,211 @@ module xpdr_tb;
                pps_dac_pick[ev] == 0 || pps_dac_pick[ev] == 1);
   endtask
 
+  // EPOCH HOLD
+  longint pass_cycles;
+
+  // Write one register with the model held at the frame start, and return once the model
+  // has reached the sample where the word lands.
+  task automatic host_write(int addr, bit [31:0] value);
+    int start = cur_sample();
+    int limit = sync_limit;
+    if (start < sync_limit) sync_limit = start;
+    spi_write1(addr, value);
+    sync_limit = limit;
+    msync(start + $rtoi(48 * 2.0 * sck_half / 25.0));
+  endtask
+
+  // wait until a write started now lands near phase of the internal epoch period
+  task automatic wait_phase(int lead, int phase, int period);
+    while ((cur_sample() + lead + 1 - phase) % period > 10) @(posedge adc_clk);
+  endtask
+
+  task automatic expect_overrun(string what);
+    msync(cur_sample());
+    expect_reg({what, ": ERRORS.epoch_overrun"}, REG_ERRORS, {27'h0, m.epoch_overrun(), 4'h0}, 32'h10);
+    spi_write1(REG_ERRORS, 32'h10);
+    msync(cur_sample());
+    m.clear_epoch_overrun();
+  endtask
+
+  task automatic test_epoch_hold();
+    bit [31:0] data[$];
+    longint pass_end, ends[4];
+    int first, landing, offset, ev[3], epoch, n;
+    test_epoch_sample();
+    for (int k = 0; k < num_links; k++) begin
+      cfg[k] = make_cfg(k, 1, 800);
+      cfg[k].carrier_kp = 0;
+      cfg[k].carrier_ki = 0;
+      cfg[k].code_k = 0;
+    end
+
+    // EVERY SAMPLE AN EPOCH
+    // With EPOCH_PERIOD = 1 each pass scores the first sample after the pass before it and
+    // holds all others. The input is cut before the first dump ends, so that the later dumps
+    // leave the errors and residuals unchanged and any sample can be scored. The irq pin
+    // rises in the first cycle after a pass, which gives the pass length.
+    sp_assert(32'h30);
+    write_link(2 % num_links);
+    epoch_internal = 1;
+    epoch_period = 1;
+    return_select = 0;
+    write_globals();
+    spi_write1(REG_IRQ_CLEAR, 1);
+    spi_write1(REG_ERRORS, 32'h1F);
+    m.clear_epoch_overrun();
+    track_cycles = 1;
+    irq_rise = -1;
+    sync_limit = 0;
+    fork
+      begin
+        wait (dac_mode == DAC_RUN);
+        repeat (500) @(posedge adc_clk);
+        gen_zero = 1;
+      end
+    join_none
+    sp_release(0);
+    check_true("bench: irq did not rise after the first pass", irq_rise > 0);
+    pass_cycles = irq_rise - 1 - arrival(0);
+    spi_read(REG_SCORE_SPAN, 2, data);
+    $display("first pass: epoch sample in cycle %0d, irq from cycle %0d, last pass cycle %0d after the sample (fill %0d, span %0d)",
+             arrival(0), irq_rise, pass_cycles, data[1], data[0]);
+    check_true("pass shorter than its fill and candidate reads", pass_cycles >= data[1] + num_links * data[0]);
+    m.pass_cycles = pass_cycles;
+    m.score_fill = data[1];
+    m.score_span = data[0];
+    sync_limit = 32'h7FFF_FFFF;
+    msync(cur_sample());
+
+    // Three passes in a row, each started on the cycle after the last one: a held sample in
+    // the first cycle of the pass, in the cycle before its last and in its last cycle.
+    wait_sample(1800);
+    msync(cur_sample());
+    while (m.pass_end() < clk_rise_count + 200) begin
+      wait_sample(cur_sample() + 20);
+      msync(cur_sample());
+    end
+    first = (m.num_results() - result_base) / (4 * num_links);
+    ends[0] = m.pass_end();
+    for (int j = 1; j < 4; j++) ends[j] = ends[j - 1] + 1 + pass_cycles;
+    land_at = '{ends[0] + 1, ends[0] + 2, ends[1] - 1, ends[1] + 1, ends[2], ends[2] + 1, ends[2] + 2};
+    wait (clk_rise_count > ends[3] - 200);
+    sp_assert(32'h70);
+    check_eq("bench: planned arrivals", landed_edge.size(), 7);
+    foreach (landed_edge[j])
+      check_eq($sformatf("bench: arrival of the sample written on adc_clk rise %0d", landed_edge[j]),
+               adc_rise_next[landed_edge[j]] + 3, landed_cycle[j]);
+    for (int j = 0; j < 3; j++) begin
+      $display("pass %0d from cycle %0d to %0d", first + j, ends[j] + 1, ends[j + 1]);
+      check_results("every sample an epoch", first + j, 0, num_links - 1);
+    end
+    expect_overrun("every sample an epoch");
+
+    // EPOCH_PERIOD 200
+    // A pass takes about 285 samples, so every second epoch is held, about 575 cycles in.
+    // Scored epochs lie 200 samples from every dump.
+    epoch_period = 200;
+    write_globals();
+    // Checks are taken 330 samples after the epoch, past the end of its pass and before the
+    // next scored epoch 400 samples on.
+    sp_release(0);
+    wait_sample(999 + 330);
+    msync(cur_sample());
+    epoch = (m.num_results() - result_base) / (4 * num_links) - 1;
+    check_results("period 200", epoch, 0, num_links - 1);
+    expect_overrun("period 200");
+
+    // Realignment to link 1 armed 100 samples after a scored epoch, then MBIST from the end
+    // of that pass. The held epoch in the pass and all epochs under MBIST leave it armed.
+    // The end of MBIST is not given to the cycle, so the first epoch after it is found from
+    // the irq pin, which rises a pass length after it.
+    wait_phase(192, 300, 400);
+    return_select = 1 % num_links;
+    host_write(REG_RETURN_CTRL, {29'h0, return_select, return_enable});
+    m.return_select = return_select;
+    m.arm_realign();
+    msync(cur_sample());
+    host_write(REG_MBIST_CTRL, 1);
+    landing = m_pushed - 1;
+    check_true($sformatf("bench: MBIST start lands on sample %0d, near an epoch", landing),
+               (landing + 1) % 200 > 20 && (landing + 1) % 200 < 180);
+    m.frozen = 1;
+    model_memories_cleared();
+    sync_limit = landing;
+    #(3000.0);
+    spi_write1(REG_IRQ_CLEAR, 1);
+    irq_rise = -1;
+    wait (irq_rise > 0);
+    n = -1;
+    for (int s = landing; s < cur_sample(); s++)
+      if (arrival(s) == irq_rise - 1 - pass_cycles) n = s;
+    $display("MBIST from sample %0d, first epoch scored after it on sample %0d", landing, n);
+    check_true("the first epoch scored after MBIST is no epoch sample", n > 0 && (n + 1) % 200 == 0);
+    check_true("an epoch was scored within 5,000 cycles of the MBIST start", n > landing + 1740);
+    sync_limit = n - 1;
+    msync(n - 1);
+    m.frozen = 0;
+    sync_limit = 32'h7FFF_FFFF;
+    wait_sample(n + 330);
+    msync(cur_sample());
+    epoch = (m.num_results() - result_base) / (4 * num_links) - 1;
+    check_results("first epoch after MBIST", epoch, 0, num_links - 1);
+    expect_overrun("MBIST");
+
+    // PPS REALIGNMENT
+    // The return goes back to link 0 with a pulse in a pass first, about 170 cycles in.
+    wait_phase(192, 100, 200);
+    epoch_internal = 0;
+    host_write(REG_EPOCH_CTRL, 0);
+    m.epoch_source = 0;
+    msync(cur_sample());
+    n = cur_sample() + 400;
+    fork
+      pps_at(n, 6.1);
+      pps_at(n + 60, 13.7);
+      pps_at(n + 600, 19.2);
+    join_none
+    ev = '{num_pps, num_pps + 1, num_pps + 2};
+    while (cur_sample() < n + 25 - 192) @(posedge adc_clk);
+    return_select = 0;
+    host_write(REG_RETURN_CTRL, {29'h0, return_select, return_enable});
+    m.return_select = return_select;
+    m.arm_realign();
+    msync(cur_sample());
+    wait_sample(n + 600 + 430);
+    epoch = (m.num_results() - result_base) / (4 * num_links) - 2;
+    check_pps_results(ev[0], epoch, release_1_0 ? 1 : num_links, offset);
+    check_pps_results(ev[2], epoch + 1, num_links, offset);
+    expect_overrun("PPS realignment");
+
+    // LINK DISABLED AND LINK IN RESET
+    // Link 1 is disabled and link 2 held in reset through a scored and a held pulse.
+    while (cur_sample() % 800 < 100 || cur_sample() % 800 > 300) @(posedge adc_clk);
+    cfg[1 % num_links].enable = 0;
+    host_write(link_reg(1 % num_links, LINK_CTRL), link_word(cfg[1 % num_links], 0));
+    m.link_cfg[1 % num_links].enable = 0;
+    ctrl_shadow = 32'h10 << (2 % num_links);
+    host_write(REG_CTRL, ctrl_shadow);
+    m.link_reset(2 % num_links);
+    m.link_cfg[2 % num_links].enable = 0;
+    msync(cur_sample());
+    n = cur_sample() + 100;
+    pps_at(n, 3.3);
+    pps_at(n + 60, 8.8);
+    ev[0] = num_pps - 2;
+    wait_sample(n + 430);
+    epoch = (m.num_results() - result_base) / (4 * num_links) - 1;
+    check_pps_results(ev[0], epoch, release_1_0 ? 1 : num_links, offset);
+    expect_overrun("link disabled and link in reset");
+  endtask
+
   initial begin
     automatic real limit_us = 3000.0;
     void'($value$plusargs("test=%s", test_name));
+    begin
+      string release_name;
+      if ($value$plusargs("release=%s", release_name)) release_1_0 = release_name == "1.0";
+    end
     case (test_name)
       "workload": adc_start = 3.3;
       "loop_latency": adc_start = 7.9;
@@ -2299,7 +2620,7 @@ module xpdr_tb;
       "spi_frames": adc_start = 2.2;
       "return_realign": adc_start = 18.3;
       "tone_delay": adc_start = 6.6;
-      "epoch_sample": adc_start = 21.9;
+      "epoch_hold": adc_start = 21.9;
       default: ;
     endcase
     fork
@@ -2311,7 +2632,7 @@ module xpdr_tb;
     join_none
     if (!(test_name inside {"workload", "loop_latency", "resets", "epoch_carry", "turnaround",
                             "host_collisions", "mbist", "mbist_faults", "spi_frames", "return_realign",
-                            "tone_delay", "epoch_sample"})) begin
+                            "tone_delay", "epoch_hold"})) begin
       fail({"unknown test ", test_name});
       finish_run();
     end
@@ -2408,8 +2729,8 @@ module xpdr_tb;
 
   initial begin
     #1;
-    if (test_name == "epoch_sample") begin
-      test_epoch_sample();
+    if (test_name == "epoch_hold") begin
+      test_epoch_hold();
       finish_run();
     end
   end
