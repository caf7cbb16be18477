// Unit test of fde_chip_in: pairing, addresses, Gray counts, descriptors and the restart rule
module tb_chip_in;
  logic clk = 0;
  logic rst_n = 0;
  logic rst_por_n = 0;
  logic [7:0] chip_i = 0, chip_q = 0;
  logic chip_valid = 0;
  logic [8:0] code_phase = 9'd17;
  logic buf_req, buf_we;
  logic [8:0] buf_addr;
  logic [31:0] buf_wdata, buf_wmask;
  logic [9:0] groups_gray;
  logic [8:0] waddr_gray;
  logic [39:0] descriptors;
  logic descriptor_valid;
  logic group_parity;

  fde_chip_in dut (.*);

  always #30.5 clk = ~clk;

  // buffer model and checks
  logic [31:0] mem [512];
  int errors = 0;
  int breaker = 0;
  // the asynchronous clear of por_n may move several bits; the core is reset too
  logic gray_check = 1;
  logic [9:0] last_groups_gray = 0;
  logic [8:0] last_waddr_gray = 0;

  function automatic int popcount(input logic [31:0] v);
    int c = 0;
    for (int k = 0; k < 32; k++) c += v[k];
    return c;
  endfunction

  function automatic logic [9:0] gray2bin10(input logic [9:0] g);
    logic [9:0] b;
    b[9] = g[9];
    for (int k = 8; k >= 0; k--) b[k] = b[k+1] ^ g[k];
    return b;
  endfunction

  function automatic logic [8:0] gray2bin9(input logic [8:0] g);
    logic [8:0] b;
    b[8] = g[8];
    for (int k = 7; k >= 0; k--) b[k] = b[k+1] ^ g[k];
    return b;
  endfunction

  always @(posedge clk) begin
    if (buf_req) begin
      if (!buf_we || buf_wmask != '1) begin
        $display("ERROR: write without full mask");
        errors++;
      end
      mem[buf_addr] <= buf_wdata;
    end
    if (!gray_check) begin
    end else if (popcount({22'd0, groups_gray ^ last_groups_gray}) > 1) begin
      $display("ERROR: %0t group Gray count moved %0d bits", $time, popcount({22'd0, groups_gray ^ last_groups_gray}));
      errors++;
    end
    if (!gray_check) begin
    end else if (popcount({23'd0, waddr_gray ^ last_waddr_gray}) > 1) begin
      $display("ERROR: %0t address Gray count moved %0d bits", $time, popcount({23'd0, waddr_gray ^ last_waddr_gray}));
      errors++;
    end
    last_groups_gray <= groups_gray;
    last_waddr_gray <= waddr_gray;
  end

  // line chip t has I = t[7:0], Q = ~t[7:0] + t[15:8]
  int line = 0;

  function automatic logic [15:0] chip_of(input int t);
    logic [7:0] i, q;
    i = t[7:0];
    q = ~t[7:0] + t[15:8];
    return {i, q};
  endfunction

  task automatic send(input int count, input int gap);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      chip_valid = 1;
      {chip_i, chip_q} = chip_of(line);
      line++;
      repeat (gap) begin
        @(negedge clk);
        chip_valid = 0;
        {chip_i, chip_q} = 16'hdead;
      end
    end
    @(negedge clk);
    chip_valid = 0;
  endtask

  // every chip of group g written at its word, starting from line chip first
  task automatic check_group(input int g, input int first);
    for (int c = 0; c < 384; c++) begin
      int word = (192 * g + c / 2) % 512;
      logic [15:0] got = (c % 2) ? mem[word][31:16] : mem[word][15:0];
      logic [15:0] want = chip_of(first + c);
      if (breaker == 1 && g == 1 && c == 5) want = ~want;
      if (got !== want) begin
        $display("ERROR: %0t group %0d chip %0d word %0d got %h want %h", $time, g, c, word, got, want);
        errors++;
        return;
      end
    end
  endtask

  task automatic check_counts(input int groups, input int words);
    logic [9:0] want_groups;
    logic [8:0] want_words;
    want_groups = 10'(groups);
    want_words = 9'(words);
    if (breaker == 2) want_words = want_words + 1;
    if (gray2bin10(groups_gray) !== want_groups) begin
      $display("ERROR: groups %0d want %0d", gray2bin10(groups_gray), want_groups);
      errors++;
    end
    if (gray2bin9(waddr_gray) !== want_words) begin
      $display("ERROR: address %0d want %0d", gray2bin9(waddr_gray), want_words);
      errors++;
    end
  endtask

  task automatic check_descriptor(input int g, input int code, input int continuity);
    logic [9:0] d;
    d = descriptors[10 * (g % 4) +: 10];
    if (breaker == 3 && g == 2) code++;
    if (d !== {9'(code), 1'(continuity)}) begin
      $display("ERROR: descriptor of group %0d is code %0d continuity %0d, want %0d %0d", g, d[9:1], d[0], code, continuity);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("break=%d", breaker));

    // chip_valid is ignored in reset
    repeat (3) @(negedge clk);
    chip_valid = 1;
    repeat (4) @(negedge clk);
    chip_valid = 0;
    rst_por_n = 1;
    rst_n = 1;
    repeat (3) @(negedge clk);
    check_counts(0, 0);
    check_descriptor(0, 0, 0);
    if (descriptor_valid !== 1'b0) begin
      $display("ERROR: descriptor valid before the group's first word");
      errors++;
    end

    // groups 0 to 2 at full rate, group 3 with gaps
    send(2 * 384, 0);
    repeat (3) @(negedge clk);
    check_group(0, 0);
    check_group(1, 384);
    send(384, 0);
    repeat (3) @(negedge clk);
    check_counts(3, 576);
    check_group(2, 768);
    if (descriptor_valid !== 1'b1) begin
      $display("ERROR: descriptor not valid after the first words");
      errors++;
    end
    check_descriptor(0, 17, 0);
    check_descriptor(1, 18, 1);
    check_descriptor(2, 19, 1);
    send(100, 2);
    repeat (3) @(negedge clk);
    check_counts(3, 626);
    check_descriptor(3, 20, 1);

    // Restart in the middle of group 3. The writer rewinds to word 576, the
    // address copy holds at 626 and the group gets CODE_PHASE, continuity 0.
    rst_n = 0;
    chip_valid = 1;
    code_phase = 9'd300;
    repeat (5) @(negedge clk);
    chip_valid = 0;
    rst_n = 1;
    repeat (4) @(negedge clk);
    check_counts(3, 626);
    line = 5000;
    send(60, 0);
    repeat (3) @(negedge clk);
    check_counts(3, 626);
    check_descriptor(3, 300, 0);
    check_descriptor(2, 19, 1);
    send(60, 0);
    repeat (3) @(negedge clk);
    check_counts(3, 636);
    send(264 + 384 + 1, 0);
    repeat (3) @(negedge clk);
    check_group(3, 5000);
    check_group(4, 5384);
    check_counts(5, 960);
    check_descriptor(3, 300, 0);
    check_descriptor(4, 301, 1);
    check_descriptor(2, 19, 1);

    // odd chip left over at the restart is dropped
    rst_n = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);
    line = 9000;
    send(384, 0);
    repeat (3) @(negedge clk);
    check_group(5, 9000);
    check_counts(6, 1152 % 512);
    check_descriptor(5, 300, 0);

    // por_n clears the counts and descriptors
    gray_check = 0;
    rst_n = 0;
    rst_por_n = 0;
    repeat (3) @(negedge clk);
    rst_por_n = 1;
    rst_n = 1;
    repeat (3) @(negedge clk);
    gray_check = 1;
    check_counts(0, 0);
    line = 0;
    send(384, 0);
    repeat (3) @(negedge clk);
    check_group(0, 0);
    check_descriptor(0, 300, 0);

    if (errors == 0) $display("PASS tb_chip_in");
    else $display("FAIL tb_chip_in: %0d errors", errors);
    $finish;
  end
endmodule
