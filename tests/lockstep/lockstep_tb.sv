// Lockstep testbench: this checkout's atria_ics beside release 1.2's on the same inputs
`timescale 1ns/1ps

module lockstep_tb;
  import atria_tb_pkg::*;

  // Clocks

  real clk_period = 8.0;
  real ring_period = 20.0;
  real ring_offset = 6.7;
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
    void'($value$plusargs("ring_offset_ns=%f", ring_offset));
    #(ring_offset);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // Both designs

  logic me_valid = 1'b0;
  logic [23:0] me_state = '0;
  logic [255:0] me_current = '0;
  logic ob_ready = 1'b1;
  logic ring_in = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;

  logic new_me_ready;
  logic new_ob_valid;
  logic [383:0] new_ob_voltage;
  logic new_ob_hit;
  logic new_ring_out;
  logic [6:0] new_scan_out;

  logic ref_me_ready;
  logic ref_ob_valid;
  logic [383:0] ref_ob_voltage;
  logic ref_ob_hit;
  logic ref_ring_out;
  logic [6:0] ref_scan_out;

  atria_ics dut (
    .clk(clk),
    .rst_n(rst_n),
    .me_valid(me_valid),
    .me_ready(new_me_ready),
    .me_state(me_state),
    .me_current(me_current),
    .ob_valid(new_ob_valid),
    .ob_ready(ob_ready),
    .ob_voltage(new_ob_voltage),
    .ob_hit(new_ob_hit),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(new_ring_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(7'd0),
    .scan_out(new_scan_out)
  );

  ref12_atria_ics reference (
    .clk(clk),
    .rst_n(rst_n),
    .me_valid(me_valid),
    .me_ready(ref_me_ready),
    .me_state(me_state),
    .me_current(me_current),
    .ob_valid(ref_ob_valid),
    .ob_ready(ob_ready),
    .ob_voltage(ref_ob_voltage),
    .ob_hit(ref_ob_hit),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(ref_ring_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(7'd0),
    .scan_out(ref_scan_out)
  );

  // Vectors

  logic [31:0] config_words [CONFIG_WORDS];
  logic [31:0] changed_word [2];
  logic [31:0] table_words [TABLES];
  logic [255:0] currents [CURRENTS];

  // Run state

  longint cycle = 0;
  longint ring_cycles = 0;
  longint run_cycles = 200000;
  int mismatches = 0;
  logic finished = 1'b0;
  logic traffic_on = 1'b1;
  int offer_percent = 60;
  int ready_percent = 100;
  int bench_errors = 0;

  // Event counts at the ports
  longint hits = 0;
  longint misses = 0;
  longint steps_taken = 0;
  longint backpressure_cycles = 0;
  longint discards = 0;
  longint rebuilds = 0;
  longint flushes = 0;
  longint stamp_writes = 0;
  longint fallback_builds = 0;
  longint shift_sets = 0;
  longint status_clears = 0;
  longint other_commands = 0;
  longint dropped_updates = 0;
  longint status_reads = 0;
  longint core_resets = 0;
  longint ring_resets = 0;

  // Cases where the two designs are meant to differ, counted inside them:
  // a miss that 1.2 starts in the cycle of a stamp write grant, an update
  // that 1.2 takes while the core is in reset or within two ring_clk edges
  // of its release, and a capture of core flags that differ while the core
  // is in reset
  longint repaired_races = 0;
  longint repaired_updates = 0;
  longint repaired_captures = 0;

  // Reporting

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("events: hits %0d, misses %0d, steps taken %0d, backpressure cycles %0d", hits, misses, steps_taken,
             backpressure_cycles);
    $display("events: rebuilds %0d, discards %0d, flushes %0d, stamp writes %0d, fallback builds %0d",
             rebuilds, discards, flushes, stamp_writes, fallback_builds);
    $display("events: shift sets %0d, status clears %0d, other commands %0d, dropped updates %0d, status reads %0d",
             shift_sets, status_clears, other_commands, dropped_updates, status_reads);
    $display("events: core resets %0d, ring resets %0d", core_resets, ring_resets);
    $display("events: repaired races %0d, repaired updates %0d, repaired captures %0d", repaired_races,
             repaired_updates, repaired_captures);
    if (mismatches == 0 && bench_errors == 0) begin
      if (hits == 0) bench_error("no hit seen");
      if (misses == 0) bench_error("no miss seen");
      if (backpressure_cycles == 0) bench_error("no backpressure cycle seen");
      if (rebuilds == 0) bench_error("no validated rebuild seen");
      if (discards == 0) bench_error("no discarded rebuild seen");
      if (flushes == 0) bench_error("no flush sent");
      if (stamp_writes == 0) bench_error("no stamp write sent");
      if (fallback_builds == 0) bench_error("no fallback build sent");
      if (shift_sets == 0) bench_error("no set-shift command sent");
      if (status_clears == 0) bench_error("no clear-status command sent");
      if (other_commands == 0) bench_error("no command of code 0, 6 or 7 sent");
      if (dropped_updates == 0) bench_error("no update sent to a busy mailbox");
      if (core_resets == 0) bench_error("no core reset in traffic");
      if (ring_resets == 0) bench_error("no ring reset in traffic");
    end
    if (mismatches == 0 && bench_errors == 0)
      $display("LOCKSTEP PASS: %0d clk cycles and %0d ring_clk cycles compared", cycle, ring_cycles);
    else
      $display("LOCKSTEP FAIL: %0d mismatches, %0d bench errors, after %0d clk cycles", mismatches, bench_errors,
               cycle);
    $finish;
  endtask

  task automatic bench_error(string message);
    bench_errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic mismatch(string port, string new_value, string ref_value);
    mismatches++;
    $display("MISMATCH cycle %0d port %s: rtl %s, 1.2 %s", cycle, port, new_value, ref_value);
  endtask

  // Comparison. Every port is read a quarter period after each clock edge,
  // when the edge's own changes and the bench's input changes have settled.
  task automatic compare_core();
    if (new_me_ready !== ref_me_ready)
      mismatch("me_ready", $sformatf("%b", new_me_ready), $sformatf("%b", ref_me_ready));
    if (new_ob_valid !== ref_ob_valid)
      mismatch("ob_valid", $sformatf("%b", new_ob_valid), $sformatf("%b", ref_ob_valid));
    if (new_ob_hit !== ref_ob_hit)
      mismatch("ob_hit", $sformatf("%b", new_ob_hit), $sformatf("%b", ref_ob_hit));
    if (new_ob_voltage !== ref_ob_voltage)
      mismatch("ob_voltage", $sformatf("%h", new_ob_voltage), $sformatf("%h", ref_ob_voltage));
    if (new_ring_out !== ref_ring_out)
      mismatch("ring_out", $sformatf("%b", new_ring_out), $sformatf("%b", ref_ring_out));
    if (mismatches > 0)
      finish_run();
  endtask

  always @(posedge clk) begin
    if (dut.u_engine.start_miss !== reference.u_engine.start_miss)
      repaired_races++;
    cycle++;
    #(clk_period / 4.0);
    compare_core();
  end

  // The handshakes of the coming edge are counted here, with ob_ready and
  // me_valid as the bench drove them at the falling edge
  always @(negedge clk) begin
    #(clk_period / 4.0);
    compare_core();
    if (rst_n && ref_ob_valid && ob_ready) begin
      if (ref_ob_hit)
        hits++;
      else
        misses++;
    end
    if (rst_n && ref_ob_valid && !ob_ready)
      backpressure_cycles++;
  end

  always @(posedge ring_clk) begin
    if (dut.u_ring.u_mailbox.accept_update !== reference.u_ring.u_mailbox.accept_update)
      repaired_updates++;
    if (ring_capture && dut.u_ring.flags_seen !== reference.u_ring.flags_seen)
      repaired_captures++;
    ring_cycles++;
    #(ring_period / 4.0);
    if (new_ring_out !== ref_ring_out) begin
      mismatch("ring_out", $sformatf("%b", new_ring_out), $sformatf("%b", ref_ring_out));
      finish_run();
    end
  end

  always @(negedge ring_clk) begin
    #(ring_period / 4.0);
    if (new_ring_out !== ref_ring_out) begin
      mismatch("ring_out", $sformatf("%b", new_ring_out), $sformatf("%b", ref_ring_out));
      finish_run();
    end
  end

  // Step driver. A step is held until it is taken, and the inputs carry
  // random values while me_valid is low.

  logic taken = 1'b0;

  always @(posedge clk)
    if (me_valid && ref_me_ready) begin
      taken = 1'b1;
      steps_taken++;
    end

  // Most steps come from a small working set, so that rebuilt states hit
  int working [4] = '{T_A, T_B, T_X1, T_ZERO};
  int pool [22] = '{T_A, T_B, T_C, T_D, T_X1, T_X2, T_X3, T_Z1, T_Z2, T_PROBE, T_PARTNER, T_ZERO, T_RACE_A,
                    T_RACE_B, T_RACE_C, T_RACE_D, T_RANDOM0, T_RANDOM0 + 1, T_RANDOM0 + 2, T_BUILD_SAT,
                    T_COEF_SAT, T_OLD_STAMPS};

  task automatic new_working_set(logic faulting);
    foreach (working[i])
      working[i] = pool[$urandom_range(21)];
    if (faulting)
      working[0] = T_PIVOT_FAULT;
  endtask

  function automatic logic [23:0] pick_state();
    int draw = $urandom_range(99);
    if (draw < 80)
      return table_words[working[$urandom_range(3)]][23:0];
    if (draw < 90)
      return table_words[pool[$urandom_range(21)]][23:0];

    // Switch 23 grounds a node through a negative conductance, so a state
    // that carries it faults its rebuild
    if (draw < 94)
      return (draw < 92) ? table_words[T_PIVOT_FAULT][23:0] : (24'($urandom) | 24'h800000);
    return 24'($urandom) & 24'h7FFFFF;
  endfunction

  always @(negedge clk) begin
    if (taken) begin
      taken = 1'b0;
      me_valid = 1'b0;
    end
    if (!me_valid && traffic_on && $urandom_range(99) < offer_percent) begin
      me_valid = 1'b1;
      me_state = pick_state();
      me_current = currents[$urandom_range(CURRENTS - 1)];
    end else if (!me_valid) begin
      me_state = 24'($urandom);
      me_current = {8{$urandom}};
    end
  end

  // Output ready in random stretches
  int ready_stretch = 0;

  always @(negedge clk) begin
    if (ready_stretch > 0) begin
      ready_stretch--;
    end else begin
      ob_ready = ($urandom_range(99) < ready_percent);
      ready_stretch = ob_ready ? $urandom_range(20) : $urandom_range(30);
    end
  end

  // Ring master, with inputs changed on the falling edge of ring_clk

  logic [63:0] status_top = '0;
  logic [63:0] status_before = '0;
  logic status_read_once = 1'b0;
  logic needs_start_up = 1'b0;
  logic counts_reset = 1'b0;
  logic stamp_sent = 1'b0;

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

  task automatic ring_send(logic [2:0] code, logic [7:0] address, logic [31:0] data);
    logic [42:0] word = {code, address, data};
    for (int i = 0; i < 43; i++)
      ring_cycle(word[i], 1'b0, 1'b0);
    ring_cycle(1'b0, 1'b0, 1'b1);
    case (code)
      CMD_STAMP: begin
        stamp_writes++;
        stamp_sent = 1'b1;
      end
      CMD_SHIFT: shift_sets++;
      CMD_FLUSH: flushes++;
      CMD_FALLBACK: fallback_builds++;
      CMD_CLEAR: status_clears++;
      default: other_commands++;
    endcase
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // A status read counts the validated rebuilds since the one before. The
  // fault sets pivot fault while the rebuild runs, and the discarding tag
  // write then sets stamps changed, so a discard is stamps changed newly
  // set beside pivot fault with no stamp write or core reset in between.
  task automatic read_status();
    logic [127:0] bits;
    ring_idle(4);
    ring_cycle(1'b0, 1'b1, 1'b0);
    for (int i = 0; i < 128; i++) begin
      @(negedge ring_clk);
      bits[i] = ref_ring_out;
      ring_in = 1'b0;
      ring_capture = 1'b0;
      ring_update = 1'b0;
      @(posedge ring_clk);
    end
    status_before = status_top;
    status_top = bits[127:64];
    status_reads++;
    if (status_read_once) begin
      if (counts_reset)
        rebuilds += longint'(status_top[47:32]);
      else
        rebuilds += longint'(16'(status_top[47:32] - status_before[47:32]));
      if (status_top[ST_PIVOT_FAULT] && status_top[ST_STAMPS_CHANGED] && !status_before[ST_STAMPS_CHANGED] &&
          !stamp_sent && !counts_reset)
        discards++;
    end
    status_read_once = 1'b1;
    counts_reset = 1'b0;
    stamp_sent = 1'b0;
  endtask

  task automatic wait_mailbox();
    for (int tries = 0; tries < 20; tries++) begin
      read_status();
      if (!status_top[ST_MAILBOX_BUSY])
        return;
    end
    bench_error("mailbox stays busy");
  endtask

  task automatic command(logic [2:0] code, logic [7:0] address, logic [31:0] data);
    wait_mailbox();
    ring_send(code, address, data);
  endtask

  // Polls status until the given bits read as wanted
  task automatic wait_status(logic [63:0] mask, logic [63:0] wanted, int tries, string what);
    for (int i = 0; i < tries; i++) begin
      read_status();
      if ((status_top & mask) == wanted)
        return;
    end
    bench_error({what, " does not happen"});
  endtask

  // Start-up after a core reset. The stamp SRAM keeps its words in
  // simulation, so they are written only at power-up. Misses may start
  // rebuilds as soon as the fallback build ends, so the engine can be busy
  // when start-up is done.
  task automatic start_up(logic write_words);
    logic [63:0] idle_mask = (64'd1 << ST_FLUSH_RUNNING) | (64'd1 << ST_MAILBOX_BUSY);
    logic [63:0] built_mask = (64'd1 << ST_FALLBACK_READY) | (64'd1 << ST_FALLBACK_PENDING);
    wait_status(idle_mask, 64'd0, 40, "the flush after reset ending");
    if (write_words)
      for (int address = 0; address < CONFIG_WORDS; address++)
        ring_send(CMD_STAMP, 8'(address), config_words[address]);
    command(CMD_FLUSH, 8'd0, 32'd0);
    command(CMD_SHIFT, 8'd0, 32'($urandom_range(8, 14)));
    command(CMD_CLEAR, 8'd0, 32'd0);
    command(CMD_FALLBACK, 8'd0, 32'd0);
    wait_status(built_mask, 64'd1 << ST_FALLBACK_READY, 200, "the fallback build ending");
    needs_start_up = 1'b0;
  endtask

  // Core reset asserted and released at random points of a cycle
  task automatic core_reset_pulse();
    #($urandom_range(1000) * clk_period / 1000.0);
    rst_n = 1'b0;
    core_resets++;
    needs_start_up = 1'b1;
    counts_reset = 1'b1;
    #(($urandom_range(1, 8) + $urandom_range(1000) / 1000.0) * clk_period);
    rst_n = 1'b1;
  endtask

  // Ring reset alone, released as the tb's ring reset is, then idle until
  // the ring side takes updates again
  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_resets++;
    ring_idle($urandom_range(1, 4));
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_idle(RING_FIRST_UPDATE);
  endtask

  // Random ring traffic

  task automatic stamp_write();
    int draw = $urandom_range(9);
    int address;
    if (draw < 4) begin
      address = $urandom_range(CONFIG_WORDS - 1);
      command(CMD_STAMP, 8'(address), config_words[address]);
    end else if (draw < 7) begin
      command(CMD_STAMP, 8'(changed_word[0]), ($urandom_range(1) == 0) ? changed_word[1]
                                                                        : config_words[changed_word[0]]);
    end else begin
      // A random word into a switch's stamps, or past the words in use
      address = (draw == 9) ? $urandom_range(CONFIG_WORDS, 255) : $urandom_range(STAMP_BASE, CONFIG_WORDS - 1);
      command(CMD_STAMP, 8'(address), $urandom);
    end
  endtask

  task automatic restore_stamps();
    for (int address = STAMP_BASE; address < CONFIG_WORDS; address++)
      command(CMD_STAMP, 8'(address), config_words[address]);
  endtask

  // Steps mostly on a faulting state with rebuilds allowed, until a status
  // read shows the discard or the rebuild bound has passed twice
  task automatic discard_episode();
    longint start;
    foreach (working[i])
      working[i] = T_PIVOT_FAULT;
    command(CMD_FLUSH, 8'd0, 32'd0);
    command(CMD_CLEAR, 8'd0, 32'd0);
    start = cycle;
    while (cycle - start < 2 * REBUILD_BOUND && !(status_top[ST_PIVOT_FAULT] && status_top[ST_STAMPS_CHANGED]))
      read_status();
    new_working_set(1'b0);
  endtask

  // An update one edge after the last, which meets a busy mailbox. Clear
  // status comes first, because update dropped is sticky.
  task automatic dropped_update();
    command(CMD_CLEAR, 8'd0, 32'd0);
    wait_mailbox();
    ring_send(CMD_SHIFT, 8'd0, 32'($urandom_range(31)));
    ring_cycle(1'b0, 1'b0, 1'b1);
    read_status();
    if (status_top[ST_UPDATE_DROPPED])
      dropped_updates++;
  endtask

  task automatic ring_action();
    int draw = $urandom_range(99);
    if (draw < 16) begin
      read_status();
    end else if (draw < 20) begin
      stamp_write();
      if ($urandom_range(1) == 0)
        command(CMD_FLUSH, 8'd0, 32'd0);
    end else if (draw < 23) begin
      command(CMD_FLUSH, 8'd0, 32'd0);
      if ($urandom_range(1) == 0)
        command(CMD_CLEAR, 8'd0, 32'd0);
    end else if (draw < 27) begin
      command(CMD_SHIFT, 8'd0, 32'($urandom_range(31)));
    end else if (draw < 29) begin
      command(CMD_FALLBACK, 8'd0, 32'd0);
    end else if (draw < 32) begin
      command(CMD_CLEAR, 8'd0, 32'd0);
    end else if (draw < 34) begin
      command(($urandom_range(2) == 0) ? 3'd0 : 3'($urandom_range(6, 7)), 8'($urandom), $urandom);
    end else if (draw < 37) begin
      dropped_update();
    end else if (draw < 39) begin
      ring_cycle(1'b1, 1'b1, 1'b1);
    end else if (draw < 42) begin
      ring_resets_episode();
    end else if (draw < 44) begin
      core_reset_episode();
    end else if (draw < 45) begin
      restore_stamps();
      command(CMD_FLUSH, 8'd0, 32'd0);
    end else if (draw < 47) begin
      discard_episode();
    end else if (draw < 59) begin
      offer_percent = ($urandom_range(3) == 0) ? 100 : $urandom_range(10, 90);
      ready_percent = ($urandom_range(2) == 0) ? 100 : $urandom_range(20, 95);
      if ($urandom_range(1) == 0)
        new_working_set($urandom_range(5) == 0);
    end else begin
      ring_idle($urandom_range(100, 2500));
    end
  endtask

  task automatic ring_resets_episode();
    fork
      ring_reset_pulse();
      if ($urandom_range(2) == 0)
        core_reset_pulse();
    join
    if (needs_start_up)
      start_up(1'b0);
  endtask

  // Core reset alone, sometimes in the middle of a command's transfer
  task automatic core_reset_episode();
    fork
      if ($urandom_range(1) == 0)
        ring_send(CMD_FALLBACK, 8'd0, 32'd0);
      begin
        ring_idle($urandom_range(50));
        core_reset_pulse();
      end
    join
    start_up(1'b0);
  endtask

  // Core reset held while software runs its start-up on the ring, a case in
  // which the designs are meant to differ (run only with +held_reset)
  task automatic held_reset_episode();
    rst_n = 1'b0;
    core_resets++;
    needs_start_up = 1'b1;
    counts_reset = 1'b1;
    fork
      begin
        ring_send(CMD_STAMP, 8'd0, config_words[0]);
        ring_idle(8);
        read_status();
      end
      #(3000 * clk_period);
    join
    rst_n = 1'b1;
    start_up(1'b1);
  endtask

  // Main

  int seed = 1;
  logic held_reset = 1'b0;
  real limit_us = 0.0;
  longint traffic_start = 0;
  logic [4:0] forced = '0;

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    held_reset = $test$plusargs("held_reset");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    limit_us = run_cycles * clk_period * 4.0 / 1000.0 + 2000.0;
    fork
      begin
        #(limit_us * 1000.0);
        bench_error($sformatf("watchdog: %0.0f us", limit_us));
        finish_run();
      end
    join_none

    $readmemh("tests/cases/config_words.hex", config_words);
    $readmemh("tests/cases/changed_word.hex", changed_word);
    $readmemh("tests/cases/table_states.hex", table_words, 0, TABLES - 1);
    $readmemh("tests/cases/currents.hex", currents);
    if ($isunknown(config_words[CONFIG_WORDS - 1]) || $isunknown(table_words[TABLES - 1]) ||
        $isunknown(currents[CURRENTS - 1]) || $isunknown(changed_word[1])) begin
      bench_error("vector files under tests/cases cannot be read");
      finish_run();
    end
    $display("lockstep seed %0d, %0d cycles, clk %0.3f ns, ring_clk %0.3f ns", seed, run_cycles, clk_period,
             ring_period);

    // Power-up with both resets, then the software start-up
    traffic_on = 1'b0;
    repeat (6) @(negedge clk);
    #(clk_period * 0.4);
    ring_rst_n = 1'b1;
    #(clk_period * 1.3);
    rst_n = 1'b1;
    traffic_on = 1'b1;
    start_up(1'b1);

    // Random ring traffic, with each rare class forced once if the draw
    // has not brought it by its point in the run
    traffic_start = cycle;
    if (held_reset)
      held_reset_episode();
    while (cycle - traffic_start < run_cycles && !finished) begin
      if (backpressure_cycles == 0 && cycle - traffic_start > run_cycles / 5) begin
        offer_percent = 100;
        ready_percent = 50;
      end
      if (discards == 0 && !forced[0] && cycle - traffic_start > run_cycles / 4) begin
        forced[0] = 1'b1;
        discard_episode();
      end else if (core_resets == 0 && !forced[1] && cycle - traffic_start > run_cycles * 2 / 5) begin
        forced[1] = 1'b1;
        core_reset_episode();
      end else if (ring_resets == 0 && !forced[2] && cycle - traffic_start > run_cycles / 2) begin
        forced[2] = 1'b1;
        ring_resets_episode();
      end else if (dropped_updates == 0 && !forced[3] && cycle - traffic_start > run_cycles * 3 / 5) begin
        forced[3] = 1'b1;
        dropped_update();
      end else if (other_commands == 0 && !forced[4] && cycle - traffic_start > run_cycles * 7 / 10) begin
        forced[4] = 1'b1;
        command(3'd6, 8'($urandom), $urandom);
      end else begin
        ring_action();
      end
    end

    // Drain, then a last status read
    traffic_on = 1'b0;
    ready_percent = 100;
    repeat (200) @(negedge clk);
    read_status();
    finish_run();
  end

endmodule
