`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_LENGTH = 4096;

  // SHIFT CYCLE
  // 50 ns (20 MHz): outputs are strobed, inputs change, then every clock pulses high.
  // Inputs change while the clocks are low, because the falling-edge flops at the head
  // of a chain must take the new bit on the same pulse as the rising-edge ones.
  localparam realtime STROBE_TO_DRIVE = 5ns;
  localparam realtime DRIVE_TO_RISE = 10ns;
  localparam realtime HIGH_TIME = 25ns;
  localparam realtime LOW_TIME = 10ns;

  // PINS
  logic clk = 0;
  logic adc_clk = 0;
  logic spi_sck = 0;
  logic rst_n = 1;
  logic pps = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire dac_clk;
  wire [9:0] dac_i;
  wire [9:0] dac_q;
  wire spi_miso;
  wire irq;

  xpdr_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pps       (pps),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .adc_clk   (adc_clk),
    .adc_i     (scan_in[9:0]),
    .adc_q     (scan_in[19:10]),
    .dac_clk   (dac_clk),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq)
  );

  wire [CHAINS-1:0] scan_out = {dac_q, dac_i};

  // CHAIN LENGTHS
  int length [CHAINS];

  task automatic read_chain_report(string path);
    int file;
    string line;
    int chain;
    int count;
    string domain;

    foreach (length[c]) length[c] = 0;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the scan chain report %s", path);
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%d %s %d", chain, domain, count) != 3) continue;
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d in %s is out of range", chain, path);
      length[chain] = count;
    end
    $fclose(file);
    foreach (length[c]) begin
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has no usable length in %s", c, path);
      end
    end
  endtask

  // PATTERNS
  // Every chain gets a flush pattern (0011), a walking one at a place of its own and
  // 80 bits from a 16-bit LFSR with a seed of its own. Zeros follow.
  bit pattern [CHAINS][PATTERN_BITS];

  function automatic void make_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      logic [15:0] lfsr = 16'hACE1 ^ (16'(c + 1) * 16'h1F35);

      for (int k = 0; k < 16; k++) pattern[c][k] = (k % 4) >= 2;
      for (int k = 16; k < 48; k++) pattern[c][k] = (k - 16) == (c + 6);
      for (int k = 48; k < PATTERN_BITS; k++) begin
        pattern[c][k] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  function automatic bit sent(int chain, int cycle);
    return cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
  endfunction

  // SHIFT AND COMPARE
  // The value strobed before cycle m has passed m pulses, so bit k of a chain of
  // length L must show at cycle k + L.
  string report;
  int errors [CHAINS];
  int first_error [CHAINS];
  int checked [CHAINS];

  initial begin
    int cycles;
    int longest;
    int failed;

    if (!$value$plusargs("chains=%s", report)) $fatal(1, "no +chains=REPORT given");
    read_chain_report(report);
    make_patterns();
    longest = 0;
    foreach (length[c]) longest = length[c] > longest ? length[c] : longest;
    cycles = longest + PATTERN_BITS;
    foreach (errors[c]) begin
      errors[c] = 0;
      first_error[c] = -1;
      checked[c] = 0;
    end

    #100ns;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== sent(c, cycle - length[c])) begin
            if (errors[c] == 0) first_error[c] = cycle;
            errors[c]++;
          end
        end
      end

      #STROBE_TO_DRIVE;
      for (int c = 0; c < CHAINS; c++) scan_in[c] = sent(c, cycle);
      #DRIVE_TO_RISE;
      {clk, adc_clk, spi_sck} = '1;
      #HIGH_TIME;
      {clk, adc_clk, spi_sck} = '0;
      #LOW_TIME;
    end

    // RESULTS
    failed = 0;
    $display("chain  length  checked  errors  first_error");
    for (int c = 0; c < CHAINS; c++) begin
      $display("%5d  %6d  %7d  %6d  %11d", c, length[c], checked[c], errors[c], first_error[c]);
      if (errors[c] != 0) begin
        failed++;
        $error("chain %0d: %0d of %0d bits wrong, first at cycle %0d (bit %0d of the stream)",
               c, errors[c], checked[c], first_error[c], first_error[c] - length[c]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
