`timescale 1ns/1ps
// Scan capture of the fde netlist, or one clk_scan edge of the RTL from the same state

module fde_scan_capture_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 40.0;

  logic clk_scan;
  logic por_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // primary inputs, held at the values of the pattern
  logic [7:0] chip_i;
  logic [7:0] chip_q;
  logic chip_valid;
  logic sym_ready;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_rready;
  logic stop_req;
  logic bist_en;
  logic [3:0] bist_sel;
  logic [8:0] bist_addr;
  logic [63:0] bist_wdata;
  logic bist_we;
  logic bist_re;

  logic [5:0] sym_i;
  logic [5:0] sym_q;
  logic [5:0] sym_code;
  logic sym_first;
  logic sym_valid;
  logic axi_awready;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic stop_ack;
  logic irq;
  logic [63:0] bist_rdata;

  fde dut (
    .clk_core(1'b0),
    .clk_axi(1'b0),
    .clk_chip(1'b0),
    .clk_sym(1'b0),
    .clk_scan(clk_scan),
    .por_n(por_n),
    .chip_i(chip_i),
    .chip_q(chip_q),
    .chip_valid(chip_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_code(sym_code),
    .sym_first(sym_first),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .stop_req(stop_req),
    .stop_ack(stop_ack),
    .irq(irq),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_rdata(bist_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string out_dir;

  task automatic apply_inputs();
    `include "scan_capture_inputs.svh"
  endtask

  // SRAM read data held at the pattern's values, the same in both runs
  task automatic force_memories();
`ifdef SCAN_CAPTURE_RTL
    `include "scan_capture_force_rtl.svh"
`else
    `include "scan_capture_force_netlist.svh"
`endif
  endtask

  task automatic write_outputs(input int fd);
    $fdisplay(fd, "output sym_i %b", sym_i);
    $fdisplay(fd, "output sym_q %b", sym_q);
    $fdisplay(fd, "output sym_code %b", sym_code);
    $fdisplay(fd, "output sym_first %b", sym_first);
    $fdisplay(fd, "output sym_valid %b", sym_valid);
    $fdisplay(fd, "output axi_awready %b", axi_awready);
    $fdisplay(fd, "output axi_wready %b", axi_wready);
    $fdisplay(fd, "output axi_bresp %b", axi_bresp);
    $fdisplay(fd, "output axi_bvalid %b", axi_bvalid);
    $fdisplay(fd, "output axi_arready %b", axi_arready);
    $fdisplay(fd, "output axi_rdata %b", axi_rdata);
    $fdisplay(fd, "output axi_rresp %b", axi_rresp);
    $fdisplay(fd, "output axi_rvalid %b", axi_rvalid);
    $fdisplay(fd, "output stop_ack %b", stop_ack);
    $fdisplay(fd, "output irq %b", irq);
    $fdisplay(fd, "output bist_rdata %b", bist_rdata);
  endtask

  initial begin
    if (!$value$plusargs("out=%s", out_dir)) begin
      $error("scan capture: no +out folder");
      $finish;
    end
    clk_scan = 0;
    por_n = 1;
    test_mode = 1;
    scan_in = '0;
    apply_inputs();
    force_memories();
  end

`ifdef SCAN_CAPTURE_RTL

  // RTL: registers deposited with the loaded state, one clk_scan edge, read back
  task automatic deposit();
    `include "scan_capture_deposit.svh"
  endtask

  task automatic read_registers(input int fd);
    `include "scan_capture_read.svh"
  endtask

  // a random state breaks what the design's assertions assume
  initial begin
    int fd;
    $assertoff(0, dut);
    scan_en = 0;
    #(PERIOD_NS / 4.0);
    deposit();
    #(PERIOD_NS / 4.0);
    fd = $fopen({out_dir, "/rtl_loaded.txt"}, "w");
    read_registers(fd);
    $fclose(fd);
    clk_scan = 1;
    #(PERIOD_NS / 2.0 - 1.0);
    fd = $fopen({out_dir, "/rtl_next.txt"}, "w");
    read_registers(fd);
    write_outputs(fd);
    $fclose(fd);
    $display("SCAN CAPTURE RTL DONE");
    $finish;
  end

`else

  // Netlist: load through the chains, one capture edge, unload
  int length [CHAINS];
  string load_stream [CHAINS];
  string unload_stream [CHAINS];
  int load_edges;
  int unload_edges;
  int shift_errors;
  string captured [CHAINS];

  task automatic read_streams();
    int fd;
    int chain;
    int count;
    string word;
    fd = $fopen({out_dir, "/streams.txt"}, "r");
    if (fd == 0) begin
      $error("scan capture: no streams file");
      $finish;
    end
    count = $fscanf(fd, "%s %d %d", word, load_edges, unload_edges);
    if (count != 3 || word != "edges") begin
      $error("scan capture: streams file does not start with its edge counts");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      count = $fscanf(fd, "%s %d", word, chain);
      if (count != 2 || word != "chain" || chain != i) begin
        $error("scan capture: streams file has no line for chain %0d", i);
        $finish;
      end
      count = $fscanf(fd, "%d %s %s", length[i], load_stream[i], unload_stream[i]);
      if (count != 3 || load_stream[i].len() != load_edges || unload_stream[i].len() != unload_edges) begin
        $error("scan capture: streams of chain %0d do not fit the edge counts", i);
        $finish;
      end
    end
    $fclose(fd);
  endtask

  function automatic logic stream_bit(string stream, int index);
    return stream[index] == "1" ? 1'b1 : 1'b0;
  endfunction

  function automatic byte level(logic value);
    case (value)
      1'b0: return "0";
      1'b1: return "1";
      1'bz: return "z";
      default: return "x";
    endcase
  endfunction

  // scan_out shows the bit that entered length edges before
  task automatic check_shift(string phase, string stream, int chain, int edges);
    logic expected;
    if (edges < length[chain])
      return;
    expected = stream_bit(stream, edges - length[chain]);
    if (scan_out[chain] !== expected) begin
      shift_errors++;
      if (shift_errors <= 20)
        $display("scan capture: %s shift, chain %0d after %0d edges shows %b, expected %b", phase, chain,
                 edges, scan_out[chain], expected);
    end
  endtask

  task automatic pulse_clock();
    clk_scan = 1;
    #(PERIOD_NS / 2.0);
    clk_scan = 0;
  endtask

  // scan_in changes at the falling edge, scan_out is sampled 1 ns before the rising one
  initial begin
    int fd;
    shift_errors = 0;
    scan_en = 1;
    #(PERIOD_NS / 2.0);
    read_streams();

    for (int edges = 0; edges < load_edges; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(load_stream[chain], edges);
      #(PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        check_shift("load", load_stream[chain], chain, edges);
      #(1.0);
      pulse_clock();
    end

    scan_en = 0;
    #(PERIOD_NS / 2.0);
    pulse_clock();
    #(PERIOD_NS / 2.0 - 1.0);
    fd = $fopen({out_dir, "/netlist_outputs.txt"}, "w");
    write_outputs(fd);
    $fclose(fd);
    #(1.0);
    scan_en = 1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      captured[chain] = "";
      for (int position = 0; position < length[chain]; position++)
        captured[chain] = {captured[chain], "?"};
    end
    for (int edges = 0; edges < unload_edges; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(unload_stream[chain], edges);
      #(PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges < length[chain])
          captured[chain][length[chain] - 1 - edges] = level(scan_out[chain]);
        else
          check_shift("unload", unload_stream[chain], chain, edges);
      end
      #(1.0);
      pulse_clock();
    end

    fd = $fopen({out_dir, "/unload.txt"}, "w");
    for (int chain = 0; chain < CHAINS; chain++)
      $fdisplay(fd, "chain %0d %0d %s", chain, length[chain], captured[chain]);
    $fclose(fd);
    $display("scan capture: %0d load edges, 1 capture edge, %0d unload edges, %0d shift mismatches",
             load_edges, unload_edges, shift_errors);
    if (shift_errors == 0)
      $display("SCAN CAPTURE NETLIST DONE");
    else
      $error("SCAN CAPTURE SHIFT FAIL: %0d mismatches", shift_errors);
    $finish;
  end

`endif

endmodule
