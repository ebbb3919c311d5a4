// Four-state check that no control output of atria_ics is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 8.0;
  localparam real RING_PERIOD = 40.0;

  int cycles = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD / 3.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  logic me_ready;
  logic ob_valid;
  logic ob_hit;
  logic ring_out;
  logic [6:0] scan_out;
  logic [383:0] ob_voltage;

  // Every input other than the clocks and resets stays at 0
  atria_ics dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .me_valid     (1'b0),
    .me_ready     (me_ready),
    .me_state     (24'd0),
    .me_current   (256'd0),
    .ob_valid     (ob_valid),
    .ob_ready     (1'b0),
    .ob_voltage   (ob_voltage),
    .ob_hit       (ob_hit),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (7'd0),
    .scan_out     (scan_out)
  );

  // Each domain's outputs are checked once its synchronized reset is released
  wire core_released = dut.core_rst_n === 1'b1;
  wire ring_released = dut.ring_reset_n === 1'b1;

  int core_checks = 0;
  int ring_checks = 0;
  int unknown = 0;

  task automatic report(input string name, input logic [6:0] value);
    unknown++;
    if (unknown <= 20)
      $display("unknown %s = %b at %0t", name, value, $time);
  endtask

  always @(negedge clk) begin
    if (core_released) begin
      core_checks++;
      if ($isunknown(me_ready))
        report("me_ready", me_ready);
      if ($isunknown(ob_valid))
        report("ob_valid", ob_valid);
      if ($isunknown(ob_hit))
        report("ob_hit", ob_hit);
      if ($isunknown(scan_out))
        report("scan_out", scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_checks++;
      if ($isunknown(ring_out))
        report("ring_out", ring_out);
    end
  end

  // Both resets asserted from the start, released away from any clock edge
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("cycles=%d", cycles));
    #(CLK_PERIOD * 10.3);
    rst_n = 1'b1;
    #(RING_PERIOD * 0.6);
    ring_rst_n = 1'b1;
    #(CLK_PERIOD * cycles);
    $display("core checks %0d ring checks %0d unknown %0d", core_checks, ring_checks, unknown);
    $display("done");
    $finish;
  end

endmodule
