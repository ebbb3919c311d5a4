// Partition ring segment with the saturation count
module part_ring
  import ics_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      ring_in,
  input  logic                      ring_capture,
  input  logic                      ring_update,
  input  logic [RING_PART_BITS-1:0] saturation_gray,
  output logic                      ring_out
);

  logic [RING_PART_BITS-1:0] gray;
  logic [RING_PART_BITS-1:0] count;
  logic [RING_PART_BITS-1:0] segment;

  ics_sync #(
    .WIDTH(RING_PART_BITS)
  ) count_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(saturation_gray),
    .q(gray)
  );

  // Gray to binary
  always_comb begin
    count[RING_PART_BITS-1] = gray[RING_PART_BITS-1];
    for (int i = RING_PART_BITS - 2; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
  end

  // Capture, hold on update, else shift toward ring_out
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      segment <= '0;
    end else if (ring_capture) begin
      segment <= count;
    end else if (!ring_update) begin
      segment <= {ring_in, segment[RING_PART_BITS-1:1]};
    end
  end

  assign ring_out = segment[0];

endmodule
