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

  // RESETS
  // Each synchronizer output gates its own domain's readies directly. The
  // core reset reaches the tiles two register stages later, and the issue
  // readies wait for the first of those stages, so the first transfer meets
  // running tiles.
  logic core_rst_n;
  logic axi_rst_sync_n;
  logic core_rst;
  logic axi_rst;
  logic rst_delay;
  logic bc_rst;

  vcn_sync_reset u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  vcn_sync_reset u_axi_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_sync_n)
  );

  // The AXI readies see the core reset through a synchronizer of their own.
  // Released by the core synchronizer instead, a ready would leave on a clk
  // edge between two axi_clk edges and have 67 ps to reach its pin.
  logic core_rst_axi_n;

  vcn_sync_reset u_core_axi_sync (
    .clk       (axi_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_axi_n)
  );

  assign core_rst = !core_rst_n;
  assign axi_rst = !axi_rst_sync_n;

  always_ff @(posedge clk) begin
    rst_delay <= core_rst;
    bc_rst <= rst_delay;
  end

  // The other domain's reset holds a side's readies only from an edge of the
  // side's own clock. Gated by that reset without a clock, a ready and the
  // registers behind it would see its fall at different times in the cycle
  // and split a transfer.
  logic axi_rst_clk;     // AXI reset registered on clk
  logic core_rst_axi;    // core reset registered on axi_clk

  always_ff @(posedge clk) begin
    axi_rst_clk <= axi_rst;
  end

  always_ff @(posedge axi_clk) begin
    core_rst_axi <= !core_rst_axi_n;
  end

  // POLICY AND COUNTERS
  logic        rotate;
  logic        port0_first;
  logic [31:0] groups_port0;
  logic [31:0] groups_port1;
  logic [31:0] stall_staging;
  logic [31:0] stall_tag_fifo;

  vcn_axi_slave u_axi (
    .clk            (axi_clk),
    .rst            (axi_rst),
    .allow          (axi_rst_sync_n && !core_rst_axi),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .groups_port0   (groups_port0),
    .groups_port1   (groups_port1),
    .stall_staging  (stall_staging),
    .stall_tag_fifo (stall_tag_fifo),
    .rotate         (rotate),
    .port0_first    (port0_first)
  );

  // ISSUE ARBITRATION
  logic accept0;
  logic accept1;
  logic select;
  logic fifo_blocked;
  logic hold;
  logic hold_next;
  logic fifo_full_next;

  vcn_arbiter u_arbiter (
    .clk          (clk),
    .rst          (core_rst),
    .allow        (core_rst_n && !axi_rst_clk),
    .block        (rst_delay || axi_rst_clk),
    .port0_first  (port0_first),
    .hold_next    (hold_next),
    .full_next    (fifo_full_next),
    .iss0_valid   (iss0_valid),
    .iss0_ready   (iss0_ready),
    .iss1_valid   (iss1_valid),
    .iss1_ready   (iss1_ready),
    .accept0      (accept0),
    .accept1      (accept1),
    .select       (select),
    .fifo_blocked (fifo_blocked)
  );

  // F1: MASK, TAG AND PORT
  logic                f1_valid;
  logic [ELEMENTS-1:0] f1_mask;
  logic [7:0]          f1_tag;
  logic                f1_port;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      f1_valid <= 1'b0;
    end else if (!hold) begin
      f1_valid <= accept0 || accept1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept0 || accept1) begin
      f1_mask <= select ? iss1_mask : iss0_mask;
      f1_tag <= select ? iss1_tag : iss0_tag;
      f1_port <= select;
    end
  end

  // ROTATION OFFSET
  // The running offset register lags by the group in F2: it is advanced when
  // that group leaves F2, and the F1 group adds the F2 group's count itself.
  // This keeps the popcount of the F1 mask off the offset path.
  logic                f1_leave;
  logic                f2_valid;
  logic                f2_rotate;
  logic                f2_leave;
  logic [POS_BITS-1:0] running_offset;
  logic [POS_BITS-1:0] f2_advance;
  logic [POS_BITS-1:0] f1_offset;
  logic [POS_BITS:0]   f2_total;
  logic [POS_BITS-1:0] f2_offset;

  assign f1_leave = f1_valid && !hold;
  assign f2_leave = f2_valid && !hold;
  assign f2_advance = (f2_valid && f2_rotate) ? f2_total[POS_BITS-1:0] : '0;
  assign f1_offset = rotate ? running_offset + f2_advance : '0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      f2_valid <= 1'b0;
      f2_rotate <= 1'b0;
      running_offset <= '0;
    end else begin
      if (!hold) begin
        f2_valid <= f1_valid;
      end
      if (f1_leave) begin
        f2_rotate <= rotate;
      end
      if (f2_leave) begin
        running_offset <= running_offset + f2_advance;
      end
    end
  end

  // F2 AND F3: FORWARD SETTINGS
  logic [SETTING_BITS-1:0] fwd_settings;

  vcn_settings u_fwd_settings (
    .clk           (clk),
    .rst           (core_rst),
    .count_load    (f1_leave),
    .set_select    (1'b1),
    .set_load      (f2_leave),
    .mask          (f1_mask),
    .offset        (f1_offset),
    .staged_mask   (),
    .staged_total  (f2_total),
    .staged_offset (f2_offset),
    .settings      (fwd_settings)
  );

  // TARGET SET
  // k positions from the group's offset upwards, modulo 32.
  logic [ELEMENTS-1:0] f2_span;
  logic [ELEMENTS-1:0] f2_targets;

  for (genvar j = 0; j < ELEMENTS; j++) begin : g_span
    assign f2_span[j] = (POS_BITS+1)'(j) < f2_total;
  end

  assign f2_targets = (f2_span << f2_offset) | (f2_span >> (ELEMENTS - 32'(f2_offset)));

  // F3 TO F7: TARGETS CARRIED
  logic                f_valid [3:7];
  logic [ELEMENTS-1:0] f_targets [3:7];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int n = 3; n <= 7; n++) begin
        f_valid[n] <= 1'b0;
        f_targets[n] <= '0;
      end
    end else if (!hold) begin
      f_valid[3] <= f2_valid;
      f_targets[3] <= f2_targets;
      for (int n = 4; n <= 7; n++) begin
        f_valid[n] <= f_valid[n-1];
        f_targets[n] <= f_targets[n-1];
      end
    end
  end

  // F7: WRITE GRANT AND LANE OPERANDS
  logic [ELEMENTS-1:0] write;
  logic [ELEMENTS-1:0] take;

  vcn_grant u_grant (
    .clk                (clk),
    .rst                (core_rst),
    .f6_valid           (f_valid[6]),
    .f6_targets         (f_targets[6]),
    .f7_valid           (f_valid[7]),
    .f7_targets         (f_targets[7]),
    .lane_op_take       (lane_op_take),
    .lane_op_valid      (lane_op_valid),
    .lane_grp_valid     (lane_grp_valid),
    .lane_grp_positions (lane_grp_positions),
    .hold               (hold),
    .hold_next          (hold_next),
    .write              (write),
    .take               (take)
  );

  // TAG FIFO
  logic                release_head;
  logic                gen_available;
  logic                gen_read;
  logic [ELEMENTS-1:0] gen_mask;
  logic [POS_BITS-1:0] gen_offset;
  logic                out_read;
  logic [ELEMENTS-1:0] out_mask;
  logic [7:0]          out_tag;
  logic                out_port;

  vcn_tag_fifo u_tag_fifo (
    .clk           (clk),
    .rst           (core_rst),
    .allocate      (accept0 || accept1),
    .release_head  (release_head),
    .full_next     (fifo_full_next),
    .write         (f1_leave),
    .write_mask    (f1_mask),
    .write_offset  (f1_offset),
    .write_tag     (f1_tag),
    .write_port    (f1_port),
    .gen_available (gen_available),
    .gen_read      (gen_read),
    .gen_mask      (gen_mask),
    .gen_offset    (gen_offset),
    .out_read      (out_read),
    .out_mask      (out_mask),
    .out_tag       (out_tag),
    .out_port      (out_port)
  );

  // RETURN
  logic                    ret_move;
  logic [SETTING_BITS-1:0] ret_settings;
  logic [ELEMENTS-1:0]     ret_beat_mask;

  vcn_return_ctrl u_return (
    .clk            (clk),
    .rst            (core_rst),
    .allow          (core_rst_n),
    .gen_available  (gen_available),
    .gen_read       (gen_read),
    .gen_mask       (gen_mask),
    .gen_offset     (gen_offset),
    .out_read       (out_read),
    .out_mask       (out_mask),
    .out_tag        (out_tag),
    .out_port       (out_port),
    .release_head   (release_head),
    .lane_res_valid (lane_res_valid),
    .lane_res_ready (lane_res_ready),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_mask       (ret_mask),
    .ret_tag        (ret_tag),
    .ret_port       (ret_port),
    .ret_move       (ret_move),
    .ret_settings   (ret_settings),
    .ret_beat_mask  (ret_beat_mask)
  );

  // COUNTERS
  // The counters clear from the broadcast stage, at the third clk edge after
  // rst_n falls, so that a read which the AXI side still accepts after the
  // fall returns the counts from before it.
  vcn_counter u_groups_port0 (
    .clk      (clk),
    .rst      (bc_rst),
    .event_in (accept0),
    .value    (groups_port0)
  );

  vcn_counter u_groups_port1 (
    .clk      (clk),
    .rst      (bc_rst),
    .event_in (accept1),
    .value    (groups_port1)
  );

  vcn_counter u_stall_staging (
    .clk      (clk),
    .rst      (bc_rst),
    .event_in (hold),
    .value    (stall_staging)
  );

  vcn_counter u_stall_tag_fifo (
    .clk      (clk),
    .rst      (bc_rst),
    .event_in (fifo_blocked && (iss0_valid || iss1_valid) && !axi_rst_clk),
    .value    (stall_tag_fifo)
  );

  // BROADCAST
  assign bcast_out[BC_FWD_SET +: SETTING_BITS] = fwd_settings;
  assign bcast_out[BC_RET_SET +: SETTING_BITS] = ret_settings;
  assign bcast_out[BC_RET_MASK +: ELEMENTS] = ret_beat_mask;
  assign bcast_out[BC_WRITE +: ELEMENTS] = write;
  assign bcast_out[BC_TAKE +: ELEMENTS] = take;
  assign bcast_out[BC_HOLD] = hold;
  assign bcast_out[BC_SEL] = select;
  assign bcast_out[BC_RET_MOVE] = ret_move;
  assign bcast_out[BC_RST] = bc_rst;

  // SCAN
  // The chains are stitched in the flow.
  assign scan_out = '0;

endmodule
