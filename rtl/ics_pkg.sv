// Atria-ICS shared sizes
package ics_pkg;

  // Size parameter: multiply-accumulate lanes per partition (2, 4 or 8)
  localparam int MAC_LANES = 4;

  localparam int NODES = 16;
  localparam int PARTITIONS = 4;
  localparam int ROWS_PER_PART = NODES / PARTITIONS;
  localparam int SOLVE_CYCLES = 64 / MAC_LANES;
  localparam int OUT_DEPTH = (MAC_LANES == 8) ? 3 : 2;

  // Widths
  localparam int STATE_W = 24;
  localparam int CURRENT_W = 16;
  localparam int COEF_W = 16;
  localparam int VOLT_W = 24;
  localparam int ACC_W = 36;
  localparam int GJ_W = 24;
  localparam int SLOT_W = 7;
  localparam int SHIFT_W = 5;
  localparam int SET_W = 6;

  // Ring segment lengths
  localparam int RING_TOP_BITS = 64;
  localparam int RING_PART_BITS = 16;

  // Mailbox commands
  localparam logic [2:0] CMD_NONE = 3'd0;
  localparam logic [2:0] CMD_STAMP_WRITE = 3'd1;
  localparam logic [2:0] CMD_SET_SHIFT = 3'd2;
  localparam logic [2:0] CMD_FLUSH = 3'd3;
  localparam logic [2:0] CMD_FALLBACK_BUILD = 3'd4;
  localparam logic [2:0] CMD_CLEAR_STATUS = 3'd5;

endpackage
