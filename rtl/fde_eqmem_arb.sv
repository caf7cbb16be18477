// Equalized-spectrum memory port: four requesters onto one single-port macro.
// The schedule keeps their accesses apart, so the port is a plain one-hot
// multiplexer. Counting the accepted writes tells the scheduler when a
// window's spectrum and its chips are complete.
module fde_eqmem_arb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_en,

  // equalizer writes, spectrum words or chip half-words (gated)
  input  logic        eqw_req,
  input  logic        eqw_is_rx,
  input  logic [8:0]  eqw_addr,
  input  logic [31:0] eqw_wdata,
  input  logic [31:0] eqw_wmask,

  // inverse-pass reads (gated)
  input  logic        inverse_req,
  input  logic [8:0]  inverse_addr,

  // despreader reads
  input  logic        despread_req,
  input  logic [8:0]  despread_addr,

  // read data to both readers
  output logic [31:0] rdata,

  // memory wrapper
  output logic        mem_req,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [31:0] mem_wdata,
  output logic [31:0] mem_wmask,
  input  logic [31:0] mem_rdata,

  // end of each phase
  output logic        spectrum_done,
  output logic        chips_done
);

  // accepted requests
  logic spectrum_take;
  logic chip_take;
  logic inverse_take;
  logic despread_take;

  assign spectrum_take = eqw_req && eqw_is_rx && pipe_en;
  assign chip_take = eqw_req && !eqw_is_rx && pipe_en;
  assign inverse_take = inverse_req && pipe_en;
  assign despread_take = despread_req;

  // port
  assign mem_req = spectrum_take || chip_take || inverse_take || despread_take;
  assign mem_we = spectrum_take || chip_take;
  assign mem_addr = ({9{mem_we}} & eqw_addr)
                  | ({9{inverse_take}} & inverse_addr)
                  | ({9{despread_take}} & despread_addr);
  assign mem_wdata = eqw_wdata;
  assign mem_wmask = eqw_wmask;
  assign rdata = mem_rdata;

  // phase counts, 512 spectrum writes and 512 chip writes a window
  logic [8:0] spectrum_count;
  logic [8:0] chip_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_count <= '0;
      chip_count <= '0;
      spectrum_done <= 1'b0;
      chips_done <= 1'b0;
    end else begin
      spectrum_done <= spectrum_take && (spectrum_count == 9'd511);
      chips_done <= chip_take && (chip_count == 9'd511);
      if (spectrum_take) begin
        spectrum_count <= spectrum_count + 9'd1;
      end
      if (chip_take) begin
        chip_count <= chip_count + 9'd1;
      end
    end
  end

  // The inverse pass captures its read data three cycles after the request on
  // the gated clock, so the enable must stay high over that time.
  logic [2:0] inverse_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_flight <= '0;
    end else begin
      inverse_flight <= {inverse_flight[1:0], inverse_take};
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  single_access: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({spectrum_take, chip_take, inverse_take, despread_take}));
  inverse_read_held: assert property (@(posedge clk) disable iff (!rst_n)
    !(inverse_flight != 3'd0 && !pipe_en));
  /* verilator lint_on SYNCASYNCNET */

endmodule
