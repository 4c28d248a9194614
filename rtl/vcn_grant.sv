// Staging write grant, hold and lane operand handshake for every position.
module vcn_grant
  import vcn_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                f6_valid,
  input  logic [ELEMENTS-1:0] f6_targets,
  input  logic                f7_valid,
  input  logic [ELEMENTS-1:0] f7_targets,

  input  logic [ELEMENTS-1:0] lane_op_take,
  output logic [ELEMENTS-1:0] lane_op_valid,
  output logic                lane_grp_valid,
  output logic [ELEMENTS-1:0] lane_grp_positions,

  output logic                hold,
  output logic                hold_next,
  output logic [ELEMENTS-1:0] write,
  output logic [ELEMENTS-1:0] take
);

  localparam int COUNT_BITS = $clog2(STAGE_DEPTH + 1);

  // ENTRIES PER POSITION
  // pending counts the entries written and not yet transferred to the lane.
  // pending + write is the occupancy the next grant sees, so two registered
  // comparisons (room for one entry, room for two) keep the loop to one mux
  // per position ahead of the AND tree.
  logic [COUNT_BITS-1:0] pending [ELEMENTS];
  logic [COUNT_BITS-1:0] pending_next [ELEMENTS];
  logic [ELEMENTS-1:0]   room_one;
  logic [ELEMENTS-1:0]   room_two;
  logic [ELEMENTS-1:0]   transfer;
  logic [ELEMENTS-1:0]   free;

  assign transfer = lane_op_take & lane_op_valid;

  for (genvar p = 0; p < ELEMENTS; p++) begin : g_position
    assign pending_next[p] = pending[p] + COUNT_BITS'(write[p]) - COUNT_BITS'(transfer[p]);
    assign free[p] = write[p] ? room_two[p] : room_one[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        pending[p] <= '0;
        room_one[p] <= 1'b1;
        room_two[p] <= STAGE_DEPTH > 1;
        lane_op_valid[p] <= 1'b0;
      end else begin
        pending[p] <= pending_next[p];
        room_one[p] <= pending_next[p] < COUNT_BITS'(STAGE_DEPTH);
        room_two[p] <= pending_next[p] < COUNT_BITS'(STAGE_DEPTH - 1);
        lane_op_valid[p] <= pending_next[p] != '0;
      end
    end
  end

  // GRANT
  // The candidate is the group that stands at F7 in the next cycle: the F7
  // group itself while held, otherwise the F6 group.
  logic                candidate_valid;
  logic [ELEMENTS-1:0] candidate_targets;
  logic                fits;
  logic [ELEMENTS-1:0] write_next;

  assign candidate_valid = hold ? f7_valid : f6_valid;
  assign candidate_targets = hold ? f7_targets : f6_targets;
  assign fits = &(free | ~candidate_targets);
  assign write_next = (candidate_valid && fits) ? candidate_targets : '0;
  assign hold_next = candidate_valid && !fits;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      write <= '0;
      take <= '0;
      lane_grp_valid <= 1'b0;
      lane_grp_positions <= '0;
    end else begin
      hold <= hold_next;
      write <= write_next;
      take <= transfer;
      lane_grp_valid <= |write;
      lane_grp_positions <= write;
    end
  end

endmodule
