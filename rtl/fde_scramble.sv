// Scrambling code: jump unit, pilot generator, despreader generator and its queue
//
// The jump unit computes the code state of a window's first kept chip from its
// code index and SEED. The pilot generator takes that state directly, in a
// cycle with pipe_en high. A copy waits in a two-entry queue from the start of the
// window's received pass until the despreader pops it, because the next
// window's pilot pass needs the jump unit in between.
module fde_scramble
  import fde_scramble_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pipe_en,
  input  logic                  test_mode,
  input  logic [STATE_BITS-1:0] seed,

  input  logic                  jump_start,
  input  logic [8:0]            jump_code,
  output logic                  jump_busy,

  input  logic                  pilot_load,
  input  logic                  pilot_step,
  output logic                  pilot_neg_i,
  output logic                  pilot_neg_q,

  input  logic                  queue_push,
  input  logic                  dsp_load,
  input  logic                  dsp_step,
  output logic [1:0]            dsp_neg_i,
  output logic [1:0]            dsp_neg_q
);

  localparam int ENTRY_BITS = 3 * STATE_BITS + 1;

  logic [STATE_BITS-1:0] jump_x;
  logic [STATE_BITS-1:0] jump_y;
  logic [STATE_BITS-1:0] jump_seed;
  logic                  jump_wrap;
  logic [ENTRY_BITS-1:0] jump_entry;
  logic [ENTRY_BITS-1:0] queue_head;
  logic [ENTRY_BITS-1:0] queue_tail;
  logic [1:0]            queue_count;

  fde_scramble_jump u_jump (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (jump_start),
    .code_index(jump_code),
    .seed      (seed),
    .busy      (jump_busy),
    .state_x   (jump_x),
    .state_y   (jump_y),
    .wrap      (jump_wrap),
    .seed_x    (jump_seed)
  );

  fde_scramble_gen #(.CHIPS(1)) u_pilot (
    .clk      (clk),
    .rst_n    (rst_n),
    .run      (pipe_en),
    .test_mode(test_mode),
    .load     (pilot_load),
    .load_x   (jump_x),
    .load_y   (jump_y),
    .load_wrap(jump_wrap),
    .load_seed(jump_seed),
    .step     (pilot_step),
    .neg_i    (pilot_neg_i),
    .neg_q    (pilot_neg_q)
  );

  // despreader queue
  logic clk_queue;

  assign jump_entry = {jump_seed, jump_wrap, jump_y, jump_x};

  fde_clock_gate u_gate_queue (
    .clk    (clk),
    .en     (queue_push | dsp_load | !rst_n),
    .test_en(test_mode),
    .gclk   (clk_queue)
  );

  always_ff @(posedge clk_queue or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      case ({queue_push, dsp_load})
        2'b10: begin
          if (queue_count == 2'd0) begin
            queue_head <= jump_entry;
          end else begin
            queue_tail <= jump_entry;
          end
          queue_count <= queue_count + 2'd1;
        end
        2'b01: begin
          queue_head <= queue_tail;
          queue_count <= queue_count - 2'd1;
        end
        2'b11: begin
          if (queue_count == 2'd1) begin
            queue_head <= jump_entry;
          end else begin
            queue_head <= queue_tail;
            queue_tail <= jump_entry;
          end
        end
        default: begin
        end
      endcase
    end
  end

  fde_scramble_gen #(.CHIPS(2)) u_despread (
    .clk      (clk),
    .rst_n    (rst_n),
    .run      (1'b1),
    .test_mode(test_mode),
    .load     (dsp_load),
    .load_x   (queue_head[STATE_BITS-1:0]),
    .load_y   (queue_head[2*STATE_BITS-1:STATE_BITS]),
    .load_wrap(queue_head[2*STATE_BITS]),
    .load_seed(queue_head[ENTRY_BITS-1:2*STATE_BITS+1]),
    .step     (dsp_step),
    .neg_i    (dsp_neg_i),
    .neg_q    (dsp_neg_q)
  );

  /* verilator lint_off SYNCASYNCNET */
  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(queue_push && !dsp_load && queue_count == 2'd2));
  queue_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(dsp_load && queue_count == 2'd0));
  /* verilator lint_on SYNCASYNCNET */

endmodule
