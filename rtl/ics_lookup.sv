// The set index addresses the tag SRAM in the cycle after acceptance, the two
// ways are registered straight out of the macro, and the compare in the next
// cycle gives the slot and hit flag to the broadcast register. Engine tag
// writes take the port in any cycle that no lookup needs, and a write that
// lands between a lookup's read and its compare is folded into that compare.
// The flush sequencer here writes every tag word to zero after reset and on
// command.
module ics_lookup
  import ics_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                step_valid,
  input  logic [STATE_W-1:0]  step_state,

  output logic                lookup_valid,
  output logic                lookup_hit,
  output logic [SLOT_W-1:0]   lookup_slot,

  output logic                miss_valid,
  output logic [STATE_W-1:0]  miss_state,
  output logic [SET_W-1:0]    miss_set,
  output logic                miss_way,

  input  logic                tag_write_request,
  input  logic [SET_W-1:0]    tag_write_set,
  input  logic                tag_write_way,
  input  logic                tag_write_valid,
  input  logic [STATE_W-1:0]  tag_write_state,
  output logic                tag_write_grant,

  input  logic                flush_request,
  output logic                flush_running,
  output logic                flush_start,
  output logic                flush_command
);

  localparam int SETS = 1 << SET_W;

  logic [SET_W-1:0]  step_set;
  logic              read_valid;
  logic              compare_valid;
  logic              sram_select;
  logic              sram_write;
  logic [SET_W-1:0]  sram_address;
  logic [63:0]       sram_write_data;
  logic [63:0]       sram_write_mask;
  logic [63:0]       sram_read_data;
  logic [31:0]       engine_entry;
  logic              raw_clk;
  logic [63:0]       raw_ways;
  logic              bypass_active;
  logic              bypass_way;
  logic              bypass_match;
  logic [1:0]        way_match;
  logic              hit_way0;
  logic              hit_way1;
  logic              victim_way;
  logic [SETS-1:0]   lru;
  logic              validate;
  logic              flush_started;
  logic [SET_W-1:0]  flush_address;
  logic              flush_writing;
  logic              pipeline_empty;
  logic              flush_begin;

  // Set index
  assign step_set = step_state[5:0] ^ step_state[11:6] ^ step_state[17:12] ^ step_state[23:18];

  // Tag port, lookups first
  assign flush_writing = flush_running & flush_started;
  assign tag_write_grant = tag_write_request & ~step_valid & ~flush_running;
  assign engine_entry = {tag_write_valid, 7'd0, tag_write_state};

  always_comb begin
    sram_select = 1'b0;
    sram_write = 1'b0;
    sram_address = step_set;
    sram_write_data = '0;
    sram_write_mask = '0;
    if (step_valid) begin
      sram_select = 1'b1;
    end else if (flush_writing) begin
      sram_select = 1'b1;
      sram_write = 1'b1;
      sram_address = flush_address;
      sram_write_mask = '1;
    end else if (tag_write_grant) begin
      sram_select = 1'b1;
      sram_write = 1'b1;
      sram_address = tag_write_set;
      sram_write_data = {engine_entry, engine_entry};
      sram_write_mask = tag_write_way ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};
    end
  end

  ics_sram_64x64 u_tags (
    .clk        (clk),
    .select     (sram_select),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .write_mask (sram_write_mask),
    .read_data  (sram_read_data)
  );

  // Raw ways
  ics_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_ways <= sram_read_data;
  end

  // An engine write granted in the read cycle lands after the read. We keep
  // only its way and whether it makes that way hit, which is all the compare
  // needs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
      bypass_active <= 1'b0;
    end else begin
      read_valid <= step_valid;
      compare_valid <= read_valid;
      bypass_active <= read_valid & tag_write_grant & (tag_write_set == step_set);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      bypass_way <= tag_write_way;
      bypass_match <= tag_write_valid & (tag_write_state == step_state);
    end
  end

  // Compare
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      if (bypass_active && (bypass_way == way[0])) begin
        way_match[way] = bypass_match;
      end else begin
        way_match[way] = raw_ways[32*way+31] & (raw_ways[32*way +: STATE_W] == step_state);
      end
    end
  end

  assign hit_way0 = way_match[0] & (step_set != '0);
  assign hit_way1 = way_match[1];
  assign lookup_valid = compare_valid;
  assign lookup_hit = hit_way0 | hit_way1;
  assign lookup_slot = lookup_hit ? {step_set, hit_way1} : '0;
  assign victim_way = (step_set == '0) | lru[step_set];

  // Miss request
  assign miss_state = step_state;
  assign miss_set = step_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= compare_valid & ~lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      miss_way <= victim_way;
    end
  end

  // LRU bits. A validation in the same cycle as a hit on that set wins, so a
  // freshly built way is not the next victim.
  assign validate = tag_write_grant & tag_write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lru <= '0;
    end else if (flush_begin) begin
      lru <= '0;
    end else begin
      if (compare_valid && lookup_hit) begin
        lru[step_set] <= ~hit_way1;
      end
      if (validate) begin
        lru[tag_write_set] <= ~tag_write_way;
      end
    end
  end

  // Flush. It starts once the lookup pipeline and the miss pulse are empty,
  // so every lookup before it has been seen by the engine ahead of
  // flush_start. A request during a flush starts it again.
  assign pipeline_empty = ~step_valid & ~read_valid & ~compare_valid & ~miss_valid;
  assign flush_begin = flush_running & ~flush_started & pipeline_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_running <= 1'b1;
      flush_started <= 1'b0;
      flush_address <= '0;
      flush_start <= 1'b0;
      flush_command <= 1'b0;
    end else begin
      flush_start <= 1'b0;
      if (flush_request) begin
        flush_running <= 1'b1;
        flush_started <= 1'b0;
        flush_address <= '0;
        flush_command <= 1'b1;
      end else if (flush_begin) begin
        flush_started <= 1'b1;
        flush_start <= 1'b1;
      end else if (flush_writing) begin
        flush_address <= flush_address + 1'b1;
        if (flush_address == SET_W'(SETS - 1)) begin
          flush_running <= 1'b0;
          flush_started <= 1'b0;
        end
      end
    end
  end

endmodule
