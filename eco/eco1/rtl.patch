diff --git a/rtl/link.sv b/rtl/link.sv
index 62b9331..5ae291a 100644
--- a/rtl/link.sv
+++ b/rtl/link.sv
@@ -9,6 +9,7 @@ module link
   input  link_cfg_t   cfg,
   input  sample_t     sample,
   input  logic        freeze,
+  input  logic        epoch_hold,
   output logic        active,
   input  logic        rate_we,
   input  link_rates_t rates,
@@ -102,7 +103,7 @@ module link
 
   clock_gate u_latch_gate (
     .clk         (clk),
-    .enable      ((take && sample.epoch) || clear),
+    .enable      ((take && sample.epoch && !epoch_hold) || clear),
     .test_enable (scan_en),
     .gclk        (latch_clk)
   );
diff --git a/rtl/phase_meas.sv b/rtl/phase_meas.sv
index 3c247da..7984fd4 100644
--- a/rtl/phase_meas.sv
+++ b/rtl/phase_meas.sv
@@ -23,6 +23,7 @@ module phase_meas
   input  logic               irq_clear,
   output logic               results_ready,
   output logic               pass_active,
+  output logic               epoch_hold,
   output logic               epoch_overrun,
   output logic               cand_read_refused,
   output logic               cand_write_refused,
@@ -81,7 +82,10 @@ module phase_meas
 
   assign epoch_sample = sample.valid && sample.epoch;
   assign accept = epoch_sample && !pass_active && !freeze && !soft_rst;
-  assign epoch_overrun = epoch_sample && !soft_rst && (pass_active || freeze);
+  // An epoch sample in a pass or in MBIST is not scored. The links and the return
+  // take epoch_hold too, so that they keep the phases of the epoch being scored.
+  assign epoch_hold = !soft_rst && (pass_active || freeze);
+  assign epoch_overrun = epoch_sample && epoch_hold;
   assign last_read = read && read_link == LAST_LINK && read_index == 8'hFF;
 
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/sample_bus.sv b/rtl/sample_bus.sv
index fa21a2d..1af5378 100644
--- a/rtl/sample_bus.sv
+++ b/rtl/sample_bus.sv
@@ -13,6 +13,7 @@ module sample_bus
   input  logic                          epoch_req,
   input  logic                          epoch_source,
   input  logic [31:0]                   epoch_period,
+  input  logic                          epoch_hold,
   output sample_t                       link_sample [NUM_LINKS],
   output sample_t                       return_sample,
   output sample_t                       meas_sample
@@ -100,7 +101,9 @@ module sample_bus
   end
 
   // The return generator takes the sample two cycles after the links, through a
-  // delay that starts at the measurement copy.
+  // delay that starts at the measurement copy. An epoch sample that the measurement
+  // copy meets under epoch_hold loses its mark on the way, so the return neither
+  // latches its phases nor realigns on it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       meas_sample <= '0;
@@ -109,6 +112,7 @@ module sample_bus
     end else begin
       meas_sample <= bus;
       return_delay <= meas_sample;
+      return_delay.epoch <= meas_sample.epoch && !epoch_hold;
       return_sample <= return_delay;
       if (soft_rst) begin
         meas_sample.valid <= 1'b0;
diff --git a/rtl/xpdr_core.sv b/rtl/xpdr_core.sv
index 9bea8e1..c9eb18f 100644
--- a/rtl/xpdr_core.sv
+++ b/rtl/xpdr_core.sv
@@ -31,6 +31,10 @@ module xpdr_core
   logic meas_rst;
   logic [NUM_LINKS-1:0] link_rst;
 
+  // An epoch sample that arrives while epoch_hold is high is not scored, and no unit
+  // latches its phases on it (ECO 1).
+  logic epoch_hold;
+
   reset_sync u_core_reset (
     .clk       (clk),
     .rst_n     (rst_n),
@@ -103,6 +107,7 @@ module xpdr_core
     .epoch_req     (epoch_req),
     .epoch_source  (epoch_source),
     .epoch_period  (epoch_period),
+    .epoch_hold    (epoch_hold),
     .link_sample   (link_sample),
     .return_sample (return_sample),
     .meas_sample   (meas_sample)
@@ -135,6 +140,7 @@ module xpdr_core
       .cfg              (link_cfg[k]),
       .sample           (link_sample[k]),
       .freeze           (mbist_freeze),
+      .epoch_hold       (epoch_hold),
       .active           (link_active[k]),
       .rate_we          (rate_we[k]),
       .rates            (new_rates),
@@ -284,6 +290,7 @@ module xpdr_core
     .irq_clear          (irq_clear),
     .results_ready      (results_ready),
     .pass_active        (pass_active),
+    .epoch_hold         (epoch_hold),
     .epoch_overrun      (epoch_overrun),
     .cand_read_refused  (cand_read_refused),
     .cand_write_refused (cand_write_refused),
