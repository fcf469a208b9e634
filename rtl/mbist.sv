// March C- test of all seven SRAM macros in parallel through their BIST ports.
module mbist
  import xpdr_pkg::*;
#(
  parameter int NUM_LINKS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        meas_idle,
  output logic        freeze,
  output bist_t       bist,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] dout [7],      // absent links are tied to zero
  // verilator lint_on UNUSEDSIGNAL
  output logic        busy,
  output logic        done,
  output logic [6:0]  fail
);

  localparam int RESULTS = 6;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,      // frozen, waiting for the pass to end
    SETTLE,
    ENTER,
    RUN,
    LEAVE,
    RELEASE
  } step_t;

  step_t      step;
  logic       pause;                 // second of two idle cycles
  logic [2:0] element;
  logic       second;                // write after read at the same address
  logic [8:0] address;
  logic       bist_enable;
  logic       access;
  logic       write;
  logic       read;
  logic       write_value;

  // MARCH ELEMENTS
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic       two_ops;
  logic       down;
  logic       element_end;
  logic       last_op;
  logic [2:0] next_element;
  logic       next_second;
  logic [8:0] next_address;

  assign two_ops = element != 3'd0 && element != 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign element_end = (!two_ops || second) && address == (down ? 9'd0 : 9'd511);
  assign last_op = element == 3'd5 && element_end;

  always_comb begin
    next_element = element;
    next_second = 1'b0;
    next_address = address;
    if (two_ops && !second) begin
      next_second = 1'b1;
    end else if (element_end) begin
      next_element = element + 3'd1;
      next_address = (next_element == 3'd3 || next_element == 3'd4) ? 9'd511 : 9'd0;
    end else if (down) begin
      next_address = address - 9'd1;
    end else begin
      next_address = address + 9'd1;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      pause <= 1'b0;
      freeze <= 1'b0;
      done <= 1'b0;
      bist_enable <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      access <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      write_value <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (start) begin
            step <= DRAIN;
            freeze <= 1'b1;
            done <= 1'b0;
          end
        end
        DRAIN: begin
          if (meas_idle) begin
            step <= SETTLE;
          end
        end
        SETTLE: begin
          pause <= ~pause;
          if (pause) begin
            step <= ENTER;
            bist_enable <= 1'b1;
          end
        end
        ENTER: begin
          pause <= ~pause;
          if (pause) begin
            step <= RUN;
            element <= '0;
            second <= 1'b0;
            address <= '0;
            access <= 1'b1;
            write <= 1'b1;
            read <= 1'b0;
            write_value <= 1'b0;
          end
        end
        RUN: begin
          element <= next_element;
          second <= next_second;
          address <= next_address;
          write <= next_element != 3'd5 && (next_element == 3'd0 || next_second);
          read <= next_element != 3'd0 && !next_second;
          write_value <= next_element == 3'd1 || next_element == 3'd3;
          if (last_op) begin
            step <= LEAVE;
            access <= 1'b0;
            write <= 1'b0;
            read <= 1'b0;
          end
        end
        LEAVE: begin
          pause <= ~pause;
          if (pause) begin
            step <= RELEASE;
            bist_enable <= 1'b0;
          end
        end
        RELEASE: begin
          pause <= ~pause;
          if (pause) begin
            step <= IDLE;
            freeze <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  assign busy = freeze;

  assign bist = '{
    en:   bist_enable,
    men:  access,
    wen:  write,
    ren:  read,
    addr: address,
    din:  {64{write_value}},
    bm:   '1
  };

  // READ CHECK
  // Read data reaches dout two cycles after the read request. The results macro
  // ignores addresses from 256 up, so those reads are not checked there.
  logic [1:0] check;
  logic [1:0] expected;
  logic [1:0] low_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      expected <= '0;
      low_half <= '0;
    end else begin
      check <= {check[0], read};
      expected <= {expected[0], element == 3'd2 || element == 3'd4};
      low_half <= {low_half[0], !address[8]};
    end
  end

  for (genvar m = 0; m < 7; m++) begin : g_macro
    if (m < NUM_LINKS || m >= MAX_LINKS) begin : g_present
      logic mismatch;

      assign mismatch = expected[1] ? !(&dout[m]) : |dout[m];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fail[m] <= 1'b0;
        end else if (step == IDLE && start) begin
          fail[m] <= 1'b0;
        end else if (check[1] && mismatch && (m != RESULTS || low_half[1])) begin
          fail[m] <= 1'b1;
        end
      end
    end else begin : g_absent
      assign fail[m] = 1'b0;
    end
  end

endmodule
