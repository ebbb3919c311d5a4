diff --git a/model/atria_model.py b/model/atria_model.py
index ac23af8..181f6ad 100644
--- a/model/atria_model.py
+++ b/model/atria_model.py
@@ -183,6 +183,67 @@ def refill_words(coefs, slot):
     return words
 
 
+# Rebuilds, each run to its end before the next step
+
+class Cache:
+    """The tag store with the engine's flags and rebuild count."""
+
+    def __init__(self):
+        self.tags = TagStore()
+        self.reset()
+
+    def reset(self):
+        self.tags.flush()
+        self.latest = None
+        self.stamps_changed = True
+        self.pivot_fault = False
+        self.fallback_ready = False
+        self.rebuilds = 0
+
+    def write_stamp(self):
+        self.stamps_changed = True
+
+    def flush(self):
+        self.tags.flush()
+        self.latest = None
+        self.stamps_changed = False
+
+    def clear_status(self):
+        self.pivot_fault = False
+
+    def fallback_build(self, words):
+        coefs, fault = inverse_coefficients(words, 0)
+        self.pivot_fault |= fault
+        self.fallback_ready = True
+        return refill_words(coefs, 0)
+
+    def rebuild(self, words, state):
+        """Rebuilds a missed state and returns its refill words, or None if
+        no rebuild starts."""
+        if self.stamps_changed or state == self.latest:
+            return None
+        set_index, way = self.tags.victim(state)
+        self.tags.invalidate(set_index, way)
+        self.latest = state
+        coefs, fault = inverse_coefficients(words, state)
+        self.pivot_fault |= fault
+
+        # A faulted rebuild is discarded. Its words still go out, but the way
+        # stays invalid and the LRU bit is not written.
+        if fault:
+            self.stamps_changed = True
+        else:
+            self.tags.validate(set_index, way, state)
+            self.rebuilds += 1
+        return refill_words(coefs, slot_of(set_index, way))
+
+    def step(self, words, state):
+        hit, slot = self.tags.lookup(state)
+        if not hit:
+            self.rebuild(words, state)
+        return hit, slot
+
+
 # Solve
 
 def solve(coefs, currents, shift):
diff --git a/model/cache_messages.m b/model/cache_messages.m
index 16709f8..f6a9df5 100644
--- a/model/cache_messages.m
+++ b/model/cache_messages.m
@@ -13,6 +13,7 @@ const
   COMPARE_BYPASS: true;
   LATEST_RULE: true;
   FALLBACK_DRAINS: true;
+  DISCARD_FAULTED: true;
 
 type
   -- three switch states that all hash to set 1
@@ -35,8 +36,9 @@ type
   tag_word: array [way_t] of way_entry;
 
   -- A slot counts as Junk unless every word of every partition holds one
-  -- inverse, since nothing may read it in between.
-  content_kind: enum {Junk, Fallback, Inverse};
+  -- inverse, since nothing may read it in between. Faulted is an inverse
+  -- built through a pivot at or below zero.
+  content_kind: enum {Junk, Fallback, Inverse, Faulted};
 
   content_t: record
     kind: content_kind;
@@ -86,6 +88,7 @@ var
     state: state_t;
     way: way_t;
     sent: sent_t;
+    fault: boolean;
   end;
   refill: record
     active: boolean;
@@ -99,6 +102,9 @@ var
   fallback_ready: boolean;
   stamps_changed: boolean;
 
+  -- set by a discarded rebuild until the flush command, for the checks only
+  discarded: boolean;
+
 -- Functions
 
 function slot_of(way: way_t): slot_t;
@@ -234,6 +240,7 @@ begin
   undefine engine.state;
   undefine engine.way;
   undefine engine.sent;
+  undefine engine.fault;
 end;
 
 procedure clear_refill();
@@ -313,6 +320,7 @@ begin
   fallback_pending := false;
   fallback_ready := false;
   stamps_changed := true;
+  discarded := false;
 end;
 
 -- Model engine and lookup
@@ -364,12 +372,17 @@ begin
 
   if hit then
     jobs[job_count].slot := slot_of(way);
+    assert bank[slot_of(way)].kind != Faulted
+           "hit on an inverse built through a non-positive pivot";
     assert holds(slot_of(way), s) & !unwritten(slot_of(way))
            "hit on a slot that is not completely written";
     cover !tags[way].valid "hit on a way invalidated after its tag read";
     lru := 1 - way;
   else
     jobs[job_count].slot := 0;
+    if discarded then
+      cover latest = s "miss on the discarded state";
+    endif;
     if may_start(s) then
       engine.phase := Invalidate;
       engine.state := s;
@@ -403,13 +416,19 @@ begin
   engine.phase := Guard;
 end;
 
+-- A faulted rebuild writes its way invalid again and leaves the LRU bit.
 rule "validating write"
   engine.phase = Validate
 ==>
 begin
-  tags[engine.way].valid := true;
-  tags[engine.way].state := engine.state;
-  lru := 1 - engine.way;
+  if DISCARD_FAULTED & engine.fault then
+    stamps_changed := true;
+    discarded := true;
+  else
+    tags[engine.way].valid := true;
+    tags[engine.way].state := engine.state;
+    lru := 1 - engine.way;
+  endif;
   if lookup.stage = Read then
     cover lookup.state = engine.state "validation between the tag read and the compare";
   endif;
@@ -448,12 +467,15 @@ begin
   engine.phase := Build;
 end;
 
-rule "rebuild computed"
-  engine.phase = Build
-==>
-begin
-  engine.phase := Refill;
-  engine.sent := 0;
+ruleset fault: boolean do
+  rule "rebuild computed"
+    engine.phase = Build
+  ==>
+  begin
+    engine.phase := Refill;
+    engine.sent := 0;
+    engine.fault := fault;
+  end;
 end;
 
 -- The engine spaces its words so that a word never meets a full buffer,
@@ -464,8 +486,13 @@ rule "send rebuild word"
 var
   data: content_t;
 begin
-  data.kind := Inverse;
-  data.state := engine.state;
+  if engine.fault then
+    data.kind := Faulted;
+    undefine data.state;
+  else
+    data.kind := Inverse;
+    data.state := engine.state;
+  endif;
   send_word(slot_of(engine.way), data);
   if engine.sent = PARTITIONS * WORDS then
     engine.phase := Drain;
@@ -603,6 +630,7 @@ begin
   lru := 0;
   undefine latest;
   stamps_changed := false;
+  discarded := false;
   cover miss_phase() & !buffers_empty() "flush cancels a rebuild with words in flight";
   if miss_phase() then
     for p: partition_t do
@@ -631,7 +659,10 @@ invariant "no rebuild during a flush"
   flush_running -> !miss_phase();
 
 invariant "latest rebuild state cached while the engine is idle"
-  engine.phase = Idle & !isundefined(latest) -> cached(latest);
+  engine.phase = Idle & !isundefined(latest) & !discarded -> cached(latest);
+
+invariant "no rebuild between a discard and the flush command"
+  discarded -> stamps_changed & !miss_phase();
 
 cover "guard waits for a solve"
   engine.phase = Guard & !guard_open();
diff --git a/model/run_models.sh b/model/run_models.sh
index fec571d..31ff41f 100755
--- a/model/run_models.sh
+++ b/model/run_models.sh
@@ -6,6 +6,7 @@ root=$(cd "$(dirname "$0")/.." && pwd)
 work=$root/build/model
 mkdir -p "$work"
 failures=0
+threads=${THREADS:-4}
 
 # run NAME MODEL RUMUR_OPTIONS EXPECTED [SED_EXPRESSION...]
 # EXPECTED is "pass" or the message of a check that must fail.
@@ -60,17 +61,17 @@ run() {
 }
 
 # Specified protocol
-run cache_messages cache_messages.m "--threads 4" pass
-run cache_messages_depth3 cache_messages.m "--threads 4" pass \
+run cache_messages cache_messages.m "--threads $threads" pass
+run cache_messages_depth3 cache_messages.m "--threads $threads" pass \
     's/^  OUT_DEPTH: 2;/  OUT_DEPTH: 3;/' '/^-- Progress$/,$d'
-run lookup_pipeline lookup_pipeline.m "--threads 4" pass
+run lookup_pipeline lookup_pipeline.m "--threads $threads" pass
 
 # One rule removed while the other still holds, which must still pass
-run messages_no_bypass cache_messages.m "--threads 4" pass \
+run messages_no_bypass cache_messages.m "--threads $threads" pass \
     's/^  COMPARE_BYPASS: true;/  COMPARE_BYPASS: false;/'
-run messages_no_latest cache_messages.m "--threads 4" pass \
+run messages_no_latest cache_messages.m "--threads $threads" pass \
     's/^  LATEST_RULE: true;/  LATEST_RULE: false;/'
-run pipeline_no_bypass lookup_pipeline.m "--threads 4" pass \
+run pipeline_no_bypass lookup_pipeline.m "--threads $threads" pass \
     's/^  COMPARE_BYPASS: true;/  COMPARE_BYPASS: false;/'
 
 # Broken variants, on one thread so that the first trace is a shortest one.
@@ -88,6 +89,9 @@ run messages_early_ready cache_messages.m "--threads 1" \
 run messages_no_drain cache_messages.m "--threads 1" \
     'refill write to a slot that a solve reads' \
     's/^  FALLBACK_DRAINS: true;/  FALLBACK_DRAINS: false;/'
+run messages_no_discard cache_messages.m "--threads 1" \
+    'hit on an inverse built through a non-positive pivot' \
+    's/^  DISCARD_FAULTED: true;/  DISCARD_FAULTED: false;/'
 run messages_no_bypass_no_latest cache_messages.m "--threads 1" \
     'no state in both ways' \
     's/^  COMPARE_BYPASS: true;/  COMPARE_BYPASS: false;/' \
diff --git a/model/test_atria_model.py b/model/test_atria_model.py
index 40a9c67..7c60950 100644
--- a/model/test_atria_model.py
+++ b/model/test_atria_model.py
@@ -148,6 +148,105 @@ def test_base_addresses():
     assert m.stamp_address(23, 3) == 231
 
 
+# Rebuilds
+
+FAULTED = 0x000001
+PARTNER = 0x000040
+
+
+def rebuild_words():
+    """Unit diagonal base. Switch 0 takes G(7, 7) to -1, switch 1 adds a
+    ground stamp on node 3, and switch 6 has no stamps."""
+    words = [0] * m.CONFIG_WORDS
+    for i in range(m.NODES):
+        words[m.base_address(i, i)] = ONE
+    words[m.stamp_address(0, 0)] = m.stamp_word(7, 7, (-2 * ONE) & 0xFFFFFF)
+    words[m.stamp_address(1, 0)] = m.stamp_word(3, 3, ONE)
+    return words
+
+
+def started_cache(words):
+    cache = m.Cache()
+    cache.flush()
+    cache.clear_status()
+    cache.fallback_build(words)
+    assert cache.fallback_ready and not cache.pivot_fault
+    return cache
+
+
+def test_rebuild_validates():
+    words = rebuild_words()
+    cache = started_cache(words)
+    assert cache.step(words, 0x000002) == (False, 0)
+    assert cache.rebuilds == 1
+    assert cache.tags.lru[2] == 1
+    assert cache.step(words, 0x000002) == (True, 4)
+
+
+def test_faulted_rebuild_is_discarded():
+    words = rebuild_words()
+    cache = started_cache(words)
+    assert m.hash_set(FAULTED) == m.hash_set(PARTNER) == 1
+    assert cache.tags.victim(FAULTED) == (1, 0)
+
+    # The words still go out, to a slot that no lookup can reach
+    coefs, fault = m.inverse_coefficients(words, FAULTED)
+    assert fault
+    assert cache.rebuild(words, FAULTED) == m.refill_words(coefs, 2)
+    assert cache.tags.valid[1] == [False, False]
+    assert cache.tags.lru[1] == 0
+    assert cache.rebuilds == 0
+    assert cache.pivot_fault and cache.stamps_changed
+
+    # Every later step misses and nothing is rebuilt until the flush command
+    assert cache.step(words, FAULTED) == (False, 0)
+    assert cache.step(words, PARTNER) == (False, 0)
+    assert cache.tags.valid[1] == [False, False]
+    assert cache.rebuild(words, 0x000002) is None
+    assert cache.rebuilds == 0
+
+
+def test_discard_leaves_the_other_way():
+    words = rebuild_words()
+    cache = started_cache(words)
+    cache.step(words, FAULTED)
+    cache.flush()
+    assert cache.pivot_fault
+    cache.clear_status()
+
+    # PARTNER takes way 0, so the next fault lands in way 1
+    assert cache.step(words, PARTNER) == (False, 0)
+    assert cache.tags.lru[1] == 1
+    assert cache.step(words, FAULTED) == (False, 0)
+    assert cache.pivot_fault and cache.stamps_changed
+    assert cache.tags.valid[1] == [True, False]
+    assert cache.tags.lru[1] == 1
+    assert cache.step(words, PARTNER) == (True, 2)
+    assert cache.rebuilds == 1
+
+
+def test_stamp_write_holds_rebuilds():
+    words = rebuild_words()
+    cache = started_cache(words)
+    cache.write_stamp()
+    assert cache.rebuild(words, 0x000002) is None
+    cache.flush()
+    assert cache.rebuild(words, 0x000002) is not None
+    assert cache.rebuilds == 1
+
+
+def test_faulted_fallback_completes():
+    words = rebuild_words()
+    words[m.base_address(7, 7)] = 0
+    cache = m.Cache()
+    cache.flush()
+    cache.fallback_build(words)
+    assert cache.fallback_ready and cache.pivot_fault
+    assert not cache.stamps_changed
+    cache.clear_status()
+    assert not cache.pivot_fault
+
+
 # Conversion and solve
 
 def test_coefficient_rounding_and_saturation():
diff --git a/rtl/gj_engine.sv b/rtl/gj_engine.sv
index 4764baf..dfb1a97 100644
--- a/rtl/gj_engine.sv
+++ b/rtl/gj_engine.sv
@@ -3,7 +3,8 @@
 // stamps of the active switches into the work SRAM, then inverts in place, one
 // multiply-subtract per cycle, with the pivot row held in flip-flops. The rows
 // leave as Q4.12 refill words, and a miss rebuild invalidates its way first and
-// validates it once the last word is surely in every bank.
+// validates it once the last word is surely in every bank, unless a pivot came
+// out at or below zero.
 module gj_engine (
   input  logic        clk,
   input  logic        rst_n,
@@ -317,6 +318,26 @@ module gj_engine (
   assign stamp_last_update = (stamp_update == 2'd3) | ((stamp_update == 2'd0) & (node_a == node_b));
   assign stamp_word_done = (conductance == 24'd0) | (issue_fire & stamp_last_update);
 
+  // Fault of the current rebuild
+  logic reciprocal_fault;
+  logic validate_phase;
+  logic rebuild_fault;
+
+  assign validate_phase = phase == VALIDATE;
+
+  // The invalidating tag write clears it, so a fault left by a cancelled
+  // rebuild never reaches the next one. Faults of a fallback build are not
+  // counted, since that build always completes.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rebuild_fault <= 1'b0;
+    end else if (tag_write_grant & ~validate_phase) begin
+      rebuild_fault <= 1'b0;
+    end else if (reciprocal_fault & ~fallback_build) begin
+      rebuild_fault <= 1'b1;
+    end
+  end
+
   // Control
   logic miss_running;
   logic cancel;
@@ -494,7 +515,7 @@ module gj_engine (
             if (tag_write_grant) begin
               phase <= IDLE;
               tag_request <= 1'b0;
-              rebuild_done <= 1'b1;
+              rebuild_done <= ~rebuild_fault;
             end
           end
 
@@ -507,28 +528,33 @@ module gj_engine (
   end
 
   // Tag port. A flush in the same cycle withdraws the request, so a cancelled
-  // rebuild never writes its tag.
+  // rebuild never writes its tag. A faulted rebuild writes its way invalid
+  // again instead of validating it, and the slot it refilled is never read.
   assign tag_write_request = tag_request & ~flush_start;
   assign tag_write_set = rebuild_set;
   assign tag_write_way = rebuild_way;
-  assign tag_write_valid = phase == VALIDATE;
+  assign tag_write_valid = validate_phase & ~rebuild_fault;
   assign tag_write_state = latest_state;
 
   // Status
   assign busy = (phase != IDLE) & (phase != DRAIN);
 
+  // A discard also stops rebuilds until the flush command, because stamps
+  // that gave a non-positive pivot are not trusted until software reloads them.
+  logic discard;
+
+  assign discard = validate_phase & tag_write_grant & rebuild_fault;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stamps_changed <= 1'b1;
-    end else if (stamp_write_grant) begin
+    end else if (stamp_write_grant | discard) begin
       stamps_changed <= 1'b1;
     end else if (flush_start & flush_command) begin
       stamps_changed <= 1'b0;
     end
   end
 
-  logic reciprocal_fault;
-
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pivot_fault <= 1'b0;
diff --git a/design.json b/design.json
index 2fd7ada..5922cef 100644
--- a/design.json
+++ b/design.json
@@ -79,13 +79,13 @@
       "+test=miss_hit_lru +ring_ns=20",
       "+test=backpressure +ring_ns=20",
       "+test=core_reset +ring_ns=20",
-      "+test=ring_reset +ring_ns=20",
+      "+test=ring_reset,update_traffic +ring_ns=20",
       "+test=mailbox_reset +ring_ns=20",
-      "+test=update_traffic +ring_ns=20",
       "+test=flush_stamps +ring_ns=20",
       "+test=validate_race +ring_ns=20",
       "+test=mixed_random +ring_ns=20 +seed=3",
-      "+test=extremes +ring_ns=20"
+      "+test=extremes +ring_ns=20",
+      "+test=discard,discard_race,discard_pair,discard_clear,discard_resets,discard_fallback +ring_ns=20"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/atria_tb.sv b/tb/atria_tb.sv
index b8b6100..b085e9b 100644
--- a/tb/atria_tb.sv
+++ b/tb/atria_tb.sv
@@ -66,10 +66,13 @@ module atria_tb;
   // Vectors
 
   logic [31:0] config_words [CONFIG_WORDS];
+  logic [31:0] stamp_words [CONFIG_WORDS];
+  int fault_address = 0;
+  logic [31:0] fault_word = '0;
   logic [31:0] changed_word [2];
   logic [39:0] changed_base [BASE_CHANGES];
-  logic [31:0] table_words [TABLES];
-  logic [255:0] coefficients [TABLES * 16];
+  logic [31:0] table_words [ALL_TABLES];
+  logic [255:0] coefficients [ALL_TABLES * 16];
   logic [255:0] currents [CURRENTS];
   logic [415:0] solve_checks [SOLVE_CHECKS];
 
@@ -154,6 +157,7 @@ module atria_tb;
   logic lru [64];
   logic lru_known [64];
   logic building = 1'b0;
+  logic build_faults = 1'b0;
   logic [23:0] build_state = '0;
   int build_set = 0;
   int build_way = 0;
@@ -177,6 +181,7 @@ module atria_tb;
   logic [63:0] status_top = '0;
   logic [15:0] status_part [4];
   longint update_cycle = 0;
+  logic startup_dropped = 1'b0;
 
   // Reporting
 
@@ -241,8 +246,109 @@ module atria_tb;
     return voltages;
   endfunction
 
+  function automatic longint saturate(longint value, int bits);
+    longint high = (longint'(1) <<< (bits - 1)) - 1;
+    longint low = -(longint'(1) <<< (bits - 1));
+    if (value > high)
+      return high;
+    if (value < low)
+      return low;
+    return value;
+  endfunction
+
+  function automatic longint multiply(longint a, longint b);
+    return (a * b + (longint'(1) <<< 15)) >>> 16;
+  endfunction
+
+  // Matrix build, inversion and conversion by the specification's rules, for
+  // the tables that the files do not hold. Returns whether a pivot was zero
+  // or negative.
+  function automatic logic invert_state(logic [31:0] words [CONFIG_WORDS], logic [23:0] state,
+                                        output logic [255:0] rows [16]);
+    longint g [16][16];
+    logic fault = 1'b0;
+
+    // Loops run to variables rather than constants, so that Verilator does
+    // not unroll thousands of steps into every caller
+    int nodes = 16;
+    int switches = 24;
+
+    // Base triangle
+    for (int i = 0; i < nodes; i++)
+      for (int j = i; j < nodes; j++) begin
+        g[i][j] = longint'($signed(words[base_address(i, j)][23:0]));
+        g[j][i] = g[i][j];
+      end
+
+    // Stamps of the switches that are on
+    for (int k = 0; k < switches; k++) begin
+      if (!state[k])
+        continue;
+      for (int m = 0; m < 4; m++) begin
+        logic [31:0] word = words[STAMP_BASE + 4 * k + m];
+        int a = int'(word[31:28]);
+        int b = int'(word[27:24]);
+        longint conductance = longint'($signed(word[23:0]));
+        g[a][a] = saturate(g[a][a] + conductance, 24);
+        if (a != b) begin
+          g[b][b] = saturate(g[b][b] + conductance, 24);
+          g[a][b] = saturate(g[a][b] - conductance, 24);
+          g[b][a] = saturate(g[b][a] - conductance, 24);
+        end
+      end
+    end
+
+    // Gauss-Jordan without pivoting
+    for (int k = 0; k < nodes; k++) begin
+      longint pivot = g[k][k];
+      longint reciprocal = (longint'(1) <<< 23) - 1;
+      if (pivot <= 0)
+        fault = 1'b1;
+      if (pivot > 512 && (longint'(1) <<< 32) / pivot < reciprocal)
+        reciprocal = (longint'(1) <<< 32) / pivot;
+      g[k][k] = reciprocal;
+      for (int j = 0; j < nodes; j++)
+        if (j != k)
+          g[k][j] = saturate(multiply(g[k][j], reciprocal), 24);
+      for (int i = 0; i < nodes; i++) begin
+        longint factor = g[i][k];
+        if (i == k)
+          continue;
+        g[i][k] = saturate(-multiply(factor, reciprocal), 24);
+        for (int j = 0; j < nodes; j++)
+          if (j != k)
+            g[i][j] = saturate(g[i][j] - multiply(factor, g[k][j]), 24);
+      end
+    end
+
+    // Q8.16 to Q4.12 coefficients
+    for (int i = 0; i < nodes; i++)
+      for (int j = 0; j < nodes; j++) begin
+        longint coefficient = saturate((g[i][j] + 8) >>> 4, 16);
+        rows[i][16 * j +: 16] = coefficient[15:0];
+      end
+    return fault;
+  endfunction
+
+  // Whether a rebuild of the state from the words now in the stamp SRAM
+  // meets a pivot at or below zero
+  function automatic logic state_faults(logic [23:0] state);
+    logic [255:0] rows [16];
+    return invert_state(stamp_words, state, rows);
+  endfunction
+
   // Cache tracker
 
+  // The table that a step is solved from while rebuilds are held off
+  function automatic int served_table(int table_index);
+    logic [23:0] state = state_of(table_index);
+    int set_index = hash_set(state);
+    for (int way = 0; way < 2; way++)
+      if ((set_index != 0 || way == 1) && tag_valid[set_index][way] && tag_state[set_index][way] == state)
+        return table_index;
+    return fallback_table;
+  endfunction
+
   task automatic tracker_clear();
     for (int s = 0; s < 64; s++) begin
       tag_valid[s][0] = 1'b0;
@@ -261,6 +367,7 @@ module atria_tb;
     if (building)
       cancelled_busy = 1'b1;
     building = 1'b0;
+    build_faults = 1'b0;
     stamps_changed = 1'b0;
   endtask
 
@@ -275,23 +382,42 @@ module atria_tb;
     commit_state = build_state;
   endtask
 
+  // A rebuild that met a pivot at or below zero ends with its way invalid,
+  // uncounted, and with rebuilds held off until a flush
+  task automatic tracker_discard();
+    tag_valid[build_set][build_way] = 1'b0;
+    building = 1'b0;
+    build_faults = 1'b0;
+    stamps_changed = 1'b1;
+  endtask
+
   task automatic predict(logic [23:0] state, output int outcome);
     int set_index = hash_set(state);
+
+    // A faulting rebuild has surely ended by the rebuild bound
+    if (building && build_faults && cycle - build_start > REBUILD_BOUND)
+      tracker_discard();
+
     for (int way = 0; way < 2; way++) begin
       if ((set_index != 0 || way == 1) && tag_valid[set_index][way] && tag_state[set_index][way] == state) begin
         outcome = HIT;
+
+        // A hit on the victim's old state before the invalidating write
+        // moves the LRU bit, and a discard does not move it back
         if (building && set_index == build_set && way == build_way) begin
           outcome = EITHER;
+          if (build_faults)
+            lru_known[set_index] = 1'b0;
           return;
         end
-        if (building && set_index == build_set)
+        if (building && set_index == build_set && !build_faults)
           lru_known[set_index] = 1'b0;
         lru[set_index] = ~way[0];
         return;
       end
     end
     outcome = EITHER;
-    if (building && state == build_state)
+    if (building && state == build_state && !build_faults)
       return;
     outcome = MISS;
 
@@ -308,6 +434,12 @@ module atria_tb;
       build_start = cycle;
       latest_valid = 1'b1;
       latest_state = state;
+
+      // Nothing else can start until the flush that follows a discard, so
+      // rebuilds are held off from the start of one that will fault
+      build_faults = state_faults(state);
+      if (build_faults)
+        stamps_changed = 1'b1;
       if (!lru_known[set_index] && set_index != 0)
         fail($sformatf("bench lost the LRU bit of set %0d", set_index));
     end
@@ -366,7 +498,7 @@ module atria_tb;
     end
 
     // A hit on the state being rebuilt shows that its way is valid
-    if (hit && building && state == build_state) begin
+    if (hit && building && !build_faults && state == build_state) begin
       rebuild_cycles = step.accepted - build_start;
       tracker_commit(step.accepted);
     end
@@ -550,6 +682,7 @@ module atria_tb;
     rebuilds_expected = 0;
     tracker_clear();
     building = 1'b0;
+    build_faults = 1'b0;
     cancelled_busy = 1'b0;
     stamps_changed = 1'b1;
     fallback_hold = 1'b0;
@@ -669,6 +802,8 @@ module atria_tb;
     update_cycle = cycle;
     if (command == CMD_SHIFT)
       shift_sent(int'(data[4:0]));
+    if (command == CMD_STAMP && address < CONFIG_WORDS)
+      stamp_words[address] = data;
     @(negedge ring_clk);
     ring_update = 1'b0;
   endtask
@@ -814,6 +949,10 @@ module atria_tb;
       fail($sformatf("a miss on %06h did not start a rebuild", state_of(table_index)));
       return;
     end
+    if (build_faults) begin
+      fail($sformatf("bench: the rebuild of %06h will fault", state_of(table_index)));
+      return;
+    end
     start = cycle;
     while (building) begin
       @(negedge clk);
@@ -839,10 +978,10 @@ module atria_tb;
     end
     if (status_top[ST_ENGINE_BUSY])
       fail("the engine stays busy");
-    if (building) begin
-      if (status_top[47:32] == 16'(rebuilds_expected + 1))
-        tracker_commit(cycle);
-    end
+    if (building && build_faults && !status_top[ST_ENGINE_BUSY])
+      tracker_discard();
+    if (building && !build_faults && status_top[47:32] == 16'(rebuilds_expected + 1))
+      tracker_commit(cycle);
     cancelled_busy = 1'b0;
   endtask
 
@@ -855,7 +994,7 @@ module atria_tb;
       fail($sformatf("status hits %0d, bench saw %0d", status_top[15:0], hits_seen));
     if (status_top[31:16] != 16'(misses_seen))
       fail($sformatf("status misses %0d, bench saw %0d", status_top[31:16], misses_seen));
-    if (!building && !cancelled_busy && status_top[47:32] != 16'(rebuilds_expected))
+    if ((!building || build_faults) && !cancelled_busy && status_top[47:32] != 16'(rebuilds_expected))
       fail($sformatf("status rebuilds %0d, expected %0d", status_top[47:32], rebuilds_expected));
     if (building && cycle - build_start < REBUILD_FLOOR && status_top[47:32] != 16'(rebuilds_expected))
       fail($sformatf("status rebuilds %0d while one runs, expected %0d", status_top[47:32], rebuilds_expected));
@@ -896,17 +1035,28 @@ module atria_tb;
     fallback_hold = 1'b0;
   endtask
 
-  task automatic recover(int shift);
+  // Software start-up. Status is cleared before the fallback build, and pivot
+  // fault is read once fallback ready is set. With faulting_base set, the
+  // diagonal base word of the node that switch 23 grounds also carries that
+  // stamp, so the fallback build meets a negative pivot.
+  task automatic recover(int shift, logic faulting_base = 1'b0);
     wait_flush_end();
     expect_status(ST_FALLBACK_READY, 1'b0, "fallback ready");
     expect_status(ST_STAMPS_CHANGED, 1'b1, "stamps changed");
     write_config();
+    if (faulting_base)
+      ring_command(CMD_STAMP, 8'(fault_address), fault_word);
     if (shift >= 0)
       ring_command(CMD_SHIFT, 8'd0, 32'(shift));
     flush();
+    expect_status(ST_UPDATE_DROPPED, 1'b0, "update dropped");
+    startup_dropped = status_top[ST_COMMAND_DROPPED];
+    command(CMD_CLEAR, 8'd0, 32'd0);
+    fallback_table = faulting_base ? T_FAULT_BASE : T_ZERO;
     fallback_build();
     read_status();
     expect_status(ST_FALLBACK_READY, 1'b1, "fallback ready");
+    expect_status(ST_PIVOT_FAULT, faulting_base, "pivot fault");
     expect_status(ST_STAMPS_CHANGED, 1'b0, "stamps changed");
     expect_status(ST_UPDATE_DROPPED, 1'b0, "update dropped");
     expect_status(ST_ENGINE_BUSY, building, "engine busy");
@@ -914,7 +1064,7 @@ module atria_tb;
     shift_open = 1'b0;
   endtask
 
-  task automatic bring_up(int shift = 12);
+  task automatic bring_up(int shift = 12, logic faulting_base = 1'b0);
     ready_block_until = 64'h7FFF_FFFF_FFFF_FFFF;
     core_reset_assert();
     fallback_closing = 1'b0;
@@ -925,9 +1075,9 @@ module atria_tb;
     #(clk_period * 1.3);
     rst_n = 1'b1;
     reset_seen = 1'b1;
-    recover(shift);
-    expect_status(ST_COMMAND_DROPPED, 1'b0, "command dropped");
-    expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");
+    recover(shift, faulting_base);
+    if (startup_dropped)
+      fail("command dropped is set after bring-up");
     $display("bring-up done at cycle %0d, fallback build %0d cycles", cycle, fallback_cycles);
   endtask
 
@@ -1754,9 +1904,7 @@ module atria_tb;
     build(T_COEF_SAT, 1'b0);
     read_status();
     expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");
-    build(T_PIVOT_FAULT, 1'b0);
-    read_status();
-    expect_status(ST_PIVOT_FAULT, 1'b1, "pivot fault");
+    discard(T_PIVOT_FAULT, T_COEF_SAT);
     hold_rebuilds();
     for (int i = 0; i < 4; i++)
       offer(T_ZERO, I_MAX + i);
@@ -1770,7 +1918,7 @@ module atria_tb;
       foreach (tables[t])
         for (int current = I_MAX; current <= I_MIN; current++) begin
           logic [3:0] saturated;
-          void'(model_solve(tables[t] == T_ZERO ? fallback_table : tables[t], currents[current], 0, saturated));
+          void'(model_solve(served_table(tables[t]), currents[current], 0, saturated));
           if (&saturated) begin
             pool_tables.push_back(tables[t]);
             pool_currents.push_back(current);
@@ -1822,6 +1970,269 @@ module atria_tb;
     check_counts();
   endtask
 
+  // Misses on a state whose rebuild meets a negative pivot, then steps on it
+  // and on another table in turn until the rebuild bound. The rebuild must
+  // end uncounted with stamps changed and pivot fault set, and no step on
+  // the state may hit.
+  task automatic discard(int table_index, int other);
+    longint start;
+    int turn = 0;
+    offer(table_index);
+    wait_offered();
+    if (!building || !build_faults || build_state != state_of(table_index)) begin
+      fail($sformatf("a miss on %06h did not start a rebuild that faults", state_of(table_index)));
+      return;
+    end
+    start = build_start;
+    while (cycle - start < REBUILD_BOUND) begin
+      @(negedge clk);
+      if (offer_queue.size() == 0 && !presenting && cycle % 32 == 0) begin
+        offer(turn % 2 ? other : table_index);
+        turn++;
+      end
+    end
+    wait_quiet();
+    settle_engine();
+    expect_status(ST_STAMPS_CHANGED, 1'b1, "stamps changed");
+    expect_status(ST_PIVOT_FAULT, 1'b1, "pivot fault");
+    if (status_top[47:32] != 16'(rebuilds_expected))
+      fail($sformatf("status rebuilds %0d after a discarded rebuild, expected %0d", status_top[47:32],
+                     rebuilds_expected));
+    $display("rebuild of %06h discarded", state_of(table_index));
+  endtask
+
+  // In set 1, B holds way 0 and A way 1, with the LRU bit at way 0. The
+  // faulting state replaces B and is discarded, A keeps hitting, and nothing
+  // is rebuilt until the flush. After it the discarded way takes C.
+  task automatic run_discard();
+    bring_up();
+    build(T_RACE_B);
+    build(T_RACE_A);
+    if (tag_state[1][0] != state_of(T_RACE_B) || tag_state[1][1] != state_of(T_RACE_A) || lru[1])
+      fail("bench: set 1 not as planned");
+    discard(T_SECOND_FAULT, T_RACE_A);
+
+    // B has lost its way and C was never built, so both miss and start nothing
+    for (int i = 0; i < 16; i++) begin
+      int order [4] = '{T_RACE_B, T_RACE_C, T_SECOND_FAULT, T_RACE_A};
+      offer(order[i % 4]);
+    end
+    wait_quiet();
+    read_status();
+    expect_status(ST_ENGINE_BUSY, 1'b0, "engine busy");
+    expect_status(ST_STAMPS_CHANGED, 1'b1, "stamps changed");
+    check_counts();
+
+    // Both ways in use again after the flush
+    flush();
+    command(CMD_CLEAR, 8'd0, 32'd0);
+    build(T_RACE_C);
+    build(T_RACE_B);
+    if (tag_state[1][0] != state_of(T_RACE_C) || tag_state[1][1] != state_of(T_RACE_B))
+      fail("bench: ways of set 1 not as planned");
+    hold_rebuilds();
+    for (int i = 0; i < 12; i++) begin
+      int order [4] = '{T_RACE_C, T_RACE_B, T_RACE_A, T_SECOND_FAULT};
+      offer(order[i % 4]);
+    end
+    wait_quiet();
+    read_status();
+    expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");
+    check_counts();
+  endtask
+
+  // Steps on the faulting state at full rate across its discarding tag write.
+  // Each of 16 rebuilds starts the stream one cycle later after the miss, so
+  // that write lands at every edge from 0 to 15 of some step, edges 0 to 5
+  // included, wherever the engine places it. The stream starts halfway to
+  // the rebuild floor, after the flush has been seen to end. Every step must
+  // miss, and no rebuild may start after the discard.
+  task automatic run_discard_race();
+    bring_up();
+    for (int phase = 0; phase < SOLVE_CYCLES; phase++) begin
+      longint start;
+      longint first;
+      flush(T_SECOND_FAULT);
+      if (!building || !build_faults) begin
+        fail("bench: the step after the flush did not start a faulting rebuild");
+        return;
+      end
+      start = build_start;
+      first = start + REBUILD_FLOOR / 2 + phase;
+      if (cycle >= first - 1)
+        fail("bench: the flush ended too late for the stream");
+      for (int i = 0; i < REBUILD_BOUND / SOLVE_CYCLES; i++)
+        offer(T_SECOND_FAULT, -1, first);
+      while (cycle <= first)
+        @(negedge clk);
+      if (last_accept != first)
+        fail($sformatf("bench: stream accepted from %0d, wanted %0d", last_accept, first));
+      settle_engine();
+      offer_queue.delete();
+      wait_quiet();
+      read_status();
+      expect_status(ST_ENGINE_BUSY, 1'b0, "engine busy");
+      expect_status(ST_STAMPS_CHANGED, 1'b1, "stamps changed");
+      if (status_top[47:32] != 16'(rebuilds_expected))
+        fail($sformatf("status rebuilds %0d after a discarded rebuild, expected %0d", status_top[47:32],
+                       rebuilds_expected));
+    end
+    $display("discarding write of %06h met by full-rate steps at %0d phases", state_of(T_SECOND_FAULT),
+             SOLVE_CYCLES);
+    check_counts();
+  endtask
+
+  // Two faulting states in different sets, stepped in turn: one discard,
+  // then no rebuild until a flush, twice
+  task automatic run_discard_pair();
+    bring_up();
+    for (int round = 0; round < 2; round++) begin
+      int first = (round == 0) ? T_PIVOT_FAULT : T_SECOND_FAULT;
+      int second = (round == 0) ? T_SECOND_FAULT : T_PIVOT_FAULT;
+      discard(first, second);
+
+      // A rebuild would show engine busy for thousands of cycles
+      for (int poll = 0; poll < 4; poll++) begin
+        for (int i = 0; i < 8; i++)
+          offer(i % 2 ? second : first, -1, cycle + 24 * i);
+        read_status();
+        expect_status(ST_ENGINE_BUSY, 1'b0, "engine busy");
+      end
+      check_counts();
+      flush();
+    end
+    command(CMD_CLEAR, 8'd0, 32'd0);
+    read_status();
+    expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");
+    check_counts();
+  endtask
+
+  // Good rebuilds after a discard validate: one after a flush alone, with
+  // the sticky pivot fault still set, and one after clear status
+  task automatic run_discard_clear();
+    bring_up();
+    discard(T_SECOND_FAULT, T_RACE_B);
+    flush();
+    build(T_RACE_A);
+    read_status();
+    expect_status(ST_PIVOT_FAULT, 1'b1, "pivot fault");
+    expect_status(ST_STAMPS_CHANGED, 1'b0, "stamps changed");
+    command(CMD_CLEAR, 8'd0, 32'd0);
+    read_status();
+    expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");
+    build(T_RACE_B);
+    read_status();
+    expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");
+    check_counts();
+  endtask
+
+  // A faulted rebuild cut by flushes, ring resets and a core reset. The late
+  // point lies 250 cycles before a rebuild of A would give its first hit,
+  // after the last pivot and before the validating write.
+  task automatic run_discard_resets();
+    longint late;
+    longint start;
+    int command_cycles = int'($ceil(44.0 * ring_period / clk_period));
+    bring_up();
+    build(T_RACE_A);
+    late = rebuild_cycles - 250;
+
+    // Early and late flushes: stamps changed ends clear and a good rebuild follows
+    for (int variant = 0; variant < 2; variant++) begin
+      offer(T_SECOND_FAULT);
+      wait_offered();
+      if (!building || !build_faults)
+        fail("bench: no faulting rebuild to flush");
+      start = build_start;
+      while (cycle < start + (variant == 0 ? 1500 : late) - command_cycles)
+        @(negedge clk);
+      flush();
+      settle_engine();
+      $display("flush %0d cycles into a faulted rebuild: pivot fault %b", update_cycle - start,
+               status_top[ST_PIVOT_FAULT]);
+      expect_status(ST_STAMPS_CHANGED, 1'b0, "stamps changed");
+      if (variant == 1 && !status_top[ST_PIVOT_FAULT])
+        fail("bench: the late flush came before the last pivot");
+      build(variant == 0 ? T_RACE_B : T_RACE_C);
+      command(CMD_CLEAR, 8'd0, 32'd0);
+    end
+    check_counts();
+
+    // Two ring resets under traffic, while C keeps hitting in the other way
+    offer(T_SECOND_FAULT);
+    wait_offered();
+    start = build_start;
+    for (int i = 0; i < 200; i++)
+      offer(i % 3 == 0 ? T_SECOND_FAULT : (i % 3 == 1 ? T_RACE_C : T_ZERO), -1, start + 40 * (i + 1));
+    while (cycle < start + 1500)
+      @(negedge clk);
+    ring_reset_pulse(1'b0, 1'b0);
+    ring_idle(6);
+    while (cycle < start + late)
+      @(negedge clk);
+    ring_reset_pulse(1'b0, 1'b0);
+    ring_idle(6);
+    wait_offered();
+    wait_quiet();
+    settle_engine();
+    expect_status(ST_STAMPS_CHANGED, 1'b1, "stamps changed");
+    expect_status(ST_PIVOT_FAULT, 1'b1, "pivot fault");
+    expect_status(ST_COMMAND_DROPPED, 1'b0, "command dropped");
+    expect_status(ST_UPDATE_DROPPED, 1'b0, "update dropped");
+    expect_status(ST_MAILBOX_BUSY, 1'b0, "mailbox busy");
+    check_counts();
+
+    // A core reset late in a faulted rebuild under traffic. Steps on A are
+    // offered from the first cycle after it, and the first one taken starts
+    // a rebuild that validates.
+    flush();
+    command(CMD_CLEAR, 8'd0, 32'd0);
+    offer(T_SECOND_FAULT);
+    wait_offered();
+    start = build_start;
+    for (int i = 0; i < 100; i++)
+      offer(T_RACE_A, -1, start + 40 * (i + 1));
+    while (cycle < start + late)
+      @(negedge clk);
+    #(clk_period * 0.2);
+    core_reset(4);
+    offer_queue.delete();
+    for (int i = 0; i < 4; i++)
+      offer(T_RACE_A);
+    wait_cycles(100);
+    recover(-1);
+    finish_build(T_RACE_A);
+    check_counts();
+  endtask
+
+  // Start-up on a base whose last pivot is negative: the fallback build
+  // completes with pivot fault set and stamps changed clear, misses read that
+  // slot 0, and a rebuild on the same base is discarded. The original base
+  // then goes back by the same start-up order, without a core reset.
+  task automatic run_discard_fallback();
+    bring_up(12, 1'b1);
+    discard(T_RACE_A, T_ZERO);
+    check_counts();
+
+    ring_command(CMD_STAMP, 8'(fault_address), config_words[fault_address]);
+    flush();
+    command(CMD_CLEAR, 8'd0, 32'd0);
+    ring_command(CMD_FALLBACK, 8'd0, 32'd0);
+    fallback_queue.push_back(T_ZERO);
+    fallback_hold = 1'b1;
+    wait_cycles(100);
+    wait_ready(2 * REBUILD_BOUND);
+    fallback_hold = 1'b0;
+    read_status();
+    expect_status(ST_FALLBACK_READY, 1'b1, "fallback ready");
+    expect_status(ST_PIVOT_FAULT, 1'b0, "pivot fault");
+    if (fallback_table != T_ZERO)
+      fail("bench: the fallback build was not seen");
+    build(T_RACE_A);
+    offer(T_ZERO);
+    check_counts();
+  endtask
+
   // Vector files and the bench's own solve against the model
 
   task automatic load_vectors();
@@ -1839,8 +2250,8 @@ module atria_tb;
     $readmemh("tests/cases/config_words.hex", config_words);
     $readmemh("tests/cases/changed_word.hex", changed_word);
     $readmemh("tests/cases/changed_base.hex", changed_base);
-    $readmemh("tests/cases/table_states.hex", table_words);
-    $readmemh("tests/cases/coefficients.hex", coefficients);
+    $readmemh("tests/cases/table_states.hex", table_words, 0, TABLES - 1);
+    $readmemh("tests/cases/coefficients.hex", coefficients, 0, TABLES * 16 - 1);
     $readmemh("tests/cases/currents.hex", currents);
     $readmemh("tests/cases/solve_checks.hex", solve_checks);
 
@@ -1869,47 +2280,136 @@ module atria_tb;
       fail("vector roles: race states");
     if (!table_words[T_PIVOT_FAULT][24] || !table_words[T_NEW_STAMPS][28] || state_of(T_ZERO_BASE) != 0)
       fail("vector roles: flags");
+
+    derive_tables();
   endtask
 
-  // Watchdog
+  // The bench's own inversion must give every table of the files, pivot
+  // fault flag included, before it derives tables of its own
+  task automatic derive_tables();
+    logic [31:0] words [CONFIG_WORDS];
+    logic [255:0] rows [16];
+    logic fault;
+    logic [31:0] ground;
+
+    for (int t = 0; t < TABLES; t++) begin
+      words = config_words;
+      if (table_words[t][28])
+        words[changed_word[0]] = changed_word[1];
+      if (t == T_ZERO_BASE)
+        for (int i = 0; i < BASE_CHANGES; i++)
+          words[changed_base[i][39:32]] = changed_base[i][31:0];
+      fault = invert_state(words, state_of(t), rows);
+      if (fault != table_words[t][24])
+        fail($sformatf("bench inversion gives pivot fault %b for table %0d, the model %b", fault, t, table_words[t][24]));
+      for (int i = 0; i < 16; i++)
+        if (rows[i] != coefficients[t * 16 + i])
+          fail($sformatf("bench inversion differs from the model in row %0d of table %0d", i, t));
+    end
 
-  initial begin
-    real limit_us = 3000.0;
-    void'($value$plusargs("limit_us=%f", limit_us));
-    #(limit_us * 1000.0);
-    fail($sformatf("watchdog: %0.0f us", limit_us));
-    finish_bench();
-  end
+    // The first state in set 1 made of switch 23 and normal switches whose
+    // rebuild faults
+    table_words[T_SECOND_FAULT] = '0;
+    for (int low = 1; low < (1 << 20); low++) begin
+      logic [23:0] state = 24'(low) | 24'h800000;
+      if (hash_set(state) == 1 && invert_state(config_words, state, rows)) begin
+        table_words[T_SECOND_FAULT] = {8'h01, state};
+        break;
+      end
+    end
+    if (table_words[T_SECOND_FAULT] == 0)
+      fail("vector roles: no state in set 1 faults");
+    void'(invert_state(config_words, state_of(T_SECOND_FAULT), rows));
+    for (int i = 0; i < 16; i++)
+      coefficients[T_SECOND_FAULT * 16 + i] = rows[i];
+
+    // Switch 23 grounds one node through a negative conductance. The same
+    // value added to that node's diagonal base word makes the fallback
+    // build meet a negative pivot.
+    ground = config_words[STAMP_BASE + 4 * 23];
+    if (ground[31:28] != ground[27:24])
+      fail("vector roles: switch 23 is not a ground stamp");
+    fault_address = base_address(int'(ground[31:28]), int'(ground[31:28]));
+    fault_word = config_words[fault_address];
+    fault_word[23:0] = 24'($signed(fault_word[23:0]) + $signed(ground[23:0]));
+    words = config_words;
+    words[fault_address] = fault_word;
+    fault = invert_state(words, 24'd0, rows);
+    if (!fault)
+      fail("vector roles: the changed base does not fault");
+    table_words[T_FAULT_BASE] = {8'h01, 24'd0};
+    for (int i = 0; i < 16; i++)
+      coefficients[T_FAULT_BASE * 16 + i] = rows[i];
+    $display("derived tables: second faulting state %06h, base word %0d changed to %08h",
+             state_of(T_SECOND_FAULT), fault_address, fault_word);
+  endtask
 
   // Main
 
+  // A run names one test or several separated by commas, each of which
+  // brings the design up again. Every test is a process of its own, because
+  // each process becomes one C++ coroutine in the simulator, and with all
+  // tests inlined into one the C++ compiler ran for more than ten minutes.
+  task automatic run_test(string name);
+    test_name = name;
+    offer_queue.delete();
+    ready_percent = 100;
+    case (name)
+      "workload": fork run_workload(); join
+      "back_to_back": fork run_back_to_back(); join
+      "miss_hit_lru": fork run_miss_hit_lru(); join
+      "backpressure": fork run_backpressure(); join
+      "core_reset": fork run_core_reset(); join
+      "ring_reset": fork run_ring_reset(); join
+      "mailbox_reset": fork run_mailbox_reset(); join
+      "update_traffic": fork run_update_traffic(); join
+      "flush_stamps": fork run_flush_stamps(); join
+      "validate_race": fork run_validate_race(); join
+      "mixed_random": fork run_mixed_random(); join
+      "extremes": fork run_extremes(); join
+      "discard": fork run_discard(); join
+      "discard_race": fork run_discard_race(); join
+      "discard_pair": fork run_discard_pair(); join
+      "discard_clear": fork run_discard_clear(); join
+      "discard_resets": fork run_discard_resets(); join
+      "discard_fallback": fork run_discard_fallback(); join
+      default: fail({"unknown test ", name});
+    endcase
+    $display("%s ended at cycle %0d", name, cycle);
+  endtask
+
   initial begin
     int seed = 1;
-    void'($value$plusargs("test=%s", test_name));
+    string tests = test_name;
+    string names [$];
+    int first = 0;
+    real limit_us = 3000.0;
+    void'($value$plusargs("test=%s", tests));
+    void'($value$plusargs("limit_us=%f", limit_us));
     debug = $test$plusargs("debug");
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
+    for (int i = 0; i <= tests.len(); i++)
+      if (i == tests.len() || tests[i] == ",") begin
+        names.push_back(tests.substr(first, i - 1));
+        first = i + 1;
+      end
+
+    // Watchdog, for each test of the run
+    fork
+      begin
+        #(limit_us * 1000.0 * names.size());
+        fail($sformatf("watchdog: %0.0f us", limit_us * names.size()));
+        finish_bench();
+      end
+    join_none
+
     for (int p = 0; p < 4; p++)
       saturations_seen[p] = 0;
     tracker_clear();
     load_vectors();
-
-    case (test_name)
-      "workload": run_workload();
-      "back_to_back": run_back_to_back();
-      "miss_hit_lru": run_miss_hit_lru();
-      "backpressure": run_backpressure();
-      "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
-      "mailbox_reset": run_mailbox_reset();
-      "update_traffic": run_update_traffic();
-      "flush_stamps": run_flush_stamps();
-      "validate_race": run_validate_race();
-      "mixed_random": run_mixed_random();
-      "extremes": run_extremes();
-      default: fail({"unknown test ", test_name});
-    endcase
-    $display("%s ended at cycle %0d", test_name, cycle);
+    foreach (names[i])
+      run_test(names[i]);
     finish_bench();
   end
 
diff --git a/tb/atria_tb_pkg.sv b/tb/atria_tb_pkg.sv
index e77681e..8da57b9 100644
--- a/tb/atria_tb_pkg.sv
+++ b/tb/atria_tb_pkg.sv
@@ -26,6 +26,7 @@ package atria_tb_pkg;
 
   // Vector files
   localparam int CONFIG_WORDS = 232;
+  localparam int STAMP_BASE = 136;
   localparam int TABLES = 28;
   localparam int CURRENTS = 56;
   localparam int SOLVE_CHECKS = 112;
@@ -60,6 +61,13 @@ package atria_tb_pkg;
   localparam int T_RACE_C = 26;
   localparam int T_RACE_D = 27;
 
+  // Tables that the bench derives with its own build and inversion: a
+  // second state whose last pivot is negative, in set 1 with the race
+  // states, and state 0 on a base whose last pivot is negative
+  localparam int T_SECOND_FAULT = TABLES;
+  localparam int T_FAULT_BASE = TABLES + 1;
+  localparam int ALL_TABLES = TABLES + 2;
+
   // Currents with a known use
   localparam int I_MAX = 48;
   localparam int I_MIN = 49;
@@ -93,4 +101,8 @@ package atria_tb_pkg;
     return state[5:0] ^ state[11:6] ^ state[17:12] ^ state[23:18];
   endfunction
 
+  function automatic int base_address(int i, int j);
+    return 16 * i - i * (i - 1) / 2 + (j - i);
+  endfunction
+
 endpackage
diff --git a/tb/run_lanes.py b/tb/run_lanes.py
index efcf3ac..41cf913 100644
--- a/tb/run_lanes.py
+++ b/tb/run_lanes.py
@@ -43,9 +43,9 @@ def build(rtl, work, threads):
     sources = [rtl / "ics_pkg.sv"] + sorted(p for p in rtl.glob("*.sv") if p.name != "ics_pkg.sv")
     sources += [kit / name for name in SRAM_MODELS]
     sources += [ROOT / name for name in BENCH_FILES]
-    # The bench's main process becomes one C++ function of 100,000 lines,
-    # which takes 8 minutes at -O1 and under one at -O0, and the workload
-    # runs in seconds either way
+    # Each test of the bench becomes a C++ coroutine of at most 36,000 lines,
+    # which -O0 builds in about three minutes on one thread, and the
+    # workload runs in seconds either way
     command = [
         "verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "atria_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL", "--timescale", "1ns/1ps",
