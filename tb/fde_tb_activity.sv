`timescale 1ns/1ps
// Activity counters for the power study of the workload run. Sign-off's bench does not take
// this file: a run that lists it binds the counters into the pipeline units, the SRAM wrappers
// and the clock gates, and each prints its counts at the end of the run as "activity:" lines.
// Every counter samples on the rising edge, so it sees the state of the cycle that ends there.

// Cycles in which a unit holds work, counted on the ungated core clock and on the unit's own clock
module fde_tb_activity_unit #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             core_clk,
  input logic             unit_clk,
  input logic [WIDTH-1:0] busy
);

  longint unsigned core_cycles = 0;
  longint unsigned unit_edges = 0;
  longint unsigned busy_cycles [WIDTH];
  longint unsigned busy_edges [WIDTH];

  initial begin
    for (int k = 0; k < WIDTH; k++) begin
      busy_cycles[k] = 0;
      busy_edges[k] = 0;
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
    for (int k = 0; k < WIDTH; k++)
      if (busy[k])
        busy_cycles[k]++;
  end

  always @(posedge unit_clk) begin
    unit_edges++;
    for (int k = 0; k < WIDTH; k++)
      if (busy[k])
        busy_edges[k]++;
  end

  final begin
    for (int k = 0; k < WIDTH; k++)
      $display("activity: unit %s%s core_cycles %0d busy_cycles %0d unit_edges %0d busy_edges %0d", NAME,
               WIDTH > 1 ? $sformatf("[%0d]", k) : "", core_cycles, busy_cycles[k], unit_edges, busy_edges[k]);
  end

endmodule

// Accesses of one SRAM port, by the macro pins that the wrapper's flip-flops drive
module fde_tb_activity_sram #(
  parameter string PORT = "A"
) (
  input logic core_clk,
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  longint unsigned core_cycles = 0;
  longint unsigned edges = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned enabled_only = 0;

  always @(posedge core_clk)
    core_cycles++;

  always @(posedge clk) begin
    edges++;
    if (men && wen)
      writes++;
    else if (men && ren)
      reads++;
    else if (men)
      enabled_only++;
  end

  final
    $display("activity: sram %m port %s core_cycles %0d edges %0d reads %0d writes %0d enabled_only %0d", PORT,
             core_cycles, edges, reads, writes, enabled_only);

endmodule

// Enable of a clock gate: core cycles with the enable high, and the edges let through
module fde_tb_activity_gate (
  input logic core_clk,
  input logic clk,
  input logic en,
  input logic gclk
);

  longint unsigned core_cycles = 0;
  longint unsigned enabled_cycles = 0;
  longint unsigned edges = 0;
  longint unsigned enabled_edges = 0;
  longint unsigned gated_edges = 0;

  always @(posedge core_clk) begin
    core_cycles++;
    if (en)
      enabled_cycles++;
  end

  always @(posedge clk) begin
    edges++;
    if (en)
      enabled_edges++;
  end

  always @(posedge gclk)
    gated_edges++;

  final
    $display("activity: gate %m core_cycles %0d enabled_cycles %0d edges %0d enabled_edges %0d gated_edges %0d",
             core_cycles, enabled_cycles, edges, enabled_edges, gated_edges);

endmodule

// Edges of every clock root
module fde_tb_activity_clocks (
  input logic clk_core,
  input logic clk_core_m,
  input logic clk_core_g,
  input logic clk_axi_m,
  input logic clk_chip_m,
  input logic clk_sym_m,
  input logic clk_scan
);

  longint unsigned core_edges = 0;
  longint unsigned core_m_edges = 0;
  longint unsigned core_g_edges = 0;
  longint unsigned axi_edges = 0;
  longint unsigned chip_edges = 0;
  longint unsigned sym_edges = 0;
  longint unsigned scan_edges = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_core_m) core_m_edges++;
  always @(posedge clk_core_g) core_g_edges++;
  always @(posedge clk_axi_m) axi_edges++;
  always @(posedge clk_chip_m) chip_edges++;
  always @(posedge clk_sym_m) sym_edges++;
  always @(posedge clk_scan) scan_edges++;

  final
    $display("activity: clocks clk_core %0d clk_core_m %0d clk_core_g %0d clk_axi_m %0d clk_chip_m %0d clk_sym_m %0d clk_scan %0d at %0t",
             core_edges, core_m_edges, core_g_edges, axi_edges, chip_edges, sym_edges, scan_edges, $time);

endmodule

// pipeline groups
bind fde_feed fde_tb_activity_unit #(.NAME("feed")) u_activity (
  .core_clk(fde_tb.dut.clk_core_m), .unit_clk(clk),
  .busy(active || pass_q[1] != 3'd0 || pass_q[2] != 3'd0 || pass_q[3] != 3'd0 || pass_q[4] != 3'd0)
);

bind fde_fft fde_tb_activity_unit #(.NAME("fft")) u_activity (
  .core_clk(fde_tb.dut.clk_core_m), .unit_clk(clk),
  .busy(valid[1] || valid[2] || valid[3] || valid[4] || valid[5] || valid[6] || valid[7] || valid[8] || valid[9]
        || valid[10])
);

bind fde_est fde_tb_activity_unit #(.NAME("est")) u_activity (
  .core_clk(fde_tb.dut.clk_core_m), .unit_clk(clk),
  .busy(pilot_req || taps_bin || flags_q[1].valid || flags_q[2].valid || flags_q[3].valid || flags_q[4].valid
        || flags_q[5].valid || flags_q[6].valid || flags_q[7].valid || flags_q[8].valid || flags_q[9].valid
        || sweep_q != 3'd0 || sweep_h_valid)
);

bind fde_lags fde_tb_activity_unit #(.NAME("lags")) u_activity (
  .core_clk(fde_tb.dut.clk_core_m), .unit_clk(clk),
  .busy(lag_bin || flags_q[1].valid || flags_q[2].valid || flags_q[3].valid)
);

bind fde_weight fde_tb_activity_unit #(.NAME("weight")) u_activity (
  .core_clk(fde_tb.dut.clk_core_m), .unit_clk(clk),
  .busy(active || valid_q != '0)
);

bind fde_eq fde_tb_activity_unit #(.NAME("eq")) u_activity (
  .core_clk(fde_tb.dut.clk_core_m), .unit_clk(clk),
  .busy(rx_bin || inv_chip || valid_q[1] || valid_q[2] || valid_q[3] || valid_q[4] || valid_q[5] || eqw_req)
);

bind fde_scramble fde_tb_activity_unit #(.NAME("jump")) u_activity_jump (
  .core_clk(fde_tb.dut.clk_core_m), .unit_clk(clk),
  .busy(jump_busy)
);

bind fde_scramble fde_tb_activity_unit #(.NAME("pilot_gen")) u_activity_pilot (
  .core_clk(fde_tb.dut.clk_core_m), .unit_clk(clk_pipe),
  .busy(pilot_load || pilot_step)
);

bind fde_scramble fde_tb_activity_unit #(.NAME("despread_gen")) u_activity_despread (
  .core_clk(fde_tb.dut.clk_core_m), .unit_clk(clk),
  .busy(dsp_load || dsp_step)
);

bind fde_despread fde_tb_activity_unit #(.NAME("despread")) u_activity (
  .core_clk(fde_tb.dut.clk_core_m), .unit_clk(clk),
  .busy(dsp_busy)
);

bind fde_despread fde_tb_activity_unit #(.NAME("corr"), .WIDTH(fde_pkg::NUM_CODES)) u_activity_corr (
  .core_clk(fde_tb.dut.clk_core_m), .unit_clk(clk),
  .busy(pair_valid ? enable_mask : '0)
);

// SRAM ports
bind fde_sram_1p_512x32 fde_tb_activity_sram #(.PORT("A")) u_activity (
  .core_clk(fde_tb.dut.clk_core_m), .clk(clk), .men(men & ~test_mode), .wen(wen), .ren(ren)
);

bind fde_sram_1p_64x64 fde_tb_activity_sram #(.PORT("A")) u_activity (
  .core_clk(fde_tb.dut.clk_core_m), .clk(clk), .men(men & ~test_mode), .wen(wen), .ren(ren)
);

bind fde_sram_2p_512x32 fde_tb_activity_sram #(.PORT("A")) u_activity_a (
  .core_clk(fde_tb.dut.clk_core_m), .clk(a_clk), .men(a_men & ~test_mode), .wen(a_wen), .ren(a_ren)
);

bind fde_sram_2p_512x32 fde_tb_activity_sram #(.PORT("B")) u_activity_b (
  .core_clk(fde_tb.dut.clk_core_m), .clk(b_clk), .men(b_men & ~test_mode), .wen(b_wen), .ren(b_ren)
);

bind fde_sram_2p_256x32 fde_tb_activity_sram #(.PORT("A")) u_activity_a (
  .core_clk(fde_tb.dut.clk_core_m), .clk(a_clk), .men(a_men & ~test_mode), .wen(a_wen), .ren(a_ren)
);

bind fde_sram_2p_256x32 fde_tb_activity_sram #(.PORT("B")) u_activity_b (
  .core_clk(fde_tb.dut.clk_core_m), .clk(b_clk), .men(b_men & ~test_mode), .wen(b_wen), .ren(b_ren)
);

// clock gates and roots
bind fde_clock_gate fde_tb_activity_gate u_activity (
  .core_clk(fde_tb.dut.clk_core_m), .clk(clk), .en(en), .gclk(gclk)
);

bind fde fde_tb_activity_clocks u_activity (
  .clk_core(clk_core), .clk_core_m(clk_core_m), .clk_core_g(clk_core_g), .clk_axi_m(clk_axi_m),
  .clk_chip_m(clk_chip_m), .clk_sym_m(clk_sym_m), .clk_scan(clk_scan)
);
