// The Gauss-Jordan engine rebuilds one inverse at a time, either for a missed
// switch state or the fallback in slot 0. It copies the base triangle and the
// stamps of the active switches into the work SRAM, then inverts in place, one
// multiply-subtract per cycle, with the pivot row held in flip-flops. The rows
// leave as Q4.12 refill words, and a miss rebuild invalidates its way first and
// validates it once the last word is surely in every bank, unless a pivot came
// out at or below zero.
module gj_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        miss_valid,
  input  logic [23:0] miss_state,
  input  logic [5:0]  miss_set,
  input  logic        miss_way,
  output logic        tag_write_request,
  output logic [5:0]  tag_write_set,
  output logic        tag_write_way,
  output logic        tag_write_valid,
  output logic [23:0] tag_write_state,
  input  logic        tag_write_grant,
  input  logic        flush_start,
  input  logic        flush_command,
  input  logic        fallback_request,
  input  logic        clear_status,
  input  logic        stamp_write_request,
  input  logic [7:0]  stamp_write_address,
  input  logic [31:0] stamp_write_data,
  output logic        stamp_write_grant,
  input  logic        solves_in_flight,
  output logic        hold_input,
  output logic        fallback_ready,
  output logic [3:0]  refill_valid,
  output logic [1:0]  refill_bank,
  output logic [8:0]  refill_address,
  output logic [63:0] refill_data,
  output logic        busy,
  output logic        fallback_pending,
  output logic        stamps_changed,
  output logic        pivot_fault,
  output logic        rebuild_done
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    INVALIDATE,
    BASE,
    STAMP_FETCH,
    STAMP_WAIT,
    STAMP_APPLY,
    PROBE,
    INVERT,
    CONVERT,
    SETTLE,
    VALIDATE
  } phase_t;

  typedef enum logic [2:0] {
    KIND_BASE,
    KIND_STAMP,
    KIND_PROBE,
    KIND_SCALE_PIVOT,
    KIND_SCALE,
    KIND_ELIMINATE_PIVOT,
    KIND_ELIMINATE,
    KIND_CONVERT
  } kind_t;

  localparam logic [23:0] UNITY = 24'h010000;
  localparam logic [6:0]  GUARD_CYCLES = 7'd64;
  localparam logic [6:0]  STAMP_WORDS = 7'd96;
  localparam logic [7:0]  STAMP_BASE_ADDRESS = 8'd136;

  phase_t      phase;
  logic        fallback_build;
  logic        latest_valid;
  logic [23:0] latest_state;
  logic [5:0]  rebuild_set;
  logic        rebuild_way;
  logic        tag_request;
  logic [6:0]  guard;
  logic [7:0]  walk;
  logic [3:0]  step;
  logic [6:0]  word_index;
  logic [1:0]  stamp_update;
  logic [3:0]  settle;
  logic        pivot_pending;

  // Memories
  logic        work_read_select;
  logic [7:0]  work_read_address;
  logic [31:0] work_read_data;
  logic        work_write_select;
  logic [7:0]  work_write_address;
  logic [31:0] work_write_data;
  logic        stamp_select;
  logic        stamp_read;
  logic [7:0]  stamp_address;
  logic [7:0]  stamp_read_address;
  logic [31:0] stamp_read_data;

  ics_sram_2p_256x32 work_memory (
    .clk(clk),
    .read_select(work_read_select),
    .read_address(work_read_address),
    .read_data(work_read_data),
    .write_select(work_write_select),
    .write_address(work_write_address),
    .write_data(work_write_data)
  );

  ics_sram_256x32 stamp_memory (
    .clk(clk),
    .select(stamp_select),
    .write(stamp_write_grant),
    .address(stamp_address),
    .write_data(stamp_write_data),
    .read_data(stamp_read_data)
  );

  // Stamp port, engine reads or granted ring writes
  logic stamp_port_busy;

  assign stamp_port_busy = (phase == INVALIDATE)
                         | (phase == BASE)
                         | (phase == STAMP_FETCH)
                         | (phase == STAMP_WAIT)
                         | (phase == STAMP_APPLY);
  assign stamp_write_grant = stamp_write_request & ~stamp_port_busy;
  assign stamp_select = stamp_read | stamp_write_grant;
  assign stamp_address = stamp_write_grant ? stamp_write_address : stamp_read_address;

  // Read words, straight from the macros
  logic [23:0] work_word;
  logic [31:0] stamp_word;
  logic        stamp_word_pending;
  logic [7:0]  unused_work_high;

  assign unused_work_high = work_read_data[31:24];

  always_ff @(posedge clk) begin
    work_word <= work_read_data[23:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_word_pending <= 1'b0;
    end else begin
      stamp_word_pending <= stamp_read;
    end
  end

  // The next stamp fetch can replace this word on the same edge at which the
  // last update of the current word loads its operands, never earlier.
  always_ff @(posedge clk) begin
    if (stamp_word_pending) begin
      stamp_word <= stamp_read_data;
    end
  end

  // Stamp word fields
  logic [3:0]  node_a;
  logic [3:0]  node_b;
  logic [23:0] conductance;
  logic        stamp_last_update;
  logic        stamp_word_done;
  logic [4:0]  switch_index;

  assign node_a = stamp_word[31:28];
  assign node_b = stamp_word[27:24];
  assign conductance = stamp_word[23:0];
  assign switch_index = word_index[6:2];

  // Switches 24 to 31 read as off, which ends the stamp walk. A fallback
  // build uses the base alone (state 0).
  logic [31:0] build_state;

  assign build_state = fallback_build ? 32'd0 : {8'd0, latest_state};

  // Op pipeline. Stage 1 holds the op whose read is in the macro, stage 2
  // the op whose read word is registered, and stages 3 to 6 run beside the
  // datapath registers, with the write to the work SRAM from stage 6.
  logic        stage1_valid;
  kind_t       stage1_kind;
  logic [7:0]  stage1_address;
  logic        stage1_write;
  logic        stage1_subtract;
  logic        stage1_pivot;
  logic        stage2_valid;
  kind_t       stage2_kind;
  logic [7:0]  stage2_address;
  logic        stage2_write;
  logic        stage2_subtract;
  logic        stage2_pivot;
  logic [3:0]  stage_write;
  logic [3:0]  stage_capture;
  logic [3:0]  stage_pivot;
  logic [7:0]  stage_address [4];

  // Issue of the next op
  logic        issue_valid;
  kind_t       issue_kind;
  logic        issue_read;
  logic        issue_write;
  logic        issue_subtract;
  logic        issue_pivot;
  logic [7:0]  issue_address;
  logic        issue_stamp_read;
  logic [7:0]  issue_stamp_address;
  logic        hazard;
  logic        issue_fire;
  logic        reciprocal_ready;
  logic        reciprocal_available;
  logic [3:0]  invert_row;
  logic [3:0]  invert_column;
  logic        guard_done;

  assign reciprocal_available = reciprocal_ready & ~pivot_pending;
  assign invert_row = step + walk[7:4];
  assign invert_column = step + walk[3:0];
  assign guard_done = guard == 7'd0;

  always_comb begin
    issue_valid = 1'b0;
    issue_kind = KIND_BASE;
    issue_read = 1'b0;
    issue_write = 1'b0;
    issue_subtract = 1'b0;
    issue_pivot = 1'b0;
    issue_address = walk;
    issue_stamp_read = 1'b0;
    issue_stamp_address = base_address(walk[7:4], walk[3:0]);

    unique case (phase)
      BASE: begin
        issue_valid = 1'b1;
        issue_write = 1'b1;
        issue_stamp_read = 1'b1;
      end

      STAMP_FETCH: begin
        issue_stamp_read = build_state[switch_index];
        issue_stamp_address = STAMP_BASE_ADDRESS + {1'b0, word_index};
      end

      STAMP_APPLY: begin
        issue_valid = conductance != 24'd0;
        issue_kind = KIND_STAMP;
        issue_read = 1'b1;
        issue_write = 1'b1;
        issue_subtract = stamp_update[1];
        unique case (stamp_update)
          2'd0: issue_address = {node_a, node_a};
          2'd1: issue_address = {node_b, node_b};
          2'd2: issue_address = {node_a, node_b};
          default: issue_address = {node_b, node_a};
        endcase
      end

      PROBE: begin
        issue_valid = 1'b1;
        issue_kind = KIND_PROBE;
        issue_read = 1'b1;
        issue_pivot = 1'b1;
        issue_address = 8'd0;
      end

      // Row k = step is scaled first (walk 0 to 15), then row k + n is
      // eliminated for n = 1 to 15, each row starting at the pivot column.
      // The op on G(k+1, k+1) is the next pivot, so its reciprocal is ready
      // long before step k ends.
      INVERT: begin
        issue_valid = (walk != 8'd0) | reciprocal_available;
        issue_write = 1'b1;
        issue_read = walk != 8'd0;
        issue_subtract = walk[7:4] != 4'd0;
        issue_pivot = (walk == 8'h11) & (step != 4'd15);
        issue_address = {invert_row, invert_column};
        if (walk == 8'd0) begin
          issue_kind = KIND_SCALE_PIVOT;
        end else if (walk[7:4] == 4'd0) begin
          issue_kind = KIND_SCALE;
        end else if (walk[3:0] == 4'd0) begin
          issue_kind = KIND_ELIMINATE_PIVOT;
        end else begin
          issue_kind = KIND_ELIMINATE;
        end
      end

      CONVERT: begin
        issue_valid = guard_done;
        issue_kind = KIND_CONVERT;
        issue_read = 1'b1;
      end

      default: begin
      end
    endcase
  end

  // Read-after-write through the pipeline. An op waits while any op in flight
  // still has to write its address. This also keeps a read and a write of one
  // address out of the same cycle, which the two-port macro does not define.
  assign hazard = (stage1_valid & stage1_write & (stage1_address == issue_address))
                | (stage2_valid & stage2_write & (stage2_address == issue_address))
                | (stage_write[0] & (stage_address[0] == issue_address))
                | (stage_write[1] & (stage_address[1] == issue_address))
                | (stage_write[2] & (stage_address[2] == issue_address))
                | (stage_write[3] & (stage_address[3] == issue_address));
  assign issue_fire = issue_valid & ~(issue_read & hazard);

  assign work_read_select = issue_fire & issue_read;
  assign work_read_address = issue_address;
  assign stamp_read = (issue_fire | (phase == STAMP_FETCH)) & issue_stamp_read;
  assign stamp_read_address = issue_stamp_address;

  assign stamp_last_update = (stamp_update == 2'd3) | ((stamp_update == 2'd0) & (node_a == node_b));
  assign stamp_word_done = (conductance == 24'd0) | (issue_fire & stamp_last_update);

  // Fault of the current rebuild
  logic reciprocal_fault;
  logic validate_phase;
  logic rebuild_fault;

  assign validate_phase = phase == VALIDATE;

  // The invalidating tag write clears it, so a fault left by a cancelled
  // rebuild never reaches the next one. Faults of a fallback build are not
  // counted, since that build always completes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_fault <= 1'b0;
    end else if (tag_write_grant & ~validate_phase) begin
      rebuild_fault <= 1'b0;
    end else if (reciprocal_fault & ~fallback_build) begin
      rebuild_fault <= 1'b1;
    end
  end

  // Control
  logic miss_running;
  logic cancel;
  logic start_miss;
  logic start_hold;

  assign miss_running = (phase != IDLE) & (phase != DRAIN) & ~fallback_build;
  assign cancel = flush_start & miss_running;
  assign start_hold = (phase == IDLE) & (fallback_pending | fallback_request);
  // A ring stamp write granted in the same cycle wins over a miss: the miss
  // is solved from slot 0 and starts nothing, so that no rebuild reads a
  // matrix that the write has half updated.
  assign start_miss = (phase == IDLE)
                    & miss_valid
                    & ~flush_start
                    & ~fallback_pending
                    & ~fallback_request
                    & ~stamps_changed
                    & ~stamp_write_request
                    & ~(latest_valid & (latest_state == miss_state));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      fallback_build <= 1'b0;
      latest_valid <= 1'b0;
      latest_state <= '0;
      rebuild_set <= '0;
      rebuild_way <= 1'b0;
      tag_request <= 1'b0;
      guard <= '0;
      walk <= '0;
      step <= '0;
      word_index <= '0;
      stamp_update <= '0;
      settle <= '0;
      hold_input <= 1'b0;
      fallback_ready <= 1'b0;
      fallback_pending <= 1'b0;
      rebuild_done <= 1'b0;
    end else begin
      rebuild_done <= 1'b0;

      if (flush_start) begin
        latest_valid <= 1'b0;
      end

      if (fallback_request & ~fallback_pending) begin
        fallback_pending <= 1'b1;
      end

      if (!guard_done) begin
        guard <= guard - 7'd1;
      end

      if (cancel) begin
        phase <= IDLE;
        tag_request <= 1'b0;
      end else begin
        unique case (phase)
          IDLE: begin
            if (start_hold) begin
              phase <= DRAIN;
              hold_input <= 1'b1;
              settle <= '0;
            end else if (start_miss) begin
              phase <= INVALIDATE;
              latest_valid <= 1'b1;
              latest_state <= miss_state;
              rebuild_set <= miss_set;
              rebuild_way <= miss_way;
              tag_request <= 1'b1;
            end
          end

          // The build waits at least one cycle here, so that a step taken in
          // the cycle where hold_input rose is already in solves_in_flight.
          DRAIN: begin
            settle <= 4'd1;
            if (!solves_in_flight & (settle != 4'd0)) begin
              phase <= BASE;
              fallback_build <= 1'b1;
              fallback_pending <= 1'b0;
              fallback_ready <= 1'b0;
              walk <= '0;
            end
          end

          INVALIDATE: begin
            if (tag_write_grant) begin
              phase <= BASE;
              tag_request <= 1'b0;
              guard <= GUARD_CYCLES;
              walk <= '0;
            end
          end

          BASE: begin
            walk <= walk + 8'd1;
            if (walk == 8'd255) begin
              phase <= STAMP_FETCH;
              word_index <= '0;
            end
          end

          STAMP_FETCH: begin
            if (word_index >= STAMP_WORDS) begin
              phase <= PROBE;
            end else if (issue_stamp_read) begin
              phase <= STAMP_WAIT;
            end else begin
              word_index <= word_index + 7'd4;
            end
          end

          STAMP_WAIT: begin
            phase <= STAMP_APPLY;
            stamp_update <= '0;
          end

          STAMP_APPLY: begin
            if (stamp_word_done) begin
              phase <= STAMP_FETCH;
              word_index <= word_index + 7'd1;
            end else if (issue_fire) begin
              stamp_update <= stamp_update + 2'd1;
            end
          end

          PROBE: begin
            if (issue_fire) begin
              phase <= INVERT;
              walk <= '0;
              step <= '0;
            end
          end

          INVERT: begin
            if (issue_fire) begin
              walk <= walk + 8'd1;
              if (walk == 8'd255) begin
                step <= step + 4'd1;
                if (step == 4'd15) begin
                  phase <= CONVERT;
                end
              end
            end
          end

          CONVERT: begin
            if (issue_fire) begin
              walk <= walk + 8'd1;
              if (walk == 8'd255) begin
                phase <= SETTLE;
                settle <= '0;
              end
            end
          end

          // The last word passes the output register, the partition's port
          // register and its one-word bank buffer, which can wait two cycles.
          // Sixteen cycles cover that with room to spare.
          SETTLE: begin
            settle <= settle + 4'd1;
            if (settle == 4'd15) begin
              if (fallback_build) begin
                phase <= IDLE;
                fallback_build <= 1'b0;
                fallback_ready <= 1'b1;
                hold_input <= 1'b0;
              end else begin
                phase <= VALIDATE;
                tag_request <= 1'b1;
              end
            end
          end

          VALIDATE: begin
            if (tag_write_grant) begin
              phase <= IDLE;
              tag_request <= 1'b0;
              rebuild_done <= ~rebuild_fault;
            end
          end

          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end
  end

  // Tag port. A flush in the same cycle withdraws the request, so a cancelled
  // rebuild never writes its tag. A faulted rebuild writes its way invalid
  // again instead of validating it, and the slot it refilled is never read.
  assign tag_write_request = tag_request & ~flush_start;
  assign tag_write_set = rebuild_set;
  assign tag_write_way = rebuild_way;
  assign tag_write_valid = validate_phase & ~rebuild_fault;
  assign tag_write_state = latest_state;

  // Status
  assign busy = (phase != IDLE) & (phase != DRAIN);

  // A discard also stops rebuilds until the flush command, because stamps
  // that gave a non-positive pivot are not trusted until software reloads them.
  logic discard;

  assign discard = validate_phase & tag_write_grant & rebuild_fault;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamps_changed <= 1'b1;
    end else if (stamp_write_grant | discard) begin
      stamps_changed <= 1'b1;
    end else if (flush_start & flush_command) begin
      stamps_changed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_fault <= 1'b0;
    end else if (reciprocal_fault) begin
      pivot_fault <= 1'b1;
    end else if (clear_status) begin
      pivot_fault <= 1'b0;
    end
  end

  // Pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_kind <= KIND_BASE;
      stage1_address <= '0;
      stage1_write <= 1'b0;
      stage1_subtract <= 1'b0;
      stage1_pivot <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_kind <= KIND_BASE;
      stage2_address <= '0;
      stage2_write <= 1'b0;
      stage2_subtract <= 1'b0;
      stage2_pivot <= 1'b0;
      stage_write <= '0;
      stage_capture <= '0;
      stage_pivot <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        stage_address[stage] <= '0;
      end
    end else begin
      stage1_valid <= issue_fire & ~cancel;
      stage1_kind <= issue_kind;
      stage1_address <= issue_address;
      stage1_write <= issue_write;
      stage1_subtract <= issue_subtract;
      stage1_pivot <= issue_pivot;

      stage2_valid <= stage1_valid & ~cancel;
      stage2_kind <= stage1_kind;
      stage2_address <= stage1_address;
      stage2_write <= stage1_write;
      stage2_subtract <= stage1_subtract;
      stage2_pivot <= stage1_pivot;

      stage_write <= {stage_write[2:0], stage2_valid & stage2_write} & {4{~cancel}};
      stage_capture <= {stage_capture[2:0], stage2_valid & ((stage2_kind == KIND_SCALE_PIVOT) | (stage2_kind == KIND_SCALE))} & {4{~cancel}};
      stage_pivot <= {stage_pivot[2:0], stage2_valid & stage2_pivot} & {4{~cancel}};
      stage_address[0] <= stage2_address;
      for (int stage = 1; stage < 4; stage++) begin
        stage_address[stage] <= stage_address[stage - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_pending <= 1'b0;
    end else if (cancel) begin
      pivot_pending <= 1'b0;
    end else if (issue_fire & issue_pivot) begin
      pivot_pending <= 1'b1;
    end else if (stage_pivot[3]) begin
      pivot_pending <= 1'b0;
    end
  end

  // Operands for the multiply-add, chosen in stage 2. Every op computes
  // sat24(addend +/- mul(multiplicand, multiplier)), and a stamp update or the
  // pivot entry multiplies by one (2^16), which mul returns exactly.
  logic [23:0] pivot_row [16];
  logic [23:0] factor;
  logic [23:0] reciprocal;
  logic [23:0] addend;
  logic [23:0] multiplicand;
  logic [23:0] multiplier;
  logic [23:0] result;

  always_comb begin
    addend = '0;
    multiplicand = '0;
    multiplier = '0;
    unique case (stage2_kind)
      KIND_BASE: begin
        addend = stamp_word[23:0];
      end
      KIND_STAMP: begin
        addend = work_word;
        multiplicand = UNITY;
        multiplier = conductance;
      end
      KIND_PROBE: begin
        addend = work_word;
      end
      KIND_SCALE_PIVOT: begin
        multiplicand = UNITY;
        multiplier = reciprocal;
      end
      KIND_SCALE: begin
        multiplicand = work_word;
        multiplier = reciprocal;
      end
      KIND_ELIMINATE_PIVOT: begin
        multiplicand = work_word;
        multiplier = pivot_row[stage2_address[3:0]];
      end
      KIND_ELIMINATE: begin
        addend = work_word;
        multiplicand = factor;
        multiplier = pivot_row[stage2_address[3:0]];
      end
      default: begin
      end
    endcase
  end

  // F is G(i, k) as read at the start of row i, before this step writes it
  always_ff @(posedge clk) begin
    if (stage2_valid & (stage2_kind == KIND_ELIMINATE_PIVOT)) begin
      factor <= work_word;
    end
  end

  gj_datapath datapath (
    .clk(clk),
    .addend(addend),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .subtract(stage2_subtract),
    .result(result)
  );

  // Work words hold the Q8.16 value sign-extended to 32 bits
  assign work_write_select = stage_write[3];
  assign work_write_address = stage_address[3];
  assign work_write_data = {{8{result[23]}}, result};

  // Pivot row, one gated register per column
  for (genvar column = 0; column < 16; column++) begin : pivot_columns
    logic        column_clock;
    logic [23:0] column_value;

    ics_clock_gate column_gate (
      .clk(clk),
      .enable(stage_capture[3] & (stage_address[3][3:0] == 4'(column))),
      .test_enable(scan_en),
      .gated_clk(column_clock)
    );

    always_ff @(posedge column_clock) begin
      column_value <= result;
    end

    assign pivot_row[column] = column_value;
  end

  gj_reciprocal reciprocal_unit (
    .clk(clk),
    .rst_n(rst_n),
    .start(stage_pivot[3]),
    .pivot(result),
    .ready(reciprocal_ready),
    .reciprocal(reciprocal),
    .fault(reciprocal_fault)
  );

  // Conversion to Q4.12 and refill words
  logic [20:0] rounded;
  logic [15:0] coefficient;
  logic [47:0] assembly;
  logic [6:0]  slot;

  assign rounded = 21'(($signed(work_word) + 25'sd8) >>> 4);
  assign coefficient = saturate16(rounded);
  assign slot = fallback_build ? 7'd0 : {rebuild_set, rebuild_way};

  always_ff @(posedge clk) begin
    if (stage2_valid & (stage2_kind == KIND_CONVERT)) begin
      assembly <= {coefficient, assembly[47:16]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_valid <= '0;
      refill_bank <= '0;
      refill_address <= '0;
      refill_data <= '0;
    end else begin
      refill_valid <= '0;
      if (stage2_valid & (stage2_kind == KIND_CONVERT) & (stage2_address[1:0] == 2'd3) & ~cancel) begin
        refill_valid <= 4'b0001 << stage2_address[7:6];
        refill_bank <= stage2_address[5:4];
        refill_address <= {slot, stage2_address[3:2]};
        refill_data <= {coefficient, assembly};
      end
    end
  end

  // Base triangle entry (i, j), i <= j, at 16i - i(i-1)/2 + (j - i)
  function automatic logic [7:0] base_address(input logic [3:0] row, input logic [3:0] column);
    logic [3:0] low;
    logic [3:0] high;
    logic [7:0] row_start;
    low = (row < column) ? row : column;
    high = (row < column) ? column : row;
    unique case (low)
      4'd0: row_start = 8'd0;
      4'd1: row_start = 8'd16;
      4'd2: row_start = 8'd31;
      4'd3: row_start = 8'd45;
      4'd4: row_start = 8'd58;
      4'd5: row_start = 8'd70;
      4'd6: row_start = 8'd81;
      4'd7: row_start = 8'd91;
      4'd8: row_start = 8'd100;
      4'd9: row_start = 8'd108;
      4'd10: row_start = 8'd115;
      4'd11: row_start = 8'd121;
      4'd12: row_start = 8'd126;
      4'd13: row_start = 8'd130;
      4'd14: row_start = 8'd133;
      default: row_start = 8'd135;
    endcase
    return row_start + {4'd0, high - low};
  endfunction

  function automatic logic [15:0] saturate16(input logic [20:0] value);
    if ($signed(value) > 21'sd32767) begin
      return 16'h7fff;
    end else if ($signed(value) < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
