// Return sample FIFO from the core clock domain into the adc_clk domain.
module dac_fifo
  import xpdr_pkg::*;
(
  input  logic                          clk,
  input  logic                          wr_rst_n,
  input  logic                          wr_soft_rst,
  input  logic                          wr_valid,
  input  logic signed [SAMPLE_BITS-1:0] wr_i,
  input  logic signed [SAMPLE_BITS-1:0] wr_q,
  input  logic                          adc_clk,
  input  logic                          rd_rst_n,
  input  logic                          rd_soft_rst,
  input  logic                          first_write,
  output logic signed [SAMPLE_BITS-1:0] rd_i,
  output logic signed [SAMPLE_BITS-1:0] rd_q,
  output logic                          underflow
);

  localparam int DEPTH = 16;
  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int DELAY_BITS = $clog2(TURNAROUND_CYCLES);

  logic [2*SAMPLE_BITS-1:0] entries [DEPTH];
  logic [ADDR_BITS:0]  wr_bin;
  logic [ADDR_BITS:0]  wr_gray;
  logic [ADDR_BITS:0]  wr_bin_next;
  logic [ADDR_BITS:0]  rd_gray_wr;          // read pointer in the write domain
  logic                full;
  logic                push;
  logic [ADDR_BITS:0]  rd_bin;
  logic [ADDR_BITS:0]  rd_gray;
  logic [ADDR_BITS:0]  rd_bin_next;
  logic [ADDR_BITS:0]  wr_gray_rd;          // write pointer in the read domain
  logic [DELAY_BITS-1:0] delay;
  logic                reading;
  logic                empty;
  logic                pop;
  logic                underflow_toggle;
  logic                underflow_sync;
  logic                underflow_seen;

  // WRITE SIDE
  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (
    .clk   (clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  assign full = wr_gray == {~rd_gray_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_wr[ADDR_BITS-2:0]};
  assign push = wr_valid && !wr_soft_rst && !full;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_soft_rst) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[wr_bin[ADDR_BITS-1:0]] <= {wr_i, wr_q};
    end
  end

  // TURNAROUND COUNT
  // The count starts on the first ADC FIFO write, so the delay from ADC pins to
  // DAC pins does not depend on the phase between the clocks.
  always_ff @(posedge adc_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      delay <= '0;
      reading <= 1'b0;
    end else if (rd_soft_rst) begin
      delay <= '0;
      reading <= 1'b0;
    end else if (first_write) begin
      delay <= DELAY_BITS'(1);
    end else if (delay == DELAY_BITS'(TURNAROUND_CYCLES - 1)) begin
      delay <= '0;
      reading <= 1'b1;
    end else if (delay != '0) begin
      delay <= delay + 1'b1;
    end
  end

  // READ SIDE
  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (
    .clk   (adc_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  assign empty = rd_gray == wr_gray_rd;
  assign pop = reading && !rd_soft_rst && !empty;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge adc_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_soft_rst) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge adc_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_i <= '0;
      rd_q <= '0;
    end else if (pop) begin
      {rd_i, rd_q} <= entries[rd_bin[ADDR_BITS-1:0]];
    end else begin
      rd_i <= '0;
      rd_q <= '0;
    end
  end

  always_ff @(posedge adc_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      underflow_toggle <= 1'b0;
    end else if (reading && !rd_soft_rst && empty) begin
      underflow_toggle <= !underflow_toggle;
    end
  end

  // UNDERFLOW PULSE
  sync_2ff u_underflow_sync (
    .clk   (clk),
    .rst_n (wr_rst_n),
    .d     (underflow_toggle),
    .q     (underflow_sync)
  );

  always_ff @(posedge clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      underflow_seen <= 1'b0;
    end else begin
      underflow_seen <= underflow_sync;
    end
  end

  // Drop the pulse while the sample path is in reset. The read side stops reading a
  // few adc_clk cycles after this side has cleared its pointer, and may find the
  // FIFO empty in between.
  assign underflow = (underflow_sync ^ underflow_seen) && !wr_soft_rst;

endmodule
