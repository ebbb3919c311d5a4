// Directed testbench of atria_ics beside the locked one
`timescale 1ns/1ps

`ifndef TOPBENCH_DUT
`define TOPBENCH_DUT atria_ics
`endif

module top_tb;

  // Vectors
  localparam int CONFIG_WORDS = 232;
  localparam int STAMP_BASE = 136;
  localparam int CURRENTS = 56;
  localparam int OUTPUT_SHIFT = 12;

  // The race state has one switch on, whose first two stamp words get a
  // doubled conductance
  localparam int RACE_SWITCH = 9;
  localparam logic [23:0] RACE_STATE = 24'(1) << RACE_SWITCH;
  localparam int RACE_WORD0 = STAMP_BASE + 4 * RACE_SWITCH;
  localparam int RACE_WORD1 = RACE_WORD0 + 1;
  localparam int RACE_CURRENT = 0;

  // The update edge moves from 6 clk cycles before the step's acceptance
  // in quarter cycles
  localparam int RACE_TRIALS = 40;
  localparam real RACE_FIRST_OFFSET = -6.0;

  // Every switch but 23, which grounds a node through a negative conductance
  localparam logic [23:0] CHECK_STATE = 24'h7FFFFF;
  localparam int CHECK_CURRENTS = 3;

  // Releases of rst_n in ring_clk cycles after it falls. A start-up whose
  // step 1 passes at once is then before its first capture, in its first
  // status read, in the poll before base word 0, just after that word's
  // update and nine status reads later.
  localparam int RELEASES = 5;
  localparam int RELEASE_CYCLES [RELEASES] = '{4, 100, 200, 330, 1500};

  // Words held before each overlapped start-up: base word 0 with G(0,0) at
  // 2.0 instead of 1.375, and the first stamp word with a doubled conductance
  localparam int ALTERED = 2;
  localparam int ALTERED_ADDRESS [ALTERED] = '{0, STAMP_BASE};

  // Commands
  localparam logic [2:0] CMD_STAMP = 3'd1;
  localparam logic [2:0] CMD_SHIFT = 3'd2;
  localparam logic [2:0] CMD_FLUSH = 3'd3;
  localparam logic [2:0] CMD_FALLBACK = 3'd4;
  localparam logic [2:0] CMD_CLEAR = 3'd5;

  // Top segment status bits
  localparam int ST_ENGINE_BUSY = 48;
  localparam int ST_MAILBOX_BUSY = 49;
  localparam int ST_FALLBACK_READY = 50;
  localparam int ST_FLUSH_RUNNING = 51;
  localparam int ST_STAMPS_CHANGED = 52;
  localparam int ST_FALLBACK_PENDING = 53;
  localparam int ST_COMMAND_DROPPED = 54;
  localparam int ST_UPDATE_DROPPED = 55;
  localparam int ST_PIVOT_FAULT = 56;

  // Limits, in clk cycles unless named otherwise. A rebuild gives its first
  // hit at most 8,000 cycles after the miss.
  localparam longint REBUILD_BOUND = 10000;
  localparam int STEP_GAP = 250;
  localparam longint READY_LIMIT = 40000;
  localparam longint RESULT_LIMIT = 200;
  localparam int POLL_LIMIT = 80;

  // Clocks and resets

  real clk_period = 8.0;
  real ring_period = 40.0;
  real ring_stretch = 0.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The low phase of ring_clk can be stretched once, so that a chosen rising
  // edge lands at a chosen time. A longer period stays within 25 MHz.
  initial begin
    void'($value$plusargs("ring_ns=%f", ring_period));
    #(ring_period / 3.0 + ring_period / 2.0);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  end

  always @(posedge clk)
    cycle++;

  // Design

  logic me_valid = 1'b0;
  logic me_ready;
  logic [23:0] me_state = '0;
  logic [255:0] me_current = '0;
  logic ob_valid;
  logic [383:0] ob_voltage;
  logic ob_hit;
  logic ring_in = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic [6:0] scan_out;

  `TOPBENCH_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .me_valid(me_valid),
    .me_ready(me_ready),
    .me_state(me_state),
    .me_current(me_current),
    .ob_valid(ob_valid),
    .ob_ready(1'b1),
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

  // Vectors and bench state

  logic [31:0] config_words [CONFIG_WORDS];
  logic [255:0] currents [CURRENTS];

  string test_name = "none";
  logic finished = 1'b0;
  int errors = 0;
  string first_error = "";
  logic [63:0] status = '0;
  string stage = "";

  // Reporting

  // $finish ends the run only after the current time step, so later
  // results are ignored
  task automatic finish_test(string summary);
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("TOPBENCH PASS %s: %s", test_name, summary);
    else if (errors == 1)
      $display("TOPBENCH FAIL %s: %s", test_name, first_error);
    else
      $display("TOPBENCH FAIL %s: %s (and %0d more errors)", test_name, first_error, errors - 1);
    $finish;
  endtask

  task automatic error(string message);
    if (finished)
      return;
    errors++;
    if (first_error == "")
      first_error = message;
    $display("topbench error at cycle %0d: %s", cycle, message);
  endtask

  task automatic abort(string message);
    error(message);
    finish_test("");
  endtask

  function automatic string voltage_difference(logic [383:0] seen, logic [383:0] expected);
    for (int i = 0; i < 16; i++)
      if (seen[24 * i +: 24] != expected[24 * i +: 24])
        return $sformatf("voltage %0d is %06h, expected %06h", i, seen[24 * i +: 24], expected[24 * i +: 24]);
    return "no difference";
  endfunction

  // Ring master, changing its inputs on the falling edge of ring_clk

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

  // The upper 43 bits of the top segment, command last
  task automatic ring_shift(logic [2:0] code, logic [7:0] address, logic [31:0] data);
    logic [42:0] word = {code, address, data};
    for (int i = 0; i < 43; i++)
      ring_cycle(word[i], 1'b0, 1'b0);
  endtask

  task automatic ring_apply();
    ring_cycle(1'b0, 1'b0, 1'b1);
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Status reaches the ring through two-flop synchronizers, so a read waits
  // a few ring cycles after whatever it is meant to see
  task automatic read_status();
    logic [127:0] bits;
    ring_idle(8);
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
      abort("ring_out is unknown during a status read");
    status = bits[127:64];
  endtask

  task automatic wait_mailbox();
    for (int tries = 0; tries < POLL_LIMIT; tries++) begin
      read_status();
      if (!status[ST_MAILBOX_BUSY])
        return;
    end
    abort($sformatf("mailbox busy in %0d status reads (%s)", POLL_LIMIT, stage));
  endtask

  // Software polls mailbox busy before each command
  task automatic command(logic [2:0] code, logic [7:0] address, logic [31:0] data);
    wait_mailbox();
    ring_shift(code, address, data);
    ring_apply();
  endtask

  task automatic wait_idle();
    for (int tries = 0; tries < POLL_LIMIT; tries++) begin
      read_status();
      if (!status[ST_MAILBOX_BUSY] && !status[ST_FLUSH_RUNNING] && !status[ST_ENGINE_BUSY] &&
          !status[ST_FALLBACK_PENDING])
        return;
    end
    abort($sformatf("the design is not idle in %0d status reads", POLL_LIMIT));
  endtask

  // Steps, one at a time, with inputs changed on the falling edge of clk.
  // me_ready does not change between rising edges, so its value at a
  // falling edge says whether the next rising edge takes the step.

  task automatic wait_result(output logic hit, output logic [383:0] voltage);
    longint start = cycle;
    while (!ob_valid) begin
      @(negedge clk);
      if (cycle - start > RESULT_LIMIT)
        abort($sformatf("no result %0d cycles after a step", RESULT_LIMIT));
    end
    if ($isunknown({ob_hit, ob_voltage}))
      abort("ob_hit or ob_voltage is unknown");
    hit = ob_hit;
    voltage = ob_voltage;
    @(negedge clk);
  endtask

  task automatic present(logic [23:0] state, int current);
    me_state = state;
    me_current = currents[current];
    me_valid = 1'b1;
  endtask

  task automatic step(logic [23:0] state, int current, output logic hit, output logic [383:0] voltage);
    longint start;
    @(negedge clk);
    present(state, current);
    start = cycle;
    while (!me_ready) begin
      @(negedge clk);
      if (cycle - start > READY_LIMIT)
        abort($sformatf("me_ready low for %0d cycles", READY_LIMIT));
    end
    @(negedge clk);
    me_valid = 1'b0;
    wait_result(hit, voltage);
  endtask

  // Steps on a state every STEP_GAP cycles until one hits or the rebuild
  // bound has passed since the given cycle. Every miss must show slot 0.
  task automatic step_until_hit(logic [23:0] state, int current, longint since, logic [383:0] miss_voltage,
                                output logic found, output logic [383:0] voltage);
    logic hit;
    found = 1'b0;
    while (cycle - since < REBUILD_BOUND) begin
      repeat (STEP_GAP) @(negedge clk);
      step(state, current, hit, voltage);
      if (hit) begin
        found = 1'b1;
        return;
      end
      if (voltage != miss_voltage)
        error($sformatf("a miss on %06h is not solved from slot 0: %s", state,
                        voltage_difference(voltage, miss_voltage)));
    end
  endtask

  // Start-up

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge clk);
    ring_rst_n = 1'b1;
    #(clk_period * 1.3);
    rst_n = 1'b1;
  endtask

  // The software start-up of the integration notes, steps 1 to 7. It leaves
  // the last status read, taken once fallback ready was set, in status.
  int first_polls = 0;

  task automatic startup();
    stage = "step 1";
    first_polls = 0;
    do begin
      if (first_polls == POLL_LIMIT)
        abort($sformatf("flush running still set after %0d status reads", POLL_LIMIT));
      read_status();
      first_polls++;
    end while (status[ST_FLUSH_RUNNING]);

    for (int address = 0; address < CONFIG_WORDS; address++) begin
      stage = $sformatf("step 2 at word %0d", address);
      command(CMD_STAMP, 8'(address), config_words[address]);
    end

    stage = "step 3";
    command(CMD_FLUSH, 8'd0, 32'd0);
    stage = "step 4";
    command(CMD_SHIFT, 8'd0, 32'(OUTPUT_SHIFT));
    stage = "step 5";
    command(CMD_CLEAR, 8'd0, 32'd0);

    stage = "step 6";
    command(CMD_FALLBACK, 8'd0, 32'd0);
    for (int tries = 0; tries <= POLL_LIMIT; tries++) begin
      if (tries == POLL_LIMIT)
        abort($sformatf("fallback ready not set after %0d status reads", POLL_LIMIT));
      read_status();
      if (status[ST_FALLBACK_READY])
        break;
    end
    stage = "step 7";
  endtask

  function automatic logic flags_clean();
    return !status[ST_PIVOT_FAULT] && !status[ST_COMMAND_DROPPED] && !status[ST_UPDATE_DROPPED] &&
           !status[ST_STAMPS_CHANGED];
  endfunction

  function automatic string flags_text();
    return $sformatf("pivot fault %b, command dropped %b, update dropped %b, stamps changed %b",
                     status[ST_PIVOT_FAULT], status[ST_COMMAND_DROPPED], status[ST_UPDATE_DROPPED],
                     status[ST_STAMPS_CHANGED]);
  endfunction

  // Stamp write against a miss

  logic race_taken;
  logic race_hit;
  logic [383:0] race_voltage;

  // The step on the race state is presented at the falling edge before
  // edge_a, and me_ready must be high there
  task automatic step_at(realtime edge_a);
    while ($realtime < edge_a - clk_period / 2.0 - 0.001)
      @(negedge clk);
    race_taken = me_ready;
    present(RACE_STATE, RACE_CURRENT);
    @(negedge clk);
    me_valid = 1'b0;
    if (race_taken)
      wait_result(race_hit, race_voltage);
  endtask

  task automatic update_at(realtime update_time);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    if ($realtime < update_time - 0.001 || $realtime > update_time + 0.001)
      abort($sformatf("bench: ring_update edge at %0.3f ns, planned %0.3f ns", $realtime, update_time));
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Before the write, the race state's miss shows slot 0 and its rebuild the
  // old words. With word 0 changed alone it rebuilds to another matrix, whose
  // voltages must differ for the test to see a wrong hit.
  logic [383:0] fallback_voltage;
  logic [383:0] old_voltage;
  logic [383:0] half_voltage;

  task automatic race_references();
    logic hit;
    logic found;
    logic [383:0] voltage;
    longint start;
    logic [31:0] changed = config_words[RACE_WORD0];
    changed[23:0] = changed[23:0] << 1;

    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 1) begin
        command(CMD_STAMP, 8'(RACE_WORD0), changed);
        command(CMD_FLUSH, 8'd0, 32'd0);
      end
      wait_idle();
      start = cycle;
      step(RACE_STATE, RACE_CURRENT, hit, voltage);
      if (hit)
        abort("the race state hit before any rebuild");
      if (variant == 0)
        fallback_voltage = voltage;
      step_until_hit(RACE_STATE, RACE_CURRENT, start, fallback_voltage, found, voltage);
      if (!found)
        abort($sformatf("the race state does not hit %0d cycles after its miss", REBUILD_BOUND));
      if (variant == 0)
        old_voltage = voltage;
      else
        half_voltage = voltage;
    end

    if (old_voltage == fallback_voltage)
      abort("bench: the race state's inverse gives the fallback voltages");
    if (half_voltage == old_voltage)
      abort("bench: word 0 of the race switch does not change the voltages of the race state");
    command(CMD_STAMP, 8'(RACE_WORD0), config_words[RACE_WORD0]);
  endtask

  // Each trial flushes, shifts in the write of word 0 and places its update
  // edge offset ns from edge A, at which the step on the race state is taken.
  // Word 1 follows, with no flush.
  localparam string OUTCOMES [3] = '{"no rebuild", "rebuild from the old words", "wrong hit"};

  task automatic race_trial(int trial, real offset, output int outcome);
    logic [31:0] word0 = config_words[RACE_WORD0];
    logic [31:0] word1 = config_words[RACE_WORD1];
    logic [15:0] rebuilds;
    logic busy;
    logic hit;
    logic found;
    logic [383:0] voltage;
    realtime shifted;
    realtime nominal;
    realtime edge_a;
    longint accepted;
    word0[23:0] = word0[23:0] << 1;
    word1[23:0] = word1[23:0] << 1;
    outcome = 0;

    command(CMD_STAMP, 8'(RACE_WORD0), config_words[RACE_WORD0]);
    command(CMD_STAMP, 8'(RACE_WORD1), config_words[RACE_WORD1]);
    command(CMD_FLUSH, 8'd0, 32'd0);
    wait_idle();
    if (status[ST_STAMPS_CHANGED])
      abort("stamps changed still set after a flush");
    rebuilds = status[47:32];

    // Edge A is the first clk rising edge that puts the update edge at least
    // one ring period after the last shift. Rising edges of clk lie at
    // (n + 0.5) clk periods.
    ring_shift(CMD_STAMP, 8'(RACE_WORD0), word0);
    shifted = $realtime;
    nominal = shifted + ring_period;
    edge_a = ($ceil((nominal - offset) / clk_period - 0.5) + 0.5) * clk_period;
    ring_stretch = edge_a + offset - nominal;
    fork
      update_at(edge_a + offset);
      step_at(edge_a);
    join
    if (!race_taken)
      abort($sformatf("bench: me_ready low at edge A of trial %0d", trial));
    accepted = cycle;
    if (race_hit)
      error($sformatf("trial %0d: the step on the uncached race state hit", trial));
    else if (race_voltage != fallback_voltage)
      error($sformatf("trial %0d: the miss at edge A is not solved from slot 0: %s", trial,
                      voltage_difference(race_voltage, fallback_voltage)));

    command(CMD_STAMP, 8'(RACE_WORD1), word1);
    wait_mailbox();
    busy = status[ST_ENGINE_BUSY];

    found = 1'b0;
    if (busy) begin
      step_until_hit(RACE_STATE, RACE_CURRENT, accepted, fallback_voltage, found, voltage);
    end else begin
      for (int i = 0; i < 2 && !found; i++) begin
        step(RACE_STATE, RACE_CURRENT, hit, voltage);
        found = hit;
      end
    end
    wait_idle();

    if (found)
      outcome = (voltage == old_voltage) ? 1 : 2;
    if (outcome == 2 && voltage == half_voltage)
      error($sformatf("trial %0d: a step on the race state hit with the voltages of word 0 new and word 1 old",
                      trial));
    else if (outcome == 2)
      error($sformatf("trial %0d: a step on the race state hit with unknown voltages: %s", trial,
                      voltage_difference(voltage, old_voltage)));
    if (busy && !found)
      error($sformatf("trial %0d: the engine was busy but the race state never hit", trial));
    if (status[47:32] != rebuilds + 16'(found))
      error($sformatf("trial %0d: rebuild count went from %0d to %0d, with %0d hits seen", trial, rebuilds,
                      status[47:32], found));
    $display("trial %2d: update %6.3f clk cycles from edge A (cycle %0d): %s", trial, offset / clk_period,
             accepted, OUTCOMES[outcome]);
  endtask

  task automatic run_stamp_race();
    int outcome;
    int counts [3] = '{0, 0, 0};
    longint start;
    power_up();
    startup();
    if (!flags_clean())
      abort({"start-up: ", flags_text()});
    race_references();

    start = cycle;
    for (int trial = 0; trial < RACE_TRIALS; trial++) begin
      real offset = (RACE_FIRST_OFFSET + (trial + 0.5) / 4.0) * clk_period;
      race_trial(trial, offset, outcome);
      counts[outcome]++;
    end
    $display("stamp_race: %0d trials in %0d cycles: %0d no rebuild, %0d rebuild from the old words, %0d wrong hit",
             RACE_TRIALS, cycle - start, counts[0], counts[1], counts[2]);
    if (counts[0] == 0 || counts[1] == 0)
      error("bench: the sweep does not span both sides of the write's grant");
    finish_test($sformatf("%0d trials, %0d no rebuild, %0d rebuild from the old words, %0d wrong hit",
                          RACE_TRIALS, counts[0], counts[1], counts[2]));
  endtask

  // Start-up under a core reset

  logic [383:0] reference_misses [CHECK_CURRENTS];
  logic [383:0] reference_hit;
  logic [383:0] sample_misses [CHECK_CURRENTS];
  logic [383:0] sample_hit;

  // Misses on the check state show slot 0, built from the base words, and
  // its rebuild shows the stamps of switches 0 to 22
  task automatic sample();
    logic hit;
    logic found;
    longint start = cycle;
    for (int current = 0; current < CHECK_CURRENTS; current++) begin
      step(CHECK_STATE, current, hit, sample_misses[current]);
      if (hit)
        abort("the check state hit right after a start-up");
    end
    step_until_hit(CHECK_STATE, 0, start, sample_misses[0], found, sample_hit);
    if (!found)
      abort($sformatf("the check state does not hit %0d cycles after its miss", REBUILD_BOUND));
  endtask

  function automatic logic sample_matches(output string difference);
    for (int current = 0; current < CHECK_CURRENTS; current++)
      if (sample_misses[current] != reference_misses[current]) begin
        difference = $sformatf("miss with current %0d: %s", current,
                               voltage_difference(sample_misses[current], reference_misses[current]));
        return 1'b0;
      end
    if (sample_hit != reference_hit) begin
      difference = {"hit: ", voltage_difference(sample_hit, reference_hit)};
      return 1'b0;
    end
    difference = "";
    return 1'b1;
  endfunction

  string release_stage;
  longint release_cycle;

  // rst_n falls at a falling edge of ring_clk, the start-up begins at once,
  // and rst_n rises 0.3 ring periods after the given rising edge
  task automatic overlapped_startup(int release_cycles);
    @(negedge ring_clk);
    rst_n = 1'b0;
    fork
      begin
        repeat (release_cycles) @(posedge ring_clk);
        #(ring_period * 0.3);
        rst_n = 1'b1;
        release_stage = stage;
        release_cycle = cycle;
      end
      startup();
    join
  endtask

  // An update at ring_clk edge 2 or 3 after rst_n rises, numbering from the
  // first rising edge after it. The command is a flush, which alone clears
  // the stamps changed that the core reset set. Its last shifts come after
  // the release, so that the update applies them.
  task automatic release_update(int edge_number, output logic executed, output logic dropped);
    logic [42:0] word = {CMD_FLUSH, 8'd0, 32'd0};
    int early = 43 - (edge_number - 1);
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_idle(60);
    for (int i = 0; i < early; i++)
      ring_cycle(word[i], 1'b0, 1'b0);
    #(ring_period * 0.3);
    rst_n = 1'b1;
    for (int i = early; i < 43; i++)
      ring_cycle(word[i], 1'b0, 1'b0);
    ring_apply();
    wait_mailbox();
    read_status();
    executed = !status[ST_STAMPS_CHANGED];
    dropped = status[ST_UPDATE_DROPPED] | status[ST_COMMAND_DROPPED];
    if (executed)
      $display("update at ring_clk edge %0d after rst_n rises: executed, %s", edge_number, flags_text());
    else
      $display("update at ring_clk edge %0d after rst_n rises: not executed, %s", edge_number, flags_text());
  endtask

  // An update while rst_n is low, a flush again. It must be ignored with
  // update dropped set, so after the release stamps changed still reads 1.
  task automatic reset_update(output logic executed);
    logic [42:0] word = {CMD_FLUSH, 8'd0, 32'd0};
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_idle(10);
    for (int i = 0; i < 43; i++)
      ring_cycle(word[i], 1'b0, 1'b0);
    ring_apply();
    ring_idle(10);
    #(ring_period * 0.3);
    rst_n = 1'b1;
    ring_idle(10);
    wait_mailbox();
    read_status();
    executed = !status[ST_STAMPS_CHANGED];
    $display("update while rst_n is low: %s, %s", executed ? "executed" : "not executed", flags_text());
  endtask

  task automatic run_reset_startup();
    string difference;
    int clean = 0;
    int reported = 0;
    logic executed;
    logic dropped;
    power_up();
    startup();
    if (!flags_clean())
      abort({"start-up without a core reset: ", flags_text()});
    sample();
    reference_misses = sample_misses;
    reference_hit = sample_hit;
    $display("reference start-up done at cycle %0d, step 1 took %0d status reads", cycle, first_polls);

    for (int point = 0; point < RELEASES; point++) begin
      longint start;

      // Words that the start-up must overwrite
      for (int i = 0; i < ALTERED; i++) begin
        logic [31:0] word = config_words[ALTERED_ADDRESS[i]];
        word[23:0] = (ALTERED_ADDRESS[i] == 0) ? 24'h020000 : word[23:0] << 1;
        command(CMD_STAMP, 8'(ALTERED_ADDRESS[i]), word);
      end
      wait_mailbox();

      start = cycle;
      overlapped_startup(RELEASE_CYCLES[point]);
      if (status[ST_COMMAND_DROPPED] || status[ST_UPDATE_DROPPED]) begin
        reported++;
        $display("release %0d after %0d ring cycles (%0d clk cycles), at %s: dropped bit reported, %s", point,
                 RELEASE_CYCLES[point], release_cycle - start, release_stage, flags_text());
        continue;
      end
      sample();
      if (!sample_matches(difference)) begin
        error($sformatf("release after %0d ring cycles, at %s: %s, but the voltages of another matrix (%s)",
                        RELEASE_CYCLES[point], release_stage, flags_text(), difference));
      end else if (!flags_clean()) begin
        error($sformatf("release after %0d ring cycles, at %s: %s with no dropped bit", RELEASE_CYCLES[point],
                        release_stage, flags_text()));
      end else begin
        clean++;
      end
      if (difference == "")
        difference = "voltages as the reference";
      $display("release %0d after %0d ring cycles (%0d clk cycles), at %s: step 1 took %0d status reads, %s, %s",
               point, RELEASE_CYCLES[point], release_cycle - start, release_stage, first_polls, flags_text(),
               difference);
    end

    // Updates while the core is in reset and at the edge before the
    // boundary are ignored and set update dropped, the one at the boundary
    // runs
    command(CMD_CLEAR, 8'd0, 32'd0);
    reset_update(executed);
    if (executed || !status[ST_UPDATE_DROPPED] || status[ST_COMMAND_DROPPED])
      error({"an update while rst_n is low was not ignored with update dropped: ", flags_text()});
    command(CMD_CLEAR, 8'd0, 32'd0);
    release_update(2, executed, dropped);
    if (executed || !status[ST_UPDATE_DROPPED] || status[ST_COMMAND_DROPPED])
      error({"an update at ring_clk edge 2 after rst_n rises was not ignored with update dropped: ", flags_text()});
    command(CMD_CLEAR, 8'd0, 32'd0);
    release_update(3, executed, dropped);
    if (!executed || dropped)
      error({"an update at ring_clk edge 3 after rst_n rises was not taken and executed: ", flags_text()});

    finish_test($sformatf("%0d release points, %0d clean with the reference voltages, %0d with a dropped bit; %s",
                          RELEASES, clean, reported,
                          "updates in the reset and at edge 2 ignored, at edge 3 executed"));
  endtask

  // Vector files

  function automatic int data_lines(string name);
    int file = $fopen(name, "r");
    string line;
    int count = 0;
    if (file == 0)
      return -1;
    while ($fgets(line, file) > 0)
      if (line.len() > 1 && line.substr(0, 1) != "//")
        count++;
    $fclose(file);
    return count;
  endfunction

  task automatic load_vectors();
    string names [2] = '{"tests/cases/config_words.hex", "tests/cases/currents.hex"};
    int lengths [2] = '{CONFIG_WORDS, CURRENTS};
    foreach (names[i]) begin
      int count = data_lines(names[i]);
      if (count < 0)
        abort({"bench: cannot open ", names[i]});
      if (count != lengths[i])
        abort($sformatf("bench: %s has %0d words, %0d expected", names[i], count, lengths[i]));
    end
    $readmemh(names[0], config_words);
    $readmemh(names[1], currents);
  endtask

  // Main

  initial begin
    static real limit_us = 40000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("limit_us=%f", limit_us));

    fork
      begin
        #(limit_us * 1000.0);
        abort($sformatf("watchdog: %0.0f us of simulated time", limit_us));
      end
    join_none

    load_vectors();
    case (test_name)
      "stamp_race": run_stamp_race();
      "reset_startup": run_reset_startup();
      default: abort({"bench: unknown test ", test_name});
    endcase
    abort("bench: the test ended without a result");
  end

endmodule
