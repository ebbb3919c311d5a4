// Gauss-Jordan multiply-add in four stages, sat24(addend +/- mul(multiplicand, multiplier))
module gj_datapath (
  input  logic        clk,
  input  logic [23:0] addend,
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  input  logic        subtract,
  output logic [23:0] result
);

  // Operand registers
  logic signed [23:0] operand_a;
  logic signed [23:0] operand_x;
  logic signed [23:0] operand_y;
  logic               subtract_operands;

  always_ff @(posedge clk) begin
    operand_a <= addend;
    operand_x <= multiplicand;
    operand_y <= multiplier;
    subtract_operands <= subtract;
  end

  // Partial products on the low and high halves of the multiplier
  logic signed [36:0] partial_low;
  logic signed [35:0] partial_high;
  logic signed [23:0] addend_partial;
  logic               subtract_partial;

  always_ff @(posedge clk) begin
    partial_low <= operand_x * $signed({1'b0, operand_y[11:0]});
    partial_high <= operand_x * $signed(operand_y[23:12]);
    addend_partial <= operand_a;
    subtract_partial <= subtract_operands;
  end

  // Rounded Q8.16 product, (x * y + 2^15) >>> 16
  logic signed [31:0] product;
  logic signed [23:0] addend_product;
  logic               subtract_product;

  always_ff @(posedge clk) begin
    product <= 32'(((48'(partial_high) <<< 12) + 48'(partial_low) + 48'sd32768) >>> 16);
    addend_product <= addend_partial;
    subtract_product <= subtract_partial;
  end

  // Sum and saturation
  logic signed [32:0] sum;

  assign sum = subtract_product ? 33'(addend_product) - 33'(product) : 33'(addend_product) + 33'(product);

  always_ff @(posedge clk) begin
    if (sum > 33'sd8388607) begin
      result <= 24'h7fffff;
    end else if (sum < -33'sd8388608) begin
      result <= 24'h800000;
    end else begin
      result <= sum[23:0];
    end
  end

endmodule
