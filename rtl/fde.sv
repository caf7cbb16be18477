// KANUN-FDE top: frequency-domain chip equalizer and multicode despreader
module fde (
  // clocks and reset
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_chip,
  input  logic        clk_sym,
  input  logic        clk_scan,
  input  logic        por_n,

  // chips
  input  logic [7:0]  chip_i,
  input  logic [7:0]  chip_q,
  input  logic        chip_valid,

  // symbols
  output logic [5:0]  sym_i,
  output logic [5:0]  sym_q,
  output logic [5:0]  sym_code,
  output logic        sym_first,
  output logic        sym_valid,
  input  logic        sym_ready,

  // registers
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // stop and interrupt
  input  logic        stop_req,
  output logic        stop_ack,
  output logic        irq,

  // SRAM BIST
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_we,
  input  logic        bist_re,
  output logic [63:0] bist_rdata,

  // test
  input  logic        test_mode,
  // scan is inserted in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int NUM_CODES = fde_pkg::NUM_CODES;

  assign scan_out = '0;

  // clocks and resets
  logic clk_core_m;
  logic clk_core_g;
  logic clk_axi_m;
  logic clk_chip_m;
  logic clk_sym_m;
  logic rst_core_n;
  logic rst_axi_n;
  logic rst_chip_n;
  logic rst_sym_n;
  logic rst_regs_n;
  logic rst_chip_por_n;
  logic rst_bist_n;
  logic stop_pending;
  logic core_idle;
  logic group_parity;
  logic [31:0] idle_groups;
  logic idle_seen;
  logic [3:0] soft_req;
  logic bist_active;
  logic core_run;
  logic chip_run;
  logic sym_run;
  logic sym_released;
  logic chip_clock_seen;
  logic sym_clock_seen;
  logic chip_restart;

  fde_clkrst u_clkrst (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .clk_chip       (clk_chip),
    .clk_sym        (clk_sym),
    .clk_scan       (clk_scan),
    .por_n          (por_n),
    .test_mode      (test_mode),
    .stop_req       (stop_req),
    .stop_ack       (stop_ack),
    .stop_pending   (stop_pending),
    .core_idle      (core_idle),
    .group_parity   (group_parity),
    .idle_groups    (idle_groups),
    .idle_seen      (idle_seen),
    .soft_req       (soft_req),
    .bist_en        (bist_active),
    .clk_core_m     (clk_core_m),
    .clk_core_g     (clk_core_g),
    .clk_axi_m      (clk_axi_m),
    .clk_chip_m     (clk_chip_m),
    .clk_sym_m      (clk_sym_m),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .rst_chip_n     (rst_chip_n),
    .rst_sym_n      (rst_sym_n),
    .rst_regs_n     (rst_regs_n),
    .rst_chip_por_n (rst_chip_por_n),
    .rst_bist_n     (rst_bist_n),
    .core_run       (core_run),
    .chip_run       (chip_run),
    .sym_run        (sym_run),
    .sym_released   (sym_released),
    .chip_clock_seen(chip_clock_seen),
    .sym_clock_seen (sym_clock_seen),
    .chip_restart   (chip_restart)
  );

  // Pipeline enable. Each unit gates its own clock, and the units of the
  // FFT's pipeline AND this enable into every gate.
  logic pipe_en;

  // registers
  logic [31:0] windows_done;
  logic [31:0] windows_skipped;
  logic [31:0] windows_dropped;
  logic [31:0] symbols_discarded;
  logic [31:0] noise;
  logic [3:0] est_shift;
  logic [3:0] sym_shift;
  logic [17:0] seed;
  logic [8:0] code_phase;
  logic [NUM_CODES-1:0] code_enable;
  logic [NUM_CODES-1:0][5:0] code_sel;

  fde_regs u_regs (
    .clk              (clk_axi_m),
    .rst_axi_n        (rst_axi_n),
    .rst_regs_n       (rst_regs_n),
    .test_mode        (test_mode),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .stop_ack         (stop_ack),
    .core_run         (core_run),
    .chip_run         (chip_run),
    .sym_run          (sym_run),
    .chip_clock_seen  (chip_clock_seen),
    .sym_clock_seen   (sym_clock_seen),
    .core_idle        (core_idle),
    .chip_restart     (chip_restart),
    .windows_done     (windows_done),
    .windows_skipped  (windows_skipped),
    .windows_dropped  (windows_dropped),
    .symbols_discarded(symbols_discarded),
    .noise            (noise),
    .soft_req         (soft_req),
    .est_shift        (est_shift),
    .sym_shift        (sym_shift),
    .seed             (seed),
    .code_phase       (code_phase),
    .code_enable      (code_enable),
    .code_sel         (code_sel),
    .irq              (irq)
  );

  // BIST port
  logic [7:0] mem_bist_en;
  logic mem_bist_we;
  logic mem_bist_re;
  logic [8:0] mem_bist_addr;
  logic [63:0] mem_bist_wdata;
  logic [31:0] chip_buf_rdata;
  logic [31:0] dl256_rd_data;
  logic [63:0] dl128_rdata;
  logic [63:0] dl64_rdata;
  logic [31:0] pilot_rdata;
  logic [31:0] weight_rdata;
  logic [31:0] eq_mem_rdata;
  logic [31:0] chest_b_rdata;

  fde_bist u_bist (
    .clk            (clk_core_m),
    .rst_n          (rst_bist_n),
    .test_mode      (test_mode),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_rdata     (bist_rdata),
    .bist_active    (bist_active),
    .mem_bist_en    (mem_bist_en),
    .mem_bist_we    (mem_bist_we),
    .mem_bist_re    (mem_bist_re),
    .mem_bist_addr  (mem_bist_addr),
    .mem_bist_wdata (mem_bist_wdata),
    .chip_buf_rdata (chip_buf_rdata),
    .fft_dl256_rdata(dl256_rd_data),
    .fft_dl128_rdata(dl128_rdata),
    .fft_dl64_rdata (dl64_rdata),
    .pilot_mem_rdata(pilot_rdata),
    .weight_mem_rdata(weight_rdata),
    .eq_mem_rdata   (eq_mem_rdata),
    .chest_mem_rdata(chest_b_rdata)
  );

  // chip input and chip buffer
  logic buf_a_req;
  logic buf_a_we;
  logic [8:0] buf_a_addr;
  logic [31:0] buf_a_wdata;
  logic [31:0] buf_a_wmask;
  logic [9:0] groups_gray;
  logic [8:0] waddr_gray;
  logic [39:0] descriptors;
  logic descriptor_valid;
  logic buf_b_req;
  logic [8:0] buf_b_addr;

  fde_chip_in u_chip_in (
    .clk        (clk_chip_m),
    .rst_n      (rst_chip_n),
    .rst_por_n  (rst_chip_por_n),
    .chip_i     (chip_i),
    .chip_q     (chip_q),
    .chip_valid (chip_valid),
    .code_phase (code_phase),
    .buf_req    (buf_a_req),
    .buf_we     (buf_a_we),
    .buf_addr   (buf_a_addr),
    .buf_wdata  (buf_a_wdata),
    .buf_wmask  (buf_a_wmask),
    .groups_gray(groups_gray),
    .waddr_gray (waddr_gray),
    .descriptors(descriptors),
    .descriptor_valid(descriptor_valid),
    .group_parity(group_parity)
  );

  // Port A read data is never used, since the chip domain only writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] buf_a_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  fde_sram_2p_512x32 #(
    .A_GATE      (1'b0),
    .A_READS     (1'b0),
    .B_READ_ONLY (1'b1),
    .B_FIXED_MASK(1'b1)
  ) u_chip_buf (
    .a_clk     (clk_chip_m),
    .a_rst_n   (rst_chip_n),
    .a_port_en (1'b1),
    .a_req     (buf_a_req),
    .a_we      (buf_a_we),
    .a_addr    (buf_a_addr),
    .a_wdata   (buf_a_wdata),
    .a_wmask   (buf_a_wmask),
    .a_rdata   (buf_a_rdata),
    .b_clk     (clk_core_g),
    .b_rst_n   (rst_bist_n),
    .b_port_en (pipe_en),
    .b_req     (buf_b_req),
    .b_we      (1'b0),
    .b_addr    (buf_b_addr),
    .b_wdata   ('0),
    .b_wmask   ('0),
    .b_rdata   (chip_buf_rdata),
    .test_mode (test_mode),
    .bist_en   (mem_bist_en[0]),
    .bist_we   (mem_bist_we),
    .bist_re   (mem_bist_re),
    .bist_addr (mem_bist_addr),
    .bist_wdata(mem_bist_wdata[31:0])
  );

  // scheduler
  logic feed_busy;
  logic feed_last;
  logic pass_start;
  logic [2:0] pass_type;
  logic [2:0] pass_window;
  logic pass_partial;
  logic fft_out_valid;
  logic [2:0] fft_out_pass;
  logic [8:0] fft_out_tag;
  logic [31:0] fft_out_data;
  logic rx_restart;
  logic est_done;
  logic lag_done;
  logic jump_start;
  logic [8:0] jump_code;
  logic jump_busy;
  logic queue_push;
  logic sweep_start;
  logic sweep_taps;
  logic sweep_open;
  logic sweep_done;
  logic eqw_req;
  logic eqw_is_rx;
  logic [8:0] eqw_addr;
  logic [31:0] eqw_wdata;
  logic [31:0] eqw_wmask;
  logic spectrum_done;
  logic chips_done;
  logic dsp_start;
  logic dsp_zero;
  logic dsp_done;
  logic dsp_busy;

  fde_sched u_sched (
    .clk            (clk_core_g),
    .rst_n          (rst_core_n),
    .groups_gray    (groups_gray),
    .waddr_gray     (waddr_gray),
    .descriptors    (descriptors),
    .descriptor_valid(descriptor_valid),
    .stop_hold      (stop_pending),
    .core_idle      (core_idle),
    .idle_groups    (idle_groups),
    .idle_seen      (idle_seen),
    .feed_busy      (feed_busy),
    .feed_last      (feed_last),
    .pass_start     (pass_start),
    .pass_type      (pass_type),
    .pass_window    (pass_window),
    .pass_partial   (pass_partial),
    .fft_valid      (fft_out_valid),
    .rx_restart     (rx_restart),
    .est_done       (est_done),
    .lag_done       (lag_done),
    .jump_start     (jump_start),
    .jump_code      (jump_code),
    .jump_busy      (jump_busy),
    .queue_push     (queue_push),
    .sweep_start    (sweep_start),
    .sweep_taps     (sweep_taps),
    .sweep_open     (sweep_open),
    .sweep_done     (sweep_done),
    .eqw_req        (eqw_req),
    .eqw_is_rx      (eqw_is_rx),
    .spectrum_done  (spectrum_done),
    .chips_done     (chips_done),
    .pipe_en        (pipe_en),
    .dsp_start      (dsp_start),
    .dsp_zero       (dsp_zero),
    .dsp_done       (dsp_done),
    .dsp_busy       (dsp_busy),
    .windows_done   (windows_done),
    .windows_skipped(windows_skipped),
    .windows_dropped(windows_dropped)
  );

  // FFT input
  logic inverse_req;
  logic [8:0] inverse_addr;
  logic [31:0] eq_rdata;
  logic pilot_load;
  logic pilot_step;
  logic pilot_neg_i;
  logic pilot_neg_q;
  logic feed_b_req;
  logic [8:0] feed_b_addr;
  logic keep;
  logic keep_window;
  logic fft_in_valid;
  logic [2:0] fft_in_pass;
  logic [8:0] fft_in_index;
  logic [31:0] fft_in_data;

  fde_feed u_feed (
    .clk        (clk_core_g),
    .rst_n      (rst_core_n),
    .pipe_en    (pipe_en),
    .test_mode  (test_mode),
    .pass_start (pass_start),
    .pass_type  (pass_type),
    .pass_window(pass_window),
    .pass_partial(pass_partial),
    .feed_busy  (feed_busy),
    .feed_last  (feed_last),
    .buf_req    (buf_b_req),
    .buf_addr   (buf_b_addr),
    .buf_rdata  (chip_buf_rdata),
    .eq_req     (inverse_req),
    .eq_addr    (inverse_addr),
    .eq_rdata   (eq_rdata),
    .chest_req  (feed_b_req),
    .chest_addr (feed_b_addr),
    .chest_rdata(chest_b_rdata),
    .keep       (keep),
    .keep_window(keep_window),
    .pilot_load (pilot_load),
    .pilot_step (pilot_step),
    .pilot_neg_i(pilot_neg_i),
    .pilot_neg_q(pilot_neg_q),
    .in_valid   (fft_in_valid),
    .in_pass    (fft_in_pass),
    .in_index   (fft_in_index),
    .in_data    (fft_in_data)
  );

  // FFT and its delay lines
  logic dl256_wr_req;
  logic [7:0] dl256_wr_addr;
  logic [31:0] dl256_wr_data;
  logic dl256_rd_req;
  logic [7:0] dl256_rd_addr;
  logic dl128_req;
  logic dl128_we;
  logic [5:0] dl128_addr;
  logic [63:0] dl128_wdata;
  logic dl64_req;
  logic dl64_we;
  logic [5:0] dl64_addr;
  logic [63:0] dl64_wdata;

  fde_fft u_fft (
    .clk          (clk_core_g),
    .rst_n        (rst_core_n),
    .pipe_en      (pipe_en),
    .test_mode    (test_mode),
    .in_valid     (fft_in_valid),
    .in_pass      (fft_in_pass),
    .in_index     (fft_in_index),
    .in_data      (fft_in_data),
    .out_valid    (fft_out_valid),
    .out_pass     (fft_out_pass),
    .out_tag      (fft_out_tag),
    .out_data     (fft_out_data),
    .dl256_wr_req (dl256_wr_req),
    .dl256_wr_addr(dl256_wr_addr),
    .dl256_wr_data(dl256_wr_data),
    .dl256_rd_req (dl256_rd_req),
    .dl256_rd_addr(dl256_rd_addr),
    .dl256_rd_data(dl256_rd_data),
    .dl128_req    (dl128_req),
    .dl128_we     (dl128_we),
    .dl128_addr   (dl128_addr),
    .dl128_wdata  (dl128_wdata),
    .dl128_rdata  (dl128_rdata),
    .dl64_req     (dl64_req),
    .dl64_we      (dl64_we),
    .dl64_addr    (dl64_addr),
    .dl64_wdata   (dl64_wdata),
    .dl64_rdata   (dl64_rdata)
  );

  // Port A only writes the delay line
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] dl256_a_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  fde_sram_2p_256x32 #(
    .A_READS     (1'b0),
    .A_FIXED_MASK(1'b1),
    .B_READ_ONLY (1'b1),
    .B_FIXED_MASK(1'b1)
  ) u_fft_dl256 (
    .a_clk     (clk_core_g),
    .a_rst_n   (rst_bist_n),
    .a_port_en (pipe_en),
    .a_req     (dl256_wr_req),
    .a_we      (1'b1),
    .a_addr    (dl256_wr_addr),
    .a_wdata   (dl256_wr_data),
    .a_wmask   ('1),
    .a_rdata   (dl256_a_rdata),
    .b_clk     (clk_core_g),
    .b_rst_n   (rst_bist_n),
    .b_port_en (pipe_en),
    .b_req     (dl256_rd_req),
    .b_we      (1'b0),
    .b_addr    (dl256_rd_addr),
    .b_wdata   ('0),
    .b_wmask   ('0),
    .b_rdata   (dl256_rd_data),
    .test_mode (test_mode),
    .bist_en   (mem_bist_en[1]),
    .bist_we   (mem_bist_we),
    .bist_re   (mem_bist_re),
    .bist_addr (mem_bist_addr[7:0]),
    .bist_wdata(mem_bist_wdata[31:0])
  );

  fde_sram_1p_64x64 #(.FIXED_MASK(1'b1)) u_fft_dl128 (
    .clk       (clk_core_g),
    .rst_n     (rst_bist_n),
    .test_mode (test_mode),
    .port_en   (pipe_en),
    .req       (dl128_req),
    .we        (dl128_we),
    .addr      (dl128_addr),
    .wdata     (dl128_wdata),
    .wmask     ('1),
    .rdata     (dl128_rdata),
    .bist_en   (mem_bist_en[2]),
    .bist_we   (mem_bist_we),
    .bist_re   (mem_bist_re),
    .bist_addr (mem_bist_addr[5:0]),
    .bist_wdata(mem_bist_wdata)
  );

  fde_sram_1p_64x64 #(.FIXED_MASK(1'b1)) u_fft_dl64 (
    .clk       (clk_core_g),
    .rst_n     (rst_bist_n),
    .test_mode (test_mode),
    .port_en   (pipe_en),
    .req       (dl64_req),
    .we        (dl64_we),
    .addr      (dl64_addr),
    .wdata     (dl64_wdata),
    .wmask     ('1),
    .rdata     (dl64_rdata),
    .bist_en   (mem_bist_en[3]),
    .bist_we   (mem_bist_we),
    .bist_re   (mem_bist_re),
    .bist_addr (mem_bist_addr[5:0]),
    .bist_wdata(mem_bist_wdata)
  );

  // estimator, pilot and channel-estimate memories
  logic pilot_req;
  logic pilot_we;
  logic [8:0] pilot_addr;
  logic [31:0] pilot_wdata;
  logic chest_a_req;
  logic chest_a_we;
  logic [8:0] chest_a_addr;
  logic [31:0] chest_a_wdata;
  logic chest_b_req;
  logic [8:0] chest_b_addr;
  logic sweep_b_req;
  logic [8:0] sweep_b_addr;
  logic sweep_h_valid;
  logic [31:0] sweep_h;
  logic lag_write;
  logic [8:0] lag_addr;
  logic [31:0] lag_data;
  logic [31:0] noise_new;

  // Port A only writes the channel estimates
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] chest_a_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  fde_lags u_lags (
    .clk      (clk_core_g),
    .rst_n    (rst_core_n),
    .pipe_en  (pipe_en),
    .test_mode(test_mode),
    .fft_valid(fft_out_valid),
    .fft_pass (fft_out_pass),
    .fft_tag  (fft_out_tag),
    .fft_data (fft_out_data),
    .lag_write(lag_write),
    .lag_addr (lag_addr),
    .lag_data (lag_data),
    .lag_done (lag_done),
    .noise_new(noise_new),
    .keep_data(chest_b_rdata),
    .keep_window(keep_window),
    .keep     (keep)
  );

  fde_est u_est (
    .clk          (clk_core_g),
    .rst_n        (rst_core_n),
    .pipe_en      (pipe_en),
    .test_mode    (test_mode),
    .fft_valid    (fft_out_valid),
    .fft_pass     (fft_out_pass),
    .fft_tag      (fft_out_tag),
    .fft_data     (fft_out_data),
    .rx_restart   (rx_restart),
    .est_shift    (est_shift),
    .noise        (noise),
    .rx_done      (est_done),
    .lag_write    (lag_write),
    .lag_addr     (lag_addr),
    .lag_data     (lag_data),
    .lag_done     (lag_done),
    .noise_new    (noise_new),
    .feed_b_req   (feed_b_req),
    .feed_b_addr  (feed_b_addr),
    .pilot_req    (pilot_req),
    .pilot_we     (pilot_we),
    .pilot_addr   (pilot_addr),
    .pilot_wdata  (pilot_wdata),
    .pilot_rdata  (pilot_rdata),
    .chest_a_req  (chest_a_req),
    .chest_a_we   (chest_a_we),
    .chest_a_addr (chest_a_addr),
    .chest_a_wdata(chest_a_wdata),
    .chest_b_req  (chest_b_req),
    .chest_b_addr (chest_b_addr),
    .chest_b_rdata(chest_b_rdata),
    .sweep_b_req  (sweep_b_req),
    .sweep_b_addr (sweep_b_addr),
    .sweep_h_valid(sweep_h_valid),
    .sweep_h      (sweep_h)
  );

  fde_sram_1p_512x32 #(.FIXED_MASK(1'b1)) u_pilot_mem (
    .clk       (clk_core_g),
    .rst_n     (rst_bist_n),
    .test_mode (test_mode),
    .port_en   (pipe_en),
    .req       (pilot_req),
    .we        (pilot_we),
    .addr      (pilot_addr),
    .wdata     (pilot_wdata),
    .wmask     ('1),
    .rdata     (pilot_rdata),
    .bist_en   (mem_bist_en[4]),
    .bist_we   (mem_bist_we),
    .bist_re   (mem_bist_re),
    .bist_addr (mem_bist_addr),
    .bist_wdata(mem_bist_wdata[31:0])
  );

  fde_sram_2p_512x32 #(
    .A_READS     (1'b0),
    .A_FIXED_MASK(1'b1),
    .B_READ_ONLY (1'b1),
    .B_FIXED_MASK(1'b1)
  ) u_chest_mem (
    .a_clk     (clk_core_g),
    .a_rst_n   (rst_bist_n),
    .a_port_en (pipe_en),
    .a_req     (chest_a_req),
    .a_we      (chest_a_we),
    .a_addr    (chest_a_addr),
    .a_wdata   (chest_a_wdata),
    .a_wmask   ('1),
    .a_rdata   (chest_a_rdata),
    .b_clk     (clk_core_g),
    .b_rst_n   (rst_bist_n),
    .b_port_en (pipe_en),
    .b_req     (chest_b_req),
    .b_we      (1'b0),
    .b_addr    (chest_b_addr),
    .b_wdata   ('0),
    .b_wmask   ('0),
    .b_rdata   (chest_b_rdata),
    .test_mode (test_mode),
    .bist_en   (mem_bist_en[7]),
    .bist_we   (mem_bist_we),
    .bist_re   (mem_bist_re),
    .bist_addr (mem_bist_addr),
    .bist_wdata(mem_bist_wdata[31:0])
  );

  // weight unit and weight memory
  logic eq_weight_req;
  logic [8:0] eq_weight_addr;
  logic weight_req;
  logic weight_we;
  logic [8:0] weight_addr;
  logic [31:0] weight_wdata;

  fde_weight u_weight (
    .clk           (clk_core_g),
    .rst_n         (rst_core_n),
    .pipe_en       (pipe_en),
    .test_mode     (test_mode),
    .sweep_open    (sweep_open),
    .sweep_start   (sweep_start),
    .sweep_taps    (sweep_taps),
    .sweep_done    (sweep_done),
    .noise         (noise),
    .sweep_b_req   (sweep_b_req),
    .sweep_b_addr  (sweep_b_addr),
    .sweep_h_valid (sweep_h_valid),
    .sweep_h       (sweep_h),
    .eq_weight_req (eq_weight_req),
    .eq_weight_addr(eq_weight_addr),
    .weight_req    (weight_req),
    .weight_we     (weight_we),
    .weight_addr   (weight_addr),
    .weight_wdata  (weight_wdata)
  );

  fde_sram_1p_512x32 #(.FIXED_MASK(1'b1)) u_weight_mem (
    .clk       (clk_core_g),
    .rst_n     (rst_bist_n),
    .test_mode (test_mode),
    .port_en   (pipe_en),
    .req       (weight_req),
    .we        (weight_we),
    .addr      (weight_addr),
    .wdata     (weight_wdata),
    .wmask     ('1),
    .rdata     (weight_rdata),
    .bist_en   (mem_bist_en[5]),
    .bist_we   (mem_bist_we),
    .bist_re   (mem_bist_re),
    .bist_addr (mem_bist_addr),
    .bist_wdata(mem_bist_wdata[31:0])
  );

  // equalizer and equalized-spectrum memory
  fde_eq u_eq (
    .clk           (clk_core_g),
    .rst_n         (rst_core_n),
    .pipe_en       (pipe_en),
    .test_mode     (test_mode),
    .fft_valid     (fft_out_valid),
    .fft_pass      (fft_out_pass),
    .fft_tag       (fft_out_tag),
    .fft_data      (fft_out_data),
    .rx_restart    (rx_restart),
    .eq_weight_req (eq_weight_req),
    .eq_weight_addr(eq_weight_addr),
    .weight_rdata  (weight_rdata),
    .eqw_req       (eqw_req),
    .eqw_addr      (eqw_addr),
    .eqw_wdata     (eqw_wdata),
    .eqw_wmask     (eqw_wmask),
    .eqw_is_rx     (eqw_is_rx)
  );

  logic dsp_rd_req;
  logic [8:0] dsp_rd_addr;
  logic eq_mem_req;
  logic eq_mem_we;
  logic [8:0] eq_mem_addr;
  logic [31:0] eq_mem_wdata;
  logic [31:0] eq_mem_wmask;

  fde_eqmem_arb u_eqmem_arb (
    .clk          (clk_core_g),
    .rst_n        (rst_core_n),
    .pipe_en      (pipe_en),
    .eqw_req      (eqw_req),
    .eqw_is_rx    (eqw_is_rx),
    .eqw_addr     (eqw_addr),
    .eqw_wdata    (eqw_wdata),
    .eqw_wmask    (eqw_wmask),
    .inverse_req  (inverse_req),
    .inverse_addr (inverse_addr),
    .despread_req (dsp_rd_req),
    .despread_addr(dsp_rd_addr),
    .rdata        (eq_rdata),
    .mem_req      (eq_mem_req),
    .mem_we       (eq_mem_we),
    .mem_addr     (eq_mem_addr),
    .mem_wdata    (eq_mem_wdata),
    .mem_wmask    (eq_mem_wmask),
    .mem_rdata    (eq_mem_rdata),
    .spectrum_done(spectrum_done),
    .chips_done   (chips_done)
  );

  fde_sram_1p_512x32 u_eq_mem (
    .clk       (clk_core_g),
    .rst_n     (rst_bist_n),
    .test_mode (test_mode),
    .port_en   (1'b1),
    .req       (eq_mem_req),
    .we        (eq_mem_we),
    .addr      (eq_mem_addr),
    .wdata     (eq_mem_wdata),
    .wmask     (eq_mem_wmask),
    .rdata     (eq_mem_rdata),
    .bist_en   (mem_bist_en[6]),
    .bist_we   (mem_bist_we),
    .bist_re   (mem_bist_re),
    .bist_addr (mem_bist_addr),
    .bist_wdata(mem_bist_wdata[31:0])
  );

  // scrambling code
  logic dsp_load;
  logic dsp_step;
  logic [1:0] dsp_neg_i;
  logic [1:0] dsp_neg_q;

  fde_scramble u_scramble (
    .clk        (clk_core_g),
    .rst_n      (rst_core_n),
    .pipe_en    (pipe_en),
    .test_mode  (test_mode),
    .seed       (seed),
    .jump_start (jump_start),
    .jump_code  (jump_code),
    .jump_busy  (jump_busy),
    .pilot_load (pilot_load),
    .pilot_step (pilot_step),
    .pilot_neg_i(pilot_neg_i),
    .pilot_neg_q(pilot_neg_q),
    .queue_push (queue_push),
    .dsp_load   (dsp_load),
    .dsp_step   (dsp_step),
    .dsp_neg_i  (dsp_neg_i),
    .dsp_neg_q  (dsp_neg_q)
  );

  // despreader and symbol FIFO
  logic [5:0] sym_room;
  logic sym_wr;
  logic [5:0] sym_wr_i;
  logic [5:0] sym_wr_q;
  logic [5:0] sym_wr_code;
  logic sym_wr_first;

  fde_despread u_despread (
    .clk         (clk_core_g),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .dsp_start   (dsp_start),
    .dsp_zero    (dsp_zero),
    .dsp_busy    (dsp_busy),
    .dsp_done    (dsp_done),
    .code_enable (code_enable),
    .code_sel    (code_sel),
    .sym_shift   (sym_shift),
    .dsp_load    (dsp_load),
    .dsp_step    (dsp_step),
    .dsp_neg_i   (dsp_neg_i),
    .dsp_neg_q   (dsp_neg_q),
    .dsp_rd_req  (dsp_rd_req),
    .dsp_rd_addr (dsp_rd_addr),
    .eq_rdata    (eq_rdata),
    .sym_room    (sym_room),
    .sym_wr      (sym_wr),
    .sym_wr_i    (sym_wr_i),
    .sym_wr_q    (sym_wr_q),
    .sym_wr_code (sym_wr_code),
    .sym_wr_first(sym_wr_first)
  );

  fde_sym_fifo u_sym_fifo (
    .clk_core         (clk_core_g),
    .rst_core_n       (rst_core_n),
    .rst_core_por_n   (rst_bist_n),
    .test_mode        (test_mode),
    .sym_wr           (sym_wr),
    .sym_wr_i         (sym_wr_i),
    .sym_wr_q         (sym_wr_q),
    .sym_wr_code      (sym_wr_code),
    .sym_wr_first     (sym_wr_first),
    .read_released    (sym_released),
    .sym_room         (sym_room),
    .symbols_discarded(symbols_discarded),
    .clk_sym          (clk_sym_m),
    .rst_sym_n        (rst_sym_n),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_code         (sym_code),
    .sym_first        (sym_first),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready)
  );

  // Crossing rule for the descriptor slots, which the scheduler samples on the core clock
  // as data qualified by the synchronized counts. The slot it acts on must have held still
  // for the sampling cycle and the three cycles before it, and until the decision: a jump
  // start takes the code index, a pilot or received-pass start the continuity bit. A
  // partial restart window shows one cycle later in WINDOWS_DROPPED.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar k = 0; k < 4; k++) begin : g_descriptor_rule
    descriptor_settled_at_use: assert property (@(posedge clk_core_g) disable iff (!rst_core_n)
      ((jump_start || (pass_start && (pass_type == fde_pkg::PASS_RX || pass_type == fde_pkg::PASS_PILOT)))
       && pass_window[1:0] == 2'(k))
      |-> $stable(descriptors[10*k +: 10]) && $past($stable(descriptors[10*k +: 10]), 1)
       && $past($stable(descriptors[10*k +: 10]), 2) && $past($stable(descriptors[10*k +: 10]), 3));
    descriptor_settled_at_drop: assert property (@(posedge clk_core_g) disable iff (!rst_core_n)
      (windows_dropped != $past(windows_dropped) && $past(pass_window[1:0]) == 2'(k))
      |-> $past($stable(descriptors[10*k +: 10]), 1) && $past($stable(descriptors[10*k +: 10]), 2)
       && $past($stable(descriptors[10*k +: 10]), 3) && $past($stable(descriptors[10*k +: 10]), 4));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
