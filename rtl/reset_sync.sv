// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  // TEST BYPASS
  // The tester drives reset straight through in test mode. The mux is a kit cell so
  // that synthesis keeps the synchronized reset as a net of its own, and case analysis
  // on test_mode then leaves only the synchronizer on the raw reset.
  sg13g2_mux2_2 u_bypass (
    .A0 (synced),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
