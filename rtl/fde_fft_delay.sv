// FFT delay line in flip-flops
module fde_fft_delay #(
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  logic [31:0] line [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        line[i] <= '0;
      end
    end else begin
      line[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  assign out_data = line[DEPTH-1];

endmodule
