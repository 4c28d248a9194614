// Issue port arbiter with registered readies.
module vcn_arbiter (
  input  logic clk,
  input  logic rst,
  input  logic allow,
  input  logic block,
  input  logic port0_first,
  input  logic hold_next,
  input  logic full_next,

  input  logic iss0_valid,
  output logic iss0_ready,
  input  logic iss1_valid,
  output logic iss1_ready,

  output logic accept0,
  output logic accept1,
  output logic select,
  output logic fifo_blocked
);

  logic ready0;
  logic ready1;
  logic priority1;

  // The readies are gated by the core reset at once and by a copy of the AXI
  // reset registered on clk, so that no transfer completes on the edge where
  // a core reset begins and the AXI reset stops them only at a clk edge.
  assign iss0_ready = ready0 && allow;
  assign iss1_ready = ready1 && allow;
  assign accept0 = iss0_valid && iss0_ready;
  assign accept1 = iss1_valid && iss1_ready;

  // DECISION FOR THE NEXT CYCLE
  // Priority passes to the other port after every transfer. A port whose
  // valid is low now is skipped.
  logic priority_now;
  logic grant0;
  logic grant1;
  logic open_next;

  assign priority_now = port0_first ? 1'b0 : (accept0 || accept1) ? accept0 : priority1;
  assign grant0 = iss0_valid && (!iss1_valid || !priority_now);
  assign grant1 = iss1_valid && (!iss0_valid || priority_now);
  assign open_next = !block && !hold_next && !full_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready0 <= 1'b0;
      ready1 <= 1'b0;
      select <= 1'b0;
      priority1 <= 1'b0;
      fifo_blocked <= 1'b0;
    end else begin
      ready0 <= grant0 && open_next;
      ready1 <= grant1 && open_next;
      if (open_next && (grant0 || grant1)) begin
        select <= grant1;
      end
      if (accept0 || accept1) begin
        priority1 <= accept0;
      end
      fifo_blocked <= (iss0_valid || iss1_valid) && !block && !hold_next && full_next;
    end
  end

endmodule
