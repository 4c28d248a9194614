// Staging bank of one position: a flop array with one write port and two read ports.
module vcn_stage_bank #(
  parameter int DEPTH = 4,                      // entries, 2 to 6
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,               // synchronous, pointers only
  input  logic             scan_en,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             take,

  output logic [WIDTH-1:0] read_data_a,         // head entry
  output logic [WIDTH-1:0] read_data_b          // entry after the head
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [WIDTH-1:0]        entries [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (take) begin
      read_pointer <= read_pointer_next;
    end
  end

  assign read_pointer_next = (read_pointer == LAST) ? '0 : read_pointer + 1'b1;

  // ENTRIES
  // Each entry row has its own clock gate instead of a load mux on every bit.
  // The gate costs less area than eight muxes, and a row that is not written
  // draws no clock power.
  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic             row_write;
    logic             clk_row;
    logic [WIDTH-1:0] row_data;

    assign row_write = write && write_pointer == POINTER_BITS'(n);

    vcn_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (clk_row)
    );

    always_ff @(posedge clk_row) begin
      row_data <= write_data;
    end

    assign entries[n] = row_data;
  end

  // READ PORTS
  assign read_data_a = entries[read_pointer];
  assign read_data_b = entries[read_pointer_next];

endmodule
