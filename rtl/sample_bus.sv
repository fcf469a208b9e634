// Sample numbering, epoch marking and the register copies of the sample bus.
module sample_bus
  import xpdr_pkg::*;
#(
  parameter int NUM_LINKS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          soft_rst,
  input  logic                          in_valid,
  input  logic signed [SAMPLE_BITS-1:0] in_i,
  input  logic signed [SAMPLE_BITS-1:0] in_q,
  input  logic                          epoch_req,
  input  logic                          epoch_source,
  input  logic [31:0]                   epoch_period,
  input  logic                          epoch_hold,
  output sample_t                       link_sample [NUM_LINKS],
  output sample_t                       return_sample,
  output sample_t                       meas_sample
);

  logic [15:0] index;
  logic [31:0] epoch_counter;
  logic [31:0] period_last;
  logic        period_end;
  logic        epoch_pending;
  logic        epoch_mark;
  sample_t     bus;
  sample_t     return_delay;

  // SAMPLE INDEX
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (soft_rst) begin
      index <= '0;
    end else if (in_valid) begin
      index <= index + 1'b1;
    end
  end

  // INTERNAL EPOCH COUNTER
  // Wrap when the count reaches or passes the last count of the period. A period
  // that the host shortens below the running count then ends on the next sample
  // instead of after 2^32 samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_last <= '0;
    end else begin
      period_last <= epoch_period - 1'b1;
    end
  end

  assign period_end = epoch_counter >= period_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_counter <= '0;
    end else if (soft_rst) begin
      epoch_counter <= '0;
    end else if (in_valid) begin
      epoch_counter <= period_end ? '0 : epoch_counter + 1'b1;
    end
  end

  // PPS REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_pending <= 1'b0;
    end else if (soft_rst || in_valid) begin
      epoch_pending <= 1'b0;
    end else if (epoch_req) begin
      epoch_pending <= 1'b1;
    end
  end

  assign epoch_mark = epoch_source ? period_end : epoch_pending || epoch_req;

  // BUS COPIES
  always_comb begin
    bus.valid = in_valid;
    bus.epoch = in_valid && epoch_mark;
    bus.index = index;
    bus.i = in_i;
    bus.q = in_q;
  end

  // Only valid and epoch take the soft reset. The other fields load on every cycle.
  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link_sample[k] <= '0;
      end else begin
        link_sample[k] <= bus;
        if (soft_rst) begin
          link_sample[k].valid <= 1'b0;
          link_sample[k].epoch <= 1'b0;
        end
      end
    end
  end

  // The return generator takes the sample two cycles after the links, through a
  // delay that starts at the measurement copy. An epoch sample that the measurement
  // copy meets under epoch_hold loses its mark on the way, so the return neither
  // latches its phases nor realigns on it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_sample <= '0;
      return_delay <= '0;
      return_sample <= '0;
    end else begin
      meas_sample <= bus;
      return_delay <= meas_sample;
      return_delay.epoch <= meas_sample.epoch && !epoch_hold;
      return_sample <= return_delay;
      if (soft_rst) begin
        meas_sample.valid <= 1'b0;
        meas_sample.epoch <= 1'b0;
        return_delay.valid <= 1'b0;
        return_delay.epoch <= 1'b0;
        return_sample.valid <= 1'b0;
        return_sample.epoch <= 1'b0;
      end
    end
  end

endmodule
