// The four partition returns are registered on rs_valid and moved in the next
// cycle into the output buffer, a ring of OUT_DEPTH entries read in order.
// Credits give every solve in flight its own entry, so a return always finds
// one free. We also count the solves between acceptance and return, which the
// engine waits on before a fallback build.
module ics_collect
  import ics_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [PARTITIONS-1:0]    rs_valid,
  input  logic [NODES*VOLT_W-1:0]  rs_voltage,
  input  logic                     return_hit,

  input  logic                     step_accept,
  input  logic                     input_open,
  output logic                     solves_in_flight,

  output logic                     ob_valid,
  input  logic                     ob_ready,
  output logic [NODES*VOLT_W-1:0]  ob_voltage,
  output logic                     ob_hit,
  output logic                     ob_pop
);

  localparam int RETURN_W = ROWS_PER_PART * VOLT_W;
  localparam int POINTER_W = $clog2(OUT_DEPTH);
  localparam int COUNT_W = $clog2(OUT_DEPTH + 1);

  logic [NODES*VOLT_W-1:0] return_voltage;
  logic                    return_valid;
  logic                    return_hit_held;
  logic [NODES*VOLT_W-1:0] buffer_voltage [OUT_DEPTH];
  logic [OUT_DEPTH-1:0]    buffer_hit;
  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    read_pointer;
  logic [COUNT_W-1:0]      buffer_count;
  logic [COUNT_W-1:0]      buffer_next;
  logic [COUNT_W-1:0]      flight_count;

  // Return registers, one clock gate per partition
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_return
    logic                return_clk;
    logic [RETURN_W-1:0] held_voltage;

    ics_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (rs_valid[part]),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      held_voltage <= rs_voltage[part*RETURN_W +: RETURN_W];
    end

    assign return_voltage[part*RETURN_W +: RETURN_W] = held_voltage;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_hit_held <= 1'b0;
    end else begin
      return_valid <= rs_valid[0];
      if (rs_valid[0]) begin
        return_hit_held <= return_hit;
      end
    end
  end

  // Output buffer entries
  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : g_entry
    logic                    entry_write;
    logic                    entry_clk;
    logic [NODES*VOLT_W-1:0] held_voltage;

    assign entry_write = return_valid & (write_pointer == POINTER_W'(entry));

    ics_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_voltage <= return_voltage;
    end

    assign buffer_voltage[entry] = held_voltage;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_hit[entry] <= 1'b0;
      end else if (entry_write) begin
        buffer_hit[entry] <= return_hit_held;
      end
    end
  end

  // Buffer pointers and ob_valid
  assign ob_pop = ob_valid & ob_ready;

  always_comb begin
    buffer_next = buffer_count;
    if (return_valid) begin
      buffer_next = buffer_next + 1'b1;
    end
    if (ob_pop) begin
      buffer_next = buffer_next - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      ob_valid <= 1'b0;
    end else begin
      if (return_valid) begin
        write_pointer <= (write_pointer == POINTER_W'(OUT_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (ob_pop) begin
        read_pointer <= (read_pointer == POINTER_W'(OUT_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      buffer_count <= buffer_next;
      ob_valid <= (buffer_next != '0);
    end
  end

  assign ob_voltage = buffer_voltage[read_pointer];
  assign ob_hit = buffer_hit[read_pointer];

  // Solves between acceptance and return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= '0;
    end else begin
      case ({step_accept, rs_valid[0]})
        2'b10: flight_count <= flight_count + 1'b1;
        2'b01: flight_count <= flight_count - 1'b1;
        default: flight_count <= flight_count;
      endcase
    end
  end

  // A step may still be taken while me_ready is high, so that counts too
  assign solves_in_flight = input_open | (flight_count != '0);

endmodule
