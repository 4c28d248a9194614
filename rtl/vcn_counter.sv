// Saturating 32-bit event counter.
module vcn_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        event_in,
  output logic [31:0] value
);

  always_ff @(posedge clk) begin
    if (rst) begin
      value <= '0;
    end else if (event_in && value != '1) begin
      value <= value + 32'd1;
    end
  end

endmodule
