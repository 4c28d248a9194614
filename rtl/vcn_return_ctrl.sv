// Return sequencing: settings run ahead from the tag FIFO, lane result handshake and the return port.
module vcn_return_ctrl
  import vcn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    allow,

  input  logic                    gen_available,
  output logic                    gen_read,
  input  logic [ELEMENTS-1:0]     gen_mask,
  input  logic [POS_BITS-1:0]     gen_offset,

  output logic                    out_read,
  input  logic [ELEMENTS-1:0]     out_mask,
  input  logic [7:0]              out_tag,
  input  logic                    out_port,
  output logic                    release_head,

  input  logic                    lane_res_valid,
  output logic                    lane_res_ready,

  output logic                    ret_valid,
  input  logic                    ret_ready,
  output logic [ELEMENTS-1:0]     ret_mask,
  output logic [7:0]              ret_tag,
  output logic                    ret_port,

  output logic                    ret_move,
  output logic [SETTING_BITS-1:0] ret_settings,
  output logic [ELEMENTS-1:0]     ret_beat_mask
);

  // STATE
  // The next beat runs through three registers before the broadcast: the
  // FIFO read, the prefix counts (two slots) and the settings. beat_* is the
  // broadcast stage, and r0..r2 with ret_valid follow the tiles' four return
  // registers.
  logic read_valid;
  logic [ELEMENTS-1:0] read_mask;
  logic [POS_BITS-1:0] read_offset;
  logic [1:0] staged_valid;
  logic write_slot;
  logic read_slot;
  logic beat_valid;
  logic beat_zero;
  logic [2:0] stage_valid;
  logic ready_q;
  logic ret_ready_q;

  logic [ELEMENTS-1:0] staged_mask;
  logic [POS_BITS:0]   staged_total;

  // BEAT ENTRY
  // A beat enters the tiles' R0 either from a lane transfer or, for a group
  // with no active element, as an inserted beat with an all-zero mask. Both
  // need the return stages to move in this cycle.
  //
  // The lane handshake arrives late in the cycle. Only the broadcast stage
  // follows it. The count slots fill from registered state, and two slots
  // are enough to refill the broadcast every cycle.
  logic insert_zero;
  logic lane_transfer;
  logic enter;
  logic beat_load;
  logic count_write;
  logic [1:0] count_load;
  logic [1:0] read_select;

  assign lane_res_ready = ready_q && allow;
  assign lane_transfer = lane_res_valid && lane_res_ready;
  assign insert_zero = beat_valid && beat_zero && ret_move;
  assign enter = insert_zero || lane_transfer;
  assign beat_load = staged_valid[read_slot] && (!beat_valid || enter);
  assign count_write = read_valid && !staged_valid[write_slot];
  assign count_load = count_write ? (write_slot ? 2'b10 : 2'b01) : 2'b00;
  assign read_select = read_slot ? 2'b10 : 2'b01;
  assign gen_read = gen_available && (!read_valid || count_write);

  // RETURN SETTINGS
  vcn_settings #(
    .SLOTS (2)
  ) u_settings (
    .clk           (clk),
    .rst           (rst),
    .count_load    (count_load),
    .set_select    (read_select),
    .set_load      (beat_load),
    .mask          (read_mask),
    .offset        (read_offset),
    .staged_mask   (staged_mask),
    .staged_total  (staged_total),
    .staged_offset (),
    .settings      (ret_settings)
  );

  always_ff @(posedge clk) begin
    if (gen_read) begin
      read_mask <= gen_mask;
      read_offset <= gen_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_beat_mask <= '0;
    end else if (beat_load) begin
      ret_beat_mask <= staged_mask;
    end
  end

  // RETURN PORT
  // ret_ready is registered, so the spine knows one cycle ahead whether the
  // beat on the port will be taken and can move or hold every return stage.
  logic taken;
  logic ret_valid_next;
  logic ret_move_next;
  logic beat_valid_next;
  logic beat_zero_next;

  assign taken = ret_valid && ret_ready_q;
  assign release_head = taken;
  assign out_read = ret_move && stage_valid[2];
  assign ret_valid_next = ret_move ? stage_valid[2] : ret_valid;
  assign ret_move_next = !ret_valid_next || ret_ready;
  assign beat_valid_next = beat_load || (beat_valid && !enter);
  assign beat_zero_next = beat_load ? staged_total == '0 : beat_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      staged_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      beat_valid <= 1'b0;
      beat_zero <= 1'b0;
      stage_valid <= '0;
      ret_valid <= 1'b0;
      ret_move <= 1'b1;
      ready_q <= 1'b0;
      ret_ready_q <= 1'b0;
    end else begin
      read_valid <= gen_read || (read_valid && !count_write);
      staged_valid <= (staged_valid & ~(beat_load ? read_select : 2'b00)) | count_load;
      write_slot <= write_slot ^ count_write;
      read_slot <= read_slot ^ beat_load;
      beat_valid <= beat_valid_next;
      beat_zero <= beat_zero_next;
      if (ret_move) begin
        stage_valid <= {stage_valid[1:0], enter};
      end
      ret_valid <= ret_valid_next;
      ret_move <= ret_move_next;
      ready_q <= ret_move_next && beat_valid_next && !beat_zero_next;
      ret_ready_q <= ret_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_mask <= '0;
      ret_tag <= '0;
      ret_port <= 1'b0;
    end else if (out_read) begin
      ret_mask <= out_mask;
      ret_tag <= out_tag;
      ret_port <= out_port;
    end
  end

endmodule
