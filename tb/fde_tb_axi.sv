`timescale 1ns/1ps
// AXI4-Lite manager and port monitor for the register file

module fde_tb_axi (
  input  logic        clk_axi,
  input  logic        sample,
  input  logic        mid_sample,
  input  logic        por_n,
  input  logic        check_x,
  output logic [11:0] axi_awaddr,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [11:0] axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  localparam real DRIVE_NS = 1.0;

  int errors;
  longint unsigned cycle;
  longint unsigned b_cycle;
  longint unsigned r_cycle;
  longint unsigned aw_cycle;
  longint unsigned ar_cycle;
  int writes_open;
  int reads_open;
  bit b_held;
  bit r_held;
  logic [1:0] b_resp_held;
  logic [31:0] r_data_held;
  logic [1:0] r_resp_held;
  int por_low_samples;
  int bready_delay_max;
  int rready_delay_max;
  int unsigned delay_state;
  logic [40:0] mid_outputs;
  bit mid_valid;

  initial begin
    errors = 0;
    cycle = 0;
    b_cycle = 0;
    r_cycle = 0;
    aw_cycle = 0;
    ar_cycle = 0;
    writes_open = 0;
    reads_open = 0;
    b_held = 0;
    r_held = 0;
    b_resp_held = 0;
    r_data_held = 0;
    r_resp_held = 0;
    por_low_samples = 0;
    bready_delay_max = 0;
    rready_delay_max = 0;
    delay_state = 32'h1234_5678;
    mid_outputs = '0;
    mid_valid = 0;
    axi_awaddr = 0;
    axi_awvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = 0;
    axi_arvalid = 0;
    axi_rready = 0;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL axi @%0t: %s", $time, text);
  endtask

  function automatic int next_delay(input int limit);
    delay_state = delay_state * 1103515245 + 12345;
    if (limit <= 0)
      return 0;
    return int'((delay_state >> 16) % (limit + 1));
  endfunction

  task automatic drive_point();
    @(posedge clk_axi);
    #(DRIVE_NS);
  endtask

  // Edge count and port monitor, just before each rising edge

  always @(posedge clk_axi)
    cycle <= cycle + 1;

  function automatic logic [40:0] port_outputs();
    return {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
  endfunction

  // Outputs leave registers on the rising edge, so none may move in the second half
  // of a cycle. por_n clears them at any time, so a cycle that it cuts is not judged.
  always @(posedge mid_sample) begin
    mid_outputs = port_outputs();
    mid_valid = por_n && check_x;
  end

  always @(negedge por_n)
    mid_valid = 0;

  always @(posedge sample) begin
    if (check_x && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("unknown valid or ready output");
    if (mid_valid && por_n && port_outputs() !== mid_outputs)
      fail($sformatf("register port outputs moved in the second half of a cycle, %011x to %011x", mid_outputs,
                     port_outputs()));
    mid_valid = 0;

    if (!por_n)
      por_low_samples++;
    else
      por_low_samples = 0;

    // no transfer while the register port is in reset
    if (por_low_samples >= 2 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail("ready or valid high while por_n is low");

    if (por_n) begin
      if (b_held && !(axi_bvalid && axi_bresp == b_resp_held))
        fail("B response changed before bready");
      if (r_held && !(axi_rvalid && axi_rdata == r_data_held && axi_rresp == r_resp_held))
        fail("R data changed before rready");
      if (axi_bvalid && writes_open == 0)
        fail("bvalid without an open write");
      if (axi_rvalid && reads_open == 0)
        fail("rvalid without an open read");
      if (axi_bvalid && axi_bresp != 2'd0 && axi_bresp != 2'd2)
        fail($sformatf("bresp %0d is neither OKAY nor SLVERR", axi_bresp));
      if (axi_rvalid && axi_rresp != 2'd0 && axi_rresp != 2'd2)
        fail($sformatf("rresp %0d is neither OKAY nor SLVERR", axi_rresp));
    end

    b_held = por_n && axi_bvalid && !axi_bready;
    b_resp_held = axi_bresp;
    r_held = por_n && axi_rvalid && !axi_rready;
    r_data_held = axi_rdata;
    r_resp_held = axi_rresp;

    if (!por_n) begin
      writes_open = 0;
      reads_open = 0;
    end else begin
      if (axi_awvalid && axi_awready)
        writes_open++;
      if (axi_bvalid && axi_bready)
        writes_open--;
      if (axi_arvalid && axi_arready)
        reads_open++;
      if (axi_rvalid && axi_rready)
        reads_open--;
    end
  end

  // Write: address and data together, valid held until ready.
  // A write cut by por_n returns ok = 0.
  task automatic run_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit ok);
    bit address_done;
    bit data_done;
    int wait_count;

    ok = 0;
    response = 2'd3;
    drive_point();
    if (!por_n)
      return;
    axi_awaddr = address;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1;
    address_done = 0;
    data_done = 0;
    wait_count = 0;

    while (!(address_done && data_done)) begin
      @(posedge sample);
      if (!por_n) begin
        #0.3;
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
      if (axi_awvalid && axi_awready) begin
        address_done = 1;
        aw_cycle = cycle + 1;
      end
      if (axi_wvalid && axi_wready)
        data_done = 1;
      drive_point();
      if (address_done)
        axi_awvalid = 0;
      if (data_done)
        axi_wvalid = 0;
      wait_count++;
      if (wait_count > 4000) begin
        fail($sformatf("write to 0x%03x not accepted", address));
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
    end

    // response, with an optional late bready
    repeat (next_delay(bready_delay_max))
      drive_point();
    axi_bready = 1;
    wait_count = 0;
    forever begin
      @(posedge sample);
      if (!por_n) begin
        #0.3;
        axi_bready = 0;
        return;
      end
      if (axi_bvalid && axi_bready)
        break;
      wait_count++;
      if (wait_count > 4000) begin
        fail($sformatf("no write response for 0x%03x", address));
        return;
      end
    end
    response = axi_bresp;
    b_cycle = cycle + 1;
    drive_point();
    axi_bready = 0;
    ok = 1;
  endtask

  task automatic run_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit ok);
    int wait_count;

    ok = 0;
    data = 0;
    response = 2'd3;
    drive_point();
    if (!por_n)
      return;
    axi_araddr = address;
    axi_arvalid = 1;
    wait_count = 0;
    forever begin
      @(posedge sample);
      if (!por_n) begin
        #0.3;
        axi_arvalid = 0;
        return;
      end
      if (axi_arvalid && axi_arready)
        break;
      wait_count++;
      if (wait_count > 4000) begin
        fail($sformatf("read of 0x%03x not accepted", address));
        axi_arvalid = 0;
        return;
      end
    end
    ar_cycle = cycle + 1;
    drive_point();
    axi_arvalid = 0;

    repeat (next_delay(rready_delay_max))
      drive_point();
    axi_rready = 1;
    wait_count = 0;
    forever begin
      @(posedge sample);
      if (!por_n) begin
        #0.3;
        axi_rready = 0;
        return;
      end
      if (axi_rvalid && axi_rready)
        break;
      wait_count++;
      if (wait_count > 4000) begin
        fail($sformatf("no read data for 0x%03x", address));
        return;
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    r_cycle = cycle + 1;
    drive_point();
    axi_rready = 0;
    ok = 1;
  endtask

  // One process runs every write and one every read, so that callers stay small

  int writes_asked;
  int writes_done;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_response;
  bit write_ok;
  int reads_asked;
  int reads_done;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_ok;

  initial begin
    writes_asked = 0;
    writes_done = 0;
    reads_asked = 0;
    reads_done = 0;
    write_address = 0;
    write_data = 0;
    write_strobe = 0;
    write_response = 0;
    write_ok = 0;
    read_address = 0;
    read_data = 0;
    read_response = 0;
    read_ok = 0;
  end

  initial forever begin
    wait (writes_asked != writes_done);
    run_write(write_address, write_data, write_strobe, write_response, write_ok);
    writes_done++;
  end

  initial forever begin
    wait (reads_asked != reads_done);
    run_read(read_address, read_data, read_response, read_ok);
    reads_done++;
  end

  task automatic write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit ok);
    wait (writes_asked == writes_done);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    writes_asked++;
    wait (writes_asked == writes_done);
    response = write_response;
    ok = write_ok;
  endtask

  task automatic read_full(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit ok);
    wait (reads_asked == reads_done);
    read_address = address;
    reads_asked++;
    wait (reads_asked == reads_done);
    data = read_data;
    response = read_response;
    ok = read_ok;
  endtask

  // Plain accesses that expect OKAY

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit ok;
    write_full(address, data, 4'hF, response, ok);
    if (!ok)
      fail($sformatf("write to 0x%03x did not complete", address));
    else if (response != 2'd0)
      fail($sformatf("write to 0x%03x answered %0d", address, response));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit ok;
    read_full(address, data, response, ok);
    if (!ok)
      fail($sformatf("read of 0x%03x did not complete", address));
    else if (response != 2'd0)
      fail($sformatf("read of 0x%03x answered %0d", address, response));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03x read 0x%08x, expected 0x%08x", what, address, data, expected));
  endtask

endmodule
