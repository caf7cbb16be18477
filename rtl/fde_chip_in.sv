// Chip input on clk_chip. Chips are paired into words and written to port A of
// the chip buffer, group g at words 192g to 192g + 191 modulo 512. The core
// follows through two Gray counts, complete groups and the write address, and
// reads a descriptor per group (code index, continuity) as data that those
// counts qualify. A chip-domain reset rewinds the writer to the first word of
// the group it was filling; only por_n clears the counts and descriptors.
module fde_chip_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_por_n,

  // chip port
  input  logic [7:0]  chip_i,
  input  logic [7:0]  chip_q,
  input  logic        chip_valid,

  // code index of the first group after a release
  input  logic [8:0]  code_phase,

  // chip buffer, port A
  output logic        buf_req,
  output logic        buf_we,
  output logic [8:0]  buf_addr,
  output logic [31:0] buf_wdata,
  output logic [31:0] buf_wmask,

  // to the core
  output logic [9:0]  groups_gray,
  output logic [8:0]  waddr_gray,
  output logic [39:0] descriptors,
  output logic        descriptor_valid,

  // to the stop controller
  output logic        group_parity
);

  // pin registers
  logic [7:0] pin_i;
  logic [7:0] pin_q;
  logic pin_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_i <= '0;
      pin_q <= '0;
      pin_valid <= 1'b0;
    end else begin
      pin_i <= chip_i;
      pin_q <= chip_q;
      pin_valid <= chip_valid;
    end
  end

  // pairing
  logic running;
  logic second_chip;
  logic [15:0] even_chip;
  logic word_write;

  assign word_write = pin_valid && second_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      second_chip <= 1'b0;
      even_chip <= '0;
    end else begin
      running <= 1'b1;
      if (pin_valid) begin
        second_chip <= !second_chip;
      end
      if (pin_valid && !second_chip) begin
        even_chip <= {pin_i, pin_q};
      end
    end
  end

  // write word and group position
  logic [9:0] groups;
  logic [8:0] waddr;
  logic [8:0] group_base;
  logic [8:0] next_base;
  logic [2:0] group_low;
  logic [2:0] next_low;
  logic first_word;
  logic last_word;

  assign group_low = 3'(groups[2:0] * 3'd3);
  assign next_low = 3'((groups[2:0] + 3'd1) * 3'd3);
  assign group_base = {group_low, 6'd0};
  assign next_base = {next_low, 6'd0};
  assign first_word = (waddr == group_base);
  assign last_word = (waddr + 9'd1 == next_base);

  assign buf_req = word_write;
  assign buf_we = 1'b1;
  assign buf_addr = waddr;
  assign buf_wdata = {pin_i, pin_q, even_chip};
  assign buf_wmask = '1;

  // A group restarted by a chip-domain reset keeps continuity 0 until it is
  // complete. The flag is set by the reset itself.
  logic restart_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_group <= 1'b1;
    end else if (word_write && last_word) begin
      restart_group <= 1'b0;
    end
  end

  // The descriptor of the group being filled is rewritten with the group's
  // first word after every release, while the address copy below still shows
  // the old words. The core takes the group as started only with this flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
    end else if (running && word_write && first_word) begin
      descriptor_valid <= 1'b1;
    end
  end

  // counts, code index and descriptors, cleared by por_n alone
  logic [8:0] code_index;
  logic [9:0] slot [4];

  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      groups <= '0;
      waddr <= '0;
      code_index <= '0;
      for (int k = 0; k < 4; k++) begin
        slot[k] <= '0;
      end
    end else if (!running) begin
      waddr <= group_base;
      code_index <= code_phase;
    end else if (word_write) begin
      waddr <= waddr + 9'd1;
      if (first_word) begin
        slot[groups[1:0]] <= {code_index, !restart_group};
      end
      if (last_word) begin
        groups <= groups + 10'd1;
        code_index <= code_index + 9'd1;
      end
    end
  end

  assign descriptors = {slot[3], slot[2], slot[1], slot[0]};
  assign group_parity = groups[0];

  // Gray counts for the core. After a rewind the address copy holds its old
  // value until the writer passes it again, so the core never sees a jump of
  // several bits and always sees the writer at or ahead of its true place.
  logic [8:0] waddr_next_gray;
  logic address_hold;

  assign waddr_next_gray = waddr ^ (waddr >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_hold <= 1'b1;
    end else if (running && waddr_next_gray == waddr_gray) begin
      address_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      groups_gray <= '0;
      waddr_gray <= '0;
    end else begin
      groups_gray <= groups ^ (groups >> 1);
      if (!address_hold) begin
        waddr_gray <= waddr_next_gray;
      end
    end
  end

  // Crossing rules for CODE_PHASE, which comes from clk_axi without a synchronizer. The
  // code index takes it only at edges with the domain held, up to the release edge, and
  // software must not change it between two such edges.
  /* verilator lint_off SYNCASYNCNET */
  code_phase_static: assert property (@(posedge clk) disable iff (!rst_por_n)
    (!running && $past(!running)) |-> $stable(code_phase));
  code_index_counts_when_running: assert property (@(posedge clk) disable iff (!rst_por_n)
    $past(running) |-> (code_index == $past(code_index)) || (code_index == $past(code_index) + 9'd1));
  /* verilator lint_on SYNCASYNCNET */

endmodule
