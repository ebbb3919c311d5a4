// Each cycle the lane multiplies one coefficient, picked from the bank data
// registers, by its 16-bit current. The product is registered in carry-save
// form, from Baugh-Wooley partial products and a 4:2 tree, so no carry chain
// follows the coefficient select. The next stage adds it into the row
// accumulator. At two lanes a lane keeps two accumulators and alternates
// between its rows every cycle.
module part_lane
  import ics_pkg::*;
#(
  parameter  int INDEX = 0,
  localparam int STEP_W = $clog2(SOLVE_CYCLES),
  localparam int LANE_ROWS = (MAC_LANES == 2) ? 2 : 1
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [ROWS_PER_PART*4*COEF_W-1:0]      words,
  input  logic [CURRENT_W-1:0]                   current,
  input  logic                                   product_valid,
  input  logic [STEP_W-1:0]                      product_step,
  input  logic [ACC_W-1:0]                       bias,
  output logic [LANE_ROWS-1:0][ACC_W-1:0]        sums
);

  // Baugh-Wooley correction for a 36-bit result, 2^16 - 2^31
  localparam logic [ACC_W-1:0] CORRECTION = {{(ACC_W - 31){1'b1}}, 14'd0, 1'b1, 16'd0};

  logic [1:0] bank;
  logic [1:0] column;
  logic [COEF_W-1:0] coefficient;
  logic [ACC_W-1:0] partials [CURRENT_W];
  logic [ACC_W-1:0] rows_eight [8];
  logic [ACC_W-1:0] rows_four [4];
  logic [1:0][ACC_W-1:0] product;
  logic [ACC_W-1:0] product_sum;
  logic [ACC_W-1:0] product_carry;
  logic [LANE_ROWS-1:0] load;
  logic first;
  logic [ACC_W-1:0] lane_bias;

  function automatic logic [1:0][ACC_W-1:0] add_carry_save(
    input logic [ACC_W-1:0] a,
    input logic [ACC_W-1:0] b,
    input logic [ACC_W-1:0] c
  );
    add_carry_save[0] = a ^ b ^ c;
    add_carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [1:0][ACC_W-1:0] compress(
    input logic [ACC_W-1:0] a,
    input logic [ACC_W-1:0] b,
    input logic [ACC_W-1:0] c,
    input logic [ACC_W-1:0] d
  );
    logic [1:0][ACC_W-1:0] partial;
    partial = add_carry_save(a, b, c);
    compress = add_carry_save(partial[0], partial[1], d);
  endfunction

  // Kogge-Stone carries are written out because the default adder mapping
  // gives a ripple chain that does not fit the cycle at the slow corner.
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

  // Coefficient select
  always_comb begin
    if (MAC_LANES == 2) begin
      bank = 2'(INDEX) + {product_step[0], 1'b0};
      column = product_step[2:1];
    end else if (MAC_LANES == 4) begin
      bank = 2'(INDEX);
      column = product_step[1:0];
    end else begin
      bank = 2'(INDEX % 4);
      column = {product_step[0], 1'(INDEX / 4)};
    end
  end

  assign coefficient = words[4*COEF_W*bank + COEF_W*column +: COEF_W];

  // Partial products, with the sign terms inverted. The correction constant
  // sits in row 0, which leaves its bits free.
  for (genvar i = 0; i < CURRENT_W; i++) begin : g_partial
    logic [COEF_W-1:0] row;

    if (i < CURRENT_W - 1) begin : g_plain
      assign row = {~(current[i] & coefficient[COEF_W-1]), {(COEF_W-1){current[i]}} & coefficient[COEF_W-2:0]};
    end else begin : g_sign
      assign row = {current[i] & coefficient[COEF_W-1], ~({(COEF_W-1){current[i]}} & coefficient[COEF_W-2:0])};
    end

    if (i == 0) begin : g_correct
      assign partials[i] = ACC_W'(row) | CORRECTION;
    end else begin : g_shift
      assign partials[i] = ACC_W'(row) << i;
    end
  end

  // 4:2 compressor tree
  for (genvar k = 0; k < 4; k++) begin : g_sixteen
    assign {rows_eight[2*k+1], rows_eight[2*k]} = compress(partials[4*k], partials[4*k+1], partials[4*k+2], partials[4*k+3]);
  end

  for (genvar k = 0; k < 2; k++) begin : g_eight
    assign {rows_four[2*k+1], rows_four[2*k]} = compress(rows_eight[4*k], rows_eight[4*k+1], rows_eight[4*k+2], rows_eight[4*k+3]);
  end

  assign product = compress(rows_four[0], rows_four[1], rows_four[2], rows_four[3]);

  always_ff @(posedge clk) begin
    product_sum <= product[0];
    product_carry <= product[1];
  end

  // Row load and first product
  if (MAC_LANES == 2) begin : g_alternate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load <= '0;
        first <= 1'b0;
      end else begin
        load <= {product_valid & product_step[0], product_valid & ~product_step[0]};
        first <= product_step[STEP_W-1:1] == '0;
      end
    end
  end else begin : g_single
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load <= '0;
        first <= 1'b0;
      end else begin
        load <= product_valid;
        first <= product_step == '0;
      end
    end
  end

  // At eight lanes the upper four lanes hold the second partial sum of a
  // row, so only the lower lane takes the rounding bias.
  assign lane_bias = (INDEX < ROWS_PER_PART) ? bias : '0;

  for (genvar k = 0; k < LANE_ROWS; k++) begin : g_row
    logic row_clk;
    logic [1:0][ACC_W-1:0] terms;
    logic [ACC_W-1:0] accumulator;

    ics_clock_gate row_gate (
      .clk(clk),
      .enable(load[k]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    assign terms = add_carry_save(first ? lane_bias : accumulator, product_sum, product_carry);

    always_ff @(posedge row_clk) begin
      accumulator <= add_prefix(terms[0], terms[1]);
    end

    assign sums[k] = accumulator;
  end

endmodule
