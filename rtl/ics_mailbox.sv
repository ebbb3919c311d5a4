// Ring command mailbox, a request and acknowledge handshake between ring_clk
// and clk. The ring side holds an accepted command and raises its request, and
// the core side executes it once and acknowledges. Each side's handshake
// flops are reset only by its own reset. After a reset each side waits until
// its synchronizer has settled, and the core acknowledges a request that
// outlived its reset without executing it, so no command is repeated or
// invented and neither side waits forever.
module ics_mailbox
  import ics_pkg::*;
(
  // Ring side
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                update,
  input  logic [2:0]          update_command,
  input  logic [7:0]          update_address,
  input  logic [31:0]         update_data,
  output logic                mailbox_busy,
  output logic                update_dropped,

  // Core side
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_reset_ring_n,
  output logic                stamp_write_request,
  output logic [7:0]          stamp_write_address,
  output logic [31:0]         stamp_write_data,
  input  logic                stamp_write_grant,
  output logic [SHIFT_W-1:0]  output_shift,
  output logic                flush_request,
  output logic                fallback_request,
  output logic                clear_status,
  output logic                command_dropped
);

  logic        ring_request;
  logic        ring_acknowledge_seen;
  logic [1:0]  ring_settle;
  logic        ring_settled;
  logic [2:0]  held_command;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        accept_update;

  logic        core_request_seen;
  logic        core_acknowledge;
  logic [1:0]  core_settle;
  logic        core_settled;
  logic        stale_check;
  logic        pending;
  logic [2:0]  core_command;
  logic [7:0]  core_address;
  logic [31:0] core_data;

  // Ring side handshake. The settle cycles after a ring reset count as busy,
  // so an update in them is dropped and reported like any other. So does a
  // core reset, seen on ring_clk from its assertion until two ring_clk edges
  // after its release (core_reset_ring_n), so that no command is taken for a
  // core in reset and a request that is high when the core leaves its reset
  // was raised before it.
  assign ring_settled = (ring_settle == 2'd3);
  assign mailbox_busy = ring_request | ring_acknowledge_seen | ~ring_settled | ~core_reset_ring_n;
  assign accept_update = update & (update_command != CMD_NONE) & ~mailbox_busy;

  ics_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_acknowledge),
    .q     (ring_acknowledge_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_settle <= '0;
      ring_request <= 1'b0;
      update_dropped <= 1'b0;
    end else begin
      if (!ring_settled) begin
        ring_settle <= ring_settle + 1'b1;
      end
      if (accept_update) begin
        ring_request <= 1'b1;
      end else if (ring_request && ring_acknowledge_seen) begin
        ring_request <= 1'b0;
      end
      if (accept_update && update_command == CMD_CLEAR_STATUS) begin
        update_dropped <= 1'b0;
      end else if (update && update_command != CMD_NONE && mailbox_busy) begin
        update_dropped <= 1'b1;
      end
    end
  end

  // Held command, no reset
  always_ff @(posedge ring_clk) begin
    if (accept_update) begin
      held_command <= update_command;
      held_address <= update_address;
      held_data <= update_data;
    end
  end

  // Core side handshake
  ics_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (core_request_seen)
  );

  assign core_settled = (core_settle == 2'd3);

  // The held command is stable while the request is high, so it is copied
  // into the core domain when the synchronized request is first seen.
  always_ff @(posedge clk) begin
    if (core_settled && !stale_check && !core_acknowledge && !pending && core_request_seen) begin
      core_command <= held_command;
      core_address <= held_address;
      core_data <= held_data;
    end
  end

  assign stamp_write_address = core_address;
  assign stamp_write_data = core_data;

  // A request that falls before execution was cancelled by a ring reset. A
  // stamp write already granted counts as executed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_settle <= '0;
      stale_check <= 1'b1;
      core_acknowledge <= 1'b0;
      pending <= 1'b0;
      stamp_write_request <= 1'b0;
      output_shift <= '0;
      flush_request <= 1'b0;
      fallback_request <= 1'b0;
      clear_status <= 1'b0;
      command_dropped <= 1'b0;
    end else begin
      flush_request <= 1'b0;
      fallback_request <= 1'b0;
      clear_status <= 1'b0;
      if (!core_settled) begin
        core_settle <= core_settle + 1'b1;
      end else if (stale_check) begin
        stale_check <= 1'b0;
        if (core_request_seen) begin
          core_acknowledge <= 1'b1;
          command_dropped <= 1'b1;
        end
      end else if (core_acknowledge) begin
        if (!core_request_seen) begin
          core_acknowledge <= 1'b0;
        end
      end else if (pending) begin
        if (stamp_write_request && stamp_write_grant) begin
          stamp_write_request <= 1'b0;
          pending <= 1'b0;
          core_acknowledge <= 1'b1;
        end else if (!core_request_seen) begin
          stamp_write_request <= 1'b0;
          pending <= 1'b0;
          command_dropped <= 1'b1;
        end else if (!stamp_write_request) begin
          case (core_command)
            CMD_STAMP_WRITE: begin
              stamp_write_request <= 1'b1;
            end
            CMD_SET_SHIFT: begin
              output_shift <= core_data[SHIFT_W-1:0];
              pending <= 1'b0;
              core_acknowledge <= 1'b1;
            end
            CMD_FLUSH: begin
              flush_request <= 1'b1;
              pending <= 1'b0;
              core_acknowledge <= 1'b1;
            end
            CMD_FALLBACK_BUILD: begin
              fallback_request <= 1'b1;
              pending <= 1'b0;
              core_acknowledge <= 1'b1;
            end
            CMD_CLEAR_STATUS: begin
              clear_status <= 1'b1;
              command_dropped <= 1'b0;
              pending <= 1'b0;
              core_acknowledge <= 1'b1;
            end
            default: begin
              pending <= 1'b0;
              core_acknowledge <= 1'b1;
            end
          endcase
        end
      end else if (core_request_seen) begin
        pending <= 1'b1;
      end
    end
  end

endmodule
