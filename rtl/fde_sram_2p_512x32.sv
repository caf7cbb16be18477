// Two-port 512x32 SRAM with every pin registered, BIST on port B
//
// Each port has a gate for its pin registers, its read data and its side of
// the macro, open for a request and the two edges after it (men, men_last).
// Port B's gate also passes the two edges of a BIST access. A_GATE = 0 leaves
// port A on its own clock, for the chip buffer's write port. Pins that the
// instance ties to a constant (a mask, or the write pins of a read-only
// port) go to the macro without a register, and a write-only port A keeps
// no read data.
module fde_sram_2p_512x32 #(
  parameter bit A_GATE = 1'b1,
  parameter bit A_READS = 1'b1,
  parameter bit A_FIXED_MASK = 1'b0,
  parameter bit B_READ_ONLY = 1'b0,
  parameter bit B_FIXED_MASK = 1'b0
) (
  input  logic        a_clk,
  input  logic        a_rst_n,
  input  logic        a_port_en,
  input  logic        a_req,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_wmask,
  output logic [31:0] a_rdata,
  input  logic        b_clk,
  input  logic        b_rst_n,
  input  logic        b_port_en,
  input  logic        b_req,
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_wmask,
  output logic [31:0] b_rdata,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic        a_men;
  logic        a_men_last;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr_q;
  logic [31:0] a_din;
  logic [31:0] a_mask;
  logic [31:0] a_dout;
  logic        b_men;
  logic        b_men_last;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr_q;
  logic [31:0] b_din;
  logic [31:0] b_mask;
  logic [31:0] b_dout;
  logic        bist_sel;
  logic        bist_sel_last;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr_q;
  logic [31:0] bist_din;

  // port A clock
  logic a_clk_port;
  logic a_open;

  if (A_GATE) begin : g_gate_a
    assign a_open = a_port_en & (a_req | a_men | a_men_last);

    fde_clock_gate u_gate (
      .clk    (a_clk),
      .en     (a_open | !a_rst_n),
      .test_en(test_mode),
      .gclk   (a_clk_port)
    );
  end else begin : g_free_a
    logic unused_free;

    assign unused_free = a_port_en | a_men_last;
    assign a_open = 1'b1;
    assign a_clk_port = a_clk;
  end

  // port B and BIST clocks
  logic b_open;
  logic bist_open;
  logic b_clk_port;
  logic clk_bist;

  assign b_open = (b_port_en & (b_req | b_men | b_men_last)) | bist_sel | bist_sel_last;
  assign bist_open = bist_en | bist_sel;

  fde_clock_gate u_gate_b (
    .clk    (b_clk),
    .en     (b_open | !b_rst_n),
    .test_en(test_mode),
    .gclk   (b_clk_port)
  );

  fde_clock_gate u_gate_bist (
    .clk    (b_clk),
    .en     (bist_open | !b_rst_n),
    .test_en(test_mode),
    .gclk   (clk_bist)
  );

  // port A pins
  always_ff @(posedge a_clk_port or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      a_addr_q <= '0;
      a_din <= '0;
    end else begin
      a_men <= a_req;
      a_wen <= a_we;
      a_ren <= a_req & ~a_we;
      a_addr_q <= a_addr;
      a_din <= a_wdata;
    end
  end

  // port A read data, taken the edge after the macro's
  if (A_READS) begin : g_read_a
    always_ff @(posedge a_clk_port or negedge a_rst_n) begin
      if (!a_rst_n) begin
        a_men_last <= 1'b0;
        a_rdata <= '0;
      end else begin
        a_men_last <= a_men;
        a_rdata <= a_dout;
      end
    end
  end else begin : g_write_a
    logic [31:0] unused_dout;

    assign unused_dout = a_dout;
    assign a_men_last = 1'b0;
    assign a_rdata = '0;
  end

  if (A_FIXED_MASK) begin : g_mask_a
    assign a_mask = a_wmask;
  end else begin : g_mask_a
    always_ff @(posedge a_clk_port or negedge a_rst_n) begin
      if (!a_rst_n) begin
        a_mask <= '0;
      end else begin
        a_mask <= a_wmask;
      end
    end
  end

  // port B pins
  always_ff @(posedge b_clk_port or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_men <= 1'b0;
      b_men_last <= 1'b0;
      b_ren <= 1'b0;
      b_addr_q <= '0;
      bist_sel_last <= 1'b0;
      b_rdata <= '0;
    end else begin
      b_men <= b_req;
      b_men_last <= b_men;
      b_ren <= b_req & ~b_we;
      b_addr_q <= b_addr;
      bist_sel_last <= bist_sel;
      b_rdata <= b_dout;
    end
  end

  if (B_READ_ONLY) begin : g_write_b
    assign b_wen = b_we;
    assign b_din = b_wdata;
  end else begin : g_write_b
    always_ff @(posedge b_clk_port or negedge b_rst_n) begin
      if (!b_rst_n) begin
        b_wen <= 1'b0;
        b_din <= '0;
      end else begin
        b_wen <= b_we;
        b_din <= b_wdata;
      end
    end
  end

  if (B_FIXED_MASK) begin : g_mask_b
    assign b_mask = b_wmask;
  end else begin : g_mask_b
    always_ff @(posedge b_clk_port or negedge b_rst_n) begin
      if (!b_rst_n) begin
        b_mask <= '0;
      end else begin
        b_mask <= b_wmask;
      end
    end
  end

  // port B BIST pins
  always_ff @(posedge clk_bist or negedge b_rst_n) begin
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
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(a_clk_port),
    .A_MEN(a_men & ~test_mode),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr_q),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(a_mask),
    .A_BIST_CLK(a_clk_port),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(b_clk_port),
    .B_MEN(b_men & ~test_mode),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr_q),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM(b_mask),
    .B_BIST_CLK(b_clk_port),
    .B_BIST_EN(bist_sel),
    .B_BIST_MEN(bist_men & ~test_mode),
    .B_BIST_WEN(bist_wen),
    .B_BIST_REN(bist_ren),
    .B_BIST_ADDR(bist_addr_q),
    .B_BIST_DIN(bist_din),
    .B_BIST_BM({32{1'b1}})
  );

  // A read at the macro's edge is followed by the read data's edge
  /* verilator lint_off SYNCASYNCNET */
  a_read_data_taken: assert property (@(posedge a_clk) disable iff (!a_rst_n)
    A_READS && a_port_en && $past(a_port_en && a_men && a_ren && !test_mode) |-> a_open);
  b_read_data_taken: assert property (@(posedge b_clk) disable iff (!b_rst_n)
    b_port_en && $past(b_port_en && b_men && b_ren && !test_mode) |-> b_open);
  bist_read_data_taken: assert property (@(posedge b_clk) disable iff (!b_rst_n)
    $past(bist_sel && bist_men && bist_ren && !test_mode) |-> b_open);
  /* verilator lint_on SYNCASYNCNET */

endmodule
