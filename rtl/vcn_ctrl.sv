// Shared control in the spine: arbitration, settings, write grant, tag FIFO, return control and AXI4-Lite.
module vcn_ctrl
  import vcn_pkg::*;
(
  input  logic                clk,
  input  logic                axi_clk,
  input  logic                rst_n,
  input  logic                axi_rst_n,

  input  logic                iss0_valid,
  output logic                iss0_ready,
  input  logic [31:0]         iss0_mask,
  input  logic [7:0]          iss0_tag,
  input  logic                iss1_valid,
  output logic                iss1_ready,
  input  logic [31:0]         iss1_mask,
  input  logic [7:0]          iss1_tag,

  output logic                ret_valid,
  input  logic                ret_ready,
  output logic [31:0]         ret_mask,
  output logic [7:0]          ret_tag,
  output logic                ret_port,

  output logic [31:0]         lane_op_valid,
  input  logic [31:0]         lane_op_take,
  output logic                lane_grp_valid,
  output logic [31:0]         lane_grp_positions,
  input  logic                lane_res_valid,
  output logic                lane_res_ready,

  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [11:0]         s_axi_awaddr,
  input  logic [2:0]          s_axi_awprot,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [11:0]         s_axi_araddr,
  input  logic [2:0]          s_axi_arprot,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,

  output logic [BC_WIDTH-1:0] bcast_out,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

endmodule
