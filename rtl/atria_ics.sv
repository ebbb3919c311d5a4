// A step is looked up in the tag store and broadcast with its slot to the
// four solve partitions, whose returns are collected in order for the output
// block. On a miss the step is solved from the fallback slot while the
// Gauss-Jordan engine rebuilds the inverse. The ring enters here through the
// top segment and then passes through every partition.
module atria_ics
  import ics_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        me_valid,
  output logic                        me_ready,
  input  logic [STATE_W-1:0]          me_state,
  input  logic [NODES*CURRENT_W-1:0]  me_current,

  output logic                        ob_valid,
  input  logic                        ob_ready,
  output logic [NODES*VOLT_W-1:0]     ob_voltage,
  output logic                        ob_hit,

  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        ring_in,
  input  logic                        ring_capture,
  input  logic                        ring_update,
  output logic                        ring_out,

  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [6:0]                  scan_in,
  output logic [6:0]                  scan_out
);

  localparam int RETURN_W = ROWS_PER_PART * VOLT_W;

  // Resets
  logic core_rst_n;
  logic ring_reset_n;
  logic core_reset_ring_n;

  // Step
  logic                        step_accept;
  logic                        step_valid;
  logic [STATE_W-1:0]          step_state;
  logic [NODES*CURRENT_W-1:0]  step_current;
  logic [SHIFT_W-1:0]          step_shift;

  // Lookup
  logic                        lookup_valid;
  logic                        lookup_hit;
  logic [SLOT_W-1:0]           lookup_slot;
  logic                        miss_valid;
  logic [STATE_W-1:0]          miss_state;
  logic [SET_W-1:0]            miss_set;
  logic                        miss_way;
  logic                        flush_running;
  logic                        flush_start;
  logic                        flush_command;

  // Engine
  logic                        tag_write_request;
  logic [SET_W-1:0]            tag_write_set;
  logic                        tag_write_way;
  logic                        tag_write_valid;
  logic [STATE_W-1:0]          tag_write_state;
  logic                        tag_write_grant;
  logic                        stamp_write_request;
  logic [7:0]                  stamp_write_address;
  logic [31:0]                 stamp_write_data;
  logic                        stamp_write_grant;
  logic                        solves_in_flight;
  logic                        hold_input;
  logic                        fallback_ready;
  logic [PARTITIONS-1:0]       refill_valid;
  logic [1:0]                  refill_bank;
  logic [8:0]                  refill_address;
  logic [63:0]                 refill_data;
  logic                        engine_busy;
  logic                        fallback_pending;
  logic                        stamps_changed;
  logic                        pivot_fault;
  logic                        rebuild_done;

  // Ring commands
  logic [SHIFT_W-1:0]          output_shift;
  logic                        flush_request;
  logic                        fallback_request;
  logic                        clear_status;

  // Partition ports
  logic                        sv_start;
  logic [SLOT_W-1:0]           sv_slot;
  logic [SHIFT_W-1:0]          sv_shift;
  logic [NODES*CURRENT_W-1:0]  sv_current;
  logic [PARTITIONS-1:0]       rs_valid;
  logic [NODES*VOLT_W-1:0]     rs_voltage;
  logic [PARTITIONS-1:0]       rf_valid;
  logic [1:0]                  rf_bank;
  logic [8:0]                  rf_addr;
  logic [63:0]                 rf_data;
  logic [PARTITIONS:0]         ring_chain;
  logic [2*PARTITIONS-1:0]     part_scan_out;

  logic                        ob_pop;
  logic                        return_hit;

  ics_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  ics_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  ics_input u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .me_valid       (me_valid),
    .me_ready       (me_ready),
    .me_state       (me_state),
    .me_current     (me_current),
    .output_shift   (output_shift),
    .flush_request  (flush_request),
    .flush_running  (flush_running),
    .fallback_ready (fallback_ready),
    .hold_input     (hold_input),
    .ob_pop         (ob_pop),
    .step_accept    (step_accept),
    .step_valid     (step_valid),
    .step_state     (step_state),
    .step_current   (step_current),
    .step_shift     (step_shift)
  );

  ics_lookup u_lookup (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .step_valid        (step_valid),
    .step_state        (step_state),
    .lookup_valid      (lookup_valid),
    .lookup_hit        (lookup_hit),
    .lookup_slot       (lookup_slot),
    .miss_valid        (miss_valid),
    .miss_state        (miss_state),
    .miss_set          (miss_set),
    .miss_way          (miss_way),
    .tag_write_request (tag_write_request),
    .tag_write_set     (tag_write_set),
    .tag_write_way     (tag_write_way),
    .tag_write_valid   (tag_write_valid),
    .tag_write_state   (tag_write_state),
    .tag_write_grant   (tag_write_grant),
    .flush_request     (flush_request),
    .flush_running     (flush_running),
    .flush_start       (flush_start),
    .flush_command     (flush_command)
  );

  ics_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_hit     (lookup_hit),
    .lookup_slot    (lookup_slot),
    .step_current   (step_current),
    .step_shift     (step_shift),
    .sv_start       (sv_start),
    .sv_slot        (sv_slot),
    .sv_shift       (sv_shift),
    .sv_current     (sv_current),
    .return_valid   (rs_valid[0]),
    .return_hit     (return_hit),
    .refill_valid   (refill_valid),
    .refill_bank    (refill_bank),
    .refill_address (refill_address),
    .refill_data    (refill_data),
    .rf_valid       (rf_valid),
    .rf_bank        (rf_bank),
    .rf_addr        (rf_addr),
    .rf_data        (rf_data)
  );

  ics_collect u_collect (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rs_valid         (rs_valid),
    .rs_voltage       (rs_voltage),
    .return_hit       (return_hit),
    .step_accept      (step_accept),
    .input_open       (me_ready),
    .solves_in_flight (solves_in_flight),
    .ob_valid         (ob_valid),
    .ob_ready         (ob_ready),
    .ob_voltage       (ob_voltage),
    .ob_hit           (ob_hit),
    .ob_pop           (ob_pop)
  );

  gj_engine u_engine (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .miss_valid          (miss_valid),
    .miss_state          (miss_state),
    .miss_set            (miss_set),
    .miss_way            (miss_way),
    .tag_write_request   (tag_write_request),
    .tag_write_set       (tag_write_set),
    .tag_write_way       (tag_write_way),
    .tag_write_valid     (tag_write_valid),
    .tag_write_state     (tag_write_state),
    .tag_write_grant     (tag_write_grant),
    .flush_start         (flush_start),
    .flush_command       (flush_command),
    .fallback_request    (fallback_request),
    .clear_status        (clear_status),
    .stamp_write_request (stamp_write_request),
    .stamp_write_address (stamp_write_address),
    .stamp_write_data    (stamp_write_data),
    .stamp_write_grant   (stamp_write_grant),
    .solves_in_flight    (solves_in_flight),
    .hold_input          (hold_input),
    .fallback_ready      (fallback_ready),
    .refill_valid        (refill_valid),
    .refill_bank         (refill_bank),
    .refill_address      (refill_address),
    .refill_data         (refill_data),
    .busy                (engine_busy),
    .fallback_pending    (fallback_pending),
    .stamps_changed      (stamps_changed),
    .pivot_fault         (pivot_fault),
    .rebuild_done        (rebuild_done)
  );

  // The core reset pin seen on ring_clk: asserted at once, released after two
  // ring_clk edges. The mailbox counts it as busy.
  ics_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_ring_n)
  );

  ics_ring_top u_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_reset_n),
    .ring_in             (ring_in),
    .ring_capture        (ring_capture),
    .ring_update         (ring_update),
    .segment_out         (ring_chain[0]),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .core_reset_ring_n   (core_reset_ring_n),
    .hit_event           (lookup_valid & lookup_hit),
    .miss_event          (lookup_valid & ~lookup_hit),
    .rebuild_event       (rebuild_done),
    .engine_busy         (engine_busy),
    .fallback_ready      (fallback_ready),
    .flush_running       (flush_running),
    .stamps_changed      (stamps_changed),
    .fallback_pending    (fallback_pending),
    .pivot_fault         (pivot_fault),
    .stamp_write_request (stamp_write_request),
    .stamp_write_address (stamp_write_address),
    .stamp_write_data    (stamp_write_data),
    .stamp_write_grant   (stamp_write_grant),
    .output_shift        (output_shift),
    .flush_request       (flush_request),
    .fallback_request    (fallback_request),
    .clear_status        (clear_status)
  );

  // Partitions
  solve_part u_part0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sv_start     (sv_start),
    .sv_slot      (sv_slot),
    .sv_shift     (sv_shift),
    .sv_current   (sv_current),
    .rs_valid     (rs_valid[0]),
    .rs_voltage   (rs_voltage[0*RETURN_W +: RETURN_W]),
    .rf_valid     (rf_valid[0]),
    .rf_bank      (rf_bank),
    .rf_addr      (rf_addr),
    .rf_data      (rf_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .ring_in      (ring_chain[0]),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_chain[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      ({scan_in[6], scan_in[2]}),
    .scan_out     (part_scan_out[1:0])
  );

  solve_part u_part1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sv_start     (sv_start),
    .sv_slot      (sv_slot),
    .sv_shift     (sv_shift),
    .sv_current   (sv_current),
    .rs_valid     (rs_valid[1]),
    .rs_voltage   (rs_voltage[1*RETURN_W +: RETURN_W]),
    .rf_valid     (rf_valid[1]),
    .rf_bank      (rf_bank),
    .rf_addr      (rf_addr),
    .rf_data      (rf_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .ring_in      (ring_chain[1]),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_chain[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      ({part_scan_out[1], scan_in[3]}),
    .scan_out     (part_scan_out[3:2])
  );

  solve_part u_part2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sv_start     (sv_start),
    .sv_slot      (sv_slot),
    .sv_shift     (sv_shift),
    .sv_current   (sv_current),
    .rs_valid     (rs_valid[2]),
    .rs_voltage   (rs_voltage[2*RETURN_W +: RETURN_W]),
    .rf_valid     (rf_valid[2]),
    .rf_bank      (rf_bank),
    .rf_addr      (rf_addr),
    .rf_data      (rf_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .ring_in      (ring_chain[2]),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_chain[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      ({part_scan_out[3], scan_in[4]}),
    .scan_out     (part_scan_out[5:4])
  );

  solve_part u_part3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sv_start     (sv_start),
    .sv_slot      (sv_slot),
    .sv_shift     (sv_shift),
    .sv_current   (sv_current),
    .rs_valid     (rs_valid[3]),
    .rs_voltage   (rs_voltage[3*RETURN_W +: RETURN_W]),
    .rf_valid     (rf_valid[3]),
    .rf_bank      (rf_bank),
    .rf_addr      (rf_addr),
    .rf_data      (rf_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .ring_in      (ring_chain[3]),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_chain[4]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      ({part_scan_out[5], scan_in[5]}),
    .scan_out     (part_scan_out[7:6])
  );

  assign ring_out = ring_chain[PARTITIONS];

  // Scan chains 2 to 5 pass one partition's clk chain each. Chain 6 passes
  // the four partitions' ring_clk chains in turn, joined here, and then the
  // top's own ring_clk flops. The flow stitches the top's own flops and the
  // chain outputs by placement; until then the top's own chain inputs and
  // the partitions' chain outputs have no load.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_in[1:0], part_scan_out[7:6], part_scan_out[4], part_scan_out[2], part_scan_out[0]};

endmodule
