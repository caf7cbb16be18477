// FFT input. A pass is 512 contiguous samples: received chips from the chip
// buffer, the pilot reference (128 zeros, then code chips), the equalized
// spectrum for the inverse pass, or a restart window's Z (lag pass) and span
// lags (taps pass) from the channel-estimate memory. Memory reads go out at
// the position counter and the sample leaves five cycles later, so every pass
// has the same latency. The last cycle is the taps pass's keep test. The
// position counter runs on pipe_en alone, and the read stages have a gate of
// their own, open while the counter runs and until the last sample has left.
module fde_feed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_en,
  input  logic        test_mode,

  // scheduler
  input  logic        pass_start,
  input  logic [2:0]  pass_type,
  input  logic [2:0]  pass_window,
  input  logic        pass_partial,
  output logic        feed_busy,
  output logic        feed_last,

  // chip buffer, port B
  output logic        buf_req,
  output logic [8:0]  buf_addr,
  input  logic [31:0] buf_rdata,

  // equalized-spectrum reads
  output logic        eq_req,
  output logic [8:0]  eq_addr,
  input  logic [31:0] eq_rdata,

  // channel-estimate reads, with the keep test of the lag unit
  output logic        chest_req,
  output logic [8:0]  chest_addr,
  input  logic [31:0] chest_rdata,
  input  logic        keep,
  output logic        keep_window,

  // pilot generator
  output logic        pilot_load,
  output logic        pilot_step,
  input  logic        pilot_neg_i,
  input  logic        pilot_neg_q,

  // FFT input
  output logic        in_valid,
  output logic [2:0]  in_pass,
  output logic [8:0]  in_index,
  output logic [31:0] in_data
);

  localparam logic [15:0] PILOT_PLUS = 16'(fde_pkg::PILOT_AMP);
  localparam logic [15:0] PILOT_MINUS = 16'(-fde_pkg::PILOT_AMP);

  // clock gates
  logic clk_count;
  logic clk_data;
  logic data_open;

  fde_clock_gate u_gate (
    .clk    (clk),
    .en     (pipe_en | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_count)
  );

  fde_clock_gate u_gate_data (
    .clk    (clk),
    .en     (pipe_en & data_open | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_data)
  );

  // position counter
  logic active;
  logic [2:0] pass;
  logic partial;
  logic [8:0] position;
  logic [8:0] window_base;
  logic [2:0] base_high;

  // Window n starts at word 192n - 64 modulo 512, which is a multiple of 64
  assign base_high = 3'(pass_window * 3'd3 - 3'd1);

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass <= fde_pkg::PASS_NONE;
      partial <= 1'b0;
      position <= '0;
      window_base <= '0;
    end else if (pass_start) begin
      active <= 1'b1;
      pass <= pass_type;
      partial <= pass_partial;
      position <= '0;
      window_base <= {base_high, 6'd0};
    end else if (active) begin
      position <= position + 9'd1;
      if (position == 9'd511) begin
        active <= 1'b0;
        pass <= fde_pkg::PASS_NONE;
      end
    end
  end

  assign feed_busy = active;
  assign feed_last = active && (position == 9'd511);

  // memory reads, two chips a word for the received pass
  assign buf_req = active && (pass == fde_pkg::PASS_RX) && !position[0];
  assign buf_addr = window_base + {1'b0, position[8:1]};
  assign eq_req = active && (pass == fde_pkg::PASS_INV);
  assign eq_addr = position;

  // the taps pass reads only the span, lag 0 and lags 384 to 511
  logic taps_read;

  assign taps_read = (pass == fde_pkg::PASS_TAPS) && ((position == 9'd0) || (position[8:7] == 2'b11));
  assign chest_req = active && ((pass == fde_pkg::PASS_LAG) || taps_read);
  assign chest_addr = position;

  // read latency
  logic [2:0] pass_q [1:4];
  logic [8:0] index_q [1:4];
  logic partial_q [1:3];
  logic [3:1] taps_read_q;

  assign data_open = active | (pass_q[1] != fde_pkg::PASS_NONE) | (pass_q[2] != fde_pkg::PASS_NONE)
                   | (pass_q[3] != fde_pkg::PASS_NONE) | (pass_q[4] != fde_pkg::PASS_NONE) | in_valid;

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 4; stage++) begin
        pass_q[stage] <= fde_pkg::PASS_NONE;
        index_q[stage] <= '0;
      end
      for (int stage = 1; stage <= 3; stage++) begin
        partial_q[stage] <= 1'b0;
      end
      taps_read_q <= '0;
    end else begin
      pass_q[1] <= pass;
      index_q[1] <= position;
      partial_q[1] <= partial;
      for (int stage = 2; stage <= 4; stage++) begin
        pass_q[stage] <= pass_q[stage-1];
        index_q[stage] <= index_q[stage-1];
      end
      for (int stage = 2; stage <= 3; stage++) begin
        partial_q[stage] <= partial_q[stage-1];
      end
      taps_read_q <= {taps_read_q[2:1], taps_read && active};
    end
  end

  // pilot code, loaded at the first sample and stepped per code chip
  logic pilot_pass;
  logic code_position;

  assign pilot_pass = (pass_q[3] == fde_pkg::PASS_PILOT);
  assign code_position = (index_q[3] >= 9'd128);
  assign pilot_load = pilot_pass && (index_q[3] == 9'd0);
  assign pilot_step = pilot_pass && code_position;

  // A partial restart window takes its received positions 0 to 127 and its
  // pilot positions 128 to 255 as 0
  logic rx_blank;
  logic pilot_blank;

  assign rx_blank = partial_q[3] && (index_q[3][8:7] == 2'b00);
  assign pilot_blank = partial_q[3] && (index_q[3][8:7] == 2'b01);

  // sample
  logic [15:0] chip;
  logic [15:0] chip_i;
  logic [15:0] chip_q;
  logic [31:0] sample;
  logic [31:0] sample_q;

  assign chip = index_q[3][0] ? buf_rdata[31:16] : buf_rdata[15:0];
  assign chip_i = 16'($signed(chip[15:8])) << fde_pkg::CHIP_IN_SHIFT;
  assign chip_q = 16'($signed(chip[7:0])) << fde_pkg::CHIP_IN_SHIFT;

  always_comb begin
    case (pass_q[3])
      fde_pkg::PASS_RX: begin
        sample = rx_blank ? '0 : {chip_i, chip_q};
      end
      fde_pkg::PASS_PILOT: begin
        if (code_position && !pilot_blank) begin
          sample = {pilot_neg_i ? PILOT_MINUS : PILOT_PLUS, pilot_neg_q ? PILOT_MINUS : PILOT_PLUS};
        end else begin
          sample = '0;
        end
      end
      fde_pkg::PASS_INV: begin
        sample = eq_rdata;
      end
      fde_pkg::PASS_LAG: begin
        sample = chest_rdata;
      end
      fde_pkg::PASS_TAPS: begin
        sample = taps_read_q[3] ? chest_rdata : '0;
      end
      default: begin
        sample = '0;
      end
    endcase
  end

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else begin
      sample_q <= sample;
    end
  end

  // The lag unit squares the taps pass's lag as it arrives and gives its keep
  // decision one cycle later.
  logic drop;

  assign drop = (pass_q[4] == fde_pkg::PASS_TAPS) && !keep;
  assign keep_window = taps_read_q[3];

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_pass <= fde_pkg::PASS_NONE;
      in_index <= '0;
      in_data <= '0;
    end else begin
      in_valid <= (pass_q[4] != fde_pkg::PASS_NONE);
      in_pass <= pass_q[4];
      in_index <= index_q[4];
      in_data <= drop ? '0 : sample_q;
    end
  end

  // the read stages hold no work outside their open time
  /* verilator lint_off SYNCASYNCNET */
  work_at_closed_gate: assert property (@(posedge clk) disable iff (!rst_n)
    pipe_en && (taps_read_q != '0 || pilot_load || pilot_step) |-> data_open);
  /* verilator lint_on SYNCASYNCNET */

endmodule
