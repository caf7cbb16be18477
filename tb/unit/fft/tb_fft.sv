`ifndef FWD
`define FWD fde_pkg::FWD_SHIFT
`endif
`ifndef INV
`define INV fde_pkg::INV_SHIFT
`endif
`ifndef LAG
`define LAG fde_pkg::LAG_SHIFT
`endif
`ifndef TAPS
`define TAPS fde_pkg::TAPS_SHIFT
`endif
module tb_fft;
  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = ~clk;

  logic in_valid = 0; logic [2:0] in_pass = 0; logic [8:0] in_index = 0; logic [31:0] in_data = 0;
  logic out_valid; logic [2:0] out_pass; logic [8:0] out_tag; logic [31:0] out_data;
  logic dl256_wr_req, dl256_rd_req; logic [7:0] dl256_wr_addr, dl256_rd_addr; logic [31:0] dl256_wr_data, dl256_rd_data;
  logic dl128_req, dl128_we, dl64_req, dl64_we; logic [5:0] dl128_addr, dl64_addr;
  logic [63:0] dl128_wdata, dl128_rdata, dl64_wdata, dl64_rdata;

  logic pipe_en = 1'b1;
  logic test_mode = 1'b0;

  fde_fft #(.FORWARD_SHIFT(`FWD), .INVERSE_SHIFT(`INV), .LAG_SHIFT(`LAG), .TAPS_SHIFT(`TAPS)) dut (.*);

  // delay-line memories: the wrappers around the kit's SRAM models
  fde_sram_2p_256x32 u_dl256 (
    .a_clk(clk), .a_rst_n(rst_n), .a_port_en(pipe_en), .a_req(dl256_wr_req), .a_we(1'b1), .a_addr(dl256_wr_addr), .a_wdata(dl256_wr_data),
    .a_wmask('1), .a_rdata(),
    .b_clk(clk), .b_rst_n(rst_n), .b_port_en(pipe_en), .b_req(dl256_rd_req), .b_we(1'b0), .b_addr(dl256_rd_addr), .b_wdata('0),
    .b_wmask('0), .b_rdata(dl256_rd_data),
    .test_mode(1'b0), .bist_en(1'b0), .bist_we(1'b0), .bist_re(1'b0), .bist_addr('0), .bist_wdata('0));
  fde_sram_1p_64x64 u_dl128 (.clk, .rst_n, .test_mode(1'b0), .port_en(pipe_en), .req(dl128_req), .we(dl128_we), .addr(dl128_addr),
    .wdata(dl128_wdata), .wmask('1), .rdata(dl128_rdata), .bist_en(1'b0), .bist_we(1'b0), .bist_re(1'b0),
    .bist_addr('0), .bist_wdata('0));
  fde_sram_1p_64x64 u_dl64 (.clk, .rst_n, .test_mode(1'b0), .port_en(pipe_en), .req(dl64_req), .we(dl64_we), .addr(dl64_addr),
    .wdata(dl64_wdata), .wmask('1), .rdata(dl64_rdata), .bist_en(1'b0), .bist_we(1'b0), .bist_re(1'b0),
    .bist_addr('0), .bist_wdata('0));

  localparam int MAXS = 100000;
  logic [31:0] s_valid [MAXS]; logic [31:0] s_pass [MAXS]; logic [31:0] s_index [MAXS]; logic [31:0] s_data [MAXS];
  logic [31:0] e_pass [MAXS]; logic [31:0] e_tag [MAXS]; logic [31:0] e_data [MAXS];
  int n_stim, n_exp, k, errors, cycle, latency, pass_no, starts [$];
  string dir;
  bit xgap;

  initial begin
    int fh, r;
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    xgap = $test$plusargs("xgap");
    fh = $fopen({dir, "/stim.hex"}, "r");
    if (fh == 0) $fatal(1, "no stim.hex");
    n_stim = 0;
    while (!$feof(fh)) begin
      r = $fscanf(fh, "%h %h %h %h\n", s_valid[n_stim], s_pass[n_stim], s_index[n_stim], s_data[n_stim]);
      if (r == 4) n_stim++;
    end
    $fclose(fh);
    fh = $fopen({dir, "/expect.hex"}, "r");
    if (fh == 0) $fatal(1, "no expect.hex");
    n_exp = 0;
    while (!$feof(fh)) begin
      r = $fscanf(fh, "%h %h %h\n", e_pass[n_exp], e_tag[n_exp], e_data[n_exp]);
      if (r == 3) n_exp++;
    end
    $fclose(fh);
    if (n_stim == 0 || n_exp == 0) $fatal(1, "empty vectors");
    $display("stimulus %0d cycles, %0d expected outputs", n_stim, n_exp);
    repeat (3) @(posedge clk);
    rst_n = 1;
  end

  // drive one stimulus line a cycle, check every output
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown(out_valid) || $isunknown(out_pass)) begin
        errors++; $display("ERROR: cycle %0d: unknown out_valid or out_pass", cycle);
      end
      if (out_valid === 1'b1 && ($isunknown(out_tag) || $isunknown(out_data))) begin
        errors++; $display("ERROR: cycle %0d: unknown tag or data on a valid output", cycle);
      end
      if (out_valid) begin
        if (k >= n_exp) begin
          errors++;
          $display("ERROR: cycle %0d: unexpected output tag %0d", cycle, out_tag);
        end else begin
          if (out_tag == 0 && out_pass == e_pass[k][2:0]) begin
            int l;
            l = cycle - starts.pop_front();
            if (latency < 0) latency = l;
            else if (l != latency) begin errors++; $display("ERROR: latency %0d, first pass had %0d", l, latency); end
          end
          if (out_pass !== e_pass[k][2:0] || out_tag !== e_tag[k][8:0] || out_data !== e_data[k]) begin
            errors++;
            if (errors < 20) $display("ERROR: cycle %0d output %0d: got pass %0d tag %0d data %08x, expected pass %0d tag %0d data %08x",
              cycle, k, out_pass, out_tag, out_data, e_pass[k], e_tag[k], e_data[k]);
          end
        end
        k++;
      end else if (out_pass != 0) begin
        errors++; $display("ERROR: cycle %0d: pass code on an invalid output", cycle);
      end
      if (cycle < n_stim) begin
        in_valid <= s_valid[cycle][0];
        in_pass <= s_pass[cycle][2:0];
        in_index <= s_index[cycle][8:0];
        in_data <= s_data[cycle];
        if (xgap && !s_valid[cycle][0]) begin
          in_pass <= 'x;
          in_index <= 'x;
          in_data <= 'x;
        end
        if (s_valid[cycle][0] && s_index[cycle] == 0) starts.push_back(cycle + 1);
      end else begin
        in_valid <= 0; in_pass <= 0;
      end
      cycle++;
      if (cycle == n_stim + 10) begin
        if (k != n_exp) begin errors++; $display("ERROR: %0d outputs, expected %0d", k, n_exp); end
        $display("latency L = %0d cycles from in_index 0 to the first output of the pass", latency);
        if (errors) $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS: %0d outputs bit-exact", k);
        $finish;
      end
    end
  end
  initial begin latency = -1; k = 0; errors = 0; cycle = 0; end

  // The kit's 2P model does not flag a write and a read of one word in the
  // same cycle, so the macro pins are watched here.
  always @(posedge clk) begin
    if (rst_n && u_dl256.u_macro.A_MEN && u_dl256.u_macro.B_MEN && u_dl256.u_macro.A_ADDR == u_dl256.u_macro.B_ADDR) begin
      errors++;
      $display("ERROR: cycle %0d: 2P write and read of word %0d in one cycle", cycle, u_dl256.u_macro.A_ADDR);
    end
  end
endmodule
