// Host registers, soft resets and the host windows onto every SRAM.
module reg_file
  import xpdr_pkg::*;
#(
  parameter int NUM_LINKS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               host_valid,
  input  logic               host_we,
  input  logic [14:0]        host_addr,
  input  logic [31:0]        host_wdata,
  output logic               host_done,
  output logic [31:0]        host_rdata,
  output link_cfg_t          link_cfg [NUM_LINKS],
  output logic [NUM_LINKS-1:0] link_rst,
  output logic               sample_rst,
  output logic               meas_rst,
  output logic               epoch_source,
  output logic [31:0]        epoch_period,
  output logic               return_enable,
  output logic [1:0]         return_select,
  output logic               realign_arm,
  output logic [31:0]        turnaround,
  output logic [31:0]        code_to_wl,
  output logic               irq_clear,
  output logic               error_pending,         // any ERRORS bit set
  output logic               mbist_start,
  // verilator lint_off UNUSEDSIGNAL
  input  link_rates_t        rates_in_use [NUM_LINKS],     // apply index not shown
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]        dump_count [NUM_LINKS],
  input  dump_t              dump [NUM_LINKS],
  input  logic signed [15:0] carrier_error [NUM_LINKS],
  input  logic signed [15:0] code_error [NUM_LINKS],
  input  logic signed [15:0] tone_a_residual [NUM_LINKS],
  input  logic signed [15:0] tone_b_residual [NUM_LINKS],
  input  logic               results_ready,
  input  logic               pass_active,
  input  logic [7:0]         result_ptr,
  input  logic [15:0]        epoch_count,
  input  logic [15:0]        score_span,
  input  logic [15:0]        score_fill,
  input  logic [7:0]         loop_latency,
  input  logic               mbist_busy,
  input  logic               mbist_done,
  input  logic [6:0]         mbist_fail,
  input  logic               dac_underflow,
  input  logic               adc_overflow,
  input  logic               cand_write_refused,
  input  logic               cand_read_refused,
  input  logic               epoch_overrun,
  output host_req_t          host_dump_req [NUM_LINKS],
  output host_req_t          host_cand_req,
  output host_req_t          host_result_req,
  // verilator lint_off UNUSEDSIGNAL
  input  host_rsp_t          host_dump_rsp [NUM_LINKS],    // busy comes with zero data
  input  host_rsp_t          host_cand_rsp,
  input  host_rsp_t          host_result_rsp
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int TARGETS = NUM_LINKS + 2;  // dump SRAMs, candidates, results
  localparam int CAND = NUM_LINKS;
  localparam int RESULTS = NUM_LINKS + 1;

  // CHIP REGISTER OFFSETS
  localparam logic [4:0] ADDR_ID           = 5'h00;
  localparam logic [4:0] ADDR_CTRL         = 5'h01;
  localparam logic [4:0] ADDR_STATUS       = 5'h02;
  localparam logic [4:0] ADDR_ERRORS       = 5'h03;
  localparam logic [4:0] ADDR_IRQ_CLEAR    = 5'h04;
  localparam logic [4:0] ADDR_EPOCH_CTRL   = 5'h05;
  localparam logic [4:0] ADDR_EPOCH_PERIOD = 5'h06;
  localparam logic [4:0] ADDR_RETURN_CTRL  = 5'h07;
  localparam logic [4:0] ADDR_TURNAROUND   = 5'h08;
  localparam logic [4:0] ADDR_CODE_TO_WL   = 5'h09;
  localparam logic [4:0] ADDR_RESULT_PTR   = 5'h0A;
  localparam logic [4:0] ADDR_EPOCH_COUNT  = 5'h0B;
  localparam logic [4:0] ADDR_MBIST_CTRL   = 5'h0C;
  localparam logic [4:0] ADDR_MBIST_STATUS = 5'h0D;
  localparam logic [4:0] ADDR_LINK_COUNT   = 5'h0E;
  localparam logic [4:0] ADDR_SCORE_SPAN   = 5'h0F;
  localparam logic [4:0] ADDR_SCORE_FILL   = 5'h10;
  localparam logic [4:0] ADDR_LOOP_LATENCY = 5'h11;

  // ADDRESS DECODE
  logic               chip_page;
  logic               link_page;
  logic               dump_window;
  logic               cand_window;
  logic               result_window;
  logic [4:0]         chip_offset;
  logic [5:0]         link_offset;
  logic               chip_write;
  logic [NUM_LINKS-1:0] link_hit;          // page addressed and link out of reset
  logic [TARGETS-1:0] memory_hit;
  logic               forward;

  assign chip_page = host_addr[14:5] == '0;
  assign link_page = host_addr[14:8] == 7'h01;
  assign dump_window = host_addr[14:12] == 3'b001;
  assign cand_window = host_addr[14:11] == 4'b0100;
  assign result_window = host_addr[14:9] == 6'b010100;
  assign chip_offset = host_addr[4:0];
  assign link_offset = host_addr[5:0];
  assign chip_write = host_valid && host_we && chip_page;

  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_hit
    assign link_hit[k] = link_page && host_addr[7:6] == 2'(k) && !link_rst[k];
    assign memory_hit[k] = dump_window && host_addr[11:10] == 2'(k) && !link_rst[k] && !mbist_busy;
  end

  assign memory_hit[CAND] = cand_window && !meas_rst && !mbist_busy;
  assign memory_hit[RESULTS] = result_window && !meas_rst && !mbist_busy;
  assign forward = host_valid && |memory_hit;

  // CONTROL AND STICKY ERRORS
  logic [4:0] errors;
  logic [4:0] error_set;

  assign error_set = {epoch_overrun, cand_read_refused, cand_write_refused, adc_overflow, dac_underflow};
  assign error_pending = |errors;

  // An error pulse in the cycle of a clearing write is kept, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_rst <= 1'b0;
      meas_rst <= 1'b0;
      link_rst <= '0;
      epoch_source <= 1'b0;
      errors <= '0;
      realign_arm <= 1'b0;
      irq_clear <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      if (chip_write && chip_offset == ADDR_CTRL) begin
        sample_rst <= host_wdata[0];
        meas_rst <= host_wdata[1];
        link_rst <= host_wdata[4 +: NUM_LINKS];
      end
      if (chip_write && chip_offset == ADDR_EPOCH_CTRL) begin
        epoch_source <= host_wdata[0];
      end
      if (chip_write && chip_offset == ADDR_ERRORS) begin
        errors <= (errors & ~host_wdata[4:0]) | error_set;
      end else begin
        errors <= errors | error_set;
      end
      realign_arm <= chip_write && chip_offset == ADDR_RETURN_CTRL;
      irq_clear <= chip_write && chip_offset == ADDR_IRQ_CLEAR && host_wdata[0];
      mbist_start <= chip_write && chip_offset == ADDR_MBIST_CTRL && host_wdata[0] && !mbist_busy;
    end
  end

  // CHIP SETTINGS
  setting_word #(.WIDTH(32)) u_epoch_period (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (chip_write && chip_offset == ADDR_EPOCH_PERIOD),
    .wdata   (host_wdata),
    .value   (epoch_period)
  );

  setting_word #(.WIDTH(3)) u_return_ctrl (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (chip_write && chip_offset == ADDR_RETURN_CTRL),
    .wdata   (host_wdata[2:0]),
    .value   ({return_select, return_enable})
  );

  setting_word #(.WIDTH(32)) u_turnaround (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (chip_write && chip_offset == ADDR_TURNAROUND),
    .wdata   (host_wdata),
    .value   (turnaround)
  );

  setting_word #(.WIDTH(32)) u_code_to_wl (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (chip_write && chip_offset == ADDR_CODE_TO_WL),
    .wdata   (host_wdata),
    .value   (code_to_wl)
  );

  // CHIP REGISTER READ
  logic [31:0] chip_rdata;

  always_comb begin
    case (chip_offset)
      ADDR_ID:           chip_rdata = CHIP_ID;
      ADDR_CTRL:         chip_rdata = {24'b0, 4'(link_rst), 2'b0, meas_rst, sample_rst};
      ADDR_STATUS:       chip_rdata = {23'b0, mbist_busy, results_ready, pass_active, meas_rst, sample_rst, 4'(link_rst)};
      ADDR_ERRORS:       chip_rdata = {27'b0, errors};
      ADDR_EPOCH_CTRL:   chip_rdata = {31'b0, epoch_source};
      ADDR_EPOCH_PERIOD: chip_rdata = epoch_period;
      ADDR_RETURN_CTRL:  chip_rdata = {29'b0, return_select, return_enable};
      ADDR_TURNAROUND:   chip_rdata = turnaround;
      ADDR_CODE_TO_WL:   chip_rdata = code_to_wl;
      ADDR_RESULT_PTR:   chip_rdata = {24'b0, result_ptr};
      ADDR_EPOCH_COUNT:  chip_rdata = {16'b0, epoch_count};
      ADDR_MBIST_STATUS: chip_rdata = {17'b0, mbist_fail, 6'b0, mbist_busy, mbist_done};
      ADDR_LINK_COUNT:   chip_rdata = 32'(NUM_LINKS);
      ADDR_SCORE_SPAN:   chip_rdata = {16'b0, score_span};
      ADDR_SCORE_FILL:   chip_rdata = {16'b0, score_fill};
      ADDR_LOOP_LATENCY: chip_rdata = {24'b0, loop_latency};
      default:           chip_rdata = '0;
    endcase
  end

  // LINK PAGES
  logic [31:0] link_rdata [NUM_LINKS];

  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link
    logic        link_write;
    logic [1:0]  link_ctrl;
    logic [15:0] int_len;
    logic [31:0] carrier_rate_init;
    logic [31:0] code_rate_init;
    logic [31:0] tone_a_rate_init;
    logic [31:0] tone_b_rate_init;
    logic [31:0] tone_a_ratio;
    logic [31:0] tone_b_ratio;
    logic [31:0] code_ratio;
    logic [15:0] carrier_kp;
    logic [15:0] carrier_ki;
    logic [15:0] code_k;
    logic [9:0]  pn_seed;

    assign link_write = host_valid && host_we && link_hit[k];

    setting_word #(.WIDTH(2)) u_link_ctrl (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (link_write && link_offset == 6'h00),
      .wdata   (host_wdata[1:0]),
      .value   (link_ctrl)
    );

    setting_word #(.WIDTH(16)) u_int_len (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (link_write && link_offset == 6'h01),
      .wdata   (host_wdata[15:0]),
      .value   (int_len)
    );

    setting_word #(.WIDTH(32)) u_carrier_rate_init (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (link_write && link_offset == 6'h02),
      .wdata   (host_wdata),
      .value   (carrier_rate_init)
    );

    setting_word #(.WIDTH(32)) u_code_rate_init (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (link_write && link_offset == 6'h03),
      .wdata   (host_wdata),
      .value   (code_rate_init)
    );

    setting_word #(.WIDTH(32)) u_tone_a_rate_init (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (link_write && link_offset == 6'h04),
      .wdata   (host_wdata),
      .value   (tone_a_rate_init)
    );

    setting_word #(.WIDTH(32)) u_tone_b_rate_init (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (link_write && link_offset == 6'h05),
      .wdata   (host_wdata),
      .value   (tone_b_rate_init)
    );

    setting_word #(.WIDTH(32)) u_tone_a_ratio (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (link_write && link_offset == 6'h06),
      .wdata   (host_wdata),
      .value   (tone_a_ratio)
    );

    setting_word #(.WIDTH(32)) u_tone_b_ratio (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (link_write && link_offset == 6'h07),
      .wdata   (host_wdata),
      .value   (tone_b_ratio)
    );

    setting_word #(.WIDTH(32)) u_code_ratio (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (link_write && link_offset == 6'h08),
      .wdata   (host_wdata),
      .value   (code_ratio)
    );

    setting_word #(.WIDTH(16)) u_carrier_kp (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (link_write && link_offset == 6'h09),
      .wdata   (host_wdata[15:0]),
      .value   (carrier_kp)
    );

    setting_word #(.WIDTH(16)) u_carrier_ki (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (link_write && link_offset == 6'h0A),
      .wdata   (host_wdata[15:0]),
      .value   (carrier_ki)
    );

    setting_word #(.WIDTH(16)) u_code_k (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (link_write && link_offset == 6'h0B),
      .wdata   (host_wdata[15:0]),
      .value   (code_k)
    );

    setting_word #(.WIDTH(10)) u_pn_seed (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (link_write && link_offset == 6'h0C),
      .wdata   (host_wdata[9:0]),
      .value   (pn_seed)
    );

    assign link_cfg[k] = '{
      enable:            link_ctrl[0],
      loop_closed:       link_ctrl[1],
      int_len:           int_len,
      carrier_rate_init: carrier_rate_init,
      code_rate_init:    code_rate_init,
      tone_a_rate_init:  tone_a_rate_init,
      tone_b_rate_init:  tone_b_rate_init,
      tone_a_ratio:      tone_a_ratio,
      tone_b_ratio:      tone_b_ratio,
      code_ratio:        code_ratio,
      carrier_kp:        carrier_kp,
      carrier_ki:        carrier_ki,
      code_k:            code_k,
      pn_seed:           pn_seed
    };

    // Page read
    always_comb begin
      link_rdata[k] = '0;
      if (link_hit[k]) begin
        case (link_offset)
          6'h00: link_rdata[k] = {30'b0, link_ctrl};
          6'h01: link_rdata[k] = {16'b0, int_len};
          6'h02: link_rdata[k] = carrier_rate_init;
          6'h03: link_rdata[k] = code_rate_init;
          6'h04: link_rdata[k] = tone_a_rate_init;
          6'h05: link_rdata[k] = tone_b_rate_init;
          6'h06: link_rdata[k] = tone_a_ratio;
          6'h07: link_rdata[k] = tone_b_ratio;
          6'h08: link_rdata[k] = code_ratio;
          6'h09: link_rdata[k] = {16'b0, carrier_kp};
          6'h0A: link_rdata[k] = {16'b0, carrier_ki};
          6'h0B: link_rdata[k] = {16'b0, code_k};
          6'h0C: link_rdata[k] = {22'b0, pn_seed};
          6'h10: link_rdata[k] = rates_in_use[k].carrier;
          6'h11: link_rdata[k] = rates_in_use[k].code;
          6'h12: link_rdata[k] = rates_in_use[k].tone_a;
          6'h13: link_rdata[k] = rates_in_use[k].tone_b;
          6'h14: link_rdata[k] = {16'b0, dump_count[k]};
          6'h15: link_rdata[k] = {16'b0, carrier_error[k]};
          6'h16: link_rdata[k] = {16'b0, tone_a_residual[k]};
          6'h17: link_rdata[k] = {16'b0, tone_b_residual[k]};
          6'h18: link_rdata[k] = {16'b0, code_error[k]};
          6'h20: link_rdata[k] = {{4{dump[k].early_i[27]}}, dump[k].early_i};
          6'h21: link_rdata[k] = {{4{dump[k].early_q[27]}}, dump[k].early_q};
          6'h22: link_rdata[k] = {{4{dump[k].prompt_i[27]}}, dump[k].prompt_i};
          6'h23: link_rdata[k] = {{4{dump[k].prompt_q[27]}}, dump[k].prompt_q};
          6'h24: link_rdata[k] = {{4{dump[k].late_i[27]}}, dump[k].late_i};
          6'h25: link_rdata[k] = {{4{dump[k].late_q[27]}}, dump[k].late_q};
          6'h26: link_rdata[k] = {{4{dump[k].tone_a_i[27]}}, dump[k].tone_a_i};
          6'h27: link_rdata[k] = {{4{dump[k].tone_a_q[27]}}, dump[k].tone_a_q};
          6'h28: link_rdata[k] = {{4{dump[k].tone_b_i[27]}}, dump[k].tone_b_i};
          6'h29: link_rdata[k] = {{4{dump[k].tone_b_q[27]}}, dump[k].tone_b_q};
          default: link_rdata[k] = '0;
        endcase
      end
    end
  end

  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = chip_page ? chip_rdata : '0;
    for (int k = 0; k < NUM_LINKS; k++) begin
      register_rdata = register_rdata | link_rdata[k];
    end
  end

  // MEMORY REQUESTS
  // One request goes out at a time and the access ends with its single answer.
  logic [TARGETS-1:0] request;
  logic [TARGETS-1:0] target;
  logic               waiting;
  logic               request_we;
  logic [10:0]        request_addr;
  logic [31:0]        request_wdata;
  host_rsp_t          response [TARGETS];
  logic [TARGETS-1:0] answered;
  logic [31:0]        memory_rdata;

  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_dump_port
    assign host_dump_req[k] = '{req: request[k], we: request_we, addr: request_addr, wdata: request_wdata};
    assign response[k] = host_dump_rsp[k];
  end

  assign host_cand_req = '{req: request[CAND], we: request_we, addr: request_addr, wdata: request_wdata};
  assign host_result_req = '{req: request[RESULTS], we: request_we, addr: request_addr, wdata: request_wdata};
  assign response[CAND] = host_cand_rsp;
  assign response[RESULTS] = host_result_rsp;

  always_comb begin
    memory_rdata = '0;
    for (int i = 0; i < TARGETS; i++) begin
      answered[i] = target[i] && response[i].ack;
      if (target[i]) begin
        memory_rdata = memory_rdata | response[i].rdata;
      end
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
      target <= '0;
      waiting <= 1'b0;
      request_we <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
      host_done <= 1'b0;
      host_rdata <= '0;
    end else begin
      request <= forward ? memory_hit : '0;
      host_done <= 1'b0;
      if (forward) begin
        target <= memory_hit;
        waiting <= 1'b1;
        request_we <= host_we;
        request_addr <= {cand_window & host_addr[10], host_addr[9:0]};
        request_wdata <= host_wdata;
      end else if (host_valid) begin
        host_done <= 1'b1;
        host_rdata <= register_rdata;
      end
      if (waiting && |answered) begin
        waiting <= 1'b0;
        host_done <= 1'b1;
        host_rdata <= memory_rdata;
      end
    end
  end

endmodule
