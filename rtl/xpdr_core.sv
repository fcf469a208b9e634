// Core of the transponder: sample path, links, loop, return, measurement and host access.
module xpdr_core
  import xpdr_pkg::*;
#(
  parameter int NUM_LINKS = 3
) (
  input  logic                   clk,
  input  logic                   adc_clk,
  input  logic                   rst_n,
  input  logic                   pps,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SAMPLE_BITS-1:0] adc_i,
  input  logic [SAMPLE_BITS-1:0] adc_q,
  output logic [SAMPLE_BITS-1:0] dac_i,
  output logic [SAMPLE_BITS-1:0] dac_q,
  output logic                   dac_clk,
  input  logic                   spi_sck,
  input  logic                   spi_cs_n,
  input  logic                   spi_mosi,
  output logic                   spi_miso,
  output logic                   spi_miso_en,
  output logic                   irq
);

  // RESETS
  logic core_rst_n;
  logic adc_rst_n;
  logic sample_rst;
  logic sample_rst_adc;
  logic meas_rst;
  logic [NUM_LINKS-1:0] link_rst;

  // An epoch sample that arrives while epoch_hold is high is not scored, and no unit
  // latches its phases on it.
  logic epoch_hold;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_adc_reset (
    .clk       (adc_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (adc_rst_n)
  );

  sync_2ff u_sample_rst_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (sample_rst),
    .q     (sample_rst_adc)
  );

  // SAMPLE PATH
  logic signed [SAMPLE_BITS-1:0] captured_i;
  logic signed [SAMPLE_BITS-1:0] captured_q;
  logic fifo_valid;
  logic signed [SAMPLE_BITS-1:0] fifo_i;
  logic signed [SAMPLE_BITS-1:0] fifo_q;
  logic first_write;
  logic adc_overflow;
  logic epoch_req;
  logic epoch_source;
  logic [31:0] epoch_period;
  sample_t link_sample [NUM_LINKS];
  sample_t return_sample;
  sample_t meas_sample;

  adc_capture u_adc_capture (
    .adc_clk   (adc_clk),
    .rst_n     (adc_rst_n),
    .soft_rst  (sample_rst_adc),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .sample_i  (captured_i),
    .sample_q  (captured_q)
  );

  adc_fifo u_adc_fifo (
    .adc_clk      (adc_clk),
    .wr_rst_n     (adc_rst_n),
    .wr_soft_rst  (sample_rst_adc),
    .wr_i         (captured_i),
    .wr_q         (captured_q),
    .first_write  (first_write),
    .clk          (clk),
    .rd_rst_n     (core_rst_n),
    .rd_soft_rst  (sample_rst),
    .rd_valid     (fifo_valid),
    .rd_i         (fifo_i),
    .rd_q         (fifo_q),
    .overflow     (adc_overflow)
  );

  sample_bus #(.NUM_LINKS(NUM_LINKS)) u_sample_bus (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .soft_rst      (sample_rst),
    .in_valid      (fifo_valid),
    .in_i          (fifo_i),
    .in_q          (fifo_q),
    .epoch_req     (epoch_req),
    .epoch_source  (epoch_source),
    .epoch_period  (epoch_period),
    .epoch_hold    (epoch_hold),
    .link_sample   (link_sample),
    .return_sample (return_sample),
    .meas_sample   (meas_sample)
  );

  // LINKS
  link_cfg_t   link_cfg [NUM_LINKS];
  logic [NUM_LINKS-1:0] link_active;
  logic [NUM_LINKS-1:0] link_started;
  logic [NUM_LINKS-1:0] dump_strobe;
  dump_t       dump [NUM_LINKS];
  logic [15:0] dump_apply_index [NUM_LINKS];
  logic [15:0] dump_count [NUM_LINKS];
  link_rates_t rates_in_use [NUM_LINKS];
  phase_set_t  link_phases [NUM_LINKS];
  code_state_t link_state [NUM_LINKS];
  logic [NUM_LINKS-1:0] rate_we;
  link_rates_t new_rates;
  host_req_t   host_dump_req [NUM_LINKS];
  host_rsp_t   host_dump_rsp [NUM_LINKS];
  logic        mbist_freeze;
  bist_t       bist;
  logic [63:0] bist_dout [7];

  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link
    link u_link (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .soft_rst         (link_rst[k]),
      .cfg              (link_cfg[k]),
      .sample           (link_sample[k]),
      .freeze           (mbist_freeze),
      .epoch_hold       (epoch_hold),
      .active           (link_active[k]),
      .started          (link_started[k]),
      .rate_we          (rate_we[k]),
      .rates            (new_rates),
      .dump_strobe      (dump_strobe[k]),
      .dump             (dump[k]),
      .dump_apply_index (dump_apply_index[k]),
      .dump_count       (dump_count[k]),
      .rates_in_use     (rates_in_use[k]),
      .epoch_phases     (link_phases[k]),
      .epoch_state      (link_state[k]),
      .host_req         (host_dump_req[k]),
      .host_rsp         (host_dump_rsp[k]),
      .bist             (bist),
      .bist_dout        (bist_dout[k])
    );
  end

  for (genvar k = NUM_LINKS; k < MAX_LINKS; k++) begin : g_no_link
    assign bist_dout[k] = '0;
  end

  // LOOP UNIT
  logic        return_enable;
  logic [1:0]  return_select;
  logic        realign_arm;
  logic [31:0] turnaround;
  logic        return_we;
  return_rates_t return_rates;
  logic signed [15:0] carrier_error [NUM_LINKS];
  logic signed [15:0] code_error [NUM_LINKS];
  logic signed [15:0] tone_a_residual [NUM_LINKS];
  logic signed [15:0] tone_b_residual [NUM_LINKS];
  logic [7:0]  loop_latency;

  loop_unit #(.NUM_LINKS(NUM_LINKS)) u_loop_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg              (link_cfg),
    .link_active      (link_active),
    .link_started     (link_started),
    .dump_strobe      (dump_strobe),
    .dump             (dump),
    .dump_apply_index (dump_apply_index),
    .return_enable    (return_enable),
    .return_select    (return_select),
    .turnaround       (turnaround),
    .rate_we          (rate_we),
    .rates            (new_rates),
    .return_we        (return_we),
    .return_rates     (return_rates),
    .carrier_error    (carrier_error),
    .code_error       (code_error),
    .tone_a_residual  (tone_a_residual),
    .tone_b_residual  (tone_b_residual),
    .loop_latency     (loop_latency)
  );

  // RETURN PATH
  logic        out_valid;
  logic signed [SAMPLE_BITS-1:0] out_i;
  logic signed [SAMPLE_BITS-1:0] out_q;
  phase_set_t  local_phases;
  logic signed [SAMPLE_BITS-1:0] dac_data_i;
  logic signed [SAMPLE_BITS-1:0] dac_data_q;
  logic        dac_underflow;

  return_gen #(.NUM_LINKS(NUM_LINKS)) u_return_gen (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .soft_rst     (sample_rst),
    .sample       (return_sample),
    .sample_ahead (meas_sample),
    .enable       (return_enable),
    .select       (return_select),
    .realign_arm  (realign_arm),
    .link_state   (link_state),
    .rate_we      (return_we),
    .rates        (return_rates),
    .out_valid    (out_valid),
    .out_i        (out_i),
    .out_q        (out_q),
    .epoch_phases (local_phases)
  );

  dac_fifo u_dac_fifo (
    .clk          (clk),
    .wr_rst_n     (core_rst_n),
    .wr_soft_rst  (sample_rst),
    .wr_valid     (out_valid),
    .wr_i         (out_i),
    .wr_q         (out_q),
    .adc_clk      (adc_clk),
    .rd_rst_n     (adc_rst_n),
    .rd_soft_rst  (sample_rst_adc),
    .first_write  (first_write),
    .rd_i         (dac_data_i),
    .rd_q         (dac_data_q),
    .underflow    (dac_underflow)
  );

  dac_out u_dac_out (
    .adc_clk   (adc_clk),
    .rst_n     (adc_rst_n),
    .soft_rst  (sample_rst_adc),
    .test_mode (test_mode),
    .data_i    (dac_data_i),
    .data_q    (dac_data_q),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .dac_clk   (dac_clk)
  );

  // PHASE MEASUREMENT
  logic [31:0] code_to_wl;
  logic        irq_clear;
  logic        error_pending;
  logic        results_ready;
  logic        pass_active;
  logic        meas_idle;
  logic        epoch_overrun;
  logic        cand_read_refused;
  logic        cand_write_refused;
  logic [7:0]  result_ptr;
  logic [15:0] epoch_count;
  logic [15:0] score_span;
  logic [15:0] score_fill;
  host_req_t   host_cand_req;
  host_rsp_t   host_cand_rsp;
  host_req_t   host_result_req;
  host_rsp_t   host_result_rsp;

  phase_meas #(.NUM_LINKS(NUM_LINKS)) u_phase_meas (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .soft_rst           (meas_rst),
    .pps                (pps),
    .epoch_source       (epoch_source),
    .sample             (meas_sample),
    .epoch_req          (epoch_req),
    .link_phases        (link_phases),
    .local_phases       (local_phases),
    .carrier_error      (carrier_error),
    .tone_a_residual    (tone_a_residual),
    .tone_b_residual    (tone_b_residual),
    .code_to_wl         (code_to_wl),
    .freeze             (mbist_freeze),
    .idle               (meas_idle),
    .irq_clear          (irq_clear),
    .results_ready      (results_ready),
    .pass_active        (pass_active),
    .epoch_hold         (epoch_hold),
    .epoch_overrun      (epoch_overrun),
    .cand_read_refused  (cand_read_refused),
    .cand_write_refused (cand_write_refused),
    .result_ptr         (result_ptr),
    .epoch_count        (epoch_count),
    .score_span         (score_span),
    .score_fill         (score_fill),
    .host_cand_req      (host_cand_req),
    .host_cand_rsp      (host_cand_rsp),
    .host_result_req    (host_result_req),
    .host_result_rsp    (host_result_rsp),
    .bist               (bist),
    .bist_dout_a        (bist_dout[4]),
    .bist_dout_b        (bist_dout[5]),
    .bist_dout_result   (bist_dout[6])
  );

  // The irq OR has no register of its own, so irq may glitch low for a moment when
  // one source clears in the cycle in which another sets.
  assign irq = results_ready || error_pending;

  // HOST ACCESS
  logic        host_valid;
  logic        host_we;
  logic [14:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic [6:0]  mbist_fail;

  spi_slave u_spi_slave (
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_en (spi_miso_en),
    .chip_rst_n  (rst_n),
    .test_mode   (test_mode),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .host_valid  (host_valid),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_done   (host_done),
    .host_rdata  (host_rdata)
  );

  reg_file #(.NUM_LINKS(NUM_LINKS)) u_reg_file (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .host_valid         (host_valid),
    .host_we            (host_we),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_done          (host_done),
    .host_rdata         (host_rdata),
    .link_cfg           (link_cfg),
    .link_rst           (link_rst),
    .sample_rst         (sample_rst),
    .meas_rst           (meas_rst),
    .epoch_source       (epoch_source),
    .epoch_period       (epoch_period),
    .return_enable      (return_enable),
    .return_select      (return_select),
    .realign_arm        (realign_arm),
    .turnaround         (turnaround),
    .code_to_wl         (code_to_wl),
    .irq_clear          (irq_clear),
    .error_pending      (error_pending),
    .mbist_start        (mbist_start),
    .rates_in_use       (rates_in_use),
    .dump_count         (dump_count),
    .dump               (dump),
    .carrier_error      (carrier_error),
    .code_error         (code_error),
    .tone_a_residual    (tone_a_residual),
    .tone_b_residual    (tone_b_residual),
    .results_ready      (results_ready),
    .pass_active        (pass_active),
    .result_ptr         (result_ptr),
    .epoch_count        (epoch_count),
    .score_span         (score_span),
    .score_fill         (score_fill),
    .loop_latency       (loop_latency),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .dac_underflow      (dac_underflow),
    .adc_overflow       (adc_overflow),
    .cand_write_refused (cand_write_refused),
    .cand_read_refused  (cand_read_refused),
    .epoch_overrun      (epoch_overrun),
    .host_dump_req      (host_dump_req),
    .host_dump_rsp      (host_dump_rsp),
    .host_cand_req      (host_cand_req),
    .host_cand_rsp      (host_cand_rsp),
    .host_result_req    (host_result_req),
    .host_result_rsp    (host_result_rsp)
  );

  // MEMORY BIST
  mbist #(.NUM_LINKS(NUM_LINKS)) u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (mbist_start),
    .meas_idle (meas_idle),
    .freeze    (mbist_freeze),
    .bist      (bist),
    .dout      (bist_dout),
    .busy      (mbist_busy),
    .done      (mbist_done),
    .fail      (mbist_fail)
  );

endmodule
