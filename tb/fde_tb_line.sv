`timescale 1ns/1ps
// Front end: the line of chips and its clock

module fde_tb_line #(
  parameter int MAX_CHIPS = 1 << 17,
  parameter int MAX_GROUPS = 1024
) (
  input  longint unsigned core_cycle,
  output logic            clk_chip,
  output logic [7:0]      chip_i,
  output logic [7:0]      chip_q,
  output logic            chip_valid
);

  localparam int GROUP = 384;
  localparam real DRIVE_NS = 2.0;
  localparam int PATHS = 4;
  localparam real PART_STEP = 1.0 / 256.0;

  // chip t of the line is sampled at tick t; ticks go on while the clock is stopped
  real period_ns;
  logic [16:0] chips [MAX_CHIPS];
  int chip_count;
  bit started;
  longint tick;
  longint present_from;
  bit presenting;
  bit junk;
  bit clock_on;
  bit lock_requested;
  bit locked;
  realtime lock_origin;
  longint lock_edges;
  bit rotate;
  real phase_cos;
  real phase_sin;
  int unsigned junk_state;
  int errors;
  bit ran_out;

  // Filler: chips that stand in for a long stretch of the line, presented at line chip
  // filler_at before it. The line's own ticks wait meanwhile, so the case's groups after it
  // keep their numbers. The last 128 filler chips repeat the 128 line chips before
  // filler_at, so the window after the filler holds the same chips as without it.
  longint filler_at;
  longint filler_left;
  bit filler_driven;

  // Once the test asks for it, filler chips but those of the last two groups
  // come this many times faster than the line's own, to keep the run short.
  // The chip domain counts groups, not time. At three times the rate clk_chip
  // is still slower than clk_axi, whose monitor must see it toggle, and the
  // crossings see a group every 7.8 us.
  localparam real FILLER_SPEEDUP = 3.0;
  bit filler_fast;
  bit fast_edge;

  // extra low time before the next rising edge of the free-running clock, taken once
  real stretch_ns;

  // the line before its channel, and the channel of another carrier once one is set
  logic [32:0] sent [MAX_CHIPS];
  logic [32:0] noise [MAX_CHIPS];
  int parts_count;
  bit redrawn;
  int path_delay [PATHS];
  real path_re [PATHS];
  real path_im [PATHS];
  longint redrawn_chips;
  longint redrawn_clipped;
  real redrawn_power;

  // per line group: chip run that presented it in full, and the cycle of its last chip
  int run_id;
  int group_run [MAX_GROUPS];
  int group_first_run [MAX_GROUPS];
  int group_chips [MAX_GROUPS];
  longint unsigned group_last_cycle [MAX_GROUPS];
  realtime group_last_time [MAX_GROUPS];
  longint driven_index;
  bit driven_valid;

  initial begin
    period_ns = 61.035;
    chip_count = 0;
    started = 0;
    tick = -1;
    present_from = 0;
    presenting = 0;
    junk = 0;
    clock_on = 1;
    lock_requested = 0;
    locked = 0;
    lock_origin = 0;
    lock_edges = 0;
    rotate = 0;
    phase_cos = 1.0;
    phase_sin = 0.0;
    junk_state = 32'h0bad_cafe;
    errors = 0;
    ran_out = 0;
    filler_at = -1;
    filler_left = 0;
    filler_driven = 0;
    filler_fast = 0;
    stretch_ns = 0.0;
    parts_count = 0;
    redrawn = 0;
    for (int k = 0; k < PATHS; k++) begin
      path_delay[k] = 0;
      path_re[k] = 0.0;
      path_im[k] = 0.0;
    end
    redrawn_chips = 0;
    redrawn_clipped = 0;
    redrawn_power = 0.0;
    run_id = 0;
    driven_index = -1;
    driven_valid = 0;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_run[g] = -1;
      group_first_run[g] = -1;
      group_chips[g] = 0;
      group_last_cycle[g] = 0;
      group_last_time[g] = 0;
    end
    clk_chip = 0;
    chip_i = 0;
    chip_q = 0;
    chip_valid = 0;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL line @%0t: %s", $time, text);
  endtask

  task automatic load(input string path);
    for (int t = 0; t < MAX_CHIPS; t++)
      chips[t] = 17'h10000;
    $readmemh(path, chips);
    chip_count = 0;
    while (chip_count < MAX_CHIPS && chips[chip_count][16] == 1'b0)
      chip_count++;
    if (chip_count < 4 * GROUP)
      fail($sformatf("%s holds %0d chips", path, chip_count));
  endtask

  // The case's line before its channel, for a retune to another carrier. A missing file
  // is a failure, since $readmemh would only warn.
  task automatic load_parts(input string folder);
    int file;
    int noise_count;
    string names [2];
    names = '{"transmitted.hex", "noise.hex"};
    foreach (sent[t]) begin
      sent[t] = 33'h1_0000_0000;
      noise[t] = 33'h1_0000_0000;
    end
    parts_count = 0;
    foreach (names[k]) begin
      file = $fopen({folder, names[k]}, "r");
      if (file == 0) begin
        fail($sformatf("%s%s is missing", folder, names[k]));
        return;
      end
      $fclose(file);
    end
    $readmemh({folder, "transmitted.hex"}, sent);
    $readmemh({folder, "noise.hex"}, noise);
    while (parts_count < MAX_CHIPS && sent[parts_count][32] == 1'b0)
      parts_count++;
    noise_count = 0;
    while (noise_count < MAX_CHIPS && noise[noise_count][32] == 1'b0)
      noise_count++;
    if (parts_count < chip_count || noise_count < chip_count)
      fail($sformatf("%s holds %0d transmitted chips and %0d noise values for %0d chips", folder, parts_count,
                     noise_count, chip_count));
    if (noise_count < parts_count)
      parts_count = noise_count;
  endtask

  // Clock and chips. The clock can stop only while low, so no edge is cut short.
  initial begin
    #(13.7);
    forever begin
      if (lock_requested && !locked) begin
        locked = 1;
        lock_origin = $realtime;
        lock_edges = 0;
      end
      if (clock_on)
        clk_chip = 1;
      if (started) begin
        if (clock_on && filler_driven)
          filler_left--;
        else
          tick++;
      end

      // bookkeeping of the chip sampled at this edge
      if (clock_on && driven_valid && driven_index >= 0 && driven_index < longint'(GROUP) * MAX_GROUPS) begin
        int group;
        group = int'(driven_index / GROUP);
        if (driven_index % GROUP == 0) begin
          group_chips[group] = 0;
          group_first_run[group] = run_id;
        end
        group_chips[group]++;
        if (driven_index % GROUP == GROUP - 1) begin
          group_last_cycle[group] = core_cycle;
          group_last_time[group] = $realtime;
          if (group_chips[group] == GROUP && group_first_run[group] == run_id)
            group_run[group] = run_id;
        end
      end

      #(DRIVE_NS);
      drive_next();
      fast_edge = filler_driven && filler_fast && filler_left > 2 * GROUP;
      if (fast_edge) begin
        // a fast filler edge takes its own short period, and a locked grid moves on by it
        #(period_ns / FILLER_SPEEDUP / 2.0 - DRIVE_NS);
        clk_chip = 0;
        #(period_ns / FILLER_SPEEDUP / 2.0);
        if (locked)
          lock_origin = lock_origin + period_ns / FILLER_SPEEDUP;
      end else if (locked) begin
        // Edges follow from one origin, so that rounding each delay to the time step never
        // adds up and every group lasts exactly the same time
        #(lock_origin + (real'(lock_edges) + 0.5) * period_ns - $realtime);
        clk_chip = 0;
        lock_edges++;
        #(lock_origin + real'(lock_edges) * period_ns - $realtime);
      end else begin
        #(period_ns / 2.0 - DRIVE_NS);
        clk_chip = 0;
        #(period_ns - period_ns / 2.0 + stretch_ns);
        stretch_ns = 0.0;
      end
    end
  end

  task automatic drive_next();
    longint next;
    next = tick + 1;
    driven_index = -1;
    driven_valid = 0;
    filler_driven = 0;
    if (started && presenting && clock_on && filler_left > 0 && next == filler_at) begin
      chip_valid = 1;
      filler_driven = 1;
      if (filler_left <= 128) begin
        chip_i = chips[filler_at - filler_left][15:8];
        chip_q = chips[filler_at - filler_left][7:0];
      end else begin
        junk_state = junk_state * 1664525 + 1013904223;
        chip_i = junk_state[31:24];
        chip_q = junk_state[23:16];
      end
    end else if (junk) begin
      junk_state = junk_state * 1664525 + 1013904223;
      chip_valid = 1;
      chip_i = junk_state[31:24];
      chip_q = junk_state[23:16];
    end else if (started && presenting && next >= present_from) begin
      if (next >= chip_count) begin
        if (!ran_out)
          fail($sformatf("the case ends at chip %0d", chip_count));
        ran_out = 1;
        chip_valid = 0;
      end else begin
        chip_valid = 1;
        if (redrawn) begin
          through_channel(next, chip_i, chip_q);
        end else begin
          chip_i = chips[next][15:8];
          chip_q = chips[next][7:0];
          if (rotate)
            turn(chip_i, chip_q);
        end
        driven_index = next;
        driven_valid = 1;
      end
    end else begin
      chip_valid = 0;
    end
  endtask

  // The front end relocked with a new carrier phase: the chip turned by that phase,
  // rounded half up and saturated to 8 bits
  function automatic logic [7:0] to_chip(input real value);
    longint whole;
    whole = longint'($floor(value + 0.5));
    if (whole > 127)
      whole = 127;
    if (whole < -128)
      whole = -128;
    return 8'(whole);
  endfunction

  task automatic turn(inout logic [7:0] part_i, inout logic [7:0] part_q);
    real value_i;
    real value_q;
    value_i = real'($signed(part_i));
    value_q = real'($signed(part_q));
    part_i = to_chip(value_i * phase_cos - value_q * phase_sin);
    part_q = to_chip(value_i * phase_sin + value_q * phase_cos);
  endtask

  // Retune to another carrier: the chip is the transmitted line through the new paths plus
  // the case's noise, turned by the retune's phase, then rounded once like chips.hex
  function automatic real part(input logic [15:0] value);
    return real'($signed(value)) * PART_STEP;
  endfunction

  task automatic through_channel(input longint index, output logic [7:0] part_i, output logic [7:0] part_q);
    real value_i;
    real value_q;
    real turned_i;
    real turned_q;
    value_i = part(noise[index][31:16]);
    value_q = part(noise[index][15:0]);
    for (int k = 0; k < PATHS; k++)
      if (index >= path_delay[k]) begin
        real sent_i;
        real sent_q;
        sent_i = part(sent[index - path_delay[k]][31:16]);
        sent_q = part(sent[index - path_delay[k]][15:0]);
        value_i += path_re[k] * sent_i - path_im[k] * sent_q;
        value_q += path_re[k] * sent_q + path_im[k] * sent_i;
      end
    turned_i = value_i;
    turned_q = value_q;
    if (rotate) begin
      turned_i = value_i * phase_cos - value_q * phase_sin;
      turned_q = value_i * phase_sin + value_q * phase_cos;
    end
    part_i = to_chip(turned_i);
    part_q = to_chip(turned_q);
    redrawn_chips++;
    redrawn_power += real'($signed(part_i)) ** 2 + real'($signed(part_q)) ** 2;
    if (turned_i >= 127.5 || turned_i < -128.5 || turned_q >= 127.5 || turned_q < -128.5)
      redrawn_clipped++;
  endtask

  // Line control

  task automatic set_filler(input longint at_chip, input longint chips_long);
    filler_at = at_chip;
    filler_left = chips_long;
    filler_fast = 0;
  endtask

  task automatic speed_filler();
    filler_fast = 1;
  endtask

  // The next rising edge comes this much later. Call it before the clock falls.
  task automatic stretch_low(input real extra_ns);
    stretch_ns = extra_ns;
  endtask

  // every chip presented from now on goes through these paths; the gains are scaled to a
  // power sum of 1, which keeps the case's chip level and SNR
  task automatic set_channel(input int delays [PATHS], input real gains_re [PATHS], input real gains_im [PATHS]);
    real power;
    power = 0.0;
    for (int k = 0; k < PATHS; k++)
      power += gains_re[k] ** 2 + gains_im[k] ** 2;
    for (int k = 0; k < PATHS; k++) begin
      path_delay[k] = delays[k];
      path_re[k] = gains_re[k] / $sqrt(power);
      path_im[k] = gains_im[k] / $sqrt(power);
    end
    if (parts_count < chip_count)
      fail("a new channel needs the case's transmitted.hex and noise.hex");
    redrawn = 1;
  endtask

  // rms a part of the chips presented through a new channel
  function automatic real redrawn_rms();
    return redrawn_chips > 0 ? $sqrt(redrawn_power / (2.0 * real'(redrawn_chips))) : 0.0;
  endfunction

  // every chip presented from now on is turned by the given phase
  task automatic set_phase(input real radians);
    rotate = 1;
    phase_cos = $cos(radians);
    phase_sin = $sin(radians);
  endtask

  // The line starts with chip 0 at the second tick from now.
  task automatic start_line();
    tick = -2;
    started = 1;
    present_from = 0;
    presenting = 1;
  endtask

  function automatic longint group_now();
    return (tick + 1) / GROUP;
  endfunction

  // New chip-domain run: chips from line group g on, after a restart
  task automatic resume_at_group(input longint group);
    run_id++;
    present_from = group * GROUP;
    presenting = 1;
  endtask

  task automatic pause();
    presenting = 0;
  endtask

  // the chip domain was reset: chips before this belong to an older run
  task automatic new_run();
    run_id++;
  endtask

  task automatic set_junk(input bit on);
    junk = on;
  endtask

  task automatic clock_stop();
    presenting = 0;
    clock_on = 0;
    run_id++;
  endtask

  task automatic clock_start();
    clock_on = 1;
  endtask

  // From the next rising edge on, a group of chips lasts exactly group_ns, so that every group
  // ends at the same phase of a clock whose period divides it
  task automatic lock_groups(input real group_ns);
    period_ns = group_ns / GROUP;
    lock_requested = 1;
  endtask

  // ticks from now until group g starts
  function automatic longint ticks_to_group(input longint group);
    return group * GROUP - (tick + 1);
  endfunction

endmodule
