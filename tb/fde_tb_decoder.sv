`timescale 1ns/1ps
// Decoder: symbol clock, sym_ready patterns and the symbol checks

module fde_tb_decoder #(
  parameter int MAX_SYMBOLS = 1 << 16,
  parameter int MAX_PERIODS = 8192,
  parameter int MAX_BURSTS = 1024
) (
  input  longint unsigned core_cycle,
  input  logic            check_x,
  output logic            clk_sym,
  output logic            sym_ready,
  input  logic [5:0]      sym_i,
  input  logic [5:0]      sym_q,
  input  logic [5:0]      sym_code,
  input  logic            sym_first,
  input  logic            sym_valid
);

  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_LEAD_NS = 0.2;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;

  real period_ns;
  bit clock_on;
  bit restarting;
  realtime restart_edge_time;
  longint unsigned edge_count;
  int errors;

  // sym_ready pattern
  ready_mode_t ready_mode;
  int ready_percent;
  int unsigned ready_state;

  // expected order within a window
  int codes_enabled;
  int code_of [64];

  // reference data
  logic [18:0] stream [MAX_SYMBOLS];
  int stream_count;
  bit compare_stream;
  int stream_pos;
  int stream_errors;
  logic [127:0] data_bits [MAX_PERIODS];
  int data_count;

  // transfers
  longint unsigned symbol_count;
  longint unsigned last_transfer_edge;
  int run_length;
  int longest_run;
  bit hold_check;
  bit held_valid;
  logic [18:0] held_word;

  // windows as delivered
  int bursts;
  bit burst_open;
  int burst_pos;
  logic [18:0] burst_words [MAX_SYMBOLS / 16];
  logic [18:0] kept_words [MAX_BURSTS * 96];
  longint unsigned burst_first_cycle [MAX_BURSTS];
  realtime burst_first_time [MAX_BURSTS];
  longint unsigned burst_last_cycle [MAX_BURSTS];
  int burst_count [MAX_BURSTS];
  bit burst_complete [MAX_BURSTS];
  bit burst_zero [MAX_BURSTS];
  int burst_window [MAX_BURSTS];
  int burst_mismatches [MAX_BURSTS];
  int burst_decisions [MAX_BURSTS];
  int last_window;
  int orphans;
  bit verbose;
  int window_limit;

  initial begin
    period_ns = 20.833;
    clock_on = 1;
    restarting = 0;
    restart_edge_time = 0;
    edge_count = 0;
    errors = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_state = 32'h5eed_0001;
    codes_enabled = 0;
    for (int k = 0; k < 64; k++)
      code_of[k] = 0;
    stream_count = 0;
    compare_stream = 0;
    stream_pos = 0;
    stream_errors = 0;
    data_count = 0;
    symbol_count = 0;
    last_transfer_edge = 0;
    run_length = 0;
    longest_run = 0;
    hold_check = 1;
    held_valid = 0;
    held_word = 0;
    bursts = 0;
    burst_open = 0;
    burst_pos = 0;
    last_window = -1;
    orphans = 0;
    verbose = $test$plusargs("verbose");
    window_limit = 0;
    clk_sym = 0;
    sym_ready = 0;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL decoder @%0t: %s", $time, text);
  endtask

  task automatic load(input string symbols_path, input string data_path);
    for (int k = 0; k < MAX_SYMBOLS; k++)
      stream[k] = 19'h7ffff;
    for (int k = 0; k < MAX_PERIODS; k++)
      data_bits[k] = '1;
    $readmemh(symbols_path, stream);
    $readmemh(data_path, data_bits);
    stream_count = 0;
    while (stream_count < MAX_SYMBOLS && stream[stream_count] != 19'h7ffff)
      stream_count++;
    data_count = 0;
    while (data_count < MAX_PERIODS && data_bits[data_count] != '1)
      data_count++;
    if (stream_count == 0)
      fail($sformatf("no symbols in %s", symbols_path));
    if (data_count == 0)
      fail($sformatf("no data in %s", data_path));
  endtask

  task automatic set_codes(input logic [31:0] enable, input int select [16]);
    codes_enabled = 0;
    for (int j = 0; j < fde_pkg::NUM_CODES; j++)
      if (enable[j]) begin
        code_of[codes_enabled] = select[j];
        codes_enabled++;
      end
  endtask

  function automatic int window_symbols();
    return 6 * codes_enabled;
  endfunction

  // Clock, stopped only while low

  event sample_point;

  initial begin
    #(5.1);
    forever begin
      if (clock_on) begin
        -> sample_point;
        #(SAMPLE_LEAD_NS);
        clk_sym = 1;
        edge_count++;
        if (restarting)
          restart_edge_time = $realtime;
        restarting = 0;
        #(DRIVE_NS);
        drive_ready();
        #(period_ns / 2.0 - DRIVE_NS);
        clk_sym = 0;
        #(period_ns - period_ns / 2.0 - SAMPLE_LEAD_NS);
      end else begin
        wait (clock_on);
      end
    end
  end

  task automatic clock_stop();
    clock_on = 0;
    held_valid = 0;
  endtask

  // the first rising edge comes 0.2 ns after this returns
  task automatic clock_start(input real phase_ns);
    #(phase_ns);
    restarting = 1;
    clock_on = 1;
  endtask

  task automatic drive_ready();
    case (ready_mode)
      READY_HIGH: sym_ready = 1;
      READY_LOW: sym_ready = 0;
      default: begin
        ready_state = ready_state * 1664525 + 1013904223;
        sym_ready = (ready_state >> 8) % 100 < ready_percent;
      end
    endcase
  endtask

  // Transfers, sampled just before each rising edge

  always @(sample_point) begin
    logic [18:0] word;
    word = {sym_first, sym_code, sym_i, sym_q};

    if (check_x && $isunknown({sym_valid, sym_first}))
      fail("unknown sym_valid or sym_first");
    if (check_x && sym_valid && $isunknown(word))
      fail("unknown symbol");

    // nothing is judged before por_n has acted
    if (check_x) begin
      if (hold_check && held_valid && !(sym_valid && word == held_word))
        fail("symbol withdrawn or changed before sym_ready");
      held_valid = sym_valid && !sym_ready;
      held_word = word;
      if (sym_valid && sym_ready)
        take(word);
    end
  end

  task automatic take(input logic [18:0] word);
    if (last_transfer_edge + 1 == edge_count)
      run_length++;
    else
      run_length = 1;
    if (run_length > longest_run)
      longest_run = run_length;
    last_transfer_edge = edge_count;
    symbol_count++;

    if (compare_stream) begin
      if (stream_pos >= stream_count) begin
        stream_errors++;
        if (stream_errors <= 5)
          fail($sformatf("symbol %0d beyond the reference (%0d symbols)", stream_pos, stream_count));
      end else if (word != stream[stream_pos]) begin
        stream_errors++;
        if (stream_errors <= 5)
          fail($sformatf("symbol %0d is %05x, reference %05x", stream_pos, word, stream[stream_pos]));
      end
      stream_pos++;
    end

    if (word[18]) begin
      if (burst_open)
        close_burst();
      open_burst();
    end else if (!burst_open) begin
      orphans++;
      fail($sformatf("symbol %05x outside a window (no sym_first before it)", word));
      return;
    end

    if (burst_pos < window_symbols() && word[17:12] != code_of[burst_pos % codes_enabled])
      fail($sformatf("symbol %0d of a window has code %0d, expected %0d", burst_pos, word[17:12],
                     code_of[burst_pos % codes_enabled]));
    if (burst_pos >= window_symbols()) begin
      fail("window longer than its symbol count");
      return;
    end
    burst_words[burst_pos] = word;
    if (burst_pos < 96)
      kept_words[bursts * 96 + burst_pos] = word;
    burst_pos++;
    burst_last_cycle[bursts] = core_cycle;
    if (burst_pos == window_symbols())
      close_burst();
  endtask

  task automatic open_burst();
    if (bursts >= MAX_BURSTS - 1) begin
      fail("too many windows");
      return;
    end
    burst_open = 1;
    burst_pos = 0;
    burst_first_cycle[bursts] = core_cycle;
    burst_first_time[bursts] = $realtime;
    burst_last_cycle[bursts] = core_cycle;
  endtask

  // Window identification by hard decisions against the transmitted bits of every served
  // code but the pilot. A window is placed where at most a quarter of its decisions are
  // wrong, well apart from the half of a window compared with the wrong bits, and it is
  // good with at least 90% right.
  task automatic close_burst();
    int best;
    int best_window;
    int low;
    int high;
    bit zero;

    burst_open = 0;
    burst_count[bursts] = burst_pos;
    burst_complete[bursts] = burst_pos == window_symbols();
    burst_window[bursts] = -1;
    burst_mismatches[bursts] = -1;
    burst_decisions[bursts] = decisions();
    zero = 1;
    for (int k = 0; k < burst_pos; k++)
      if (burst_words[k][11:0] != 0)
        zero = 0;
    burst_zero[bursts] = zero;

    if (burst_complete[bursts] && !zero && data_count > 0) begin
      best = 1 << 30;
      best_window = -1;
      low = last_window < 3 ? 1 : last_window - 2;
      high = window_limit;
      for (int g = low; g <= high && 6 * g + 3 < data_count; g++) begin
        int count;
        count = mismatches(g);
        if (count < best) begin
          best = count;
          best_window = g;
        end
      end
      if (best_window >= 0 && 4 * best <= burst_decisions[bursts]) begin
        burst_window[bursts] = best_window;
        burst_mismatches[bursts] = best;
        if (best_window <= last_window)
          fail($sformatf("window %0d delivered after window %0d", best_window, last_window));
        last_window = best_window;
      end
    end
    if (verbose)
      $display("window at the port: cycles %0d to %0d, %0d symbols%s, placed as %0d with %0d of %0d wrong",
               burst_first_cycle[bursts], burst_last_cycle[bursts], burst_pos, zero ? " (zeros)" : "",
               burst_window[bursts], burst_mismatches[bursts], burst_decisions[bursts]);
    bursts++;
  endtask

  function automatic int decisions();
    int count;
    count = 0;
    for (int k = 0; k < window_symbols(); k++)
      if (code_of[k % codes_enabled] != 0)
        count += 2;
    return count;
  endfunction

  function automatic bit good(input int burst);
    return burst_window[burst] >= 0 && 10 * burst_mismatches[burst] <= burst_decisions[burst];
  endfunction

  function automatic int mismatches(input int window);
    int count;
    count = 0;
    for (int k = 0; k < window_symbols(); k++) begin
      int period;
      int code;
      logic signed [5:0] value_i;
      logic signed [5:0] value_q;
      logic [127:0] bits;
      period = 6 * window - 2 + k / codes_enabled;
      code = burst_words[k][17:12];
      value_i = burst_words[k][11:6];
      value_q = burst_words[k][5:0];
      bits = data_bits[period];
      if (code != 0) begin
        if (value_i == 0 || (value_i < 0) != bits[2 * code])
          count++;
        if (value_q == 0 || (value_q < 0) != bits[2 * code + 1])
          count++;
      end
    end
    return count;
  endfunction

  // wrong hard decisions of an earlier complete window against line window g
  function automatic int kept_mismatches(input int burst, input int window);
    int count;
    count = 0;
    if (6 * window + 3 >= data_count)
      return -1;
    for (int k = 0; k < window_symbols() && k < 96; k++) begin
      logic [18:0] word;
      logic [127:0] bits;
      int code;
      logic signed [5:0] value_i;
      logic signed [5:0] value_q;
      word = kept_words[burst * 96 + k];
      code = word[17:12];
      value_i = word[11:6];
      value_q = word[5:0];
      bits = data_bits[6 * window - 2 + k / codes_enabled];
      if (code != 0) begin
        if (value_i == 0 || (value_i < 0) != bits[2 * code])
          count++;
        if (value_q == 0 || (value_q < 0) != bits[2 * code + 1])
          count++;
      end
    end
    return count;
  endfunction

endmodule
