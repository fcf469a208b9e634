// Dump SRAM of one link with its host port.
module dump_memory
  import xpdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,           // dump word this cycle
  input  logic [8:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        refuse,          // link reset or MBIST freeze
  input  host_req_t   host_req,
  output host_rsp_t   host_rsp,
  input  bist_t       bist,
  output logic [63:0] bist_dout
);

  // HOST REQUEST
  logic        request_clk;
  logic        request_pending;
  logic        request_we;
  logic [9:0]  request_addr;
  logic [31:0] request_data;
  logic        host_access;
  logic        host_refused;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (host_req.req),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_we <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
    end else begin
      request_we <= host_req.we;
      request_addr <= host_req.addr[9:0];
      request_data <= host_req.wdata;
    end
  end

  // A dump write takes the macro first and the host access waits a cycle. Dump writes
  // are a period apart, so it never waits twice.
  assign host_refused = request_pending && refuse;
  assign host_access = request_pending && !refuse && !write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (host_req.req) begin
      request_pending <= 1'b1;
    end else if (host_access || host_refused) begin
      request_pending <= 1'b0;
    end
  end

  // MACRO
  logic        men;
  logic        wen;
  logic        ren;
  logic [8:0]  addr;
  logic [63:0] din;
  logic [63:0] bm;
  logic [63:0] dout;

  assign men = write || host_access;
  assign wen = write || (host_access && request_we);
  assign ren = host_access && !request_we;
  assign addr = write ? write_addr : request_addr[9:1];
  assign din = write ? write_data : {request_data, request_data};
  assign bm = write ? '1 : {{32{request_addr[0]}}, {32{!request_addr[0]}}};

  sram_512x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (men),
    .wen     (wen),
    .ren     (ren),
    .addr    (addr),
    .din     (din),
    .bm      (bm),
    .dout    (dout),
    .bist    (bist)
  );

  assign bist_dout = dout;

  // ANSWER
  // Every answer comes two cycles after the access, when read data leaves the macro.
  logic [1:0] answer_valid;
  logic [1:0] answer_busy;
  logic [1:0] answer_high;
  logic [1:0] answer_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= '0;
      answer_busy <= '0;
      answer_high <= '0;
      answer_low <= '0;
    end else begin
      answer_valid <= {answer_valid[0], host_access || host_refused};
      answer_busy <= {answer_busy[0], host_refused};
      answer_high <= {answer_high[0], ren && request_addr[0]};
      answer_low <= {answer_low[0], ren && !request_addr[0]};
    end
  end

  // The requester waits for each answer before the next request.
  assert property (@(posedge clk) disable iff (!rst_n)
    host_req.req |-> !request_pending && answer_valid == '0);

  assign host_rsp.ack = answer_valid[1];
  assign host_rsp.busy = answer_busy[1];
  assign host_rsp.rdata = ({32{answer_high[1]}} & dout[63:32]) | ({32{answer_low[1]}} & dout[31:0]);

endmodule
