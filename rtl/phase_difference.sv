// Epoch phase differences and code range of one link at a time, on one shared adder.
module phase_difference
  import xpdr_pkg::*;
#(
  parameter int NUM_LINKS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               capture,
  input  logic               start,
  input  logic [1:0]         start_link,
  input  phase_set_t         link_phases [NUM_LINKS],
  input  phase_set_t         local_phases,
  input  logic signed [15:0] carrier_error [NUM_LINKS],
  input  logic signed [15:0] tone_a_residual [NUM_LINKS],
  input  logic signed [15:0] tone_b_residual [NUM_LINKS],
  input  logic [31:0]        code_to_wl,
  output logic [1:0]         link,
  output logic               word_we,
  output logic [1:0]         word_number,
  output logic [47:0]        word_data,
  output logic [31:0]        code_range,
  output logic [15:0]        wide_lane_frac
);

  // RESIDUALS AND RATIO AT THE MEASUREMENT CYCLE
  // The loop unit may update a residual at any time, so every link's residuals are
  // held here; the latched phases stay put until the next epoch sample.
  logic               capture_clk;
  logic signed [15:0] held_carrier_error [NUM_LINKS];
  logic signed [15:0] held_tone_a_residual [NUM_LINKS];
  logic signed [15:0] held_tone_b_residual [NUM_LINKS];
  logic signed [31:0] held_code_to_wl;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        held_carrier_error[k] <= '0;
        held_tone_a_residual[k] <= '0;
        held_tone_b_residual[k] <= '0;
      end
      held_code_to_wl <= '0;
    end else begin
      held_carrier_error <= carrier_error;
      held_tone_a_residual <= tone_a_residual;
      held_tone_b_residual <= tone_b_residual;
      held_code_to_wl <= code_to_wl;
    end
  end

  // STEP SEQUENCE
  logic       stepping;
  logic [2:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      step <= '0;
      link <= '0;
    end else if (clear) begin
      stepping <= 1'b0;
      step <= '0;
    end else if (start) begin
      stepping <= 1'b1;
      step <= '0;
      link <= start_link;
    end else if (stepping) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        stepping <= 1'b0;
      end
    end
  end

  // SELECTED LINK
  phase_set_t         chosen;
  logic signed [15:0] chosen_carrier_error;
  logic signed [15:0] chosen_tone_a_residual;
  logic signed [15:0] chosen_tone_b_residual;

  always_comb begin
    chosen = '0;
    chosen_carrier_error = '0;
    chosen_tone_a_residual = '0;
    chosen_tone_b_residual = '0;
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (link == 2'(k)) begin
        chosen = link_phases[k];
        chosen_carrier_error = held_carrier_error[k];
        chosen_tone_a_residual = held_tone_a_residual[k];
        chosen_tone_b_residual = held_tone_b_residual[k];
      end
    end
  end

  // SHARED ADDER
  // Steps, with R the running value:
  //   0  R = link code - local code           word 2, multiplier load
  //   1  R = link carrier + carrier error
  //   2  R = R - local carrier                word 1
  //   3  R = link tone B + tone B residual
  //   4  R = R - local tone B
  //   5  R = link tone A - R
  //   6  R = R + tone A residual
  //   7  R = R - local tone A                 word 3
  logic        running_clk;
  logic [47:0] running;
  logic [47:0] operand_a;
  logic [47:0] operand_b;
  logic        subtract;
  logic [47:0] sum;

  always_comb begin
    operand_a = running;
    operand_b = local_phases.code;
    subtract = 1'b1;
    case (step)
      3'd0: begin
        operand_a = chosen.code;
        operand_b = local_phases.code;
      end
      3'd1: begin
        operand_a = chosen.carrier;
        operand_b = {{16{chosen_carrier_error[15]}}, chosen_carrier_error, 16'b0};
        subtract = 1'b0;
      end
      3'd2: begin
        operand_b = local_phases.carrier;
      end
      3'd3: begin
        operand_a = chosen.tone_b;
        operand_b = {{16{chosen_tone_b_residual[15]}}, chosen_tone_b_residual, 16'b0};
        subtract = 1'b0;
      end
      3'd4: begin
        operand_b = local_phases.tone_b;
      end
      3'd5: begin
        operand_a = chosen.tone_a;
        operand_b = running;
      end
      3'd6: begin
        operand_b = {{16{chosen_tone_a_residual[15]}}, chosen_tone_a_residual, 16'b0};
        subtract = 1'b0;
      end
      default: begin
        operand_b = local_phases.tone_a;
      end
    endcase
  end

  assign sum = operand_a + (operand_b ^ {48{subtract}}) + 48'(subtract);

  clock_gate u_running_gate (
    .clk         (clk),
    .enable      (stepping),
    .test_enable (scan_en),
    .gclk        (running_clk)
  );

  always_ff @(posedge running_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
    end else begin
      running <= sum;
    end
  end

  // RESULT WORDS
  assign word_we = stepping && (step == 3'd0 || step == 3'd2 || step == 3'd7);
  assign word_data = sum;
  assign wide_lane_frac = running[31:16];

  always_comb begin
    case (step)
      3'd0: word_number = 2'd2;
      3'd2: word_number = 2'd1;
      default: word_number = 2'd3;
    endcase
  end

  // CODE RANGE
  // Signed shift-and-add over the 32 bits of the code difference, low bit first.
  // The last bit has negative weight, so it is subtracted. Product bits leave the
  // accumulator at the bottom and fill the multiplier register as it empties.
  logic        load;
  logic        multiplying;
  logic [4:0]  bit_count;
  logic        multiply_clk;
  logic [31:0] accumulator;
  logic [31:0] multiplier;
  logic        last_bit;
  logic [32:0] addend;
  logic [32:0] partial;

  assign load = stepping && step == 3'd0;
  assign last_bit = bit_count == 5'd31;
  assign addend = ({held_code_to_wl[31], held_code_to_wl} ^ {33{last_bit}}) & {33{multiplier[0]}};
  assign partial = {accumulator[31], accumulator} + addend + 33'(last_bit && multiplier[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplying <= 1'b0;
      bit_count <= '0;
    end else if (clear) begin
      multiplying <= 1'b0;
      bit_count <= '0;
    end else if (load) begin
      multiplying <= 1'b1;
      bit_count <= '0;
    end else if (multiplying) begin
      bit_count <= bit_count + 5'd1;
      if (last_bit) begin
        multiplying <= 1'b0;
      end
    end
  end

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (load || multiplying),
    .test_enable (scan_en),
    .gclk        (multiply_clk)
  );

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      multiplier <= '0;
    end else if (load) begin
      accumulator <= '0;
      multiplier <= sum[47:16];
    end else begin
      accumulator <= partial[32:1];
      multiplier <= {partial[0], multiplier[31:1]};
    end
  end

  assign code_range = {accumulator[23:0], multiplier[31:24]};

endmodule
