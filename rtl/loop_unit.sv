// Carrier and code loops shared by the links, one dump at a time.
module loop_unit
  import xpdr_pkg::*;
#(
  parameter int NUM_LINKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  link_cfg_t            cfg [NUM_LINKS],
  input  logic [NUM_LINKS-1:0] link_active,
  input  logic [NUM_LINKS-1:0] link_started,
  input  logic [NUM_LINKS-1:0] dump_strobe,
  input  dump_t                dump [NUM_LINKS],
  input  logic [15:0]          dump_apply_index [NUM_LINKS],
  input  logic                 return_enable,
  input  logic [1:0]           return_select,
  input  logic [31:0]          turnaround,
  output logic [NUM_LINKS-1:0] rate_we,
  output link_rates_t          rates,
  output logic                 return_we,
  output return_rates_t        return_rates,
  output logic signed [15:0]   carrier_error [NUM_LINKS],
  output logic signed [15:0]   code_error [NUM_LINKS],
  output logic signed [15:0]   tone_a_residual [NUM_LINKS],
  output logic signed [15:0]   tone_b_residual [NUM_LINKS],
  output logic [7:0]           loop_latency
);

  // SCHEDULE
  // steps count from the cycle after the grant; the dump strobe can be granted in its own cycle
  localparam int EARLY_STEP = 2;
  localparam int LATE_STEP = 3;
  localparam int CARRIER_KI_STEP = 10;          // carrier angle ready
  localparam int CARRIER_KP_STEP = 11;
  localparam int INTEGRATOR_STEP = 12;
  localparam int CARRIER_RATE_STEP = 13;
  localparam int CODE_K_STEP = 14;              // code error ready
  localparam int RATIO_STEP = 15;               // eight passes, low half of each ratio first
  localparam int CODE_GAIN_STEP = 16;
  localparam int CODE_RATE_STEP = 18;
  localparam int TONE_A_RATE_STEP = 20;
  localparam int TONE_B_RATE_STEP = 22;
  localparam int RETURN_RATE_STEP = 24;
  localparam int WRITE_STEP = 25;               // rate strobes high, tone A angle starts
  localparam int TONE_B_START_STEP = 34;
  localparam int TONE_A_ANGLE_STEP = 35;
  localparam int LAST_STEP = 44;                // tone B angle ready

  // ARBITER
  logic [NUM_LINKS-1:0] pending;
  logic [NUM_LINKS-1:0] request;
  logic                 busy;
  logic [5:0]           step;
  logic [1:0]           link;
  logic [1:0]           last_link;
  logic                 grant_valid;
  logic [1:0]           grant_link;
  logic                 take;
  logic [MAX_LINKS-1:0] request_word;
  logic [1:0]           candidate;

  assign request = (pending | dump_strobe) & link_active;
  assign request_word = MAX_LINKS'(request);

  always_comb begin
    grant_valid = 1'b0;
    grant_link = last_link;
    for (int offset = NUM_LINKS; offset >= 1; offset--) begin
      candidate = 2'((int'(last_link) + offset) % NUM_LINKS);
      if (request_word[candidate]) begin
        grant_valid = 1'b1;
        grant_link = candidate;
      end
    end
  end

  assign take = grant_valid && (!busy || step == 6'(LAST_STEP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      busy <= 1'b0;
      step <= '0;
      link <= '0;
      last_link <= 2'(NUM_LINKS - 1);
    end else begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        pending[k] <= request[k] && !(take && grant_link == 2'(k));
      end

      if (take) begin
        busy <= 1'b1;
        step <= '0;
        link <= grant_link;
        last_link <= grant_link;
      end else if (busy) begin
        busy <= step != 6'(LAST_STEP);
        step <= step + 6'd1;
      end
    end
  end

  logic [LAST_STEP:0] at;

  assign at = busy ? (LAST_STEP + 1)'(1) << step : '0;

  // SERVED LINK
  logic               served_closed;
  logic [31:0]        served_code_ratio;
  logic [31:0]        served_tone_a_ratio;
  logic [31:0]        served_tone_b_ratio;
  logic signed [15:0] served_kp;
  logic signed [15:0] served_ki;
  logic signed [15:0] served_code_k;
  dump_t              served_dump;
  logic [15:0]        served_apply_index;
  logic               served_active;
  logic [31:0]        served_integrator;
  logic [7:0]         served_age;
  logic [31:0]        integrator [NUM_LINKS];
  logic [7:0]         age [NUM_LINKS];

  always_comb begin
    served_closed = cfg[0].loop_closed;
    served_code_ratio = cfg[0].code_ratio;
    served_tone_a_ratio = cfg[0].tone_a_ratio;
    served_tone_b_ratio = cfg[0].tone_b_ratio;
    served_kp = cfg[0].carrier_kp;
    served_ki = cfg[0].carrier_ki;
    served_code_k = cfg[0].code_k;
    served_dump = dump[0];
    served_apply_index = dump_apply_index[0];
    served_active = link_active[0];
    served_integrator = integrator[0];
    served_age = age[0];
    for (int k = 1; k < NUM_LINKS; k++) begin
      if (link == 2'(k)) begin
        served_closed = cfg[k].loop_closed;
        served_code_ratio = cfg[k].code_ratio;
        served_tone_a_ratio = cfg[k].tone_a_ratio;
        served_tone_b_ratio = cfg[k].tone_b_ratio;
        served_kp = cfg[k].carrier_kp;
        served_ki = cfg[k].carrier_ki;
        served_code_k = cfg[k].code_k;
        served_dump = dump[k];
        served_apply_index = dump_apply_index[k];
        served_active = link_active[k];
        served_integrator = integrator[k];
        served_age = age[k];
      end
    end
  end

  // a link that leaves the active state drops the dump in flight as well
  logic kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept <= 1'b0;
    end else if (take) begin
      kept <= 1'b1;
    end else if (!served_active) begin
      kept <= 1'b0;
    end
  end

  // CORRELATOR PAIR
  // one pair a cycle serves the CORDIC and the code discriminator in turn
  logic signed [ACC_BITS-1:0] pair_i;
  logic signed [ACC_BITS-1:0] pair_q;

  always_comb begin
    if (step < 6'(EARLY_STEP)) begin
      pair_i = served_dump.prompt_i;
      pair_q = served_dump.prompt_q;
    end else if (step == 6'(EARLY_STEP)) begin
      pair_i = served_dump.early_i;
      pair_q = served_dump.early_q;
    end else if (step == 6'(LATE_STEP)) begin
      pair_i = served_dump.late_i;
      pair_q = served_dump.late_q;
    end else if (step < 6'(TONE_B_START_STEP)) begin
      pair_i = served_dump.tone_a_i;
      pair_q = served_dump.tone_a_q;
    end else begin
      pair_i = served_dump.tone_b_i;
      pair_q = served_dump.tone_b_q;
    end
  end

  // CARRIER AND TONE ANGLES
  logic signed [15:0] angle;

  cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (at[0] | at[WRITE_STEP] | at[TONE_B_START_STEP]),
    .x_in    (pair_i),
    .y_in    (pair_q),
    .angle   (angle)
  );

  // CODE DISCRIMINATOR
  logic signed [15:0] code_step_error;

  code_discriminator u_code_discriminator (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (at[EARLY_STEP]),
    .pair_i  (pair_i),
    .pair_q  (pair_q),
    .error   (code_step_error)
  );

  // MULTIPLIER OPERANDS
  logic [31:0]        carrier_rate;
  logic [2:0]         pass;
  logic [31:0]        ratio;
  logic signed [32:0] multiplier_a;
  logic signed [16:0] multiplier_b;
  logic [31:0]        product;
  logic [63:0]        wide;

  assign pass = 3'(step - 6'(RATIO_STEP));

  always_comb begin
    case (pass[2:1])
      2'd0: ratio = served_code_ratio;
      2'd1: ratio = served_tone_a_ratio;
      2'd2: ratio = served_tone_b_ratio;
      default: ratio = turnaround;
    endcase

    multiplier_a = {1'b0, carrier_rate};
    multiplier_b = {1'b0, pass[0] ? ratio[31:16] : ratio[15:0]};
    if (at[CARRIER_KI_STEP]) begin
      multiplier_a = 33'(angle);
      multiplier_b = 17'(served_ki);
    end
    if (at[CARRIER_KP_STEP]) begin
      multiplier_a = 33'(angle);
      multiplier_b = 17'(served_kp);
    end
    if (at[CODE_K_STEP]) begin
      multiplier_a = 33'(code_step_error);
      multiplier_b = 17'(served_code_k);
    end
  end

  loop_multiplier u_multiplier (
    .clk     (clk),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product),
    .wide    (wide)
  );

  // PER-LINK STATE
  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link
    logic               ours;
    logic               error_clk;
    logic               tone_a_residual_clk;
    logic               tone_b_residual_clk;
    logic               integrator_clk;
    logic signed [15:0] carrier_error_held;
    logic signed [15:0] code_error_held;
    logic signed [15:0] tone_a_held;
    logic signed [15:0] tone_b_held;
    logic [31:0]        integrator_held;

    assign ours = link == 2'(k) && kept && link_active[k];

    clock_gate u_error_gate (
      .clk         (clk),
      .enable      (at[CODE_K_STEP] && ours),
      .test_enable (scan_en),
      .gclk        (error_clk)
    );

    clock_gate u_tone_a_residual_gate (
      .clk         (clk),
      .enable      (at[TONE_A_ANGLE_STEP] && ours),
      .test_enable (scan_en),
      .gclk        (tone_a_residual_clk)
    );

    clock_gate u_tone_b_residual_gate (
      .clk         (clk),
      .enable      (at[LAST_STEP] && ours),
      .test_enable (scan_en),
      .gclk        (tone_b_residual_clk)
    );

    // The integrator holds the initial carrier rate plus carrier_int. Its gate stays
    // open until the link's first sample, so it takes CARRIER_RATE_INIT in the same
    // cycle as the link, and a later write waits for the next enable.
    clock_gate u_integrator_gate (
      .clk         (clk),
      .enable      ((at[INTEGRATOR_STEP] && ours) || !link_started[k]),
      .test_enable (scan_en),
      .gclk        (integrator_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
      if (!rst_n) begin
        carrier_error_held <= '0;
        code_error_held <= '0;
      end else begin
        carrier_error_held <= angle;
        code_error_held <= code_step_error;
      end
    end

    always_ff @(posedge tone_a_residual_clk or negedge rst_n) begin
      if (!rst_n) begin
        tone_a_held <= '0;
      end else begin
        tone_a_held <= angle;
      end
    end

    always_ff @(posedge tone_b_residual_clk or negedge rst_n) begin
      if (!rst_n) begin
        tone_b_held <= '0;
      end else begin
        tone_b_held <= angle;
      end
    end

    always_ff @(posedge integrator_clk or negedge rst_n) begin
      if (!rst_n) begin
        integrator_held <= '0;
      end else if (!link_started[k]) begin
        integrator_held <= cfg[k].carrier_rate_init;
      end else begin
        integrator_held <= served_integrator + product;
      end
    end

    assign carrier_error[k] = carrier_error_held;
    assign code_error[k] = code_error_held;
    assign tone_a_residual[k] = tone_a_held;
    assign tone_b_residual[k] = tone_b_held;
    assign integrator[k] = integrator_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        age[k] <= '0;
      end else if (dump_strobe[k]) begin
        age[k] <= 8'd1;
      end else if (age[k] != 8'd0 && age[k] != 8'd255) begin
        age[k] <= age[k] + 8'd1;
      end
    end
  end

  // RATES
  logic        carrier_clk;
  logic        code_clk;
  logic        tone_a_clk;
  logic        tone_b_clk;
  logic        return_clk;
  logic [31:0] code_rate;
  logic [31:0] tone_a_rate;
  logic [31:0] tone_b_rate;
  logic [63:0] return_carrier;
  logic [15:0] apply_index;

  clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (at[CARRIER_RATE_STEP]),
    .test_enable (scan_en),
    .gclk        (carrier_clk)
  );

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (at[CODE_GAIN_STEP] | at[CODE_RATE_STEP]),
    .test_enable (scan_en),
    .gclk        (code_clk)
  );

  clock_gate u_tone_a_gate (
    .clk         (clk),
    .enable      (at[TONE_A_RATE_STEP]),
    .test_enable (scan_en),
    .gclk        (tone_a_clk)
  );

  clock_gate u_tone_b_gate (
    .clk         (clk),
    .enable      (at[TONE_B_RATE_STEP]),
    .test_enable (scan_en),
    .gclk        (tone_b_clk)
  );

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (at[RETURN_RATE_STEP]),
    .test_enable (scan_en),
    .gclk        (return_clk)
  );

  always_ff @(posedge carrier_clk) begin
    carrier_rate <= served_integrator + product;
  end

  // the code register first holds the code gain product, then gains the ratio product
  always_ff @(posedge code_clk) begin
    if (at[CODE_GAIN_STEP]) begin
      code_rate <= product;
    end else begin
      code_rate <= code_rate + wide[61:30];
    end
  end

  always_ff @(posedge tone_a_clk) begin
    tone_a_rate <= wide[61:30];
  end

  always_ff @(posedge tone_b_clk) begin
    tone_b_rate <= wide[61:30];
  end

  always_ff @(posedge return_clk) begin
    return_carrier <= wide;
    apply_index <= served_apply_index;
  end

  assign rates = '{
    apply_index: apply_index,
    carrier: carrier_rate,
    code: code_rate,
    tone_a: tone_a_rate,
    tone_b: tone_b_rate
  };

  assign return_rates = '{
    apply_index: apply_index,
    carrier: return_carrier,
    code: code_rate,
    tone_a: tone_a_rate,
    tone_b: tone_b_rate
  };

  // WRITES
  logic write;

  assign write = at[RETURN_RATE_STEP] && served_closed && kept && served_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_we <= '0;
      return_we <= 1'b0;
      loop_latency <= '0;
    end else begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        rate_we[k] <= write && link == 2'(k);
      end
      return_we <= write && return_enable && return_select == link;
      if (|rate_we) begin
        loop_latency <= served_age;
      end
    end
  end

endmodule
