// Window scheduler on the core clock. It follows the chip domain through the
// synchronized Gray counts and decides for the next window n whether it is
// ready or late (skipped), and whether it is an ordinary window, a restart
// window that forms a new estimate or the blank window after one. It starts
// the FFT's passes in the order inverse, lag, taps, received, pilot, runs the
// jump unit, the weight sweep and the despreader in window order, and holds
// the pipeline enable low while a received-pass write would overwrite
// equalized chips the despreader still has to read.
module fde_sched (
  input  logic        clk,
  input  logic        rst_n,

  // chip domain
  input  logic [9:0]  groups_gray,
  input  logic [8:0]  waddr_gray,
  input  logic [39:0] descriptors,
  input  logic        descriptor_valid,

  // stop controller
  input  logic        stop_hold,
  output logic        core_idle,
  input  logic [31:0] idle_groups,
  input  logic        idle_seen,

  // FFT input
  input  logic        feed_busy,
  input  logic        feed_last,
  output logic        pass_start,
  output logic [2:0]  pass_type,
  output logic [2:0]  pass_window,
  output logic        pass_partial,

  // FFT output
  input  logic        fft_valid,

  // estimator, lag unit and equalizer
  output logic        rx_restart,
  input  logic        est_done,
  input  logic        lag_done,

  // scrambling code
  output logic        jump_start,
  output logic [8:0]  jump_code,
  input  logic        jump_busy,
  output logic        queue_push,

  // weight sweep
  output logic        sweep_start,
  output logic        sweep_taps,
  output logic        sweep_open,
  input  logic        sweep_done,

  // equalized-spectrum memory
  input  logic        eqw_req,
  input  logic        eqw_is_rx,
  input  logic        spectrum_done,
  input  logic        chips_done,
  output logic        pipe_en,

  // despreader
  output logic        dsp_start,
  output logic        dsp_zero,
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

  // Valid flag of the group being filled. Two more stages let a descriptor
  // that was rewritten with the flag settle before any decision takes it.
  logic filling_sync;
  logic [1:0] filling_delay;
  logic filling_valid;

  fde_sync u_sync_filling (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (descriptor_valid),
    .q    (filling_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling_delay <= '0;
    end else begin
      filling_delay <= {filling_delay[0], filling_sync};
    end
  end

  assign filling_valid = filling_delay[1] && filling_sync;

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
  logic [9:0] next_distance;
  logic [8:0] next_raw;
  logic [8:0] next_offset;
  logic [2:0] next_base;
  logic [1:0] next_slot;
  logic [9:0] next_descriptor;

  assign distance = groups - window;
  assign own_base = 3'(window[2:0] * 3'd3);
  assign late_base = 3'((window[2:0] + 3'd2) * 3'd3);
  assign own_raw = waddr - {own_base, 6'd0};
  assign late_raw = waddr - {late_base, 6'd0};
  assign descriptor = descriptors[10*window[1:0] +: 10];

  // Window n + 1, whose pilot pass follows a restart window's. Its offset
  // means something only once group n is complete.
  assign next_distance = distance - 10'd1;
  assign next_base = 3'((window[2:0] + 3'd1) * 3'd3);
  assign next_raw = waddr - {next_base, 6'd0};
  assign next_slot = window[1:0] + 2'd1;
  assign next_descriptor = descriptors[10*next_slot +: 10];

  // The count and the address cross in separate synchronizers, so for a cycle
  // the new count can meet the old address, just short of the group's first
  // word. Offsets of 448 to 511 are read as 0, so that view gives neither a
  // false skip nor a false start.
  assign own_offset = (own_raw[8:6] == 3'b111) ? 9'd0 : own_raw;
  assign late_offset = (late_raw[8:6] == 3'b111) ? 9'd0 : late_raw;
  assign next_offset = (next_raw[8:6] == 3'b111) ? 9'd0 : next_raw;

  logic status_complete;
  logic status_ready;
  logic status_late;
  logic status_started;
  logic status_continuous;
  logic [8:0] status_code;
  logic next_started;
  logic next_continuous;
  logic [8:0] next_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_complete <= 1'b0;
      status_ready <= 1'b0;
      status_late <= 1'b0;
      status_started <= 1'b0;
      status_continuous <= 1'b0;
      status_code <= '0;
      next_started <= 1'b0;
      next_continuous <= 1'b0;
      next_code <= '0;
    end else begin
      status_complete <= (distance != 10'd0);
      status_ready <= (distance == 10'd1) || (distance == 10'd2 && late_offset < 9'(fde_pkg::LATE_WORDS));
      status_late <= (distance == 10'd2 && late_offset >= 9'(fde_pkg::LATE_WORDS)) || (distance > 10'd2);
      status_started <= (distance != 10'd0) || (own_offset != 9'd0 && filling_valid);
      status_continuous <= descriptor[0];
      status_code <= descriptor[9:1];
      next_started <= (distance != 10'd0) && ((next_distance != 10'd0) || (next_offset != 9'd0 && filling_valid));
      next_continuous <= next_descriptor[0];
      next_code <= next_descriptor[9:1];
    end
  end

  // The synchronizers stand still while the core clock is stopped, so after
  // a stop we let them and the status refill before acting on the status.
  logic halted;
  logic [2:0] settle_count;

  // Settle again when a group arrived between the sample that the turns take
  // and the one that the first decision takes, after a stop of 512 groups or
  // more (see the turns below)
  logic settle_again;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if ((halted && !stop_hold) || settle_again) begin
      settle_count <= 3'd5;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  // Whole turns of the group count while we were halted. The stop controller
  // counts the groups written meanwhile, within two of the true distance, so
  // that count and the distance modulo 1,024 give the turns: the count's upper
  // bits, corrected by one up or down according to its low ten bits and the
  // distance. The distance is fresh from the third settling cycle on. It is
  // registered there with the count, the turns in the next cycle, and they
  // are counted as skipped windows in the last. The first decision acts on
  // the distance of the last settling cycle, which one group may have moved
  // on since the third (groups are 23 us apart). From a sample of 1,023 that
  // step wraps the distance to 0, and the turns would be one short for the
  // distance that the decision sees. So after a stop whose sampled distance
  // is 512 or more, a group that arrived meanwhile (bit 0 of the distance
  // changed) cancels the turns and the scheduler settles again: its next
  // sample is then the one that the first decision uses. A shorter stop
  // settles as before, since from 511 or less one step cannot wrap.
  logic [9:0] stop_distance;
  logic [31:0] stop_groups;
  logic [11:0] turn_low;
  logic turn_up;
  logic turn_down;
  logic [22:0] turns;
  logic turns_full;
  logic turns_any;
  logic turned;

  assign turn_low = {2'b00, stop_groups[9:0]} + 12'd512 - {2'b00, stop_distance};
  assign turn_up = (turn_low[11:10] == 2'b01);
  assign turn_down = turn_low[11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_distance <= '0;
      stop_groups <= '0;
      turns <= '0;
      turns_full <= 1'b0;
      turns_any <= 1'b0;
    end else begin
      if (settle_count == 3'd3) begin
        stop_distance <= distance;
        stop_groups <= idle_groups;
      end
      if (settle_count == 3'd2) begin
        if (turn_up) begin
          turns <= {1'b0, stop_groups[31:10]} + 23'd1;
        end else if (turn_down) begin
          turns <= {1'b0, stop_groups[31:10]} - 23'd1;
        end else begin
          turns <= {1'b0, stop_groups[31:10]};
        end
        turns_full <= (stop_groups == 32'hffff_ffff);
        turns_any <= (stop_groups[31:11] != '0) || (stop_groups[10] && !turn_down) || turn_up;
      end
    end
  end

  logic distance_moved;

  assign distance_moved = stop_distance[9] && (stop_distance[0] != distance[0]);
  assign settle_again = (settle_count == 3'd1 || settle_count == 3'd2) && distance_moved;

  // A halt that begins at the clk_axi edge at which the request falls ends
  // before the controller can see it, and its count is then still that of
  // an earlier stop. The controller's registered idle flag tells the two
  // apart as settling begins, and only a seen halt counts turns.
  logic halt_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_seen <= 1'b0;
    end else if (halted && !stop_hold) begin
      halt_seen <= idle_seen;
    end
  end

  assign turned = (settle_count == 3'd1) && turns_any && !distance_moved && halt_seen;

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

  // Restart estimate. A window with continuity 0, or the first after a core
  // reset or a skip, is a restart window, and the one after it is blank.
  typedef enum logic [2:0] {
    ESTIMATE_IDLE,
    ESTIMATE_RX,
    ESTIMATE_LAG_WAIT,
    ESTIMATE_LAG_IN,
    ESTIMATE_LAG_OUT,
    ESTIMATE_TAPS_WAIT,
    ESTIMATE_TAPS_IN
  } estimate_t;

  estimate_t estimate;
  logic restart_owed;
  logic blank_owed;
  logic restart_now;
  logic estimate_wants;
  logic lag_input_done;
  logic rx_allowed;

  assign restart_now = !status_continuous || restart_owed;
  assign estimate_wants = (estimate == ESTIMATE_LAG_WAIT) || (estimate == ESTIMATE_TAPS_WAIT);
  assign lag_input_done = (estimate == ESTIMATE_LAG_OUT) || (estimate == ESTIMATE_LAG_IN && feed_last && pipe_en);
  assign rx_allowed = (estimate == ESTIMATE_IDLE);

  // The pilot pass and the jump serve window n, or window n + 1 while n is
  // to be the blank window
  logic [9:0] target;
  logic target_next;
  logic target_started;
  logic target_continuous;
  logic [8:0] target_code;

  assign target_next = blank_owed && status_continuous;
  assign target = window + 10'(target_next);
  assign target_started = target_next ? next_started : status_started;
  assign target_continuous = target_next ? next_continuous : status_continuous;
  assign target_code = target_next ? next_code : status_code;

  // pass bookkeeping
  logic pilot_held;
  logic [9:0] pilot_window;
  logic [8:0] pilot_code;
  logic pilot_partial;
  logic pilot_ok;
  logic pilot_target_ok;
  logic jump_held;
  logic [9:0] jump_window;
  logic [8:0] jump_held_code;
  logic jump_target_ok;
  logic jump_issued;
  logic jump_was_busy;
  logic jump_ready;
  logic spectrum_pending;
  logic estimate_pending;
  logic sweep_waiting;
  logic sweep_running;
  logic sweep_ok;
  logic inverse_waiting;
  logic inverse_running;
  logic chips_ready;
  logic despread_running;
  logic despread_started;
  logic despread_finish;
  logic despread_owed;
  logic [1:0] fft_passes;
  logic [8:0] fft_count;
  logic fft_pass_end;
  logic feed_free;

  // A chip restart rewrites the descriptor of the group being filled, so the
  // pilot spectrum and the code state count only for the descriptor they
  // were made from
  assign pilot_ok = pilot_held && (pilot_window == window) && (pilot_code == status_code)
                 && (pilot_partial == !status_continuous);
  assign pilot_target_ok = pilot_held && (pilot_window == target) && (pilot_code == target_code)
                        && (pilot_partial == !target_continuous);
  assign jump_target_ok = jump_held && (jump_window == target) && (jump_held_code == target_code);
  assign jump_ready = jump_target_ok && !jump_issued && !jump_busy;
  assign feed_free = !feed_busy || feed_last;

  // While a restart estimate runs, a pilot pass goes only directly behind
  // the estimate's own pass, whose input it then follows. Started later, it
  // would hold the lag or taps pass back by up to 512 cycles, and the restart
  // window's interval past 2,000. A partial restart window that follows the
  // restart window at once is exempt, since it abandons that estimate.
  logic [2:0] feed_pass;
  logic pilot_slot;

  assign pilot_slot = (estimate == ESTIMATE_IDLE) || (!target_continuous && !target_next)
                   || (feed_busy && feed_last && ((feed_pass == fde_pkg::PASS_RX) || (feed_pass == fde_pkg::PASS_LAG)
                                                  || (feed_pass == fde_pkg::PASS_TAPS)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_pass <= fde_pkg::PASS_NONE;
    end else if (pass_start) begin
      feed_pass <= pass_type;
    end
  end

  // despreader jobs in window order, 1 for a window of zero symbols
  logic [3:0] jobs;
  logic [2:0] jobs_count;
  logic job_room;
  logic job_push;
  logic job_zero;

  assign job_room = (jobs_count != 3'd4);

  // decisions for window n
  logic usable;
  logic skip_now;
  logic blank_go;
  logic inverse_go;
  logic lag_go;
  logic taps_go;
  logic receive_go;
  logic pilot_go;
  logic jump_go;
  logic dsp_go;

  // An equalized spectrum is complete 1,052 pipeline cycles after its received
  // pass starts, and its inverse pass is due in the next. A pilot pass that
  // started later than 541 cycles after the received pass would still hold the
  // FFT input then, and hold the inverse pass back by up to 511 cycles, so it
  // waits until the inverse pass has started.
  localparam int PILOT_LATEST = 541;

  logic [9:0] received_age;
  logic pilot_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_age <= '0;
    end else if (receive_go) begin
      received_age <= '0;
    end else if (pipe_en && received_age != 10'd1023) begin
      received_age <= received_age + 10'd1;
    end
  end

  assign pilot_late = spectrum_pending && (received_age > 10'(PILOT_LATEST));

  assign skip_now = status_fresh && !halted && status_late;
  assign usable = !status_late;

  assign blank_go = status_fresh && !halted && status_ready && status_continuous && blank_owed && job_room
                 && (estimate != ESTIMATE_RX) && (estimate != ESTIMATE_LAG_WAIT) && (estimate != ESTIMATE_LAG_IN);

  assign inverse_go = inverse_waiting && feed_free && pipe_en;
  assign lag_go = (estimate == ESTIMATE_LAG_WAIT) && !inverse_waiting && feed_free && pipe_en;
  assign taps_go = (estimate == ESTIMATE_TAPS_WAIT) && !inverse_waiting && feed_free && pipe_en;
  assign receive_go = status_fresh && !halted && status_ready && pilot_ok && sweep_ok && !estimate_pending
                   && !inverse_waiting && !estimate_wants && feed_free && pipe_en && job_room
                   && (restart_now ? (rx_allowed || lag_input_done) : (rx_allowed && !blank_owed));
  assign pilot_go = status_fresh && !halted && target_started && usable && !pilot_target_ok && jump_ready
                 && !inverse_waiting && !estimate_wants && !receive_go && feed_free && pipe_en && pilot_slot
                 && !pilot_late;
  assign jump_go = status_fresh && !halted && target_started && usable && !pilot_target_ok && !jump_target_ok
                && !jump_issued && !jump_was_busy && pipe_en;
  assign dsp_go = (jobs_count != 3'd0) && (jobs[0] || chips_ready) && !despread_running && !dsp_busy;

  // The despreader's done marks its last read, which releases the memory.
  // The window is despread once its busy falls.
  assign despread_finish = despread_running && !despread_started && !dsp_busy;

  // pass starts
  assign pass_start = inverse_go || lag_go || taps_go || receive_go || pilot_go;
  assign pass_window = (pilot_go || jump_go) ? target[2:0] : window[2:0];
  assign pass_partial = (receive_go && !status_continuous) || (pilot_go && !target_continuous);

  always_comb begin
    if (inverse_go) begin
      pass_type = fde_pkg::PASS_INV;
    end else if (lag_go) begin
      pass_type = fde_pkg::PASS_LAG;
    end else if (taps_go) begin
      pass_type = fde_pkg::PASS_TAPS;
    end else if (receive_go) begin
      pass_type = fde_pkg::PASS_RX;
    end else if (pilot_go) begin
      pass_type = fde_pkg::PASS_PILOT;
    end else begin
      pass_type = fde_pkg::PASS_NONE;
    end
  end

  assign queue_push = receive_go && !restart_now;
  assign jump_start = jump_go;
  assign jump_code = target_code;
  assign sweep_start = (sweep_waiting && pipe_en) || taps_go;
  assign sweep_taps = taps_go;
  assign sweep_open = sweep_waiting || (estimate == ESTIMATE_TAPS_WAIT);
  assign dsp_start = dsp_go;
  assign dsp_zero = jobs[0];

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
      end else if (skip_now || blank_go || receive_go) begin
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
      pilot_code <= '0;
      pilot_partial <= 1'b0;
      jump_held <= 1'b0;
      jump_window <= '0;
      jump_held_code <= '0;
      jump_issued <= 1'b0;
      jump_was_busy <= 1'b0;
    end else begin
      // Both compare the window index modulo 1,024, so a stop whose turns
      // are counted leaves neither (no pass starts while settling)
      if (pilot_go) begin
        pilot_held <= 1'b1;
        pilot_window <= target;
        pilot_code <= target_code;
        pilot_partial <= !target_continuous;
      end else if (turned) begin
        pilot_held <= 1'b0;
      end
      jump_issued <= jump_go;
      jump_was_busy <= jump_busy;
      if (jump_go) begin
        jump_held <= 1'b1;
        jump_window <= target;
        jump_held_code <= target_code;
      end else if (turned) begin
        jump_held <= 1'b0;
      end
    end
  end

  // Restart windows and the estimate's passes. A new restart window abandons
  // an estimate whose taps pass has not started, and the lag unit's result
  // for it arrives while the new window's received pass is still running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_owed <= 1'b1;
      blank_owed <= 1'b0;
      rx_restart <= 1'b0;
      estimate <= ESTIMATE_IDLE;
    end else begin
      if (receive_go) begin
        rx_restart <= restart_now;
      end
      if (receive_go && restart_now) begin
        restart_owed <= 1'b0;
        blank_owed <= 1'b1;
      end else if (skip_now || turned) begin
        restart_owed <= 1'b1;
        blank_owed <= 1'b0;
      end else if (blank_go) begin
        blank_owed <= 1'b0;
      end

      if (receive_go && restart_now) begin
        estimate <= ESTIMATE_RX;
      end else begin
        case (estimate)
          ESTIMATE_RX: begin
            if (est_done && pipe_en) begin
              estimate <= ESTIMATE_LAG_WAIT;
            end
          end
          ESTIMATE_LAG_WAIT: begin
            if (lag_go) begin
              estimate <= ESTIMATE_LAG_IN;
            end
          end
          ESTIMATE_LAG_IN: begin
            if (feed_last && pipe_en) begin
              estimate <= ESTIMATE_LAG_OUT;
            end
          end
          ESTIMATE_LAG_OUT: begin
            if (lag_done && pipe_en) begin
              estimate <= ESTIMATE_TAPS_WAIT;
            end
          end
          ESTIMATE_TAPS_WAIT: begin
            if (taps_go) begin
              estimate <= ESTIMATE_TAPS_IN;
            end
          end
          ESTIMATE_TAPS_IN: begin
            if (feed_last && pipe_en) begin
              estimate <= ESTIMATE_IDLE;
            end
          end
          default: begin
            estimate <= ESTIMATE_IDLE;
          end
        endcase
      end
    end
  end

  // Despreader jobs: an ordinary window once its chips are written, a full
  // restart or blank window at once
  assign job_push = (receive_go && status_continuous) || blank_go;
  assign job_zero = blank_go || restart_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jobs <= '0;
      jobs_count <= '0;
    end else begin
      if (dsp_go && !job_push) begin
        jobs <= jobs >> 1;
        jobs_count <= jobs_count - 3'd1;
      end else if (dsp_go && job_push) begin
        jobs <= jobs >> 1;
        jobs[jobs_count[1:0] - 2'd1] <= job_zero;
      end else if (job_push) begin
        jobs[jobs_count[1:0]] <= job_zero;
        jobs_count <= jobs_count + 3'd1;
      end
    end
  end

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
      chips_ready <= 1'b0;
      despread_running <= 1'b0;
      despread_started <= 1'b0;
      despread_owed <= 1'b0;
    end else begin
      despread_started <= dsp_go;
      if (receive_go) begin
        estimate_pending <= 1'b1;
      end
      if (receive_go && !restart_now) begin
        spectrum_pending <= 1'b1;
        sweep_ok <= 1'b0;
      end
      if (taps_go) begin
        sweep_ok <= 1'b0;
      end
      if (spectrum_done) begin
        spectrum_pending <= 1'b0;
        inverse_waiting <= 1'b1;
      end
      if (est_done && pipe_en) begin
        estimate_pending <= 1'b0;
        sweep_waiting <= !rx_restart;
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
      end
      chips_ready <= (chips_ready || chips_done) && !(dsp_go && !jobs[0]);
      if (dsp_go) begin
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
              && (jobs_count == 3'd0) && !despread_running && !jump_issued && !jump_busy
              && (estimate == ESTIMATE_IDLE);
  assign waiting_only = status_fresh && !status_complete && (pilot_target_ok || !target_started);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted <= 1'b0;
    end else begin
      halted <= stop_hold && (halted || (quiet && waiting_only));
    end
  end

  assign core_idle = halted;

  // counters, saturating. A partial restart window counts as dropped.
  logic [32:0] skipped_sum;

  assign skipped_sum = {1'b0, windows_skipped} + {turns, 10'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_done <= '0;
      windows_skipped <= '0;
      windows_dropped <= '0;
    end else begin
      if (despread_finish && windows_done != 32'hffff_ffff) begin
        windows_done <= windows_done + 32'd1;
      end
      if (turned) begin
        windows_skipped <= (skipped_sum[32] || turns_full) ? 32'hffff_ffff : skipped_sum[31:0];
      end else if (skip_now && windows_skipped != 32'hffff_ffff) begin
        windows_skipped <= windows_skipped + 32'd1;
      end
      if (receive_go && !status_continuous && windows_dropped != 32'hffff_ffff) begin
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
    !(chips_done && chips_ready));
  jobs_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    !(job_push && !dsp_go && !job_room));
  inverse_on_time: assert property (@(posedge clk) disable iff (!rst_n)
    !(inverse_waiting && !feed_free));
  /* verilator lint_on SYNCASYNCNET */


endmodule
