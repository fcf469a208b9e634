// Candidate scorer: one read a cycle over all links, keeping each link's best.
module scorer #(
  parameter int NUM_LINKS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        start,
  input  logic [63:0] candidate,
  input  logic [31:0] code_range,
  input  logic [15:0] wide_lane_frac,
  output logic        read,
  output logic [1:0]  read_link,
  output logic [7:0]  read_index,
  output logic        link_taken,
  output logic        result_we,
  output logic [1:0]  result_link,
  output logic [7:0]  best_index,
  output logic [31:0] best_score
);

  localparam logic [1:0] LAST_LINK = 2'(NUM_LINKS - 1);

  // READS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read <= 1'b0;
      read_link <= '0;
      read_index <= '0;
    end else if (clear) begin
      read <= 1'b0;
      read_link <= '0;
      read_index <= '0;
    end else if (start) begin
      read <= 1'b1;
      read_link <= '0;
      read_index <= '0;
    end else if (read) begin
      read_index <= read_index + 8'd1;
      if (read_index == 8'hFF) begin
        read_link <= read_link + 2'd1;
        if (read_link == LAST_LINK) begin
          read <= 1'b0;
        end
      end
    end
  end

  // STAGE VALIDS
  // The word read in cycle t is at the SRAM output in t + 2, its error is
  // registered for t + 3 and its score for t + 4.
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      link_taken <= 1'b0;
    end else if (clear) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      link_taken <= 1'b0;
    end else begin
      valid_1 <= read;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      link_taken <= read && read_index == 8'd0;
    end
  end

  // LINK CONSTANTS
  // Taken in the cycle before the link's first word arrives; the source is then
  // free to prepare the next link.
  logic        link_clk;
  logic [31:0] link_code_range;
  logic [15:0] link_wide_lane_frac;

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_taken),
    .test_enable (scan_en),
    .gclk        (link_clk)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_code_range <= '0;
      link_wide_lane_frac <= '0;
    end else begin
      link_code_range <= code_range;
      link_wide_lane_frac <= wide_lane_frac;
    end
  end

  // ERROR AND SCORE
  // (N << 16) + wide_lane[31:16] is a concatenation, so one three-input sum is left.
  logic        pipe_clk;
  logic [31:0] error;
  logic [31:0] score;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (valid_2 || valid_3),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      score <= '0;
    end else begin
      error <= link_code_range - {candidate[47:32], link_wide_lane_frac} - candidate[31:0];
      score <= error[31] ? -error : error;
    end
  end

  // BEST PER LINK
  // The first word of a link always takes; later ones only when strictly lower, so
  // a tie keeps the lower index.
  logic [7:0]  compare_index;
  logic        take;
  logic        best_clk;
  logic [7:0]  kept_index;
  logic [31:0] kept_score;

  assign take = compare_index == 8'd0 || score < kept_score;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_index <= '0;
      result_link <= '0;
    end else if (clear) begin
      compare_index <= '0;
      result_link <= '0;
    end else if (valid_4) begin
      compare_index <= compare_index + 8'd1;
      if (compare_index == 8'hFF && result_link == LAST_LINK) begin
        result_link <= '0;
      end else if (compare_index == 8'hFF) begin
        result_link <= result_link + 2'd1;
      end
    end
  end

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (valid_4 && take),
    .test_enable (scan_en),
    .gclk        (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_index <= '0;
      kept_score <= '0;
    end else begin
      kept_index <= compare_index;
      kept_score <= score;
    end
  end

  // RESULT OF A LINK
  assign result_we = valid_4 && compare_index == 8'hFF;
  assign best_index = take ? compare_index : kept_index;
  assign best_score = take ? score : kept_score;

endmodule
