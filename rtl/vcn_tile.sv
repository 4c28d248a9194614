// One byte slice of every element through the forward network, staging banks and return network.
module vcn_tile
  import vcn_pkg::*;
(
  input  logic                clk,

  // NORTH EDGE
  input  logic [255:0]        iss0_data,
  input  logic [255:0]        iss1_data,
  output logic [255:0]        ret_data,

  // SOUTH EDGE
  output logic [255:0]        lane_op_data_a,
  output logic [255:0]        lane_op_data_b,
  input  logic [255:0]        lane_res_data,

  // BROADCAST, spine-facing edge in, far edge out
  input  logic [BC_WIDTH-1:0] bcast_in,
  output logic [BC_WIDTH-1:0] bcast_out,

  // TEST
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

endmodule
