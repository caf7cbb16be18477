// Two-port 256x32 SRAM with every pin registered, BIST on port B
module fde_sram_2p_256x32 (
  input  logic        a_clk,
  input  logic        a_rst_n,
  input  logic        a_req,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_wmask,
  output logic [31:0] a_rdata,
  input  logic        b_clk,
  input  logic        b_rst_n,
  input  logic        b_req,
  input  logic        b_we,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_wmask,
  output logic [31:0] b_rdata,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr_q;
  logic [31:0] a_din;
  logic [31:0] a_mask;
  logic [31:0] a_dout;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr_q;
  logic [31:0] b_din;
  logic [31:0] b_mask;
  logic [31:0] b_dout;
  logic        bist_sel;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr_q;
  logic [31:0] bist_din;

  // port A pins
  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      a_addr_q <= '0;
      a_din <= '0;
      a_mask <= '0;
      a_rdata <= '0;
    end else begin
      a_men <= a_req;
      a_wen <= a_we;
      a_ren <= a_req & ~a_we;
      a_addr_q <= a_addr;
      a_din <= a_wdata;
      a_mask <= a_wmask;
      a_rdata <= a_dout;
    end
  end

  // port B pins
  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_ren <= 1'b0;
      b_addr_q <= '0;
      b_din <= '0;
      b_mask <= '0;
      b_rdata <= '0;
    end else begin
      b_men <= b_req;
      b_wen <= b_we;
      b_ren <= b_req & ~b_we;
      b_addr_q <= b_addr;
      b_din <= b_wdata;
      b_mask <= b_wmask;
      b_rdata <= b_dout;
    end
  end

  // port B BIST pins
  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      bist_sel <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr_q <= '0;
      bist_din <= '0;
    end else begin
      bist_sel <= bist_en;
      bist_men <= bist_we | bist_re;
      bist_wen <= bist_we;
      bist_ren <= bist_re & ~bist_we;
      bist_addr_q <= bist_addr;
      bist_din <= bist_wdata;
    end
  end

  // MEN is gated after its flip-flop, since scan shift loads that flip-flop
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(a_clk),
    .A_MEN(a_men & ~test_mode),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr_q),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(a_mask),
    .A_BIST_CLK(a_clk),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(b_clk),
    .B_MEN(b_men & ~test_mode),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr_q),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM(b_mask),
    .B_BIST_CLK(b_clk),
    .B_BIST_EN(bist_sel),
    .B_BIST_MEN(bist_men & ~test_mode),
    .B_BIST_WEN(bist_wen),
    .B_BIST_REN(bist_ren),
    .B_BIST_ADDR(bist_addr_q),
    .B_BIST_DIN(bist_din),
    .B_BIST_BM({32{1'b1}})
  );

endmodule
