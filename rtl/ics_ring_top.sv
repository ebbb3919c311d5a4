// The 64-bit top segment captures status, hands a command to the mailbox on
// update, and otherwise shifts toward its bit 0. Hit, miss and rebuild counts
// are kept in Gray code on clk and cross into the ring domain through two-flop
// synchronizers, where they are turned back into binary for capture.
module ics_ring_top
  import ics_pkg::*;
(
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_in,
  input  logic                ring_capture,
  input  logic                ring_update,
  output logic                segment_out,

  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_reset_ring_n,

  input  logic                hit_event,
  input  logic                miss_event,
  input  logic                rebuild_event,
  input  logic                engine_busy,
  input  logic                fallback_ready,
  input  logic                flush_running,
  input  logic                stamps_changed,
  input  logic                fallback_pending,
  input  logic                pivot_fault,

  output logic                stamp_write_request,
  output logic [7:0]          stamp_write_address,
  output logic [31:0]         stamp_write_data,
  input  logic                stamp_write_grant,
  output logic [SHIFT_W-1:0]  output_shift,
  output logic                flush_request,
  output logic                fallback_request,
  output logic                clear_status
);

  localparam int COUNT_W = 16;
  localparam int FLAGS = 7;
  // {pivot fault, command dropped, fallback pending, stamps changed,
  //  flush running, fallback ready, engine busy}
  localparam logic [FLAGS-1:0] FLAGS_AT_RESET = 7'b0001100;

  logic [RING_TOP_BITS-1:0] segment;
  logic [RING_TOP_BITS-1:0] capture_word;
  logic                     update;
  logic                     mailbox_busy;
  logic                     update_dropped;
  logic                     command_dropped;

  logic [COUNT_W-1:0]       hits_gray;
  logic [COUNT_W-1:0]       misses_gray;
  logic [COUNT_W-1:0]       rebuilds_gray;
  logic [FLAGS-1:0]         core_flags;
  logic [3*COUNT_W-1:0]     counts_seen;
  logic [FLAGS-1:0]         flags_seen;

  function automatic logic [COUNT_W-1:0] gray_to_binary(input logic [COUNT_W-1:0] gray);
    logic [COUNT_W-1:0] binary;
    binary[COUNT_W-1] = gray[COUNT_W-1];
    for (int index = COUNT_W - 2; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  function automatic logic [COUNT_W-1:0] gray_increment(input logic [COUNT_W-1:0] gray);
    logic [COUNT_W-1:0] binary;
    binary = gray_to_binary(gray) + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  // Segment
  assign update = ring_update & ~ring_capture;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      segment <= '0;
    end else if (ring_capture) begin
      segment <= capture_word;
    end else if (!ring_update) begin
      segment <= {ring_in, segment[RING_TOP_BITS-1:1]};
    end
  end

  assign segment_out = segment[0];

  // Mailbox
  ics_mailbox u_mailbox (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .update              (update),
    .update_command      (segment[63:61]),
    .update_address      (segment[60:53]),
    .update_data         (segment[52:21]),
    .mailbox_busy        (mailbox_busy),
    .update_dropped      (update_dropped),
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_reset_ring_n   (core_reset_ring_n),
    .stamp_write_request (stamp_write_request),
    .stamp_write_address (stamp_write_address),
    .stamp_write_data    (stamp_write_data),
    .stamp_write_grant   (stamp_write_grant),
    .output_shift        (output_shift),
    .flush_request       (flush_request),
    .fallback_request    (fallback_request),
    .clear_status        (clear_status),
    .command_dropped     (command_dropped)
  );

  // Status counts and flags on clk. The flags are registered here so that
  // every synchronizer starts from a flop, and reset to their sources' reset
  // values (flush running and stamps changed set), so that a capture while
  // the core is in reset reads what the core will show when it leaves it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_gray <= '0;
      misses_gray <= '0;
      rebuilds_gray <= '0;
      core_flags <= FLAGS_AT_RESET;
    end else begin
      if (hit_event) begin
        hits_gray <= gray_increment(hits_gray);
      end
      if (miss_event) begin
        misses_gray <= gray_increment(misses_gray);
      end
      if (rebuild_event) begin
        rebuilds_gray <= gray_increment(rebuilds_gray);
      end
      core_flags <= {pivot_fault, command_dropped, fallback_pending, stamps_changed, flush_running, fallback_ready, engine_busy};
    end
  end

  // Crossings into the ring domain
  ics_sync #(.WIDTH(3*COUNT_W)) u_count_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({rebuilds_gray, misses_gray, hits_gray}),
    .q     (counts_seen)
  );

  ics_sync #(.WIDTH(FLAGS)) u_flag_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_flags),
    .q     (flags_seen)
  );

  // Capture word
  assign capture_word = {
    7'd0,
    flags_seen[6],
    update_dropped,
    flags_seen[5:2],
    flags_seen[1],
    mailbox_busy,
    flags_seen[0],
    gray_to_binary(counts_seen[47:32]),
    gray_to_binary(counts_seen[31:16]),
    gray_to_binary(counts_seen[15:0])
  };

endmodule
