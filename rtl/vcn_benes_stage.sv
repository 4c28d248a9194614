// One Benes stage: sixteen two-way switches over the 32 positions.
module vcn_benes_stage
  import vcn_pkg::*;
#(
  parameter int STAGE = 1,                      // 1 to 9
  parameter int WIDTH = 8                       // bits per position
) (
  input  logic [ELEMENTS*WIDTH-1:0] data_in,
  input  logic [SWITCHES-1:0]       exchange,
  output logic [ELEMENTS*WIDTH-1:0] data_out
);

  localparam int DISTANCE = (STAGE <= 5) ? (1 << (STAGE - 1)) : (1 << (STAGES - STAGE));

  for (genvar i = 0; i < SWITCHES; i++) begin : g_switch
    localparam int LOW = (i / DISTANCE) * 2 * DISTANCE + (i % DISTANCE);
    localparam int HIGH = LOW + DISTANCE;

    assign data_out[WIDTH*LOW +: WIDTH] = exchange[i] ? data_in[WIDTH*HIGH +: WIDTH] : data_in[WIDTH*LOW +: WIDTH];
    assign data_out[WIDTH*HIGH +: WIDTH] = exchange[i] ? data_in[WIDTH*LOW +: WIDTH] : data_in[WIDTH*HIGH +: WIDTH];
  end

endmodule
