// Single-port 256x64 SRAM macro with its own clock gate and output register.
module sram_256x64 (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [7:0]       addr,
  input  logic [63:0]      din,
  input  logic [63:0]      bm,
  output logic [63:0]      dout,
  input  xpdr_pkg::bist_t  bist
);

  // MACRO CLOCK
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (men | bist.en),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  // MACRO
  logic [63:0] macro_dout;
  logic        bist_men;

  // Drop BIST accesses above address 255, because March C- runs over 512 addresses.
  assign bist_men = bist.men & ~bist.addr[8];

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist.en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist.wen),
    .A_BIST_REN  (bist.ren),
    .A_BIST_ADDR (bist.addr[7:0]),
    .A_BIST_DIN  (bist.din),
    .A_BIST_BM   (bist.bm)
  );

  // OUTPUT REGISTER
  // Load on every cycle. The macro holds its outputs between reads, so each word
  // stays here until the next read's word arrives.
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
