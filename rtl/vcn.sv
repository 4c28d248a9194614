// Compaction and rebalancing network: shared control in the spine and eight bit-slice tiles.
module vcn
  import vcn_pkg::*;
(
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,

  // ISSUE PORTS
  input  logic          iss0_valid,
  output logic          iss0_ready,
  input  logic [31:0]   iss0_mask,
  input  logic [7:0]    iss0_tag,
  input  logic [2047:0] iss0_data,
  input  logic          iss1_valid,
  output logic          iss1_ready,
  input  logic [31:0]   iss1_mask,
  input  logic [7:0]    iss1_tag,
  input  logic [2047:0] iss1_data,

  // RETURN TO REGISTER FILE
  output logic          ret_valid,
  input  logic          ret_ready,
  output logic [31:0]   ret_mask,
  output logic [7:0]    ret_tag,
  output logic          ret_port,
  output logic [2047:0] ret_data,

  // LANES
  output logic [31:0]   lane_op_valid,
  input  logic [31:0]   lane_op_take,
  output logic [2047:0] lane_op_data_a,
  output logic [2047:0] lane_op_data_b,
  output logic          lane_grp_valid,
  output logic [31:0]   lane_grp_positions,
  input  logic          lane_res_valid,
  output logic          lane_res_ready,
  input  logic [2047:0] lane_res_data,

  // AXI4-LITE
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic [2:0]    s_axi_awprot,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  input  logic [2:0]    s_axi_arprot,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // TEST
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [71:0]   scan_in,
  output logic [71:0]   scan_out
);

  logic [BC_WIDTH-1:0] bcast_spine;
  logic [BC_WIDTH-1:0] bcast_link [8];          // bcast_out of each tile

  // SHARED CONTROL
  vcn_ctrl u_ctrl (
    .clk                (clk),
    .axi_clk            (axi_clk),
    .rst_n              (rst_n),
    .axi_rst_n          (axi_rst_n),
    .iss0_valid         (iss0_valid),
    .iss0_ready         (iss0_ready),
    .iss0_mask          (iss0_mask),
    .iss0_tag           (iss0_tag),
    .iss1_valid         (iss1_valid),
    .iss1_ready         (iss1_ready),
    .iss1_mask          (iss1_mask),
    .iss1_tag           (iss1_tag),
    .ret_valid          (ret_valid),
    .ret_ready          (ret_ready),
    .ret_mask           (ret_mask),
    .ret_tag            (ret_tag),
    .ret_port           (ret_port),
    .lane_op_valid      (lane_op_valid),
    .lane_op_take       (lane_op_take),
    .lane_grp_valid     (lane_grp_valid),
    .lane_grp_positions (lane_grp_positions),
    .lane_res_valid     (lane_res_valid),
    .lane_res_ready     (lane_res_ready),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awprot       (s_axi_awprot),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arprot       (s_axi_arprot),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .bcast_out          (bcast_spine),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[71:64]),
    .scan_out           (scan_out[71:64])
  );

  // BIT-SLICE TILES
  // Tile k carries byte k of every element. Tiles 0 to 3 chain the broadcast
  // westward from the spine and tiles 4 to 7 eastward, so tiles 3 and 7 leave
  // their broadcast outputs open.
  for (genvar k = 0; k < 8; k++) begin : g_tile
    logic [255:0] tile_iss0;
    logic [255:0] tile_iss1;
    logic [255:0] tile_ret;
    logic [255:0] tile_op_a;
    logic [255:0] tile_op_b;
    logic [255:0] tile_res;
    logic [BC_WIDTH-1:0] tile_bcast_in;

    for (genvar e = 0; e < ELEMENTS; e++) begin : g_byte
      assign tile_iss0[8*e +: 8] = iss0_data[64*e + 8*k +: 8];
      assign tile_iss1[8*e +: 8] = iss1_data[64*e + 8*k +: 8];
      assign tile_res[8*e +: 8] = lane_res_data[64*e + 8*k +: 8];
      assign ret_data[64*e + 8*k +: 8] = tile_ret[8*e +: 8];
      assign lane_op_data_a[64*e + 8*k +: 8] = tile_op_a[8*e +: 8];
      assign lane_op_data_b[64*e + 8*k +: 8] = tile_op_b[8*e +: 8];
    end

    if (k == 0 || k == 4) begin : g_first
      assign tile_bcast_in = bcast_spine;
    end else begin : g_next
      assign tile_bcast_in = bcast_link[k-1];
    end
  end

  vcn_tile u_tile0 (.clk(clk), .iss0_data(g_tile[0].tile_iss0), .iss1_data(g_tile[0].tile_iss1), .ret_data(g_tile[0].tile_ret), .lane_op_data_a(g_tile[0].tile_op_a), .lane_op_data_b(g_tile[0].tile_op_b), .lane_res_data(g_tile[0].tile_res), .bcast_in(g_tile[0].tile_bcast_in), .bcast_out(bcast_link[0]), .scan_en(scan_en), .scan_in(scan_in[7:0]), .scan_out(scan_out[7:0]));
  vcn_tile u_tile1 (.clk(clk), .iss0_data(g_tile[1].tile_iss0), .iss1_data(g_tile[1].tile_iss1), .ret_data(g_tile[1].tile_ret), .lane_op_data_a(g_tile[1].tile_op_a), .lane_op_data_b(g_tile[1].tile_op_b), .lane_res_data(g_tile[1].tile_res), .bcast_in(g_tile[1].tile_bcast_in), .bcast_out(bcast_link[1]), .scan_en(scan_en), .scan_in(scan_in[15:8]), .scan_out(scan_out[15:8]));
  vcn_tile u_tile2 (.clk(clk), .iss0_data(g_tile[2].tile_iss0), .iss1_data(g_tile[2].tile_iss1), .ret_data(g_tile[2].tile_ret), .lane_op_data_a(g_tile[2].tile_op_a), .lane_op_data_b(g_tile[2].tile_op_b), .lane_res_data(g_tile[2].tile_res), .bcast_in(g_tile[2].tile_bcast_in), .bcast_out(bcast_link[2]), .scan_en(scan_en), .scan_in(scan_in[23:16]), .scan_out(scan_out[23:16]));
  vcn_tile u_tile3 (.clk(clk), .iss0_data(g_tile[3].tile_iss0), .iss1_data(g_tile[3].tile_iss1), .ret_data(g_tile[3].tile_ret), .lane_op_data_a(g_tile[3].tile_op_a), .lane_op_data_b(g_tile[3].tile_op_b), .lane_res_data(g_tile[3].tile_res), .bcast_in(g_tile[3].tile_bcast_in), .bcast_out(bcast_link[3]), .scan_en(scan_en), .scan_in(scan_in[31:24]), .scan_out(scan_out[31:24]));
  vcn_tile u_tile4 (.clk(clk), .iss0_data(g_tile[4].tile_iss0), .iss1_data(g_tile[4].tile_iss1), .ret_data(g_tile[4].tile_ret), .lane_op_data_a(g_tile[4].tile_op_a), .lane_op_data_b(g_tile[4].tile_op_b), .lane_res_data(g_tile[4].tile_res), .bcast_in(g_tile[4].tile_bcast_in), .bcast_out(bcast_link[4]), .scan_en(scan_en), .scan_in(scan_in[39:32]), .scan_out(scan_out[39:32]));
  vcn_tile u_tile5 (.clk(clk), .iss0_data(g_tile[5].tile_iss0), .iss1_data(g_tile[5].tile_iss1), .ret_data(g_tile[5].tile_ret), .lane_op_data_a(g_tile[5].tile_op_a), .lane_op_data_b(g_tile[5].tile_op_b), .lane_res_data(g_tile[5].tile_res), .bcast_in(g_tile[5].tile_bcast_in), .bcast_out(bcast_link[5]), .scan_en(scan_en), .scan_in(scan_in[47:40]), .scan_out(scan_out[47:40]));
  vcn_tile u_tile6 (.clk(clk), .iss0_data(g_tile[6].tile_iss0), .iss1_data(g_tile[6].tile_iss1), .ret_data(g_tile[6].tile_ret), .lane_op_data_a(g_tile[6].tile_op_a), .lane_op_data_b(g_tile[6].tile_op_b), .lane_res_data(g_tile[6].tile_res), .bcast_in(g_tile[6].tile_bcast_in), .bcast_out(bcast_link[6]), .scan_en(scan_en), .scan_in(scan_in[55:48]), .scan_out(scan_out[55:48]));
  vcn_tile u_tile7 (.clk(clk), .iss0_data(g_tile[7].tile_iss0), .iss1_data(g_tile[7].tile_iss1), .ret_data(g_tile[7].tile_ret), .lane_op_data_a(g_tile[7].tile_op_a), .lane_op_data_b(g_tile[7].tile_op_b), .lane_res_data(g_tile[7].tile_res), .bcast_in(g_tile[7].tile_bcast_in), .bcast_out(bcast_link[7]), .scan_en(scan_en), .scan_in(scan_in[63:56]), .scan_out(scan_out[63:56]));

endmodule
