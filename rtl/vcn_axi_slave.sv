// AXI4-Lite slave with the policy register and the read-only counters.
module vcn_axi_slave
  import vcn_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        allow,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic [31:0] groups_port0,
  input  logic [31:0] groups_port1,
  input  logic [31:0] stall_staging,
  input  logic [31:0] stall_tag_fifo,

  output logic        rotate,
  output logic        port0_first
);

  localparam logic [9:0] POLICY = 10'h000;
  localparam logic [9:0] GROUPS_PORT0 = 10'h001;
  localparam logic [9:0] GROUPS_PORT1 = 10'h002;
  localparam logic [9:0] STALL_STAGING = 10'h003;
  localparam logic [9:0] STALL_TAG_FIFO = 10'h004;
  localparam logic [9:0] PARAMS = 10'h005;

  logic aw_ready_q;
  logic w_ready_q;
  logic ar_ready_q;

  assign s_axi_awready = aw_ready_q && allow;
  assign s_axi_wready = w_ready_q && allow;
  assign s_axi_arready = ar_ready_q && allow;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // WRITE
  // Address and data are held until both have arrived. The write takes effect
  // on the edge that accepts the second of them, and B follows.
  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        aw_accept;
  logic        w_accept;
  logic        write_now;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign w_accept = s_axi_wvalid && s_axi_wready;
  assign write_now = (aw_held || aw_accept) && (w_held || w_accept);
  assign write_word = aw_held ? aw_word : s_axi_awaddr[11:2];
  assign write_data = w_held ? w_data : s_axi_wdata;
  assign write_strobe = w_held ? w_strobe : s_axi_wstrb;
  assign aw_held_next = (aw_held || aw_accept) && !write_now;
  assign w_held_next = (w_held || w_accept) && !write_now;
  assign bvalid_next = write_now || (s_axi_bvalid && !s_axi_bready);

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (w_accept) begin
      w_data <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      rotate <= 1'b1;
      port0_first <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_bvalid <= bvalid_next;
      aw_ready_q <= allow && !aw_held_next && !bvalid_next;
      w_ready_q <= allow && !w_held_next && !bvalid_next;
      if (write_now && write_word == POLICY && write_strobe[0]) begin
        rotate <= write_data[0];
        port0_first <= write_data[1];
      end
    end
  end

  // READ
  // The counters live in the clk domain and are sampled over the timed path,
  // because every axi_clk edge is also a clk edge.
  logic [31:0] read_data;
  logic        ar_accept;
  logic        rvalid_next;

  assign ar_accept = s_axi_arvalid && s_axi_arready;
  assign rvalid_next = ar_accept || (s_axi_rvalid && !s_axi_rready);

  always_comb begin
    case (s_axi_araddr[11:2])
      POLICY:         read_data = {30'd0, port0_first, rotate};
      GROUPS_PORT0:   read_data = groups_port0;
      GROUPS_PORT1:   read_data = groups_port1;
      STALL_STAGING:  read_data = stall_staging;
      STALL_TAG_FIFO: read_data = stall_tag_fifo;
      PARAMS:         read_data = {16'd0, 8'(TAG_FIFO_DEPTH), 4'd0, 4'(STAGE_DEPTH)};
      default:        read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_rvalid <= 1'b0;
      ar_ready_q <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      s_axi_rvalid <= rvalid_next;
      ar_ready_q <= allow && !rvalid_next;
      if (ar_accept) begin
        s_axi_rdata <= read_data;
      end
    end
  end

endmodule
