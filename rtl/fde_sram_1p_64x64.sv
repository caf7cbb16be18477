// Single-port 64x64 SRAM with every pin registered
//
// The port gate clocks the pin registers, the read data and the macro. It
// opens for a request and stays open for the macro's edge and the read data's
// edge after it (men, men_last), and for the same two edges of a BIST access
// (bist_sel, bist_sel_last). The BIST pin registers have a gate of their own.
// A mask that the instance ties to a constant goes to the macro without a
// register.
module fde_sram_1p_64x64 #(
  parameter bit FIXED_MASK = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        port_en,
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
  logic        men_last;
  logic        wen;
  logic        ren;
  logic [5:0]  addr_q;
  logic [63:0] din;
  logic [63:0] mask;
  logic        bist_sel;
  logic        bist_sel_last;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [5:0]  bist_addr_q;
  logic [63:0] bist_din;
  logic [63:0] dout;

  // clock gates
  logic port_open;
  logic bist_open;
  logic clk_port;
  logic clk_bist;

  assign port_open = (port_en & (req | men | men_last)) | bist_sel | bist_sel_last;
  assign bist_open = bist_en | bist_sel;

  fde_clock_gate u_gate_port (
    .clk    (clk),
    .en     (port_open | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_port)
  );

  fde_clock_gate u_gate_bist (
    .clk    (clk),
    .en     (bist_open | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_bist)
  );

  // functional pins and read data
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      men_last <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      addr_q <= '0;
      din <= '0;
      bist_sel_last <= 1'b0;
      rdata <= '0;
    end else begin
      men <= req;
      men_last <= men;
      wen <= we;
      ren <= req & ~we;
      addr_q <= addr;
      din <= wdata;
      bist_sel_last <= bist_sel;
      rdata <= dout;
    end
  end

  if (FIXED_MASK) begin : g_mask
    assign mask = wmask;
  end else begin : g_mask
    always_ff @(posedge clk_port or negedge rst_n) begin
      if (!rst_n) begin
        mask <= '0;
      end else begin
        mask <= wmask;
      end
    end
  end

  // BIST pins
  always_ff @(posedge clk_bist or negedge rst_n) begin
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

  // MEN is gated after its flip-flop, since scan shift loads that flip-flop
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk_port),
    .A_MEN(men & ~test_mode),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr_q),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(mask),
    .A_BIST_CLK(clk_port),
    .A_BIST_EN(bist_sel),
    .A_BIST_MEN(bist_men & ~test_mode),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({64{1'b1}})
  );

  // A read at the macro's edge is followed by the read data's edge
  /* verilator lint_off SYNCASYNCNET */
  read_data_taken: assert property (@(posedge clk) disable iff (!rst_n)
    port_en && $past(port_en && men && ren && !test_mode) |-> port_open);
  bist_read_data_taken: assert property (@(posedge clk) disable iff (!rst_n)
    $past(bist_sel && bist_men && bist_ren && !test_mode) |-> port_open);
  /* verilator lint_on SYNCASYNCNET */

endmodule
