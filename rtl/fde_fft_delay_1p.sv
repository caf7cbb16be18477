// FFT delay line of 2*WORDS samples in a single-port 64x64 memory.
// Samples are paired into one word, so the memory writes a pair on even
// cycles and reads one on odd cycles. Cycles are the stage's own edges, and
// the memory is accessed only while the stage's gate is open. The read word stays on rdata for two
// cycles and gives its low sample first.
module fde_fft_delay_1p #(
  parameter int WORDS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,
  input  logic [31:0] in_data,
  output logic [31:0] out_data,
  output logic        mem_req,
  output logic        mem_we,
  output logic [5:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  localparam int WORD_BITS = $clog2(WORDS);

  logic                 active;
  logic [WORD_BITS:0]   count;
  logic [WORD_BITS-1:0] word;
  logic [WORD_BITS-1:0] word_addr;
  logic [31:0]          first;
  logic [31:0]          second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      first <= '0;
      second <= '0;
    end else begin
      active <= 1'b1;
      count <= count + 1'b1;
      second <= in_data;
      first <= second;
    end
  end

  // The pair that entered in cycles 2j and 2j+1 is written in cycle 2j+2 to
  // word j. It is read in cycle 2j+2*WORDS-3 and leaves in the next two.
  assign word = count[WORD_BITS:1];
  assign word_addr = count[0] ? word + WORD_BITS'(2) : word - 1'b1;

  assign mem_req = active & open;
  assign mem_we = !count[0];
  assign mem_addr = 6'(word_addr);
  assign mem_wdata = {second, first};
  assign out_data = count[0] ? mem_rdata[63:32] : mem_rdata[31:0];

endmodule
