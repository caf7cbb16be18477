// 256-sample FFT delay line in the two-port memory, one write and one read a stage cycle
module fde_fft_delay_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,
  input  logic [31:0] in_data,
  output logic [31:0] out_data,
  output logic        wr_req,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        rd_req,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data
);

  logic       active;
  logic [7:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      wr_data <= '0;
    end else begin
      active <= 1'b1;
      count <= count + 1'b1;
      wr_data <= in_data;
    end
  end

  // A sample is registered here for one cycle and written in the next.
  // Its read is requested 252 cycles after the write and returns three
  // cycles later, 256 cycles after it entered. Counted in the stage's own
  // edges, so the memory is accessed only in cycles in which the stage's
  // gate is open.
  assign wr_req = active & open;
  assign wr_addr = count;
  assign rd_req = active & open;
  assign rd_addr = count + 8'd4;
  assign out_data = rd_data;

endmodule
