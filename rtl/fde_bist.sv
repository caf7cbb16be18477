// SRAM BIST port. The pins are registered, and the request goes to the
// selected wrapper's BIST pins. The select and a read flag follow the request
// through the wrapper's three register stages, so bist_rdata loads the
// wrapper's read data at the fourth edge and holds it until the next read.
// Only bist_active runs on the free clock. The rest is gated, open while the
// pin or bist_active is high and while a read is in flight, so the edge at
// which bist_active falls still samples the other pins.
module fde_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_we,
  input  logic        bist_re,
  output logic [63:0] bist_rdata,

  output logic        bist_active,
  output logic [7:0]  mem_bist_en,
  output logic        mem_bist_we,
  output logic        mem_bist_re,
  output logic [8:0]  mem_bist_addr,
  output logic [63:0] mem_bist_wdata,

  input  logic [31:0] chip_buf_rdata,
  input  logic [31:0] fft_dl256_rdata,
  input  logic [63:0] fft_dl128_rdata,
  input  logic [63:0] fft_dl64_rdata,
  input  logic [31:0] pilot_mem_rdata,
  input  logic [31:0] weight_mem_rdata,
  input  logic [31:0] eq_mem_rdata,
  input  logic [31:0] chest_mem_rdata
);

  // clock gates
  logic [2:0] read_pending;
  logic clk_bist;

  fde_clock_gate u_gate (
    .clk    (clk),
    .en     (bist_en | bist_active | (read_pending != '0) | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_bist)
  );

  // pin registers
  logic [3:0] sel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_en;
    end
  end

  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      sel_q <= '0;
      mem_bist_we <= 1'b0;
      mem_bist_re <= 1'b0;
      mem_bist_addr <= '0;
      mem_bist_wdata <= '0;
    end else begin
      sel_q <= bist_sel;
      mem_bist_we <= bist_we;
      mem_bist_re <= bist_re;
      mem_bist_addr <= bist_addr;
      mem_bist_wdata <= bist_wdata;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      mem_bist_en[k] = bist_active & (sel_q == 4'(k));
    end
  end

  // read tracking through the wrapper stages
  logic [3:0] read_sel [3];

  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_sel[0] <= '0;
      read_sel[1] <= '0;
      read_sel[2] <= '0;
    end else begin
      read_pending <= {read_pending[1:0], bist_active & mem_bist_re & ~mem_bist_we};
      read_sel[0] <= sel_q;
      read_sel[1] <= read_sel[0];
      read_sel[2] <= read_sel[1];
    end
  end

  // read data select
  logic [63:0] read_data;

  always_comb begin
    case (read_sel[2])
      4'd0: read_data = {32'h0, chip_buf_rdata};
      4'd1: read_data = {32'h0, fft_dl256_rdata};
      4'd2: read_data = fft_dl128_rdata;
      4'd3: read_data = fft_dl64_rdata;
      4'd4: read_data = {32'h0, pilot_mem_rdata};
      4'd5: read_data = {32'h0, weight_mem_rdata};
      4'd6: read_data = {32'h0, eq_mem_rdata};
      4'd7: read_data = {32'h0, chest_mem_rdata};
      default: read_data = 64'h0;
    endcase
  end

  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      bist_rdata <= '0;
    end else if (read_pending[2]) begin
      bist_rdata <= read_data;
    end
  end

endmodule
