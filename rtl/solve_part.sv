// A solve request streams four coefficient rows of one slot through the
// multiply-accumulate lanes against the request's currents and returns four
// rounded 24-bit voltages a fixed number of cycles later. Each bank is read
// once per word, just in time for the word's columns, and a refill word is
// written in the next cycle its bank is not read. The partition's ring
// segment reports how many solves saturated.
module solve_part
  import ics_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               sv_start,
  input  logic [SLOT_W-1:0]                  sv_slot,
  input  logic [SHIFT_W-1:0]                 sv_shift,
  input  logic [NODES*CURRENT_W-1:0]         sv_current,
  output logic                               rs_valid,
  output logic [ROWS_PER_PART*VOLT_W-1:0]    rs_voltage,
  input  logic                               rf_valid,
  input  logic [1:0]                         rf_bank,
  input  logic [8:0]                         rf_addr,
  input  logic [4*COEF_W-1:0]                rf_data,
  input  logic                               ring_clk,
  input  logic                               ring_rst_n,
  input  logic                               ring_in,
  input  logic                               ring_capture,
  input  logic                               ring_update,
  output logic                               ring_out,
  input  logic                               scan_en,
  input  logic                               scan_mode,
  input  logic [1:0]                         scan_in,
  output logic [1:0]                         scan_out
);

  localparam int STREAM_W = (MAC_LANES == 8) ? 2 * CURRENT_W : CURRENT_W;
  localparam int STEP_W = $clog2(SOLVE_CYCLES);
  localparam int COLUMN_W = (MAC_LANES == 2) ? STEP_W - 1 : STEP_W;
  localparam int LANE_ROWS = (MAC_LANES == 2) ? 2 : 1;
  localparam int WORD_SHIFT = STEP_W - 2;
  localparam logic [STEP_W-1:0] LAST_STEP = STEP_W'(SOLVE_CYCLES - 1);

  logic start;
  logic [SLOT_W-1:0] slot;
  logic [SHIFT_W-1:0] shift;
  logic [ACC_W-1:0] bias;
  logic [STREAM_W-1:0] column;
  logic refill_pending;
  logic [1:0] refill_bank;
  logic [8:0] refill_address;
  logic [4*COEF_W-1:0] refill_data;
  logic [ROWS_PER_PART-1:0] refill_select;
  logic [ROWS_PER_PART-1:0] refill_taken;

  logic stream_valid;
  logic [STEP_W-1:0] stream_step;
  logic product_valid;
  logic [STEP_W-1:0] product_step;
  logic accumulate_first;
  logic accumulate_last;
  logic sums_ready;

  logic read;
  logic [1:0] read_word;
  logic [ROWS_PER_PART*4*COEF_W-1:0] words;
  logic [MAC_LANES-1:0][LANE_ROWS-1:0][ACC_W-1:0] sums;
  logic [RING_PART_BITS-1:0] saturation_gray;

  // Chains are stitched by the flow
  assign scan_out = '0;

  part_port port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sv_start(sv_start),
    .sv_slot(sv_slot),
    .sv_shift(sv_shift),
    .sv_current(sv_current),
    .rf_valid(rf_valid),
    .rf_bank(rf_bank),
    .rf_addr(rf_addr),
    .rf_data(rf_data),
    .column_index(COLUMN_W'(stream_step >> (STEP_W - COLUMN_W))),
    .refill_taken(|refill_taken),
    .start(start),
    .slot(slot),
    .shift(shift),
    .bias(bias),
    .column(column),
    .refill_pending(refill_pending),
    .refill_bank(refill_bank),
    .refill_address(refill_address),
    .refill_data(refill_data)
  );

  // Stream, product and accumulate stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_step <= '0;
      product_valid <= 1'b0;
      product_step <= '0;
      accumulate_first <= 1'b0;
      accumulate_last <= 1'b0;
      sums_ready <= 1'b0;
    end else begin
      if (start) begin
        stream_valid <= 1'b1;
        stream_step <= '0;
      end else if (stream_valid) begin
        stream_valid <= stream_step != LAST_STEP;
        stream_step <= stream_step + 1'b1;
      end
      product_valid <= stream_valid;
      product_step <= stream_step;
      accumulate_first <= product_valid && product_step == '0;
      accumulate_last <= product_valid && product_step == LAST_STEP;
      sums_ready <= accumulate_last;
    end
  end

  // Bank reads, a word two cycles before its first product
  always_comb begin
    if (start) begin
      read = 1'b1;
      read_word = 2'd0;
    end else begin
      read = stream_valid && (&stream_step[WORD_SHIFT-1:0]) && stream_step != LAST_STEP;
      read_word = stream_step[STEP_W-1:WORD_SHIFT] + 1'b1;
    end
  end

  // Refill word to its bank
  always_comb begin
    refill_select = '0;
    refill_select[refill_bank] = refill_pending;
  end

  for (genvar r = 0; r < ROWS_PER_PART; r++) begin : g_bank
    part_bank bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read(read),
      .read_address({slot, read_word}),
      .refill(refill_select[r]),
      .refill_address(refill_address),
      .refill_data(refill_data),
      .refill_taken(refill_taken[r]),
      .word(words[4*COEF_W*r +: 4*COEF_W])
    );
  end

  for (genvar l = 0; l < MAC_LANES; l++) begin : g_lane
    part_lane #(
      .INDEX(l)
    ) lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .words(words),
      .current(column[CURRENT_W*(l/ROWS_PER_PART) +: CURRENT_W]),
      .product_valid(product_valid),
      .product_step(product_step),
      .bias(bias),
      .sums(sums[l])
    );
  end

  part_round round (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sums(sums),
    .sums_ready(sums_ready),
    .take_shift(accumulate_first),
    .shift(shift),
    .rs_valid(rs_valid),
    .rs_voltage(rs_voltage),
    .saturation_gray(saturation_gray)
  );

  part_ring ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .saturation_gray(saturation_gray),
    .ring_out(ring_out)
  );

endmodule
