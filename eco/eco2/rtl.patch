diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index ad419ef..b238ef6 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -25,6 +25,7 @@ module reg_file
   output logic [31:0]        turnaround,
   output logic [31:0]        code_to_wl,
   output logic               irq_clear,
+  output logic               error_pending,         // any ERRORS bit set
   output logic               mbist_start,
   // verilator lint_off UNUSEDSIGNAL
   input  link_rates_t        rates_in_use [NUM_LINKS],     // apply index not shown
@@ -120,6 +121,7 @@ module reg_file
   logic [4:0] error_set;
 
   assign error_set = {epoch_overrun, cand_read_refused, cand_write_refused, adc_overflow, dac_underflow};
+  assign error_pending = |errors;
 
   // An error pulse in the cycle of a clearing write is kept, so no event is lost.
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/xpdr_core.sv b/rtl/xpdr_core.sv
index c9eb18f..f88b893 100644
--- a/rtl/xpdr_core.sv
+++ b/rtl/xpdr_core.sv
@@ -255,6 +255,7 @@ module xpdr_core
   // PHASE MEASUREMENT
   logic [31:0] code_to_wl;
   logic        irq_clear;
+  logic        error_pending;
   logic        results_ready;
   logic        pass_active;
   logic        meas_idle;
@@ -308,7 +309,9 @@ module xpdr_core
     .bist_dout_result   (bist_dout[6])
   );
 
-  assign irq = results_ready;
+  // The ECO 2 OR has no register of its own, so irq may glitch low for a moment when
+  // one source clears in the cycle in which another sets.
+  assign irq = results_ready || error_pending;
 
   // HOST ACCESS
   logic        host_valid;
@@ -362,6 +365,7 @@ module xpdr_core
     .turnaround         (turnaround),
     .code_to_wl         (code_to_wl),
     .irq_clear          (irq_clear),
+    .error_pending      (error_pending),
     .mbist_start        (mbist_start),
     .rates_in_use       (rates_in_use),
     .dump_count         (dump_count),
