// Four-state check that no control output of the block is unknown after reset.
`timescale 1ns/1ps

module vcn_xprop_tb;

  localparam real PERIOD = 0.9375;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;

  // ISSUE PORTS
  logic          iss0_valid = 1'b0;
  logic          iss0_ready;
  logic [31:0]   iss0_mask = '0;
  logic [7:0]    iss0_tag = '0;
  logic [2047:0] iss0_data = '0;
  logic          iss1_valid = 1'b0;
  logic          iss1_ready;
  logic [31:0]   iss1_mask = '0;
  logic [7:0]    iss1_tag = '0;
  logic [2047:0] iss1_data = '0;

  // RETURN PORT
  logic          ret_valid;
  logic          ret_ready = 1'b0;
  logic [31:0]   ret_mask;
  logic [7:0]    ret_tag;
  logic          ret_port;
  logic [2047:0] ret_data;

  // LANES
  logic [31:0]   lane_op_valid;
  logic [31:0]   lane_op_take = '0;
  logic [2047:0] lane_op_data_a;
  logic [2047:0] lane_op_data_b;
  logic          lane_grp_valid;
  logic [31:0]   lane_grp_positions;
  logic          lane_res_valid = 1'b0;
  logic          lane_res_ready;
  logic [2047:0] lane_res_data = '0;

  // AXI4-LITE
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic [2:0]    s_axi_awprot = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic [2:0]    s_axi_arprot = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  // TEST
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [71:0]   scan_in = '0;
  logic [71:0]   scan_out;

  vcn dut (.*);

  // RUN STATE
  int  core_reset_cycles;
  int  axi_reset_cycles;
  bit  checking = 1'b0;
  bit  running = 1'b0;
  int  cycle = 0;
  int  unknown_samples = 0;
  int  accepted = 0;
  int  taken = 0;
  int  descriptors = 0;
  int  results = 0;
  int  returned = 0;
  int  axi_writes = 0;
  int  axi_reads = 0;
  int  results_owed = 0;

  always #(PERIOD / 2.0) begin
    clk = !clk;
    if (clk)
      axi_clk = !axi_clk;
  end

  function automatic logic [2047:0] random_wide();
    logic [2047:0] value;
    for (int i = 0; i < 64; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [31:0] sparse_mask();
    logic [31:0] mask;
    mask = '0;
    repeat ($urandom % 6)
      mask[$urandom % 32] = 1'b1;
    return mask;
  endfunction

  // UNKNOWN CONTROL OUTPUTS
  task automatic report(string name, string value);
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT)
      $display("XPROP unknown in cycle %0d at %0.3f ns: %s = %s", cycle, $realtime, name, value);
  endtask

  task automatic check_outputs();
    if ($isunknown(iss0_ready)) report("iss0_ready", $sformatf("%h", iss0_ready));
    if ($isunknown(iss1_ready)) report("iss1_ready", $sformatf("%h", iss1_ready));
    if ($isunknown(ret_valid)) report("ret_valid", $sformatf("%h", ret_valid));
    if ($isunknown(ret_mask)) report("ret_mask", $sformatf("%h", ret_mask));
    if ($isunknown(ret_tag)) report("ret_tag", $sformatf("%h", ret_tag));
    if ($isunknown(ret_port)) report("ret_port", $sformatf("%h", ret_port));
    if ($isunknown(lane_op_valid)) report("lane_op_valid", $sformatf("%h", lane_op_valid));
    if ($isunknown(lane_grp_valid)) report("lane_grp_valid", $sformatf("%h", lane_grp_valid));
    if ($isunknown(lane_grp_positions)) report("lane_grp_positions", $sformatf("%h", lane_grp_positions));
    if ($isunknown(lane_res_ready)) report("lane_res_ready", $sformatf("%h", lane_res_ready));
    if ($isunknown(s_axi_awready)) report("s_axi_awready", $sformatf("%h", s_axi_awready));
    if ($isunknown(s_axi_wready)) report("s_axi_wready", $sformatf("%h", s_axi_wready));
    if ($isunknown(s_axi_bvalid)) report("s_axi_bvalid", $sformatf("%h", s_axi_bvalid));
    if ($isunknown(s_axi_bresp)) report("s_axi_bresp", $sformatf("%h", s_axi_bresp));
    if ($isunknown(s_axi_arready)) report("s_axi_arready", $sformatf("%h", s_axi_arready));
    if ($isunknown(s_axi_rvalid)) report("s_axi_rvalid", $sformatf("%h", s_axi_rvalid));
    if ($isunknown(s_axi_rresp)) report("s_axi_rresp", $sformatf("%h", s_axi_rresp));
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) report("s_axi_rdata", $sformatf("%h", s_axi_rdata));
  endtask

  // Outputs are judged mid-cycle and again just before the next edge, so a
  // value that is unknown for only part of a cycle is still seen.
  always @(negedge clk)
    if (checking)
      check_outputs();

  always @(posedge clk) begin
    if (checking)
      check_outputs();
    if (running)
      cycle++;
  end

  // TRAFFIC
  bit  ret_ready_prev = 1'b0;

  always @(posedge clk) begin
    bit took [2];
    bit result_took;
    if (running) begin
      took[0] = iss0_valid && iss0_ready === 1'b1;
      took[1] = iss1_valid && iss1_ready === 1'b1;
      accepted += took[0] + took[1];
      for (int p = 0; p < 32; p++)
        if (lane_op_take[p] && lane_op_valid[p] === 1'b1)
          taken++;
      if (ret_valid === 1'b1 && ret_ready_prev)
        returned++;
      ret_ready_prev = ret_ready;
      result_took = lane_res_valid && lane_res_ready === 1'b1;
      if (result_took) begin
        results++;
        results_owed--;
      end
      if (lane_grp_valid === 1'b1) begin
        descriptors++;
        results_owed++;
      end

      #(PERIOD * 0.2);
      if (!iss0_valid || took[0]) begin
        iss0_valid = ($urandom % 100) < 30;
        iss0_mask = sparse_mask();
        iss0_tag = 8'($urandom);
        iss0_data = random_wide();
      end
      if (!iss1_valid || took[1]) begin
        iss1_valid = ($urandom % 100) < 30;
        iss1_mask = ($urandom % 4 == 0) ? 32'hFFFF_FFFF : sparse_mask();
        iss1_tag = 8'($urandom);
        iss1_data = random_wide();
      end
      lane_op_take = $urandom;
      ret_ready = ($urandom % 100) < 80;
      if (!lane_res_valid || result_took) begin
        lane_res_valid = results_owed > 0 && ($urandom % 100) < 60;
        lane_res_data = random_wide();
      end
    end
  end

  // AXI MASTER
  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit b_done;
    @(posedge axi_clk);
    #(PERIOD * 0.2);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    while (!b_done) begin
      @(posedge axi_clk);
      aw_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      w_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      b_done = s_axi_bvalid === 1'b1;
      #(PERIOD * 0.2);
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done;
    end
    s_axi_bready = 1'b0;
    axi_writes++;
  endtask

  task automatic axi_read(logic [11:0] addr);
    bit ar_done;
    bit r_done;
    @(posedge axi_clk);
    #(PERIOD * 0.2);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_rready = 1'b1;
    ar_done = 1'b0;
    r_done = 1'b0;
    while (!r_done) begin
      @(posedge axi_clk);
      ar_done |= s_axi_arvalid && s_axi_arready === 1'b1;
      r_done = s_axi_rvalid === 1'b1;
      #(PERIOD * 0.2);
      s_axi_arvalid = !ar_done;
    end
    s_axi_rready = 1'b0;
    axi_reads++;
  endtask

  initial begin
    wait (running);
    axi_read(12'h000);
    axi_write(12'h000, 32'h0000_0003);
    forever begin
      axi_read(12'(4 * ($urandom % 7)));
      if ($urandom % 4 == 0)
        axi_write(12'h000, 32'(1 + $urandom % 3));
    end
  end

  // RESETS
  // A length of zero leaves that reset high from the start, which is the
  // documented way to see this check fail.
  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      core_reset_cycles = 8;
    if (!$value$plusargs("axi_reset_cycles=%d", axi_reset_cycles))
      axi_reset_cycles = 4;
    $display("XPROP resets: rst_n %0d clk cycles, axi_rst_n %0d axi_clk cycles", core_reset_cycles, axi_reset_cycles);
    rst_n = core_reset_cycles == 0;
    axi_rst_n = axi_reset_cycles == 0;
    fork
      if (core_reset_cycles > 0)
        #(PERIOD * core_reset_cycles) rst_n = 1'b1;
      if (axi_reset_cycles > 0)
        #(2.0 * PERIOD * axi_reset_cycles) axi_rst_n = 1'b1;
    join
    checking = 1'b1;
    running = 1'b1;
    repeat (TRAFFIC_CYCLES)
      @(posedge clk);
    checking = 1'b0;

    $display("XPROP traffic: %0d groups accepted, %0d operands taken, %0d descriptors, %0d lane results, %0d beats returned, %0d AXI writes, %0d AXI reads",
             accepted, taken, descriptors, results, returned, axi_writes, axi_reads);
    if (unknown_samples > 0)
      $display("XPROP FAIL: %0d unknown control output samples after reset", unknown_samples);
    else if (accepted < 20 || descriptors < 10 || results < 10 || returned < 20 || axi_writes < 2 || axi_reads < 10)
      $display("XPROP FAIL: too little traffic to judge");
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
