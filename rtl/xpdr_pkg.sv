// Shared widths, constants and unit-to-unit bundles of the transponder core.
package xpdr_pkg;

  // SIZES
  localparam int MAX_LINKS = 4;
  localparam int SAMPLE_BITS = 10;
  localparam int FRAC_BITS = 32;           // NCO phase fraction
  localparam int CYCLE_BITS = 16;          // whole cycles above the fraction
  localparam int BASEBAND_BITS = 11;       // mixer output
  localparam int ACC_BITS = 28;            // correlator accumulators
  localparam int TURNAROUND_CYCLES = 12;   // adc_clk cycles from first ADC FIFO write to first DAC read
  localparam logic [31:0] CHIP_ID = 32'h5850_4452;

  // SAMPLE BUS
  typedef struct packed {
    logic valid;
    logic epoch;                           // this sample is the epoch sample
    logic [15:0] index;                    // sample count since the sample path left reset
    logic signed [SAMPLE_BITS-1:0] i;
    logic signed [SAMPLE_BITS-1:0] q;
  } sample_t;

  // NCO PHASE
  typedef struct packed {
    logic [CYCLE_BITS-1:0] cycles;
    logic [FRAC_BITS-1:0] frac;
  } phase_t;

  typedef struct packed {
    phase_t carrier;
    phase_t code;                          // cycles count half chips
    phase_t tone_a;
    phase_t tone_b;
  } phase_set_t;

  // LINK SETTINGS FROM THE REGISTER FILE
  typedef struct packed {
    logic enable;
    logic loop_closed;
    logic [15:0] int_len;                  // samples per integration period
    logic [31:0] carrier_rate_init;
    logic [31:0] code_rate_init;
    logic [31:0] tone_a_rate_init;
    logic [31:0] tone_b_rate_init;
    logic [31:0] tone_a_ratio;             // Q2.30 of the carrier rate
    logic [31:0] tone_b_ratio;
    logic [31:0] code_ratio;               // Q2.30 of the carrier rate
    logic signed [15:0] carrier_kp;
    logic signed [15:0] carrier_ki;
    logic signed [15:0] code_k;
    logic [9:0] pn_seed;
  } link_cfg_t;

  // RATES FROM THE LOOP UNIT
  typedef struct packed {
    logic [15:0] apply_index;              // first sample that uses these rates
    logic [31:0] carrier;
    logic [31:0] code;
    logic [31:0] tone_a;
    logic [31:0] tone_b;
  } link_rates_t;

  typedef struct packed {
    logic [15:0] apply_index;
    logic [63:0] carrier;                  // Q32.30 cycles per sample, exact product
    logic [31:0] code;
    logic [31:0] tone_a;
    logic [31:0] tone_b;
  } return_rates_t;

  // CORRELATOR DUMP
  typedef struct packed {
    logic signed [ACC_BITS-1:0] early_i;
    logic signed [ACC_BITS-1:0] early_q;
    logic signed [ACC_BITS-1:0] prompt_i;
    logic signed [ACC_BITS-1:0] prompt_q;
    logic signed [ACC_BITS-1:0] late_i;
    logic signed [ACC_BITS-1:0] late_q;
    logic signed [ACC_BITS-1:0] tone_a_i;
    logic signed [ACC_BITS-1:0] tone_a_q;
    logic signed [ACC_BITS-1:0] tone_b_i;
    logic signed [ACC_BITS-1:0] tone_b_q;
  } dump_t;

  // CODE STATE COPIED INTO THE RETURN ON REALIGNMENT
  typedef struct packed {
    phase_t code;
    logic carry;                           // pending wrap carry of the code NCO
    logic [9:0] lfsr;
    logic [2:0] chips;                     // early, prompt, late
    phase_t tone_a;
    logic tone_a_carry;
    phase_t tone_b;
    logic tone_b_carry;
  } code_state_t;

  // HOST ACCESS TO A MEMORY
  typedef struct packed {
    logic req;                             // one-cycle request
    logic we;
    logic [10:0] addr;                     // 32-bit half; bit 0 selects the high half
    logic [31:0] wdata;
  } host_req_t;

  typedef struct packed {
    logic ack;                             // one-cycle answer to each request
    logic busy;                            // refused: read data is zero, a write was dropped
    logic [31:0] rdata;
  } host_rsp_t;

  // MEMORY BIST PORT
  typedef struct packed {
    logic en;
    logic men;
    logic wen;
    logic ren;
    logic [8:0] addr;
    logic [63:0] din;
    logic [63:0] bm;
  } bist_t;

endpackage
