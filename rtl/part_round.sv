// The accumulators already hold the rounding bias, so a result is the row
// sum shifted right arithmetically by the solve's output shift and clipped
// to 24 bits. At eight lanes the two partial sums of a row are first added
// in a stage of their own, because the add, shift and clip together do not
// fit one cycle. Solves with any clipped result are counted, and the count
// leaves as a Gray code for the ring segment.
module part_round
  import ics_pkg::*;
#(
  localparam int LANE_ROWS = (MAC_LANES == 2) ? 2 : 1
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic [MAC_LANES-1:0][LANE_ROWS-1:0][ACC_W-1:0] sums,
  input  logic                                          sums_ready,
  input  logic                                          take_shift,
  input  logic [SHIFT_W-1:0]                            shift,
  output logic                                          rs_valid,
  output logic [ROWS_PER_PART*VOLT_W-1:0]               rs_voltage,
  output logic [RING_PART_BITS-1:0]                     saturation_gray
);

  logic [SHIFT_W-1:0] round_shift;
  logic [ROWS_PER_PART-1:0][ACC_W-1:0] totals;
  logic [SHIFT_W-1:0] totals_shift;
  logic totals_ready;
  logic [ROWS_PER_PART-1:0][VOLT_W-1:0] voltages;
  logic [ROWS_PER_PART-1:0] clipped;
  logic saturated;
  logic [RING_PART_BITS-1:0] saturation_count;
  logic result_clk;

  // Take the shift as the first sum starts, because the port register holds
  // the next request by the time this one is rounded.
  always_ff @(posedge clk) begin
    if (take_shift) begin
      round_shift <= shift;
    end
  end

  // Row totals
  if (MAC_LANES == 8) begin : g_pairs
    function automatic logic [ACC_W-1:0] add_prefix(
      input logic [ACC_W-1:0] a,
      input logic [ACC_W-1:0] b
    );
      logic [ACC_W-1:0] half_sum;
      logic [ACC_W-1:0] carry;
      logic [ACC_W-1:0] propagate;
      half_sum = a ^ b;
      carry = a & b;
      propagate = half_sum;
      for (int span = 1; span < ACC_W; span *= 2) begin
        for (int position = ACC_W - 1; position >= span; position--) begin
          carry[position] = carry[position] | (propagate[position] & carry[position - span]);
          propagate[position] = propagate[position] & propagate[position - span];
        end
      end
      add_prefix = half_sum ^ {carry[ACC_W-2:0], 1'b0};
    endfunction

    logic totals_clk;

    ics_clock_gate totals_gate (
      .clk(clk),
      .enable(sums_ready),
      .test_enable(scan_en),
      .gated_clk(totals_clk)
    );

    for (genvar r = 0; r < ROWS_PER_PART; r++) begin : g_row
      always_ff @(posedge totals_clk) begin
        totals[r] <= add_prefix(sums[r][0], sums[r+ROWS_PER_PART][0]);
      end
    end

    always_ff @(posedge totals_clk) begin
      totals_shift <= round_shift;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        totals_ready <= 1'b0;
      end else begin
        totals_ready <= sums_ready;
      end
    end
  end else begin : g_rows
    for (genvar r = 0; r < ROWS_PER_PART; r++) begin : g_row
      assign totals[r] = sums[r%MAC_LANES][r/MAC_LANES];
    end

    assign totals_shift = round_shift;
    assign totals_ready = sums_ready;
  end

  // Round and clip
  for (genvar r = 0; r < ROWS_PER_PART; r++) begin : g_clip
    logic signed [ACC_W-1:0] shifted;
    logic [ACC_W-VOLT_W:0] high;

    assign shifted = $signed(totals[r]) >>> totals_shift;
    assign high = shifted[ACC_W-1:VOLT_W-1];
    assign clipped[r] = !((&high) || !(|high));
    assign voltages[r] = clipped[r] ? {high[ACC_W-VOLT_W], {(VOLT_W-1){~high[ACC_W-VOLT_W]}}} : shifted[VOLT_W-1:0];
  end

  // Result register
  ics_clock_gate result_gate (
    .clk(clk),
    .enable(totals_ready),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    rs_voltage <= voltages;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      saturated <= 1'b0;
    end else begin
      rs_valid <= totals_ready;
      saturated <= totals_ready && (|clipped);
    end
  end

  // Saturation count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation_count <= '0;
      saturation_gray <= '0;
    end else begin
      if (saturated) begin
        saturation_count <= saturation_count + 1'b1;
      end
      saturation_gray <= saturation_count ^ (saturation_count >> 1);
    end
  end

endmodule
