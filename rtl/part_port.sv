// The solve port register takes a request when sv_start is high. A cycle
// later its currents move to the stream register, which feeds the lanes one
// column per step, so the port can take the next request while the lanes
// still work on this one. The refill port register is the partition's
// one-word write buffer and holds a word until its bank has a free cycle.
module part_port
  import ics_pkg::*;
#(
  localparam int STREAM_W = (MAC_LANES == 8) ? 2 * CURRENT_W : CURRENT_W,
  localparam int COLUMNS = NODES * CURRENT_W / STREAM_W,
  localparam int COLUMN_W = $clog2(COLUMNS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        sv_start,
  input  logic [SLOT_W-1:0]           sv_slot,
  input  logic [SHIFT_W-1:0]          sv_shift,
  input  logic [NODES*CURRENT_W-1:0]  sv_current,
  input  logic                        rf_valid,
  input  logic [1:0]                  rf_bank,
  input  logic [8:0]                  rf_addr,
  input  logic [4*COEF_W-1:0]         rf_data,
  input  logic [COLUMN_W-1:0]         column_index,
  input  logic                        refill_taken,
  output logic                        start,
  output logic [SLOT_W-1:0]           slot,
  output logic [SHIFT_W-1:0]          shift,
  output logic [ACC_W-1:0]            bias,
  output logic [STREAM_W-1:0]         column,
  output logic                        refill_pending,
  output logic [1:0]                  refill_bank,
  output logic [8:0]                  refill_address,
  output logic [4*COEF_W-1:0]         refill_data
);

  logic port_clk;
  logic stream_clk;
  logic refill_clk;
  logic [NODES*CURRENT_W-1:0] vector;
  logic [NODES*CURRENT_W-1:0] stream;

  // Solve request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= sv_start;
    end
  end

  ics_clock_gate port_gate (
    .clk(clk),
    .enable(sv_start),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    slot <= sv_slot;
    shift <= sv_shift;
    vector <= sv_current;
  end

  // Current stream and rounding bias of the solve
  ics_clock_gate stream_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream <= vector;
    bias <= (shift == '0) ? '0 : ACC_W'(1) << (shift - 1'b1);
  end

  always_ff @(posedge clk) begin
    column <= stream[STREAM_W*column_index +: STREAM_W];
  end

  // Refill buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_pending <= 1'b0;
    end else begin
      refill_pending <= rf_valid || (refill_pending && !refill_taken);
    end
  end

  ics_clock_gate refill_gate (
    .clk(clk),
    .enable(rf_valid),
    .test_enable(scan_en),
    .gated_clk(refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    refill_bank <= rf_bank;
    refill_address <= rf_addr;
    refill_data <= rf_data;
  end

endmodule
