// Sample FIFO from the adc_clk domain into the core clock domain.
module adc_fifo
  import xpdr_pkg::*;
(
  input  logic                          adc_clk,
  input  logic                          wr_rst_n,
  input  logic                          wr_soft_rst,
  input  logic signed [SAMPLE_BITS-1:0] wr_i,
  input  logic signed [SAMPLE_BITS-1:0] wr_q,
  output logic                          first_write,
  input  logic                          clk,
  input  logic                          rd_rst_n,
  input  logic                          rd_soft_rst,
  output logic                          rd_valid,
  output logic signed [SAMPLE_BITS-1:0] rd_i,
  output logic signed [SAMPLE_BITS-1:0] rd_q,
  output logic                          overflow
);

  localparam int DEPTH = 16;
  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [2*SAMPLE_BITS-1:0] entries [DEPTH];
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] rd_gray_wr;           // read pointer in the write domain
  logic               full;
  logic               push;
  logic               live;                 // capture register holds an ADC sample
  logic               started;
  logic               overflow_toggle;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] wr_gray_rd;           // write pointer in the read domain
  logic               live_rd;
  logic               armed;
  logic               pop;
  logic               overflow_sync;
  logic               overflow_seen;

  // WRITE SIDE
  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (
    .clk   (adc_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  // Start one cycle after the reset, because the capture register leaves its own
  // reset in the same cycle and still holds the cleared word.
  assign full = wr_gray == {~rd_gray_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_wr[ADDR_BITS-2:0]};
  assign push = live && !wr_soft_rst && !full;
  assign wr_bin_next = wr_bin + 1'b1;
  assign first_write = push && !started;

  always_ff @(posedge adc_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      live <= 1'b0;
      started <= 1'b0;
    end else if (wr_soft_rst) begin
      wr_bin <= '0;
      wr_gray <= '0;
      live <= 1'b0;
      started <= 1'b0;
    end else begin
      live <= 1'b1;
      if (push) begin
        wr_bin <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge adc_clk) begin
    if (push) begin
      entries[wr_bin[ADDR_BITS-1:0]] <= {wr_i, wr_q};
    end
  end

  // Keep the toggle through the soft reset. Clearing it would give the read side a
  // false edge.
  always_ff @(posedge adc_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (live && !wr_soft_rst && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // READ SIDE
  sync_2ff #(.WIDTH(ADDR_BITS + 2)) u_wr_gray_sync (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     ({live, wr_gray}),
    .q     ({live_rd, wr_gray_rd})
  );

  // Stay empty until the write side is seen in reset with its pointer at zero. It
  // takes the soft reset a few cycles after this side, and until then its pointer
  // still covers words from before the reset. A pointer that wraps to zero on its
  // own does not count, because that side is still writing.
  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      armed <= 1'b0;
    end else if (rd_soft_rst) begin
      armed <= 1'b0;
    end else if (!live_rd && wr_gray_rd == '0) begin
      armed <= 1'b1;
    end
  end

  assign pop = armed && !rd_soft_rst && rd_gray != wr_gray_rd;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else if (rd_soft_rst) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= pop;
      if (pop) begin
        rd_bin <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_i <= '0;
      rd_q <= '0;
    end else if (pop) begin
      {rd_i, rd_q} <= entries[rd_bin[ADDR_BITS-1:0]];
    end
  end

  // OVERFLOW PULSE
  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
    end
  end

  assign overflow = overflow_sync ^ overflow_seen;

endmodule
