`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD = 8.695ns;
  localparam realtime ADC_PERIOD = 25ns;
  localparam realtime SPI_HALF = 50ns;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 400;
  localparam bit [31:0] CHIP_ID = 32'h5850_4452;

  // PINS
  logic clk = 0;
  logic adc_clk = 0;
  logic rst_n;
  logic pps = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [9:0] adc_i = '0;
  logic [9:0] adc_q = '0;
  logic spi_sck = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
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
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .dac_clk   (dac_clk),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq)
  );

  // The enable is taken at the pad cell, which has the same name in the RTL and in
  // the netlist.
  wire miso_enable = dut.u_pad_spi_miso.c2p_en;

  // CLOCKS AND SAMPLES
  always #(CLK_PERIOD / 2) clk = !clk;
  always #(ADC_PERIOD / 2) adc_clk = !adc_clk;

  always @(negedge adc_clk) begin
    adc_i <= $urandom;
    adc_q <= $urandom;
  end

  // PIN CHECK
  localparam int PINS = 6;
  localparam string PIN_NAME [PINS] = '{"irq", "spi_miso enable", "spi_miso", "dac_clk",
                                        "dac_i", "dac_q"};
  bit checking = 0;
  int unknown [PINS];
  realtime first_unknown [PINS];
  int samples = 0;

  function automatic void note(int index, bit bad);
    if (!bad) return;
    if (unknown[index] == 0) first_unknown[index] = $realtime;
    unknown[index]++;
  endfunction

  // With the enable low the pin must float, and a floating pin is not unknown.
  function automatic void check_pins();
    samples++;
    note(0, $isunknown(irq));
    note(1, $isunknown(miso_enable));
    note(2, miso_enable === 1'b1 ? $isunknown(spi_miso) : spi_miso !== 1'bz);
    note(3, $isunknown(dac_clk));
    note(4, $isunknown(dac_i));
    note(5, $isunknown(dac_q));
  endfunction

  always @(irq, miso_enable, spi_miso, dac_clk, dac_i, dac_q) begin
    if (checking) check_pins();
  end

  always @(negedge clk) begin
    if (checking) check_pins();
  end

  // SPI READ
  task automatic spi_read_word(input bit [14:0] address, output logic [31:0] word,
                               output int header_errors);
    bit [15:0] header = {1'b1, address};

    header_errors = 0;
    spi_cs_n = 0;
    for (int k = 0; k < 16 + 8 + 32; k++) begin
      spi_mosi = k < 16 ? header[15 - k] : 1'b0;
      #SPI_HALF;
      spi_sck = 1;
      if (k < 24 && spi_miso !== 1'b0) header_errors++;
      if (k >= 24) word = {word[30:0], spi_miso};
      #SPI_HALF;
      spi_sck = 0;
    end
    #SPI_HALF;
    spi_cs_n = 1;
    spi_mosi = 0;
  endtask

  // SEQUENCE
  // +reset_unknown holds rst_n at X, so the check has to fail.
  initial begin
    logic [31:0] id;
    int header_errors;
    int failed;
    bit reset_unknown;

    reset_unknown = $test$plusargs("reset_unknown");
    foreach (unknown[k]) unknown[k] = 0;
    rst_n = reset_unknown ? 1'bx : 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = reset_unknown ? 1'bx : 1'b1;
    checking = 1;
    check_pins();

    repeat (IDLE_CYCLES) @(posedge clk);
    spi_read_word(15'h0000, id, header_errors);
    repeat (IDLE_CYCLES) @(posedge clk);

    // RESULTS
    failed = 0;
    for (int k = 0; k < PINS; k++) begin
      if (unknown[k] == 0) begin
        $display("%s: never unknown", PIN_NAME[k]);
      end else begin
        $error("%s is unknown %0d times after reset, first at %0.1f ns", PIN_NAME[k],
               unknown[k], first_unknown[k] / 1ns);
        failed++;
      end
    end
    if (header_errors != 0 || id !== CHIP_ID) begin
      $error("ID read gave %h with %0d header bits not low", id, header_errors);
      failed++;
    end else begin
      $display("ID read: %h", id);
    end
    $display("%0d samples of the pins", samples);
    $display("xcheck: %0d passed, %0d failed", PINS + 1 - failed, failed);
    $finish;
  end

endmodule
