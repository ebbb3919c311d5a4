// Coefficient bank with its data register and refill write port
module part_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic [8:0]  read_address,
  input  logic        refill,
  input  logic [8:0]  refill_address,
  input  logic [63:0] refill_data,
  output logic        refill_taken,
  output logic [63:0] word
);

  logic read_done;
  logic word_clk;
  logic [63:0] read_data;

  // Reads have the port, a refill takes the next free cycle
  assign refill_taken = refill && !read;

  ics_sram_512x64 sram (
    .clk(clk),
    .select(read || refill),
    .write(refill_taken),
    .address(read ? read_address : refill_address),
    .write_data(refill_data),
    .read_data(read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  // Data register, loaded straight from the macro after each read
  ics_clock_gate word_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_data;
  end

endmodule
