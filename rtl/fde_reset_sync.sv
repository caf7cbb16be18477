// Reset synchronizer: asynchronous assertion, release on the second clk edge
module fde_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic por_n,
  output logic rst_n
);

  logic clear_n;
  logic meta_n;
  logic sync_n;

  // In test mode the flip-flops are cleared from the pin too, because arst_n
  // may come from scan flip-flops that toggle during shift.
  sg13g2_mux2_1 u_clear_mux (
    .A0(arst_n),
    .A1(por_n),
    .S(test_mode),
    .X(clear_n)
  );

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // test-mode bypass
  sg13g2_mux2_1 u_bypass_mux (
    .A0(sync_n),
    .A1(por_n),
    .S(test_mode),
    .X(rst_n)
  );

endmodule
