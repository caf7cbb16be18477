// Pass control of the FFT stream, delayed by a fixed number of cycles.
// A pass is 512 contiguous samples, so we keep only its start and replay
// the positions from there. DELAY must lie between 1 and 511, which leaves
// at most one start waiting.
module fde_fft_ctrl #(
  parameter int DELAY = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [2:0] in_pass,
  input  logic [8:0] in_pos,
  output logic       out_valid,
  output logic [2:0] out_pass,
  output logic [8:0] out_pos,
  output logic       busy
);

  localparam int TIMER_WIDTH = (DELAY > 2) ? $clog2(DELAY - 1) : 1;

  logic       start;
  logic       launch;
  logic [2:0] launch_pass;

  assign start = in_valid && (in_pos == 9'd0);

  // start to launch
  generate
    if (DELAY == 1) begin : g_direct
      assign launch = start;
      assign launch_pass = in_pass;
      assign busy = out_valid;
    end else begin : g_timer
      logic                   pending;
      logic [2:0]             pending_pass;
      logic [TIMER_WIDTH-1:0] timer;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pending <= 1'b0;
          pending_pass <= fde_pkg::PASS_NONE;
          timer <= '0;
        end else if (start) begin
          pending <= 1'b1;
          pending_pass <= in_pass;
          timer <= TIMER_WIDTH'(DELAY - 2);
        end else if (launch) begin
          pending <= 1'b0;
        end else if (pending) begin
          timer <= timer - 1'b1;
        end
      end

      assign launch = pending && (timer == '0);
      assign launch_pass = pending_pass;
      assign busy = pending | out_valid;
    end
  endgenerate

  // replayed positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pass <= fde_pkg::PASS_NONE;
      out_pos <= '0;
    end else if (launch) begin
      out_valid <= 1'b1;
      out_pass <= launch_pass;
      out_pos <= '0;
    end else if (out_valid) begin
      out_pos <= out_pos + 1'b1;
      if (out_pos == 9'd511) begin
        out_valid <= 1'b0;
        out_pass <= fde_pkg::PASS_NONE;
      end
    end
  end

endmodule
