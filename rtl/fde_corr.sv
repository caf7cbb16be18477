// One correlator: Walsh-code sum over a 64-chip period, then a place in the read-out chain
module fde_corr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [5:0]         code,
  input  logic [4:0]         pair,
  input  logic               first,
  input  logic signed [10:0] sum_i,
  input  logic signed [10:0] sum_q,
  input  logic signed [10:0] diff_i,
  input  logic signed [10:0] diff_q,
  input  logic               capture,
  input  logic signed [15:0] chain_in_i,
  input  logic signed [15:0] chain_in_q,
  output logic signed [15:0] chain_i,
  output logic signed [15:0] chain_q
);

  logic               negate;
  logic signed [10:0] pick_i;
  logic signed [10:0] pick_q;
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic signed [15:0] acc_i;
  logic signed [15:0] acc_q;
  logic signed [15:0] term_i;
  logic signed [15:0] term_q;

  // chips 2k and 2k + 1 differ in sign exactly when code bit 0 is set
  assign negate = ^(code[5:1] & pair);
  assign pick_i = code[0] ? diff_i : sum_i;
  assign pick_q = code[0] ? diff_q : sum_q;
  assign base_i = first ? '0 : acc_i;
  assign base_q = first ? '0 : acc_q;
  assign term_i = {{5{pick_i[10]}}, pick_i};
  assign term_q = {{5{pick_q[10]}}, pick_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (negate) begin
      acc_i <= base_i - term_i;
      acc_q <= base_q - term_q;
    end else begin
      acc_i <= base_i + term_i;
      acc_q <= base_q + term_q;
    end
  end

  // read-out chain: load every sum at the period end, then shift toward correlator 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_i <= '0;
      chain_q <= '0;
    end else if (capture) begin
      chain_i <= acc_i;
      chain_q <= acc_q;
    end else begin
      chain_i <= chain_in_i;
      chain_q <= chain_in_q;
    end
  end

endmodule
