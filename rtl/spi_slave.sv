// SPI mode 0 slave that turns frames into single-word host accesses on the core clock.
module spi_slave (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  input  logic        chip_rst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_n,
  output logic        host_valid,
  output logic        host_we,
  output logic [14:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [31:0] host_rdata
);

  // FRAME ENABLE
  logic cs_high;
  logic frame_enable;
  logic frame_rst_n;

  sync_2ff u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_high)
  );

  // A frame already running when the reset ends stays ignored until chip select
  // has been seen high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_enable <= 1'b0;
    end else if (cs_high) begin
      frame_enable <= 1'b1;
    end
  end

  // Test mode leaves the frame reset to the tester. Kept as an AND-OR so that a
  // change of chip select alone cannot glitch it.
  assign frame_rst_n = chip_rst_n & (test_mode | (frame_enable & ~spi_cs_n));
  assign spi_miso_en = ~spi_cs_n;

  // FRAME POSITION
  logic [31:0] shift;
  logic [31:0] shift_in;
  logic [4:0]  bit_count;
  logic        header_done;
  logic        words_started;         // first word boundary passed
  logic        header_edge;
  logic        word_edge;
  logic        prefetch_edge;
  logic        request_edge;
  logic        read_answered;
  logic        held_we;
  logic [14:0] held_addr;
  logic [31:0] held_wdata;
  logic        request;
  logic        answer_seen;
  logic        answer;
  logic [31:0] read_data;

  assign shift_in = {shift[30:0], spi_mosi};
  assign header_edge = !header_done && bit_count == 5'd15;
  assign word_edge = header_done && bit_count == (held_we ? 5'd15 : 5'd23);
  assign prefetch_edge = words_started && !held_we && bit_count == 5'd24;
  assign request_edge = (header_edge && shift[14]) || (word_edge && held_we) || prefetch_edge;
  assign read_answered = answer_seen == request;

  // SHIFT REGISTER
  // A read word is loaded at its boundary and shifts out while MOSI shifts in. A
  // word whose answer has not come back by then goes out as zero.
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= '0;
      bit_count <= '0;
      header_done <= 1'b0;
      words_started <= 1'b0;
    end else begin
      bit_count <= bit_count + 5'd1;
      if (header_edge) begin
        header_done <= 1'b1;
      end
      if (word_edge) begin
        words_started <= 1'b1;
      end
      if (word_edge && !held_we) begin
        shift <= read_answered ? read_data : '0;
      end else begin
        shift <= shift_in;
      end
    end
  end

  // MISO ON THE FALLING EDGE
  always_ff @(negedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= words_started & !held_we & shift[31];
    end
  end

  // HELD REQUEST
  // Outside the frame reset, so a request stays intact when chip select rises
  // right after it. The first read is requested at the header and each later one
  // on the first bit of the word before it, so a frame reads one word ahead at most.
  always_ff @(posedge spi_sck or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      held_we <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
      request <= 1'b0;
    end else begin
      if (header_edge) begin
        held_we <= ~shift[14];
        held_addr <= shift_in[14:0];
      end else if (prefetch_edge || (word_edge && held_we && words_started)) begin
        held_addr <= held_addr + 15'd1;
      end
      if (word_edge && held_we) begin
        held_wdata <= shift_in;
      end
      if (request_edge) begin
        request <= ~request;
      end
    end
  end

  sync_2ff u_answer_sync (
    .clk   (spi_sck),
    .rst_n (chip_rst_n),
    .d     (answer),
    .q     (answer_seen)
  );

  // CORE SIDE
  // The held request and the read data cross without synchronizers. Each is
  // stable from its toggle until the next one, which is at least a word away.
  logic request_sync;
  logic request_taken;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      host_valid <= 1'b0;
      host_we <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;
      read_data <= '0;
      answer <= 1'b0;
    end else begin
      request_taken <= request_sync;
      host_valid <= request_sync ^ request_taken;
      if (request_sync ^ request_taken) begin
        host_we <= held_we;
        host_addr <= held_addr;
        host_wdata <= held_wdata;
      end
      if (host_done && !host_we) begin
        read_data <= host_rdata;
      end
      if (host_done) begin
        answer <= ~answer;
      end
    end
  end

endmodule
