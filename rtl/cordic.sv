// Vectoring CORDIC for the angle of a correlator pair, two iterations a cycle.
module cordic
  import xpdr_pkg::ACC_BITS;
  import xpdr_tables_pkg::atan_step;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       start,     // x_in and y_in held for this cycle and the next
  input  logic signed [ACC_BITS-1:0] x_in,
  input  logic signed [ACC_BITS-1:0] y_in,
  output logic signed [15:0]         angle      // from ten cycles after start until the next load
);

  localparam int WIDTH = 21;
  localparam int FIELD = 18;                    // normalized inputs lie in [-2^17, 2^17)

  // NORMALIZE SHIFT
  logic [ACC_BITS-2:0] x_bound;
  logic [ACC_BITS-2:0] y_bound;
  logic [ACC_BITS-2:0] bound;
  logic [3:0]          shift_now;
  logic [3:0]          shift;
  logic                flip;

  assign x_bound = x_in[ACC_BITS-1] ? ~x_in[ACC_BITS-2:0] : x_in[ACC_BITS-2:0];
  assign y_bound = y_in[ACC_BITS-1] ? ~y_in[ACC_BITS-2:0] : y_in[ACC_BITS-2:0];
  assign bound = x_bound | y_bound;

  always_comb begin
    shift_now = '0;
    for (int b = FIELD - 1; b < ACC_BITS - 1; b++) begin
      if (bound[b]) begin
        shift_now = 4'(b - FIELD + 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    shift <= shift_now;
    flip <= x_in[ACC_BITS-1];
  end

  // FIRST VECTOR
  logic signed [FIELD-1:0] x_field;
  logic signed [FIELD-1:0] y_field;
  logic signed [WIDTH-1:0] x_first;
  logic signed [WIDTH-1:0] y_first;

  assign x_field = FIELD'(x_in >>> shift);
  assign y_field = FIELD'(y_in >>> shift);
  assign x_first = flip ? -WIDTH'(x_field) : WIDTH'(x_field);
  assign y_first = flip ? -WIDTH'(y_field) : WIDTH'(y_field);

  // CONTROL
  logic       load;
  logic       running;
  logic [2:0] pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      running <= 1'b0;
      pair <= '0;
    end else begin
      load <= start;
      if (load) begin
        running <= 1'b1;
        pair <= '0;
      end else if (running) begin
        running <= pair != 3'd7;
        pair <= pair + 3'd1;
      end
    end
  end

  // ITERATION PAIR
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic [15:0]             z;
  logic [3:0]              even_step;
  logic [3:0]              odd_step;
  logic signed [WIDTH-1:0] x_middle;
  logic signed [WIDTH-1:0] y_middle;
  logic [15:0]             z_middle;
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic [15:0]             z_next;

  assign even_step = {pair, 1'b0};
  assign odd_step = {pair, 1'b1};

  always_comb begin
    if (!y[WIDTH-1]) begin
      x_middle = x + (y >>> even_step);
      y_middle = y - (x >>> even_step);
      z_middle = z + atan_step(even_step);
    end else begin
      x_middle = x - (y >>> even_step);
      y_middle = y + (x >>> even_step);
      z_middle = z - atan_step(even_step);
    end

    if (!y_middle[WIDTH-1]) begin
      x_next = x_middle + (y_middle >>> odd_step);
      y_next = y_middle - (x_middle >>> odd_step);
      z_next = z_middle + atan_step(odd_step);
    end else begin
      x_next = x_middle - (y_middle >>> odd_step);
      y_next = y_middle + (x_middle >>> odd_step);
      z_next = z_middle - atan_step(odd_step);
    end
  end

  // VECTOR REGISTERS
  logic vector_clk;

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (load | running),
    .test_enable (scan_en),
    .gclk        (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (load) begin
      x <= x_first;
      y <= y_first;
      z <= {flip, 15'b0};
    end else begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  assign angle = z;

endmodule
