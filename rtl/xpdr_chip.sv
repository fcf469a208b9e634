// Transponder chip: pad ring around the core.
module xpdr_chip
  import xpdr_pkg::*;
#(
  parameter int NUM_LINKS = 3
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    pps,
  input  wire                    test_mode,
  input  wire                    scan_en,
  input  wire                    adc_clk,
  input  wire  [SAMPLE_BITS-1:0] adc_i,
  input  wire  [SAMPLE_BITS-1:0] adc_q,
  output wire                    dac_clk,
  output wire  [SAMPLE_BITS-1:0] dac_i,
  output wire  [SAMPLE_BITS-1:0] dac_q,
  input  wire                    spi_sck,
  input  wire                    spi_cs_n,
  input  wire                    spi_mosi,
  output wire                    spi_miso,
  output wire                    irq
);

  // CORE SIDE OF THE PADS
  logic                   clk_core;
  logic                   rst_n_core;
  logic                   pps_core;
  logic                   test_mode_core;
  logic                   scan_en_core;
  logic                   adc_clk_core;
  logic [SAMPLE_BITS-1:0] adc_i_core;
  logic [SAMPLE_BITS-1:0] adc_q_core;
  logic                   dac_clk_core;
  logic [SAMPLE_BITS-1:0] dac_i_core;
  logic [SAMPLE_BITS-1:0] dac_q_core;
  logic                   spi_sck_core;
  logic                   spi_cs_n_core;
  logic                   spi_mosi_core;
  logic                   spi_miso_core;
  logic                   spi_miso_en;
  logic                   irq_core;

  // Leave every supply pin of the pads open. The layout connects the pad ring supplies.

  // WEST EDGE
  sg13g2_IOPadIn u_pad_adc_clk (
    .pad (adc_clk),
    .p2c (adc_clk_core)
  );

  sg13g2_IOPadIn u_pad_adc_i_9 (
    .pad (adc_i[9]),
    .p2c (adc_i_core[9])
  );

  sg13g2_IOPadIn u_pad_adc_i_8 (
    .pad (adc_i[8]),
    .p2c (adc_i_core[8])
  );

  sg13g2_IOPadIn u_pad_adc_i_7 (
    .pad (adc_i[7]),
    .p2c (adc_i_core[7])
  );

  sg13g2_IOPadIn u_pad_adc_i_6 (
    .pad (adc_i[6]),
    .p2c (adc_i_core[6])
  );

  sg13g2_IOPadIn u_pad_adc_i_5 (
    .pad (adc_i[5]),
    .p2c (adc_i_core[5])
  );

  sg13g2_IOPadIn u_pad_adc_i_4 (
    .pad (adc_i[4]),
    .p2c (adc_i_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_i_3 (
    .pad (adc_i[3]),
    .p2c (adc_i_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_i_2 (
    .pad (adc_i[2]),
    .p2c (adc_i_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_i_1 (
    .pad (adc_i[1]),
    .p2c (adc_i_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_i_0 (
    .pad (adc_i[0]),
    .p2c (adc_i_core[0])
  );

  sg13g2_IOPadIn u_pad_adc_q_9 (
    .pad (adc_q[9]),
    .p2c (adc_q_core[9])
  );

  sg13g2_IOPadIn u_pad_adc_q_8 (
    .pad (adc_q[8]),
    .p2c (adc_q_core[8])
  );

  sg13g2_IOPadIn u_pad_adc_q_7 (
    .pad (adc_q[7]),
    .p2c (adc_q_core[7])
  );

  sg13g2_IOPadVdd u_pad_vdd_west ();

  sg13g2_IOPadVss u_pad_vss_west ();

  sg13g2_IOPadIOVdd u_pad_iovdd_west ();

  sg13g2_IOPadIOVss u_pad_iovss_west ();

  // SOUTH EDGE
  sg13g2_IOPadIn u_pad_adc_q_6 (
    .pad (adc_q[6]),
    .p2c (adc_q_core[6])
  );

  sg13g2_IOPadIn u_pad_adc_q_5 (
    .pad (adc_q[5]),
    .p2c (adc_q_core[5])
  );

  sg13g2_IOPadIn u_pad_adc_q_4 (
    .pad (adc_q[4]),
    .p2c (adc_q_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_q_3 (
    .pad (adc_q[3]),
    .p2c (adc_q_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_q_2 (
    .pad (adc_q[2]),
    .p2c (adc_q_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_q_1 (
    .pad (adc_q[1]),
    .p2c (adc_q_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_q_0 (
    .pad (adc_q[0]),
    .p2c (adc_q_core[0])
  );

  sg13g2_IOPadVdd u_pad_vdd_south_0 ();

  sg13g2_IOPadVss u_pad_vss_south_0 ();

  sg13g2_IOPadVdd u_pad_vdd_south_1 ();

  sg13g2_IOPadVss u_pad_vss_south_1 ();

  sg13g2_IOPadIOVdd u_pad_iovdd_south ();

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_pps (
    .pad (pps),
    .p2c (pps_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  // EAST EDGE
  sg13g2_IOPadOut16mA u_pad_dac_clk (
    .pad (dac_clk),
    .c2p (dac_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_dac_i_9 (
    .pad (dac_i[9]),
    .c2p (dac_i_core[9])
  );

  sg13g2_IOPadOut16mA u_pad_dac_i_8 (
    .pad (dac_i[8]),
    .c2p (dac_i_core[8])
  );

  sg13g2_IOPadOut16mA u_pad_dac_i_7 (
    .pad (dac_i[7]),
    .c2p (dac_i_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_dac_i_6 (
    .pad (dac_i[6]),
    .c2p (dac_i_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_dac_i_5 (
    .pad (dac_i[5]),
    .c2p (dac_i_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_dac_i_4 (
    .pad (dac_i[4]),
    .c2p (dac_i_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_dac_i_3 (
    .pad (dac_i[3]),
    .c2p (dac_i_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_dac_i_2 (
    .pad (dac_i[2]),
    .c2p (dac_i_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_dac_i_1 (
    .pad (dac_i[1]),
    .c2p (dac_i_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_dac_i_0 (
    .pad (dac_i[0]),
    .c2p (dac_i_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_dac_q_9 (
    .pad (dac_q[9]),
    .c2p (dac_q_core[9])
  );

  sg13g2_IOPadOut16mA u_pad_dac_q_8 (
    .pad (dac_q[8]),
    .c2p (dac_q_core[8])
  );

  sg13g2_IOPadOut16mA u_pad_dac_q_7 (
    .pad (dac_q[7]),
    .c2p (dac_q_core[7])
  );

  sg13g2_IOPadVdd u_pad_vdd_east ();

  sg13g2_IOPadVss u_pad_vss_east ();

  sg13g2_IOPadIOVdd u_pad_iovdd_east ();

  sg13g2_IOPadIOVss u_pad_iovss_east ();

  // NORTH EDGE
  sg13g2_IOPadOut16mA u_pad_dac_q_6 (
    .pad (dac_q[6]),
    .c2p (dac_q_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_dac_q_5 (
    .pad (dac_q[5]),
    .c2p (dac_q_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_dac_q_4 (
    .pad (dac_q[4]),
    .c2p (dac_q_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_dac_q_3 (
    .pad (dac_q[3]),
    .c2p (dac_q_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_dac_q_2 (
    .pad (dac_q[2]),
    .c2p (dac_q_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_dac_q_1 (
    .pad (dac_q[1]),
    .c2p (dac_q_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_dac_q_0 (
    .pad (dac_q[0]),
    .c2p (dac_q_core[0])
  );

  sg13g2_IOPadVdd u_pad_vdd_north_0 ();

  sg13g2_IOPadVss u_pad_vss_north_0 ();

  sg13g2_IOPadVdd u_pad_vdd_north_1 ();

  sg13g2_IOPadVss u_pad_vss_north_1 ();

  sg13g2_IOPadIOVss u_pad_iovss_north ();

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (spi_miso_core),
    .c2p_en (spi_miso_en)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_core)
  );

  // CORE
  xpdr_core #(.NUM_LINKS(NUM_LINKS)) u_core (
    .clk         (clk_core),
    .adc_clk     (adc_clk_core),
    .rst_n       (rst_n_core),
    .pps         (pps_core),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .adc_i       (adc_i_core),
    .adc_q       (adc_q_core),
    .dac_i       (dac_i_core),
    .dac_q       (dac_q_core),
    .dac_clk     (dac_clk_core),
    .spi_sck     (spi_sck_core),
    .spi_cs_n    (spi_cs_n_core),
    .spi_mosi    (spi_mosi_core),
    .spi_miso    (spi_miso_core),
    .spi_miso_en (spi_miso_en),
    .irq         (irq_core)
  );

endmodule
