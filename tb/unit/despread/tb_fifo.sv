`timescale 1ns/1ps
module tb_fifo;
  int seed;
  int core_half_ps;
  int sym_half_ps;
  int errors = 0;

  logic clk_core = 0;
  logic clk_sym = 0;
  logic core_clock_on = 1;
  logic sym_clock_on = 1;
  logic rst_core_n = 0;
  // A reset that starts low has no edge, so in four states a flip-flop that
  // sees no clock edge before the reset ends keeps its unknown start. The
  // reset starts unknown and falls 1 ps later.
  logic rst_core_por_n = 1'bx;
  initial #1ps rst_core_por_n = 1'b0;
  logic test_mode = 0;
  logic rst_sym_n = 0;
  // the bench drives the read side's reset itself, so the request flag stays high
  logic read_released = 1;
  logic sym_wr = 0;
  logic [5:0] sym_wr_i = 0, sym_wr_q = 0, sym_wr_code = 0;
  logic sym_wr_first = 0;
  logic [5:0] sym_room;
  logic [31:0] symbols_discarded;
  logic [5:0] sym_i, sym_q, sym_code;
  logic sym_first, sym_valid;
  logic sym_ready = 0;

  fde_sym_fifo dut (.*);

  always begin
    #(core_half_ps * 1ps);
    if (core_clock_on) clk_core = ~clk_core;
  end
  always begin
    #(sym_half_ps * 1ps);
    if (sym_clock_on) clk_sym = ~clk_sym;
  end

  // symbol stream: 18-bit serial number, first flag
  int offered = 0;
  int window_left = 0;
  int written[$];
  int expect_index = 0;
  int delivered = 0;
  int discards_seen = 0;
  int ready_percent = 100;
  int write_percent = 100;
  bit writer_on = 0;
  bit corrupt = 0;

  always @(negedge clk_core) begin
    if (rst_core_n && dut.write_now) written.push_back({dut.sym_wr_first, dut.sym_wr_code, dut.sym_wr_i, dut.sym_wr_q});
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sym_wr <= 0;
      window_left <= 0;
    end else if (writer_on && sym_room >= 1 && !(sym_wr && sym_room == 1) && ($urandom % 100) < write_percent) begin
      int n;
      sym_wr <= 1;
      n = window_left;
      if (n == 0) n = 1 + $urandom % 40;
      {sym_wr_code, sym_wr_i, sym_wr_q} <= 18'(offered);
      sym_wr_first <= (window_left == 0);
      window_left <= n - 1;
      offered++;
    end else begin
      sym_wr <= 0;
      // a pause ends the window, as a core stop comes between windows
      if (!writer_on) window_left <= 0;
    end
  end

  // sym_room in a cycle already counts the previous cycle's write, so one per cycle is safe
  always @(negedge clk_core) begin
    if (rst_core_n && sym_wr && !dut.write_now) discards_seen++;
  end

  // scoreboard at the port
  logic [18:0] port_word;
  assign port_word = {sym_first, sym_code, sym_i, sym_q};
  bit need_first = 0;
  int sym_cycles = 0;
  int streak = 0;
  int best_streak = 0;

  always @(negedge clk_sym) begin
    sym_cycles++;
    if (rst_sym_n && sym_valid && sym_ready) begin
      if (expect_index >= written.size()) begin
        $display("ERROR symbol %h delivered with nothing written", port_word);
        errors++;
      end else if (port_word != 19'(written[expect_index]) ^ 19'(corrupt)) begin
        $display("ERROR at %0t: delivered %h, expected %h (index %0d)", $time, port_word, written[expect_index], expect_index);
        errors++;
      end
      if (need_first && !sym_first) begin
        $display("ERROR at %0t: delivery restarted inside a window", $time);
        errors++;
      end
      need_first = 0;
      expect_index++;
      delivered++;
      streak++;
      if (streak > best_streak) best_streak = streak;
    end else begin
      streak = 0;
    end
    if (!rst_sym_n && sym_valid) begin
      $display("ERROR sym_valid high in reset");
      errors++;
    end
  end

  // the read side restarts empty: skip what was written before its pointer load
  always @(negedge clk_sym) begin
    if (rst_sym_n && dut.load_pointer) begin
      if (written.size() - expect_index > 34) begin
        $display("ERROR %0d symbols dropped at a read reset", written.size() - expect_index);
        errors++;
      end
      expect_index = written.size();
      need_first = 1;
    end
  end

  // the discard counter is cleared by a core reset
  always @(negedge rst_core_n) discards_seen = 0;

  always_ff @(posedge clk_sym) begin
    sym_ready <= (($urandom % 100) < ready_percent);
  end

  // a soft reset comes from a clk_axi register, so it starts just after a core edge
  task automatic core_reset(input bit por);
    #($urandom_range(0, 50000) * 1ps);
    if (!por) @(posedge clk_core);
    #100ps;
    rst_core_n = 0;
    if (por) rst_core_por_n = 0;
    #300ns;
    @(posedge clk_core);
    rst_core_n = 1;
    rst_core_por_n = 1;
  endtask

  task automatic sym_reset();
    #($urandom_range(0, 50000) * 1ps);
    rst_sym_n = 0;
    #300ns;
    @(posedge clk_sym);
    rst_sym_n = 1;
  endtask

  task automatic check_tail(input string phase);
    // let everything drain, then every written symbol must have come out
    ready_percent = 100;
    writer_on = 0;
    repeat (400) @(posedge clk_sym);
    if (expect_index != written.size()) begin
      $display("ERROR %s: %0d written, %0d expected so far", phase, written.size(), expect_index);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($test$plusargs("corrupt")) corrupt = 1;
    core_half_ps = $urandom_range(2500, 8000);
    sym_half_ps = $urandom_range(2500, 30000);
    if ($test$plusargs("ratio=fast")) begin core_half_ps = 4167; sym_half_ps = 10417; end
    $display("seed %0d core period %0d ps sym period %0d ps", seed, 2*core_half_ps, 2*sym_half_ps);

    #100ns;
    @(posedge clk_core); rst_core_n = 1; rst_core_por_n = 1;
    @(posedge clk_sym); rst_sym_n = 1;
    repeat (10) @(posedge clk_sym);

    // phase 1: full rate with the decoder ready
    writer_on = 1;
    ready_percent = 100;
    write_percent = 100;
    repeat (400) @(posedge clk_sym);
    if (core_half_ps * 2 < sym_half_ps * 2 && best_streak < 300) begin
      $display("ERROR best run of back-to-back symbols %0d", best_streak);
      errors++;
    end
    $display("%0t phase 1: %0d delivered, longest streak %0d", $time, delivered, best_streak);
    check_tail("phase 1");

    // phase 2: back-pressure
    writer_on = 1;
    ready_percent = 30;
    write_percent = 60;
    repeat (2000) @(posedge clk_sym);
    check_tail("phase 2");
    $display("%0t phase 2: %0d delivered", $time, delivered);

    // phase 3: core soft reset alone in mid-traffic, nothing may be lost
    for (int k = 0; k < 6; k++) begin
      writer_on = 1;
      ready_percent = 50;
      write_percent = 80;
      fork
        begin
          repeat ($urandom_range(20, 200)) @(posedge clk_sym);
          core_reset(0);
        end
      join
      repeat (300) @(posedge clk_sym);
    end
    check_tail("phase 3");
    $display("%0t phase 3: %0d delivered", $time, delivered);

    // phase 4: symbol reset alone in mid-traffic
    for (int k = 0; k < 6; k++) begin
      writer_on = 1;
      ready_percent = 50;
      write_percent = 80;
      repeat ($urandom_range(20, 200)) @(posedge clk_sym);
      sym_reset();
      repeat (300) @(posedge clk_sym);
    end
    check_tail("phase 4");
    $display("%0t phase 4: %0d delivered", $time, delivered);

    // phase 5: symbol clock stop inside a core stop
    for (int k = 0; k < 3; k++) begin
      writer_on = 1;
      ready_percent = 70;
      repeat ($urandom_range(50, 200)) @(posedge clk_sym);
      writer_on = 0;
      repeat (4) @(posedge clk_core);
      core_clock_on = 0;
      #($urandom_range(0, 20000) * 1ps);
      sym_clock_on = 0;
      #200ns;
      rst_sym_n = 0;
      #500ns;
      sym_clock_on = 1;
      @(posedge clk_sym);
      @(posedge clk_sym);
      rst_sym_n = 1;
      #($urandom_range(100, 2000) * 1ns);
      core_clock_on = 1;
      repeat (300) @(posedge clk_sym);
    end
    check_tail("phase 5");
    $display("%0t phase 5: %0d delivered", $time, delivered);

    // phase 6: both resets overlapping, then por
    writer_on = 1;
    ready_percent = 60;
    repeat (100) @(posedge clk_sym);
    fork
      core_reset(0);
      sym_reset();
    join
    repeat (300) @(posedge clk_sym);
    check_tail("phase 6");
    writer_on = 1;
    repeat (100) @(posedge clk_sym);
    // por_n clears both sides at once, each releases on its own clock
    #($urandom_range(0, 50000) * 1ps);
    rst_core_n = 0;
    rst_core_por_n = 0;
    rst_sym_n = 0;
    #300ns;
    fork
      begin @(posedge clk_core); rst_core_n = 1; rst_core_por_n = 1; end
      begin @(posedge clk_sym); rst_sym_n = 1; end
    join
    writer_on = 1;
    repeat (300) @(posedge clk_sym);
    check_tail("phase 6 por");
    $display("%0t phase 6: %0d delivered", $time, delivered);

    $display("discards since the last core reset %0d", discards_seen);
    if (discards_seen != symbols_discarded) begin
      $display("ERROR discard count %0d, register %0d", discards_seen, symbols_discarded);
      errors++;
    end
    $display("offered %0d written %0d delivered %0d discarded %0d", offered, written.size(), delivered, symbols_discarded);
    if (delivered < 500) begin
      $display("ERROR too little traffic");
      errors++;
    end
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAIL watchdog");
    $finish;
  end
endmodule
