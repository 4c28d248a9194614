// Saturating 32-bit event counter.
module vcn_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        event_in,
  output logic [31:0] value
);

  // The event is registered before the increment, so that a late input (an
  // issue valid) never starts the carry chain. The count of the previous
  // cycle is added on the way out, and the value read still includes every
  // event up to the cycle before the read.
  logic        counted;
  logic [31:0] total;

  assign value = (counted && total != '1) ? total + 32'd1 : total;

  always_ff @(posedge clk) begin
    if (rst) begin
      counted <= 1'b0;
      total <= '0;
    end else begin
      counted <= event_in;
      total <= value;
    end
  end

endmodule
