// The FFT, estimator, equalizer, weight unit, scrambler, despreader and symbol
// FIFO are stand-ins that tag their data with the window, so that the scheduler's
// choices can be read off every memory word.
module tb_sched;
  import fde_pkg::*;

  // clocks
  logic clk_core = 0;
  logic clk_chip = 0;
  logic clk_sym = 0;
  always #4.1665 clk_core = ~clk_core;
  always #30.5175 clk_chip = ~clk_chip;
  always #10.4165 clk_sym = ~clk_sym;

  // A reset that starts low has no edge, so in four states a flip-flop that
  // sees no clock edge before the reset ends keeps its unknown start. The
  // reset starts unknown and falls 1 ps later.
  logic rst_core_n = 1'bx;
  logic rst_chip_n = 0;
  logic rst_chip_por_n = 1'bx;
  initial #1ps {rst_core_n, rst_chip_por_n} = '0;
  logic core_en = 1;
  logic clk_core_g;
  logic clk_pipe;
  logic pipe_en;

  fde_clock_gate u_stop_gate (.clk(clk_core), .en(core_en), .test_en(1'b0), .gclk(clk_core_g));
  fde_clock_gate u_pipe_gate (.clk(clk_core_g), .en(pipe_en), .test_en(1'b0), .gclk(clk_pipe));

  int latency = 560;
  int breaker = 0;
  int double_at = 0;
  bit stall_test = 0;
  int errors = 0;

  // chip input
  logic [7:0] chip_i = 0, chip_q = 0;
  logic chip_valid = 0;
  logic [8:0] code_phase = 0;
  logic buf_a_req, buf_a_we;
  logic [8:0] buf_a_addr;
  logic [31:0] buf_a_wdata, buf_a_wmask;
  logic [9:0] groups_gray;
  logic [8:0] waddr_gray;
  logic [39:0] descriptors;
  logic descriptor_valid;

  fde_chip_in u_chip_in (
    .clk(clk_chip), .rst_n(rst_chip_n), .rst_por_n(rst_chip_por_n),
    .chip_i, .chip_q, .chip_valid, .code_phase,
    .buf_req(buf_a_req), .buf_we(buf_a_we), .buf_addr(buf_a_addr),
    .buf_wdata(buf_a_wdata), .buf_wmask(buf_a_wmask),
    .groups_gray, .waddr_gray, .descriptors, .descriptor_valid
  );

  // chip buffer
  logic buf_b_req;
  logic [8:0] buf_b_addr;
  logic [31:0] buf_b_rdata;

  fde_sram_2p_512x32 u_chip_buf (
    .a_clk(clk_chip), .a_rst_n(rst_chip_n), .a_req(buf_a_req), .a_we(buf_a_we), .a_addr(buf_a_addr),
    .a_wdata(buf_a_wdata), .a_wmask(buf_a_wmask), .a_rdata(),
    .b_clk(clk_pipe), .b_rst_n(rst_core_n), .b_req(buf_b_req), .b_we(1'b0), .b_addr(buf_b_addr),
    .b_wdata('0), .b_wmask('0), .b_rdata(buf_b_rdata),
    .test_mode(1'b0), .bist_en(1'b0), .bist_we(1'b0), .bist_re(1'b0), .bist_addr('0), .bist_wdata('0));

  // scheduler
  logic stop_hold = 0;
  logic core_idle;
  logic feed_busy, feed_last;
  logic pass_start;
  logic [2:0] pass_type;
  logic [2:0] pass_window;
  logic pass_partial;
  logic [9:0] sched_window;
  assign sched_window = u_sched.window;
  logic fft_valid;
  logic rx_restart;
  logic est_done = 0;
  logic lag_done = 0;
  logic jump_start, jump_busy, queue_push;
  logic [8:0] jump_code;
  logic sweep_start, sweep_taps, sweep_done = 0;
  logic eqw_req = 0, eqw_is_rx = 0;
  logic [8:0] eqw_addr = 0;
  logic [31:0] eqw_wdata = 0, eqw_wmask = 0;
  logic spectrum_done, chips_done;
  logic dsp_start, dsp_zero, dsp_done = 0, dsp_busy = 0;
  logic window_skipped, window_dropped, window_blank;
  assign window_skipped = u_sched.skip_now;
  assign window_dropped = u_sched.receive_go && !u_sched.status_continuous;
  assign window_blank = u_sched.blank_go;
  logic [31:0] windows_done, windows_skipped, windows_dropped;

  fde_sched u_sched (
    .clk(clk_core_g), .rst_n(rst_core_n),
    .groups_gray, .waddr_gray, .descriptors, .descriptor_valid,
    .stop_hold, .core_idle,
    .feed_busy, .feed_last, .pass_start, .pass_type, .pass_window, .pass_partial,
    .fft_valid,
    .rx_restart, .est_done, .lag_done,
    .jump_start, .jump_code, .jump_busy, .queue_push,
    .sweep_start, .sweep_taps, .sweep_done,
    .eqw_req, .eqw_is_rx, .spectrum_done, .chips_done,
    .pipe_en,
    .dsp_start, .dsp_zero, .dsp_done, .dsp_busy,
    .windows_done, .windows_skipped, .windows_dropped
  );

  // feed
  logic eq_rd_req;
  logic [8:0] eq_rd_addr;
  logic [31:0] eq_rdata;
  logic pilot_load, pilot_step;
  logic pilot_neg_i = 0, pilot_neg_q = 0;
  logic in_valid;
  logic [2:0] in_pass;
  logic chest_req;
  logic [8:0] chest_addr;
  logic [31:0] chest_rdata;
  logic [8:0] in_index;
  logic [31:0] in_data;

  fde_feed u_feed (
    .clk(clk_pipe), .rst_n(rst_core_n),
    .pass_start, .pass_type, .pass_window(pass_window), .pass_partial, .feed_busy, .feed_last,
    .buf_req(buf_b_req), .buf_addr(buf_b_addr), .buf_rdata(buf_b_rdata),
    .eq_req(eq_rd_req), .eq_addr(eq_rd_addr), .eq_rdata,
    .chest_req, .chest_addr, .chest_rdata, .keep(1'b1),
    .pilot_load, .pilot_step, .pilot_neg_i, .pilot_neg_q,
    .in_valid, .in_pass, .in_index, .in_data
  );

  // equalized-spectrum memory and arbiter
  logic dsp_req = 0;
  logic [8:0] dsp_addr = 0;
  logic force_read = 0;
  logic mem_req, mem_we;
  logic [8:0] mem_addr;
  logic [31:0] mem_wdata, mem_wmask, mem_rdata;

  fde_eqmem_arb u_arb (
    .clk(clk_core_g), .rst_n(rst_core_n), .pipe_en,
    .eqw_req, .eqw_is_rx, .eqw_addr, .eqw_wdata, .eqw_wmask,
    .inverse_req(eq_rd_req), .inverse_addr(eq_rd_addr),
    .despread_req(dsp_req || force_read), .despread_addr(dsp_addr),
    .rdata(eq_rdata),
    .mem_req, .mem_we, .mem_addr, .mem_wdata, .mem_wmask, .mem_rdata,
    .spectrum_done, .chips_done
  );

  fde_sram_1p_512x32 u_eq_mem (
    .clk(clk_core_g), .rst_n(rst_core_n), .test_mode(1'b0), .req(mem_req), .we(mem_we), .addr(mem_addr),
    .wdata(mem_wdata), .wmask(mem_wmask), .rdata(mem_rdata),
    .bist_en(1'b0), .bist_we(1'b0), .bist_re(1'b0), .bist_addr('0), .bist_wdata('0));

  // channel-estimate memory stand-in: word a holds {a, ~a}, three cycles after the read
  logic [8:0] chest_addr_q [3];
  logic chest_req_q [3];
  always @(posedge clk_pipe) begin
    chest_req_q[0] <= chest_req;
    chest_addr_q[0] <= chest_addr;
    for (int k = 1; k < 3; k++) begin
      chest_req_q[k] <= chest_req_q[k-1];
      chest_addr_q[k] <= chest_addr_q[k-1];
    end
  end
  assign chest_rdata = {7'd0, chest_addr_q[2], 7'd0, ~chest_addr_q[2]};

  // FFT stand-in: fixed latency, bit-reversed tags, the window travels along
  typedef struct packed {
    logic valid;
    logic [2:0] pass;
    logic [8:0] tag;
    logic [15:0] window;
  } sample_t;
  sample_t fft_line [$];
  sample_t fft_out;
  int rx_fed_window;
  int rx_window_queue [$];

  function automatic logic [8:0] bitrev(input logic [8:0] v);
    for (int k = 0; k < 9; k++) bitrev[k] = v[8-k];
  endfunction

  initial begin
    fft_out = '0;
  end

  always @(posedge clk_pipe) begin
    sample_t s;
    s.valid = in_valid;
    s.pass = in_valid ? in_pass : PASS_NONE;
    s.tag = bitrev(in_index);
    s.window = (in_pass == PASS_INV) ? in_data[31:16] : 16'(rx_fed_window);
    if (in_valid && in_pass == PASS_RX && in_index == 0) begin
      rx_fed_window = rx_window_queue.pop_front();
      s.window = 16'(rx_fed_window);
    end
    fft_line.push_back(s);
    if (fft_line.size() > latency) fft_out <= fft_line.pop_front();
  end
  assign fft_valid = fft_out.valid;

  // lag unit stand-in: done 6 cycles after the last lag
  int lag_out_count = 0;
  int lag_timer = 0;
  always @(posedge clk_pipe) begin
    lag_done <= 0;
    if (fft_out.valid && fft_out.pass == PASS_LAG) begin
      lag_out_count = lag_out_count + 1;
      if (lag_out_count == 512) begin
        lag_out_count = 0;
        lag_timer = 6;
      end
    end
    if (lag_timer > 0) begin
      lag_timer = lag_timer - 1;
      if (lag_timer == 0) lag_done <= 1;
    end
  end

  // estimator stand-in: done 16 cycles after the last received bin
  int rx_out_count = 0;
  int est_timer = 0;
  always @(posedge clk_pipe) begin
    est_done <= 0;
    if (fft_out.valid && fft_out.pass == PASS_RX) begin
      rx_out_count = rx_out_count + 1;
      if (rx_out_count == 512) begin
        rx_out_count = 0;
        est_timer = 16;
      end
    end
    if (est_timer > 0) begin
      est_timer = est_timer - 1;
      if (est_timer == 0) est_done <= 1;
    end
  end

  // equalizer stand-in: spectrum words six cycles after the bin, chips one
  // cycle after; E[k] = {window, k}, chip halves {window, word}
  sample_t eq_line [6];
  always @(posedge clk_pipe) begin
    for (int k = 5; k > 0; k--) eq_line[k] <= eq_line[k-1];
    eq_line[0] <= (fft_out.valid && fft_out.pass == PASS_RX && !rx_restart) ? fft_out : '0;
    if (eq_line[5].valid) begin
      eqw_req <= 1;
      eqw_is_rx <= 1;
      eqw_addr <= eq_line[5].tag;
      eqw_wdata <= {eq_line[5].window, 7'd0, eq_line[5].tag};
      eqw_wmask <= '1;
    end else if (fft_out.valid && fft_out.pass == PASS_INV) begin
      eqw_req <= 1;
      eqw_is_rx <= 0;
      eqw_addr <= {1'b0, fft_out.tag[8:1]};
      eqw_wdata <= {2{fft_out.window[7:0], fft_out.tag[8:1]}};
      eqw_wmask <= fft_out.tag[0] ? 32'hffff0000 : 32'h0000ffff;
    end else begin
      eqw_req <= 0;
      eqw_is_rx <= 0;
    end
  end

  // weight stand-in: 568 cycles a sweep, and one after a taps pass ends with its bins
  int sweep_timer = 0;
  always @(posedge clk_pipe) begin
    sweep_done <= 0;
    if (sweep_start) sweep_timer = sweep_taps ? latency + 512 + 12 : 568;
    else if (sweep_timer > 0) begin
      sweep_timer = sweep_timer - 1;
      if (sweep_timer == 0) sweep_done <= 1;
    end
  end

  // jump unit stand-in and the despreader's two-entry queue
  int jump_remaining = 0;
  int jump_result = -1;
  int code_queue [$];
  assign jump_busy = jump_start || (jump_remaining != 0);
  always @(posedge clk_core_g) begin
    if (jump_start) begin
      jump_remaining = (int'(jump_code) + 511) % 512;
      jump_result = int'(jump_code);
    end else if (jump_remaining > 0) jump_remaining = jump_remaining - 1;
    if (queue_push) begin
      if (code_queue.size() == 2) begin
        $display("ERROR: %0t code queue overflow", $time);
        errors++;
      end
      code_queue.push_back(jump_result);
    end
  end

  // pilot generator stand-in: loaded from the jump result
  int pilot_code = -1;
  always @(posedge clk_pipe) begin
    if (pilot_load) pilot_code = jump_result;
  end

  // symbol FIFO and decoder: 32 entries drained at clk_sym when ready
  int fifo_count = 0;
  int sym_ready_percent = 100;
  int symbols_out = 0;
  always @(posedge clk_sym) begin
    if (fifo_count > 0 && ($urandom % 100) < sym_ready_percent) begin
      fifo_count = fifo_count - 1;
      symbols_out = symbols_out + 1;
    end
  end

  // despreader stand-in: pops the code state, reads words 64 to 255 one a
  // cycle and puts NUM_CODES symbols into the FIFO per 32 reads
  typedef enum {DSP_IDLE, DSP_READ, DSP_PUSH} dsp_state_t;
  dsp_state_t dsp_state = DSP_IDLE;
  bit dsp_zero_window = 0;
  int dsp_word = 0;
  int dsp_window = -1;
  int dsp_period_symbols = 0;
  int dsp_periods = 0;
  logic [8:0] read_addr_q [3];
  logic read_q [3];
  int expected_despread [$];
  bit expected_zero [$];
  int zero_windows = 0;
  int despread_count [1024];
  int last_symbol_target [$];

  always @(posedge clk_core_g) begin
    dsp_done <= 0;
    dsp_req <= 0;
    read_q[0] <= dsp_req;
    read_addr_q[0] <= dsp_addr;
    for (int k = 1; k < 3; k++) begin
      read_q[k] <= read_q[k-1];
      read_addr_q[k] <= read_addr_q[k-1];
    end
    if (dsp_start) dsp_zero_window = dsp_zero;
    if (read_q[2]) begin
      logic [15:0] want;
      want = {8'(dsp_window), 8'(read_addr_q[2])};
      if (eq_rdata !== {want, want}) begin
        $display("ERROR: %0t despreader word %0d of window %0d reads %h", $time, read_addr_q[2], dsp_window, eq_rdata);
        errors++;
      end
    end
    case (dsp_state)
      DSP_IDLE: begin
        if (dsp_start && expected_zero.size() > 0 && expected_zero[0] != dsp_zero) begin
          $display("ERROR: %0t window %0d despread with zero %b", $time, expected_despread[0], dsp_zero);
          errors++;
        end
        if (dsp_start && dsp_zero) begin
          void'(expected_zero.pop_front());
          dsp_window = expected_despread.pop_front();
          zero_windows++;
          despread_count[dsp_window % 1024]++;
          if (despread_count[dsp_window % 1024] > 1) begin
            $display("ERROR: %0t window %0d despread twice", $time, dsp_window);
            errors++;
          end
          dsp_state = DSP_READ;
          dsp_busy <= 1;
          dsp_word = 64;
        end else if (dsp_start) begin
          void'(expected_zero.pop_front());
          if (code_queue.size() == 0) begin
            $display("ERROR: %0t despreader start with an empty queue", $time);
            errors++;
          end else begin
            int code;
            code = code_queue.pop_front();
            dsp_window = expected_despread.pop_front();
            despread_count[dsp_window % 1024]++;
            if (despread_count[dsp_window % 1024] > 1) begin
              $display("ERROR: %0t window %0d despread twice", $time, dsp_window);
              errors++;
            end
            if (code != window_code[dsp_window % 1024]) begin
              $display("ERROR: %0t window %0d despread with code %0d, want %0d", $time, dsp_window, code, window_code[dsp_window % 1024]);
              errors++;
            end
          end
          dsp_state = DSP_READ;
          dsp_busy <= 1;
          dsp_word = 64;
        end
      end
      DSP_READ: begin
        dsp_req <= !dsp_zero_window;
        dsp_addr <= 9'(dsp_word);
        dsp_done <= (dsp_word == 255) && !dsp_zero_window;
        dsp_word = dsp_word + 1;
        if ((dsp_word - 64) % 32 == 0) begin
          dsp_state = DSP_PUSH;
          dsp_period_symbols = NUM_CODES;
        end
      end
      DSP_PUSH: begin
        if (fifo_count < 32) begin
          fifo_count = fifo_count + 1;
          dsp_period_symbols = dsp_period_symbols - 1;
          if (dsp_period_symbols == 0) begin
            if (dsp_word == 256) begin
              dsp_state = DSP_IDLE;
              dsp_busy <= 0;
              last_symbol_target.push_back(symbols_out + fifo_count);
              last_symbol_window.push_back(dsp_window);
            end else dsp_state = DSP_READ;
          end
        end
      end
    endcase
  end

  // window latency: last chip of group n at the pin to the last symbol out
  int last_symbol_window [$];
  realtime group_end_time [1024];
  int latency_max = 0;
  always @(posedge clk_sym) begin
    if (last_symbol_target.size() > 0 && symbols_out >= last_symbol_target[0]) begin
      int w;
      int cycles;
      void'(last_symbol_target.pop_front());
      w = last_symbol_window.pop_front();
      cycles = int'(($realtime - group_end_time[w % 1024]) / 8.333);
      if (measure_latency && cycles > latency_max) latency_max = cycles;
    end
  end
  bit measure_latency = 0;

  // line model: which line chips each group holds, and its code index
  int line = 0;
  int group_fill = 0;
  int group_now = 0;
  int group_first [1024];
  int window_code [1024];
  bit group_continuous [1024];
  bit restarted = 1;

  function automatic logic [15:0] chip_of(input int t);
    logic [7:0] i, q;
    i = t[7:0];
    q = t[15:8] ^ 8'h5a;
    return {i, q};
  endfunction

  bit chips_on = 0;
  bit chip_reset_request = 0;
  always @(negedge clk_chip) begin
    if (chip_reset_request) begin
      chip_valid <= 0;
    end else if (chips_on && rst_chip_n) begin
      if (group_fill == 0) begin
        group_first[group_now % 1024] = line;
        window_code[group_now % 1024] = (line / 384) % 512;
        group_continuous[group_now % 1024] = !restarted;
        restarted = 0;
      end
      chip_valid <= 1;
      {chip_i, chip_q} <= chip_of(line);
      line = line + 1;
      group_fill = group_fill + 1;
      if (group_fill == 384) begin
        group_end_time[group_now % 1024] = $realtime;
        group_fill = 0;
        group_now = group_now + 1;
      end
    end else begin
      chip_valid <= 0;
    end
  end

  // pass log and checks
  int pass_count [6];
  int rx_windows [$];
  int last_pilot_window = -1;
  int last_pilot_code = -1;
  realtime rx_start_times [$];
  int backlog_starts = 0;
  int stall_cycles = 0;
  int pilot_zero_errors = 0;

  bit trace = 0;
  initial trace = $test$plusargs("trace");
  always @(posedge clk_core_g) begin
    if (trace && pass_start && pipe_en) $display("%0t pass %0d window %0d groups %0d", $time, pass_type, sched_window, group_now);
    if (trace && window_skipped) $display("%0t skip window %0d groups %0d", $time, u_sched.window, group_now);
    if (trace && window_dropped) $display("%0t partial restart window %0d groups %0d", $time, u_sched.window, group_now);
    if (trace && window_blank) $display("%0t blank window %0d groups %0d", $time, u_sched.window, group_now);
    if (window_blank) begin
      expected_despread.push_back(int'(sched_window));
      expected_zero.push_back(1);
      blank_windows++;
    end
    if (!pipe_en) stall_cycles++;
    if (pass_start && pipe_en) begin
      pass_count[pass_type]++;
      case (pass_type)
        PASS_PILOT: begin
          last_pilot_window = int'(u_sched.target);
          if (pass_partial != !group_continuous[u_sched.target % 1024]) begin
            $display("ERROR: %0t pilot of window %0d partial %b", $time, u_sched.target, pass_partial);
            errors++;
          end
        end
        PASS_RX: begin
          if (last_pilot_window != int'(sched_window)) begin
            $display("ERROR: %0t received pass of window %0d after the pilot of window %0d", $time, sched_window, last_pilot_window);
            errors++;
          end
          if (pilot_code_at_pilot != window_code[sched_window]) begin
            $display("ERROR: %0t pilot of window %0d used code %0d, want %0d", $time, sched_window, pilot_code_at_pilot, window_code[sched_window]);
            errors++;
          end
          if (pass_partial != !group_continuous[sched_window % 1024]) begin
            $display("ERROR: %0t received pass of window %0d partial %b", $time, sched_window, pass_partial);
            errors++;
          end
          rx_windows.push_back(int'(sched_window));
          rx_window_queue.push_back(int'(sched_window));
          rx_partial_queue.push_back(pass_partial);
          if (group_continuous[sched_window % 1024]) begin
            expected_despread.push_back(int'(sched_window));
            expected_zero.push_back(u_sched.restart_owed);
          end
          rx_start_times.push_back($realtime);
        end
        default: begin
        end
      endcase
    end
  end

  int rx_partial_queue [$];
  int blank_windows = 0;

  // the pilot generator's code at the pilot pass of the last pilot window
  int pilot_code_at_pilot = -1;
  always @(posedge clk_pipe) begin
    if (pilot_load) pilot_code_at_pilot = jump_result;
  end

  // FFT input contents
  int rx_check_window;
  int rx_check_partial;
  int inverse_window;
  always @(posedge clk_pipe) begin
    if (in_valid && in_pass == PASS_RX) begin
      int n;
      int t;
      logic [15:0] c;
      logic [31:0] want;
      if (in_index == 0) begin
        rx_check_window = rx_feed_windows.pop_front();
        rx_check_partial = rx_partial_queue.pop_front();
      end
      n = rx_check_window;
      if (in_index < 128) t = group_first[(n + 1023) % 1024] + 256 + int'(in_index);
      else t = group_first[n % 1024] + int'(in_index) - 128;
      c = chip_of(t);
      if (breaker == 1 && n == 3 && in_index == 200) c = ~c;
      want = {16'($signed(c[15:8])) << CHIP_IN_SHIFT, 16'($signed(c[7:0])) << CHIP_IN_SHIFT};
      // a partial restart window takes its chips from before the restart as 0
      if (rx_check_partial && in_index < 128) want = '0;
      if (in_data !== want) begin
        $display("ERROR: %0t window %0d sample %0d is %h, want %h (line chip %0d)", $time, n, in_index, in_data, want, t);
        errors++;
      end
    end
    if (in_valid && in_pass == PASS_PILOT && in_index < 128 && in_data != 0) pilot_zero_errors++;
    if (in_valid && in_pass == PASS_PILOT && in_index == 0) pilot_check_partial = pass_partial_at_pilot;
    if (in_valid && in_pass == PASS_PILOT && pilot_check_partial && in_index >= 128 && in_index < 256 && in_data != 0)
      pilot_zero_errors++;
    if (in_valid && in_pass == PASS_PILOT && in_index >= 256 && in_data == 0) pilot_zero_errors++;
    // the lag pass takes Z in bin order, the taps pass lag 0 and lags 384 to 511
    if (in_valid && (in_pass == PASS_LAG || in_pass == PASS_TAPS)) begin
      logic [31:0] want;
      want = {7'd0, in_index, 7'd0, ~in_index};
      if (in_pass == PASS_TAPS && in_index != 0 && in_index < 384) want = '0;
      if (in_data !== want) begin
        $display("ERROR: %0t pass %0d input %0d is %h, want %h", $time, in_pass, in_index, in_data, want);
        errors++;
      end
    end
    if (in_valid && in_pass == PASS_INV) begin
      if (in_index == 0) inverse_window = int'(in_data[31:16]);
      if (in_data !== {16'(inverse_window), 7'd0, in_index}) begin
        $display("ERROR: %0t inverse input %0d is %h, window %0d", $time, in_index, in_data, inverse_window);
        errors++;
      end
    end
  end
  int rx_feed_windows [$];
  bit pass_partial_at_pilot;
  bit pilot_check_partial;
  always @(posedge clk_core_g) begin
    if (pass_start && pipe_en && pass_type == PASS_RX) rx_feed_windows.push_back(int'(sched_window));
    if (pass_start && pipe_en && pass_type == PASS_PILOT) pass_partial_at_pilot = pass_partial;
  end

  // DR-01: a forced despreader read on top of a spectrum write
  always @(posedge clk_core_g) begin
    force_read <= (double_at != 0) && ($realtime > double_at) && eqw_req && eqw_is_rx && pipe_en;
  end

  // after a stop the scheduler leaves the window status alone for 5 cycles
  int resume_edges = 5;
  int resumes_seen = 0;
  always @(posedge core_en) begin
    resume_edges = 0;
    resumes_seen++;
  end
  always @(posedge clk_core_g) begin
    if (resume_edges < 5) begin
      resume_edges++;
      if (window_skipped || window_blank || jump_start
          || (pass_start && pipe_en && (pass_type == PASS_RX || pass_type == PASS_PILOT))) begin
        $display("ERROR: %0t window %0d acted on %0d cycles after the stop", $time, sched_window, resume_edges);
        errors++;
      end
    end
  end

  // stop controller stand-in
  task automatic core_stop(input int cycles);
    @(posedge clk_core);
    stop_hold <= 1;
    if (trace) $display("%0t stop requested", $time);
    while (!core_idle) @(posedge clk_core);
    if (trace) $display("%0t stopped", $time);
    @(negedge clk_core);
    core_en = 0;
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    core_en = 1;
    stop_hold <= 0;
  endtask

  task automatic chip_restart(input int hold);
    chip_reset_request = 1;
    @(negedge clk_chip);
    rst_chip_n = 0;
    // the front end resumes on a line group boundary with that group's code
    line = ((line + 383) / 384) * 384 + 384;
    code_phase = 9'((line / 384) % 512);
    group_fill = 0;
    restarted = 1;
    repeat (hold) @(negedge clk_chip);
    rst_chip_n = 1;
    repeat (3) @(negedge clk_chip);
    chip_reset_request = 0;
  endtask

  task automatic wait_windows(input int count);
    int target;
    target = group_now + count;
    while (group_now < target) @(posedge clk_chip);
  endtask

  function automatic void report_backlog(input string label, input int first);
    real total;
    int intervals;
    total = 0;
    intervals = 0;
    for (int k = first + 1; k < rx_start_times.size(); k++) begin
      real gap;
      gap = (rx_start_times[k] - rx_start_times[k-1]) / 8.333;
      if (gap < 2500) begin
        total += gap;
        intervals++;
      end
    end
    if (intervals > 0) $display("%s: %0d back-to-back intervals, mean %0.1f core cycles", label, intervals, total / intervals);
    else $display("%s: no back-to-back intervals", label);
  endfunction

  int late_stops [4] = '{4300, 4700, 5100, 5500};

  // Restart flag expected at each received pass: a window with continuity 0,
  // and the first after a core reset or a skip
  bit expect_restart = 1;
  int restart_windows = 0;
  logic rx_started_q = 0;
  int rx_started_window = 0;
  always @(posedge clk_core_g or negedge rst_core_n) begin
    if (!rst_core_n) begin
      expect_restart = 1;
      rx_started_q <= 0;
    end else begin
      rx_started_q <= pass_start && pipe_en && pass_type == PASS_RX;
      if (pass_start && pipe_en && pass_type == PASS_RX) begin
        rx_started_window = int'(sched_window);
      end
      if (rx_started_q) begin
        bit want;
        want = expect_restart || !group_continuous[rx_started_window % 1024];
        if (rx_restart !== want) begin
          $display("ERROR: %0t window %0d restart flag %b, want %b", $time, rx_started_window, rx_restart, want);
          errors++;
        end
        if (want) restart_windows++;
        expect_restart = 0;
      end
      if (window_skipped) expect_restart = 1;
    end
  end

  initial begin
    int mark;
    int dropped_before;
    int done_before;
    void'($value$plusargs("break=%d", breaker));
    void'($value$plusargs("double=%d", double_at));
    void'($value$plusargs("latency=%d", latency));
    stall_test = $test$plusargs("stall_test");
    if (stall_test) sym_ready_percent = 20;

    repeat (4) @(posedge clk_chip);
    rst_chip_por_n = 1;
    rst_chip_n = 1;
    rst_core_n = 1;
    chips_on = 1;

    // line rate: window 0 a partial restart window, window 1 blank, then every window processed
    wait_windows(8);
    measure_latency = 1;
    wait_windows(6);
    measure_latency = 0;
    $display("line rate: windows %0d done, %0d skipped, %0d dropped, largest latency %0d core cycles",
             windows_done, windows_skipped, windows_dropped, latency_max);
    if (windows_dropped != 1 || windows_skipped != 0) begin
      $display("ERROR: after por_n expected one partial restart window and no skip");
      errors++;
    end

    // lossless stop of 3,000 cycles, then catch-up in a backlog
    mark = rx_start_times.size();
    core_stop(3000);
    wait_windows(4);
    report_backlog("after 3,000-cycle stop", mark);
    if (windows_skipped != 0) begin
      $display("ERROR: a 3,000-cycle stop skipped a window");
      errors++;
    end

    // long stop: whole windows skipped, pilot first on the resumed window
    mark = rx_start_times.size();
    core_stop(15000);
    wait_windows(5);
    report_backlog("after 15,000-cycle stop", mark);
    $display("long stop: %0d skipped", windows_skipped);
    if (windows_skipped == 0) begin
      $display("ERROR: a 15,000-cycle stop skipped nothing");
      errors++;
    end

    // stops that end with window n two groups behind and the writer past
    // word 60 of group n + 2, where the late rule must skip
    foreach (late_stops[k]) begin
      core_stop(late_stops[k]);
      wait_windows(3);
    end
    $display("late-rule stops: %0d skipped in total", windows_skipped);

    // chip restart in the middle of a group: that window is dropped and the
    // estimator goes on with its state
    dropped_before = windows_dropped;
    repeat (100) @(posedge clk_chip);
    chip_restart(6);
    wait_windows(4);
    $display("chip restart: %0d dropped in total", windows_dropped);
    if (windows_dropped != dropped_before + 1) begin
      $display("ERROR: chip restart dropped %0d windows", windows_dropped - dropped_before);
      errors++;
    end

    // restart during catch-up after a stop: complete windows still processed
    done_before = windows_done;
    dropped_before = windows_dropped;
    fork
      core_stop(3000);
      begin
        repeat (40) @(posedge clk_chip);
        chip_restart(6);
      end
    join
    wait_windows(5);
    $display("restart in catch-up: %0d done since, %0d dropped since", windows_done - done_before, windows_dropped - dropped_before);

    // a core reset alone
    done_before = windows_done;
    @(negedge clk_core);
    rst_core_n = 0;
    rx_window_queue.delete();
    rx_feed_windows.delete();
    expected_despread.delete();
    expected_zero.delete();
    rx_partial_queue.delete();
    lag_out_count = 0;
    lag_timer = 0;
    code_queue.delete();
    fft_line.delete();
    eq_line = '{default: '0};
    dsp_state = DSP_IDLE;
    dsp_busy <= 0;
    last_symbol_target.delete();
    last_symbol_window.delete();
    fifo_count = 0;
    rx_out_count = 0;
    est_timer = 0;
    sweep_timer = 0;
    jump_remaining = 0;
    last_pilot_window = -1;
    repeat (20) @(negedge clk_core);
    rst_core_n = 1;
    wait_windows(4);
    $display("core reset: %0d done, %0d skipped, %0d dropped after it", windows_done, windows_skipped, windows_dropped);
    if (windows_done < 2 || windows_skipped != 0 || windows_dropped != 0) begin
      $display("ERROR: core reset alone lost windows");
      errors++;
    end

    if (resumes_seen < 7) begin
      $display("ERROR: only %0d stops seen", resumes_seen);
      errors++;
    end
    if (restart_windows < 4 || blank_windows < 4 || zero_windows < 4) begin
      $display("ERROR: only %0d restart, %0d blank and %0d zero-symbol windows", restart_windows, blank_windows, zero_windows);
      errors++;
    end
    if (pilot_zero_errors != 0) begin
      $display("ERROR: pilot pass without its 128 zeros");
      errors++;
    end
    $display("passes: %0d pilot, %0d received (%0d restart), %0d inverse, %0d lag, %0d taps; %0d blank windows, %0d zero-symbol windows; %0d stalled cycles",
             pass_count[PASS_PILOT], pass_count[PASS_RX], restart_windows, pass_count[PASS_INV], pass_count[PASS_LAG],
             pass_count[PASS_TAPS], blank_windows, zero_windows, stall_cycles);
    if (stall_test && stall_cycles == 0) begin
      $display("ERROR: slow decoder but the pipeline never stalled");
      errors++;
    end
    if (errors == 0) $display("PASS tb_sched");
    else $display("FAIL tb_sched: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_sched: timeout");
    $finish;
  end
endmodule
