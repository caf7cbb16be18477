`timescale 1ns/1ps
module tb_spectral;
  logic clk = 0, gclk = 0, en = 1, rst_n = 0;
  int unsigned seed = 1;
  int stall_percent = 20;
  int gap_percent = 10;
  int errors = 0;
  longint gcycle = 0;

  // gated clock, enable changes while clk is low
  initial forever begin
    #5 clk = 1; if (en) gclk = 1;
    #5 clk = 0; gclk = 0;
    en = ($urandom % 100) >= stall_percent;
  end
  always @(posedge gclk) gcycle <= gcycle + 1;

  // stream and controls
  logic fft_valid = 0;
  logic [2:0] fft_pass = 0;
  logic [8:0] fft_tag = 0;
  logic [31:0] fft_data = 0;
  logic rx_restart = 0, sweep_start = 0, sweep_taps = 0;
  logic [3:0] est_shift = 3;
  logic [31:0] sweep_noise = 0;
  logic lag_write = 0, lag_done = 0, feed_b_req = 0;
  logic [8:0] lag_addr = 0, feed_b_addr = 0;
  logic [31:0] lag_data = 0, noise_new = 0;

  logic [31:0] noise;
  logic rx_done, sweep_done;
  logic pilot_req, pilot_we; logic [8:0] pilot_addr; logic [31:0] pilot_wdata, pilot_rdata;
  logic chest_a_req, chest_a_we; logic [8:0] chest_a_addr; logic [31:0] chest_a_wdata, chest_a_rdata;
  logic chest_b_req; logic [8:0] chest_b_addr; logic [31:0] chest_b_rdata;
  logic sweep_b_req; logic [8:0] sweep_b_addr; logic sweep_h_valid; logic [31:0] sweep_h;
  logic eq_weight_req; logic [8:0] eq_weight_addr;
  logic weight_req, weight_we; logic [8:0] weight_addr; logic [31:0] weight_wdata, weight_rdata;
  logic eqw_req, eqw_is_rx; logic [8:0] eqw_addr; logic [31:0] eqw_wdata, eqw_wmask;

  fde_est u_est (
    .clk, .rst_n, .pipe_en(en), .test_mode(1'b0),
    .fft_valid, .fft_pass, .fft_tag, .fft_data,
    .rx_restart, .est_shift, .noise, .rx_done,
    .lag_write, .lag_addr, .lag_data, .lag_done, .noise_new, .feed_b_req, .feed_b_addr,
    .pilot_req, .pilot_we, .pilot_addr, .pilot_wdata, .pilot_rdata,
    .chest_a_req, .chest_a_we, .chest_a_addr, .chest_a_wdata,
    .chest_b_req, .chest_b_addr, .chest_b_rdata,
    .sweep_b_req, .sweep_b_addr, .sweep_h_valid, .sweep_h);

  fde_weight u_weight (
    .clk, .rst_n, .pipe_en(en), .test_mode(1'b0),
    .sweep_open(sweep_start), .sweep_start, .sweep_taps, .sweep_done, .noise(sweep_noise),
    .sweep_b_req, .sweep_b_addr, .sweep_h_valid, .sweep_h,
    .eq_weight_req, .eq_weight_addr,
    .weight_req, .weight_we, .weight_addr, .weight_wdata);

  fde_eq u_eq (
    .clk, .rst_n, .pipe_en(en), .test_mode(1'b0),
    .fft_valid, .fft_pass, .fft_tag, .fft_data, .rx_restart,
    .eq_weight_req, .eq_weight_addr, .weight_rdata,
    .eqw_req, .eqw_addr, .eqw_wdata, .eqw_wmask, .eqw_is_rx);

  // memories: the wrappers around the kit's SRAM models, both ports of the
  // channel-estimate memory with the pipeline enable
  fde_sram_1p_512x32 u_pilot_mem (.clk, .rst_n, .test_mode(1'b0), .port_en(en), .req(pilot_req), .we(pilot_we),
    .addr(pilot_addr), .wdata(pilot_wdata), .wmask('1), .rdata(pilot_rdata),
    .bist_en(1'b0), .bist_we(1'b0), .bist_re(1'b0), .bist_addr('0), .bist_wdata('0));
  fde_sram_1p_512x32 u_weight_mem (.clk, .rst_n, .test_mode(1'b0), .port_en(en), .req(weight_req), .we(weight_we),
    .addr(weight_addr), .wdata(weight_wdata), .wmask('1), .rdata(weight_rdata),
    .bist_en(1'b0), .bist_we(1'b0), .bist_re(1'b0), .bist_addr('0), .bist_wdata('0));
  fde_sram_2p_512x32 u_chest_mem (
    .a_clk(clk), .a_rst_n(rst_n), .a_port_en(en), .a_req(chest_a_req), .a_we(chest_a_we), .a_addr(chest_a_addr),
    .a_wdata(chest_a_wdata), .a_wmask('1), .a_rdata(chest_a_rdata),
    .b_clk(clk), .b_rst_n(rst_n), .b_port_en(en), .b_req(chest_b_req), .b_we(1'b0), .b_addr(chest_b_addr),
    .b_wdata('0), .b_wmask('0), .b_rdata(chest_b_rdata),
    .test_mode(1'b0), .bist_en(1'b0), .bist_we(1'b0), .bist_re(1'b0), .bist_addr('0), .bist_wdata('0));

  // preloads go straight into the kit models' arrays
  task automatic load_chest(input int index, input logic [31:0] value);
    u_chest_mem.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[index] = value;
  endtask

  task automatic load_weight(input int index, input logic [31:0] value);
    u_weight_mem.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index] = value;
  endtask

  // vectors
  string units = "tests/cases/units";
  string chips = "build/unit/spectral/chips";
  logic [123:0] est_in [2048];
  logic [63:0] est_out [2048];
  logic [99:0] est_sums [4];
  logic [63:0] weight_in [413];
  logic [31:0] weight_out [413];
  logic [63:0] eq_in [744];
  logic [31:0] eq_out [744];
  logic [31:0] chip_in [512];
  logic [15:0] chip_out [512];

  string vector_files [9];

  // expectations by address
  logic [31:0] expect_h [512];
  logic [31:0] expect_z [512];
  logic [31:0] expect_w [512];
  logic [31:0] expect_e [512];
  int h_writes, w_writes, e_writes, c_writes, z_checks, a_writes;
  bit check_est = 0, check_weight = 0, check_eq = 0, check_chips = 0, zero_pass = 0, check_a = 0, reversed = 0;
  longint sample_cycle [$];
  int e_latency = -1, h_latency = -1, taps_latency = -1;
  longint h_sample_cycle [$];
  longint taps_cycle [$];
  longint last_rx_cycle, start_cycle;
  int done_delay = -1, sweep_length = -1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("FAIL %0t: %s", $time, text);
  endtask

  function automatic logic [8:0] bit_reverse(input int k);
    logic [8:0] r;
    for (int b = 0; b < 9; b++) r[8-b] = k[b];
    return r;
  endfunction

  // monitors
  always @(posedge gclk) if (rst_n) begin
    if (sweep_start && !sweep_taps) start_cycle = gcycle;
    if (sweep_done && !reversed) begin
      if (sweep_length < 0) sweep_length = int'(gcycle - start_cycle);
      else if (sweep_length != int'(gcycle - start_cycle)) fail("sweep length changed");
    end
    if (rx_done && check_est) begin
      if (done_delay < 0) done_delay = int'(gcycle - last_rx_cycle);
      else if (done_delay != int'(gcycle - last_rx_cycle)) fail("rx_done delay changed");
    end
    if (fft_valid && fft_pass == 2) last_rx_cycle = gcycle;
    if (fft_valid && fft_pass == 2) begin
      sample_cycle.push_back(gcycle);
      h_sample_cycle.push_back(gcycle);
    end
    if (check_est && u_est.flags_q[5].valid) begin
      logic [31:0] z;
      z = {u_est.z_re, u_est.z_im};
      z_checks++;
      if (z !== expect_z[u_est.tag_q[5]]) fail($sformatf("Z bin %0d: %08x, expected %08x", u_est.tag_q[5], z, expect_z[u_est.tag_q[5]]));
    end
    if (chest_a_req && !chest_a_we) fail("port A read");
    if (check_weight && chest_a_req && chest_a_we) fail("H written in the sweep of an ordinary window");
    if (reversed && sweep_b_req) fail("the sweep after a taps pass reads the memory");
    if (fft_valid && fft_pass == fde_pkg::PASS_TAPS) taps_cycle.push_back(gcycle);
    // lag and taps writes, each at its own address
    if (check_a && chest_a_req && chest_a_we) begin
      if (chest_a_wdata !== expect_h[chest_a_addr])
        fail($sformatf("port A write %0d at %0d: %08x, expected %08x", a_writes, chest_a_addr, chest_a_wdata,
                       expect_h[chest_a_addr]));
      a_writes++;
    end
    if (check_est && chest_a_req) begin
      longint start;
      h_writes++;
      start = h_sample_cycle.pop_front();
      if (h_latency < 0) h_latency = int'(gcycle - start);
      else if (h_latency != int'(gcycle - start)) fail("H write latency changed");
      if ($isunknown(chest_a_wdata)) fail("unknown H write");
      if (chest_a_wdata !== expect_h[chest_a_addr]) fail($sformatf("H bin %0d: %08x, expected %08x", chest_a_addr, chest_a_wdata, expect_h[chest_a_addr]));
    end
    if (weight_req && weight_we) begin
      if (weight_addr != (reversed ? bit_reverse(w_writes) : 9'(w_writes)))
        fail($sformatf("weight write %0d at address %0d", w_writes, weight_addr));
      if (reversed) begin
        longint start;
        start = taps_cycle.pop_front();
        if (taps_latency < 0) taps_latency = int'(gcycle - start);
        else if (taps_latency != int'(gcycle - start)) fail("taps bin to weight latency changed");
      end
      if ((check_weight || reversed) && weight_wdata !== expect_w[weight_addr])
        fail($sformatf("W bin %0d: %08x, expected %08x", weight_addr, weight_wdata, expect_w[weight_addr]));
      w_writes++;
    end
    if (eqw_req && $isunknown({eqw_is_rx, eqw_addr, eqw_wmask})) fail("unknown equalizer request");
    if (zero_pass && (eqw_req || eq_weight_req)) fail("equalizer active in a restart window");
    if (check_eq && eqw_req) begin
      longint start;
      e_writes++;
      start = sample_cycle.pop_front();
      if (e_latency < 0) e_latency = int'(gcycle - start);
      else if (e_latency != int'(gcycle - start)) fail("E write latency changed");
      if (!eqw_is_rx || eqw_wmask !== '1) fail("E write flags");
      if (eqw_wdata !== expect_e[eqw_addr]) fail($sformatf("E bin %0d: %08x, expected %08x", eqw_addr, eqw_wdata, expect_e[eqw_addr]));
    end
    if (check_chips && eqw_req) begin
      int c;
      logic [15:0] half;
      c = c_writes;
      c_writes++;
      half = c[0] ? eqw_wdata[31:16] : eqw_wdata[15:0];
      if (eqw_is_rx) fail("chip write marked as spectrum");
      if (eqw_addr != 9'(c >> 1)) fail($sformatf("chip %0d at word %0d", c, eqw_addr));
      if (eqw_wmask !== (c[0] ? 32'hffff_0000 : 32'h0000_ffff)) fail($sformatf("chip %0d mask %08x", c, eqw_wmask));
      if (half !== chip_out[c]) fail($sformatf("chip %0d: %04x, expected %04x", c, half, chip_out[c]));
    end
  end

  // one pass on the stream, with random gaps
  task automatic send(input logic [2:0] pass, input logic [8:0] tags [512], input logic [31:0] data [512]);
    for (int i = 0; i < 512; i++) begin
      while (($urandom % 100) < gap_percent) begin
        @(posedge gclk);
        fft_valid <= 0;
        fft_pass <= 0;
      end
      @(posedge gclk);
      fft_valid <= 1;
      fft_pass <= pass;
      fft_tag <= tags[i];
      fft_data <= data[i];
    end
    @(posedge gclk);
    fft_valid <= 0;
    fft_pass <= 0;
    fft_data <= 'x;
    repeat (12) @(posedge gclk);
  endtask

  task automatic wait_pulse(ref logic pulse, input string name);
    int count = 0;
    while (pulse !== 1'b1) begin
      @(posedge gclk);
      count++;
      if (count > 2000) begin
        fail({name, " never came"});
        return;
      end
    end
    @(posedge gclk);
    if (pulse !== 1'b0) fail({name, " longer than one cycle"});
  endtask

  // estimator: four passes of the vectors
  task automatic test_estimator();
    logic [8:0] tags [512];
    logic [31:0] ys [512], ps [512];
    for (int pass_index = 0; pass_index < 4; pass_index++) begin
      int phase;
      logic [31:0] n_old, meas, n_new;
      phase = int'(est_sums[pass_index][99:96]);
      n_old = est_sums[pass_index][95:64];
      meas = est_sums[pass_index][63:32];
      n_new = est_sums[pass_index][31:0];
      for (int i = 0; i < 512; i++) begin
        logic [123:0] line;
        line = est_in[pass_index * 512 + i];
        if (int'(line[123:108]) != phase) fail("phase field");
        tags[i] = line[104:96];
        ys[i] = line[95:64];
        ps[i] = line[63:32];
        // Restart windows run on whatever the memory holds
        if (phase != 0) load_chest(int'(tags[i]), line[31:0]);
        expect_z[tags[i]] = est_out[pass_index * 512 + i][63:32];
        expect_h[tags[i]] = est_out[pass_index * 512 + i][31:0];
      end
      // N_old as a lag pass leaves it
      @(posedge gclk);
      lag_done <= 1;
      noise_new <= n_old;
      @(posedge gclk);
      lag_done <= 0;
      noise_new <= 'x;
      @(posedge gclk);
      if (noise !== n_old) fail("N_old not reached");
      rx_restart <= (phase == 0);
      h_writes = 0;
      z_checks = 0;
      send(1, tags, ps);
      check_est = 1;
      send(2, tags, ys);
      wait_pulse(rx_done, "rx_done");
      check_est = 0;
      sample_cycle.delete();
      h_sample_cycle.delete();
      if (h_writes != 512 || z_checks != 512) fail($sformatf("%0d H writes, %0d Z checks", h_writes, z_checks));
      // A restart window's meas is unused, and the model gives it as 0
      if (phase != 0 && u_est.meas !== meas) fail($sformatf("pass %0d meas %08x, expected %08x", pass_index, u_est.meas, meas));
      // A restart window leaves N to its lag pass, every other window filters with s
      if (phase == 0) begin
        if (noise !== n_old) fail($sformatf("pass %0d noise %08x changed by the received pass", pass_index, noise));
        @(posedge gclk);
        lag_done <= 1;
        noise_new <= n_new;
        @(posedge gclk);
        lag_done <= 0;
        noise_new <= 'x;
        @(posedge gclk);
      end else begin
        logic signed [33:0] difference;
        difference = $signed({2'b0, meas}) - $signed({2'b0, n_old}) + ((34'sd1 <<< est_shift) >>> 1);
        n_new = n_old + 32'(difference >>> est_shift);
      end
      if (noise !== n_new) fail($sformatf("pass %0d noise %08x, expected %08x", pass_index, noise, n_new));
      $display("estimator pass %0d phase %0d: noise %08x, expected %08x, meas %08x, expected %08x, errors %0d", pass_index, phase, noise, n_new, u_est.meas, meas, errors);
    end
    rx_restart <= 0;
  endtask

  // weights: one sweep for each noise value in the vectors
  task automatic test_weights();
    bit done [413];
    int sweeps = 0;
    for (int first = 0; first < 413; first++) begin
      int members [$];
      if (done[first]) continue;
      for (int j = first; j < 413; j++) begin
        if (!done[j] && weight_in[j][63:32] == weight_in[first][63:32]) begin
          members.push_back(j);
          done[j] = 1;
        end
      end
      for (int bin = 0; bin < 512; bin++) begin
        int v;
        v = members[bin % members.size()];
        load_chest(bin, weight_in[v][31:0]);
        expect_w[bin] = weight_out[v];
      end
      sweep_noise <= weight_in[first][63:32];
      w_writes = 0;
      check_weight = 1;
      @(posedge gclk);
      sweep_start <= 1;
      @(posedge gclk);
      sweep_start <= 0;
      wait_pulse(sweep_done, "sweep_done");
      check_weight = 0;
      if (w_writes != 512) fail($sformatf("%0d weight writes", w_writes));
      sweeps++;
    end
    $display("weights: %0d sweeps", sweeps);
  endtask

  task automatic run_sweep();
    w_writes = 0;
    @(posedge gclk);
    sweep_start <= 1;
    @(posedge gclk);
    sweep_start <= 0;
    wait_pulse(sweep_done, "sweep_done");
    if (w_writes != 512) fail($sformatf("%0d weight writes", w_writes));
  endtask

  // Restart estimate: the span lags and then a taps pass through port A, the
  // taps bins straight into a sweep that writes W in their bit-reversed order
  task automatic test_taps();
    logic [8:0] tags [512];
    logic [31:0] hs [512];
    logic [31:0] n_taps;
    for (int l = 0; l < 512; l++) expect_h[l] = $urandom;
    a_writes = 0;
    check_a = 1;
    for (int k = 0; k < 129; k++) begin
      @(posedge gclk);
      lag_write <= 1;
      lag_addr <= (k == 0) ? 9'd0 : 9'(383 + k);
      lag_data <= expect_h[(k == 0) ? 0 : 383 + k];
      if (($urandom % 100) < gap_percent) begin
        @(posedge gclk);
        lag_write <= 0;
      end
    end
    @(posedge gclk);
    lag_write <= 0;
    repeat (4) @(posedge gclk);
    if (a_writes != 129) fail($sformatf("%0d lag writes", a_writes));

    // N_new and the weights of one noise value of the weight vectors
    n_taps = weight_in[0][63:32];
    lag_done <= 1;
    noise_new <= n_taps;
    @(posedge gclk);
    lag_done <= 0;
    @(posedge gclk);
    if (noise !== n_taps) fail($sformatf("noise %08x after the lag pass, expected %08x", noise, n_taps));
    for (int i = 0; i < 512; i++) begin
      int v;
      v = i % 413;
      while (weight_in[v][63:32] != n_taps) v = (v + 1) % 413;
      tags[i] = bit_reverse(i);
      hs[i] = weight_in[v][31:0];
      expect_h[tags[i]] = hs[i];
      expect_w[tags[i]] = weight_out[v];
    end
    sweep_noise <= noise;
    a_writes = 0;
    w_writes = 0;
    @(posedge gclk);
    sweep_start <= 1;
    sweep_taps <= 1;
    reversed = 1;
    @(posedge gclk);
    sweep_start <= 0;
    sweep_taps <= 0;
    fork
      send(fde_pkg::PASS_TAPS, tags, hs);
      wait_pulse(sweep_done, "sweep_done");
    join
    reversed = 0;
    check_a = 0;
    if (a_writes != 512 || w_writes != 512) fail($sformatf("taps pass: %0d H and %0d W writes", a_writes, w_writes));
    $display("taps: 129 lag writes, %0d H and %0d weights written, errors %0d", a_writes, w_writes, errors);
  endtask

  // equalizer: a restart window's received pass reads no weight and writes no spectrum
  task automatic test_zero_window();
    logic [8:0] tags [512];
    logic [31:0] ys [512];
    for (int i = 0; i < 512; i++) tags[i] = bit_reverse(i);
    for (int i = 0; i < 512; i++) ys[i] = eq_in[i][63:32];
    e_writes = 0;
    rx_restart <= 1;
    zero_pass = 1;
    send(2, tags, ys);
    zero_pass = 0;
    rx_restart <= 0;
    if (e_writes != 0) fail($sformatf("%0d spectrum writes in a restart window", e_writes));
    h_sample_cycle.delete();
    sample_cycle.delete();
  endtask

  // equalizer: the vectors, then chips
  task automatic test_equalizer();
    logic [8:0] tags [512];
    logic [31:0] ys [512];
    for (int i = 0; i < 512; i++) tags[i] = bit_reverse(i);
    for (int base = 0; base < 744; base += 512) begin
      for (int bin = 0; bin < 512; bin++) begin
        int v;
        v = (base + bin) % 744;
        load_weight(bin, eq_in[v][31:0]);
        ys[bin] = eq_in[v][63:32];
        expect_e[bin] = eq_out[v];
      end
      for (int i = 0; i < 512; i++) ys[i] = eq_in[(base + int'(tags[i])) % 744][63:32];
      e_writes = 0;
      check_eq = 1;
      send(2, tags, ys);
      check_eq = 0;
      h_sample_cycle.delete();
      if (e_writes != 512) fail($sformatf("%0d E writes", e_writes));
    end
    for (int i = 0; i < 512; i++) begin
      tags[i] = 9'(i);
      ys[i] = chip_in[i];
    end
    c_writes = 0;
    check_chips = 1;
    send(3, tags, ys);
    check_chips = 0;
    if (c_writes != 512) fail($sformatf("%0d chip writes", c_writes));
  endtask

  // Scenarios that break the scheduling rules, so an RTL assertion must fire
  task automatic hazard(input int which);
    logic [8:0] tags [512];
    logic [31:0] ys [512];
    for (int i = 0; i < 512; i++) begin
      tags[i] = 9'(i);
      ys[i] = 32'(i);
    end
    gap_percent = 0;
    if (which == 1) begin
      // inverse chips directly behind received bins
      fork
        send(2, tags, ys);
        begin
          repeat (514) @(posedge gclk);
          send(3, tags, ys);
        end
      join_any
    end else begin
      // a sweep during a received pass
      fork
        send(2, tags, ys);
        begin
          repeat (20) @(posedge gclk);
          sweep_start <= 1;
          @(posedge gclk);
          sweep_start <= 0;
        end
      join
    end
    repeat (600) @(posedge gclk);
  endtask

  initial begin
    int which;
    void'($value$plusargs("units=%s", units));
    void'($value$plusargs("chips=%s", chips));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($urandom(seed));
    vector_files = '{{units, "/estimator/in.hex"}, {units, "/estimator/out.hex"}, {units, "/estimator/sums.hex"},
                     {units, "/weights/in.hex"}, {units, "/weights/out.hex"}, {units, "/equalizer/in.hex"},
                     {units, "/equalizer/out.hex"}, {chips, "/in.hex"}, {chips, "/out.hex"}};
    foreach (vector_files[i]) begin
      int fd;
      fd = $fopen(vector_files[i], "r");
      if (fd == 0) begin
        $error("FAIL: cannot read %s", vector_files[i]);
        $finish;
      end
      $fclose(fd);
    end
    $readmemh({units, "/estimator/in.hex"}, est_in);
    $readmemh({units, "/estimator/out.hex"}, est_out);
    $readmemh({units, "/estimator/sums.hex"}, est_sums);
    $readmemh({units, "/weights/in.hex"}, weight_in);
    $readmemh({units, "/weights/out.hex"}, weight_out);
    $readmemh({units, "/equalizer/in.hex"}, eq_in);
    $readmemh({units, "/equalizer/out.hex"}, eq_out);
    $readmemh({chips, "/in.hex"}, chip_in);
    $readmemh({chips, "/out.hex"}, chip_out);
    repeat (3) @(posedge clk);
    #1 rst_n = 1;
    repeat (3) @(posedge gclk);
    if ($isunknown({rx_done, sweep_done, eqw_req, pilot_req, chest_a_req, chest_b_req, weight_req, sweep_b_req,
                    eq_weight_req, noise, sweep_h_valid}))
      fail("unknown control output after reset");
    if ($value$plusargs("hazard=%d", which)) begin
      hazard(which);
      $display("hazard %0d ran without an assertion", which);
      $finish;
    end
    test_estimator();
    test_zero_window();
    test_weights();
    test_taps();
    test_equalizer();
    $display("latency: FFT output to H write %0d, to E write %0d cycles", h_latency, e_latency);
    $display("latency: last bin to rx_done %0d, sweep_start to sweep_done %0d, taps bin to its weight %0d cycles",
             done_delay, sweep_length, taps_latency);
    if (errors == 0) $display("PASS tb_spectral seed %0d", seed);
    else $error("FAIL tb_spectral: %0d errors", errors);
    $finish;
  end

  // The kit's 2P model does not flag a collision, so the macro pins are watched here.
  always @(posedge gclk) begin
    if (rst_n && u_chest_mem.u_macro.A_MEN && u_chest_mem.u_macro.B_MEN
        && u_chest_mem.u_macro.A_ADDR == u_chest_mem.u_macro.B_ADDR
        && (u_chest_mem.u_macro.A_WEN || u_chest_mem.u_macro.B_WEN))
      fail($sformatf("2P collision at %0d", u_chest_mem.u_macro.A_ADDR));
  end
endmodule
