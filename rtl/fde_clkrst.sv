// Clock and reset controller. Every root clock passes a test mux, and the core
// clock also the stop gate, whose enable the stop handshake drives on clk_axi.
// Each domain reset is released by a synchronizer on its own clock once its
// request flags on clk_axi let go: the soft-reset counters, BIST and, for the
// chip and symbol domains, a clock monitor that holds the domain in reset while
// its clock is seen stopped. Resets assert asynchronously, except that the chip
// soft reset and BIST reach the chip domain through a clk_chip synchronizer,
// and every request to the symbol domain through a clk_sym synchronizer.
module fde_clkrst (
  input  logic       clk_core,
  input  logic       clk_axi,
  input  logic       clk_chip,
  input  logic       clk_sym,
  input  logic       clk_scan,
  input  logic       por_n,
  input  logic       test_mode,

  input  logic       stop_req,
  output logic       stop_ack,
  output logic       stop_pending,
  input  logic       core_idle,
  input  logic       group_parity,
  output logic [31:0] idle_groups,
  output logic       idle_seen,

  input  logic [3:0] soft_req,
  input  logic       bist_en,

  output logic       clk_core_m,
  output logic       clk_core_g,
  output logic       clk_axi_m,
  output logic       clk_chip_m,
  output logic       clk_sym_m,

  output logic       rst_core_n,
  output logic       rst_axi_n,
  output logic       rst_chip_n,
  output logic       rst_sym_n,
  output logic       rst_regs_n,
  output logic       rst_chip_por_n,
  output logic       rst_bist_n,

  output logic       core_run,
  output logic       chip_run,
  output logic       sym_run,
  output logic       sym_released,
  output logic       chip_clock_seen,
  output logic       sym_clock_seen,
  output logic       chip_restart
);

  localparam int SOFT_CYCLES = 16;
  localparam int QUIET_CYCLES = 8;

  // test clock muxes
  fde_clock_mux u_core_mux (
    .clk0(clk_core),
    .clk1(clk_scan),
    .sel(test_mode),
    .clk_out(clk_core_m)
  );

  fde_clock_mux u_axi_mux (
    .clk0(clk_axi),
    .clk1(clk_scan),
    .sel(test_mode),
    .clk_out(clk_axi_m)
  );

  fde_clock_mux u_chip_mux (
    .clk0(clk_chip),
    .clk1(clk_scan),
    .sel(test_mode),
    .clk_out(clk_chip_m)
  );

  fde_clock_mux u_sym_mux (
    .clk0(clk_sym),
    .clk1(clk_scan),
    .sel(test_mode),
    .clk_out(clk_sym_m)
  );

  // core stop gate, closed while stop_ack is high
  fde_clock_gate u_core_gate (
    .clk(clk_core_m),
    .en(~stop_ack),
    .test_en(test_mode),
    .gclk(clk_core_g)
  );

  // resets from por_n alone
  logic sym_toggle_rst_n;

  fde_reset_sync u_axi_reset (
    .clk(clk_axi_m),
    .arst_n(por_n),
    .test_mode(test_mode),
    .por_n(por_n),
    .rst_n(rst_axi_n)
  );

  fde_reset_sync u_bist_reset (
    .clk(clk_core_m),
    .arst_n(por_n),
    .test_mode(test_mode),
    .por_n(por_n),
    .rst_n(rst_bist_n)
  );

  fde_reset_sync u_chip_por_reset (
    .clk(clk_chip_m),
    .arst_n(por_n),
    .test_mode(test_mode),
    .por_n(por_n),
    .rst_n(rst_chip_por_n)
  );

  fde_reset_sync u_sym_toggle_reset (
    .clk(clk_sym_m),
    .arst_n(por_n),
    .test_mode(test_mode),
    .por_n(por_n),
    .rst_n(sym_toggle_rst_n)
  );

  // Domain resets. Each release flag is a clk_axi flip-flop cleared through
  // rst_axi_n, so por_n reaches every domain asynchronously through it.
  logic core_release;
  logic chip_release;
  logic chip_request_n;
  logic sym_release;
  logic regs_release;
  logic chip_request_sync_n;
  logic chip_clear_n;

  fde_reset_sync u_core_reset (
    .clk(clk_core_m),
    .arst_n(core_release),
    .test_mode(test_mode),
    .por_n(por_n),
    .rst_n(rst_core_n)
  );

  // The chip soft reset and BIST pass a clk_chip synchronizer, so the reset
  // asserts just after a clk_chip edge and never near the edge that updates
  // the counts kept through it. The clock monitor's flag, which falls only once
  // the clock has stopped, still clears the domain directly. A request value
  // left in the synchronizer by a stop cannot release the domain, because the
  // flag rises only after the clock's first edge back and the reset
  // synchronizer then needs two more, by which the request has been retaken.
  fde_sync #(
    .WIDTH(1)
  ) u_chip_request_sync (
    .clk(clk_chip_m),
    .rst_n(rst_chip_por_n),
    .d(chip_request_n),
    .q(chip_request_sync_n)
  );

  assign chip_clear_n = chip_release & chip_request_sync_n;

  fde_reset_sync u_chip_reset (
    .clk(clk_chip_m),
    .arst_n(chip_clear_n),
    .test_mode(test_mode),
    .por_n(por_n),
    .rst_n(rst_chip_n)
  );

  // The symbol domain's request, soft reset or clock monitor, passes a clk_sym
  // synchronizer whose output is the domain's reset, so that the reset asserts
  // as well as releases just after a clk_sym edge and the port never changes
  // off clk_sym. With the clock stopped the domain therefore stays as it was
  // until its clock is back, and the FIFO's write side and STATUS take the
  // request flag itself meanwhile. The flag stays low for at least three
  // clk_axi cycles, longer than two clk_sym cycles, so the synchronizer takes
  // every request while clk_sym runs.
  logic sym_request_n;

  fde_sync #(
    .WIDTH(1)
  ) u_sym_reset (
    .clk(clk_sym_m),
    .rst_n(sym_toggle_rst_n),
    .d(sym_release),
    .q(sym_request_n)
  );

  sg13g2_mux2_1 u_sym_reset_bypass (
    .A0(sym_request_n),
    .A1(por_n),
    .S(test_mode),
    .X(rst_sym_n)
  );

  fde_reset_sync u_regs_reset (
    .clk(clk_axi_m),
    .arst_n(regs_release),
    .test_mode(test_mode),
    .por_n(por_n),
    .rst_n(rst_regs_n)
  );

  // clock monitor toggles, reset by por_n alone
  logic chip_toggle;
  logic sym_toggle;

  always_ff @(posedge clk_chip_m or negedge rst_chip_por_n) begin
    if (!rst_chip_por_n) begin
      chip_toggle <= 1'b0;
    end else begin
      chip_toggle <= ~chip_toggle;
    end
  end

  always_ff @(posedge clk_sym_m or negedge sym_toggle_rst_n) begin
    if (!sym_toggle_rst_n) begin
      sym_toggle <= 1'b0;
    end else begin
      sym_toggle <= ~sym_toggle;
    end
  end

  // toggles and domain resets seen on clk_axi
  logic [1:0] toggle_sync;
  logic [1:0] run_sync;

  fde_sync #(
    .WIDTH(2)
  ) u_toggle_sync (
    .clk(clk_axi_m),
    .rst_n(rst_axi_n),
    .d({sym_toggle, chip_toggle}),
    .q(toggle_sync)
  );

  fde_sync #(
    .WIDTH(2)
  ) u_run_sync (
    .clk(clk_axi_m),
    .rst_n(rst_axi_n),
    .d({rst_sym_n, rst_chip_n}),
    .q(run_sync)
  );

  assign chip_run = run_sync[0];

  // A clock that returns for a single edge ends the monitor's request before
  // the domain has been reset. The write side and STATUS therefore take the
  // domain as released only once its reset has been seen on clk_axi since the
  // request began.
  logic sym_release_last;
  logic sym_reset_seen;

  always_ff @(posedge clk_axi_m or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      sym_release_last <= 1'b0;
      sym_reset_seen <= 1'b0;
    end else begin
      sym_release_last <= sym_release;
      if (!run_sync[1]) begin
        sym_reset_seen <= 1'b1;
      end else if (sym_release_last && !sym_release) begin
        sym_reset_seen <= 1'b0;
      end
    end
  end

  assign sym_released = sym_release & sym_reset_seen;
  assign sym_run = run_sync[1] & sym_released;

  // clock monitors, index 0 chip and 1 symbol
  logic [1:0] toggle_last;
  logic [1:0] clock_seen;
  logic [2:0] quiet [2];

  always_ff @(posedge clk_axi_m or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      toggle_last <= '0;
      clock_seen <= '0;
      quiet[0] <= '0;
      quiet[1] <= '0;
    end else begin
      toggle_last <= toggle_sync;
      for (int i = 0; i < 2; i++) begin
        if (toggle_sync[i] != toggle_last[i]) begin
          quiet[i] <= '0;
          clock_seen[i] <= 1'b1;
        end else if (quiet[i] == 3'(QUIET_CYCLES - 1)) begin
          clock_seen[i] <= 1'b0;
        end else begin
          quiet[i] <= quiet[i] + 3'd1;
        end
      end
    end
  end

  assign chip_clock_seen = clock_seen[0];
  assign sym_clock_seen = clock_seen[1];

  // Chip restart event. The first release after por_n is the start, not a
  // restart, so it raises no interrupt.
  logic chip_run_last;
  logic chip_started;

  always_ff @(posedge clk_axi_m or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      chip_run_last <= 1'b0;
      chip_started <= 1'b0;
    end else begin
      chip_run_last <= chip_run;
      chip_started <= chip_started | chip_run_last;
    end
  end

  assign chip_restart = chip_run & ~chip_run_last & chip_started;

  // soft-reset counters, index 0 core, 1 chip, 2 symbol, 3 AXI
  logic [4:0] soft_count [4];
  logic [3:0] soft_done;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      soft_done[i] = ~soft_req[i] & (soft_count[i] < 5'd2);
    end
  end

  always_ff @(posedge clk_axi_m or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      for (int i = 0; i < 4; i++) begin
        soft_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (soft_req[i]) begin
          soft_count[i] <= 5'(SOFT_CYCLES);
        end else if (soft_count[i] != 5'd0) begin
          soft_count[i] <= soft_count[i] - 5'd1;
        end
      end
    end
  end

  // cycles that the symbol domain's request has stood, up to 2
  logic [1:0] sym_request_age;

  always_ff @(posedge clk_axi_m or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      sym_request_age <= '0;
    end else if (sym_release) begin
      sym_request_age <= '0;
    end else if (sym_request_age != 2'd2) begin
      sym_request_age <= sym_request_age + 2'd1;
    end
  end

  // release flags
  always_ff @(posedge clk_axi_m or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      core_release <= 1'b0;
      chip_release <= 1'b0;
      chip_request_n <= 1'b0;
      sym_release <= 1'b0;
      regs_release <= 1'b0;
    end else begin
      core_release <= soft_done[0] & ~bist_en;
      chip_release <= clock_seen[0];
      chip_request_n <= soft_done[1] & ~bist_en;
      sym_release <= soft_done[2] & clock_seen[1] & (sym_release | (sym_request_age == 2'd2));
      regs_release <= soft_done[3];
    end
  end

  // Stop handshake. core_idle and rst_core_n are read directly, because
  // clk_core and clk_axi are synchronous with aligned edges.
  logic core_in_reset;
  logic stop_next;

  assign core_in_reset = ~core_release | ~core_run;

  always_comb begin
    stop_next = stop_ack;
    if (core_in_reset) begin
      stop_next = 1'b0;
    end else if (!stop_ack && stop_pending && core_idle) begin
      stop_next = 1'b1;
    end else if (stop_ack && !stop_pending) begin
      stop_next = 1'b0;
    end
  end

  always_ff @(posedge clk_axi_m or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      stop_pending <= 1'b0;
      core_run <= 1'b0;
      stop_ack <= 1'b0;
    end else begin
      stop_pending <= stop_req;
      core_run <= rst_core_n;
      stop_ack <= stop_next;
    end
  end

  // Groups written while the scheduler is idle. Its own distance to the
  // writer is modulo 1,024, so it takes the number of whole turns from this
  // count when it resumes. The count restarts when idle rises and stops at
  // its maximum.
  logic parity_sync;
  logic parity_last;
  logic idle_last;

  fde_sync u_sync_parity (
    .clk  (clk_axi_m),
    .rst_n(rst_axi_n),
    .d    (group_parity),
    .q    (parity_sync)
  );

  always_ff @(posedge clk_axi_m or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      parity_last <= 1'b0;
      idle_last <= 1'b0;
      idle_groups <= '0;
    end else begin
      parity_last <= parity_sync;
      idle_last <= core_idle;
      if (core_idle && !idle_last) begin
        idle_groups <= '0;
      end else if (core_idle && parity_sync != parity_last && idle_groups != 32'hffff_ffff) begin
        idle_groups <= idle_groups + 32'd1;
      end
    end
  end

  // the scheduler counts turns only after a halt that restarted the count
  assign idle_seen = idle_last;

endmodule
