// Constants of the top-level testbench
package atria_tb_pkg;

  // Sizes from the specification, with the lane count taken from the design
  localparam int LANES = ics_pkg::MAC_LANES;
  localparam int SOLVE_CYCLES = 64 / LANES;
  localparam int OUT_DEPTH = (LANES == 8) ? 3 : 2;
  localparam int LATENCY_LIMIT = 14 + 64 / LANES;
  localparam int REBUILD_BOUND = 8000;

  // A Gauss-Jordan pass needs 16 x 15 x 16 multiply-subtracts at one per
  // cycle, so no rebuild can end sooner than this.
  localparam int REBUILD_FLOOR = 3000;

  // A flush is 64 tag writes and a few cycles around them
  localparam int FLUSH_LOW_MAX = 80;

  // Edges of ring_clk after a ring reset, counted while ring_rst_n is high.
  // The ring side is still in reset at the first two and takes an update
  // from the sixth.
  localparam int RING_RESET_EDGES = 2;
  localparam int RING_FIRST_UPDATE = 6;

  // Enough saturated solves to carry every partition's count past bit 10
  localparam int SATURATED_SOLVES = 1040;

  // Vector files
  localparam int CONFIG_WORDS = 232;
  localparam int STAMP_BASE = 136;
  localparam int TABLES = 28;
  localparam int CURRENTS = 56;
  localparam int SOLVE_CHECKS = 112;
  localparam int BASE_CHANGES = 16;

  // Tables in the order of model/gen_vectors.py
  localparam int T_ZERO = 0;
  localparam int T_A = 1;
  localparam int T_B = 2;
  localparam int T_C = 3;
  localparam int T_D = 4;
  localparam int T_X1 = 5;
  localparam int T_X2 = 6;
  localparam int T_X3 = 7;
  localparam int T_Z1 = 8;
  localparam int T_Z2 = 9;
  localparam int T_PROBE = 10;
  localparam int T_PARTNER = 11;
  localparam int T_OLD_STAMPS = 12;
  localparam int T_NEW_STAMPS = 13;
  localparam int T_BUILD_SAT = 14;
  localparam int T_COEF_SAT = 15;
  localparam int T_PIVOT_FAULT = 16;
  localparam int T_RANDOM0 = 17;
  localparam int RANDOM_TABLES = 6;
  localparam int T_ZERO_BASE = 23;

  // States of the protocol model's counterexamples, A to C in set 1 and D
  // in set 0
  localparam int T_RACE_A = 24;
  localparam int T_RACE_B = 25;
  localparam int T_RACE_C = 26;
  localparam int T_RACE_D = 27;

  // Tables that the bench derives with its own build and inversion: a
  // second state whose last pivot is negative, in set 1 with the race
  // states, and state 0 on a base whose last pivot is negative
  localparam int T_SECOND_FAULT = TABLES;
  localparam int T_FAULT_BASE = TABLES + 1;
  localparam int ALL_TABLES = TABLES + 2;

  // Currents with a known use
  localparam int I_MAX = 48;
  localparam int I_MIN = 49;
  localparam int I_ALTERNATE = 50;
  localparam int I_ZERO = 51;

  // Mailbox commands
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

  // Expected lookup outcome
  localparam int MISS = 0;
  localparam int HIT = 1;
  localparam int EITHER = 2;

  function automatic logic [5:0] hash_set(logic [23:0] state);
    return state[5:0] ^ state[11:6] ^ state[17:12] ^ state[23:18];
  endfunction

  function automatic int base_address(int i, int j);
    return 16 * i - i * (i - 1) / 2 + (j - i);
  endfunction

endpackage
