`timescale 1ns/1ps
// Scheduler probe for the withdraw and pilot_stop runs. The bench judges the ports; this file
// shows from inside that a run reached its case. Sign-off's bench does not take it, since it
// reaches into the design: a run that lists it binds the probe into the scheduler.

module fde_tb_probe
  import fde_pkg::*;
(
  input logic       clk,
  input logic       stop_hold,
  input logic       core_idle,
  input logic       turned,
  input logic       pass_start,
  input logic [2:0] pass_type,
  input logic       pipe_en,
  input logic [9:0] window,
  input logic [9:0] target,
  input logic [8:0] target_code,
  input logic [8:0] status_code,
  input logic       pilot_held,
  input logic [9:0] pilot_window,
  input logic [8:0] pilot_code,
  input logic       jump_held,
  input logic [9:0] jump_window,
  input logic [8:0] jump_held_code
);

  // string literals of unequal length in a conditional are padded to the longer one
  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  string test;
  initial begin
    test = "";
    if ($value$plusargs("test=%s", test))
      ;
  end

  // Halts. A halt that starts on a clk_axi edge at which stop_pending falls lasts one core
  // cycle, and the stop controller never sees it (review R11-1).
  logic idle_before = 0;
  logic hold_before = 0;
  realtime halt_time = 0;
  longint unsigned halt_cycle = 0;
  bit halt_on_axi = 0;
  bit halt_with_fall = 0;
  int unseen_halts = 0;
  longint unsigned unseen_cycle = 0;

  always @(posedge clk) begin
    realtime edge_time;
    edge_time = $realtime;
    #(0.5);
    if (core_idle && !idle_before) begin
      halt_time = edge_time;
      halt_cycle = fde_tb.core_cycle;
      halt_on_axi = fde_tb.axi_edge_time == edge_time;
      halt_with_fall = hold_before && !stop_hold;
    end
    if (!core_idle && idle_before) begin
      $display("probe: halt at cycle %0d, %s, window %0d, core_idle high %0.3f ns, stop_pending %s", halt_cycle,
               pick(halt_on_axi, "on a clk_axi edge", "between clk_axi edges"), window, edge_time - halt_time,
               pick(halt_with_fall, "fell at that edge", "held"));
      if (halt_on_axi && halt_with_fall && edge_time - halt_time < 1.5 * fde_tb.core_period_ns) begin
        unseen_halts++;
        unseen_cycle = halt_cycle;
      end
    end
    idle_before = core_idle;
    hold_before = stop_hold;
  end

  // Turns counted after a stop. The restart window must get a pilot pass of its own after
  // them (review R11-6); the case is a pilot pass held from before the stop for the same
  // window index.
  bit after_turns = 0;
  bit pilot_after = 0;
  int turn_count = 0;
  int held_cases = 0;
  int missing_passes = 0;

  always @(posedge clk) begin
    if (turned) begin
      turn_count++;
      after_turns = 1;
      pilot_after = 0;
      $display("probe: turns counted at cycle %0d with window %0d, pilot pass held %b for window %0d code %0d, jump state held %b for window %0d code %0d",
               fde_tb.core_cycle, window, pilot_held, pilot_window, pilot_code, jump_held, jump_window,
               jump_held_code);
      if (pilot_held && pilot_window == window)
        held_cases++;
    end
    if (after_turns && pass_start && pipe_en && pass_type == PASS_PILOT) begin
      $display("probe: pilot pass for window %0d code %0d at cycle %0d", target, target_code, fde_tb.core_cycle);
      if (target == window)
        pilot_after = 1;
    end
    if (after_turns && pass_start && pipe_en && pass_type == PASS_RX) begin
      $display("probe: received pass of the restart window %0d, code %0d, at cycle %0d, %s", window, status_code,
               fde_tb.core_cycle, pick(pilot_after, "after a pilot pass of its own", "with no pilot pass since the stop"));
      if (!pilot_after)
        missing_passes++;
      after_turns = 0;
    end
  end

  final begin
    if (test == "withdraw") begin
      $display("probe: %0d halt%s unseen by the stop controller%s", unseen_halts, pick(unseen_halts == 1, "", "s"),
               pick(unseen_halts > 0, $sformatf(", the last at cycle %0d", unseen_cycle), ""));
      if (unseen_halts != 1)
        $display("BENCH FAIL probe: the withdrawals met the halt edge %0d times, expected once", unseen_halts);
    end
    if (test == "pilot_stop") begin
      $display("probe: %0d stops counted turns, %0d with the restart window's pilot pass held from before the stop, %0d restart windows without a pilot pass of their own",
               turn_count, held_cases, missing_passes);
      if (held_cases == 0)
        $display("BENCH FAIL probe: no stop held a pilot pass from before the stop for the restart window's index");
      if (missing_passes != 0)
        $display("BENCH FAIL probe: %0d restart windows took a pilot pass made before the stop", missing_passes);
    end
  end

endmodule

bind fde_sched fde_tb_probe u_probe (
  .clk(clk), .stop_hold(stop_hold), .core_idle(core_idle), .turned(turned), .pass_start(pass_start),
  .pass_type(pass_type), .pipe_en(pipe_en), .window(window), .target(target), .target_code(target_code),
  .status_code(status_code), .pilot_held(pilot_held), .pilot_window(pilot_window), .pilot_code(pilot_code),
  .jump_held(jump_held), .jump_window(jump_window), .jump_held_code(jump_held_code)
);
