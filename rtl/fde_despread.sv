// Despreader: reads the equalized chips 128 to 511, descrambles and correlates them
//
// After dsp_start the kept chips are read two a word, one period of 32 words
// at a time, and a period starts only when the symbol FIFO can take every
// symbol already promised plus this period's. Each word is descrambled,
// folded into the sum and difference of its two chips, and added into every
// correlator. At the period end the sums move into a chain that shifts them
// out one a cycle through rounding and saturation into the FIFO. A zero
// window runs the same sequence with every word taken as 0 and reads neither
// the memory nor the code, so its symbols come out as 0 in the usual order.
// The gate is open from dsp_start while the despreader is busy, which covers
// every flag, request and symbol write up to its return to idle.
module fde_despread
  import fde_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   dsp_start,
  input  logic                   dsp_zero,
  output logic                   dsp_busy,
  output logic                   dsp_done,

  input  logic [NUM_CODES-1:0]   code_enable,
  input  logic [6*NUM_CODES-1:0] code_sel,
  input  logic [3:0]             sym_shift,

  output logic                   dsp_load,
  output logic                   dsp_step,
  input  logic [1:0]             dsp_neg_i,
  input  logic [1:0]             dsp_neg_q,

  output logic                   dsp_rd_req,
  output logic [8:0]             dsp_rd_addr,
  input  logic [31:0]            eq_rdata,

  input  logic [5:0]             sym_room,
  output logic                   sym_wr,
  output logic [5:0]             sym_wr_i,
  output logic [5:0]             sym_wr_q,
  output logic [5:0]             sym_wr_code,
  output logic                   sym_wr_first
);

  localparam logic [7:0] FIRST_WORD = 8'd64;
  localparam logic [7:0] LAST_WORD = 8'd255;
  localparam int COUNT_BITS = $clog2(NUM_CODES + 1);
  localparam int SLOT_BITS = $clog2(NUM_CODES);

  // clock gate
  logic clk_despread;

  fde_clock_gate u_gate (
    .clk    (clk),
    .en     (dsp_start | dsp_busy | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_despread)
  );

  // window settings, sampled at dsp_start
  logic [NUM_CODES-1:0]   enable_mask;
  logic [6*NUM_CODES-1:0] code_list;
  logic [3:0]             shift;
  logic                   zero;
  logic [COUNT_BITS-1:0]  enabled_count;
  logic [COUNT_BITS-1:0]  enable_sum;

  always_comb begin
    enable_sum = '0;
    for (int j = 0; j < NUM_CODES; j++) begin
      enable_sum = enable_sum + COUNT_BITS'(code_enable[j]);
    end
  end

  always_ff @(posedge clk_despread or negedge rst_n) begin
    if (!rst_n) begin
      enable_mask <= '0;
      code_list <= '0;
      shift <= '0;
      zero <= 1'b0;
      enabled_count <= '0;
    end else if (dsp_start) begin
      enable_mask <= code_enable;
      code_list <= code_sel;
      shift <= sym_shift;
      zero <= dsp_zero;
      enabled_count <= enable_sum;
    end
  end

  // read requests, not sent to the memory in a zero window
  logic       active;
  logic       read;
  logic [7:0] read_addr;
  logic [7:0] next_addr;
  logic       more;
  logic       period_start;
  logic       room_ok;
  logic       issue;
  logic       commit;
  logic [5:0] pending;

  assign next_addr = read ? read_addr + 8'd1 : read_addr;
  assign more = active & ~(read & (read_addr == LAST_WORD));
  assign period_start = (next_addr[4:0] == 5'd0);
  assign room_ok = ({1'b0, sym_room} >= ({1'b0, pending} + 7'(enabled_count)));
  assign issue = more & (~period_start | room_ok);
  assign commit = more & period_start & room_ok;

  always_ff @(posedge clk_despread or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_addr <= '0;
      read <= 1'b0;
      dsp_done <= 1'b0;
    end else if (dsp_start) begin
      active <= 1'b1;
      read_addr <= FIRST_WORD;
      read <= 1'b0;
      dsp_done <= 1'b0;
    end else begin
      active <= more;
      read_addr <= next_addr;
      read <= issue;
      dsp_done <= issue & (next_addr == LAST_WORD) & ~zero;
    end
  end

  assign dsp_rd_req = read & ~zero;
  assign dsp_rd_addr = {1'b0, read_addr};
  assign dsp_load = dsp_start & ~dsp_zero;

  // symbols promised to the FIFO and not yet written
  always_ff @(posedge clk_despread or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + (commit ? 6'(enabled_count) : 6'd0) - (sym_wr ? 6'd1 : 6'd0);
    end
  end

  // memory latency
  logic [3:1] read_valid;
  logic [3:1] read_first;
  logic [3:1] read_last;

  always_ff @(posedge clk_despread or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_first <= '0;
      read_last <= '0;
    end else begin
      read_valid <= {read_valid[2:1], read};
      read_first <= {read_first[2:1], (read_addr[4:0] == 5'd0)};
      read_last <= {read_last[2:1], (read_addr[4:0] == 5'd31)};
    end
  end

  // the generator holds the code chips of the word now arriving
  assign dsp_step = read_valid[3] & ~zero;

  // word and code register
  logic [31:0] word;
  logic [1:0]  neg_i;
  logic [1:0]  neg_q;
  logic        word_valid;
  logic        word_first;
  logic        word_last;

  always_ff @(posedge clk_despread or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      neg_i <= '0;
      neg_q <= '0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word <= zero ? 32'd0 : eq_rdata;
      neg_i <= dsp_neg_i;
      neg_q <= dsp_neg_q;
      word_valid <= read_valid[3];
      word_first <= read_first[3];
      word_last <= read_last[3];
    end
  end

  // descramble, d = e * conj(c)
  logic signed [7:0]  chip_i [2];
  logic signed [7:0]  chip_q [2];
  logic signed [9:0]  desc_i [2];
  logic signed [9:0]  desc_q [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      chip_i[c] = word[16*c+15 -: 8];
      chip_q[c] = word[16*c+7 -: 8];
      desc_i[c] = (neg_i[c] ? -10'(chip_i[c]) : 10'(chip_i[c])) + (neg_q[c] ? -10'(chip_q[c]) : 10'(chip_q[c]));
      desc_q[c] = (neg_i[c] ? -10'(chip_q[c]) : 10'(chip_q[c])) + (neg_q[c] ? 10'(chip_i[c]) : -10'(chip_i[c]));
    end
  end

  // chip pair sums for the correlators
  logic signed [10:0] sum_i;
  logic signed [10:0] sum_q;
  logic signed [10:0] diff_i;
  logic signed [10:0] diff_q;
  logic [4:0]         pair;
  logic               pair_valid;
  logic               pair_first;
  logic               pair_last;

  always_ff @(posedge clk_despread or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      diff_i <= '0;
      diff_q <= '0;
      pair <= '0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      sum_i <= 11'(desc_i[0]) + 11'(desc_i[1]);
      sum_q <= 11'(desc_q[0]) + 11'(desc_q[1]);
      diff_i <= 11'(desc_i[0]) - 11'(desc_i[1]);
      diff_q <= 11'(desc_q[0]) - 11'(desc_q[1]);
      pair <= word_first ? 5'd0 : pair + 5'd1;
      pair_valid <= word_valid;
      pair_first <= word_first;
      pair_last <= word_last;
    end
  end

  // correlators and read-out chain
  logic               capture;
  logic signed [15:0] chain_i [NUM_CODES+1];
  logic signed [15:0] chain_q [NUM_CODES+1];

  always_ff @(posedge clk_despread or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= pair_valid & pair_last;
    end
  end

  assign chain_i[NUM_CODES] = '0;
  assign chain_q[NUM_CODES] = '0;

  for (genvar j = 0; j < NUM_CODES; j++) begin : g_corr
    fde_corr u_corr (
      .clk       (clk_despread),
      .rst_n     (rst_n),
      .code      (code_list[6*j +: 6]),
      .pair      (pair),
      .first     (pair_first),
      .sum_i     (sum_i),
      .sum_q     (sum_q),
      .diff_i    (diff_i),
      .diff_q    (diff_q),
      .capture   (capture),
      .chain_in_i(chain_i[j+1]),
      .chain_in_q(chain_q[j+1]),
      .chain_i   (chain_i[j]),
      .chain_q   (chain_q[j])
    );
  end

  // read-out slots, one correlator a cycle
  logic                 slot_on;
  logic [SLOT_BITS-1:0] slot;
  logic [NUM_CODES-1:0] slot_mask;
  logic                 emit;
  logic                 window_first;

  always_ff @(posedge clk_despread or negedge rst_n) begin
    if (!rst_n) begin
      slot_on <= 1'b0;
      slot <= '0;
      slot_mask <= '0;
    end else if (capture) begin
      slot_on <= 1'b1;
      slot <= '0;
      slot_mask <= enable_mask;
    end else begin
      slot_on <= slot_on & (slot != SLOT_BITS'(NUM_CODES - 1));
      slot <= slot + 1'b1;
      slot_mask <= slot_mask >> 1;
    end
  end

  assign emit = slot_on & slot_mask[0];

  always_ff @(posedge clk_despread or negedge rst_n) begin
    if (!rst_n) begin
      window_first <= 1'b0;
    end else if (dsp_start) begin
      window_first <= 1'b1;
    end else if (emit) begin
      window_first <= 1'b0;
    end
  end

  // round: shift by one less, add one, drop the last bit
  logic signed [16:0] scaled_i;
  logic signed [16:0] scaled_q;
  logic               scaled_valid;
  logic               scaled_first;
  logic [5:0]         scaled_code;

  always_ff @(posedge clk_despread or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
      scaled_valid <= 1'b0;
      scaled_first <= 1'b0;
      scaled_code <= '0;
    end else begin
      scaled_i <= $signed({chain_i[0], 1'b0}) >>> shift;
      scaled_q <= $signed({chain_q[0], 1'b0}) >>> shift;
      scaled_valid <= emit;
      scaled_first <= emit & window_first;
      scaled_code <= code_list[6*slot +: 6];
    end
  end

  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  assign rounded_i = 16'((scaled_i + 17'sd1) >>> 1);
  assign rounded_q = 16'((scaled_q + 17'sd1) >>> 1);

  function automatic logic [5:0] saturate6(input logic signed [15:0] value);
    if (value > 16'sd31) begin
      return 6'sd31;
    end else if (value < -16'sd32) begin
      return -6'sd32;
    end else begin
      return value[5:0];
    end
  endfunction

  always_ff @(posedge clk_despread or negedge rst_n) begin
    if (!rst_n) begin
      sym_wr <= 1'b0;
      sym_wr_i <= '0;
      sym_wr_q <= '0;
      sym_wr_code <= '0;
      sym_wr_first <= 1'b0;
    end else begin
      sym_wr <= scaled_valid;
      sym_wr_i <= saturate6(rounded_i);
      sym_wr_q <= saturate6(rounded_q);
      sym_wr_code <= scaled_code;
      sym_wr_first <= scaled_first;
    end
  end

  assign dsp_busy = active | (pending != '0) | (|read_valid) | word_valid | pair_valid | capture | slot_on
                  | scaled_valid | sym_wr;

  /* verilator lint_off SYNCASYNCNET */
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) dsp_start |-> !dsp_busy);
  read_at_closed_gate: assert property (@(posedge clk) disable iff (!rst_n)
    (read || dsp_done || dsp_rd_req) |-> (dsp_start || dsp_busy));
  /* verilator lint_on SYNCASYNCNET */

endmodule
