// Window scheduler on the core clock. It follows the chip domain through the
// synchronized Gray counts, decides for the next window n whether it is ready,
// late (skipped) or broken by a chip restart (dropped), and starts the FFT's
// passes in the order inverse, received, pilot. It also runs the jump unit,
// the weight sweep and the despreader, and holds the pipeline enable low while
// a received-pass write would overwrite equalized chips the despreader still
// has to read.
module fde_sched (
  input  logic        clk,
  input  logic        rst_n,

  // chip domain
  input  logic [9:0]  groups_gray,
  input  logic [8:0]  waddr_gray,
  input  logic [39:0] descriptors,

  // stop controller
  input  logic        stop_hold,
  output logic        core_idle,

  // FFT input
  input  logic        feed_busy,
  input  logic        feed_last,
  output logic        pass_start,
  output logic [1:0]  pass_type,
  output logic [2:0]  pass_window,

  // FFT output
  input  logic        fft_valid,

  // estimator and equalizer
  output logic        rx_restart,
  output logic        rx_second,
  output logic        rx_correct,
  output logic        rx_zero,
  input  logic        est_done,

  // scrambling code
  output logic        jump_start,
  output logic [8:0]  jump_code,
  input  logic        jump_busy,
  output logic        queue_push,

  // weight sweep
  output logic        sweep_start,
  input  logic        sweep_done,

  // equalized-spectrum memory
  input  logic        eqw_req,
  input  logic        eqw_is_rx,
  input  logic        spectrum_done,
  input  logic        chips_done,
  output logic        pipe_en,

  // despreader
  output logic        dsp_start,
  input  logic        dsp_done,
  input  logic        dsp_busy,

  // counters
  output logic [31:0] windows_done,
  output logic [31:0] windows_skipped,
  output logic [31:0] windows_dropped
);

  // chip-domain counts
  logic [9:0] groups_sync;
  logic [8:0] waddr_sync;

  fde_sync #(.WIDTH(10)) u_sync_groups (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (groups_gray),
    .q    (groups_sync)
  );

  fde_sync #(.WIDTH(9)) u_sync_waddr (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (waddr_gray),
    .q    (waddr_sync)
  );

  logic [9:0] groups_binary;
  logic [8:0] waddr_binary;
  logic [9:0] groups;
  logic [8:0] waddr;

  for (genvar k = 0; k < 10; k++) begin : g_groups_binary
    assign groups_binary[k] = ^groups_sync[9:k];
  end

  for (genvar k = 0; k < 9; k++) begin : g_waddr_binary
    assign waddr_binary[k] = ^waddr_sync[8:k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      groups <= '0;
      waddr <= '0;
    end else begin
      groups <= groups_binary;
      waddr <= waddr_binary;
    end
  end

  // Status of window n, registered. It is used only when it was computed for
  // the current n, that is not in the cycle after n moved.
  logic [9:0] window;
  logic window_moved;
  logic [9:0] distance;
  logic [8:0] own_raw;
  logic [8:0] late_raw;
  logic [8:0] own_offset;
  logic [8:0] late_offset;
  logic [2:0] own_base;
  logic [2:0] late_base;
  logic [9:0] descriptor;

  assign distance = groups - window;
  assign own_base = 3'(window[2:0] * 3'd3);
  assign late_base = 3'((window[2:0] + 3'd2) * 3'd3);
  assign own_raw = waddr - {own_base, 6'd0};
  assign late_raw = waddr - {late_base, 6'd0};
  assign descriptor = descriptors[10*window[1:0] +: 10];

  // The count and the address cross in separate synchronizers, so for a cycle
  // the new count can meet the old address, just short of the group's first
  // word. Offsets of 448 to 511 are read as 0, so that view gives neither a
  // false skip nor a false start.
  assign own_offset = (own_raw[8:6] == 3'b111) ? 9'd0 : own_raw;
  assign late_offset = (late_raw[8:6] == 3'b111) ? 9'd0 : late_raw;

  logic status_complete;
  logic status_ready;
  logic status_late;
  logic status_started;
  logic status_continuous;
  logic [8:0] status_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_complete <= 1'b0;
      status_ready <= 1'b0;
      status_late <= 1'b0;
      status_started <= 1'b0;
      status_continuous <= 1'b0;
      status_code <= '0;
    end else begin
      status_complete <= (distance != 10'd0);
      status_ready <= (distance == 10'd1) || (distance == 10'd2 && late_offset < 9'(fde_pkg::LATE_WORDS));
      status_late <= (distance == 10'd2 && late_offset >= 9'(fde_pkg::LATE_WORDS)) || (distance > 10'd2);
      status_started <= (distance != 10'd0) || (own_offset != 9'd0);
      status_continuous <= descriptor[0];
      status_code <= descriptor[9:1];
    end
  end

  // The synchronizers stand still while the core clock is stopped, so after
  // a stop we let them and the status refill before acting on the status.
  logic halted;
  logic [2:0] settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (halted && !stop_hold) begin
      settle_count <= 3'd5;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  // Start-up after a core reset. We wait for the synchronizers and then take
  // the window being filled. An older complete window may already have been
  // delivered before the reset, and would then be delivered twice.
  logic [2:0] start_count;
  logic starting;
  logic status_fresh;

  assign starting = (start_count != 3'd7);
  assign status_fresh = !starting && !window_moved && (settle_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (starting) begin
      start_count <= start_count + 3'd1;
    end
  end

  // pass bookkeeping
  logic pilot_held;
  logic [9:0] pilot_window;
  logic pilot_ok;
  logic jump_held;
  logic [9:0] jump_window;
  logic jump_issued;
  logic jump_was_busy;
  logic jump_ready;
  logic restart_pending;
  logic second_pending;
  logic correction_owed;
  logic spectrum_pending;
  logic estimate_pending;
  logic sweep_waiting;
  logic sweep_running;
  logic sweep_ok;
  logic inverse_waiting;
  logic inverse_running;
  logic despread_waiting;
  logic despread_running;
  logic despread_started;
  logic despread_finish;
  logic despread_owed;
  logic [1:0] fft_passes;
  logic [8:0] fft_count;
  logic fft_pass_end;
  logic feed_free;

  assign pilot_ok = pilot_held && (pilot_window == window);
  assign jump_ready = jump_held && (jump_window == window) && !jump_issued && !jump_busy;
  assign feed_free = !feed_busy || feed_last;

  // decisions for window n
  logic usable;
  logic skip_now;
  logic drop_now;
  logic inverse_go;
  logic receive_go;
  logic pilot_go;
  logic jump_go;
  logic dsp_go;

  assign skip_now = status_fresh && !halted && status_late;
  assign drop_now = status_fresh && !halted && status_ready && !status_continuous;
  assign usable = !status_late && !(status_ready && !status_continuous);

  assign inverse_go = inverse_waiting && feed_free && pipe_en;
  assign receive_go = status_fresh && !halted && status_ready && status_continuous
                   && pilot_ok && sweep_ok && !inverse_waiting && feed_free && pipe_en;
  assign pilot_go = status_fresh && !halted && status_started && usable
                 && !pilot_ok && jump_ready && !inverse_waiting && !receive_go && feed_free && pipe_en;
  assign jump_go = status_fresh && !halted && status_started && usable
                && !pilot_ok && !(jump_held && jump_window == window) && !jump_issued && !jump_was_busy && pipe_en;
  assign dsp_go = despread_waiting && !despread_running && !dsp_busy;

  // The despreader's done marks its last read, which releases the memory.
  // The window is despread once its busy falls.
  assign despread_finish = despread_running && !despread_started && !dsp_busy;

  // pass starts
  assign pass_start = inverse_go || receive_go || pilot_go;
  assign pass_window = window[2:0];

  always_comb begin
    if (inverse_go) begin
      pass_type = fde_pkg::PASS_INV;
    end else if (receive_go) begin
      pass_type = fde_pkg::PASS_RX;
    end else if (pilot_go) begin
      pass_type = fde_pkg::PASS_PILOT;
    end else begin
      pass_type = fde_pkg::PASS_NONE;
    end
  end

  assign queue_push = receive_go;
  assign jump_start = jump_go;
  assign jump_code = status_code;
  assign sweep_start = sweep_waiting && pipe_en;
  assign dsp_start = dsp_go;

  // Hold the pipeline while a received-pass spectrum write waits for the
  // despreader to finish reading the previous window's chips.
  assign pipe_en = !(eqw_req && eqw_is_rx && despread_owed);

  // window index and start-up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      window_moved <= 1'b0;
    end else begin
      window_moved <= 1'b0;
      if (start_count == 3'd6) begin
        window <= groups;
        window_moved <= 1'b1;
      end else if (skip_now || drop_now || receive_go) begin
        window <= window + 10'd1;
        window_moved <= 1'b1;
      end
    end
  end

  // Pilot memory and jump unit contents. The jump unit's busy includes its
  // start input, so the next start looks only at the registered busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_held <= 1'b0;
      pilot_window <= '0;
      jump_held <= 1'b0;
      jump_window <= '0;
      jump_issued <= 1'b0;
      jump_was_busy <= 1'b0;
    end else begin
      if (pilot_go) begin
        pilot_held <= 1'b1;
        pilot_window <= window;
      end
      jump_issued <= jump_go;
      jump_was_busy <= jump_busy;
      if (jump_go) begin
        jump_held <= 1'b1;
        jump_window <= window;
      end
    end
  end

  // Estimator flags, changed only at the start of a received pass. Only a
  // core reset restarts the estimator. A window dropped or skipped after the
  // restart window has started makes the next processed window a correction,
  // which does not count as a window of the restart sequence.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
      second_pending <= 1'b0;
      correction_owed <= 1'b0;
      rx_restart <= 1'b0;
      rx_second <= 1'b0;
      rx_correct <= 1'b0;
    end else if (receive_go) begin
      correction_owed <= 1'b0;
      rx_correct <= correction_owed;
      if (correction_owed) begin
        rx_restart <= 1'b0;
        rx_second <= 1'b0;
      end else begin
        rx_restart <= restart_pending;
        rx_second <= second_pending;
        restart_pending <= 1'b0;
        second_pending <= restart_pending;
      end
    end else if ((skip_now || drop_now) && !restart_pending) begin
      correction_owed <= 1'b1;
    end
  end

  assign rx_zero = rx_restart;

  // received pass, weight sweep, inverse pass and despreader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_pending <= 1'b0;
      estimate_pending <= 1'b0;
      sweep_waiting <= 1'b0;
      sweep_running <= 1'b0;
      sweep_ok <= 1'b1;
      inverse_waiting <= 1'b0;
      inverse_running <= 1'b0;
      despread_waiting <= 1'b0;
      despread_running <= 1'b0;
      despread_started <= 1'b0;
      despread_owed <= 1'b0;
    end else begin
      despread_started <= dsp_go;
      if (receive_go) begin
        spectrum_pending <= 1'b1;
        estimate_pending <= 1'b1;
        sweep_ok <= 1'b0;
      end
      if (spectrum_done) begin
        spectrum_pending <= 1'b0;
        inverse_waiting <= 1'b1;
      end
      if (est_done && pipe_en) begin
        estimate_pending <= 1'b0;
        sweep_waiting <= 1'b1;
      end
      if (sweep_start) begin
        sweep_waiting <= 1'b0;
        sweep_running <= 1'b1;
      end
      if (sweep_done && pipe_en) begin
        sweep_running <= 1'b0;
        sweep_ok <= 1'b1;
      end
      if (inverse_go) begin
        inverse_waiting <= 1'b0;
        inverse_running <= 1'b1;
        despread_owed <= 1'b1;
      end
      if (chips_done) begin
        inverse_running <= 1'b0;
        despread_waiting <= 1'b1;
      end
      if (dsp_go) begin
        despread_waiting <= 1'b0;
        despread_running <= 1'b1;
      end
      if (dsp_done) begin
        despread_owed <= 1'b0;
      end
      if (despread_finish) begin
        despread_running <= 1'b0;
      end
    end
  end

  // passes inside the FFT, counted at its output
  assign fft_pass_end = fft_valid && pipe_en && (fft_count == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_count <= '0;
      fft_passes <= '0;
    end else begin
      if (fft_valid && pipe_en) begin
        fft_count <= fft_count + 9'd1;
      end
      if (pass_start && !fft_pass_end) begin
        fft_passes <= fft_passes + 2'd1;
      end else if (!pass_start && fft_pass_end) begin
        fft_passes <= fft_passes - 2'd1;
      end
    end
  end

  // Stop. Once a stop is requested and nothing is left to do but wait for
  // window n's chips, we halt and start nothing until the request falls.
  logic quiet;
  logic waiting_only;

  assign quiet = !feed_busy && (fft_passes == 2'd0) && !spectrum_pending && !estimate_pending
              && !sweep_waiting && !sweep_running && !inverse_waiting && !inverse_running
              && !despread_waiting && !despread_running && !jump_issued && !jump_busy;
  assign waiting_only = status_fresh && !status_complete && (pilot_ok || !status_started);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted <= 1'b0;
    end else begin
      halted <= stop_hold && (halted || (quiet && waiting_only));
    end
  end

  assign core_idle = halted;

  // counters, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_done <= '0;
      windows_skipped <= '0;
      windows_dropped <= '0;
    end else begin
      if (despread_finish && windows_done != 32'hffff_ffff) begin
        windows_done <= windows_done + 32'd1;
      end
      if (skip_now && windows_skipped != 32'hffff_ffff) begin
        windows_skipped <= windows_skipped + 32'd1;
      end
      if (drop_now && windows_dropped != 32'hffff_ffff) begin
        windows_dropped <= windows_dropped + 32'd1;
      end
    end
  end

  // schedule invariants
  /* verilator lint_off SYNCASYNCNET */
  memory_released: assert property (@(posedge clk) disable iff (!rst_n)
    !(inverse_go && despread_owed));
  one_sweep: assert property (@(posedge clk) disable iff (!rst_n)
    !(sweep_start && sweep_running));
  despreader_started: assert property (@(posedge clk) disable iff (!rst_n)
    !(chips_done && despread_waiting));
  /* verilator lint_on SYNCASYNCNET */

endmodule
