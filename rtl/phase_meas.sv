// Epoch phase measurement: differences, candidate scoring, results and memory access.
module phase_meas
  import xpdr_pkg::*;
#(
  parameter int NUM_LINKS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               soft_rst,
  input  logic               pps,
  input  logic               epoch_source,
  input  sample_t            sample,
  output logic               epoch_req,
  input  phase_set_t         link_phases [NUM_LINKS],
  input  phase_set_t         local_phases,
  input  logic signed [15:0] carrier_error [NUM_LINKS],
  input  logic signed [15:0] tone_a_residual [NUM_LINKS],
  input  logic signed [15:0] tone_b_residual [NUM_LINKS],
  input  logic [31:0]        code_to_wl,
  input  logic               freeze,
  output logic               idle,
  input  logic               irq_clear,
  output logic               results_ready,
  output logic               pass_active,
  output logic               epoch_hold,
  output logic               epoch_overrun,
  output logic               cand_read_refused,
  output logic               cand_write_refused,
  output logic [7:0]         result_ptr,
  output logic [15:0]        epoch_count,
  output logic [15:0]        score_span,
  output logic [15:0]        score_fill,
  input  host_req_t          host_cand_req,
  output host_rsp_t          host_cand_rsp,
  input  host_req_t          host_result_req,
  output host_rsp_t          host_result_rsp,
  input  bist_t              bist,
  output logic [63:0]        bist_dout_a,
  output logic [63:0]        bist_dout_b,
  output logic [63:0]        bist_dout_result
);

  // Pass timing in cycles after the epoch sample's arrival. The code range of link 0
  // is ready 33 cycles after its first step, and the scorer takes it in the cycle
  // after its first read.
  localparam logic [5:0] CAPTURE_CYCLE = 6'd16;
  localparam logic [5:0] FIRST_READ = 6'd48;
  localparam logic [1:0] LAST_LINK = 2'(NUM_LINKS - 1);

  // PPS EDGE
  logic pps_sync;
  logic pps_last;

  sync_2ff u_pps_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps),
    .q     (pps_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_last <= 1'b0;
    end else begin
      pps_last <= pps_sync;
    end
  end

  assign epoch_req = pps_sync && !pps_last && !epoch_source;

  // PASS CONTROL
  logic       epoch_sample;
  logic       accept;
  logic [5:0] pass_timer;
  logic       cand_busy;
  logic       pass_done;
  logic       last_read;
  logic       read;
  logic [1:0] read_link;
  logic [7:0] read_index;

  assign epoch_sample = sample.valid && sample.epoch;
  assign accept = epoch_sample && !pass_active && !freeze && !soft_rst;
  // An epoch sample in a pass or in MBIST is not scored. The links and the return
  // take epoch_hold too, so that they keep the phases of the epoch being scored.
  assign epoch_hold = !soft_rst && (pass_active || freeze);
  assign epoch_overrun = epoch_sample && epoch_hold;
  assign last_read = read && read_link == LAST_LINK && read_index == 8'hFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      cand_busy <= 1'b0;
      pass_timer <= '0;
    end else if (soft_rst) begin
      pass_active <= 1'b0;
      cand_busy <= 1'b0;
      pass_timer <= '0;
    end else if (accept) begin
      pass_active <= 1'b1;
      cand_busy <= 1'b1;
      pass_timer <= 6'd1;
    end else begin
      if (pass_done) begin
        pass_active <= 1'b0;
      end
      if (last_read) begin
        cand_busy <= 1'b0;
      end
      if (pass_active && pass_timer != FIRST_READ) begin
        pass_timer <= pass_timer + 6'd1;
      end
    end
  end

  // DIFFERENCES
  // Link 0 is prepared at the capture cycle; each later link while the scorer
  // reads the link before it.
  logic        link_taken;
  logic        job_start;
  logic [1:0]  job_start_link;
  logic [1:0]  job_link;
  logic        word_we;
  logic [1:0]  word_number;
  logic [47:0] word_data;
  logic [31:0] code_range;
  logic [15:0] wide_lane_frac;

  assign job_start = pass_active && (pass_timer == CAPTURE_CYCLE - 6'd1 || (link_taken && read_link != LAST_LINK));
  assign job_start_link = link_taken ? read_link + 2'd1 : 2'd0;

  phase_difference #(.NUM_LINKS(NUM_LINKS)) u_phase_difference (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (soft_rst),
    .capture         (pass_active && pass_timer == CAPTURE_CYCLE),
    .start           (job_start),
    .start_link      (job_start_link),
    .link_phases     (link_phases),
    .local_phases    (local_phases),
    .carrier_error   (carrier_error),
    .tone_a_residual (tone_a_residual),
    .tone_b_residual (tone_b_residual),
    .code_to_wl      (code_to_wl),
    .link            (job_link),
    .word_we         (word_we),
    .word_number     (word_number),
    .word_data       (word_data),
    .code_range      (code_range),
    .wide_lane_frac  (wide_lane_frac)
  );

  // SCORING
  logic [63:0] candidate;
  logic        result_we;
  logic [1:0]  result_link;
  logic [7:0]  best_index;
  logic [31:0] best_score;

  scorer #(.NUM_LINKS(NUM_LINKS)) u_scorer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (soft_rst),
    .start          (pass_active && pass_timer == FIRST_READ - 6'd1),
    .candidate      (candidate),
    .code_range     (code_range),
    .wide_lane_frac (wide_lane_frac),
    .read           (read),
    .read_link      (read_link),
    .read_index     (read_index),
    .link_taken     (link_taken),
    .result_we      (result_we),
    .result_link    (result_link),
    .best_index     (best_index),
    .best_score     (best_score)
  );

  assign pass_done = result_we && result_link == LAST_LINK;

  // SCORE FIGURES
  // The span runs from each link's first read strobe to its last, inclusive.
  logic [15:0] span_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_count <= '0;
      score_span <= '0;
      score_fill <= '0;
    end else begin
      if (read && read_index == 8'd0) begin
        span_count <= 16'd2;
      end else if (read) begin
        span_count <= span_count + 16'd1;
      end
      if (read && read_index == 8'hFF && (read_link == 2'd0 || span_count > score_span)) begin
        score_span <= span_count;
      end
      if (read && read_index == 8'd0 && read_link == 2'd0) begin
        score_fill <= {10'b0, pass_timer};
      end
    end
  end

  // RESULTS
  logic [5:0]  slot;
  logic        unit_we;
  logic [7:0]  unit_addr;
  logic [63:0] unit_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      epoch_count <= '0;
      results_ready <= 1'b0;
    end else if (soft_rst) begin
      slot <= '0;
      epoch_count <= '0;
      results_ready <= 1'b0;
    end else begin
      if (result_we) begin
        slot <= slot + 6'd1;
      end
      if (pass_done) begin
        epoch_count <= epoch_count + 16'd1;
      end
      if (pass_done) begin
        results_ready <= 1'b1;
      end else if (irq_clear) begin
        results_ready <= 1'b0;
      end
    end
  end

  assign result_ptr = {slot, 2'b00};
  assign unit_we = result_we || word_we;

  // A later link's first words are written while the slot still points at an
  // earlier link, which is the one in the compare stage.
  always_comb begin
    if (result_we) begin
      unit_addr = {slot, 2'd0};
      unit_din = {epoch_count, 6'b0, result_link, best_index, best_score};
    end else begin
      unit_addr = {slot + 6'(job_link - result_link), word_number};
      unit_din = {16'b0, word_data};
    end
  end

  // HOST ACCESS TO THE RESULTS
  // The unit writes at most three cycles in a row, so a host access held here waits
  // no longer than that.
  logic        held;
  logic        held_clk;
  logic        held_we;
  logic [8:0]  held_addr;
  logic [31:0] held_wdata;
  logic        result_blocked;
  logic        result_issue;
  logic        result_refuse;
  logic        host_we;
  logic [8:0]  host_addr;
  logic [31:0] host_wdata;

  assign result_blocked = soft_rst || freeze;
  assign host_we = held ? held_we : host_result_req.we;
  assign host_addr = held ? held_addr : host_result_req.addr[8:0];
  assign host_wdata = held ? held_wdata : host_result_req.wdata;
  assign result_issue = (held || host_result_req.req) && !result_blocked && !unit_we;
  assign result_refuse = (held || host_result_req.req) && result_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= (held || host_result_req.req) && !result_blocked && unit_we;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (host_result_req.req),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_we <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
    end else begin
      held_we <= host_result_req.we;
      held_addr <= host_result_req.addr[8:0];
      held_wdata <= host_result_req.wdata;
    end
  end

  // RESULTS SRAM
  logic        result_men;
  logic        result_wen;
  logic        result_ren;
  logic [7:0]  result_addr;
  logic [63:0] result_din;
  logic [63:0] result_bm;
  logic [63:0] result_dout;

  assign result_men = unit_we || result_issue;
  assign result_wen = unit_we || (result_issue && host_we);
  assign result_ren = result_issue && !host_we;
  assign result_addr = unit_we ? unit_addr : host_addr[8:1];
  assign result_din = unit_we ? unit_din : {host_wdata, host_wdata};
  assign result_bm = unit_we ? '1 : {{32{host_addr[0]}}, {32{!host_addr[0]}}};

  sram_256x64 u_results (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (result_men),
    .wen     (result_wen),
    .ren     (result_ren),
    .addr    (result_addr),
    .din     (result_din),
    .bm      (result_bm),
    .dout    (result_dout),
    .bist    (bist)
  );

  assign bist_dout_result = result_dout;

  // HOST ACCESS TO THE CANDIDATES
  // Refused for the whole pass, so the scorer never waits and owns both macros.
  logic cand_blocked;
  logic cand_issue;
  logic cand_refuse;
  logic cand_b;

  assign cand_blocked = soft_rst || freeze || cand_busy;
  assign cand_issue = host_cand_req.req && !cand_blocked;
  assign cand_refuse = host_cand_req.req && cand_blocked;
  assign cand_read_refused = host_cand_req.req && !host_cand_req.we && cand_busy;
  assign cand_write_refused = host_cand_req.req && host_cand_req.we && cand_busy;
  assign cand_b = host_cand_req.addr[10];

  // CANDIDATE SRAMS
  logic        a_men;
  logic        b_men;
  logic [8:0]  cand_addr;
  logic [63:0] cand_din;
  logic [63:0] cand_bm;
  logic [63:0] a_dout;
  logic [63:0] b_dout;

  assign a_men = (read && !read_link[1]) || (cand_issue && !cand_b);
  assign b_men = (read && read_link[1]) || (cand_issue && cand_b);
  assign cand_addr = read ? {read_link[0], read_index} : host_cand_req.addr[9:1];
  assign cand_din = {host_cand_req.wdata, host_cand_req.wdata};
  assign cand_bm = {{32{host_cand_req.addr[0]}}, {32{!host_cand_req.addr[0]}}};

  sram_512x64 u_candidates_a (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (a_men),
    .wen     (cand_issue && host_cand_req.we),
    .ren     (read || !host_cand_req.we),
    .addr    (cand_addr),
    .din     (cand_din),
    .bm      (cand_bm),
    .dout    (a_dout),
    .bist    (bist)
  );

  sram_512x64 u_candidates_b (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (b_men),
    .wen     (cand_issue && host_cand_req.we),
    .ren     (read || !host_cand_req.we),
    .addr    (cand_addr),
    .din     (cand_din),
    .bm      (cand_bm),
    .dout    (b_dout),
    .bist    (bist)
  );

  assign bist_dout_a = a_dout;
  assign bist_dout_b = b_dout;

  // READ DATA AND ANSWERS
  // Every request is answered two cycles after it is issued or refused, with the
  // word of the macro that was read. The scorer and the host never read in the
  // same pass window, so they share the macro select.
  logic [1:0] b_read;
  logic [1:0] cand_ack;
  logic [1:0] cand_busy_ack;
  logic [1:0] cand_data;
  logic [1:0] cand_high;
  logic [1:0] result_ack;
  logic [1:0] result_busy_ack;
  logic [1:0] result_data;
  logic [1:0] result_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read <= '0;
      cand_ack <= '0;
      cand_busy_ack <= '0;
      cand_data <= '0;
      cand_high <= '0;
      result_ack <= '0;
      result_busy_ack <= '0;
      result_data <= '0;
      result_high <= '0;
    end else begin
      b_read <= {b_read[0], read ? read_link[1] : cand_b};
      cand_ack <= {cand_ack[0], host_cand_req.req};
      cand_busy_ack <= {cand_busy_ack[0], cand_refuse};
      cand_data <= {cand_data[0], cand_issue && !host_cand_req.we};
      cand_high <= {cand_high[0], host_cand_req.addr[0]};
      result_ack <= {result_ack[0], result_issue || result_refuse};
      result_busy_ack <= {result_busy_ack[0], result_refuse};
      result_data <= {result_data[0], result_issue && !host_we};
      result_high <= {result_high[0], host_addr[0]};
    end
  end

  assign candidate = b_read[1] ? b_dout : a_dout;

  always_comb begin
    host_cand_rsp.ack = cand_ack[1];
    host_cand_rsp.busy = cand_busy_ack[1];
    host_cand_rsp.rdata = '0;
    if (cand_data[1]) begin
      host_cand_rsp.rdata = cand_high[1] ? candidate[63:32] : candidate[31:0];
    end
    host_result_rsp.ack = result_ack[1];
    host_result_rsp.busy = result_busy_ack[1];
    host_result_rsp.rdata = '0;
    if (result_data[1]) begin
      host_result_rsp.rdata = result_high[1] ? result_dout[63:32] : result_dout[31:0];
    end
  end

  assign idle = !pass_active && !held;

endmodule
