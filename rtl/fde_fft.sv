// 512-point FFT, forward or inverse per pass, as a nine-stage R2^2SDF pipeline.
// The pass code picks the direction and the butterflies' shift schedule.
// Each stage has its own clock gate, open from the first sample of a pass at
// its input until the last result has left it. Its control (valid, pass,
// position) is the input control replayed after the stage's fixed delay,
// counted in the stage's own edges. A pass is 512 contiguous samples and no
// stage delays by more than 257 cycles, so valid[s] | valid[s+1] covers the
// whole time that a pass spends in stage s. Stages 1 to 3 keep their delay
// lines in memories outside the unit, stages 4 to 9 in flip-flops. Results
// leave in bit-reversed order, tagged with their bin.
module fde_fft #(
  parameter logic [8:0] FORWARD_SHIFT = fde_pkg::FWD_SHIFT,
  parameter logic [8:0] INVERSE_SHIFT = fde_pkg::INV_SHIFT,
  parameter logic [8:0] LAG_SHIFT = fde_pkg::LAG_SHIFT,
  parameter logic [8:0] TAPS_SHIFT = fde_pkg::TAPS_SHIFT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_en,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [2:0]  in_pass,
  input  logic [8:0]  in_index,
  input  logic [31:0] in_data,

  output logic        out_valid,
  output logic [2:0]  out_pass,
  output logic [8:0]  out_tag,
  output logic [31:0] out_data,

  output logic        dl256_wr_req,
  output logic [7:0]  dl256_wr_addr,
  output logic [31:0] dl256_wr_data,
  output logic        dl256_rd_req,
  output logic [7:0]  dl256_rd_addr,
  input  logic [31:0] dl256_rd_data,

  output logic        dl128_req,
  output logic        dl128_we,
  output logic [5:0]  dl128_addr,
  output logic [63:0] dl128_wdata,
  input  logic [63:0] dl128_rdata,

  output logic        dl64_req,
  output logic        dl64_we,
  output logic [5:0]  dl64_addr,
  output logic [63:0] dl64_wdata,
  input  logic [63:0] dl64_rdata
);

  // stage clocks, stage 1 with the input register
  logic        valid [1:10];
  logic        stage_open [1:9];
  logic        stage_clk [1:9];

  // input register
  logic        head_valid;
  logic [2:0]  head_pass;
  logic [8:0]  head_pos;
  logic [31:0] head_data;

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_pass <= fde_pkg::PASS_NONE;
      head_pos <= '0;
      head_data <= '0;
    end else begin
      head_valid <= in_valid;
      head_pass <= in_valid ? in_pass : fde_pkg::PASS_NONE;
      head_pos <= in_index;
      head_data <= in_data;
    end
  end

  // Stage s sees its input control in valid[s], pass[s] and pos[s]. The
  // control of the next stage follows after the stage's line, its output
  // register and, after stages 2, 4, 6 and 8, the two cycles of the twiddle.
  // Those stages take it in two steps through a tap that the twiddle reads.
  logic [2:0]  pass [1:10];
  logic [8:0]  pos [1:10];
  logic [31:0] data [1:10];
  logic [31:0] line_in [1:9];
  logic [31:0] line_out [1:9];
  logic [31:0] stage_out [1:9];

  assign valid[1] = head_valid;
  assign pass[1] = head_pass;
  assign pos[1] = head_pos;
  assign data[1] = head_data;

  // the lag pass runs in the inverse direction
  function automatic logic inverse_pass(input logic [2:0] code);
    return (code == fde_pkg::PASS_INV) || (code == fde_pkg::PASS_LAG);
  endfunction

  for (genvar s = 1; s <= 9; s++) begin : g_stage
    localparam int BIT = 9 - s;

    if (s == 1) begin : g_open
      assign stage_open[s] = in_valid | valid[1] | valid[2];
    end else begin : g_open
      assign stage_open[s] = valid[s] | valid[s+1];
    end

    fde_clock_gate u_gate (
      .clk    (clk),
      .en     (pipe_en & stage_open[s] | !rst_n),
      .test_en(test_mode),
      .gclk   (stage_clk[s])
    );

    logic stage_busy;
    logic combine;
    logic rotate;
    logic inverse;
    logic shift;

    assign combine = valid[s] && pos[s][BIT];
    assign rotate = (s % 2 == 0) && pos[s][BIT+1];
    assign inverse = inverse_pass(pass[s]);

    always_comb begin
      case (pass[s])
        fde_pkg::PASS_INV: shift = INVERSE_SHIFT[s-1];
        fde_pkg::PASS_LAG: shift = LAG_SHIFT[s-1];
        fde_pkg::PASS_TAPS: shift = TAPS_SHIFT[s-1];
        default: shift = FORWARD_SHIFT[s-1];
      endcase
    end

    fde_fft_bf u_bf (
      .clk     (stage_clk[s]),
      .rst_n   (rst_n),
      .combine (combine),
      .rotate  (rotate),
      .inverse (inverse),
      .shift   (shift),
      .in_data (data[s]),
      .line_out(line_out[s]),
      .line_in (line_in[s]),
      .out_data(stage_out[s])
    );

    if (s % 2 == 1) begin : g_ctrl
      fde_fft_ctrl #(.DELAY((1 << BIT) + 1)) u_ctrl (
        .clk      (stage_clk[s]),
        .rst_n    (rst_n),
        .in_valid (valid[s]),
        .in_pass  (pass[s]),
        .in_pos   (pos[s]),
        .out_valid(valid[s+1]),
        .out_pass (pass[s+1]),
        .out_pos  (pos[s+1]),
        .busy     (stage_busy)
      );
    end

    // delay lines
    if (s == 1) begin : g_line
      fde_fft_delay_2p u_line (
        .clk     (stage_clk[s]),
        .rst_n   (rst_n),
        .open    (pipe_en & stage_open[s]),
        .in_data (line_in[s]),
        .out_data(line_out[s]),
        .wr_req  (dl256_wr_req),
        .wr_addr (dl256_wr_addr),
        .wr_data (dl256_wr_data),
        .rd_req  (dl256_rd_req),
        .rd_addr (dl256_rd_addr),
        .rd_data (dl256_rd_data)
      );
    end else if (s == 2) begin : g_line
      fde_fft_delay_1p #(.WORDS(64)) u_line (
        .clk      (stage_clk[s]),
        .rst_n    (rst_n),
        .open     (pipe_en & stage_open[s]),
        .in_data  (line_in[s]),
        .out_data (line_out[s]),
        .mem_req  (dl128_req),
        .mem_we   (dl128_we),
        .mem_addr (dl128_addr),
        .mem_wdata(dl128_wdata),
        .mem_rdata(dl128_rdata)
      );
    end else if (s == 3) begin : g_line
      fde_fft_delay_1p #(.WORDS(32)) u_line (
        .clk      (stage_clk[s]),
        .rst_n    (rst_n),
        .open     (pipe_en & stage_open[s]),
        .in_data  (line_in[s]),
        .out_data (line_out[s]),
        .mem_req  (dl64_req),
        .mem_we   (dl64_we),
        .mem_addr (dl64_addr),
        .mem_wdata(dl64_wdata),
        .mem_rdata(dl64_rdata)
      );
    end else begin : g_line
      fde_fft_delay #(.DEPTH(1 << BIT)) u_line (
        .clk     (stage_clk[s]),
        .rst_n   (rst_n),
        .in_data (line_in[s]),
        .out_data(line_out[s])
      );
    end

    // twiddles
    if (s % 2 == 0) begin : g_twiddle
      localparam int TAP = (s == 8) ? 3 : (1 << BIT) - 1;

      logic       tap_valid;
      logic [2:0] tap_pass;
      logic [8:0] tap_pos;
      logic       tap_busy;
      logic       ctrl_busy;

      fde_fft_ctrl #(.DELAY(TAP)) u_tap (
        .clk      (stage_clk[s]),
        .rst_n    (rst_n),
        .in_valid (valid[s]),
        .in_pass  (pass[s]),
        .in_pos   (pos[s]),
        .out_valid(tap_valid),
        .out_pass (tap_pass),
        .out_pos  (tap_pos),
        .busy     (tap_busy)
      );

      fde_fft_ctrl #(.DELAY((1 << BIT) + 3 - TAP)) u_ctrl (
        .clk      (stage_clk[s]),
        .rst_n    (rst_n),
        .in_valid (tap_valid),
        .in_pass  (tap_pass),
        .in_pos   (tap_pos),
        .out_valid(valid[s+1]),
        .out_pass (pass[s+1]),
        .out_pos  (pos[s+1]),
        .busy     (ctrl_busy)
      );

      assign stage_busy = tap_busy | ctrl_busy;

      // the eighth roots take the tap with the stage output, the table two cycles ahead of it
      if (s == 8) begin : g_eighth
        logic [5:0] unused_pos;

        assign unused_pos = tap_pos[8:3];

        fde_fft_eighth u_eighth (
          .clk     (stage_clk[s]),
          .rst_n   (rst_n),
          .pos     (tap_pos[2:0]),
          .inverse (inverse_pass(tap_pass)),
          .in_data (stage_out[s]),
          .out_data(data[s+1])
        );
      end else begin : g_table
        fde_fft_twiddle #(.PAIR(s / 2)) u_twiddle (
          .clk         (stage_clk[s]),
          .rst_n       (rst_n),
          .lead_pos    (tap_pos),
          .lead_inverse(inverse_pass(tap_pass)),
          .in_data     (stage_out[s]),
          .out_data    (data[s+1])
        );
      end
    end else begin : g_twiddle
      assign data[s+1] = stage_out[s];
    end

    // every replay of the stage's control lies inside its open time
    /* verilator lint_off SYNCASYNCNET */
    work_at_closed_gate: assert property (@(posedge clk) disable iff (!rst_n)
      pipe_en && stage_busy |-> stage_open[s]);
    /* verilator lint_on SYNCASYNCNET */
  end

  // results, bit-reversed
  assign out_valid = valid[10];
  assign out_pass = pass[10];
  assign out_data = data[10];

  for (genvar b = 0; b < 9; b++) begin : g_tag
    assign out_tag[b] = pos[10][8-b];
  end

endmodule
