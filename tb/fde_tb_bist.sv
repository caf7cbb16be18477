`timescale 1ns/1ps
// BIST port driver: writes and reads every macro at the specified read latency

module fde_tb_bist (
  input  logic        clk_core,
  input  logic        sample,
  input  logic        check_x,
  output logic        bist_en,
  output logic [3:0]  bist_sel,
  output logic [8:0]  bist_addr,
  output logic [63:0] bist_wdata,
  output logic        bist_we,
  output logic        bist_re,
  input  logic [63:0] bist_rdata
);

  localparam real DRIVE_NS = 1.0;
  localparam int LATENCY = 4;

  int errors;
  int words_checked;

  initial begin
    errors = 0;
    words_checked = 0;
    bist_en = 0;
    bist_sel = 0;
    bist_addr = 0;
    bist_wdata = 0;
    bist_we = 0;
    bist_re = 0;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL bist @%0t: %s", $time, text);
  endtask

  always @(posedge sample)
    if (check_x && bist_en && $isunknown(bist_rdata))
      fail("unknown bist_rdata");

  task automatic drive_point();
    @(posedge clk_core);
    #(DRIVE_NS);
  endtask

  function automatic int depth(input int select);
    case (select)
      1: return 256;
      2, 3: return 64;
      default: return 512;
    endcase
  endfunction

  function automatic logic [63:0] width_mask(input int select);
    return (select == 2 || select == 3) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;
  endfunction

  // every neighbouring pair of addresses differs, so a read one edge early or late shows
  function automatic logic [63:0] pattern(input int select, input int address, input int pass);
    logic [63:0] value;
    value = {32'(address * 32'h9E37_79B9 + select * 32'h7F4A_7C15), 32'(address ^ (select << 12) ^ 32'h5A5A_0000)};
    value = value ^ {value[31:0], value[63:32]} ^ 64'(address);
    if (pass[0])
      value = ~value;
    return value;
  endfunction

  task automatic enter();
    drive_point();
    bist_en = 1;
    repeat (32)
      drive_point();
  endtask

  task automatic leave();
    drive_point();
    bist_we = 0;
    bist_re = 0;
    bist_en = 0;
  endtask

  // Writes every word, then reads them back one a cycle. Read k is sampled at
  // edge e + k and must show on bist_rdata from edge e + k + 4 on, not before.
  task automatic test_macro(input int select, input int pass);
    int words;
    logic [63:0] mask;
    logic [63:0] expected [512];
    int checks_left;

    words = depth(select);
    mask = width_mask(select);

    for (int address = 0; address < words; address++) begin
      drive_point();
      bist_sel = 4'(select);
      bist_addr = 9'(address);
      bist_wdata = pattern(select, address, pass);
      bist_we = 1;
      bist_re = 0;
    end
    drive_point();
    bist_we = 0;
    bist_wdata = '0;
    repeat (2)
      drive_point();

    for (int address = 0; address < words; address++)
      expected[address] = pattern(select, address, pass) & mask;

    fork
      begin
        for (int address = 0; address < words; address++) begin
          bist_addr = 9'(address);
          bist_re = 1;
          drive_point();
        end
        bist_re = 0;
      end
      begin
        // sample before edge e + k is the value after edge e + k - 1
        @(posedge sample);
        for (int step = 1; step < words + LATENCY + 6; step++) begin
          int read;
          @(posedge sample);
          read = step - LATENCY - 1;
          if (read >= 0) begin
            int shown;
            shown = read < words ? read : words - 1;
            if (bist_rdata !== expected[shown])
              fail($sformatf("macro %0d word %0d read %016x, expected %016x", select, shown, bist_rdata,
                             expected[shown]));
            else if (read < words)
              words_checked++;
          end else if (read == -1 && (pass > 0 || select > 0)) begin
            // one edge before the first read's data: still the previous macro's last word
            if (bist_rdata === expected[0])
              fail($sformatf("macro %0d read data early", select));
          end
        end
      end
    join
  endtask

  task automatic test_all();
    for (int pass = 0; pass < 2; pass++)
      for (int select = 0; select < 8; select++)
        test_macro(select, pass);
  endtask

  // select no macro, so that every macro's own port is in use while bist_en stays high
  task automatic park();
    drive_point();
    bist_sel = 4'hF;
    bist_we = 0;
    bist_re = 0;
  endtask

  // Reads every word of one macro, one a cycle, at the same latency as test_macro
  task automatic read_macro(input int select, output logic [63:0] data [512]);
    int words;
    words = depth(select);
    for (int address = 0; address < 512; address++)
      data[address] = '0;

    drive_point();
    bist_sel = 4'(select);
    bist_we = 0;
    bist_re = 0;
    repeat (2)
      drive_point();

    fork
      begin
        for (int address = 0; address < words; address++) begin
          bist_addr = 9'(address);
          bist_re = 1;
          drive_point();
        end
        bist_re = 0;
      end
      begin
        @(posedge sample);
        for (int step = 1; step <= words + LATENCY; step++) begin
          int read;
          @(posedge sample);
          read = step - LATENCY - 1;
          if (read >= 0)
            data[read] = bist_rdata;
        end
      end
    join
  endtask

  // every word still holds the pattern of the last test_all pass
  task automatic check_kept(input int pass, input string what);
    logic [63:0] data [512];
    int wrong;
    for (int select = 0; select < 8; select++) begin
      read_macro(select, data);
      wrong = 0;
      for (int address = 0; address < depth(select); address++)
        if (data[address] !== (pattern(select, address, pass) & width_mask(select))) begin
          wrong++;
          if (wrong <= 2)
            fail($sformatf("%s: macro %0d word %0d reads %016x, expected %016x", what, select, address,
                           data[address], pattern(select, address, pass) & width_mask(select)));
        end
      if (wrong > 2)
        fail($sformatf("%s: macro %0d has %0d words changed", what, select, wrong));
    end
  endtask

endmodule
