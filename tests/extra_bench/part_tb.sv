// Self-checking testbench of solve_part at its own pins
`timescale 1ns/1ps

module part_tb;
  import ics_pkg::*;

  localparam int GROUPS = 2;
  localparam int GROUP_SLOTS = 16;
  localparam int ROUNDS = 6;
  localparam int SOLVES_PER_ROUND = 32;
  localparam int LATENCY_AT_FOUR_LANES = 20;
  localparam int RESULT_LIMIT = 80;
  localparam int SLOTS = 1 << SLOT_W;
  localparam int CORE_RESET_ROUND = 2;
  localparam int RING_RESET_ROUND = 4;
  localparam int RESET_CYCLES = 3;
  localparam int DIRECTED_ROUND_A = 3;
  localparam int DIRECTED_ROUND_B = 5;

  // Clocks and resets

  real clk_period = 8.0;
  real ring_period = 40.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("ring_ns=%f", ring_period));
    #(ring_period / 3.0);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // Design

  logic sv_start = 1'b0;
  logic [SLOT_W-1:0] sv_slot = '0;
  logic [SHIFT_W-1:0] sv_shift = '0;
  logic [NODES*CURRENT_W-1:0] sv_current = '0;
  logic rs_valid;
  logic [ROWS_PER_PART*VOLT_W-1:0] rs_voltage;
  logic rf_valid = 1'b0;
  logic [1:0] rf_bank = '0;
  logic [8:0] rf_addr = '0;
  logic [4*COEF_W-1:0] rf_data = '0;
  logic ring_in = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic [1:0] scan_out;

  solve_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .sv_start(sv_start),
    .sv_slot(sv_slot),
    .sv_shift(sv_shift),
    .sv_current(sv_current),
    .rs_valid(rs_valid),
    .rs_voltage(rs_voltage),
    .rf_valid(rf_valid),
    .rf_bank(rf_bank),
    .rf_addr(rf_addr),
    .rf_data(rf_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // Bench state

  typedef struct {
    longint taken;
    int slot;
    logic [ROWS_PER_PART*VOLT_W-1:0] voltage;
    logic saturated;
  } solve_t;

  typedef struct {
    logic [1:0] bank;
    logic [8:0] address;
    logic [4*COEF_W-1:0] data;
  } refill_t;

  logic signed [COEF_W-1:0] coefficients [SLOTS][ROWS_PER_PART][NODES];
  logic written [SLOTS];
  solve_t expected [$];
  refill_t refills [$];

  longint cycle = 0;
  int errors = 0;
  logic finished = 1'b0;
  int latency = -1;
  int solves = 0;
  int saturated_solves = 0;
  int interval_count [4];

  int solve_group = -1;
  int solves_left = 0;
  int solve_wait = 0;
  int refill_wait = 0;
  logic in_reset = 1'b0;
  logic release_reset = 1'b0;
  logic first_after_reset = 1'b0;
  logic directed = 1'b0;
  int slot_offset = 0;

  task automatic fail(string message);
    if (finished)
      return;
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 8)
      finish_bench();
  endtask

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    #300us;
    fail("watchdog: the bench did not finish");
    finish_bench();
  end

  // Slot of a group by its index. The slots of both groups spread over the
  // whole address range and differ in bit 2.
  function automatic int group_slot(int group, int index);
    return 8 * index + 4 * group + index % 4;
  endfunction

  function automatic logic [15:0] random_value();
    case ($urandom_range(7))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'(int'($urandom_range(511)) - 256);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [NODES*CURRENT_W-1:0] random_current();
    logic [NODES*CURRENT_W-1:0] current;
    for (int j = 0; j < NODES; j++)
      current[CURRENT_W*j +: CURRENT_W] = random_value();
    return current;
  endfunction

  // Partition result by the specification's rounding and clip
  function automatic logic [ROWS_PER_PART*VOLT_W-1:0] model_solve(int slot, logic [NODES*CURRENT_W-1:0] current,
                                                                  int shift, output logic saturated);
    logic [ROWS_PER_PART*VOLT_W-1:0] voltages = '0;
    saturated = 1'b0;
    for (int r = 0; r < ROWS_PER_PART; r++) begin
      longint sum = 0;
      longint value;
      for (int j = 0; j < NODES; j++)
        sum += longint'(coefficients[slot][r][j]) * longint'($signed(current[CURRENT_W*j +: CURRENT_W]));
      if (shift > 0)
        sum += longint'(1) <<< (shift - 1);
      value = sum >>> shift;
      if (value > 64'sd8388607) begin
        value = 64'sd8388607;
        saturated = 1'b1;
      end else if (value < -64'sd8388608) begin
        value = -64'sd8388608;
        saturated = 1'b1;
      end
      voltages[VOLT_W*r +: VOLT_W] = value[VOLT_W-1:0];
    end
    return voltages;
  endfunction

  // New coefficients for every slot of a group. Words go bank by bank, so
  // each bank gets a word every eight cycles, or in directed rounds all of
  // bank 0 first.
  task automatic queue_group(int group);
    for (int k = 0; k < GROUP_SLOTS * 4 * ROWS_PER_PART; k++) begin
      refill_t word;
      int i = directed ? (k / 4) % GROUP_SLOTS : k / 16;
      int w = directed ? k % 4 : (k / 4) % 4;
      int r = directed ? k / (4 * GROUP_SLOTS) : k % 4;
      word.bank = 2'(r);
      word.address = 9'(4 * group_slot(group, i) + w);
      for (int c = 0; c < 4; c++)
        word.data[COEF_W*c +: COEF_W] = random_value();
      refills.push_back(word);
    end
  endtask

  // Results

  task automatic check_outputs();
    if ($isunknown(rs_valid))
      fail("rs_valid is unknown");
    if (in_reset && rs_valid !== 1'b0)
      fail("rs_valid high during a core reset");
    if (rs_valid === 1'b1) begin
      solve_t request;
      int seen;
      if (expected.size() == 0) begin
        fail("rs_valid without a solve");
        return;
      end
      request = expected.pop_front();
      seen = int'(cycle - request.taken);
      if (latency < 0) begin
        latency = seen;
        if (MAC_LANES == 4 && latency != LATENCY_AT_FOUR_LANES)
          fail($sformatf("latency %0d cycles, the interface gives %0d", latency, LATENCY_AT_FOUR_LANES));
      end else if (seen != latency) begin
        fail($sformatf("result of slot %0d after %0d cycles, the first took %0d", request.slot, seen, latency));
      end
      if (rs_voltage !== request.voltage)
        fail($sformatf("slot %0d: rs_voltage %h, expected %h", request.slot, rs_voltage, request.voltage));
      if (request.saturated)
        saturated_solves++;
    end
    if (expected.size() > 0 && cycle - expected[0].taken > RESULT_LIMIT)
      fail($sformatf("no result for the solve of slot %0d taken at cycle %0d", expected[0].slot, expected[0].taken));
  endtask

  // Solve port. Between starts every request field changes in every cycle,
  // since the partition takes them only with sv_start.
  task automatic drive_solve();
    if (solve_wait > 0)
      solve_wait--;
    if (first_after_reset) begin
      solve_t request;
      logic [NODES*CURRENT_W-1:0] zero = '0;
      // Bank contents are undefined after a core reset, so the start in the
      // first cycle after it has zero currents and a nonzero shift, which
      // gives 0 whatever the coefficients
      request.slot = group_slot(0, $urandom_range(GROUP_SLOTS - 1));
      sv_start = 1'b1;
      sv_slot = SLOT_W'(request.slot);
      sv_shift = SHIFT_W'($urandom_range(31, 1));
      sv_current = zero;
      request.taken = cycle + 1;
      request.voltage = '0;
      request.saturated = 1'b0;
      expected.push_back(request);
      solves++;
      solve_wait = SOLVE_CYCLES;
    end else if (!in_reset && solves_left > 0 && solve_wait == 0 && written_all(solve_group)) begin
      solve_t request;
      int pick = $urandom_range(5);
      int interval;
      request.slot = group_slot(solve_group, (SOLVES_PER_ROUND - solves_left + slot_offset) % GROUP_SLOTS);
      if (!written[request.slot])
        fail($sformatf("bench fault: slot %0d solved before it was written", request.slot));
      sv_start = 1'b1;
      sv_slot = SLOT_W'(request.slot);
      sv_shift = SHIFT_W'($urandom);
      sv_current = random_current();
      request.taken = cycle + 1;
      request.voltage = model_solve(request.slot, sv_current, int'(sv_shift), request.saturated);
      expected.push_back(request);
      solves++;
      solves_left--;
      // A bank read in the cycle before a start would hold a refill word
      // back twice, so intervals one cycle longer than the fastest come
      // often, and always in directed rounds
      if (directed || pick < 2)
        interval = SOLVE_CYCLES + 1;
      else if (pick < 4)
        interval = SOLVE_CYCLES;
      else
        interval = SOLVE_CYCLES + 2 + $urandom_range(6);
      interval_count[(interval > SOLVE_CYCLES + 2) ? 3 : interval - SOLVE_CYCLES]++;
      solve_wait = interval;
    end else begin
      sv_start = 1'b0;
      sv_slot = SLOT_W'($urandom);
      sv_shift = SHIFT_W'($urandom);
      sv_current = random_current();
    end
  endtask

  // Refill port, one word every two cycles at most, as the interface allows
  task automatic drive_refill();
    if (refill_wait > 0)
      refill_wait--;
    if (!in_reset && refills.size() > 0 && (refill_wait == 0 || first_after_reset)) begin
      refill_t word = refills.pop_front();
      int slot = int'(word.address) / 4;
      int w = int'(word.address) % 4;
      rf_valid = 1'b1;
      rf_bank = word.bank;
      rf_addr = word.address;
      rf_data = word.data;
      for (int c = 0; c < 4; c++)
        coefficients[slot][word.bank][4 * w + c] = word.data[COEF_W*c +: COEF_W];
      written[slot] = 1'b1;
      refill_wait = (!directed && $urandom_range(4) == 0) ? 3 : 2;
    end else begin
      rf_valid = 1'b0;
      rf_bank = 2'($urandom);
      rf_addr = 9'($urandom);
      rf_data = {$urandom, $urandom};
    end
  endtask

  function automatic logic written_all(int group);
    for (int i = 0; i < GROUP_SLOTS; i++)
      if (!written[group_slot(group, i)])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic tick();
    @(negedge clk);
    if (release_reset) begin
      rst_n = 1'b1;
      in_reset = 1'b0;
      release_reset = 1'b0;
      first_after_reset = 1'b1;
    end
    cycle++;
    check_outputs();
    drive_solve();
    drive_refill();
    first_after_reset = 1'b0;
  endtask

  // Core reset in mid traffic

  task automatic core_reset();
    // Asserted between a falling and a rising edge, with solves, reads and a
    // refill word in flight. Results in flight are lost, the saturation count
    // returns to 0 and bank contents are undefined, so both groups are
    // written again.
    #(clk_period / 4.0);
    rst_n = 1'b0;
    in_reset = 1'b1;
    expected.delete();
    refills.delete();
    refill_wait = 0;
    saturated_solves = 0;
    for (int s = 0; s < SLOTS; s++)
      written[s] = 1'b0;
    queue_group(0);
    queue_group(1);
    repeat (RESET_CYCLES)
      tick();
    release_reset = 1'b1;
  endtask

  // Ring reset in mid traffic, released just after a ring_clk edge as from
  // the top's synchronizer. Traffic goes on, and the segment reads 0.
  task automatic ring_reset();
    @(posedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 1'b0;
    repeat (2)
      @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    repeat (RING_PART_BITS) begin
      @(negedge ring_clk);
      if (ring_out !== 1'b0)
        fail("ring_out is not 0 after a ring reset");
    end
  endtask

  // Saturation count through the partition's ring segment

  task automatic check_ring_count();
    logic [RING_PART_BITS-1:0] count;
    repeat (4)
      @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    for (int i = 0; i < RING_PART_BITS; i++) begin
      count[i] = ring_out;
      @(negedge ring_clk);
    end
    if (count !== RING_PART_BITS'(saturated_solves))
      fail($sformatf("ring reads a saturation count of %0d, expected %0d", count, saturated_solves));
  endtask

  // Sequence

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int s = 0; s < SLOTS; s++)
      written[s] = 1'b0;

    // Resets, released on their own clocks
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (3)
      @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;

    // The first group is written before any solve
    queue_group(0);
    while (refills.size() > 0 || refill_wait > 0)
      tick();
    repeat (4)
      tick();

    // Each round solves one group while the other is written again
    for (int round = 0; round < ROUNDS; round++) begin
      int ticks;
      ticks = 0;
      solve_group = round % GROUPS;
      solves_left = SOLVES_PER_ROUND;
      slot_offset = $urandom_range(GROUP_SLOTS - 1);
      directed = round == DIRECTED_ROUND_A || round == DIRECTED_ROUND_B;
      queue_group((round + 1) % GROUPS);
      if (round == RING_RESET_ROUND)
        fork
          ring_reset();
        join_none
      while (solves_left > 0 || refills.size() > 0 || refill_wait > 0 || release_reset) begin
        tick();
        ticks++;
        if (round == CORE_RESET_ROUND && ticks == 200)
          core_reset();
      end
      repeat (SOLVE_CYCLES + 8)
        tick();
    end

    // The group written last
    directed = 1'b0;
    solve_group = ROUNDS % GROUPS;
    solves_left = SOLVES_PER_ROUND;
    slot_offset = $urandom_range(GROUP_SLOTS - 1);
    while (solves_left > 0 || expected.size() > 0)
      tick();
    repeat (8)
      tick();

    check_ring_count();
    $display("part_tb: %0d solves (intervals %0d, +1 %0d, +2 %0d, longer %0d), %0d saturated, latency %0d",
             solves, interval_count[0], interval_count[1], interval_count[2], interval_count[3],
             saturated_solves, latency);
    finish_bench();
  end

endmodule
