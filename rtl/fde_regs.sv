// AXI4-Lite register block. The handshake takes one write and one read at a
// time, AW and W in either order, and performs the write in the cycle after
// both are held. A read waits one cycle behind a write performed in the same
// cycle, so it returns the new value. The handshake, the soft-reset requests
// and the ready blocking run on rst_axi_n, the register file and interrupt
// state on rst_regs_n, so an AXI soft reset never cuts its own response.
module fde_regs
  import fde_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_axi_n,
  input  logic                      rst_regs_n,
  input  logic                      test_mode,

  // Byte lanes come from wstrb, so address bits 1:0 are not decoded, and no
  // writable field reaches past bit 17
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               axi_awaddr,
  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [31:0]               axi_wdata,
  input  logic [3:0]                axi_wstrb,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  output logic [1:0]                axi_bresp,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  input  logic [11:0]               axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  output logic [31:0]               axi_rdata,
  output logic [1:0]                axi_rresp,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,

  input  logic                      stop_ack,
  input  logic                      core_run,
  input  logic                      chip_run,
  input  logic                      sym_run,
  input  logic                      chip_clock_seen,
  input  logic                      sym_clock_seen,
  input  logic                      core_idle,
  input  logic                      chip_restart,

  input  logic [31:0]               windows_done,
  input  logic [31:0]               windows_skipped,
  input  logic [31:0]               windows_dropped,
  input  logic [31:0]               symbols_discarded,
  input  logic [31:0]               noise,

  output logic [3:0]                soft_req,
  output logic [3:0]                est_shift,
  output logic [3:0]                sym_shift,
  output logic [17:0]               seed,
  output logic [8:0]                code_phase,
  output logic [NUM_CODES-1:0]      code_enable,
  output logic [NUM_CODES-1:0][5:0] code_sel,
  output logic                      irq
);

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_SOFT_RESET = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_EST_SHIFT = 10'h005;
  localparam logic [9:0] WORD_SYM_SHIFT = 10'h007;
  localparam logic [9:0] WORD_SEED = 10'h008;
  localparam logic [9:0] WORD_CODE_PHASE = 10'h009;
  localparam logic [9:0] WORD_CODE_ENABLE = 10'h00A;
  localparam logic [9:0] WORD_CODE_SEL = 10'h010;
  localparam logic [9:0] WORD_WINDOWS_DONE = 10'h040;
  localparam logic [9:0] WORD_WINDOWS_SKIPPED = 10'h041;
  localparam logic [9:0] WORD_WINDOWS_DROPPED = 10'h042;
  localparam logic [9:0] WORD_SYMBOLS_DISCARDED = 10'h043;
  localparam logic [9:0] WORD_NOISE = 10'h044;

  localparam logic [31:0] BLOCK_ID = 32'h4644_0150;
  localparam int AXI_SOFT_BIT = 3;

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // write handshake
  logic       aw_full;
  logic       w_full;
  logic [9:0] write_word;
  logic [17:0] write_data;
  logic [2:0] write_strobe;
  logic       aw_fire;
  logic       w_fire;
  logic       b_fire;
  logic       write_now;
  logic       aw_full_next;
  logic       w_full_next;
  logic       bvalid_next;

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign b_fire = axi_bvalid & axi_bready;
  assign write_now = aw_full & w_full;
  assign aw_full_next = ~write_now & (aw_full | aw_fire);
  assign w_full_next = ~write_now & (w_full | w_fire);
  assign bvalid_next = write_now | (axi_bvalid & ~axi_bready);

  // read handshake
  logic       ar_full;
  logic [9:0] read_word;
  logic       ar_fire;
  logic       read_now;
  logic       ar_full_next;
  logic       rvalid_next;
  logic [31:0] read_value;

  assign ar_fire = axi_arvalid & axi_arready;
  assign read_now = ar_full & ~write_now;
  assign ar_full_next = ~read_now & (ar_full | ar_fire);
  assign rvalid_next = read_now | (axi_rvalid & ~axi_rready);

  // Ready blocking around an AXI soft reset. regs_up drops with rst_regs_n;
  // reset_wait covers the cycles between the B handshake and that drop.
  logic [3:0] soft_pending;
  logic       reset_wait;
  logic       regs_up;
  logic       blocked;

  assign blocked = soft_pending[AXI_SOFT_BIT] | reset_wait | ~regs_up;

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      regs_up <= 1'b0;
    end else begin
      regs_up <= 1'b1;
    end
  end

  // write decode
  logic [17:0] byte_mask;
  logic        write_soft;

  assign byte_mask = {{2{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_soft = write_now & (write_word == WORD_SOFT_RESET) & write_strobe[0];

  always_ff @(posedge clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_strobe <= '0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      ar_full <= 1'b0;
      read_word <= '0;
      soft_pending <= '0;
      soft_req <= '0;
      reset_wait <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      axi_bvalid <= bvalid_next;
      axi_awready <= ~aw_full_next & ~bvalid_next & ~blocked;
      axi_wready <= ~w_full_next & ~bvalid_next & ~blocked;
      if (aw_fire) begin
        write_word <= axi_awaddr[11:2];
      end
      if (w_fire) begin
        write_data <= axi_wdata[17:0];
        write_strobe <= axi_wstrb[2:0];
      end

      ar_full <= ar_full_next;
      axi_rvalid <= rvalid_next;
      axi_arready <= ~ar_full_next & ~rvalid_next & ~blocked;
      if (ar_fire) begin
        read_word <= axi_araddr[11:2];
      end

      // soft resets start after the B handshake of their write
      if (write_soft) begin
        soft_pending <= soft_pending | write_data[3:0];
      end else if (b_fire) begin
        soft_pending <= '0;
      end
      soft_req <= b_fire ? soft_pending : 4'b0000;
      reset_wait <= (reset_wait | (b_fire & soft_pending[AXI_SOFT_BIT])) & regs_up;
    end
  end

  // Clock gates of the read data and the configuration registers. Both keep
  // their own load enables, since test_mode holds the gates open and the
  // register port must work there too.
  logic clk_read;
  logic clk_config;

  fde_clock_gate u_gate_read (
    .clk    (clk),
    .en     (read_now | !rst_axi_n),
    .test_en(test_mode),
    .gclk   (clk_read)
  );

  fde_clock_gate u_gate_config (
    .clk    (clk),
    .en     (write_now | !rst_regs_n),
    .test_en(test_mode),
    .gclk   (clk_config)
  );

  always_ff @(posedge clk_read or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_rdata <= '0;
    end else if (read_now) begin
      axi_rdata <= read_value;
    end
  end

  // counter changes, kept through the AXI soft reset so that it raises no event
  logic [31:0] skipped_last;
  logic [1:0] dropped_last;
  logic [1:0] discarded_last;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  always_ff @(posedge clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      skipped_last <= '0;
      dropped_last <= '0;
      discarded_last <= '0;
    end else begin
      skipped_last <= windows_skipped;
      dropped_last <= windows_dropped[1:0];
      discarded_last <= symbols_discarded[1:0];
    end
  end

  // A counter moves by at most 2 between clk_axi edges, so its two low bits
  // show every step. The skip count also moves by whole turns of 1,024 after a
  // long stop, so all of it is compared. A clear by a core reset brings a
  // counter to 0 and is not an event.
  assign irq_set[0] = (windows_skipped != skipped_last) & (windows_skipped != '0);
  assign irq_set[1] = (windows_dropped[1:0] != dropped_last) & (windows_dropped != '0);
  assign irq_set[2] = chip_restart;
  assign irq_set[3] = (symbols_discarded[1:0] != discarded_last) & (symbols_discarded != '0);
  assign irq_clear = (write_now & (write_word == WORD_IRQ_STATUS) & write_strobe[0]) ? write_data[3:0] : 4'b0000;

  // register file
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [17:0] kept;
  logic [17:0] written;

  assign kept = ~byte_mask;
  assign written = write_data & byte_mask;

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge clk_config or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      irq_enable <= '0;
      est_shift <= fde_pkg::EST_SHIFT_RESET;
      sym_shift <= fde_pkg::SYM_SHIFT_RESET;
      seed <= 18'd1;
      code_phase <= '0;
      code_enable <= '1;
      for (int j = 0; j < NUM_CODES; j++) begin
        code_sel[j] <= 6'(j);
      end
    end else if (write_now) begin
      case (write_word)
        WORD_IRQ_ENABLE: irq_enable <= (irq_enable & kept[3:0]) | written[3:0];
        WORD_EST_SHIFT: est_shift <= (est_shift & kept[3:0]) | written[3:0];
        WORD_SYM_SHIFT: sym_shift <= (sym_shift & kept[3:0]) | written[3:0];
        WORD_SEED: seed <= (seed & kept[17:0]) | written[17:0];
        WORD_CODE_PHASE: code_phase <= (code_phase & kept[8:0]) | written[8:0];
        WORD_CODE_ENABLE: code_enable <= (code_enable & kept[NUM_CODES-1:0]) | written[NUM_CODES-1:0];
        default: ;
      endcase
      for (int j = 0; j < NUM_CODES; j++) begin
        if (write_word == WORD_CODE_SEL + 10'(j)) begin
          code_sel[j] <= (code_sel[j] & kept[5:0]) | written[5:0];
        end
      end
    end
  end

  // read mux
  always_comb begin
    read_value = 32'h0;
    case (read_word)
      WORD_ID: read_value = BLOCK_ID;
      WORD_STATUS: read_value = {25'h0, core_idle, sym_clock_seen, chip_clock_seen, sym_run, chip_run, core_run, stop_ack};
      WORD_IRQ_STATUS: read_value = {28'h0, irq_status};
      WORD_IRQ_ENABLE: read_value = {28'h0, irq_enable};
      WORD_EST_SHIFT: read_value = {28'h0, est_shift};
      WORD_SYM_SHIFT: read_value = {28'h0, sym_shift};
      WORD_SEED: read_value = {14'h0, seed};
      WORD_CODE_PHASE: read_value = {23'h0, code_phase};
      WORD_CODE_ENABLE: read_value = 32'(code_enable);
      WORD_WINDOWS_DONE: read_value = windows_done;
      WORD_WINDOWS_SKIPPED: read_value = windows_skipped;
      WORD_WINDOWS_DROPPED: read_value = windows_dropped;
      WORD_SYMBOLS_DISCARDED: read_value = symbols_discarded;
      WORD_NOISE: read_value = noise;
      default: read_value = 32'h0;
    endcase
    for (int j = 0; j < NUM_CODES; j++) begin
      if (read_word == WORD_CODE_SEL + 10'(j)) begin
        read_value = {26'h0, code_sel[j]};
      end
    end
  end

endmodule
