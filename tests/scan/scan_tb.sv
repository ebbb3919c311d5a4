// Scan shift through every chain of the atria_ics netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 7;
  localparam int RING_CHAIN = 6;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 40.0;

  int cycles = 2000;
  int seed = 1;

  // Shift mode: both clocks at 25 MHz, resets held inactive, inputs at 0.
  // The ring clock is offset so that no edge of the two clocks coincides.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  initial forever #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PERIOD / 3.0);
    forever #(PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  atria_ics dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .me_valid     (1'b0),
    .me_ready     (),
    .me_state     (24'd0),
    .me_current   (256'd0),
    .ob_valid     (),
    .ob_ready     (1'b0),
    .ob_voltage   (),
    .ob_hit       (),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .ring_in      (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .ring_out     (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Every net on a flip-flop's reset pin, listed by the runner
  `include "reset_nets.svh"

  int reset_events = 0;
  logic checking = 1'b0;

  initial begin
    #(PERIOD / 4.0);
    checking = 1'b1;
    if (reset_nets !== '1) begin
      reset_events++;
      $display("reset asserted or unknown at %0t: %b", $time, reset_nets);
    end
  end

  always @(reset_nets) begin
    if (checking && reset_nets !== '1) begin
      reset_events++;
      if (reset_events <= 10)
        $display("reset asserted or unknown at %0t: %b", $time, reset_nets);
    end
  end

  // Shift: a bit goes in at every falling edge and scan_out is sampled just
  // before it. After rising edge n a chain of length L shows the bit that
  // went in ahead of rising edge n - L + 1.
  logic shifted_in [CHAINS][MAX_CYCLES + 1];
  logic shifted_out [CHAINS][MAX_CYCLES + 1];
  int edges [CHAINS];

  task automatic shift(input int chain);
    int count;
    count = edges[chain];
    if (count > 0 && count <= MAX_CYCLES)
      shifted_out[chain][count] = scan_out[chain];
    if (count < MAX_CYCLES) begin
      shifted_in[chain][count + 1] = $random(seed);
      scan_in[chain] = shifted_in[chain][count + 1];
    end
  endtask

  always @(negedge clk) begin
    for (int chain = 0; chain < RING_CHAIN; chain++) begin
      shift(chain);
    end
  end

  always @(negedge ring_clk) begin
    shift(RING_CHAIN);
  end

  always @(posedge clk) begin
    for (int chain = 0; chain < RING_CHAIN; chain++) begin
      edges[chain]++;
    end
  end

  always @(posedge ring_clk) begin
    edges[RING_CHAIN]++;
  end

  // Length, mismatches and unknown bits of each chain
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    if (cycles > MAX_CYCLES) begin
      $display("error: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      edges[chain] = 0;
      shift(chain);
    end

    #(PERIOD * (cycles + 2));

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int compared;
      int mismatches;
      int unknown;
      length = 0;
      compared = 0;
      mismatches = 0;
      unknown = 0;
      for (int count = 1; count <= cycles && length == 0; count++) begin
        if (shifted_out[chain][count] !== 1'bx && shifted_out[chain][count] !== 1'bz)
          length = count;
      end
      if (length > 0) begin
        for (int count = length; count <= cycles; count++) begin
          compared++;
          if (shifted_out[chain][count] === 1'bx || shifted_out[chain][count] === 1'bz)
            unknown++;
          else if (shifted_out[chain][count] !== shifted_in[chain][count - length + 1])
            mismatches++;
        end
      end
      $display("chain %0d length %0d compared %0d mismatches %0d unknown %0d",
               chain, length, compared, mismatches, unknown);
    end
    $display("resets %0d", reset_events);
    $display("done");
    $finish;
  end

endmodule
