// Bench of the four-link derivative: the common bench, with checks on its pins.
`timescale 1ns/1ps

module derivative_tb;

  xpdr_tb bench ();

  localparam int REG_CTRL         = 'h0001;
  localparam int REG_MBIST_CTRL   = 'h000C;
  localparam int REG_LINK_COUNT   = 'h000E;
  localparam int REG_LOOP_LATENCY = 'h0011;
  localparam int LINK_PAGES       = 'h0100;
  localparam int DUMP_WINDOWS     = 'h1000;

  // The CORDIC, the loop filters and the rate products follow one another (9 + 7 + 8
  // cycles of the budget in the specification, Loop unit), so no rate is written sooner.
  localparam int LATENCY_FLOOR = 24;

  // The pin model counts a sample on its ADC edge, a few samples ahead of the link, so a
  // host write is judged only when no dump of its word lies within this many samples.
  localparam int DUMP_MARGIN = 80;

  // March C- lasts about 5,130 cycles after the pass that it waits for.
  localparam int MBIST_CYCLES = 8000;

  longint clk_count = 0;

  always @(posedge bench.clk) clk_count++;

  // CHIP RESET AND FRAME STATE
  bit          reset_seen = 0;
  longint      released_at = 0;
  bit          frame_valid = 0;
  int          frame_bits = 0;
  bit   [15:0] header;
  bit   [31:0] word;
  int          frame_address;

  always @(negedge bench.rst_n) begin
    reset_seen = 1;
    frame_valid = 0;
    chip_reset();
  end

  always @(posedge bench.rst_n) released_at = clk_count;

  // LINK MODEL
  // Each link takes one sample per ADC edge while it is enabled, out of its reset and the
  // sample path runs, and writes dump n to word n mod 512 of its dump SRAM.
  int          link_count = 0;
  bit          sample_reset = 0;
  bit   [3:0]  enable = '0;
  bit   [3:0]  link_reset = '0;
  bit   [15:0] int_len [4];
  bit   [15:0] period_count [4];
  bit   [15:0] dump_count [4];
  longint      taken [4];
  bit          known [4];
  longint      dump_taken [4][512];
  longint      mbist_until = -1;

  // host halves of the dump SRAMs, by link * 1024 + half
  bit   [31:0] kept_data [int];
  longint      kept_taken [int];

  function automatic bit active(int k);
    return enable[k] && !link_reset[k];
  endfunction

  function automatic void clear_link(int k);
    period_count[k] = 0;
    dump_count[k] = 0;
    taken[k] = 0;
    known[k] = 1;
    for (int w = 0; w < 512; w++) dump_taken[k][w] = -longint'(DUMP_MARGIN) - 1;
    for (int half = 0; half < 1024; half++) begin
      kept_data.delete(1024 * k + half);
      kept_taken.delete(1024 * k + half);
    end
  endfunction

  function automatic void chip_reset();
    sample_reset = 0;
    enable = '0;
    link_reset = '0;
    mbist_until = -1;
    for (int k = 0; k < 4; k++) begin
      int_len[k] = 0;
      clear_link(k);
    end
  endfunction

  function automatic void set_links(bit [3:0] new_enable, bit [3:0] new_reset);
    for (int k = 0; k < 4; k++) begin
      bit was_active = active(k);
      enable[k] = new_enable[k];
      link_reset[k] = new_reset[k];
      if (was_active && !active(k)) clear_link(k);
    end
  endfunction

  function automatic bit mbist_busy();
    return clk_count <= mbist_until;
  endfunction

  always @(posedge bench.adc_clk) begin
    if (bench.rst_n && !sample_reset) begin
      for (int k = 0; k < 4; k++) begin
        if (active(k)) begin
          taken[k]++;
          period_count[k]++;
          if (period_count[k] == int_len[k]) begin
            dump_taken[k][dump_count[k][8:0]] = taken[k];
            dump_count[k]++;
            period_count[k] = 0;
          end
        end
      end
    end
  end

  // a dump of word w of link k since the host write, or due within the margin
  function automatic bit dump_near(int k, int w, longint written);
    longint ahead;
    bit [15:0] number;
    if (dump_taken[k][w] > written - DUMP_MARGIN) return 1;
    if (period_count[k] >= int_len[k]) return 1;
    ahead = int_len[k] - period_count[k];
    number = dump_count[k];
    while (ahead <= DUMP_MARGIN) begin
      if (number[8:0] == 9'(w)) return 1;
      ahead += int_len[k];
      number++;
    end
    return 0;
  endfunction

  // HOST WRITES
  task automatic host_write(int address, bit [31:0] data);
    int k, offset, half;
    bit [3:0] next_enable;
    if (address == REG_CTRL) begin
      sample_reset = data[0];
      set_links(enable, data[7:4]);
    end else if (address == REG_MBIST_CTRL && data[0]) begin
      mbist_until = clk_count + MBIST_CYCLES;
      kept_data.delete();
      kept_taken.delete();
    end else if (address >= LINK_PAGES && address < LINK_PAGES + 'h100) begin
      k = (address - LINK_PAGES) / 'h40;
      offset = (address - LINK_PAGES) % 'h40;
      if (link_reset[k]) return;
      if (offset == 0) begin
        next_enable = enable;
        next_enable[k] = data[0];
        set_links(next_enable, link_reset);
      end else if (offset == 1) begin
        int_len[k] = data[15:0];
        if (active(k) && period_count[k] >= int_len[k]) known[k] = 0;
      end
    end else if (address >= DUMP_WINDOWS && address < DUMP_WINDOWS + 'h1000) begin
      k = (address - DUMP_WINDOWS) / 'h400;
      half = (address - DUMP_WINDOWS) % 'h400;
      if (k >= link_count || link_reset[k] || mbist_busy()) return;
      kept_data[1024 * k + half] = data;
      kept_taken[1024 * k + half] = taken[k];
    end
  endtask

  // HOST READS
  task automatic host_read(int address, bit [31:0] data);
    int k, half;
    if (address == REG_LINK_COUNT) begin
      link_count = int'(data);
    end else if (address == REG_LOOP_LATENCY) begin
      // zero until the first rate write after the chip reset
      if (data[31:8] != 0 || (data[7:0] != 0 && data[7:0] < LATENCY_FLOOR))
        $error("LOOP_LATENCY reads %0d; rates cannot be written within %0d cycles of the dump",
               data, LATENCY_FLOOR);
    end else if (address >= DUMP_WINDOWS && address < DUMP_WINDOWS + 'h1000) begin
      k = (address - DUMP_WINDOWS) / 'h400;
      half = (address - DUMP_WINDOWS) % 'h400;
      if (!kept_data.exists(1024 * k + half) || !known[k] || link_reset[k] || mbist_busy()) return;
      // a host half stays until the next dump of its word (specification, Integration and dumps)
      if (dump_near(k, half / 2, kept_taken[1024 * k + half])) return;
      if (data != kept_data[1024 * k + half])
        $error("dump SRAM of link %0d, half 0x%03h: read 0x%08h, the host wrote 0x%08h and no dump of its word followed",
               k, half, data, kept_data[1024 * k + half]);
    end
  endtask

  // SPI FRAMES
  // Mode 0: both pins are taken on the SCK rise. A word is complete on its 32nd bit. The
  // chip takes a frame only once its frame-enable flag has seen spi_cs_n high after the
  // chip reset, three clk rises through the synchronizer, so a frame is judged from the
  // fourth rise and only while the reset stays off.
  always @(negedge bench.spi_cs_n) begin
    frame_bits = 0;
    frame_valid = reset_seen && bench.rst_n && clk_count - released_at >= 4;
  end

  always @(posedge bench.spi_sck) begin
    if (!bench.spi_cs_n) begin
      if (frame_bits < 16) begin
        header = {header[14:0], bench.spi_mosi};
        frame_address = int'(header[14:0]);
      end else if (!header[15]) begin
        word = {word[30:0], bench.spi_mosi};
        if ((frame_bits - 16) % 32 == 31) begin
          if (frame_valid) host_write(frame_address, word);
          frame_address++;
        end
      end else if (frame_bits >= 24) begin
        word = {word[30:0], bench.spi_miso === 1'b1};
        if ((frame_bits - 24) % 32 == 31) begin
          if (frame_valid) host_read(frame_address, word);
          frame_address++;
        end
      end
      frame_bits++;
    end
  end

endmodule
