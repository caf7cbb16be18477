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
  bit chip_clock_off = 0;
  always #30.5175 clk_chip = chip_clock_off ? 1'b0 : ~clk_chip;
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

  // With +controller the stop controller of fde_clkrst drives the gate, the held request, the
  // count of groups and its registered idle flag; otherwise the stand-in below does
  bit use_controller;
  initial use_controller = $test$plusargs("controller");
  logic gate_en;
  logic ctrl_stop_ack;
  logic ctrl_stop_pending;
  logic [31:0] ctrl_idle_groups;
  logic ctrl_idle_seen;
  assign gate_en = use_controller ? !ctrl_stop_ack : core_en;

  fde_clock_gate u_stop_gate (.clk(clk_core), .en(gate_en), .test_en(1'b0), .gclk(clk_core_g));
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
  logic group_parity;

  fde_chip_in u_chip_in (
    .clk(clk_chip), .rst_n(rst_chip_n), .rst_por_n(rst_chip_por_n),
    .chip_i, .chip_q, .chip_valid, .code_phase,
    .buf_req(buf_a_req), .buf_we(buf_a_we), .buf_addr(buf_a_addr),
    .buf_wdata(buf_a_wdata), .buf_wmask(buf_a_wmask),
    .groups_gray, .waddr_gray, .descriptors, .descriptor_valid,
    .group_parity
  );

  // chip buffer
  logic buf_b_req;
  logic [8:0] buf_b_addr;
  logic [31:0] buf_b_rdata;

  fde_sram_2p_512x32 #(.A_GATE(1'b0), .A_READS(1'b0), .B_READ_ONLY(1'b1), .B_FIXED_MASK(1'b1)) u_chip_buf (
    .a_clk(clk_chip), .a_rst_n(rst_chip_n), .a_port_en(1'b1), .a_req(buf_a_req), .a_we(buf_a_we), .a_addr(buf_a_addr),
    .a_wdata(buf_a_wdata), .a_wmask(buf_a_wmask), .a_rdata(),
    .b_clk(clk_core_g), .b_rst_n(rst_core_n), .b_port_en(pipe_en), .b_req(buf_b_req), .b_we(1'b0), .b_addr(buf_b_addr),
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
  logic [31:0] idle_groups;
  logic sched_stop_hold;
  logic [31:0] sched_idle_groups;
  logic sched_idle_seen;

  fde_sched u_sched (
    .clk(clk_core_g), .rst_n(rst_core_n),
    .groups_gray, .waddr_gray, .descriptors, .descriptor_valid,
    .stop_hold(sched_stop_hold), .core_idle,
    .feed_busy, .feed_last, .pass_start, .pass_type, .pass_window, .pass_partial,
    .fft_valid,
    .rx_restart, .est_done, .lag_done,
    .jump_start, .jump_code, .jump_busy, .queue_push,
    .sweep_start, .sweep_taps, .sweep_done,
    .eqw_req, .eqw_is_rx, .spectrum_done, .chips_done,
    .pipe_en,
    .dsp_start, .dsp_zero, .dsp_done, .dsp_busy,
    .windows_done, .windows_skipped, .windows_dropped,
    .idle_groups(sched_idle_groups), .idle_seen(sched_idle_seen)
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
    .clk(clk_core_g), .rst_n(rst_core_n), .pipe_en, .test_mode(1'b0),
    .pass_start, .pass_type, .pass_window(pass_window), .pass_partial, .feed_busy, .feed_last,
    .buf_req(buf_b_req), .buf_addr(buf_b_addr), .buf_rdata(buf_b_rdata),
    .eq_req(eq_rd_req), .eq_addr(eq_rd_addr), .eq_rdata,
    .chest_req, .chest_addr, .chest_rdata, .keep(1'b1), .keep_window(),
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
    .clk(clk_core_g), .rst_n(rst_core_n), .test_mode(1'b0), .port_en(1'b1), .req(mem_req), .we(mem_we), .addr(mem_addr),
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

  // With dsp_last_hold set the despreader waits before the last symbol of a window, as behind
  // a full FIFO, until the bench clears it
  bit dsp_last_hold = 0;
  bit dsp_holding = 0;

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
          dsp_log_window.push_back(dsp_window % 1024);
          dsp_log_zero.push_back(1);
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
            dsp_log_window.push_back(dsp_window % 1024);
            dsp_log_zero.push_back(0);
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
        dsp_holding = dsp_last_hold && dsp_word == 256 && dsp_period_symbols == 1;
        if (fifo_count < 32 && !dsp_holding) begin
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
        despread_count[group_now % 1024] = 0;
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
    if (trace && window_skipped) $display("%0t skip window %0d groups %0d chip %0d", $time, u_sched.window, group_now, group_fill);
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
  always @(negedge ctrl_stop_ack) begin
    if (use_controller) begin
      resume_edges = 0;
      resumes_seen++;
    end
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

  // Core reset with the stand-ins emptied. The reset opens the stop gate and clears stop_ack.
  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 0;
    core_en = 1;
    stop_hold <= 0;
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
  endtask

  // Long stops. The stop controller counts the groups written while the scheduler is idle:
  // the lowest bit of the chip domain's group count through two clk_axi stages, each change
  // counted while core_idle is high, the count restarted when core_idle rises. clk_axi is
  // clk_core halved, with rising edges aligned.
  logic clk_axi = 0;
  always @(posedge clk_core) clk_axi <= ~clk_axi;

  logic [1:0] parity_sync = 0;
  logic parity_last = 0;
  logic idle_last = 0;
  initial idle_groups = 0;
  always @(posedge clk_axi) begin
    parity_sync <= {parity_sync[0], group_parity};
    parity_last <= parity_sync[1];
    idle_last <= core_idle;
    if (core_idle && !idle_last)
      idle_groups <= 0;
    else if (core_idle && parity_sync[1] != parity_last && idle_groups != 32'hffff_ffff)
      idle_groups <= idle_groups + 1;
  end

  // The controller's registered idle flag tells the scheduler whether the count restarted
  assign sched_stop_hold = use_controller ? ctrl_stop_pending : stop_hold;
  assign sched_idle_groups = use_controller ? ctrl_idle_groups : idle_groups;
  assign sched_idle_seen = use_controller ? ctrl_idle_seen : idle_last;

  // Stop controller and register block of the +controller runs. clk_axi is clk_core halved,
  // toggled in the same time step as clk_core's rising edge, so that both domains sample
  // the values from before the edge as they do in the block.
  logic clk_axi_sync = 0;
  always @(posedge clk_core) clk_axi_sync = ~clk_axi_sync;

  logic ctrl_por_n = 1'bx;
  initial begin
    #1ps ctrl_por_n = 0;
    repeat (4) @(posedge clk_chip);
    ctrl_por_n = 1;
  end

  logic stop_req = 0;
  logic ctrl_clk_axi, ctrl_rst_axi_n, ctrl_rst_regs_n;
  logic ctrl_core_run, ctrl_chip_run, ctrl_sym_run, ctrl_chip_seen, ctrl_sym_seen, ctrl_chip_restart;

  fde_clkrst u_clkrst (
    .clk_core(clk_core), .clk_axi(clk_axi_sync), .clk_chip(clk_chip), .clk_sym(clk_sym), .clk_scan(1'b0),
    .por_n(ctrl_por_n), .test_mode(1'b0),
    .stop_req, .stop_ack(ctrl_stop_ack), .stop_pending(ctrl_stop_pending), .core_idle,
    .group_parity, .idle_groups(ctrl_idle_groups), .idle_seen(ctrl_idle_seen),
    .soft_req(4'h0), .bist_en(1'b0),
    .clk_core_m(), .clk_core_g(), .clk_axi_m(ctrl_clk_axi), .clk_chip_m(), .clk_sym_m(),
    .rst_core_n(), .rst_axi_n(ctrl_rst_axi_n), .rst_chip_n(), .rst_sym_n(), .rst_regs_n(ctrl_rst_regs_n),
    .rst_chip_por_n(), .rst_bist_n(),
    .core_run(ctrl_core_run), .chip_run(ctrl_chip_run), .sym_run(ctrl_sym_run), .chip_clock_seen(ctrl_chip_seen),
    .sym_clock_seen(ctrl_sym_seen), .chip_restart(ctrl_chip_restart)
  );

  logic [11:0] axi_araddr = 0;
  logic axi_arvalid = 0;
  logic axi_arready, axi_rvalid;
  logic [31:0] axi_rdata;

  fde_regs u_regs (
    .clk(ctrl_clk_axi), .rst_axi_n(ctrl_rst_axi_n), .rst_regs_n(ctrl_rst_regs_n), .test_mode(1'b0),
    .axi_awaddr(12'h0), .axi_awvalid(1'b0), .axi_awready(), .axi_wdata(32'h0), .axi_wstrb(4'h0), .axi_wvalid(1'b0),
    .axi_wready(), .axi_bresp(), .axi_bvalid(), .axi_bready(1'b1),
    .axi_araddr, .axi_arvalid, .axi_arready, .axi_rdata, .axi_rresp(), .axi_rvalid, .axi_rready(1'b1),
    .stop_ack(ctrl_stop_ack), .core_run(ctrl_core_run), .chip_run(ctrl_chip_run), .sym_run(ctrl_sym_run),
    .chip_clock_seen(ctrl_chip_seen), .sym_clock_seen(ctrl_sym_seen), .core_idle, .chip_restart(ctrl_chip_restart),
    .windows_done, .windows_skipped, .windows_dropped, .symbols_discarded(32'h0), .noise(32'h0),
    .soft_req(), .est_shift(), .sym_shift(), .seed(), .code_phase(), .code_enable(), .code_sel(), .irq()
  );

  localparam logic [11:0] REG_WINDOWS_SKIPPED = 12'h104;

  // A read offered between clk_axi edges; returns the data and the edge that took the address
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output longint taken_edge);
    bit taken;
    axi_araddr = address;
    axi_arvalid = 1;
    taken = 0;
    while (!taken) begin
      taken = axi_arready;
      @(posedge clk_axi_sync);
      #1;
      taken_edge = core_edges;
    end
    axi_arvalid = 0;
    while (!axi_rvalid) begin
      @(posedge clk_axi_sync);
      #1;
    end
    data = axi_rdata;
    @(posedge clk_axi_sync);
    #1;
  endtask

  // Core edges are numbered from 1; clk_axi rises at the odd ones. Read between edges only.
  longint core_edges = 0;
  realtime core_edge_time = 0;
  real core_period_ns = 8.333;
  always @(posedge clk_core) begin
    if (core_edges > 0)
      core_period_ns = $realtime - core_edge_time;
    core_edges++;
    core_edge_time = $realtime;
  end

  function automatic bit on_axi_edge(input longint edge_index);
    return edge_index[0];
  endfunction

  function automatic string axi_place(input longint edge_index);
    return on_axi_edge(edge_index) ? "on a clk_axi edge" : "between clk_axi edges";
  endfunction

  // the first core edge after time t, and how far t lies from the nearest edge
  function automatic longint edge_after(input realtime t);
    return core_edges + longint'($floor((t - core_edge_time) / core_period_ns)) + 1;
  endfunction

  function automatic real edge_margin(input realtime t);
    real phase;
    phase = (t - core_edge_time) / core_period_ns;
    phase = phase - $floor(phase);
    return core_period_ns * (phase < 0.5 ? phase : 1.0 - phase);
  endfunction

  task automatic wait_edge(input longint edge_index);
    while (core_edges < edge_index - 1)
      @(negedge clk_core);
    @(posedge clk_core);
  endtask

  // the host's stop_req, changed 1 ns after a clk_axi edge
  task automatic host_stop();
    @(posedge clk_axi_sync);
    #1;
    stop_req = 1;
    wait (ctrl_stop_ack === 1'b1);
    #1;
  endtask

  // Events at the ports of the scheduler and controller, by the core edge after which they show
  logic idle_q = 0, ack_q = 0, pending_q = 0, busy_q = 0;
  longint idle_rises [$], idle_falls [$], ack_rises [$], ack_falls [$], pending_rises [$], pending_falls [$];
  longint busy_falls [$], turned_edges [$];
  int settle_cycles = 0;
  always @(negedge clk_core) begin
    if (core_idle === 1'b1 && idle_q !== 1'b1) idle_rises.push_back(core_edges);
    if (core_idle === 1'b0 && idle_q === 1'b1) idle_falls.push_back(core_edges);
    if (ctrl_stop_ack === 1'b1 && ack_q !== 1'b1) ack_rises.push_back(core_edges);
    if (ctrl_stop_ack === 1'b0 && ack_q === 1'b1) ack_falls.push_back(core_edges);
    if (ctrl_stop_pending === 1'b1 && pending_q !== 1'b1) pending_rises.push_back(core_edges);
    if (ctrl_stop_pending === 1'b0 && pending_q === 1'b1) pending_falls.push_back(core_edges);
    if (dsp_busy === 1'b0 && busy_q === 1'b1) busy_falls.push_back(core_edges);
    if (u_sched.turned === 1'b1 && gate_en) turned_edges.push_back(core_edges);
    if (u_sched.settle_count != 0 && gate_en) settle_cycles++;
    idle_q = core_idle;
    ack_q = ctrl_stop_ack;
    pending_q = ctrl_stop_pending;
    busy_q = dsp_busy;
  end

  task automatic clear_events();
    idle_rises.delete();
    idle_falls.delete();
    ack_rises.delete();
    ack_falls.delete();
    pending_rises.delete();
    pending_falls.delete();
    busy_falls.delete();
    turned_edges.delete();
    settle_cycles = 0;
  endtask

  function automatic string edge_list(input longint edges [$], input longint origin);
    string text;
    text = "";
    foreach (edges[k])
      text = {text, (k > 0) ? ", " : "", $sformatf("%0d", edges[k] - origin)};
    return edges.size() > 0 ? text : "none";
  endfunction

  // Line timing, measured on one group: the chip period, and the binary step (group_parity)
  // and Gray update of the group count after the negative edge that presents its last chip
  real chip_period_ns = 61.035;
  real parity_latency_ns = 0.0;
  real gray_latency_ns = 0.0;
  realtime parity_time = 0;
  realtime gray_time = 0;
  always @(group_parity) parity_time = $realtime;
  always @(groups_gray) gray_time = $realtime;

  task automatic measure_line();
    realtime first_negedge;
    int g;
    while (group_fill != 200)
      @(negedge clk_chip);
    first_negedge = $realtime;
    @(negedge clk_chip);
    chip_period_ns = $realtime - first_negedge;
    g = group_now;
    while (group_now == g)
      @(negedge clk_chip);
    repeat (20) @(posedge clk_chip);
    parity_latency_ns = parity_time - group_end_time[g % 1024];
    gray_latency_ns = gray_time - group_end_time[g % 1024];
    $display("line: clk_chip period %0.3f ns, binary step %0.3f ns and Gray update %0.3f ns after the last chip of a group",
             chip_period_ns, parity_latency_ns, gray_latency_ns);
    if (gray_latency_ns - parity_latency_ns < chip_period_ns - 0.01 || gray_latency_ns - parity_latency_ns > chip_period_ns + 0.01)
      long_error("the Gray update does not follow the binary step by one clk_chip cycle");
  endtask

  // Delay every later clk_chip edge by half a period: the edge after a falling edge is skipped
  task automatic stretch_chip_low();
    @(negedge clk_chip);
    chip_clock_off = 1;
    #(0.75 * chip_period_ns);
    chip_clock_off = 0;
  endtask

  // The next falling clk_chip edge, returned once the line has presented its chip there
  task automatic sync_chip(output realtime edge_time);
    @(negedge clk_chip);
    edge_time = $realtime;
    #1;
  endtask

  // Release plans of the +controller runs, for the group that completes after the release
  // chip of the stop's last group:
  // - plan_offset: the Gray update of that group's count lands so that the first core edge
  //   after it is this many edges after the edge at which stop_ack falls (E0; E0 + 1 is
  //   the first settling edge); -100 releases at once instead
  // - plan_gap: clk_chip stops right after that group's binary step and returns so that the
  //   Gray update comes at plan_offset
  // - plan_rerequest: stop_req rises again 1 ns after E0 and falls that many clk_axi cycles
  //   later
  // - plan_reset_edge: a core reset starts between settling edges E0 + n and E0 + n + 1, and
  //   WINDOWS_SKIPPED is read in the first clk_axi cycle after it ends
  int plan_offset = -100;
  bit plan_gap = 0;
  int plan_rerequest = 0;
  int plan_reset_edge = -1;
  bit plan_reset_done = 0;
  int reset_group = 0;

  task automatic plan_miss(input string label, input string text);
    long_error($sformatf("%s: aim missed, %s", label, text));
  endtask

  task automatic controlled_release(input string label);
    realtime end_time;
    realtime chip_edge;
    realtime target_time;
    realtime step_time;
    longint release_edge;
    longint gray_edge;
    longint planned_e0;
    longint e0;
    longint taken_edge;
    longint reset_end_edge;
    logic [31:0] data;
    int stretches;
    int gap_toggles;
    bit found;
    string text;

    plan_reset_done = 0;
    clear_events();
    if (plan_offset == -100) begin
      @(posedge clk_axi_sync);
      #1;
      stop_req = 0;
      wait (ctrl_stop_ack === 1'b0);
      e0 = core_edges;
    end else begin
      // Choose the stretches of clk_chip (and the toggle of its return after a gap) that put the
      // Gray update a margin away from a core edge and on the right side of a clk_axi edge
      found = 0;
      sync_chip(chip_edge);
      for (int s = 0; s <= 6 && !found; s++) begin
        for (int n = plan_gap ? 3 : 2; n <= (plan_gap ? 4 : 2) && !found; n++) begin
          end_time = chip_edge + (384 - group_fill) * chip_period_ns + s * chip_period_ns / 2.0;
          step_time = end_time + parity_latency_ns;
          target_time = step_time + n * chip_period_ns / 2.0;
          gray_edge = edge_after(target_time);
          if (edge_margin(target_time) > 1.0 && on_axi_edge(gray_edge - plan_offset)) begin
            found = 1;
            stretches = s;
            gap_toggles = n;
          end
        end
      end
      if (!found) begin
        plan_miss(label, "no clk_chip stretch puts the Gray update at the offset");
        stretches = 0;
        gap_toggles = 2;
      end
      repeat (stretches) stretch_chip_low();
      sync_chip(chip_edge);
      end_time = chip_edge + (384 - group_fill) * chip_period_ns;
      step_time = end_time + parity_latency_ns;
      target_time = step_time + gap_toggles * chip_period_ns / 2.0;
      gray_edge = edge_after(target_time);
      planned_e0 = gray_edge - plan_offset;
      release_edge = planned_e0 - 4;
      if (release_edge <= core_edges + 2)
        plan_miss(label, "the release edge has passed");
      fork
        begin
          wait_edge(release_edge);
          #1;
          stop_req = 0;
        end
        if (plan_gap) begin
          @(group_parity);
          chip_clock_off = 1;
          #(step_time + (gap_toggles - 0.5) * chip_period_ns / 2.0 - $realtime);
          chip_clock_off = 0;
        end
      join_none
      wait (ctrl_stop_ack === 1'b0);
      e0 = core_edges;
      if (e0 != planned_e0)
        plan_miss(label, $sformatf("stop_ack fell at core edge %0d, planned %0d", e0, planned_e0));
    end

    if (plan_rerequest > 0) begin
      #1;
      stop_req = 1;
      repeat (plan_rerequest) @(posedge clk_axi_sync);
      #1;
      stop_req = 0;
    end
    if (plan_reset_edge >= 0) begin
      wait_edge(e0 + plan_reset_edge);
      core_reset();
      reset_group = group_now;
      reset_end_edge = core_edges + 1;
      axi_read(REG_WINDOWS_SKIPPED, data, taken_edge);
      $display("%s: core reset asserted after edge E0 + %0d and released before edge E0 + %0d; WINDOWS_SKIPPED read %0d, its address taken at edge E0 + %0d",
               label, plan_reset_edge, reset_end_edge - e0, data, taken_edge - e0);
      if (taken_edge != reset_end_edge + (on_axi_edge(reset_end_edge) ? 0 : 1))
        plan_miss(label, "the read was not taken at the first clk_axi edge after the core reset");
      if (data !== 0)
        long_error($sformatf("%s: WINDOWS_SKIPPED reads %0d in the first cycle after the core reset, expected 0", label,
                             data));
      plan_reset_done = 1;
    end
    repeat (60) @(negedge clk_core);

    // what the release reached
    text = $sformatf("stop_ack fell at core edge E0 = %0d", e0);
    if (plan_offset != -100) begin
      gray_edge = edge_after(gray_time);
      text = {text, $sformatf(", Gray update %0.2f ns before E0 + %0d (planned E0 + %0d)%s", (core_edge_time -
              (core_edges - gray_edge) * core_period_ns) - gray_time, gray_edge - e0, plan_offset,
              plan_gap ? $sformatf(", Gray update %0.1f ns after the binary step", gray_time - parity_time) : "")};
      if (gray_edge - e0 != plan_offset)
        plan_miss(label, $sformatf("Gray update before E0 + %0d", gray_edge - e0));
      if (plan_gap && (gray_time - parity_time < 1.4 * chip_period_ns))
        plan_miss(label, "the clk_chip stop did not fall between the binary step and the Gray update");
    end
    text = {text, $sformatf("; settling cycles %0d; core_idle rose after E0 + (%s); stop_pending rose E0 + (%s), fell E0 + (%s); stop_ack rose E0 + (%s); turns counted at E0 + (%s)",
            settle_cycles, edge_list(idle_rises, e0), edge_list(pending_rises, e0), edge_list(pending_falls, e0),
            edge_list(ack_rises, e0), edge_list(turned_edges, e0))};
    $display("%s: %s", label, text);
    foreach (ack_rises[k]) begin
      longint fall;
      fall = -1;
      foreach (ack_falls[j])
        if (fall < 0 && ack_falls[j] > ack_rises[k])
          fall = ack_falls[j];
      if (fall - ack_rises[k] != 2)
        long_error($sformatf("%s: stop_ack rose again at E0 + %0d and was not high for exactly one clk_axi cycle", label,
                             ack_rises[k] - e0));
    end
    if (turned_edges.size() > 1)
      long_error($sformatf("%s: turns counted %0d times", label, turned_edges.size()));
  endtask

  // the count and distance that the scheduler takes the turns from, and its corrections down
  logic [31:0] turn_groups = 0;
  logic [9:0] turn_distance = 0;
  int turn_downs = 0;
  always @(posedge clk_core_g) begin
    if (u_sched.settle_count == 3'd2) begin
      turn_groups <= u_sched.stop_groups;
      turn_distance <= u_sched.stop_distance;
      if (u_sched.turn_down)
        turn_downs++;
    end
  end

  // every window the despreader starts, in order, with its zero flag
  int dsp_log_window [$];
  bit dsp_log_zero [$];

  int long_cases = 0;

  task automatic long_error(input string text);
    $display("ERROR: %0t %s", $time, text);
    errors++;
  endtask

  // Chip restart with the clock stopped for the given time while the domain is in reset
  task automatic chip_clock_restart(input real off_ns);
    chip_reset_request = 1;
    @(negedge clk_chip);
    rst_chip_n = 0;
    chip_clock_off = 1;
    #(off_ns);
    chip_clock_off = 0;
    line = ((line + 383) / 384) * 384 + 384;
    code_phase = 9'((line / 384) % 512);
    group_fill = 0;
    restarted = 1;
    repeat (3) @(negedge clk_chip);
    rst_chip_n = 1;
    repeat (3) @(negedge clk_chip);
    chip_reset_request = 0;
  endtask

  // A core stop held for whole groups of the running line. It is asked for at chip 100 of a
  // group, so that stop_ack falls inside it, with window n = that group waiting (d = 0), and
  // released at chip release_chip of the group `groups` groups on. With restart_at > 0 the
  // chip domain restarts that many groups into the stop, with its clock stopped for
  // clock_off_ns. With reset_at > 0 the core is reset instead of released, that many groups
  // into the stop.
  //
  // With count_race the release follows the stop controller's registers just after the last
  // group is complete: stop_req falls in the first clk_axi cycle after the group's parity bit
  // changes, stop_pending one clk_axi edge later and stop_ack one more, at the edge where the
  // controller counts that group. The gate passes the next core edge. The chip domain puts the
  // Gray count out one clk_chip cycle after the binary count, so the scheduler's first sample
  // misses the group that the controller counted, and its count exceeds the distance by one.
  //
  // Judged after the release: the first window taken is C - 2 (only with the writer below
  // word 60 of group C at the release), C - 1, or C, with C the group being filled; every
  // window from n up to it is counted in WINDOWS_SKIPPED, by turns of 1,024 and one by one,
  // exactly; it is a restart window, the next one blank and the one after good, each with
  // the code index of its descriptor; the received pass of every window reads its own chips,
  // so no window whose first word was overwritten is processed.
  task automatic long_stop_case(input string label, input int groups, input int release_chip,
                                input int restart_at = 0, input int reset_at = 0, input real clock_off_ns = 0.0,
                                input bit count_race = 0);
    int ack_group;
    int ack_chip;
    int c;
    int skipped_before;
    int blank_before;
    int zero_before;
    int restart_before;
    int rx_mark;
    int dsp_mark;
    int expect_skipped;
    int taken;
    int first;
    int look_groups;
    bit restarted_inside;
    bit reset_inside;
    int downs_before;

    while (group_fill != 100)
      @(negedge clk_chip);
    if (use_controller) begin
      host_stop();
    end else begin
      @(posedge clk_core);
      stop_hold <= 1;
      while (!core_idle)
        @(posedge clk_core);
      @(negedge clk_core);
      core_en = 0;
    end
    ack_group = group_now;
    ack_chip = group_fill;
    if (ack_chip < 8 || ack_chip > 376)
      long_error($sformatf("%s: stop_ack at chip %0d of group %0d, too near a boundary", label, ack_chip, ack_group));
    skipped_before = windows_skipped;
    restarted_inside = 0;
    reset_inside = 0;

    while (!reset_inside && (group_now < ack_group + groups || group_fill < release_chip)) begin
      @(negedge clk_chip);
      if (restart_at > 0 && !restarted_inside && group_now == ack_group + restart_at && group_fill == 100) begin
        if (clock_off_ns > 0.0)
          chip_clock_restart(clock_off_ns);
        else
          chip_restart(6);
        restarted_inside = 1;
      end
      if (reset_at > 0 && group_now == ack_group + reset_at && group_fill == 200)
        reset_inside = 1;
    end

    rx_mark = rx_windows.size();
    dsp_mark = dsp_log_window.size();
    blank_before = blank_windows;
    zero_before = zero_windows;
    restart_before = restart_windows;
    c = group_now;
    look_groups = sched_idle_groups;
    if (reset_inside) begin
      // the reset opens the gate; the core takes the window being filled, as after any reset
      core_reset();
      c = group_now;
    end else if (use_controller) begin
      expect_restart = 1;
      controlled_release(label);
      c = group_now;
      look_groups = sched_idle_groups;
      if (plan_reset_done) begin
        reset_inside = 1;
        c = reset_group;
      end
    end else begin
      downs_before = turn_downs;
      if (count_race) begin
        @(group_parity);
        @(posedge clk_axi);
        @(posedge clk_axi);
        stop_hold <= 0;
        @(posedge clk_axi);
      end
      @(negedge clk_core);
      core_en = 1;
      stop_hold <= 0;
      expect_restart = 1;
    end

    wait_windows(4);
    repeat (3000) @(posedge clk_core);

    // the first window taken, as a group number within two of c
    first = rx_windows.size() > rx_mark ? rx_windows[rx_mark] : -1;
    taken = -1;
    for (int g = c - 2; g <= c; g++)
      if (first == g % 1024)
        taken = g;
    if (reset_inside) begin
      expect_skipped = 0;
      if (taken != c)
        long_error($sformatf("%s: first window after the core reset %0d, expected %0d, the window being filled", label,
                             first, c % 1024));
    end else begin
      if (taken < 0 || (taken == c - 2 && release_chip >= 2 * LATE_WORDS))
        long_error($sformatf("%s: first window after the stop %0d, expected %0d%s or %0d", label, first, (c - 1) % 1024,
                             release_chip < 2 * LATE_WORDS ? $sformatf(", %0d", (c - 2) % 1024) : "", c % 1024));
      if (taken < 0)
        taken = c - 1;
      expect_skipped = skipped_before + taken - ack_group;
      if (expect_skipped < skipped_before)
        expect_skipped = 32'hffff_ffff;
    end
    if (rx_windows.size() > rx_mark + 1 && rx_windows[rx_mark + 1] != (taken + 2) % 1024)
      long_error($sformatf("%s: second received pass of window %0d, expected %0d after the blank window", label,
                           rx_windows[rx_mark + 1], (taken + 2) % 1024));
    if (restart_windows != restart_before + 1 || blank_windows != blank_before + 1 || zero_windows != zero_before + 2)
      long_error($sformatf("%s: %0d restart, %0d blank and %0d zero windows after the stop, expected 1, 1 and 2", label,
                           restart_windows - restart_before, blank_windows - blank_before, zero_windows - zero_before));
    if (dsp_log_window.size() < dsp_mark + 3) begin
      long_error($sformatf("%s: %0d windows despread after the stop", label, dsp_log_window.size() - dsp_mark));
    end else begin
      for (int k = 0; k < 3; k++)
        if (dsp_log_window[dsp_mark + k] != (taken + k) % 1024 || dsp_log_zero[dsp_mark + k] != (k < 2))
          long_error($sformatf("%s: despread window %0d (zeros %b) in place %0d, expected window %0d (zeros %b)", label,
                               dsp_log_window[dsp_mark + k], dsp_log_zero[dsp_mark + k], k, (taken + k) % 1024, k < 2));
    end
    if (windows_skipped != expect_skipped)
      long_error($sformatf("%s: WINDOWS_SKIPPED %0d (+%0d), expected %0d (+%0d)", label, windows_skipped,
                           windows_skipped - skipped_before, expect_skipped, expect_skipped - skipped_before));
    if (count_race) begin
      $display("%s: the scheduler took count %0d with distance %0d", label, turn_groups, turn_distance);
      if (turn_downs == downs_before)
        long_error($sformatf("%s: no downward correction of the turns", label));
    end
    $display("%s: stop_ack at chip %0d of group %0d (window %0d), %0s in group %0d at chip %0d, %0d groups counted idle%s; restart window %0d (group %0d), blank %0d, next %0d; WINDOWS_SKIPPED %0d (+%0d)",
             label, ack_chip, ack_group, ack_group % 1024, reset_inside ? "core reset" : "released", c, release_chip,
             look_groups, restarted_inside ? ", chip restart inside" : "", first, taken, (taken + 1) % 1024,
             rx_windows.size() > rx_mark + 1 ? rx_windows[rx_mark + 1] : -1, windows_skipped,
             windows_skipped - skipped_before);
    long_cases++;
  endtask

  // a lossless stop: nothing skipped
  task automatic short_stop_case(input string label);
    int skipped_before;
    skipped_before = windows_skipped;
    core_stop(3000);
    wait_windows(4);
    if (windows_skipped != skipped_before)
      long_error($sformatf("%s: a 3,000-cycle stop skipped %0d windows", label, windows_skipped - skipped_before));
    $display("%s: WINDOWS_SKIPPED %0d", label, windows_skipped);
  endtask

  // Withdrawn requests around the halt (review R11-1). The despreader is held before the last
  // symbol of a window and let go at a chosen core edge, so that the scheduler, which the
  // request already holds, halts a fixed number of edges later (measured first). The
  // registered request then falls at a chosen clk_axi edge around that halt.
  int halt_latency = 0;

  task automatic hold_despreader();
    dsp_last_hold = 1;
    while (!dsp_holding)
      @(negedge clk_core);
  endtask

  task automatic release_despreader_at(input longint edge_index);
    while (core_edges < edge_index - 1)
      @(negedge clk_core);
    dsp_last_hold = 0;
  endtask

  task automatic measure_halt(input bit parity, output int latency);
    longint let_go;
    hold_despreader();
    @(posedge clk_axi_sync);
    #1;
    stop_req = 1;
    repeat (12) @(negedge clk_core);
    if (core_idle !== 1'b0)
      long_error("halted before the despreader's last symbol");
    clear_events();
    let_go = core_edges + 3;
    if (let_go[0] != parity)
      let_go++;
    release_despreader_at(let_go);
    wait (ctrl_stop_ack === 1'b1);
    #1;
    latency = (idle_rises.size() > 0) ? int'(idle_rises[0] - let_go) : -1;
    $display("halt: despreader's last symbol at core edge %0d (%s), core_idle high after edge %0d, %0d edges later",
             let_go, axi_place(let_go), idle_rises.size() > 0 ? idle_rises[0] : -1, latency);
    if (busy_falls.size() == 0 || busy_falls[0] != let_go)
      long_error("the despreader did not finish at the edge it was let go");
    repeat (4) @(posedge clk_axi_sync);
    #1;
    stop_req = 0;
    wait (ctrl_stop_ack === 1'b0);
  endtask

  // A request that holds the registered stop_req high for `length` clk_axi cycles, falling
  // `offset` core edges after the planned halt (a negative offset falls before it)
  task automatic withdrawal_case(input int length, input int offset);
    longint fall_edge;
    longint halt_edge;
    longint release_edge;
    longint rise_edge;
    longint halt;
    int halt_cycles;
    int skipped_before;
    int groups_seen;
    string label;
    string reached;

    hold_despreader();
    skipped_before = windows_skipped;
    groups_seen = sched_idle_groups;
    clear_events();
    fall_edge = core_edges + 2 * length + 10 + halt_latency;
    if (!on_axi_edge(fall_edge))
      fall_edge++;
    halt_edge = fall_edge - offset;
    release_edge = halt_edge - halt_latency;
    rise_edge = fall_edge - 2 * length - 2;
    label = $sformatf("request of %0d clk_axi cycle%s, halt aimed %s, registered request falling %s", length,
                      length > 1 ? "s" : "", axi_place(halt_edge),
                      offset == 0 ? "on the halt edge" : $sformatf("%0d core edge%s %s the halt", offset < 0 ? -offset : offset,
                      (offset == 1 || offset == -1) ? "" : "s", offset < 0 ? "before" : "after"));
    fork
      begin
        wait_edge(rise_edge);
        #1;
        stop_req = 1;
        wait_edge(rise_edge + 2 * length);
        #1;
        stop_req = 0;
      end
      release_despreader_at(release_edge);
    join
    repeat (40) @(negedge clk_core);

    halt = idle_rises.size() > 0 ? idle_rises[0] : -1;
    halt_cycles = (idle_rises.size() > 0 && idle_falls.size() > 0) ? int'(idle_falls[0] - idle_rises[0]) : -1;
    reached = $sformatf("despreader done at edge %0d, stop_pending fell at %0d, ", busy_falls.size() > 0 ? busy_falls[0] - halt_edge : -99,
                        pending_falls.size() > 0 ? pending_falls[pending_falls.size() - 1] - halt_edge : -99);
    if (halt < 0)
      reached = {reached, "no halt"};
    else
      reached = {reached, $sformatf("halt at %0d %s for %0d core cycle%s", halt - halt_edge, axi_place(halt), halt_cycles,
                                    halt_cycles == 1 ? "" : "s")};
    reached = {reached, $sformatf(", stop_ack %s; the count %0d, registered count %0d and distance %0d, turns counted %0d times; WINDOWS_SKIPPED %0d (+%0d)",
               ack_rises.size() > 0 ? $sformatf("high from %0d to %0d", ack_rises[0] - halt_edge,
               ack_falls.size() > 0 ? ack_falls[0] - halt_edge : -99) : "low", groups_seen, turn_groups, turn_distance,
               turned_edges.size(), windows_skipped, windows_skipped - skipped_before)};
    $display("%s: (edges from the planned halt) %s", label, reached);

    // the aim
    if (busy_falls.size() == 0 || busy_falls[0] != release_edge)
      plan_miss(label, "the despreader did not finish at the planned edge");
    if (pending_falls.size() == 0 || pending_falls[pending_falls.size() - 1] != fall_edge)
      plan_miss(label, "the registered request did not fall at the planned edge");
    if (offset >= 0 && halt != halt_edge)
      plan_miss(label, "the scheduler did not halt at the planned edge");
    if (offset < 0 && halt >= 0)
      plan_miss(label, "the scheduler halted");
    if (offset == 0 && (halt_cycles != 1 || ack_rises.size() != 0))
      plan_miss(label, "the halt was not a single core cycle unseen by the controller");

    // the outcome: no stop for an unseen halt, at most one clk_axi cycle of stop_ack, nothing counted
    if (offset <= 0 && ack_rises.size() != 0)
      long_error($sformatf("%s: stop_ack rose", label));
    if (offset > 0 && (ack_rises.size() != 1 || ack_falls.size() != 1 || ack_falls[0] - ack_rises[0] != 2))
      long_error($sformatf("%s: stop_ack not high for exactly one clk_axi cycle", label));
    if (turned_edges.size() != 0)
      long_error($sformatf("%s: turns counted", label));
    if (windows_skipped != skipped_before)
      long_error($sformatf("%s: WINDOWS_SKIPPED %0d (+%0d), expected %0d", label, windows_skipped,
                           windows_skipped - skipped_before, skipped_before));
    long_cases++;

    // after a wrong turn, let the restart and blank windows pass before the next case
    if (turned_edges.size() != 0)
      wait_windows(3);
  endtask

  task automatic run_withdrawals();
    int odd_latency;
    int even_latency;
    measure_halt(1, odd_latency);
    measure_halt(0, even_latency);
    if (odd_latency != even_latency || odd_latency < 1)
      long_error($sformatf("halt latency %0d and %0d edges at the two phases", odd_latency, even_latency));
    halt_latency = odd_latency;
    long_stop_case("600 groups", 600, 200);

    // The cases whose halt the controller cannot see keep its count of the long stop, so each
    // of them would take a whole turn from it; those that end in a stop come last. A request
    // of one clk_axi cycle reaches the scheduler one edge before it falls, so it cannot halt
    // it two edges before.
    wait_windows(2);
    for (int length = 1; length <= 4; length++)
      for (int offset = -2; offset <= 0; offset++)
        withdrawal_case(length, offset);
    for (int length = 1; length <= 4; length++)
      for (int offset = 1; offset <= 2; offset++)
        if (offset <= 2 * length - 1)
          withdrawal_case(length, offset);
    dsp_last_hold = 0;
    wait_windows(4);
    $display("withdrawals: %0d restart and %0d blank windows in the run, WINDOWS_SKIPPED %0d", restart_windows,
             blank_windows, windows_skipped);
  endtask

  // A request raised as stop_ack falls after a stop of 1,024 groups and withdrawn `length`
  // clk_axi cycles later (review R12-1), with the Gray update of the last group at each offset
  // from the release, so that the scheduler settles once or twice
  task automatic run_rerequests(input int length);
    measure_line();
    plan_rerequest = length;
    for (int offset = -1; offset <= 8; offset++) begin
      plan_offset = offset;
      long_stop_case($sformatf("1,024 groups, stop_req again for %0d clk_axi cycle%s from stop_ack's fall, Gray update before E0 + %0d",
                               length, length > 1 ? "s" : "", offset), 1023, 200);
    end
    plan_rerequest = 0;
    plan_offset = -100;
  endtask

  // clk_chip stopped between the binary step and the Gray update of the last group of a stop of
  // 1,023 groups, back so that the Gray update comes in each settling cycle (review R11-5)
  task automatic run_chip_steps();
    measure_line();
    plan_gap = 1;
    for (int offset = 1; offset <= 10; offset++) begin
      plan_offset = offset;
      long_stop_case($sformatf("1,023 groups, clk_chip stopped after the binary step, Gray update before E0 + %0d", offset),
                     1022, 200);
    end
    plan_gap = 0;
    plan_offset = -100;
  endtask

  // A core reset in each settling cycle after a stop of 1,024 groups (review R11-7), with a
  // second settling pass for the later ones
  localparam int SECOND_PASS_OFFSET = 3;

  task automatic run_settle_resets();
    measure_line();
    for (int edge_index = 0; edge_index <= 5; edge_index++) begin
      plan_reset_edge = edge_index;
      long_stop_case($sformatf("1,024 groups, core reset after settling edge %0d", edge_index), 1024, 200);
    end
    plan_offset = SECOND_PASS_OFFSET;
    for (int edge_index = 5; edge_index <= 10; edge_index++) begin
      plan_reset_edge = edge_index;
      long_stop_case($sformatf("1,024 groups settling twice, core reset after settling edge %0d", edge_index), 1023, 200);
    end
    plan_reset_edge = -1;
    plan_offset = -100;
  endtask

  task automatic run_long_stops(input string plan);
    if (plan inside {"withdraw", "rerequest_1", "rerequest_2", "rerequest_3", "chip_step", "settle_reset"} && !use_controller) begin
      long_error($sformatf("plan %s needs +controller", plan));
      return;
    end
    case (plan)
      "threshold": begin
        long_stop_case("1,015 groups", 1015, 200);
        long_stop_case("1,016 groups", 1016, 200);
        long_stop_case("1,017 groups", 1017, 200);
        long_stop_case("1,021 groups", 1021, 200);
        long_stop_case("1,022 groups", 1022, 200);
        long_stop_case("1,023 groups", 1023, 200);
        short_stop_case("lossless stop after them");
      end
      "wrap": begin
        long_stop_case("1,024 groups", 1024, 200);
        long_stop_case("1,025 groups", 1025, 200);
        long_stop_case("1,026 groups", 1026, 200);
        long_stop_case("1,026 groups, released at word 20", 1026, 40);
        long_stop_case("2,050 groups, released at word 20", 2050, 40);
        short_stop_case("lossless stop after them");
      end
      "race": begin
        long_stop_case("1,024 groups, the last completing as the gate opens", 1024, 0);
        long_stop_case("1,023 groups, the last completing as the gate opens", 1023, 0);
        short_stop_case("lossless stop after them");
      end
      "down": begin
        long_stop_case("1,024 groups, released as the controller counts the last", 1024, 0, 0, 0, 0.0, 1);
        long_stop_case("2,048 groups, released as the controller counts the last", 2048, 0, 0, 0, 0.0, 1);
        short_stop_case("lossless stop after them");
      end
      "several": begin
        long_stop_case("5,000 groups", 5000, 200);
      end
      "restart": begin
        long_stop_case("1,100 groups with a chip restart after 500", 1100, 200, 500);
        long_stop_case("1,100 groups with clk_chip stopped for 50 us after 500", 1100, 200, 500, 0, 50000.0);
        long_stop_case("core reset 1,100 groups into a stop", 2000, 200, 0, 1100);
        short_stop_case("lossless stop after the core reset");
        long_stop_case("1,025 groups after the core reset", 1025, 200);
      end
      "withdraw": run_withdrawals();
      "rerequest_1": run_rerequests(1);
      "rerequest_2": run_rerequests(2);
      "rerequest_3": run_rerequests(3);
      "chip_step": run_chip_steps();
      "settle_reset": run_settle_resets();
      default: long_error($sformatf("unknown plan %s", plan));
    endcase
  endtask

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

    if ($value$plusargs("long_stops=%s", long_plan)) begin
      wait_windows(6);
      run_long_stops(long_plan);
      if (pilot_zero_errors != 0) begin
        $display("ERROR: pilot pass without its 128 zeros");
        errors++;
      end
      if (errors == 0 && long_cases > 0) $display("PASS tb_sched long stops %s, %0.1f ms simulated", long_plan, $realtime / 1.0e6);
      else $display("FAIL tb_sched long stops %s: %0d errors, %0.1f ms simulated", long_plan, errors, $realtime / 1.0e6);
      $finish;
    end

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
    core_reset();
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

  string long_plan = "";

  initial begin
    if ($test$plusargs("long_stops=")) #600ms;
    else #50ms;
    $display("FAIL tb_sched: timeout");
    $finish;
  end
endmodule
