`timescale 1ns/1ps
// Port trace of fde for scripts/trace_compare.py, bound into the design and written to +trace_file=PATH

module fde_tb_trace (
  input logic        clk_core,
  input logic        clk_axi,
  input logic        clk_chip,
  input logic        clk_sym,
  input logic        clk_scan,
  input logic        test_mode,
  input logic [63:0] bist_rdata,
  input logic        axi_awready,
  input logic        axi_wready,
  input logic [1:0]  axi_bresp,
  input logic        axi_bvalid,
  input logic        axi_arready,
  input logic [31:0] axi_rdata,
  input logic [1:0]  axi_rresp,
  input logic        axi_rvalid,
  input logic        stop_ack,
  input logic        irq,
  input logic [5:0]  sym_i,
  input logic [5:0]  sym_q,
  input logic [5:0]  sym_code,
  input logic        sym_first,
  input logic        sym_valid,
  input logic [15:0] scan_out
);

  localparam int CORE = 0;
  localparam int AXI = 1;
  localparam int CHIP = 2;
  localparam int SYM = 3;
  localparam int SCAN = 4;
  localparam int TEST = 5;
  localparam int GROUPS = 6;

  int file = 0;
  string names [GROUPS] = '{"core", "axi", "chip", "sym", "scan", "test"};
  longint unsigned rises [GROUPS];
  longint unsigned falls [GROUPS];
  realtime last_edge [GROUPS];
  string last_values [GROUPS];
  bit written [GROUPS];

  // Header: the ports of each group in the order of its records
  initial begin
    string path;
    for (int g = 0; g < GROUPS; g++) begin
      rises[g] = 0;
      falls[g] = 0;
      last_edge[g] = 0;
      last_values[g] = "";
      written[g] = 0;
    end
    if ($value$plusargs("trace_file=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $display("BENCH FAIL trace: cannot open %s", path);
      $fdisplay(file, "ports core clk_core bist_rdata");
      $fdisplay(file, "ports axi clk_axi axi_awready axi_wready axi_bresp axi_bvalid axi_arready axi_rdata axi_rresp axi_rvalid stop_ack irq");
      $fdisplay(file, "ports chip clk_chip");
      $fdisplay(file, "ports sym clk_sym sym_i sym_q sym_code sym_first sym_valid");
      $fdisplay(file, "ports scan clk_scan scan_out");
      $fdisplay(file, "ports test clk_scan bist_rdata axi_awready axi_wready axi_bresp axi_bvalid axi_arready axi_rdata axi_rresp axi_rvalid stop_ack irq sym_i sym_q sym_code sym_first sym_valid scan_out");
    end
  end

  function automatic string core_values();
    return $sformatf("%h", bist_rdata);
  endfunction

  function automatic string axi_values();
    return $sformatf("%h %h %h %h %h %h %h %h %h %h", axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready,
                     axi_rdata, axi_rresp, axi_rvalid, stop_ack, irq);
  endfunction

  function automatic string sym_values();
    return $sformatf("%h %h %h %h %h", sym_i, sym_q, sym_code, sym_first, sym_valid);
  endfunction

  function automatic string scan_values();
    return $sformatf("%h", scan_out);
  endfunction

  function automatic string values_of(input int group);
    case (group)
      CORE: return core_values();
      AXI: return axi_values();
      SYM: return sym_values();
      SCAN: return scan_values();
      TEST: return {core_values(), " ", axi_values(), " ", sym_values(), " ", scan_values()};
      default: return "";
    endcase
  endfunction

  // One record per edge whose values differ from the group's last record. The
  // edge's own process reads the ports before any register behind them takes
  // the edge, so a record holds the values that a receiver captures there.
  task automatic sample(input int group, input bit rising);
    string values;
    if (rising)
      rises[group]++;
    else
      falls[group]++;
    last_edge[group] = $realtime;
    if (file == 0)
      return;
    values = values_of(group);
    if (!written[group] || values != last_values[group]) begin
      $fdisplay(file, "%s %0d %s %0.3f %s", names[group], rises[group], rising ? "r" : "f", $realtime, values);
      last_values[group] = values;
      written[group] = 1;
    end
  endtask

  // Edges of each domain's port clock
  always @(posedge clk_core) sample(CORE, 1);
  always @(negedge clk_core) sample(CORE, 0);
  always @(posedge clk_axi) sample(AXI, 1);
  always @(negedge clk_axi) sample(AXI, 0);
  always @(posedge clk_chip) sample(CHIP, 1);
  always @(negedge clk_chip) sample(CHIP, 0);
  always @(posedge clk_sym) sample(SYM, 1);
  always @(negedge clk_sym) sample(SYM, 0);
  always @(posedge clk_scan) sample(SCAN, 1);
  always @(negedge clk_scan) sample(SCAN, 0);

  // In test mode every domain runs on clk_scan
  always @(posedge clk_scan) if (test_mode === 1'b1) sample(TEST, 1);
  always @(negedge clk_scan) if (test_mode === 1'b1) sample(TEST, 0);

  // Edge counts close the trace, so that a cut-off run shows as one
  final begin
    if (file != 0) begin
      for (int g = 0; g < GROUPS; g++)
        $fdisplay(file, "end %s %0d %0d %0.3f", names[g], rises[g], falls[g], last_edge[g]);
      $fclose(file);
    end
  end

endmodule

bind fde fde_tb_trace u_trace (
  .clk_core(clk_core), .clk_axi(clk_axi), .clk_chip(clk_chip), .clk_sym(clk_sym), .clk_scan(clk_scan),
  .test_mode(test_mode), .bist_rdata(bist_rdata), .axi_awready(axi_awready), .axi_wready(axi_wready),
  .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid), .axi_arready(axi_arready), .axi_rdata(axi_rdata),
  .axi_rresp(axi_rresp), .axi_rvalid(axi_rvalid), .stop_ack(stop_ack), .irq(irq), .sym_i(sym_i), .sym_q(sym_q),
  .sym_code(sym_code), .sym_first(sym_first), .sym_valid(sym_valid), .scan_out(scan_out)
);
