// We take a step when me_valid meets me_ready and hold it in a clock-gated
// input register until the next acceptance, at least SOLVE_CYCLES later, so
// the lookup and the broadcast read it in place. me_ready is a flop loaded
// from the next-cycle values of the interval counter and of the credits
// (steps accepted and not yet popped from the output buffer).
module ics_input
  import ics_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          me_valid,
  output logic                          me_ready,
  input  logic [STATE_W-1:0]            me_state,
  input  logic [NODES*CURRENT_W-1:0]    me_current,

  input  logic [SHIFT_W-1:0]            output_shift,
  input  logic                          flush_request,
  input  logic                          flush_running,
  input  logic                          fallback_ready,
  input  logic                          hold_input,
  input  logic                          ob_pop,

  output logic                          step_accept,
  output logic                          step_valid,
  output logic [STATE_W-1:0]            step_state,
  output logic [NODES*CURRENT_W-1:0]    step_current,
  output logic [SHIFT_W-1:0]            step_shift
);

  localparam int GAP_W = $clog2(SOLVE_CYCLES);
  localparam int CREDIT_W = $clog2(OUT_DEPTH + 1);

  logic [GAP_W-1:0]    gap_count;
  logic [GAP_W-1:0]    gap_next;
  logic [CREDIT_W-1:0] credit_count;
  logic [CREDIT_W-1:0] credit_next;
  logic                ready_next;
  logic                input_clk;

  assign step_accept = me_valid & me_ready;

  // Interval since the last acceptance
  always_comb begin
    if (step_accept) begin
      gap_next = GAP_W'(SOLVE_CYCLES - 1);
    end else if (gap_count != '0) begin
      gap_next = gap_count - 1'b1;
    end else begin
      gap_next = '0;
    end
  end

  // Credits
  always_comb begin
    credit_next = credit_count;
    if (step_accept) begin
      credit_next = credit_next + 1'b1;
    end
    if (ob_pop) begin
      credit_next = credit_next - 1'b1;
    end
  end

  // Flush and fallback holds lag one cycle here. A step accepted in that
  // cycle is still counted as in flight, so the engine waits for it.
  assign ready_next = ~flush_request
                    & ~flush_running
                    & fallback_ready
                    & ~hold_input
                    & (gap_next == '0)
                    & (credit_next < CREDIT_W'(OUT_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
      credit_count <= '0;
      me_ready <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      gap_count <= gap_next;
      credit_count <= credit_next;
      me_ready <= ready_next;
      step_valid <= step_accept;
    end
  end

  // Input register
  ics_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (step_accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    step_state <= me_state;
    step_current <= me_current;
    step_shift <= output_shift;
  end

endmodule
