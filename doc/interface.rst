KANUN-FDE interface
===================

The block has five clock inputs, one power-on reset, five port groups and a
register file on AXI4-Lite. Every port has a register at its pin side.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 120 MHz
   * - clk_axi
     - in
     - 1
     -
     - register clock, 60 MHz, edges aligned with clk_core
   * - clk_chip
     - in
     - 1
     -
     - front-end clock, 16.384 MHz
   * - clk_sym
     - in
     - 1
     -
     - decoder clock, 48 MHz
   * - clk_scan
     - in
     - 1
     -
     - scan clock, 25 MHz
   * - por_n
     - in
     - 1
     - async
     - power-on reset, low active
   * - chip_i, chip_q
     - in
     - 8 each
     - clk_chip
     - chip, signed
   * - chip_valid
     - in
     - 1
     - clk_chip
     - chip present
   * - sym_i, sym_q
     - out
     - 6 each
     - clk_sym
     - soft symbol, signed
   * - sym_code
     - out
     - 6
     - clk_sym
     - Walsh code number of the symbol
   * - sym_first
     - out
     - 1
     - clk_sym
     - first symbol of a window
   * - sym_valid
     - out
     - 1
     - clk_sym
     - symbol present
   * - sym_ready
     - in
     - 1
     - clk_sym
     - decoder accepts
   * - axi_awaddr, axi_araddr
     - in
     - 12 each
     - clk_axi
     - byte address
   * - axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready
     - in
     - 1 each
     - clk_axi
     -
   * - axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid
     - out
     - 1 each
     - clk_axi
     -
   * - axi_wdata, axi_rdata
     - in, out
     - 32 each
     - clk_axi
     -
   * - axi_wstrb
     - in
     - 4
     - clk_axi
     - byte enables
   * - axi_bresp, axi_rresp
     - out
     - 2 each
     - clk_axi
     - OKAY (0) or SLVERR (2)
   * - stop_req
     - in
     - 1
     - clk_axi
     - stop request
   * - stop_ack
     - out
     - 1
     - clk_axi
     - core stopped
   * - irq
     - out
     - 1
     - clk_axi
     - interrupt, high active, level
   * - bist_en
     - in
     - 1
     - clk_core
     - BIST mode
   * - bist_sel
     - in
     - 4
     - clk_core
     - macro select
   * - bist_addr
     - in
     - 9
     - clk_core
     - word address
   * - bist_wdata, bist_rdata
     - in, out
     - 64 each
     - clk_core
     -
   * - bist_we, bist_re
     - in
     - 1 each
     - clk_core
     - write, read
   * - test_mode
     - in
     - 1
     - static
     - scan clocks, reset bypass, SRAMs disabled
   * - scan_en
     - in
     - 1
     - clk_scan
     - shift
   * - scan_in, scan_out
     - in, out
     - 16 each
     - clk_scan
     - chains

Registers
---------

32-bit registers at word-aligned byte addresses. Reads of unlisted addresses
return 0 with OKAY; writes to them are ignored with OKAY. ``axi_wstrb``
selects bytes. Reset values are given after por_n or the AXI soft reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4644_0100
     - block identifier and version
   * - 0x004
     - SOFT_RESET
     - W1
     - 0
     - bit 0 core, 1 chip, 2 symbol, 3 AXI; reads 0
   * - 0x008
     - STATUS
     - RO
     -
     - bit 0 stop_ack, 1 core_run, 2 chip_run, 3 sym_run, 4 chip clock seen,
       5 symbol clock seen, 6 core idle
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - bit 0 window skipped, 1 window dropped, 2 chip restart, 3 symbols
       discarded
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - same bits
   * - 0x014
     - EST_SHIFT
     - RW
     - 3
     - bits 3:0, filter shift ``s``
   * - 0x018
     - NOISE_INIT
     - RW
     - 0x0000_1000
     - noise power used on an estimator restart
   * - 0x01C
     - SYM_SHIFT
     - RW
     - 6
     - bits 3:0, soft-symbol shift
   * - 0x020
     - SEED
     - RW
     - 1
     - bits 17:0, initial state of the x sequence
   * - 0x024
     - CODE_PHASE
     - RW
     - 0
     - bits 8:0, code index of the first group after a chip-domain release
   * - 0x028
     - CODE_ENABLE
     - RW
     - 0x0000_FFFF
     - one bit a correlator
   * - 0x040 + 4j
     - CODE_SEL[j]
     - RW
     - j
     - bits 5:0, Walsh code number of correlator j
   * - 0x100
     - WINDOWS_DONE
     - RO
     - 0
     - windows despread
   * - 0x104
     - WINDOWS_SKIPPED
     - RO
     - 0
     - windows skipped for lateness
   * - 0x108
     - WINDOWS_DROPPED
     - RO
     - 0
     - windows dropped at a chip restart
   * - 0x10C
     - SYMBOLS_DISCARDED
     - RO
     - 0
     - symbols discarded while the symbol domain was in reset
   * - 0x110
     - NOISE
     - RO
     - 0
     - current noise power

Counters are 32 bits, count in the core domain, stop at their maximum and are
cleared by a core reset. Status and counters read from the core domain reflect
the value held while the core is stopped.
