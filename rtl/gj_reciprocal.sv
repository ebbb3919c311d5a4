// Pivot reciprocal for the Gauss-Jordan engine, one quotient bit per cycle
module gj_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] pivot,
  output logic        ready,
  output logic [23:0] reciprocal,
  output logic        fault
);

  localparam int QUOTIENT_BITS = 23;

  logic [22:0] divisor;
  logic [22:0] remainder;
  logic [4:0]  remaining;
  logic [23:0] shifted;
  logic        fits;
  logic        small_pivot;

  // A pivot at or below 2^-7 takes the largest reciprocal at once. Above it
  // the quotient 2^32 / P is below 2^23, so the restoring division starts
  // from the partial remainder 2^32 >> 23 = 512 and needs 23 steps.
  assign small_pivot = $signed(pivot) <= 24'sd512;
  assign shifted = {remainder, 1'b0};
  assign fits = shifted >= {1'b0, divisor};
  assign ready = remaining == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      remainder <= '0;
      remaining <= '0;
      reciprocal <= '0;
      fault <= 1'b0;
    end else begin
      fault <= start & ($signed(pivot) <= 24'sd0);

      if (start) begin
        if (small_pivot) begin
          reciprocal <= 24'h7fffff;
          remaining <= '0;
        end else begin
          divisor <= pivot[22:0];
          remainder <= 23'd512;
          reciprocal <= '0;
          remaining <= 5'(QUOTIENT_BITS);
        end
      end else if (!ready) begin
        if (fits) begin
          remainder <= 23'(shifted - {1'b0, divisor});
        end else begin
          remainder <= shifted[22:0];
        end
        reciprocal <= {reciprocal[22:0], fits};
        remaining <= remaining - 5'd1;
      end
    end
  end

endmodule
