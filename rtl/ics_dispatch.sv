// Solve broadcast, hit flags of the solves in flight, refill bus
module ics_dispatch
  import ics_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        lookup_valid,
  input  logic                        lookup_hit,
  input  logic [SLOT_W-1:0]           lookup_slot,
  input  logic [NODES*CURRENT_W-1:0]  step_current,
  input  logic [SHIFT_W-1:0]          step_shift,

  output logic                        sv_start,
  output logic [SLOT_W-1:0]           sv_slot,
  output logic [SHIFT_W-1:0]          sv_shift,
  output logic [NODES*CURRENT_W-1:0]  sv_current,

  input  logic                        return_valid,
  output logic                        return_hit,

  input  logic [PARTITIONS-1:0]       refill_valid,
  input  logic [1:0]                  refill_bank,
  input  logic [8:0]                  refill_address,
  input  logic [63:0]                 refill_data,
  output logic [PARTITIONS-1:0]       rf_valid,
  output logic [1:0]                  rf_bank,
  output logic [8:0]                  rf_addr,
  output logic [63:0]                 rf_data
);

  localparam int QUEUE_W = $clog2(OUT_DEPTH);

  logic                 broadcast_clk;
  logic [OUT_DEPTH-1:0] hit_queue;
  logic [QUEUE_W-1:0]   queue_write;
  logic [QUEUE_W-1:0]   queue_read;

  // Broadcast register
  ics_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    sv_slot <= lookup_slot;
    sv_shift <= step_shift;
    sv_current <= step_current;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_start <= 1'b0;
    end else begin
      sv_start <= lookup_valid;
    end
  end

  // Hit flags in solve order. Credits keep at most OUT_DEPTH solves between
  // here and the return register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_queue <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (lookup_valid) begin
        hit_queue[queue_write] <= lookup_hit;
        queue_write <= (queue_write == QUEUE_W'(OUT_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (return_valid) begin
        queue_read <= (queue_read == QUEUE_W'(OUT_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
    end
  end

  assign return_hit = hit_queue[queue_read];

  // Refill words leave the engine registered
  assign rf_valid = refill_valid;
  assign rf_bank = refill_bank;
  assign rf_addr = refill_address;
  assign rf_data = refill_data;

endmodule
