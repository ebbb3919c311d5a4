// Self-checking top-level testbench of atria_ics
`timescale 1ns/1ps

module atria_tb;
  import atria_tb_pkg::*;

  // Clocks and resets

  real clk_period = 8.695;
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

  logic me_valid = 1'b0;
  logic me_ready;
  logic [23:0] me_state = '0;
  logic [255:0] me_current = '0;
  logic ob_valid;
  logic ob_ready = 1'b1;
  logic [383:0] ob_voltage;
  logic ob_hit;
  logic ring_in = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic [6:0] scan_out;

  atria_ics dut (
    .clk(clk),
    .rst_n(rst_n),
    .me_valid(me_valid),
    .me_ready(me_ready),
    .me_state(me_state),
    .me_current(me_current),
    .ob_valid(ob_valid),
    .ob_ready(ob_ready),
    .ob_voltage(ob_voltage),
    .ob_hit(ob_hit),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(7'd0),
    .scan_out(scan_out)
  );

  // Vectors

  logic [31:0] config_words [CONFIG_WORDS];
  logic [31:0] stamp_words [CONFIG_WORDS];
  int fault_address = 0;
  logic [31:0] fault_word = '0;
  logic [31:0] changed_word [2];
  logic [39:0] changed_base [BASE_CHANGES];
  logic [31:0] table_words [ALL_TABLES];
  logic [255:0] coefficients [ALL_TABLES * 16];
  logic [255:0] currents [CURRENTS];
  logic [415:0] solve_checks [SOLVE_CHECKS];

  // Bench state

  string test_name = "workload";
  int errors = 0;
  logic finished = 1'b0;
  logic debug = 1'b0;
  longint cycle = 0;

  typedef struct {
    int table_index;
    int current;
    longint not_before;
  } offer_t;

  typedef struct {
    int table_index;
    int current;
    int shift_old;
    int shift_new;
    int shift_window;
    int fallback_table;
    int outcome;
    logic after_build;
    longint accepted;
    longint first_seen;
  } step_t;

  offer_t offer_queue [$];
  offer_t presented;
  logic presenting = 1'b0;
  logic taken = 1'b0;
  step_t expect_queue [$];

  longint accepted_count = 0;
  longint delivered_count = 0;
  longint last_accept = -1000;
  longint last_latency = 0;
  logic measure_interval = 1'b0;
  longint interval_max = 0;
  longint interval_count = 0;
  longint gap_max = 0;
  longint ready_block_until = 0;
  longint ready_rise = -1;
  longint ready_low_since = 0;
  longint long_ready_lows = 0;
  longint low_max = 0;
  longint fallback_cycles = 0;
  logic ready_prev = 1'b0;
  logic reset_seen = 1'b0;
  int reset_cycles = 0;

  // Output handshake history
  logic stall_prev = 1'b0;
  logic [383:0] voltage_prev = '0;
  logic hit_prev = 1'b0;

  // Counts since the last core reset
  longint hits_seen = 0;
  longint misses_seen = 0;
  longint saturations_seen [4];
  int rebuilds_expected = 0;

  // Output shift in force, with a window while a change is in flight
  int shift_now = 0;
  int shift_old = 0;
  logic shift_open = 1'b0;
  int shift_window = 0;
  int switched_window = -1;
  longint shift_switched_at = -1;

  // Output ready pattern
  int ready_percent = 100;
  int ready_stretch = 0;
  logic ready_level = 1'b1;

  // Cache tracker
  logic tag_valid [64][2];
  logic [23:0] tag_state [64][2];
  logic lru [64];
  logic lru_known [64];
  logic building = 1'b0;
  logic build_faults = 1'b0;
  logic [23:0] build_state = '0;
  int build_set = 0;
  int build_way = 0;
  longint build_start = 0;
  logic cancelled_busy = 1'b0;
  logic latest_valid = 1'b0;
  logic [23:0] latest_state = '0;
  logic stamps_changed = 1'b1;
  logic fallback_hold = 1'b0;
  logic fallback_closing = 1'b0;
  int fallback_table = T_ZERO;
  int fallback_queue [$];
  longint build_rise = -1;
  longint build_lows [$];
  longint first_misses_after_build = 0;
  longint commit_accept = -1;
  logic [23:0] commit_state = '0;
  longint rebuild_cycles = 0;

  // Ring
  logic [63:0] status_top = '0;
  logic [15:0] status_part [4];
  longint update_cycle = 0;
  logic startup_dropped = 1'b0;

  // Reporting

  task automatic fail(string message);
    if (finished)
      return;
    errors++;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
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
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // Model arithmetic

  function automatic logic [23:0] state_of(int table_index);
    return table_words[table_index][23:0];
  endfunction

  function automatic int table_of(logic [23:0] state);
    for (int t = 0; t < TABLES; t++)
      if (table_words[t][23:0] == state)
        return t;
    return -1;
  endfunction

  function automatic logic [383:0] model_solve(int table_index, logic [255:0] current, int shift,
                                         output logic [3:0] saturated);
    logic [383:0] voltages = '0;
    saturated = '0;
    for (int i = 0; i < 16; i++) begin
      logic [255:0] row = coefficients[table_index * 16 + i];
      longint acc = 0;
      longint value;
      for (int j = 0; j < 16; j++) begin
        longint c = longint'($signed(row[16 * j +: 16]));
        longint x = longint'($signed(current[16 * j +: 16]));
        acc += c * x;
      end
      if (shift > 0)
        acc += longint'(1) <<< (shift - 1);
      value = acc >>> shift;
      if (value > 64'sd8388607) begin
        value = 64'sd8388607;
        saturated[i / 4] = 1'b1;
      end else if (value < -64'sd8388608) begin
        value = -64'sd8388608;
        saturated[i / 4] = 1'b1;
      end
      voltages[24 * i +: 24] = value[23:0];
    end
    return voltages;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint multiply(longint a, longint b);
    return (a * b + (longint'(1) <<< 15)) >>> 16;
  endfunction

  // Matrix build, inversion and conversion by the specification's rules, for
  // the tables that the files do not hold. Returns whether a pivot was zero
  // or negative.
  function automatic logic invert_state(logic [31:0] words [CONFIG_WORDS], logic [23:0] state,
                                        output logic [255:0] rows [16]);
    longint g [16][16];
    logic fault = 1'b0;

    // Loops run to variables rather than constants, so that Verilator does
    // not unroll thousands of steps into every caller
    int nodes = 16;
    int switches = 24;

    // Base triangle
    for (int i = 0; i < nodes; i++)
      for (int j = i; j < nodes; j++) begin
        g[i][j] = longint'($signed(words[base_address(i, j)][23:0]));
        g[j][i] = g[i][j];
      end

    // Stamps of the switches that are on
    for (int k = 0; k < switches; k++) begin
      if (!state[k])
        continue;
      for (int m = 0; m < 4; m++) begin
        logic [31:0] word = words[STAMP_BASE + 4 * k + m];
        int a = int'(word[31:28]);
        int b = int'(word[27:24]);
        longint conductance = longint'($signed(word[23:0]));
        g[a][a] = saturate(g[a][a] + conductance, 24);
        if (a != b) begin
          g[b][b] = saturate(g[b][b] + conductance, 24);
          g[a][b] = saturate(g[a][b] - conductance, 24);
          g[b][a] = saturate(g[b][a] - conductance, 24);
        end
      end
    end

    // Gauss-Jordan without pivoting
    for (int k = 0; k < nodes; k++) begin
      longint pivot = g[k][k];
      longint reciprocal = (longint'(1) <<< 23) - 1;
      if (pivot <= 0)
        fault = 1'b1;
      if (pivot > 512 && (longint'(1) <<< 32) / pivot < reciprocal)
        reciprocal = (longint'(1) <<< 32) / pivot;
      g[k][k] = reciprocal;
      for (int j = 0; j < nodes; j++)
        if (j != k)
          g[k][j] = saturate(multiply(g[k][j], reciprocal), 24);
      for (int i = 0; i < nodes; i++) begin
        longint factor = g[i][k];
        if (i == k)
          continue;
        g[i][k] = saturate(-multiply(factor, reciprocal), 24);
        for (int j = 0; j < nodes; j++)
          if (j != k)
            g[i][j] = saturate(g[i][j] - multiply(factor, g[k][j]), 24);
      end
    end

    // Q8.16 to Q4.12 coefficients
    for (int i = 0; i < nodes; i++)
      for (int j = 0; j < nodes; j++) begin
        longint coefficient = saturate((g[i][j] + 8) >>> 4, 16);
        rows[i][16 * j +: 16] = coefficient[15:0];
      end
    return fault;
  endfunction

  // Whether a rebuild of the state from the words now in the stamp SRAM
  // meets a pivot at or below zero
  function automatic logic state_faults(logic [23:0] state);
    logic [255:0] rows [16];
    return invert_state(stamp_words, state, rows);
  endfunction

  // Cache tracker

  // The table that a step is solved from while rebuilds are held off
  function automatic int served_table(int table_index);
    logic [23:0] state = state_of(table_index);
    int set_index = hash_set(state);
    for (int way = 0; way < 2; way++)
      if ((set_index != 0 || way == 1) && tag_valid[set_index][way] && tag_state[set_index][way] == state)
        return table_index;
    return fallback_table;
  endfunction

  task automatic tracker_clear();
    for (int s = 0; s < 64; s++) begin
      tag_valid[s][0] = 1'b0;
      tag_valid[s][1] = 1'b0;
      tag_state[s][0] = '0;
      tag_state[s][1] = '0;
      lru[s] = 1'b0;
      lru_known[s] = 1'b1;
    end
    latest_valid = 1'b0;
    commit_accept = -1;
  endtask

  task automatic tracker_flush();
    tracker_clear();
    if (building)
      cancelled_busy = 1'b1;
    building = 1'b0;
    build_faults = 1'b0;
    stamps_changed = 1'b0;
  endtask

  task automatic tracker_commit(longint accepted);
    tag_valid[build_set][build_way] = 1'b1;
    tag_state[build_set][build_way] = build_state;
    if (lru_known[build_set])
      lru[build_set] = ~build_way[0];
    building = 1'b0;
    rebuilds_expected++;
    commit_accept = accepted;
    commit_state = build_state;
  endtask

  // A rebuild that met a pivot at or below zero ends with its way invalid,
  // uncounted, and with rebuilds held off until a flush
  task automatic tracker_discard();
    tag_valid[build_set][build_way] = 1'b0;
    building = 1'b0;
    build_faults = 1'b0;
    stamps_changed = 1'b1;
  endtask

  task automatic predict(logic [23:0] state, output int outcome);
    int set_index = hash_set(state);

    // A faulting rebuild has surely ended by the rebuild bound
    if (building && build_faults && cycle - build_start > REBUILD_BOUND)
      tracker_discard();

    for (int way = 0; way < 2; way++) begin
      if ((set_index != 0 || way == 1) && tag_valid[set_index][way] && tag_state[set_index][way] == state) begin
        outcome = HIT;

        // A hit on the victim's old state before the invalidating write
        // moves the LRU bit, and a discard does not move it back
        if (building && set_index == build_set && way == build_way) begin
          outcome = EITHER;
          if (build_faults)
            lru_known[set_index] = 1'b0;
          return;
        end
        if (building && set_index == build_set && !build_faults)
          lru_known[set_index] = 1'b0;
        lru[set_index] = ~way[0];
        return;
      end
    end
    outcome = EITHER;
    if (building && state == build_state && !build_faults)
      return;
    outcome = MISS;

    // A miss that may start a rebuild
    if (!cancelled_busy && !fallback_hold && !stamps_changed && !(latest_valid && latest_state == state) &&
        building && cycle - build_start > REBUILD_FLOOR)
      fail("bench cannot tell whether a rebuild has ended");
    if (!building && !cancelled_busy && !fallback_hold && !stamps_changed &&
        !(latest_valid && latest_state == state)) begin
      building = 1'b1;
      build_state = state;
      build_set = set_index;
      build_way = (set_index == 0) ? 1 : int'(lru[set_index]);
      build_start = cycle;
      latest_valid = 1'b1;
      latest_state = state;

      // Nothing else can start until the flush that follows a discard, so
      // rebuilds are held off from the start of one that will fault
      build_faults = state_faults(state);
      if (build_faults)
        stamps_changed = 1'b1;
      if (!lru_known[set_index] && set_index != 0)
        fail($sformatf("bench lost the LRU bit of set %0d", set_index));
    end
  endtask

  // Result check

  task automatic check_result(step_t step, logic hit, logic [383:0] voltage);
    int table_index;
    logic [3:0] saturated;
    logic [383:0] expected;
    logic [23:0] state = state_of(step.table_index);
    int use_new;

    if (step.outcome == HIT && !hit)
      fail($sformatf("state %06h accepted at %0d missed, a hit was expected", state, step.accepted));
    if (step.outcome == MISS && hit)
      fail($sformatf("state %06h accepted at %0d hit, a miss was expected", state, step.accepted));
    if (step.outcome == EITHER && !hit && commit_accept >= 0 && commit_state == state &&
        step.accepted > commit_accept)
      fail($sformatf("state %06h accepted at %0d missed after an earlier step on it hit", state, step.accepted));

    table_index = hit ? step.table_index : step.fallback_table;
    expected = model_solve(table_index, currents[step.current], step.shift_old, saturated);
    use_new = 0;
    if (step.shift_new != step.shift_old) begin
      logic [3:0] saturated_new;
      logic [383:0] expected_new = model_solve(table_index, currents[step.current], step.shift_new, saturated_new);
      if (expected_new == expected) begin
        use_new = -1;
      end else if (voltage == expected_new) begin
        expected = expected_new;
        saturated = saturated_new;
        use_new = 1;
      end
    end
    if (voltage != expected) begin
      for (int i = 0; i < 16; i++)
        if (voltage[24 * i +: 24] != expected[24 * i +: 24])
          fail($sformatf("state %06h accepted at %0d hit %0d shift %0d: voltage %0d is %06h, model %06h",
                         state, step.accepted, hit, step.shift_old, i, voltage[24 * i +: 24], expected[24 * i +: 24]));
      return;
    end

    // Once a step shows the new shift, every later one must
    if (step.shift_new != step.shift_old && use_new >= 0) begin
      if (switched_window != step.shift_window) begin
        switched_window = step.shift_window;
        shift_switched_at = -1;
      end
      if (use_new == 1 && (shift_switched_at < 0 || step.accepted < shift_switched_at))
        shift_switched_at = step.accepted;
      if (use_new == 0 && shift_switched_at >= 0 && step.accepted > shift_switched_at)
        fail($sformatf("step accepted at %0d used the old shift after a step accepted at %0d used the new one",
                       step.accepted, shift_switched_at));
    end

    // A hit on the state being rebuilt shows that its way is valid
    if (hit && building && !build_faults && state == build_state) begin
      rebuild_cycles = step.accepted - build_start;
      tracker_commit(step.accepted);
    end

    if (hit)
      hits_seen++;
    else
      misses_seen++;
    if (step.after_build && !hit)
      first_misses_after_build++;
    for (int p = 0; p < 4; p++)
      if (saturated[p])
        saturations_seen[p]++;
  endtask

  // Core-side monitor, sampling the values present before each edge

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      // At power-up the reset synchronizer needs an edge to assert the
      // internal reset when the flops start from random values
      reset_cycles++;
      if ((reset_seen || reset_cycles > 2) && me_ready !== 1'b0)
        fail("me_ready is not low during a core reset");
      if ((reset_seen || reset_cycles > 2) && ob_valid !== 1'b0)
        fail("ob_valid is not low during a core reset");
      stall_prev = 1'b0;
      ready_prev = 1'b0;
    end else begin
      reset_cycles = 0;
    end

    if (rst_n && reset_seen) begin
      if ($isunknown({me_ready, ob_valid}))
        fail("me_ready or ob_valid is unknown after reset");
      if (ob_valid && $isunknown({ob_hit, ob_voltage}))
        fail("ob_hit or ob_voltage is unknown while ob_valid is high");
      if (me_ready && cycle < ready_block_until)
        fail("me_ready is high before the fallback inverse can be complete");

      // me_ready history
      if (debug && me_ready != ready_prev)
        $display("cycle %0d: me_ready %b", cycle, me_ready);
      if (me_ready && !ready_prev) begin
        ready_rise = cycle;
        if (fallback_closing) begin
          fallback_hold = 1'b0;
          fallback_closing = 1'b0;
        end
        if (cycle - ready_low_since > low_max)
          low_max = cycle - ready_low_since;
        if (cycle - ready_low_since > 1000) begin
          longint low;
          int builds;
          low = cycle - ready_low_since;
          builds = 1;
          long_ready_lows++;
          build_rise = cycle;
          build_lows.push_back(low);

          // Misses after a fallback build read the slot it wrote. Two builds
          // in a row may hold me_ready low throughout, and then the low is
          // about twice as long as the build at bring-up.
          if (fallback_cycles > 0 && low > fallback_cycles + fallback_cycles / 2)
            builds = int'((low + fallback_cycles / 2) / fallback_cycles);
          repeat (builds)
            if (fallback_queue.size() > 0)
              fallback_table = fallback_queue.pop_front();
        end
      end
      if (!me_ready && ready_prev)
        ready_low_since = cycle;
      ready_prev = me_ready;

      // Acceptance
      if (me_valid && me_ready) begin
        step_t step;
        if (!presenting)
          fail("me_valid is high with nothing presented");
        if (cycle - last_accept < SOLVE_CYCLES)
          fail($sformatf("two steps accepted %0d cycles apart", cycle - last_accept));
        if (accepted_count - delivered_count >= OUT_DEPTH)
          fail($sformatf("step accepted with %0d results outstanding", accepted_count - delivered_count));
        if (measure_interval && last_accept >= 0) begin
          if (cycle - last_accept > interval_max)
            interval_max = cycle - last_accept;
          interval_count++;
        end
        if (cycle - last_accept > gap_max)
          gap_max = cycle - last_accept;
        step.table_index = presented.table_index;
        step.current = presented.current;
        step.shift_old = shift_open ? shift_old : shift_now;
        step.shift_new = shift_now;
        step.shift_window = shift_window;
        step.fallback_table = fallback_table;
        step.after_build = (cycle == build_rise);
        predict(state_of(presented.table_index), step.outcome);
        step.accepted = cycle;
        step.first_seen = -1;
        expect_queue.push_back(step);
        accepted_count++;
        last_accept = cycle;
        taken = 1'b1;
      end

      // Output
      if (stall_prev) begin
        if (!ob_valid)
          fail("ob_valid fell while ob_ready was low");
        else if (ob_voltage != voltage_prev || ob_hit != hit_prev)
          fail("ob_voltage or ob_hit changed while ob_ready was low");
      end
      if (ob_valid) begin
        if (expect_queue.size() == 0) begin
          fail("ob_valid with no step outstanding");
        end else begin
          if (expect_queue[0].first_seen < 0)
            expect_queue[0].first_seen = cycle;
          if (ob_ready) begin
            step_t step;
            step = expect_queue.pop_front();
            last_latency = step.first_seen - step.accepted;
            delivered_count++;
            check_result(step, ob_hit, ob_voltage);
          end
        end
      end
      stall_prev = ob_valid && !ob_ready;
      voltage_prev = ob_voltage;
      hit_prev = ob_hit;
    end
  end

  // Step driver, changing inputs on the falling edge

  always @(negedge clk) begin
    if (taken) begin
      taken = 1'b0;
      presenting = 1'b0;
    end
    if (!presenting && offer_queue.size() > 0 && cycle + 1 >= offer_queue[0].not_before) begin
      presented = offer_queue.pop_front();
      presenting = 1'b1;
    end
    me_valid = presenting;
    if (presenting) begin
      me_state = state_of(presented.table_index);
      me_current = currents[presented.current];
    end else begin
      me_state = 24'($urandom);
      me_current = {8{$urandom}};
    end

    // Output ready, in random stretches below 100 percent
    if (ready_percent >= 100) begin
      ready_level = 1'b1;
    end else if (ready_stretch > 0) begin
      ready_stretch--;
    end else begin
      ready_level = ($urandom_range(99) < ready_percent);
      ready_stretch = ready_level ? $urandom_range(12) : $urandom_range(40);
    end
    ob_ready = ready_level;
  end

  // Core reset

  task automatic core_reset_assert();
    rst_n = 1'b0;
    expect_queue.delete();
    accepted_count = 0;
    delivered_count = 0;
    stall_prev = 1'b0;
    hits_seen = 0;
    misses_seen = 0;
    for (int p = 0; p < 4; p++)
      saturations_seen[p] = 0;
    rebuilds_expected = 0;
    tracker_clear();
    building = 1'b0;
    build_faults = 1'b0;
    cancelled_busy = 1'b0;
    stamps_changed = 1'b1;
    fallback_hold = 1'b0;
    fallback_table = T_ZERO;
    fallback_queue.delete();
    shift_now = 0;
    shift_old = 0;
    shift_open = 1'b0;
    shift_switched_at = -1;
    ready_block_until = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  task automatic core_reset(int cycles);
    core_reset_assert();
    repeat (cycles) @(negedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  // Ring model, with bit 0 at ring_out and ring_in entering at bit 127. The
  // bench cannot predict captured status, so a capture marks every bit
  // unknown and only the bits shifted in after it are checked.

  logic [127:0] ring_bits = '0;
  logic [127:0] ring_known = '0;
  int ring_edges = 0;

  always @(negedge ring_rst_n) begin
    ring_bits = '0;
    ring_known = '1;
    ring_edges = 0;
  end

  always @(posedge ring_clk) begin
    if (ring_known[0] && ring_out !== ring_bits[0])
      fail($sformatf("ring_out is %b, the ring model gives %b", ring_out, ring_bits[0]));
    if (!ring_rst_n) begin
      ring_bits = '0;
      ring_known = '1;
      ring_edges = 0;
    end else begin
      if (ring_edges < RING_FIRST_UPDATE)
        ring_edges++;
      if (ring_edges > RING_RESET_EDGES) begin
        if (ring_capture) begin
          ring_known = '0;
        end else if (!ring_update) begin
          ring_bits = {ring_in, ring_bits[127:1]};
          ring_known = {1'b1, ring_known[127:1]};
        end
      end
    end
  end

  // Ring master: inputs change on the falling edge of ring_clk

  task automatic ring_cycle(logic data, logic capture, logic update);
    @(negedge ring_clk);
    ring_in = data;
    ring_capture = capture;
    ring_update = update;
    @(posedge ring_clk);
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles)
      ring_cycle(1'b0, 1'b0, 1'b0);
  endtask

  // Ring reset alone. The release shares a falling edge with the inputs for
  // edge 1, the first rising edge that sees ring_rst_n high.
  task automatic ring_reset_pulse(logic data, logic update);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_idle(3);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in = data;
    ring_update = update;
    @(posedge ring_clk);
  endtask

  // Shifts zeros and counts the ones that leave ring_out
  task automatic ring_drain(int cycles, output int ones);
    ones = 0;
    repeat (cycles) begin
      @(negedge ring_clk);
      ones += int'(ring_out);
      ring_in = 1'b0;
      ring_capture = 1'b0;
      ring_update = 1'b0;
      @(posedge ring_clk);
    end
  endtask

  // Shifts the upper 43 bits of the top segment
  task automatic ring_shift(logic [2:0] command, logic [7:0] address, logic [31:0] data);
    logic [42:0] word = {command, address, data};
    for (int i = 0; i < 43; i++)
      ring_cycle(word[i], 1'b0, 1'b0);
  endtask

  // Steps accepted from here until the mailbox is seen free may use either shift
  task automatic shift_sent(int shift);
    shift_old = shift_now;
    shift_now = shift;
    shift_open = 1'b1;
    shift_window++;
  endtask

  task automatic ring_command(logic [2:0] command, logic [7:0] address, logic [31:0] data);
    ring_shift(command, address, data);
    ring_cycle(1'b0, 1'b0, 1'b1);
    update_cycle = cycle;
    if (command == CMD_SHIFT)
      shift_sent(int'(data[4:0]));
    if (command == CMD_STAMP && address < CONFIG_WORDS)
      stamp_words[address] = data;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Status bits reach the ring through two-flop synchronizers, so a read
  // normally waits a few ring cycles after whatever it is meant to see.
  task automatic read_status(int settle = 4);
    logic [127:0] bits;
    ring_idle(settle);
    ring_cycle(1'b0, 1'b1, 1'b0);
    for (int i = 0; i < 128; i++) begin
      @(negedge ring_clk);
      bits[i] = ring_out;
      ring_in = 1'b0;
      ring_capture = 1'b0;
      ring_update = 1'b0;
      @(posedge ring_clk);
    end
    if ($isunknown(bits))
      fail("ring_out is unknown during a status read");
    for (int p = 0; p < 4; p++)
      status_part[p] = bits[16 * (3 - p) +: 16];
    status_top = bits[127:64];
    if (debug)
      $display("cycle %0d: status %016h parts %04h %04h %04h %04h", cycle, status_top,
               status_part[0], status_part[1], status_part[2], status_part[3]);
  endtask

  task automatic wait_mailbox();
    for (int tries = 0; tries < 20; tries++) begin
      read_status();
      if (!status_top[ST_MAILBOX_BUSY]) begin
        shift_open = 1'b0;
        return;
      end
    end
    fail("mailbox stays busy");
  endtask

  task automatic command(logic [2:0] code, logic [7:0] address, logic [31:0] data);
    ring_command(code, address, data);
    wait_mailbox();
  endtask

  task automatic set_shift(int shift);
    command(CMD_SHIFT, 8'd0, 32'(shift));
  endtask

  // With then_offer set, a step on that table is presented once the flush
  // holds me_ready low, so that it is taken in the first cycle after the flush.
  task automatic flush(int then_offer = -1);
    logic ready_before = me_ready;
    low_max = 0;
    ring_command(CMD_FLUSH, 8'd0, 32'd0);
    tracker_flush();
    if (then_offer >= 0) begin
      offer(then_offer, -1, update_cycle + 12);
      wait_offered();
      if (last_accept != ready_rise)
        fail("the step held through a flush was not taken in the first cycle after it");
    end
    for (int tries = 0; tries < 20; tries++) begin
      read_status();
      if (!status_top[ST_MAILBOX_BUSY] && !status_top[ST_FLUSH_RUNNING]) begin
        shift_open = 1'b0;

        // An idle design shows the flush as one stretch of me_ready low
        if (ready_before && me_ready && (low_max < 64 || low_max > FLUSH_LOW_MAX))
          fail($sformatf("me_ready was low for %0d cycles during a flush, 64 to %0d expected", low_max,
                         FLUSH_LOW_MAX));
        return;
      end
    end
    fail("flush does not end");
  endtask

  // Bulk configuration: the next 43 shifts take longer than a handshake,
  // so the words go back to back and one status read at the end shows
  // whether any update was dropped.
  task automatic write_config();
    for (int address = 0; address < CONFIG_WORDS; address++)
      ring_command(CMD_STAMP, 8'(address), config_words[address]);
    stamps_changed = 1'b1;
  endtask

  task automatic expect_status(int bit_index, logic value, string name);
    if (status_top[bit_index] !== value)
      fail($sformatf("status %s is %b, expected %b", name, status_top[bit_index], value));
  endtask

  // Waits

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_quiet(int limit = 20000);
    longint start = cycle;
    while (offer_queue.size() > 0 || presenting || expect_queue.size() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d steps still outstanding after %0d cycles", expect_queue.size() + offer_queue.size(), limit));
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_ready(int limit);
    longint start = cycle;
    while (!me_ready) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("me_ready stays low for %0d cycles", limit));
        return;
      end
    end
  endtask

  // Traffic

  task automatic offer(int table_index, int current = -1, longint not_before = 0);
    offer_t item;
    item.table_index = table_index;
    item.current = (current < 0) ? $urandom_range(47) : current;
    item.not_before = not_before;
    offer_queue.push_back(item);
  endtask

  task automatic wait_offered();
    while (offer_queue.size() > 0 || presenting)
      @(negedge clk);
  endtask

  // Misses on a state, starting its rebuild, and offers it until it hits.
  // With stream set, me_valid stays high so that the first step that can
  // hit is taken.
  task automatic build(int table_index, logic stream = 1'b1);
    longint start;
    offer(table_index);
    wait_offered();
    if (!building || build_state != state_of(table_index)) begin
      fail($sformatf("a miss on %06h did not start a rebuild", state_of(table_index)));
      return;
    end
    if (build_faults) begin
      fail($sformatf("bench: the rebuild of %06h will fault", state_of(table_index)));
      return;
    end
    start = cycle;
    while (building) begin
      @(negedge clk);
      if (stream ? (offer_queue.size() < 2) : (offer_queue.size() == 0 && !presenting && cycle % 64 == 0))
        offer(table_index);
      if (cycle - start > REBUILD_BOUND + 2000) begin
        fail($sformatf("state %06h does not hit %0d cycles after its miss", state_of(table_index), cycle - start));
        return;
      end
    end
    if (stream && rebuild_cycles > REBUILD_BOUND + SOLVE_CYCLES)
      fail($sformatf("state %06h first hit %0d cycles after its miss", state_of(table_index), rebuild_cycles));
    $display("rebuild of %06h: first hit %0d cycles after the miss", state_of(table_index), rebuild_cycles);
    wait_quiet();
  endtask

  // Polls status until the engine is idle, then holds the rebuild count
  task automatic settle_engine();
    for (int tries = 0; tries < 60; tries++) begin
      read_status();
      if (!status_top[ST_ENGINE_BUSY] && !status_top[ST_FALLBACK_PENDING])
        break;
    end
    if (status_top[ST_ENGINE_BUSY])
      fail("the engine stays busy");
    if (building && build_faults && !status_top[ST_ENGINE_BUSY])
      tracker_discard();
    if (building && !build_faults && status_top[47:32] == 16'(rebuilds_expected + 1))
      tracker_commit(cycle);
    cancelled_busy = 1'b0;
  endtask

  // Holds the ring status counts to what the bench saw
  task automatic check_counts();
    wait_quiet();
    wait_cycles(16);
    read_status();
    if (status_top[15:0] != 16'(hits_seen))
      fail($sformatf("status hits %0d, bench saw %0d", status_top[15:0], hits_seen));
    if (status_top[31:16] != 16'(misses_seen))
      fail($sformatf("status misses %0d, bench saw %0d", status_top[31:16], misses_seen));
    if ((!building || build_faults) && !cancelled_busy && status_top[47:32] != 16'(rebuilds_expected))
      fail($sformatf("status rebuilds %0d, expected %0d", status_top[47:32], rebuilds_expected));
    if (building && cycle - build_start < REBUILD_FLOOR && status_top[47:32] != 16'(rebuilds_expected))
      fail($sformatf("status rebuilds %0d while one runs, expected %0d", status_top[47:32], rebuilds_expected));
    for (int p = 0; p < 4; p++)
      if (status_part[p] != 16'(saturations_seen[p]))
        fail($sformatf("partition %0d saturation count %0d, bench saw %0d", p, status_part[p], saturations_seen[p]));
    if (status_top[63:57] != 0)
      fail("status bits 63 to 57 are not zero");
  endtask

  // Bring-up and the software recovery sequence

  task automatic wait_flush_end();
    for (int tries = 0; tries < 20; tries++) begin
      read_status();
      if (!status_top[ST_FLUSH_RUNNING])
        return;
    end
    fail("the flush after reset does not end");
  endtask

  task automatic fallback_build();
    longint start;
    ring_command(CMD_FALLBACK, 8'd0, 32'd0);
    start = update_cycle;
    fallback_hold = 1'b1;

    // After a core reset me_ready stays low until the build ends, so its
    // rise also ends the bench's hold on rebuilds
    if (ready_block_until > cycle) begin
      ready_block_until = start + REBUILD_FLOOR;
      fallback_closing = 1'b1;
    end
    wait_cycles(SOLVE_CYCLES + 4);
    wait_ready(2 * REBUILD_BOUND);
    @(negedge clk);
    fallback_cycles = ready_rise - start;
    fallback_hold = 1'b0;
  endtask

  // Software start-up. Status is cleared before the fallback build, and pivot
  // fault is read once fallback ready is set. With faulting_base set, the
  // diagonal base word of the node that switch 23 grounds also carries that
  // stamp, so the fallback build meets a negative pivot.
  task automatic recover(int shift, logic faulting_base = 1'b0);
    wait_flush_end();
    expect_status(ST_FALLBACK_READY, 1'b0, "fallback ready");
    expect_status(ST_STAMPS_CHANGED, 1'b1, "stamps changed");
    write_config();
    if (faulting_base)
      ring_command(CMD_STAMP, 8'(fault_address), fault_word);
    if (shift >= 0)
      ring_command(CMD_SHIFT, 8'd0, 32'(shift));
    flush();
    expect_status(ST_UPDATE_DROPPED, 1'b0, "update dropped");
    startup_dropped = status_top[ST_COMMAND_DROPPED];
    command(CMD_CLEAR, 8'd0, 32'd0);
    fallback_table = faulting_base ? T_FAULT_BASE : T_ZERO;
    fallback_build();
    read_status();
    expect_status(ST_FALLBACK_READY, 1'b1, "fallback ready");
    expect_status(ST_PIVOT_FAULT, faulting_base, "pivot fault");
    expect_status(ST_STAMPS_CHANGED, 1'b0, "stamps changed");
    expect_status(ST_UPDATE_DROPPED, 1'b0, "update dropped");
    expect_status(ST_ENGINE_BUSY, building, "engine busy");
    expect_status(ST_MAILBOX_BUSY, 1'b0, "mailbox busy");
    shift_open = 1'b0;
  endtask

  task automatic bring_up(int shift = 12, logic faulting_base = 1'b0);
    ready_block_until = 64'h7FFF_FFFF_FFFF_FFFF;
    core_reset_assert();
    fallback_closing = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(6);
    #(clk_period * 0.4);
    ring_rst_n = 1'b1;
    #(clk_period * 1.3);
    rst_n = 1'b1;
    reset_seen = 1'b1;
    recover(shift, faulting_base);
    if (startup_dropped)
      fail("command dropped is set after bring-up");
    $display("bring-up done at cycle %0d, fallback build %0d cycles", cycle, fallback_cycles);
  endtask

  // Holds rebuilds off with a stamp write of the value already in place
  task automatic hold_rebuilds();
    command(CMD_STAMP, 8'd0, config_words[0]);
    stamps_changed = 1'b1;
    read_status();
    expect_status(ST_STAMPS_CHANGED, 1'b1, "stamps changed");
  endtask

  // Runs

  // Sustained hits with me_valid and ob_ready high
  task automatic run_workload();
    bring_up();
    build(T_A);
    build(T_B);

    // Latency without contention
    offer(T_A, 0);
    wait_quiet();
    $display("FIGURE solve_latency_cycles %0d", last_latency);

    // Sustained phase
    for (int i = 0; i < 160; i++)
      offer(i % 3 == 0 ? T_B : T_A, i % CURRENTS);
    wait_cycles(SOLVE_CYCLES * 4);
    interval_max = 0;
    interval_count = 0;
    measure_interval = 1'b1;
    wait_offered();
    measure_interval = 1'b0;
    if (interval_count < 100)
      fail($sformatf("only %0d intervals measured", interval_count));
    $display("FIGURE solve_interval_cycles %0d", interval_max);
    $display("FIGURE mac_lanes %0d", LANES);
    check_counts();
  endtask

  // Back-to-back solves on different states and currents (R1)
  task automatic run_back_to_back();
    bring_up();
    build(T_A, 1'b0);
    build(T_B, 1'b0);
    for (int i = 0; i < 2400 / SOLVE_CYCLES; i++) begin
      int order [5] = '{T_A, T_B, T_C, T_D, T_ZERO};
      offer(order[i % 5], (i * 7) % CURRENTS);
    end
    wait_quiet();
    settle_engine();
    check_counts();
  endtask

  // Misses from slot 0, hits after the rebuild, both ways and LRU order.
  // Every miss on a new state starts a rebuild while the engine is idle, so
  // the order of builds below is the order of the checks.
  task automatic run_miss_hit_lru();
    longint lag;
    bring_up();

    // Two ways of one set, then X2 is least recently used and X3 replaces it
    build(T_X1);
    build(T_X2);
    offer(T_X1);
    offer(T_X2);
    offer(T_X1);
    wait_quiet();
    build(T_X3);

    // X1 is now least recently used, so X2 comes back in its place
    offer(T_X3);
    wait_quiet();
    build(T_X2);
    check_counts();

    // Set 0 has only way 1
    build(T_Z1);
    build(T_Z2);

    // With rebuilds held off, every outcome is fixed
    hold_rebuilds();
    for (int i = 0; i < 3; i++) begin
      offer(T_X1);
      offer(T_X2);
      offer(T_X3);
      offer(T_Z1);
      offer(T_Z2);
      offer(T_ZERO);
    end
    wait_quiet();
    if (tag_state[hash_set(state_of(T_X2))][0] != state_of(T_X2) ||
        tag_state[hash_set(state_of(T_X3))][1] != state_of(T_X3))
      fail("bench: ways of the X set not as planned");
    check_counts();

    // A flush that lands just after a missing step waits for that step's
    // lookup and miss pulse, which end at edge 4, before its 64 tag writes,
    // so me_ready cannot be high again before edge 69 of the step. A flush
    // on the idle design shows when a flush command lands.
    flush();
    lag = ready_low_since - update_cycle;
    for (int lead = 0; lead < 2; lead++) begin
      longint taken;
      ring_shift(CMD_FLUSH, 8'd0, 32'd0);
      ring_cycle(1'b0, 1'b0, 1'b1);
      update_cycle = cycle;
      @(negedge ring_clk);
      ring_update = 1'b0;
      offer(T_B, -1, update_cycle + lag - 1 - lead);
      wait_offered();
      taken = last_accept;
      tracker_flush();
      if (taken != update_cycle + lag - 1 - lead)
        fail($sformatf("bench: step before the flush accepted at %0d, wanted %0d", taken,
                       update_cycle + lag - 1 - lead));
      wait_ready(200);
      @(negedge clk);
      $display("step %0d cycles before a flush holds me_ready low: me_ready high again %0d cycles after it",
               lead + 1, ready_rise - taken);
      if (ready_rise - taken < 69)
        fail($sformatf("me_ready high %0d cycles after a step that the flush had to wait for", ready_rise - taken));
      wait_mailbox();
    end
    settle_engine();
    check_counts();
  endtask

  // Output back-pressure with random input gaps
  task automatic run_backpressure();
    bring_up();
    build(T_A, 1'b0);
    build(T_X1, 1'b0);
    hold_rebuilds();
    ready_percent = 45;
    for (int i = 0; i < 200; i++) begin
      int pool [6] = '{T_A, T_X1, T_X2, T_ZERO, T_A, T_RANDOM0};
      offer(pool[$urandom_range(5)], $urandom_range(CURRENTS - 1),
            ($urandom_range(3) == 0) ? cycle + $urandom_range(60) : 0);
      if (i % 50 == 49)
        wait_offered();
    end
    wait_offered();

    // A long stall fills every buffer entry
    ready_percent = 0;
    for (int i = 0; i < 6; i++)
      offer(T_A);
    wait_cycles(400);
    if (accepted_count - delivered_count != OUT_DEPTH)
      fail($sformatf("%0d results held during a long stall, expected %0d", accepted_count - delivered_count, OUT_DEPTH));
    ready_percent = 100;
    check_counts();
  endtask

  // Core reset in mid traffic and in mid fallback build (R3)
  task automatic run_core_reset();
    bring_up();
    build(T_A, 1'b0);
    $display("fallback build takes %0d cycles", fallback_cycles);

    // Mid traffic, with results buffered and steps in flight
    ready_percent = 50;
    for (int i = 0; i < 40; i++)
      offer(i % 2 ? T_A : T_ZERO);
    wait_cycles(300);

    // The reset comes in a cycle in which me_ready is high and a step is
    // offered, so that step must not be taken
    @(negedge clk);
    for (int tries = 0; tries < 200 && !(me_ready && presenting); tries++)
      @(negedge clk);
    if (!(me_ready && presenting))
      fail("bench: me_ready never high with a step offered");
    #(clk_period * 0.2);
    core_reset(5);
    ready_percent = 100;

    // me_valid stays high from the first cycle after the reset
    if (offer_queue.size() == 0)
      fail("bench: traffic ended before the reset");
    wait_cycles(200);
    recover(-1);
    wait_offered();
    wait_quiet();
    if (delivered_count == 0)
      fail("no step accepted after the recovery");
    check_counts();

    // Mid fallback build, in its refill
    set_shift(12);
    ring_command(CMD_FALLBACK, 8'd0, 32'd0);
    fallback_hold = 1'b1;
    while (cycle < update_cycle + fallback_cycles - 16)
      @(negedge clk);
    #(clk_period * 0.35);
    core_reset(4);
    for (int i = 0; i < 4; i++)
      offer(i % 2 ? T_A : T_ZERO);
    wait_cycles(100);
    recover(12);
    wait_quiet();
    settle_engine();
    build(T_A);
    offer(T_ZERO);
    check_counts();
  endtask

  // Ring reset alone during traffic, then updates close after it
  task automatic run_ring_reset();
    longint gap_before;
    longint lows;
    int ones;
    bring_up();
    build(T_A, 1'b0);
    build(T_B, 1'b0);
    hold_rebuilds();

    for (int i = 0; i < 260; i++)
      offer(i % 4 == 3 ? T_ZERO : (i % 2 ? T_A : T_B), i % CURRENTS);
    wait_cycles(200);
    gap_max = 0;
    wait_cycles(200);
    gap_before = gap_max;
    lows = long_ready_lows;

    // Updates at edges 1 to 3 after the release. The first two meet the ring
    // side still in reset, and the third finds the top segment cleared, so
    // none of them has any effect.
    for (int variant = 0; variant < 3; variant++) begin
      ring_reset_pulse(variant == 1, variant == 0);
      if (variant == 1)
        ring_cycle(1'b0, 1'b0, 1'b1);
      if (variant == 2) begin
        ring_cycle(1'b1, 1'b0, 1'b0);
        ring_cycle(1'b0, 1'b0, 1'b1);
      end
      ring_idle(6);
    end
    read_status();
    expect_status(ST_UPDATE_DROPPED, 1'b0, "update dropped");

    // ring_in high at edges 1 to 4. Only the bits of edges 3 and 4 enter.
    ring_reset_pulse(1'b1, 1'b0);
    repeat (3)
      ring_cycle(1'b1, 1'b0, 1'b0);
    ring_drain(132, ones);
    if (ones != 2)
      fail($sformatf("%0d ones left the ring after ring_in was high at edges 1 to 4 after a ring reset, 2 expected",
                     ones));

    // Set output shift 0, shifted in at edges 3 and 4 and updated at edge 5
    // while the mailbox settles, is ignored and dropped
    ring_reset_pulse(1'b0, 1'b0);
    ring_cycle(1'b0, 1'b0, 1'b0);
    ring_cycle(1'b1, 1'b0, 1'b0);
    ring_cycle(1'b0, 1'b0, 1'b0);
    ring_cycle(1'b0, 1'b0, 1'b1);
    read_status();
    expect_status(ST_UPDATE_DROPPED, 1'b1, "update dropped");
    expect_status(ST_MAILBOX_BUSY, 1'b0, "mailbox busy");

    // The same command shifted in at edges 3 to 5 and updated at edge 6 runs
    ring_reset_pulse(1'b0, 1'b0);
    ring_cycle(1'b0, 1'b0, 1'b0);
    ring_cycle(1'b0, 1'b0, 1'b0);
    ring_cycle(1'b1, 1'b0, 1'b0);
    ring_cycle(1'b0, 1'b0, 1'b0);
    ring_cycle(1'b0, 1'b0, 1'b1);
    update_cycle = cycle;
    shift_sent(0);
    @(negedge ring_clk);
    ring_update = 1'b0;
    wait_mailbox();
    expect_status(ST_UPDATE_DROPPED, 1'b0, "update dropped");

    // A good command after
    set_shift(10);
    read_status();
    expect_status(ST_ENGINE_BUSY, 1'b0, "engine busy");
    expect_status(ST_FALLBACK_PENDING, 1'b0, "fallback pending");
    expect_status(ST_FALLBACK_READY, 1'b1, "fallback ready");
    expect_status(ST_COMMAND_DROPPED, 1'b0, "command dropped");
    wait_offered();
    if (gap_max > gap_before)
      fail($sformatf("input gap of %0d cycles around the ring resets, %0d before", gap_max, gap_before));
    if (long_ready_lows != lows)
      fail("me_ready fell for a long stretch after a ring reset");
    check_counts();
  endtask

  // Resets in the middle of mailbox handshakes (R4)
  task automatic run_mailbox_reset();
    logic executed;
    logic dropped;
    longint lows;
    bring_up();
    build(T_A, 1'b0);

    // Ring reset just after the core took a fallback build
    for (int i = 0; i < 30; i++)
      offer(T_A);
    wait_cycles(100);
    lows = long_ready_lows;
    ring_command(CMD_FALLBACK, 8'd0, 32'd0);
    fallback_hold = 1'b1;
    #(clk_period * 6.0);
    ring_rst_n = 1'b0;
    ring_idle(2);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    wait_offered();
    for (int i = 0; i < 20; i++)
      offer(T_A);
    wait_offered();
    wait_cycles(fallback_cycles + 3000);
    fallback_hold = 1'b0;
    read_status();
    expect_status(ST_ENGINE_BUSY, 1'b0, "engine busy");
    expect_status(ST_FALLBACK_PENDING, 1'b0, "fallback pending");
    dropped = status_top[ST_COMMAND_DROPPED];
    $display("fallback build under ring reset: %0d builds, command dropped %b", long_ready_lows - lows, dropped);
    if (long_ready_lows - lows > 1)
      fail("a fallback build ran twice");
    if ((long_ready_lows - lows == 1) == dropped)
      fail("command dropped does not match whether the fallback build ran");
    command(CMD_CLEAR, 8'd0, 32'd0);

    // Ring resets at three points of a stamp write's handshake. A reset
    // 0.5 ns after the update can clear the request before the core's
    // synchronizer samples it, and then the command is simply lost. Resets
    // 1.2 and 1.8 clk cycles after it come once the first synchronizer stage
    // holds the request, so the command must either run or be reported
    // dropped.
    for (int attempt = 0; attempt < 3; attempt++) begin
      logic [42:0] word = {CMD_STAMP, 8'd0, config_words[0]};
      for (int i = 0; i < 43; i++)
        ring_cycle(word[i], 1'b0, 1'b0);
      ring_cycle(1'b0, 1'b0, 1'b1);
      #(attempt == 0 ? 0.5 : clk_period * (attempt == 1 ? 1.2 : 1.8));
      ring_rst_n = 1'b0;
      ring_update = 1'b0;
      ring_idle(2);
      #(ring_period * 0.3);
      ring_rst_n = 1'b1;
      ring_idle(8);
      wait_mailbox();
      executed = status_top[ST_STAMPS_CHANGED];
      dropped = status_top[ST_COMMAND_DROPPED];
      $display("stamp write under ring reset %0d: executed %b, command dropped %b", attempt, executed, dropped);
      if (executed && dropped)
        fail("a stamp write cut by a ring reset was executed and reported dropped");
      if (attempt > 0 && !executed && !dropped)
        fail("a stamp write that the core had seen was lost without command dropped");
      if (executed)
        stamps_changed = 1'b1;
      command(CMD_CLEAR, 8'd0, 32'd0);
      flush();
    end

    // The base is intact: a new state rebuilds to the model's inverse
    build(T_B, 1'b0);
    check_counts();

    // Core reset in mid handshake and mid traffic: the shift command must
    // be acknowledged without effect
    ready_percent = 50;
    for (int i = 0; i < 20; i++)
      offer(i % 2 ? T_A : T_B);
    wait_cycles(150);
    ring_command(CMD_SHIFT, 8'd0, 32'd7);
    #(clk_period * 0.5);
    core_reset(4);
    ready_percent = 100;
    wait_cycles(100);
    wait_mailbox();
    expect_status(ST_COMMAND_DROPPED, 1'b1, "command dropped");

    // Command dropped is sticky through other commands, and clear status
    // clears it
    command(3'd6, 8'd0, 32'd0);
    command(CMD_FLUSH, 8'd0, 32'd0);
    tracker_flush();
    read_status();
    expect_status(ST_COMMAND_DROPPED, 1'b1, "command dropped");
    command(CMD_CLEAR, 8'd0, 32'd0);
    read_status();
    expect_status(ST_COMMAND_DROPPED, 1'b0, "command dropped");

    // Again after the core has executed it, before the ring saw the acknowledge
    ring_command(CMD_SHIFT, 8'd0, 32'd7);
    shift_now = 0;
    shift_open = 1'b0;
    #(clk_period * 4.5);
    core_reset(3);
    wait_cycles(100);
    wait_mailbox();
    $display("shift command under core reset after execution: command dropped %b", status_top[ST_COMMAND_DROPPED]);
    command(CMD_CLEAR, 8'd0, 32'd0);

    // Updates in the first ring cycle after a core reset ends, which may be
    // ignored (update dropped) or taken for one raised before it, and two ring
    // cycles later, which must run
    for (int attempt = 0; attempt < 2; attempt++) begin
      logic [42:0] word = {CMD_SHIFT, 8'd0, attempt == 0 ? 32'd9 : 32'd5};
      int early = (attempt == 0) ? 0 : 2;

      // The ring keeps shifting through the core reset, and the last
      // shifts come after the release
      core_reset_assert();
      for (int i = 0; i < 43 - early; i++)
        ring_cycle(word[i], 1'b0, 1'b0);
      @(negedge ring_clk);
      rst_n = 1'b1;
      for (int i = 43 - early; i < 43; i++) begin
        ring_in = word[i];
        @(posedge ring_clk);
        @(negedge ring_clk);
      end
      ring_in = 1'b0;
      ring_update = 1'b1;
      @(posedge ring_clk);
      ring_idle(1);
      wait_mailbox();
      dropped = status_top[ST_COMMAND_DROPPED] | status_top[ST_UPDATE_DROPPED];
      $display("shift command %0d after a core reset: command dropped %b, update dropped %b", attempt,
               status_top[ST_COMMAND_DROPPED], status_top[ST_UPDATE_DROPPED]);
      if (attempt == 1 && dropped)
        fail("a command issued after a core reset had settled was dropped");
      shift_now = dropped ? 0 : (attempt == 0 ? 9 : 5);
      command(CMD_CLEAR, 8'd0, 32'd0);
    end

    // Only the last shift command counts, and no earlier one comes back
    offer_queue.delete();
    recover(-1);
    for (int i = 0; i < 6; i++)
      offer(i % 2 ? T_ZERO : T_A, I_ALTERNATE - i);
    wait_quiet();
    check_counts();
  endtask

  // ring_update and ring reset during traffic (R5)
  task automatic run_update_traffic();
    bring_up();
    build(T_A, 1'b0);
    build(T_B, 1'b0);
    hold_rebuilds();
    ready_percent = 85;
    for (int i = 0; i < 400; i++)
      offer(i % 5 == 4 ? T_C : (i % 2 ? T_A : T_B), (i * 3) % CURRENTS);
    wait_cycles(300);

    set_shift(10);
    ring_idle(5);

    // No command, and codes 6 and 7, change nothing
    command(3'd0, 8'd0, 32'd9);
    command(3'd6, 8'd0, 32'd9);
    command(3'd7, 8'd0, 32'd9);

    // A ring reset keeps the shift
    ring_reset_pulse(1'b0, 1'b0);
    ring_idle(5);

    set_shift(14);

    // Capture and update together is a capture only
    begin
      logic [42:0] word = {CMD_SHIFT, 8'd0, 32'd3};
      for (int i = 0; i < 43; i++)
        ring_cycle(word[i], 1'b0, 1'b0);
      ring_cycle(1'b0, 1'b1, 1'b1);
      ring_idle(20);
    end
    wait_offered();
    ready_percent = 100;
    read_status();
    expect_status(ST_UPDATE_DROPPED, 1'b0, "update dropped");
    check_counts();
  endtask

  // Flush during a rebuild, stamp changes, a busy mailbox and a fallback
  // build under traffic
  task automatic run_flush_stamps();
    longint start;
    longint lows;
    longint misses;
    int drain_capture = int'($ceil(15.0 * clk_period / ring_period)) + 2;
    bring_up();

    // A flush cancels a rebuild, which never validates
    offer(T_PROBE);
    wait_quiet();
    wait_cycles(1500);
    if (!building)
      fail("bench: no rebuild running");
    flush();
    settle_engine();
    if (status_top[47:32] != 0)
      fail("a rebuild cancelled by a flush was counted");
    build(T_PROBE);

    // A stamp write during a rebuild waits, and the rebuild uses the old words
    offer(T_OLD_STAMPS);
    wait_offered();
    ring_command(CMD_STAMP, 8'(changed_word[0]), changed_word[1]);
    stamps_changed = 1'b1;
    start = cycle;
    while (building && cycle - start < REBUILD_BOUND + 2000) begin
      offer(T_OLD_STAMPS);
      wait_cycles(200);
    end
    wait_quiet();
    read_status();
    expect_status(ST_STAMPS_CHANGED, 1'b1, "stamps changed");

    // No rebuild until a flush
    offer(T_NEW_STAMPS);
    wait_quiet();
    wait_cycles(100);
    read_status();
    expect_status(ST_ENGINE_BUSY, 1'b0, "engine busy");
    check_counts();
    flush();
    build(T_NEW_STAMPS);

    // A fallback build pending behind a rebuild, under sustained traffic,
    // with a second update while the mailbox is busy. The base changes
    // under A's rebuild, which still reads the old words (A does not use
    // the changed switch either), so misses solved before the fallback
    // build must show the old fallback and misses after it the new one.
    if (state_of(T_A)[5])
      fail("vector roles: A uses the changed switch");
    offer(T_A);
    wait_offered();
    stamps_changed = 1'b1;

    // The first write waits while the engine reads the stamp SRAM, so only
    // the ones after it can go back to back
    command(CMD_STAMP, changed_base[0][39:32], changed_base[0][31:0]);
    for (int i = 1; i < BASE_CHANGES; i++)
      ring_command(CMD_STAMP, changed_base[i][39:32], changed_base[i][31:0]);
    read_status();
    expect_status(ST_UPDATE_DROPPED, 1'b0, "update dropped");
    if (!building)
      fail("bench: A's rebuild ended before the fallback build was issued");
    for (int i = 0; i < 700; i++)
      offer(i % 3 == 0 ? T_A : (i % 3 == 1 ? T_NEW_STAMPS : T_ZERO), i % CURRENTS);
    wait_cycles(100);
    lows = long_ready_lows;
    begin
      logic [42:0] word = {CMD_FALLBACK, 8'd0, 32'd3 << 22};
      for (int i = 0; i < 43; i++)
        ring_cycle(word[i], 1'b0, 1'b0);
      ring_cycle(1'b0, 1'b0, 1'b1);
      start = cycle;
      fallback_hold = 1'b1;
      fallback_queue.push_back(T_ZERO_BASE);
      ring_cycle(1'b0, 1'b0, 1'b0);
      ring_cycle(1'b0, 1'b0, 1'b1);
      read_status(0);
    end
    expect_status(ST_MAILBOX_BUSY, 1'b1, "mailbox busy");

    // A second fallback build while one is pending has no further effect
    command(CMD_FALLBACK, 8'd0, 32'd0);
    for (int tries = 0; tries < 40; tries++) begin
      read_status();
      if (status_top[47:32] != 16'(rebuilds_expected))
        break;
      expect_status(ST_ENGINE_BUSY, 1'b1, "engine busy");
      expect_status(ST_FALLBACK_PENDING, 1'b1, "fallback pending");
    end
    wait_cycles(200);
    read_status();
    expect_status(ST_ENGINE_BUSY, 1'b1, "engine busy");
    expect_status(ST_MAILBOX_BUSY, 1'b0, "mailbox busy");
    expect_status(ST_FALLBACK_READY, 1'b0, "fallback ready");
    wait_ready(2 * REBUILD_BOUND);
    if (cycle - start > 2 * REBUILD_BOUND)
      fail($sformatf("fallback build under traffic took %0d cycles", cycle - start));
    fallback_hold = 1'b0;
    wait_offered();
    wait_quiet();
    if (long_ready_lows - lows != 1 || fallback_table != T_ZERO_BASE)
      fail($sformatf("%0d fallback builds seen, one expected", long_ready_lows - lows));
    read_status();
    expect_status(ST_ENGINE_BUSY, 1'b0, "engine busy");
    expect_status(ST_FALLBACK_PENDING, 1'b0, "fallback pending");
    expect_status(ST_UPDATE_DROPPED, 1'b1, "update dropped");
    command(CMD_CLEAR, 8'd0, 32'd0);
    read_status();
    expect_status(ST_UPDATE_DROPPED, 1'b0, "update dropped");
    check_counts();

    // Two fallback builds in a row under traffic that always misses. The
    // original base goes back in first, so the first build changes slot 0.
    // One step is taken just after its command, and status is captured while
    // the build waits for that step to drain.
    for (int i = 0; i < BASE_CHANGES; i++)
      ring_command(CMD_STAMP, changed_base[i][39:32], config_words[changed_base[i][39:32]]);
    read_status();
    expect_status(ST_UPDATE_DROPPED, 1'b0, "update dropped");
    lows = long_ready_lows;
    misses = first_misses_after_build;
    build_lows.delete();
    ring_shift(CMD_FALLBACK, 8'd0, 32'd0);
    ring_cycle(1'b0, 1'b0, 1'b1);
    update_cycle = cycle;
    offer(T_C);
    fallback_hold = 1'b1;
    fallback_queue.push_back(T_ZERO);
    read_status(drain_capture - 1);
    $display("status while a fallback build drains: pending %b, engine busy %b, fallback ready %b",
             status_top[ST_FALLBACK_PENDING], status_top[ST_ENGINE_BUSY], status_top[ST_FALLBACK_READY]);
    if (last_accept < update_cycle + 1 || last_accept > update_cycle + 2)
      fail("bench: the step after the fallback command was not taken at once");
    if (!status_top[ST_FALLBACK_PENDING] && !status_top[ST_ENGINE_BUSY])
      fail("a fallback build shows neither pending nor engine busy while a solve drains");

    // The changed base, written while the first build runs, reaches slot 0
    // only through a second build
    for (int tries = 0; tries < 10 && !status_top[ST_ENGINE_BUSY]; tries++)
      read_status();
    command(CMD_STAMP, changed_base[0][39:32], changed_base[0][31:0]);
    for (int i = 1; i < BASE_CHANGES; i++)
      ring_command(CMD_STAMP, changed_base[i][39:32], changed_base[i][31:0]);
    ring_command(CMD_FALLBACK, 8'd0, 32'd0);
    fallback_queue.push_back(T_ZERO_BASE);
    read_status();
    expect_status(ST_ENGINE_BUSY, 1'b1, "engine busy");
    expect_status(ST_FALLBACK_PENDING, 1'b1, "fallback pending");
    expect_status(ST_FALLBACK_READY, 1'b0, "fallback ready");
    expect_status(ST_UPDATE_DROPPED, 1'b0, "update dropped");
    for (int i = 0; i < 200; i++) begin
      int order [4] = '{T_B, T_C, T_D, T_ZERO};
      offer(order[i % 4], (i * 5) % CURRENTS);
    end
    start = cycle;
    while (fallback_queue.size() > 0 && cycle - start < 4 * REBUILD_BOUND)
      @(negedge clk);
    fallback_hold = 1'b0;
    wait_offered();
    wait_quiet();
    $display("fallback builds back to back: me_ready low for %0d cycles in %0d stretches", build_lows.sum(),
             build_lows.size());
    if (fallback_queue.size() > 0 || fallback_table != T_ZERO_BASE)
      fail("the second fallback build did not follow the first");
    if (build_lows.sum() < 2 * REBUILD_FLOOR)
      fail($sformatf("me_ready low for %0d cycles over two fallback builds", build_lows.sum()));
    if (first_misses_after_build - misses != long_ready_lows - lows)
      fail("a step waiting for a fallback build was not taken in the first cycle after it");
    read_status();
    expect_status(ST_ENGINE_BUSY, 1'b0, "engine busy");
    expect_status(ST_FALLBACK_PENDING, 1'b0, "fallback pending");
    expect_status(ST_FALLBACK_READY, 1'b1, "fallback ready");
    check_counts();
  endtask

  // Streams a state until it hits, then checks that no second rebuild runs
  task automatic finish_build(int table_index);
    longint start = cycle;
    while (building && cycle - start < REBUILD_BOUND) begin
      @(negedge clk);
      if (offer_queue.size() < 2)
        offer(table_index);
    end
    for (int i = 0; i < 4; i++)
      offer(table_index);
    wait_quiet();
    settle_engine();
    if (status_top[ST_ENGINE_BUSY] || status_top[47:32] != 16'(rebuilds_expected))
      fail("a second rebuild started around the validation");
  endtask

  // Takes a step on a state in the first cycle after a flush, so that it
  // misses and starts a rebuild, and one more step on it at the given offset
  // from the miss
  task automatic race_probe(int table_index, longint offset, output logic hit);
    longint start;
    flush(table_index);
    if (!building || build_state != state_of(table_index)) begin
      fail($sformatf("a miss on %06h after a flush did not start a rebuild", state_of(table_index)));
      hit = 1'b0;
      return;
    end
    start = build_start;
    offer(table_index, -1, start + offset);
    wait_offered();
    if (last_accept != start + offset)
      fail($sformatf("bench: step accepted at %0d, wanted %0d", last_accept, start + offset));
    wait_quiet();
    hit = !building;
    $display("%06h %0d cycles after its miss: %s", state_of(table_index), offset, hit ? "hit" : "miss");
    finish_build(table_index);
  endtask

  // First offset from a miss at which a step on the same state hits. A
  // streamed rebuild brackets it within one interval and single steps on
  // fresh rebuilds narrow it down.
  task automatic calibrate(int table_index, output longint first_hit);
    longint low;
    longint high;
    longint offset;
    logic hit;
    flush();
    build(table_index);
    high = rebuild_cycles;
    low = high - SOLVE_CYCLES;
    while (high - low > 1) begin
      offset = (low + high) / 2;
      race_probe(table_index, offset, hit);
      if (hit)
        high = offset;
      else
        low = offset;
    end
    first_hit = high;
    $display("%06h first hits %0d cycles after its miss", state_of(table_index), first_hit);
  endtask

  // Steps placed around validating tag writes, from the protocol model's
  // counterexamples. By the bypass window, the validating write of a state
  // lands at edge 2 of the first step on it that hits.
  task automatic run_validate_race();
    longint first_a;
    longint first_d;
    longint start;
    logic hit;
    int set_a = hash_set(state_of(T_RACE_A));
    bring_up();
    calibrate(T_RACE_D, first_d);
    calibrate(T_RACE_A, first_a);

    // A's validating write at edges 0 to 5 of a step on A. The search has
    // already placed it at edges 2 and 3.
    for (int edge_index = 0; edge_index < 6; edge_index++)
      if (edge_index != 2 && edge_index != 3)
        race_probe(T_RACE_A, first_a + 2 - edge_index, hit);

    // Hits on B back to back through A's refill, so that refill words wait
    // for bank reads, and a step on A as its validating write lands at edge 2
    flush();
    build(T_RACE_B);
    offer(T_RACE_A);
    wait_offered();
    start = build_start;
    for (int k = 48; k > 0; k--)
      offer(T_RACE_B, -1, start + first_a - k * SOLVE_CYCLES);
    offer(T_RACE_A, -1, start + first_a);
    wait_offered();
    if (last_accept != start + first_a)
      fail($sformatf("bench: A accepted at %0d, wanted %0d", last_accept, start + first_a));
    wait_quiet();
    $display("A with its validating write at edge 2, after hits on B: %s", building ? "miss" : "hit");
    finish_build(T_RACE_A);

    // A's validation at the edge where a hit on B sets the same LRU bit. The
    // validation wins, so C replaces B. C comes one interval after B, which
    // also holds B's solve to its own inverse while C invalidates B's way.
    flush();
    build(T_RACE_B);
    offer(T_RACE_A);
    wait_offered();
    start = build_start;
    offer(T_RACE_B, -1, start + first_a - 1);
    offer(T_RACE_C, -1, start + first_a - 1 + SOLVE_CYCLES);
    while (last_accept < start + first_a - 1 && cycle < start + first_a + SOLVE_CYCLES)
      @(negedge clk);
    if (last_accept != start + first_a - 1)
      fail($sformatf("bench: B accepted at %0d, wanted %0d", last_accept, start + first_a - 1));
    lru_known[set_a] = 1'b1;
    tracker_commit(last_accept);
    wait_offered();
    if (last_accept != start + first_a - 1 + SOLVE_CYCLES)
      fail($sformatf("bench: C accepted at %0d, wanted %0d", last_accept, start + first_a - 1 + SOLVE_CYCLES));
    if (!building || build_state != state_of(T_RACE_C) || build_way != 0)
      fail("bench: C's rebuild is not planned into B's way");
    finish_build(T_RACE_C);
    offer(T_RACE_A);
    wait_quiet();

    // D's validating write in set 0 lands at edge 2 of a step on A, which is
    // in way 1 of set 1. A hits and no rebuild starts.
    offer(T_RACE_D);
    wait_offered();
    start = build_start;
    offer(T_RACE_A, -1, start + first_d);
    wait_offered();
    if (last_accept != start + first_d)
      fail($sformatf("bench: A accepted at %0d, wanted %0d", last_accept, start + first_d));
    finish_build(T_RACE_D);

    // B was evicted by C
    build(T_RACE_B);
    check_counts();
  endtask

  // Random mixed traffic with output shift changes
  task automatic run_mixed_random();
    bring_up();
    build(T_A, 1'b0);
    build(T_X1, 1'b0);
    build(T_X2, 1'b0);
    hold_rebuilds();
    ready_percent = 70;
    for (int block = 0; block < 4; block++) begin
      for (int i = 0; i < 60; i++) begin
        int pool [8] = '{T_A, T_X1, T_X2, T_X3, T_ZERO, T_B, T_RANDOM0 + block, T_A};
        offer(pool[$urandom_range(7)], $urandom_range(CURRENTS - 1),
              ($urandom_range(2) == 0) ? cycle + $urandom_range(40) : 0);
      end
      wait_cycles(100 + $urandom_range(200));
      set_shift($urandom_range(31));
    end
    wait_offered();
    ready_percent = 100;
    check_counts();
  endtask

  // Saturation in the build, the coefficients and the output, and a pivot fault
  task automatic run_extremes();
    bring_up(0);
    build(T_BUILD_SAT, 1'b0);
    build(T_COEF_SAT, 1'b0);
    read_status();
    expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");
    discard(T_PIVOT_FAULT, T_COEF_SAT);
    hold_rebuilds();
    for (int i = 0; i < 4; i++)
      offer(T_ZERO, I_MAX + i);

    // Sustained steps that saturate all four partitions at shift 0 carry
    // every saturation count past 1,024
    begin
      int pool_tables [$];
      int pool_currents [$];
      int tables [4] = '{T_BUILD_SAT, T_COEF_SAT, T_PIVOT_FAULT, T_ZERO};
      foreach (tables[t])
        for (int current = I_MAX; current <= I_MIN; current++) begin
          logic [3:0] saturated;
          void'(model_solve(served_table(tables[t]), currents[current], 0, saturated));
          if (&saturated) begin
            pool_tables.push_back(tables[t]);
            pool_currents.push_back(current);
          end
        end
      if (pool_tables.size() == 0)
        fail("vector roles: no step saturates all four partitions at shift 0");
      for (int i = 0; i < SATURATED_SOLVES && pool_tables.size() > 0; i++)
        offer(pool_tables[i % pool_tables.size()], pool_currents[i % pool_tables.size()]);
      wait_quiet(SATURATED_SOLVES * SOLVE_CYCLES + 2000);
      check_counts();
      for (int p = 0; p < 4; p++)
        if (saturations_seen[p] <= 1024)
          fail($sformatf("bench: partition %0d saturated in only %0d solves", p, saturations_seen[p]));
      $display("saturation counts %0d %0d %0d %0d", status_part[0], status_part[1], status_part[2], status_part[3]);
    end

    for (int shift = 0; shift < 32; shift += 31) begin
      set_shift(shift);
      for (int i = 0; i < 8; i++) begin
        int pool [4] = '{T_BUILD_SAT, T_COEF_SAT, T_PIVOT_FAULT, T_ZERO};
        offer(pool[i % 4], I_MAX + (i / 4) * 2);
        offer(pool[i % 4], $urandom_range(47));
      end
      wait_quiet();
    end
    set_shift(12);
    for (int i = 0; i < 8; i++)
      offer(i % 2 ? T_COEF_SAT : T_PIVOT_FAULT, I_MAX + i % 4);
    wait_quiet();
    check_counts();
    command(CMD_CLEAR, 8'd0, 32'd0);
    read_status();
    expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");

    // A flush during a fallback build: both complete
    ring_command(CMD_FALLBACK, 8'd0, 32'd0);
    fallback_hold = 1'b1;
    wait_cycles(1000);
    flush();
    wait_ready(2 * REBUILD_BOUND);
    fallback_hold = 1'b0;
    read_status();
    expect_status(ST_FALLBACK_READY, 1'b1, "fallback ready");
    expect_status(ST_ENGINE_BUSY, 1'b0, "engine busy");
    offer(T_COEF_SAT, I_MAX);
    offer(T_PIVOT_FAULT, I_MIN);
    wait_quiet();
    check_counts();
  endtask

  // Misses on a state whose rebuild meets a negative pivot, then steps on it
  // and on another table in turn until the rebuild bound. The rebuild must
  // end uncounted with stamps changed and pivot fault set, and no step on
  // the state may hit.
  task automatic discard(int table_index, int other);
    longint start;
    int turn = 0;
    offer(table_index);
    wait_offered();
    if (!building || !build_faults || build_state != state_of(table_index)) begin
      fail($sformatf("a miss on %06h did not start a rebuild that faults", state_of(table_index)));
      return;
    end
    start = build_start;
    while (cycle - start < REBUILD_BOUND) begin
      @(negedge clk);
      if (offer_queue.size() == 0 && !presenting && cycle % 32 == 0) begin
        offer(turn % 2 ? other : table_index);
        turn++;
      end
    end
    wait_quiet();
    settle_engine();
    expect_status(ST_STAMPS_CHANGED, 1'b1, "stamps changed");
    expect_status(ST_PIVOT_FAULT, 1'b1, "pivot fault");
    if (status_top[47:32] != 16'(rebuilds_expected))
      fail($sformatf("status rebuilds %0d after a discarded rebuild, expected %0d", status_top[47:32],
                     rebuilds_expected));
    $display("rebuild of %06h discarded", state_of(table_index));
  endtask

  // In set 1, B holds way 0 and A way 1, with the LRU bit at way 0. The
  // faulting state replaces B and is discarded, A keeps hitting, and nothing
  // is rebuilt until the flush. After it the discarded way takes C.
  task automatic run_discard();
    bring_up();
    build(T_RACE_B);
    build(T_RACE_A);
    if (tag_state[1][0] != state_of(T_RACE_B) || tag_state[1][1] != state_of(T_RACE_A) || lru[1])
      fail("bench: set 1 not as planned");
    discard(T_SECOND_FAULT, T_RACE_A);

    // B has lost its way and C was never built, so both miss and start nothing
    for (int i = 0; i < 16; i++) begin
      int order [4] = '{T_RACE_B, T_RACE_C, T_SECOND_FAULT, T_RACE_A};
      offer(order[i % 4]);
    end
    wait_quiet();
    read_status();
    expect_status(ST_ENGINE_BUSY, 1'b0, "engine busy");
    expect_status(ST_STAMPS_CHANGED, 1'b1, "stamps changed");
    check_counts();

    // Both ways in use again after the flush
    flush();
    command(CMD_CLEAR, 8'd0, 32'd0);
    build(T_RACE_C);
    build(T_RACE_B);
    if (tag_state[1][0] != state_of(T_RACE_C) || tag_state[1][1] != state_of(T_RACE_B))
      fail("bench: ways of set 1 not as planned");
    hold_rebuilds();
    for (int i = 0; i < 12; i++) begin
      int order [4] = '{T_RACE_C, T_RACE_B, T_RACE_A, T_SECOND_FAULT};
      offer(order[i % 4]);
    end
    wait_quiet();
    read_status();
    expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");
    check_counts();
  endtask

  // Steps on the faulting state at full rate across its discarding tag write.
  // Each of 16 rebuilds starts the stream one cycle later after the miss, so
  // that write lands at every edge from 0 to 15 of some step, edges 0 to 5
  // included, wherever the engine places it. The stream starts halfway to
  // the rebuild floor, after the flush has been seen to end. Every step must
  // miss, and no rebuild may start after the discard.
  task automatic run_discard_race();
    bring_up();
    for (int phase = 0; phase < SOLVE_CYCLES; phase++) begin
      longint start;
      longint first;
      flush(T_SECOND_FAULT);
      if (!building || !build_faults) begin
        fail("bench: the step after the flush did not start a faulting rebuild");
        return;
      end
      start = build_start;
      first = start + REBUILD_FLOOR / 2 + phase;
      if (cycle >= first - 1)
        fail("bench: the flush ended too late for the stream");
      for (int i = 0; i < REBUILD_BOUND / SOLVE_CYCLES; i++)
        offer(T_SECOND_FAULT, -1, first);
      while (cycle <= first)
        @(negedge clk);
      if (last_accept != first)
        fail($sformatf("bench: stream accepted from %0d, wanted %0d", last_accept, first));
      settle_engine();
      offer_queue.delete();
      wait_quiet();
      read_status();
      expect_status(ST_ENGINE_BUSY, 1'b0, "engine busy");
      expect_status(ST_STAMPS_CHANGED, 1'b1, "stamps changed");
      if (status_top[47:32] != 16'(rebuilds_expected))
        fail($sformatf("status rebuilds %0d after a discarded rebuild, expected %0d", status_top[47:32],
                       rebuilds_expected));
    end
    $display("discarding write of %06h met by full-rate steps at %0d phases", state_of(T_SECOND_FAULT),
             SOLVE_CYCLES);
    check_counts();
  endtask

  // Two faulting states in different sets, stepped in turn: one discard,
  // then no rebuild until a flush, twice
  task automatic run_discard_pair();
    bring_up();
    for (int round = 0; round < 2; round++) begin
      int first = (round == 0) ? T_PIVOT_FAULT : T_SECOND_FAULT;
      int second = (round == 0) ? T_SECOND_FAULT : T_PIVOT_FAULT;
      discard(first, second);

      // A rebuild would show engine busy for thousands of cycles
      for (int poll = 0; poll < 4; poll++) begin
        for (int i = 0; i < 8; i++)
          offer(i % 2 ? second : first, -1, cycle + 24 * i);
        read_status();
        expect_status(ST_ENGINE_BUSY, 1'b0, "engine busy");
      end
      check_counts();
      flush();
    end
    command(CMD_CLEAR, 8'd0, 32'd0);
    read_status();
    expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");
    check_counts();
  endtask

  // Good rebuilds after a discard validate: one after a flush alone, with
  // the sticky pivot fault still set, and one after clear status
  task automatic run_discard_clear();
    bring_up();
    discard(T_SECOND_FAULT, T_RACE_B);
    flush();
    build(T_RACE_A);
    read_status();
    expect_status(ST_PIVOT_FAULT, 1'b1, "pivot fault");
    expect_status(ST_STAMPS_CHANGED, 1'b0, "stamps changed");
    command(CMD_CLEAR, 8'd0, 32'd0);
    read_status();
    expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");
    build(T_RACE_B);
    read_status();
    expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");
    check_counts();
  endtask

  // A faulted rebuild cut by flushes, ring resets and a core reset. The late
  // point lies 250 cycles before a rebuild of A would give its first hit,
  // after the last pivot and before the validating write.
  task automatic run_discard_resets();
    longint late;
    longint start;
    int command_cycles = int'($ceil(44.0 * ring_period / clk_period));
    bring_up();
    build(T_RACE_A);
    late = rebuild_cycles - 250;

    // Early and late flushes: stamps changed ends clear and a good rebuild follows
    for (int variant = 0; variant < 2; variant++) begin
      offer(T_SECOND_FAULT);
      wait_offered();
      if (!building || !build_faults)
        fail("bench: no faulting rebuild to flush");
      start = build_start;
      while (cycle < start + (variant == 0 ? 1500 : late) - command_cycles)
        @(negedge clk);
      flush();
      settle_engine();
      $display("flush %0d cycles into a faulted rebuild: pivot fault %b", update_cycle - start,
               status_top[ST_PIVOT_FAULT]);
      expect_status(ST_STAMPS_CHANGED, 1'b0, "stamps changed");
      if (variant == 1 && !status_top[ST_PIVOT_FAULT])
        fail("bench: the late flush came before the last pivot");
      build(variant == 0 ? T_RACE_B : T_RACE_C);
      command(CMD_CLEAR, 8'd0, 32'd0);
    end
    check_counts();

    // Two ring resets under traffic, while C keeps hitting in the other way
    offer(T_SECOND_FAULT);
    wait_offered();
    start = build_start;
    for (int i = 0; i < 200; i++)
      offer(i % 3 == 0 ? T_SECOND_FAULT : (i % 3 == 1 ? T_RACE_C : T_ZERO), -1, start + 40 * (i + 1));
    while (cycle < start + 1500)
      @(negedge clk);
    ring_reset_pulse(1'b0, 1'b0);
    ring_idle(6);
    while (cycle < start + late)
      @(negedge clk);
    ring_reset_pulse(1'b0, 1'b0);
    ring_idle(6);
    wait_offered();
    wait_quiet();
    settle_engine();
    expect_status(ST_STAMPS_CHANGED, 1'b1, "stamps changed");
    expect_status(ST_PIVOT_FAULT, 1'b1, "pivot fault");
    expect_status(ST_COMMAND_DROPPED, 1'b0, "command dropped");
    expect_status(ST_UPDATE_DROPPED, 1'b0, "update dropped");
    expect_status(ST_MAILBOX_BUSY, 1'b0, "mailbox busy");
    check_counts();

    // A core reset late in a faulted rebuild under traffic. Steps on A are
    // offered from the first cycle after it, and the first one taken starts
    // a rebuild that validates.
    flush();
    command(CMD_CLEAR, 8'd0, 32'd0);
    offer(T_SECOND_FAULT);
    wait_offered();
    start = build_start;
    for (int i = 0; i < 100; i++)
      offer(T_RACE_A, -1, start + 40 * (i + 1));
    while (cycle < start + late)
      @(negedge clk);
    #(clk_period * 0.2);
    core_reset(4);
    offer_queue.delete();
    for (int i = 0; i < 4; i++)
      offer(T_RACE_A);
    wait_cycles(100);
    recover(-1);
    finish_build(T_RACE_A);
    check_counts();
  endtask

  // Start-up on a base whose last pivot is negative: the fallback build
  // completes with pivot fault set and stamps changed clear, misses read that
  // slot 0, and a rebuild on the same base is discarded. The original base
  // then goes back by the same start-up order, without a core reset.
  task automatic run_discard_fallback();
    bring_up(12, 1'b1);
    discard(T_RACE_A, T_ZERO);
    check_counts();

    ring_command(CMD_STAMP, 8'(fault_address), config_words[fault_address]);
    flush();
    command(CMD_CLEAR, 8'd0, 32'd0);
    ring_command(CMD_FALLBACK, 8'd0, 32'd0);
    fallback_queue.push_back(T_ZERO);
    fallback_hold = 1'b1;
    wait_cycles(100);
    wait_ready(2 * REBUILD_BOUND);
    fallback_hold = 1'b0;
    read_status();
    expect_status(ST_FALLBACK_READY, 1'b1, "fallback ready");
    expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");
    if (fallback_table != T_ZERO)
      fail("bench: the fallback build was not seen");
    build(T_RACE_A);
    offer(T_ZERO);
    check_counts();
  endtask

  // Vector files and the bench's own solve against the model

  task automatic load_vectors();
    int file;
    string names [7] = '{"config_words", "changed_word", "changed_base", "table_states", "coefficients", "currents",
                         "solve_checks"};
    foreach (names[i]) begin
      file = $fopen({"tests/cases/", names[i], ".hex"}, "r");
      if (file == 0) begin
        fail({"cannot open tests/cases/", names[i], ".hex"});
        finish_bench();
      end
      $fclose(file);
    end
    $readmemh("tests/cases/config_words.hex", config_words);
    $readmemh("tests/cases/changed_word.hex", changed_word);
    $readmemh("tests/cases/changed_base.hex", changed_base);
    $readmemh("tests/cases/table_states.hex", table_words, 0, TABLES - 1);
    $readmemh("tests/cases/coefficients.hex", coefficients, 0, TABLES * 16 - 1);
    $readmemh("tests/cases/currents.hex", currents);
    $readmemh("tests/cases/solve_checks.hex", solve_checks);

    for (int i = 0; i < SOLVE_CHECKS; i++) begin
      logic [415:0] check = solve_checks[i];
      logic [3:0] saturated;
      logic [383:0] voltages;
      if ($isunknown(check) || check[415:408] >= TABLES || check[407:400] >= CURRENTS) begin
        fail($sformatf("solve check %0d cannot be read", i));
        continue;
      end
      voltages = model_solve(int'(check[415:408]), currents[check[407:400]], int'(check[399:392]), saturated);
      if (voltages != check[383:0] || saturated != check[387:384])
        fail($sformatf("bench solve differs from the model in check %0d", i));
    end

    // Roles that the runs rely on
    if (state_of(T_ZERO) != 0 || hash_set(state_of(T_Z1)) != 0 || hash_set(state_of(T_Z2)) != 0)
      fail("vector roles: set 0 states");
    if (hash_set(state_of(T_X1)) != hash_set(state_of(T_X2)) || hash_set(state_of(T_X1)) != hash_set(state_of(T_X3)))
      fail("vector roles: X states not in one set");
    if (hash_set(state_of(T_PROBE)) != hash_set(state_of(T_PARTNER)))
      fail("vector roles: probe and partner not in one set");
    if (hash_set(state_of(T_RACE_A)) != 1 || hash_set(state_of(T_RACE_B)) != 1 || hash_set(state_of(T_RACE_C)) != 1 ||
        hash_set(state_of(T_RACE_D)) != 0)
      fail("vector roles: race states");
    if (!table_words[T_PIVOT_FAULT][24] || !table_words[T_NEW_STAMPS][28] || state_of(T_ZERO_BASE) != 0)
      fail("vector roles: flags");

    derive_tables();
  endtask

  // The bench's own inversion must give every table of the files, pivot
  // fault flag included, before it derives tables of its own
  task automatic derive_tables();
    logic [31:0] words [CONFIG_WORDS];
    logic [255:0] rows [16];
    logic fault;
    logic [31:0] ground;

    for (int t = 0; t < TABLES; t++) begin
      words = config_words;
      if (table_words[t][28])
        words[changed_word[0]] = changed_word[1];
      if (t == T_ZERO_BASE)
        for (int i = 0; i < BASE_CHANGES; i++)
          words[changed_base[i][39:32]] = changed_base[i][31:0];
      fault = invert_state(words, state_of(t), rows);
      if (fault != table_words[t][24])
        fail($sformatf("bench inversion gives pivot fault %b for table %0d, the model %b", fault, t, table_words[t][24]));
      for (int i = 0; i < 16; i++)
        if (rows[i] != coefficients[t * 16 + i])
          fail($sformatf("bench inversion differs from the model in row %0d of table %0d", i, t));
    end

    // The first state in set 1 made of switch 23 and normal switches whose
    // rebuild faults
    table_words[T_SECOND_FAULT] = '0;
    for (int low = 1; low < (1 << 20); low++) begin
      logic [23:0] state = 24'(low) | 24'h800000;
      if (hash_set(state) == 1 && invert_state(config_words, state, rows)) begin
        table_words[T_SECOND_FAULT] = {8'h01, state};
        break;
      end
    end
    if (table_words[T_SECOND_FAULT] == 0)
      fail("vector roles: no state in set 1 faults");
    void'(invert_state(config_words, state_of(T_SECOND_FAULT), rows));
    for (int i = 0; i < 16; i++)
      coefficients[T_SECOND_FAULT * 16 + i] = rows[i];

    // Switch 23 grounds one node through a negative conductance. The same
    // value added to that node's diagonal base word makes the fallback
    // build meet a negative pivot.
    ground = config_words[STAMP_BASE + 4 * 23];
    if (ground[31:28] != ground[27:24])
      fail("vector roles: switch 23 is not a ground stamp");
    fault_address = base_address(int'(ground[31:28]), int'(ground[31:28]));
    fault_word = config_words[fault_address];
    fault_word[23:0] = 24'($signed(fault_word[23:0]) + $signed(ground[23:0]));
    words = config_words;
    words[fault_address] = fault_word;
    fault = invert_state(words, 24'd0, rows);
    if (!fault)
      fail("vector roles: the changed base does not fault");
    table_words[T_FAULT_BASE] = {8'h01, 24'd0};
    for (int i = 0; i < 16; i++)
      coefficients[T_FAULT_BASE * 16 + i] = rows[i];
    $display("derived tables: second faulting state %06h, base word %0d changed to %08h",
             state_of(T_SECOND_FAULT), fault_address, fault_word);
  endtask

  // Main

  // A run names one test or several separated by commas, each of which
  // brings the design up again. Every test is a process of its own, because
  // each process becomes one C++ coroutine in the simulator, and with all
  // tests inlined into one the C++ compiler ran for more than ten minutes.
  task automatic run_test(string name);
    test_name = name;
    offer_queue.delete();
    ready_percent = 100;
    case (name)
      "workload": fork run_workload(); join
      "back_to_back": fork run_back_to_back(); join
      "miss_hit_lru": fork run_miss_hit_lru(); join
      "backpressure": fork run_backpressure(); join
      "core_reset": fork run_core_reset(); join
      "ring_reset": fork run_ring_reset(); join
      "mailbox_reset": fork run_mailbox_reset(); join
      "update_traffic": fork run_update_traffic(); join
      "flush_stamps": fork run_flush_stamps(); join
      "validate_race": fork run_validate_race(); join
      "mixed_random": fork run_mixed_random(); join
      "extremes": fork run_extremes(); join
      "discard": fork run_discard(); join
      "discard_race": fork run_discard_race(); join
      "discard_pair": fork run_discard_pair(); join
      "discard_clear": fork run_discard_clear(); join
      "discard_resets": fork run_discard_resets(); join
      "discard_fallback": fork run_discard_fallback(); join
      default: fail({"unknown test ", name});
    endcase
    $display("%s ended at cycle %0d", name, cycle);
  endtask

  initial begin
    int seed = 1;
    string tests = test_name;
    string names [$];
    int first = 0;
    real limit_us = 3000.0;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("limit_us=%f", limit_us));
    debug = $test$plusargs("debug");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(first, i - 1));
        first = i + 1;
      end

    // Watchdog, for each test of the run
    fork
      begin
        #(limit_us * 1000.0 * names.size());
        fail($sformatf("watchdog: %0.0f us", limit_us * names.size()));
        finish_bench();
      end
    join_none

    for (int p = 0; p < 4; p++)
      saturations_seen[p] = 0;
    tracker_clear();
    load_vectors();
    foreach (names[i])
      run_test(names[i]);
    finish_bench();
  end

endmodule
