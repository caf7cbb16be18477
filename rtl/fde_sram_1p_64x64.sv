// Single-port 64x64 SRAM with every pin registered
module fde_sram_1p_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        req,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        men;
  logic        wen;
  logic        ren;
  logic [5:0]  addr_q;
  logic [63:0] din;
  logic [63:0] mask;
  logic        bist_sel;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [5:0]  bist_addr_q;
  logic [63:0] bist_din;
  logic [63:0] dout;

  // functional pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      addr_q <= '0;
      din <= '0;
      mask <= '0;
    end else begin
      men <= req;
      wen <= we;
      ren <= req & ~we;
      addr_q <= addr;
      din <= wdata;
      mask <= wmask;
    end
  end

  // BIST pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  // MEN is gated after its flip-flop, since scan shift loads that flip-flop
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men & ~test_mode),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr_q),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_sel),
    .A_BIST_MEN(bist_men & ~test_mode),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({64{1'b1}})
  );

endmodule
