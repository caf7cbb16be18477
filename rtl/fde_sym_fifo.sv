// Symbol FIFO from the core to the decoder clock
//
// The write pointer and the words are cleared by por_n alone, so a core reset
// keeps every symbol already written and the read side never sees the write
// pointer jump. The read side leaving its reset loads its pointer from the
// synchronized write pointer and restarts empty. The core ignores the read
// pointer and discards symbols, counting them, from the moment it sees the
// read side's run flag fall, or the symbol domain's reset requested, until it
// has seen the flag rise again for two cycles, and then delivers from the next
// window's first symbol.
module fde_sym_fifo (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_por_n,
  input  logic        test_mode,
  input  logic        sym_wr,
  input  logic [5:0]  sym_wr_i,
  input  logic [5:0]  sym_wr_q,
  input  logic [5:0]  sym_wr_code,
  input  logic        sym_wr_first,
  input  logic        read_released,
  output logic [5:0]  sym_room,
  output logic [31:0] symbols_discarded,

  input  logic        clk_sym,
  input  logic        rst_sym_n,
  output logic [5:0]  sym_i,
  output logic [5:0]  sym_q,
  output logic [5:0]  sym_code,
  output logic        sym_first,
  output logic        sym_valid,
  input  logic        sym_ready
);

  localparam int DEPTH = 32;
  localparam int WORD_BITS = 19;

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int b = 4; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  function automatic logic [5:0] binary_to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // write side
  logic [WORD_BITS-1:0] words [DEPTH];
  logic [WORD_BITS-1:0] write_word;
  logic [DEPTH-1:0]     word_clk;
  logic [5:0]           write_bin;
  logic [5:0]           write_gray;
  logic [5:0]           read_gray_core;
  logic                 read_run;
  logic                 read_run_core;
  logic                 read_run_seen;
  logic                 read_trusted;
  logic [1:0]           core_start;
  logic                 deliver;
  logic                 write_now;
  logic [5:0]           write_next;
  logic [5:0]           used_next;

  // read side
  logic [5:0]           write_gray_sym;
  logic [5:0]           read_bin;
  logic [5:0]           read_gray;
  logic [2:0]           start_step;
  logic                 load_pointer;
  logic                 empty;
  logic                 pop;
  logic                 pop_ready;
  logic [WORD_BITS-1:0] out_word;

  // Write side (clk_core)

  fde_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (read_gray),
    .q    (read_gray_core)
  );

  fde_sync #(.WIDTH(1)) u_read_run_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (read_run),
    .q    (read_run_core)
  );

  // Room stays 0 until the synchronizers have refilled after a core reset,
  // because the words and the write pointer survive it and the FIFO may be full.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_start <= '0;
    end else if (core_start != 2'd3) begin
      core_start <= core_start + 2'd1;
    end
  end

  // The read pointer is trusted one cycle after the run flag, which it
  // precedes. The request flag on clk_axi covers a stopped clk_sym, whose
  // domain resets only once the clock is back.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_run_seen <= 1'b0;
    end else begin
      read_run_seen <= read_run_core;
    end
  end

  assign read_trusted = read_run_core & read_run_seen & read_released;

  // delivery restarts on a window's first symbol
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      deliver <= 1'b0;
    end else if (!read_trusted) begin
      deliver <= 1'b0;
    end else if (sym_wr && sym_wr_first) begin
      deliver <= 1'b1;
    end
  end

  assign write_now = sym_wr & read_trusted & (deliver | sym_wr_first);

  always_ff @(posedge clk_core or negedge rst_core_por_n) begin
    if (!rst_core_por_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_now) begin
      write_bin <= write_bin + 6'd1;
      write_gray <= binary_to_gray(write_bin + 6'd1);
    end
  end

  // one clock gate a word instead of a hold multiplexer on each of its bits
  assign write_word = {sym_wr_first, sym_wr_code, sym_wr_i, sym_wr_q};

  for (genvar e = 0; e < DEPTH; e++) begin : g_word
    fde_clock_gate u_gate (
      .clk    (clk_core),
      .en     (write_now && (write_bin[4:0] == 5'(e))),
      .test_en(test_mode),
      .gclk   (word_clk[e])
    );

    logic [WORD_BITS-1:0] stored;

    always_ff @(posedge word_clk[e] or negedge rst_core_por_n) begin
      if (!rst_core_por_n) begin
        stored <= '0;
      end else begin
        stored <= write_word;
      end
    end

    assign words[e] = stored;
  end

  // room after this cycle's write, 32 while symbols are discarded
  assign write_next = write_bin + {5'd0, write_now};
  assign used_next = write_next - gray_to_binary(read_gray_core);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sym_room <= '0;
    end else if (core_start != 2'd3) begin
      sym_room <= '0;
    end else if (!read_trusted) begin
      sym_room <= 6'd32;
    end else if (used_next > 6'd32) begin
      sym_room <= '0;
    end else begin
      sym_room <= 6'd32 - used_next;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      symbols_discarded <= '0;
    end else if (sym_wr && !write_now && symbols_discarded != '1) begin
      symbols_discarded <= symbols_discarded + 32'd1;
    end
  end

  // Read side (clk_sym)

  fde_sync #(.WIDTH(6)) u_write_pointer_sync (
    .clk  (clk_sym),
    .rst_n(rst_sym_n),
    .d    (write_gray),
    .q    (write_gray_sym)
  );

  // two cycles to fill the synchronizer, load, then two more before the run flag
  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      start_step <= '0;
    end else if (!start_step[2]) begin
      start_step <= start_step + 3'd1;
    end
  end

  assign load_pointer = (start_step == 3'd2);
  assign read_run = start_step[2];
  assign empty = (read_gray == write_gray_sym);
  assign pop = read_run & ~empty & pop_ready;

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (load_pointer) begin
      read_bin <= gray_to_binary(write_gray_sym);
      read_gray <= write_gray_sym;
    end else if (pop) begin
      read_bin <= read_bin + 6'd1;
      read_gray <= binary_to_gray(read_bin + 6'd1);
    end
  end

  fde_sym_skid #(.WIDTH(WORD_BITS)) u_skid (
    .clk      (clk_sym),
    .rst_n    (rst_sym_n),
    .in_valid (pop),
    .in_data  (words[read_bin[4:0]]),
    .in_ready (pop_ready),
    .out_valid(sym_valid),
    .out_data (out_word),
    .out_ready(sym_ready)
  );

  assign sym_first = out_word[18];
  assign sym_code = out_word[17:12];
  assign sym_i = out_word[11:6];
  assign sym_q = out_word[5:0];

  /* verilator lint_off SYNCASYNCNET */
  no_overflow: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(write_now && read_trusted && (write_bin - gray_to_binary(read_gray_core)) >= 6'd32));
  /* verilator lint_on SYNCASYNCNET */

endmodule
