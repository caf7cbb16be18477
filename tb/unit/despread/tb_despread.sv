`timescale 1ns/1ps
module tb_despread;
  import fde_pkg::*;
  localparam int MAX_WINDOWS = 64;

  int sym_half_ps = 10417;
  int ready_percent = 100;
  int errors = 0;

  logic clk = 0;
  logic clk_sym = 0;
  logic rst_n = 0;
  logic rst_sym_n = 0;
  always #4.1665ns clk = ~clk;
  always begin
    #(sym_half_ps * 1ps);
    clk_sym = ~clk_sym;
  end

  // registers
  logic [17:0] seed = 1;
  logic [NUM_CODES-1:0] code_enable = '1;
  logic [6*NUM_CODES-1:0] code_sel = '0;
  logic [3:0] sym_shift = 0;

  // scheduler side
  logic jump_start = 0;
  logic [8:0] jump_code = 0;
  logic jump_busy;
  logic queue_push = 0;
  logic dsp_start = 0;
  logic dsp_zero = 0;
  logic dsp_busy, dsp_done, dsp_load, dsp_step;
  logic [1:0] dsp_neg_i, dsp_neg_q;
  logic pilot_neg_i, pilot_neg_q;
  logic dsp_rd_req;
  logic [8:0] dsp_rd_addr;
  logic [31:0] eq_rdata;
  logic [5:0] sym_room;
  logic sym_wr, sym_wr_first;
  logic [5:0] sym_wr_i, sym_wr_q, sym_wr_code;
  logic [31:0] symbols_discarded;
  logic [5:0] sym_i, sym_q, sym_code;
  logic sym_first, sym_valid;
  logic sym_ready = 0;

  fde_scramble u_scramble (
    .clk(clk), .rst_n(rst_n), .pipe_en(1'b1), .test_mode(1'b0), .seed(seed),
    .jump_start(jump_start), .jump_code(jump_code), .jump_busy(jump_busy),
    .pilot_load(1'b0), .pilot_step(1'b0), .pilot_neg_i(pilot_neg_i), .pilot_neg_q(pilot_neg_q),
    .queue_push(queue_push), .dsp_load(dsp_load), .dsp_step(dsp_step),
    .dsp_neg_i(dsp_neg_i), .dsp_neg_q(dsp_neg_q));

  fde_despread u_despread (.*, .clk(clk), .rst_n(rst_n), .test_mode(1'b0));

  fde_sym_fifo u_fifo (
    .clk_core(clk), .rst_core_n(rst_n), .rst_core_por_n(rst_n), .test_mode(1'b0),
    .sym_wr(sym_wr), .sym_wr_i(sym_wr_i), .sym_wr_q(sym_wr_q), .sym_wr_code(sym_wr_code),
    .sym_wr_first(sym_wr_first), .read_released(1'b1), .sym_room(sym_room), .symbols_discarded(symbols_discarded),
    .clk_sym(clk_sym), .rst_sym_n(rst_sym_n), .sym_i(sym_i), .sym_q(sym_q), .sym_code(sym_code),
    .sym_first(sym_first), .sym_valid(sym_valid), .sym_ready(sym_ready));

  // equalized-spectrum memory behind its arbiter, as in the core
  logic mem_req, mem_we;
  logic [8:0] mem_addr;
  logic [31:0] mem_wdata, mem_wmask, mem_rdata;

  fde_eqmem_arb u_arb (
    .clk(clk), .rst_n(rst_n), .pipe_en(1'b1),
    .eqw_req(1'b0), .eqw_is_rx(1'b0), .eqw_addr('0), .eqw_wdata('0), .eqw_wmask('0),
    .inverse_req(1'b0), .inverse_addr('0),
    .despread_req(dsp_rd_req), .despread_addr(dsp_rd_addr), .rdata(eq_rdata),
    .mem_req(mem_req), .mem_we(mem_we), .mem_addr(mem_addr), .mem_wdata(mem_wdata), .mem_wmask(mem_wmask),
    .mem_rdata(mem_rdata), .spectrum_done(), .chips_done());

  fde_sram_1p_512x32 u_eq_mem (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .port_en(1'b1), .req(mem_req), .we(mem_we), .addr(mem_addr),
    .wdata(mem_wdata), .wmask(mem_wmask), .rdata(mem_rdata),
    .bist_en(1'b0), .bist_we(1'b0), .bist_re(1'b0), .bist_addr('0), .bist_wdata('0));

  // windows from the file
  int window_count = 0;
  int win_seed [MAX_WINDOWS];
  int win_code [MAX_WINDOWS];
  int win_shift [MAX_WINDOWS];
  int win_enable [MAX_WINDOWS];
  int win_sel [MAX_WINDOWS][16];
  int win_chips [MAX_WINDOWS][384];
  int win_symbols [MAX_WINDOWS][$];
  int expected[$];
  int total_symbols = 0;

  task automatic read_windows(string name);
    int fd, seed_v, code_v, shift_v, enable_v, count_v, value;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", name);
      $finish;
    end
    while ($fscanf(fd, "%h %h %h %h %h", seed_v, code_v, shift_v, enable_v, count_v) == 5) begin
      win_seed[window_count] = seed_v;
      win_code[window_count] = code_v;
      win_shift[window_count] = shift_v;
      win_enable[window_count] = enable_v;
      for (int j = 0; j < 16; j++) void'($fscanf(fd, "%h", win_sel[window_count][j]));
      for (int c = 0; c < 384; c++) void'($fscanf(fd, "%h", win_chips[window_count][c]));
      for (int s = 0; s < count_v; s++) begin
        void'($fscanf(fd, "%h", value));
        win_symbols[window_count].push_back(value);
      end
      window_count++;
    end
    $fclose(fd);
  endtask

  task automatic prepare(int w);
    @(negedge clk);
    seed = 18'(win_seed[w]);
    jump_code = 9'(win_code[w]);
    jump_start = 1;
    @(negedge clk);
    jump_start = 0;
    seed = 18'($urandom);
    @(negedge clk);
    while (jump_busy) @(negedge clk);
    queue_push = 1;
    @(negedge clk);
    queue_push = 0;
  endtask

  // read checks
  int reads_in_window = 0;
  int done_pulses = 0;
  logic [8:0] next_read = 64;
  always @(negedge clk) begin
    if (dsp_rd_req) begin
      if (dsp_rd_addr != next_read) begin
        $display("ERROR read of word %0d, expected %0d", dsp_rd_addr, next_read);
        errors++;
      end
      next_read = dsp_rd_addr + 1;
      reads_in_window++;
    end
    if (dsp_done) begin
      done_pulses++;
      if (!(dsp_rd_req && dsp_rd_addr == 9'd255)) begin
        $display("ERROR dsp_done away from the last read");
        errors++;
      end
    end
  end

  // port scoreboard
  int delivered = 0;
  int bad_shown = 0;
  always @(negedge clk_sym) begin
    if (rst_sym_n && sym_valid && sym_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected symbol %h", {sym_first, sym_code, sym_i, sym_q});
        errors++;
      end else begin
        if ({sym_first, sym_code, sym_i, sym_q} != 19'(expected[0])) begin
          if (bad_shown < 10) $display("ERROR symbol %0d: %05h, expected %05h", delivered, {sym_first, sym_code, sym_i, sym_q}, expected[0]);
          bad_shown++;
          errors++;
        end
        void'(expected.pop_front());
      end
      delivered++;
    end
  end
  always_ff @(posedge clk_sym) sym_ready <= (($urandom % 100) < ready_percent);

  initial begin
    string file;
    realtime start_time;
    int seed_arg;
    if (!$value$plusargs("windows=%s", file)) file = "windows.txt";
    if ($value$plusargs("seed=%d", seed_arg)) void'($urandom(seed_arg));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("sym_half_ps=%d", sym_half_ps));
    read_windows(file);
    $display("%0d windows, symbol clock %0d ps, ready %0d%%", window_count, 2 * sym_half_ps, ready_percent);
    #30ns;
    @(posedge clk) rst_n = 1;
    @(posedge clk_sym) rst_sym_n = 1;
    repeat (20) @(posedge clk);

    // two windows wait in the queue while the first is despread
    prepare(0);
    if (window_count > 1) prepare(1);
    for (int w = 0; w < window_count; w++) begin
      for (int k = 0; k < 192; k++) u_eq_mem.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[64 + k] = {16'(win_chips[w][2*k+1]), 16'(win_chips[w][2*k])};
      code_enable = NUM_CODES'(win_enable[w]);
      sym_shift = 4'(win_shift[w]);
      for (int j = 0; j < NUM_CODES; j++) code_sel[6*j +: 6] = 6'(win_sel[w][j]);
      // a zero window before every third window, with that window's settings
      if (w % 3 == 2) begin
        foreach (win_symbols[w][s]) expected.push_back(win_symbols[w][s] & 32'h7f000);
        total_symbols += win_symbols[w].size();
        reads_in_window = 0;
        done_pulses = 0;
        @(negedge clk);
        dsp_start = 1;
        dsp_zero = 1;
        @(negedge clk);
        dsp_start = 0;
        dsp_zero = 0;
        while (dsp_busy) @(negedge clk);
        @(negedge clk);
        if (reads_in_window != 0 || done_pulses != 0) begin
          $display("ERROR zero window before %0d: %0d reads, %0d done pulses", w, reads_in_window, done_pulses);
          errors++;
        end
      end
      foreach (win_symbols[w][s]) expected.push_back(win_symbols[w][s]);
      total_symbols += win_symbols[w].size();
      reads_in_window = 0;
      done_pulses = 0;
      next_read = 64;
      @(negedge clk);
      dsp_start = 1;
      start_time = $realtime;
      @(negedge clk);
      dsp_start = 0;
      // settings are sampled at dsp_start
      code_enable = NUM_CODES'($urandom);
      sym_shift = 4'($urandom);
      code_sel = {3{32'($urandom)}};
      while (!dsp_done) @(negedge clk);
      if (w == 0) $display("FIGURE first_window_read_cycles %0d", int'(($realtime - start_time) / 8.333));
      if (w + 2 < window_count) prepare(w + 2);
      while (dsp_busy) @(negedge clk);
      @(negedge clk);
      if (reads_in_window != 192 || done_pulses != 1) begin
        $display("ERROR window %0d: %0d reads, %0d done pulses", w, reads_in_window, done_pulses);
        errors++;
      end
    end
    repeat (2000) @(posedge clk_sym);
    if (expected.size() != 0) begin
      $display("ERROR %0d symbols never delivered", expected.size());
      errors++;
    end
    $display("%0d symbols delivered of %0d", delivered, total_symbols);
    if (errors == 0 && delivered == total_symbols && total_symbols > 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST FAIL watchdog");
    $finish;
  end
endmodule
