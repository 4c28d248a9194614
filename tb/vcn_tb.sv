// Self-checking testbench of the compaction and rebalancing network.
`timescale 1ns/1ps

module vcn_tb;
  import vcn_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns;
  real  edge_time = -1.0;
  real  axi_edge_time = -1.0;
  real  core_reset_time = -1.0;
  real  axi_reset_time = -1.0;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // ISSUE PORTS
  logic          iss0_valid;
  logic          iss0_ready;
  logic [31:0]   iss0_mask;
  logic [7:0]    iss0_tag;
  logic [2047:0] iss0_data;
  logic          iss1_valid;
  logic          iss1_ready;
  logic [31:0]   iss1_mask;
  logic [7:0]    iss1_tag;
  logic [2047:0] iss1_data;

  // RETURN PORT
  logic          ret_valid;
  logic          ret_ready;
  logic [31:0]   ret_mask;
  logic [7:0]    ret_tag;
  logic          ret_port;
  logic [2047:0] ret_data;

  // LANES
  logic [31:0]   lane_op_valid;
  logic [31:0]   lane_op_take;
  logic [2047:0] lane_op_data_a;
  logic [2047:0] lane_op_data_b;
  logic          lane_grp_valid;
  logic [31:0]   lane_grp_positions;
  logic          lane_res_valid;
  logic          lane_res_ready;
  logic [2047:0] lane_res_data;

  // AXI4-LITE
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr;
  logic [2:0]    s_axi_awprot;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr;
  logic [2:0]    s_axi_arprot;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  // TEST
  logic          scan_en;
  logic          test_mode;
  logic [71:0]   scan_in;
  logic [71:0]   scan_out;

  vcn dut (.*);

  // CONSTANTS
  localparam int RING = 128;                     // group records, more than the tag FIFO holds
  localparam int ENTRY_RING = 16;                // entry records per position, more than any bank
  localparam int HISTORY = 1024;
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int MAX_ERRORS = 25;

  localparam logic [11:0] ADDR_POLICY = 12'h000;
  localparam logic [11:0] ADDR_GROUPS_PORT0 = 12'h004;
  localparam logic [11:0] ADDR_GROUPS_PORT1 = 12'h008;
  localparam logic [11:0] ADDR_STALL_STAGING = 12'h00C;
  localparam logic [11:0] ADDR_STALL_TAG_FIFO = 12'h010;
  localparam logic [11:0] ADDR_PARAMS = 12'h014;

  localparam int ISSUE_OFF = 0;
  localparam int ISSUE_ALWAYS = 1;
  localparam int ISSUE_RANDOM = 2;

  localparam int MASK_UNIFORM = 0;
  localparam int MASK_SPARSE = 1;
  localparam int MASK_SINGLE = 2;
  localparam int MASK_DENSE_RUNS = 3;
  localparam int MASK_BURSTY = 4;
  localparam int MASK_SCRIPT = 5;
  localparam int MASK_VIRUS = 6;
  localparam int MASK_FULL = 7;

  localparam int TAKE_NONE = 0;
  localparam int TAKE_ALWAYS = 1;
  localparam int TAKE_LANES = 2;                 // two-state lane model, both positions of a lane together
  localparam int TAKE_RANDOM = 3;
  localparam int TAKE_FOLLOW = 4;                // take only where lane_op_valid is high

  localparam int RETURN_ALWAYS = 0;
  localparam int RETURN_RANDOM = 1;
  localparam int RETURN_STALLS = 2;
  localparam int RETURN_NEVER = 3;

  localparam int WAIT_ISSUE = 0;
  localparam int WAIT_LANE_RESULT = 1;
  localparam int WAIT_AW = 2;
  localparam int WAIT_W = 3;
  localparam int WAIT_B_PENDING = 4;
  localparam int WAIT_B = 5;
  localparam int WAIT_AR = 6;
  localparam int WAIT_R_PENDING = 7;
  localparam int WAIT_R = 8;
  localparam int WAIT_KINDS = 9;

  // GROUP RECORDS
  typedef struct {
    bit            port;
    logic [31:0]   mask;
    logic [7:0]    tag;
    logic [2047:0] data;
    int            active;
    int            rotation;
    logic [31:0]   targets;
    longint        accept_cycle;
    longint        write_cycle;
    int            held;
    int            operands_left;
    longint        due_cycle;
    bit            result_ready;              // every operand taken
    bit            result_done;               // lane result beat transferred
    longint        result_moves;              // return path moves before the lane result cycle
    logic [2047:0] result;
    logic [2047:0] ret_expect;
    int            returns;                   // return beats taken
  } group_t;

  typedef struct {
    bit          do_write;
    bit          do_read;
    logic [11:0] write_addr;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [11:0] read_addr;
    int          aw_delay;
    int          w_delay;
    int          ar_delay;
    int          b_delay;
    int          r_delay;
    int          ticket;
  } axi_op_t;

  // RUN CONTROL
  // Gate-level runs fill uninitialised bench variables, so these start cleared.
  string  test_name;
  int     errors = 0;
  bit     started = 1'b0;
  bit     armed = 1'b0;
  bit     axi_armed = 1'b0;
  longint cyc;
  longint cycle_limit;
  longint last_progress;
  event   step_done;

  // FORWARD MODEL
  group_t grp [RING];
  int     next_id;
  int     pipe [8];
  bit     hold_q;
  logic [31:0] write_q;
  logic [31:0] take_q;
  int     occ [32];
  int     offset;
  int     depth;

  // STAGING BANKS AS THE LANES SEE THEM
  logic [63:0] entry_data [32][ENTRY_RING];
  int     entry_group [32][ENTRY_RING];
  int     written [32];
  int     taken [32];
  int     written_total [32];
  logic [31:0] took_prev;
  int     desc_group;

  // LANES AND RETURN
  int     lane_queue [$];
  int     ret_queue [$];
  bit     ret_pending;
  longint ret_moves;                          // cycles in which the return path moved
  bit     ret_ready_prev;
  bit     result_valid_q;

  // READY PREDICTION
  bit     expect_known;
  bit     expect_allowed;
  bit     expect_candidate [2];
  int     expect_pick;                        // -1 none, 0 or 1, 2 either
  int     last_port;                          // port of the latest transfer since the core reset, -1 none
  longint settle_until;                       // last cycle in which a reset still holds the issue readies low
  int     quiet_left;                         // cycles after rst_n rises with every ready still low
  int     axi_quiet_core;                     // axi_clk edges after rst_n rises with the AXI readies still low
  int     axi_quiet_axi;                      // axi_clk edges after axi_rst_n rises with the AXI readies still low
  bit     axi_rise_due;                       // the AXI readies leave the reset on this axi_clk edge
  bit     valid_prev [2];

  // POLICY AND RESETS
  logic [1:0] policy;
  logic [1:0] policy_old;
  logic [1:0] policy_before_write;
  longint policy_unsure_until;
  bit     core_low_prev;
  bit     axi_low_prev;
  bit     axi_low_prev_edge;
  bit     core_low_prev_edge;

  // COUNTERS
  longint count_groups [2];
  longint count_staging;
  longint count_fifo_low;
  longint count_fifo_high;
  longint history [5][HISTORY];

  // STATISTICS
  longint accepted_total;
  longint accepts_by_phase [2];
  longint holds_by_phase [2];
  int     core_releases_by_phase [2];
  int     axi_releases_by_phase [2];
  bit     fifo_full_seen;
  longint measure_from_group;
  longint measure_to_group;
  longint measure_start_cycle;
  longint measure_end_cycle;
  int     max_forward;
  bit     cycle_phase;

  // SETTINGS ACTIVITY
  bit          track_settings;
  bit          count_window;
  compaction_t forward_kept;
  compaction_t return_kept;
  settings_t   forward_last;
  settings_t   return_last;
  bit          forward_have;
  bit          return_have;
  longint      forward_flips;
  longint      return_flips;
  longint      window_start_cycle;
  longint      window_end_cycle;
  real         window_start_ns;
  real         window_end_ns;

  // STIMULUS SETTINGS
  int     issue_mode;
  int     issue_percent;
  int     withdraw_percent;
  bit [1:0] issue_ports;
  int     mask_mode;
  bit     zero_masks;
  int     dense_left;
  logic [31:0] script [2][$];
  logic [31:0] virus_lead;
  logic [31:0] virus_sequence [$];
  longint virus_accepted;
  int     virus_index [2];
  int     take_mode;
  int     take_percent;
  int     stall_enter;                        // one in stall_enter running lanes stall
  int     stall_leave;                        // one in stall_leave stalled lanes resume
  bit     lane_stalled [16];
  int     result_min;
  int     result_max;
  int     result_percent;
  int     return_mode;
  int     return_percent;
  int     return_run;
  bit     return_level;
  bit     pending_valid [2];
  logic [31:0] pending_mask [2];
  logic [7:0]  pending_tag [2];
  logic [2047:0] pending_data [2];

  // AXI MASTER
  axi_op_t axi_queue [$];
  axi_op_t op;
  bit      op_active;
  int      op_age;
  bit      aw_done;
  bit      w_done;
  bit      ar_done;
  bit      b_done;
  bit      r_done;
  bit      write_applied;
  bit      r_seen;
  logic [31:0] r_first;
  bit      b_wait;
  bit      r_wait;
  longint  ar_cycle;
  longint  write_cycle_axi;
  logic [3:0] read_allowed;
  int      axi_issued;
  int      axi_finished;
  logic [31:0] read_result [64];
  bit      same_edge [64];
  bit      aborted [64];

  // SAMPLED SIGNALS
  bit          s_rst_n;
  bit          s_axi_rst_n;
  bit          s_valid [2];
  bit          s_ready [2];
  bit          s_ret_valid;
  bit          s_ret_ready;
  logic [31:0] s_ret_mask;
  logic [7:0]  s_ret_tag;
  logic        s_ret_port;
  logic [2047:0] s_ret_data;
  logic [31:0] s_op_valid;
  logic [31:0] s_take;
  logic [2047:0] s_data_a;
  logic [2047:0] s_data_b;
  logic        s_grp_valid;
  logic [31:0] s_grp_positions;
  bit          s_res_valid;
  logic        s_res_ready;
  logic [2047:0] s_res_data;
  bit          s_awvalid;
  logic        s_awready;
  bit          s_wvalid;
  logic        s_wready;
  logic        s_bvalid;
  bit          s_bready;
  logic [1:0]  s_bresp;
  bit          s_arvalid;
  logic        s_arready;
  logic        s_rvalid;
  bit          s_rready;
  logic [31:0] s_rdata;
  logic [1:0]  s_rresp;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cyc, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [2047:0] random_wide();
    logic [2047:0] value;
    for (int i = 0; i < 64; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [31:0] random_mask(int active);
    int order [32];
    int pick;
    int swap;
    logic [31:0] mask;
    for (int i = 0; i < 32; i++)
      order[i] = i;
    mask = '0;
    for (int i = 0; i < active; i++) begin
      pick = i + $urandom % (32 - i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
      mask[order[i]] = 1'b1;
    end
    return mask;
  endfunction

  function automatic longint max_of(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // CLOCKS
  initial begin
    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    edge_time = -1.0;
    axi_edge_time = -1.0;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      edge_time = $realtime;
      if (!axi_clk)
        axi_edge_time = $realtime;
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Readies are registered, so they can move only on an edge of their own
  // clock or when their own domain's reset changes. The other domain's reset
  // reaches them only through a register on their clock.
  always @(iss0_ready or iss1_ready or lane_res_ready) begin
    if (armed && $realtime != edge_time && $realtime != core_reset_time)
      fail($sformatf("a clk-side ready changed at %0.3f ns, away from any clk edge or rst_n change", $realtime));
  end

  always @(s_axi_awready or s_axi_wready or s_axi_arready) begin
    if (armed && $realtime != axi_edge_time && $realtime != axi_reset_time)
      fail($sformatf("an AXI ready changed at %0.3f ns, away from any axi_clk edge or axi_rst_n change", $realtime));
  end

  // BACKSTOP WATCHDOG
  initial begin
    #(period_ns * 200000.0);
    fail("watchdog: simulation time limit reached");
    $finish;
  end

  // CYCLE ENGINE
  always begin
    @(posedge clk);
    if (started) begin
      cyc++;
      sample();
      step();
      if (axi_clk)
        axi_step();
    end
    -> step_done;
    #(period_ns * 0.2);
    if (started)
      drive();
  end

  task automatic sample();
    cycle_phase = !axi_clk;
    s_rst_n = rst_n;
    s_axi_rst_n = axi_rst_n;
    s_valid[0] = iss0_valid;
    s_valid[1] = iss1_valid;
    s_ready[0] = iss0_ready;
    s_ready[1] = iss1_ready;
    s_ret_valid = ret_valid;
    s_ret_ready = ret_ready;
    s_ret_mask = ret_mask;
    s_ret_tag = ret_tag;
    s_ret_port = ret_port;
    s_ret_data = ret_data;
    s_op_valid = lane_op_valid;
    s_take = lane_op_take;
    s_data_a = lane_op_data_a;
    s_data_b = lane_op_data_b;
    s_grp_valid = lane_grp_valid;
    s_grp_positions = lane_grp_positions;
    s_res_valid = lane_res_valid;
    s_res_ready = lane_res_ready;
    s_res_data = lane_res_data;
    s_awvalid = s_axi_awvalid;
    s_awready = s_axi_awready;
    s_wvalid = s_axi_wvalid;
    s_wready = s_axi_wready;
    s_bvalid = s_axi_bvalid;
    s_bready = s_axi_bready;
    s_bresp = s_axi_bresp;
    s_arvalid = s_axi_arvalid;
    s_arready = s_axi_arready;
    s_rvalid = s_axi_rvalid;
    s_rready = s_axi_rready;
    s_rdata = s_axi_rdata;
    s_rresp = s_axi_rresp;
  endtask

  // MODEL RESET
  task automatic flush_core();
    for (int i = 0; i < 8; i++)
      pipe[i] = -1;
    hold_q = 1'b0;
    write_q = '0;
    take_q = '0;
    offset = 0;
    for (int p = 0; p < 32; p++) begin
      occ[p] = 0;
      written[p] = 0;
      taken[p] = 0;
    end
    took_prev = '0;
    desc_group = -1;
    lane_queue.delete();
    ret_queue.delete();
    ret_pending = 1'b0;
    result_valid_q = 1'b0;
    last_port = -1;
    expect_known = 1'b0;
    forward_kept = '0;
    return_kept = '0;
    forward_have = 1'b0;
    return_have = 1'b0;
  endtask

  task automatic clear_counters();
    count_groups[0] = 0;
    count_groups[1] = 0;
    count_staging = 0;
    count_fifo_low = 0;
    count_fifo_high = 0;
  endtask

  // ONE CLOCK CYCLE
  task automatic step();
    bit core_low;
    bit axi_low;
    bit core_first;
    bit axi_first;
    core_low = !s_rst_n;
    axi_low = !s_axi_rst_n;

    if (!armed) begin
      if (core_low) begin
        flush_core();
        clear_counters();
        armed = 1'b1;
        core_low_prev = 1'b1;
        axi_low_prev = axi_low;
        last_progress = cyc;
      end
      ret_ready_prev = s_ret_ready;
      return;
    end

    core_first = core_low && !core_low_prev;
    axi_first = axi_low && !axi_low_prev;

    // RESET EDGES
    // A reset holds the issue readies low until the decision cycle after it
    // ends. The core reset ends in the tiles on the fourth edge after rst_n
    // rises. The AXI reset ends on the second axi_clk edge after axi_rst_n
    // rises and reaches the issue side one clk edge later.
    if (!core_low && core_low_prev) begin
      settle_until = max_of(settle_until, cyc + 3);
      quiet_left = 4;
      core_releases_by_phase[axi_clk]++;
    end
    if (quiet_left > 0) begin
      if (s_ready[0] || s_ready[1] || s_res_ready || s_op_valid != '0)
        fail($sformatf("a ready or lane_op_valid high %0d cycles after rst_n rose, before the tiles leave reset", 4 - quiet_left));
      quiet_left--;
    end
    if (!axi_low && axi_low_prev) begin
      settle_until = max_of(settle_until, axi_clk ? cyc + 4 : cyc + 5);
      axi_releases_by_phase[axi_clk]++;
      policy_unsure_until = cyc + 8;
    end
    if (axi_first) begin
      policy_old = policy;
      policy = 2'b01;
      policy_unsure_until = FOREVER;
    end

    check_issue_readies(core_low, axi_low, axi_first);
    if (core_low && s_res_ready)
      fail("lane_res_ready high during the core reset");

    if (core_low && !core_first) begin
      if (s_op_valid != '0)
        fail($sformatf("lane_op_valid %h during the core reset", s_op_valid));
      if (s_ret_valid)
        fail("ret_valid high during the core reset");
      if (s_grp_valid)
        fail("lane_grp_valid high during the core reset");
      expect_known = 1'b0;
      last_progress = cyc;
    end else begin
      model_cycle(axi_low);
      if (core_first)
        flush_core();
    end

    // A read that the AXI side accepts after rst_n falls returns the counts up
    // to the cycle in which it fell, so they clear only after that cycle.
    record_history();
    if (core_first)
      clear_counters();
    ret_ready_prev = s_ret_ready;
    valid_prev[0] = s_valid[0];
    valid_prev[1] = s_valid[1];
    core_low_prev = core_low;
    axi_low_prev = axi_low;

    // WATCHDOGS
    if (cyc > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      $finish;
    end
    if ((ret_queue.size() > 0 || pending_valid[0] || pending_valid[1]) && cyc - last_progress > 3000) begin
      fail("watchdog: no transfer on any port for 3000 cycles with work outstanding");
      $finish;
    end
  endtask

  task automatic check_issue_readies(bit core_low, bit axi_low, bit axi_first);
    bit ready0;
    bit ready1;
    bit exact0;
    bit exact1;
    bit agrees;
    ready0 = s_ready[0];
    ready1 = s_ready[1];
    if (ready0 && ready1)
      fail("both issue readies high");
    if ((ready0 || ready1) && (core_low || (axi_low && !axi_first)))
      fail("issue ready high during a reset");

    // An AXI reset alone holds the issue readies only from the clk edge after
    // it falls, so the readies of the cycle in which it falls are judged as in
    // any other cycle.
    if (core_low || (axi_low && !axi_first) || !expect_known)
      return;

    exact0 = expect_allowed && expect_pick == 0;
    exact1 = expect_allowed && expect_pick == 1;
    if (expect_pick == 2)
      agrees = expect_allowed ? (ready0 != ready1) : (!ready0 && !ready1);
    else
      agrees = ready0 == exact0 && ready1 == exact1;

    if (cyc <= settle_until) begin
      if (ready0 || ready1)
        fail($sformatf("issue ready %0d%0d %0d cycles before the resets have ended for the readies", ready1, ready0, settle_until + 1 - cyc));
    end else if (!agrees) begin
      fail($sformatf("issue readies %0d%0d, expected %s (hold %0d, tag FIFO %0d, valids in the decision cycle %0d%0d, policy %0d, last transfer on port %0d)",
                     ready1, ready0,
                     expect_pick == 2 ? (expect_allowed ? "exactly one" : "00") : $sformatf("%0d%0d", exact1, exact0),
                     hold_q, ret_queue.size(), expect_candidate[1], expect_candidate[0], policy, last_port));
    end
  endtask

  task automatic model_cycle(bit axi_low);
    bit hold_start;
    int fifo_start;
    int accepted_port;
    logic [31:0] took;
    hold_start = hold_q;
    fifo_start = ret_queue.size();
    accepted_port = -1;

    // ISSUE TRANSFERS
    for (int p = 0; p < 2; p++) begin
      if (s_valid[p] && s_ready[p]) begin
        accept(p);
        accepted_port = p;
      end
    end

    check_lane_operands(took);
    check_descriptor();

    // LANE RESULTS
    if (s_res_valid && s_res_ready)
      lane_result_taken();

    check_return();

    // COUNTERS
    if (accepted_port >= 0) begin
      count_groups[accepted_port]++;
      accepts_by_phase[cycle_phase]++;
    end
    if (hold_start) begin
      count_staging++;
      holds_by_phase[cycle_phase]++;
    end
    // A cycle counts as a tag FIFO stall only if some port was valid in its
    // decision cycle and no reset held the readies. Whether that must be the
    // port that is valid now is left open. A reset that falls inside the
    // cycle does not change how that cycle counts.
    if (fifo_start == TAG_FIFO_DEPTH) begin
      fifo_full_seen = 1'b1;
      if (!hold_start && (s_valid[0] || s_valid[1]) && (valid_prev[0] || valid_prev[1]) &&
          !(axi_low && axi_low_prev) && cyc > settle_until) begin
        count_fifo_high++;
        if ((s_valid[0] && valid_prev[0]) || (s_valid[1] && valid_prev[1]))
          count_fifo_low++;
      end
    end

    // ARBITRATION STATE
    if (accepted_port >= 0)
      last_port = accepted_port;

    advance_pipeline(took);
    predict_readies();
  endtask

  task automatic accept(int port);
    int id;
    int slot;
    id = next_id++;
    slot = id % RING;
    grp[slot].port = port[0];
    grp[slot].mask = pending_mask[port];
    grp[slot].tag = pending_tag[port];
    grp[slot].data = pending_data[port];
    grp[slot].active = popcount(pending_mask[port]);
    grp[slot].rotation = 0;
    grp[slot].targets = '0;
    grp[slot].accept_cycle = cyc;
    grp[slot].write_cycle = -1;
    grp[slot].held = 0;
    grp[slot].operands_left = grp[slot].active;
    grp[slot].due_cycle = FOREVER;
    grp[slot].result_ready = 1'b0;
    grp[slot].result_done = 1'b0;
    grp[slot].ret_expect = '0;
    grp[slot].returns = 0;
    if (mask_mode == MASK_VIRUS) begin
      if (pending_mask[port] != virus_mask(virus_accepted))
        fail($sformatf("power virus mask %h accepted as group %0d, the sequence has %h there", pending_mask[port], virus_accepted, virus_mask(virus_accepted)));
      virus_accepted++;
    end
    pipe[0] = id;
    ret_queue.push_back(id);
    if (ret_queue.size() > TAG_FIFO_DEPTH)
      fail($sformatf("%0d groups outstanding, more than the tag FIFO holds", ret_queue.size()));
    pending_valid[port] = 1'b0;
    accepted_total++;
    last_progress = cyc;
    if (accepted_total == measure_from_group)
      measure_start_cycle = cyc;
    if (accepted_total == measure_to_group)
      measure_end_cycle = cyc;
  endtask

  task automatic check_lane_operands(output logic [31:0] took);
    int pointer;
    int slot;
    int id;
    bit expect_valid;
    logic [63:0] operand;
    took = '0;
    for (int p = 0; p < 32; p++) begin
      expect_valid = written[p] > taken[p];
      if (s_op_valid[p] !== expect_valid)
        fail($sformatf("lane_op_valid[%0d] is %b, expected %0d (%0d written, %0d taken)", p, s_op_valid[p], expect_valid, written[p], taken[p]));

      // Tile read pointers lag the spine by one cycle.
      pointer = taken[p] - int'(took_prev[p]);
      if (expect_valid && s_data_a[64*p +: 64] !== entry_data[p][pointer % ENTRY_RING])
        fail($sformatf("lane_op_data_a[%0d] is %h, head entry %0d is %h", p, s_data_a[64*p +: 64], pointer, entry_data[p][pointer % ENTRY_RING]));
      if (expect_valid && pointer + 1 < written[p] && s_data_b[64*p +: 64] !== entry_data[p][(pointer + 1) % ENTRY_RING])
        fail($sformatf("lane_op_data_b[%0d] is %h, entry %0d is %h", p, s_data_b[64*p +: 64], pointer + 1, entry_data[p][(pointer + 1) % ENTRY_RING]));

      if (expect_valid && s_take[p]) begin
        slot = taken[p] % ENTRY_RING;
        operand = took_prev[p] ? s_data_b[64*p +: 64] : s_data_a[64*p +: 64];
        if (operand !== entry_data[p][slot])
          fail($sformatf("lane operand on position %0d is %h, expected %h from group %0d", p, operand, entry_data[p][slot], entry_group[p][slot]));
        id = entry_group[p][slot];
        grp[id % RING].operands_left--;
        if (grp[id % RING].operands_left == 0) begin
          grp[id % RING].result_ready = 1'b1;
          grp[id % RING].due_cycle = cyc + result_min + $urandom % (result_max - result_min + 1);
        end
        taken[p]++;
        took[p] = 1'b1;
        last_progress = cyc;
      end
    end
    took_prev = took;
  endtask

  task automatic check_descriptor();
    int slot;
    if (desc_group >= 0) begin
      slot = desc_group % RING;
      if (s_grp_valid !== 1'b1)
        fail($sformatf("no descriptor for the group accepted in cycle %0d, due 7 + %0d held cycles later", grp[slot].accept_cycle, grp[slot].held));
      else if (s_grp_positions !== grp[slot].targets)
        fail($sformatf("descriptor positions %h, expected %h", s_grp_positions, grp[slot].targets));
    end else if (s_grp_valid !== 1'b0) begin
      fail("lane_grp_valid high with no group written in the cycle before");
    end
    desc_group = -1;
  endtask

  task automatic lane_result_taken();
    int id;
    int slot;
    int rank;
    int position;
    if (lane_queue.size() == 0 || !result_valid_q) begin
      fail("bench lane result transferred with no result offered");
      return;
    end
    id = lane_queue.pop_front();
    slot = id % RING;
    grp[slot].result_done = 1'b1;
    grp[slot].result_moves = ret_moves;
    grp[slot].result = s_res_data;
    rank = 0;
    for (int e = 0; e < 32; e++) begin
      if (grp[slot].mask[e]) begin
        position = (rank + grp[slot].rotation) % 32;
        grp[slot].ret_expect[64*e +: 64] = s_res_data[64*position +: 64];
        rank++;
      end else begin
        grp[slot].ret_expect[64*e +: 64] = '0;
      end
    end
    result_valid_q = 1'b0;
    last_progress = cyc;
    if (track_settings) begin
      settings_t bits;
      bits = network_settings(grp[slot].mask, grp[slot].rotation, return_kept);
      if (return_have && count_window)
        return_flips += count_flips(return_last, bits);
      return_last = bits;
      return_have = 1'b1;
    end
  endtask

  task automatic check_return();
    int id;
    int slot;
    if (ret_pending && s_ret_valid !== 1'b1)
      fail("ret_valid fell before its beat was taken");
    if (s_ret_valid === 1'b1) begin
      if (ret_queue.size() == 0) begin
        fail("return beat with no group outstanding");
      end else begin
        id = ret_queue[0];
        slot = id % RING;
        if (grp[slot].active > 0 && !grp[slot].result_done)
          fail($sformatf("return beat for the group accepted in cycle %0d before its lane result", grp[slot].accept_cycle));
        else if (s_ret_mask !== grp[slot].mask || s_ret_tag !== grp[slot].tag || s_ret_port !== grp[slot].port)
          fail($sformatf("return beat mask %h tag %h port %b, expected %h %h %b (accepted in cycle %0d)",
                         s_ret_mask, s_ret_tag, s_ret_port, grp[slot].mask, grp[slot].tag, grp[slot].port, grp[slot].accept_cycle));
        else if (s_ret_data !== grp[slot].ret_expect) begin
          for (int e = 0; e < 32; e++) begin
            if (s_ret_data[64*e +: 64] !== grp[slot].ret_expect[64*e +: 64]) begin
              fail($sformatf("return data of element %0d is %h, expected %h (mask %h, rotation %0d)",
                             e, s_ret_data[64*e +: 64], grp[slot].ret_expect[64*e +: 64], grp[slot].mask, grp[slot].rotation));
              break;
            end
          end
        end

        // A beat reaches R4 after four moves of the return path, which holds only while a presented beat is not taken.
        if (!ret_pending && grp[slot].active > 0 && grp[slot].result_done && ret_moves - grp[slot].result_moves != 4)
          fail($sformatf("return beat for the group accepted in cycle %0d presented %0d return path moves after its lane result, expected 4",
                         grp[slot].accept_cycle, ret_moves - grp[slot].result_moves));
      end
      if (ret_ready_prev) begin
        if (ret_queue.size() > 0) begin
          id = ret_queue.pop_front();
          grp[id % RING].returns++;
        end
        last_progress = cyc;
      end
    end
    ret_pending = s_ret_valid === 1'b1 && !ret_ready_prev;
    if (!ret_pending)
      ret_moves++;
  endtask

  task automatic advance_pipeline(logic [31:0] took);
    int grant_id;
    bit fits;
    bit new_hold;
    logic [31:0] new_write;
    logic [31:0] targets;

    // WRITE GRANT
    grant_id = hold_q ? pipe[7] : pipe[6];
    new_write = '0;
    new_hold = 1'b0;
    if (grant_id >= 0) begin
      targets = grp[grant_id % RING].targets;
      fits = 1'b1;
      for (int p = 0; p < 32; p++)
        if (targets[p] && occ[p] + int'(write_q[p]) - int'(take_q[p]) >= depth)
          fits = 1'b0;
      if (fits)
        new_write = targets;
      else if (grp[grant_id % RING].active > 0)
        new_hold = 1'b1;
    end

    // OCCUPANCY
    for (int p = 0; p < 32; p++) begin
      occ[p] = occ[p] + int'(write_q[p]) - int'(take_q[p]);
      if (occ[p] < 0 || occ[p] > depth)
        fail($sformatf("bench model occupancy of position %0d is %0d", p, occ[p]));
    end
    take_q = took;

    // STAGING WRITE
    if (write_q != '0) begin
      if (pipe[7] < 0 || grp[pipe[7] % RING].targets != write_q)
        fail("bench model: the granted group is not at F7");
      else
        stage_group(pipe[7]);
    end

    // PIPELINE
    if (!hold_q) begin
      if (pipe[1] >= 0)
        resolve_rotation(pipe[1]);
      for (int i = 7; i > 0; i--)
        pipe[i] = pipe[i-1];
    end else begin
      for (int i = 1; i < 8; i++)
        if (pipe[i] >= 0)
          grp[pipe[i] % RING].held++;
    end
    pipe[0] = -1;
    hold_q = new_hold;
    write_q = new_write;
  endtask

  task automatic resolve_rotation(int id);
    int slot;
    bit rotate;
    slot = id % RING;
    rotate = policy[0];
    if (cyc <= policy_unsure_until && policy_old[0] != policy[0] && grp[slot].active > 0)
      fail("bench: a group with active elements passed F1 while the rotation policy was changing");
    grp[slot].rotation = rotate ? offset : 0;
    if (rotate)
      offset = (offset + grp[slot].active) % 32;
    grp[slot].targets = target_set(grp[slot].rotation, grp[slot].active);
    if (track_settings) begin
      settings_t bits;
      bits = network_settings(grp[slot].mask, grp[slot].rotation, forward_kept);
      if (forward_have && count_window)
        forward_flips += count_flips(forward_last, bits);
      forward_last = bits;
      forward_have = 1'b1;
    end
  endtask

  task automatic stage_group(int id);
    int slot;
    int rank;
    int position;
    int index;
    slot = id % RING;
    rank = 0;
    for (int e = 0; e < 32; e++) begin
      if (grp[slot].mask[e]) begin
        position = (grp[slot].rotation + rank) % 32;
        index = written[position] % ENTRY_RING;
        entry_data[position][index] = grp[slot].data[64*e +: 64];
        entry_group[position][index] = id;
        written[position]++;
        written_total[position]++;
        rank++;
      end
    end
    grp[slot].write_cycle = cyc;
    desc_group = id;
    lane_queue.push_back(id);
    last_progress = cyc;
    if (accepted_total >= measure_from_group && int'(cyc - grp[slot].accept_cycle) > max_forward)
      max_forward = int'(cyc - grp[slot].accept_cycle);
  endtask

  task automatic predict_readies();
    bit port0_first_sure;
    expect_allowed = !hold_q && ret_queue.size() < TAG_FIFO_DEPTH;
    expect_candidate[0] = s_valid[0];
    expect_candidate[1] = s_valid[1];
    port0_first_sure = !(cyc <= policy_unsure_until && policy_old[1] != policy[1]);
    if (!s_valid[0] && !s_valid[1])
      expect_pick = -1;
    else if (s_valid[0] != s_valid[1])
      expect_pick = s_valid[0] ? 0 : 1;
    else if (!port0_first_sure)
      expect_pick = 2;
    else if (policy[1])
      expect_pick = 0;
    else
      expect_pick = last_port == 0 ? 1 : 0;
    expect_known = 1'b1;
  endtask

  task automatic record_history();
    int index;
    index = int'(cyc % HISTORY);
    history[0][index] = count_groups[0];
    history[1][index] = count_groups[1];
    history[2][index] = count_staging;
    history[3][index] = count_fifo_low;
    history[4][index] = count_fifo_high;
  endtask

  // AXI4-LITE CHECKS AND MASTER
  task automatic master_abort();
    if (op_active) begin
      aborted[op.ticket % 64] = 1'b1;
      axi_finished = op.ticket;
    end
    op_active = 1'b0;
    b_wait = 1'b0;
    r_wait = 1'b0;
  endtask

  task automatic axi_step();
    bit axi_low;
    bit core_low;
    bit axi_first;
    bit core_first;
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit b_handshake;
    bit r_handshake;
    bit quiet;
    int core_left;
    int axi_left;
    bit aw_waits;
    bit w_waits;
    axi_low = !s_axi_rst_n;
    core_low = !s_rst_n;
    if (!axi_armed) begin
      if (axi_low) begin
        axi_armed = 1'b1;
        axi_low_prev_edge = 1'b1;
        core_low_prev_edge = core_low;
        master_abort();
      end
      return;
    end
    axi_first = axi_low && !axi_low_prev_edge;
    core_first = core_low && !core_low_prev_edge;
    axi_low_prev_edge = axi_low;
    core_low_prev_edge = core_low;

    if ((axi_low || (core_low && !core_first)) && (s_awready !== 1'b0 || s_wready !== 1'b0 || s_arready !== 1'b0))
      fail($sformatf("AXI readies aw %b w %b ar %b during a reset", s_awready, s_wready, s_arready));

    // AXI READIES AFTER A RESET
    // The core reset holds them through the fourth axi_clk edge after rst_n
    // rises, the AXI reset through the third after axi_rst_n rises. On the
    // next edge every ready is high unless its channel still waits for a
    // handshake.
    quiet = axi_quiet_core > 0 || axi_quiet_axi > 0;
    core_left = axi_quiet_core;
    axi_left = axi_quiet_axi;
    if (core_low)
      axi_quiet_core = 4;
    else if (axi_quiet_core > 0)
      axi_quiet_core--;
    if (axi_low)
      axi_quiet_axi = 3;
    else if (axi_quiet_axi > 0)
      axi_quiet_axi--;
    if (axi_low || core_low) begin
      axi_rise_due = 1'b0;
    end else if (quiet) begin
      if (s_awready !== 1'b0 || s_wready !== 1'b0 || s_arready !== 1'b0)
        fail($sformatf("AXI readies aw %b w %b ar %b on an axi_clk edge that the resets still hold (%0d such edges left after rst_n rose, %0d after axi_rst_n)",
                       s_awready, s_wready, s_arready, core_left, axi_left));
      axi_rise_due = axi_quiet_core == 0 && axi_quiet_axi == 0;
    end else if (axi_rise_due) begin
      axi_rise_due = 1'b0;
      aw_waits = op_active && op.do_write && aw_done && !w_done;
      w_waits = op_active && op.do_write && w_done && !aw_done;
      if (s_awready !== !(aw_waits || b_wait) || s_wready !== !(w_waits || b_wait) || s_arready !== !r_wait)
        fail($sformatf("AXI readies aw %b w %b ar %b on the edge after the resets ended, expected %b %b %b",
                       s_awready, s_wready, s_arready, !(aw_waits || b_wait), !(w_waits || b_wait), !r_wait));
    end
    if (axi_low) begin
      if (!axi_first && (s_bvalid !== 1'b0 || s_rvalid !== 1'b0))
        fail("bvalid or rvalid high during the AXI reset");
      master_abort();
      return;
    end

    // HANDSHAKE RULES
    if (s_awready === 1'b1 && op_active && aw_done && !b_done)
      fail("awready high before the write response was taken");
    if (s_wready === 1'b1 && op_active && w_done && !b_done)
      fail("wready high before the write response was taken");
    if (s_arready === 1'b1 && op_active && ar_done && !r_done)
      fail("arready high before the read data was taken");
    if (b_wait && s_bvalid !== 1'b1)
      fail("bvalid fell before bready");
    if (r_wait && s_rvalid !== 1'b1)
      fail("rvalid fell before rready");
    if (s_bvalid === 1'b1) begin
      if (!op_active || !op.do_write || !aw_done || !w_done || b_done)
        fail("bvalid with no write accepted on both channels");
      else if (s_bresp !== 2'b00)
        fail($sformatf("bresp %b", s_bresp));
    end
    if (s_rvalid === 1'b1) begin
      if (!op_active || !op.do_read || !ar_done || r_done) begin
        fail("rvalid with no read accepted");
      end else begin
        if (s_rresp !== 2'b00)
          fail($sformatf("rresp %b", s_rresp));
        if (!r_seen) begin
          r_seen = 1'b1;
          r_first = s_rdata;
          check_read(op.read_addr, s_rdata);
          read_result[op.ticket % 64] = s_rdata;
        end else if (s_rdata !== r_first) begin
          fail("rdata changed before rready");
        end
      end
    end
    if (!op_active)
      return;

    // HANDSHAKES
    aw_handshake = s_awvalid && s_awready === 1'b1;
    w_handshake = s_wvalid && s_wready === 1'b1;
    ar_handshake = s_arvalid && s_arready === 1'b1;
    b_handshake = s_bvalid === 1'b1 && s_bready && aw_done && w_done;
    r_handshake = s_rvalid === 1'b1 && s_rready && r_seen;
    if (ar_handshake && op.do_read && !ar_done) begin
      ar_done = 1'b1;
      ar_cycle = cyc;
      read_allowed = 4'b0001 << policy;
      if (write_applied && !b_done)
        read_allowed |= 4'b0001 << policy_before_write;
    end
    if (aw_handshake && !aw_done)
      aw_done = 1'b1;
    if (w_handshake && !w_done)
      w_done = 1'b1;
    if (op.do_write && aw_done && w_done && !write_applied) begin
      apply_write();
      if (op.do_read && ar_done && ar_cycle != cyc)
        read_allowed |= 4'b0001 << policy;
      same_edge[op.ticket % 64] = op.do_read && ar_done && ar_cycle == cyc;
    end
    if (b_handshake && !b_done) begin
      b_done = 1'b1;
      if (policy_unsure_until == FOREVER)
        policy_unsure_until = cyc + 4;
    end
    if (r_handshake)
      r_done = 1'b1;
    b_wait = s_bvalid === 1'b1 && !s_bready;
    r_wait = s_rvalid === 1'b1 && !s_rready;
    if ((!op.do_write || b_done) && (!op.do_read || r_done)) begin
      op_active = 1'b0;
      axi_finished = op.ticket;
    end else if (op_age > 120) begin
      fail($sformatf("AXI transaction to %h/%h not finished after 120 axi_clk cycles", op.write_addr, op.read_addr));
      master_abort();
    end
  endtask

  task automatic apply_write();
    logic [1:0] merged;
    write_applied = 1'b1;
    write_cycle_axi = cyc;
    policy_before_write = policy;
    if (op.write_addr == ADDR_POLICY && op.write_strobe[0]) begin
      merged = op.write_data[1:0];
      if (merged != policy) begin
        policy_old = policy;
        policy = merged;
        policy_unsure_until = FOREVER;
      end
    end
  endtask

  task automatic check_read(logic [11:0] addr, logic [31:0] value);
    int low_series;
    int high_series;
    longint low;
    longint high;
    int index;
    case (addr)
      ADDR_POLICY: begin
        if (value[31:2] != '0 || !read_allowed[value[1:0]])
          fail($sformatf("POLICY read %h, expected one of %b (by value)", value, read_allowed));
      end
      ADDR_GROUPS_PORT0, ADDR_GROUPS_PORT1, ADDR_STALL_STAGING, ADDR_STALL_TAG_FIFO: begin
        case (addr)
          ADDR_GROUPS_PORT0: begin low_series = 0; high_series = 0; end
          ADDR_GROUPS_PORT1: begin low_series = 1; high_series = 1; end
          ADDR_STALL_STAGING: begin low_series = 2; high_series = 2; end
          default: begin low_series = 3; high_series = 4; end
        endcase
        // The read returns the count before any event of its own acceptance cycle.
        index = int'((ar_cycle - 1) % HISTORY);
        low = history[low_series][index];
        high = history[high_series][index];
        if (longint'(value) < low || longint'(value) > high)
          fail($sformatf("counter at %h read %0d, the bench counted %0d to %0d before the read was accepted in cycle %0d", addr, value, low, high, ar_cycle));
      end
      ADDR_PARAMS: begin
        if (depth == 0) begin
          if (value[3:0] >= 2 && value[3:0] <= 6) begin
            depth = value[3:0];
          end else begin
            fail($sformatf("PARAMS read %h, STAGE_DEPTH outside 2 to 6", value));
            depth = 4;
          end
        end
        if (value !== (32'(depth) | 32'h0000_2000))
          fail($sformatf("PARAMS read %h, expected %h", value, 32'(depth) | 32'h0000_2000));
      end
      default: begin
        if (value !== '0)
          fail($sformatf("unmapped address %h read %h", addr, value));
      end
    endcase
  endtask

  // STIMULUS
  function automatic logic [31:0] virus_mask(longint index);
    longint length;
    longint position;
    if (index == 0)
      return virus_lead;
    length = longint'(virus_sequence.size());
    position = (index - 1) % length;
    return virus_sequence[position];
  endfunction

  function automatic logic [31:0] next_mask(int port);
    if (mask_mode == MASK_SCRIPT)
      return script[port].pop_front();
    if (zero_masks)
      return '0;
    case (mask_mode)
      MASK_SPARSE: return random_mask(1 + $urandom % 3);
      MASK_SINGLE: return random_mask(1);
      MASK_FULL: return 32'hFFFF_FFFF;
      MASK_DENSE_RUNS: begin
        if (dense_left > 0) begin
          dense_left--;
          return 32'hFFFF_FFFF;
        end
        if ($urandom % 33 == 0) begin
          dense_left = 7;
          return 32'hFFFF_FFFF;
        end
        return random_mask($urandom % 33);
      end
      MASK_BURSTY: begin
        case ($urandom % 6)
          0, 1: return '0;
          2, 3: return 32'hFFFF_FFFF;
          4: return random_mask($urandom % 33);
          default: return random_mask(1 + $urandom % 4);
        endcase
      end
      MASK_VIRUS: begin
        logic [31:0] mask;
        mask = virus_mask(virus_index[port]);
        virus_index[port] += 2;
        return mask;
      end
      default: return random_mask($urandom % 33);
    endcase
  endfunction

  function automatic bit issue_wants(int port);
    if (!issue_ports[port])
      return 1'b0;
    if (mask_mode == MASK_SCRIPT)
      return script[port].size() > 0;
    case (issue_mode)
      ISSUE_ALWAYS: return 1'b1;
      ISSUE_RANDOM: return chance(issue_percent);
      default: return 1'b0;
    endcase
  endfunction

  task automatic drive();
    int head;

    // ISSUE PORTS
    for (int p = 0; p < 2; p++) begin
      if (pending_valid[p] && issue_mode == ISSUE_RANDOM && chance(withdraw_percent))
        pending_valid[p] = 1'b0;
      else if (!pending_valid[p] && issue_wants(p)) begin
        pending_valid[p] = 1'b1;
        pending_mask[p] = next_mask(p);
        pending_tag[p] = 8'($urandom);
        pending_data[p] = random_wide();
      end
    end
    iss0_valid = pending_valid[0];
    iss1_valid = pending_valid[1];
    iss0_mask = pending_valid[0] ? pending_mask[0] : $urandom;
    iss1_mask = pending_valid[1] ? pending_mask[1] : $urandom;
    iss0_tag = pending_valid[0] ? pending_tag[0] : 8'($urandom);
    iss1_tag = pending_valid[1] ? pending_tag[1] : 8'($urandom);
    iss0_data = pending_data[0];
    iss1_data = pending_data[1];

    // LANE TAKES
    case (take_mode)
      TAKE_NONE: lane_op_take = '0;
      TAKE_ALWAYS: lane_op_take = '1;
      TAKE_LANES: begin
        for (int lane = 0; lane < 16; lane++) begin
          if (lane_stalled[lane])
            lane_stalled[lane] = !($urandom % stall_leave == 0);
          else
            lane_stalled[lane] = $urandom % stall_enter == 0;
          lane_op_take[2*lane] = !lane_stalled[lane];
          lane_op_take[2*lane+1] = !lane_stalled[lane];
        end
      end
      TAKE_RANDOM: begin
        for (int p = 0; p < 32; p++)
          lane_op_take[p] = chance(take_percent);
      end
      default: begin
        for (int p = 0; p < 32; p++)
          lane_op_take[p] = lane_op_valid[p] === 1'b1 && chance(take_percent);
      end
    endcase

    // LANE RESULTS
    if (!result_valid_q && lane_queue.size() > 0) begin
      head = lane_queue[0] % RING;
      if (grp[head].result_ready && cyc + 1 >= grp[head].due_cycle && chance(result_percent)) begin
        result_valid_q = 1'b1;
        lane_res_data = random_wide();
      end
    end
    lane_res_valid = result_valid_q;

    // RETURN READY
    case (return_mode)
      RETURN_ALWAYS: ret_ready = 1'b1;
      RETURN_NEVER: ret_ready = 1'b0;
      RETURN_RANDOM: ret_ready = chance(return_percent);
      default: begin
        if (return_run == 0) begin
          return_level = !return_level;
          return_run = return_level ? 5 + $urandom % 40 : 40 + $urandom % 80;
        end
        return_run--;
        ret_ready = return_level;
      end
    endcase

    if (axi_clk)
      drive_axi();
  endtask

  task automatic drive_axi();
    if (axi_rst_n !== 1'b1) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      return;
    end
    if (!op_active && axi_queue.size() > 0) begin
      op = axi_queue.pop_front();
      op_active = 1'b1;
      op_age = 0;
      aw_done = !op.do_write;
      w_done = !op.do_write;
      b_done = !op.do_write;
      ar_done = !op.do_read;
      r_done = !op.do_read;
      write_applied = 1'b0;
      r_seen = 1'b0;
      b_wait = 1'b0;
      r_wait = 1'b0;
    end
    s_axi_awvalid = op_active && !aw_done && op_age >= op.aw_delay;
    s_axi_wvalid = op_active && !w_done && op_age >= op.w_delay;
    s_axi_arvalid = op_active && !ar_done && op_age >= op.ar_delay;
    s_axi_bready = op_active && op.do_write && op_age >= op.b_delay;
    s_axi_rready = op_active && op.do_read && op_age >= op.r_delay;
    s_axi_awaddr = s_axi_awvalid ? op.write_addr : 12'($urandom);
    s_axi_wdata = s_axi_wvalid ? op.write_data : $urandom;
    s_axi_wstrb = s_axi_wvalid ? op.write_strobe : 4'($urandom);
    s_axi_araddr = s_axi_arvalid ? op.read_addr : 12'($urandom);
    s_axi_awprot = 3'($urandom);
    s_axi_arprot = 3'($urandom);
    if (op_active)
      op_age++;
  endtask

  // TEST ROUTINES
  task automatic cycles(int count);
    repeat (count) @(step_done);
  endtask

  function automatic int axi_push(axi_op_t request);
    axi_issued++;
    request.ticket = axi_issued;
    aborted[axi_issued % 64] = 1'b0;
    same_edge[axi_issued % 64] = 1'b0;
    axi_queue.push_back(request);
    return axi_issued;
  endfunction

  task automatic axi_wait(int ticket);
    int guard;
    guard = 0;
    while (axi_finished < ticket) begin
      @(step_done);
      guard++;
      if (guard > 2000) begin
        fail("AXI transaction never finished");
        $finish;
      end
    end
  endtask

  function automatic axi_op_t write_op(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, int aw_delay, int w_delay, int b_delay);
    axi_op_t request;
    request.do_write = 1'b1;
    request.do_read = 1'b0;
    request.write_addr = addr;
    request.write_data = data;
    request.write_strobe = strobe;
    request.read_addr = '0;
    request.aw_delay = aw_delay;
    request.w_delay = w_delay;
    request.ar_delay = 0;
    request.b_delay = b_delay;
    request.r_delay = 0;
    request.ticket = 0;
    return request;
  endfunction

  function automatic axi_op_t read_op(logic [11:0] addr, int r_delay);
    axi_op_t request;
    request = write_op('0, '0, '0, 0, 0, 0);
    request.do_write = 1'b0;
    request.do_read = 1'b1;
    request.read_addr = addr;
    request.r_delay = r_delay;
    return request;
  endfunction

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF, int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    axi_wait(axi_push(write_op(addr, data, strobe, aw_delay, w_delay, b_delay)));
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input int r_delay = 0);
    int ticket;
    ticket = axi_push(read_op(addr, r_delay));
    axi_wait(ticket);
    data = read_result[ticket % 64];
  endtask

  task automatic read_registers();
    logic [31:0] value;
    axi_read(ADDR_POLICY, value, $urandom % 3);
    axi_read(ADDR_GROUPS_PORT0, value, $urandom % 3);
    axi_read(ADDR_GROUPS_PORT1, value, $urandom % 3);
    axi_read(ADDR_STALL_STAGING, value, $urandom % 3);
    axi_read(ADDR_STALL_TAG_FIFO, value, $urandom % 3);
    axi_read(ADDR_PARAMS, value, $urandom % 3);
  endtask

  // Groups with active elements must not meet a change of the rotation policy at F1.
  task automatic wait_rotation_quiet();
    bit busy;
    int guard;
    guard = 0;
    forever begin
      busy = 1'b0;
      for (int p = 0; p < 2; p++)
        if (pending_valid[p] && pending_mask[p] != '0)
          busy = 1'b1;
      if (pipe[1] >= 0 && grp[pipe[1] % RING].active > 0)
        busy = 1'b1;
      if (!busy)
        break;
      @(step_done);
      guard++;
      if (guard > 3000) begin
        fail("groups with active elements never cleared F1");
        break;
      end
    end
  endtask

  task automatic set_policy(logic [1:0] value);
    zero_masks = 1'b1;
    wait_rotation_quiet();
    axi_write(ADDR_POLICY, {30'($urandom), value}, 4'h1, $urandom % 3, $urandom % 3, $urandom % 3);
    cycles(6);
    zero_masks = 1'b0;
  endtask

  task automatic drain();
    int guard;
    issue_mode = ISSUE_OFF;
    take_mode = TAKE_ALWAYS;
    result_percent = 100;
    return_mode = RETURN_ALWAYS;
    guard = 0;
    while (pending_valid[0] || pending_valid[1] || ret_queue.size() > 0 || (mask_mode == MASK_SCRIPT && (script[0].size() > 0 || script[1].size() > 0))) begin
      @(step_done);
      guard++;
      if (guard > 4000) begin
        fail($sformatf("drain: %0d groups still outstanding", ret_queue.size()));
        break;
      end
    end
    cycles(4);
  endtask

  task automatic traffic_mixed();
    issue_mode = ISSUE_ALWAYS;
    issue_ports = 2'b11;
    mask_mode = MASK_UNIFORM;
    take_mode = TAKE_LANES;
    stall_enter = 18;
    stall_leave = 2;
    result_min = 2;
    result_max = 10;
    result_percent = 100;
    return_mode = RETURN_ALWAYS;
  endtask

  task automatic assert_resets(bit core, bit axi);
    if (core) begin
      core_reset_time = $realtime;
      rst_n = 1'b0;
    end
    if (axi) begin
      axi_reset_time = $realtime;
      axi_rst_n = 1'b0;
    end
  endtask

  task automatic release_resets(bit core, bit axi);
    if (core) begin
      core_reset_time = $realtime;
      rst_n = 1'b1;
    end
    if (axi) begin
      axi_reset_time = $realtime;
      axi_rst_n = 1'b1;
    end
  endtask

  task automatic reset_pulse(bit core, bit axi, int length);
    assert_resets(core, axi);
    #(period_ns * length);
    release_resets(core, axi);
  endtask

  // INITIAL STATE
  task automatic init_bench();
    errors = 0;
    started = 1'b0;
    armed = 1'b0;
    axi_armed = 1'b0;
    cyc = 0;
    cycle_limit = 100000;
    last_progress = 0;
    core_reset_time = -1.0;
    axi_reset_time = -1.0;
    next_id = 0;
    depth = 0;
    settle_until = 0;
    quiet_left = 0;
    axi_quiet_core = 0;
    axi_quiet_axi = 0;
    axi_rise_due = 1'b0;
    ret_moves = 0;
    policy = 2'b01;
    policy_old = 2'b01;
    policy_before_write = 2'b01;
    policy_unsure_until = 0;
    core_low_prev = 1'b0;
    axi_low_prev = 1'b0;
    axi_low_prev_edge = 1'b0;
    core_low_prev_edge = 1'b0;
    ret_ready_prev = 1'b0;
    valid_prev[0] = 1'b0;
    valid_prev[1] = 1'b0;
    accepted_total = 0;
    accepts_by_phase[0] = 0;
    accepts_by_phase[1] = 0;
    holds_by_phase[0] = 0;
    holds_by_phase[1] = 0;
    core_releases_by_phase[0] = 0;
    core_releases_by_phase[1] = 0;
    axi_releases_by_phase[0] = 0;
    axi_releases_by_phase[1] = 0;
    fifo_full_seen = 1'b0;
    measure_from_group = FOREVER;
    measure_to_group = FOREVER;
    measure_start_cycle = 0;
    measure_end_cycle = 0;
    max_forward = 0;
    track_settings = 1'b0;
    count_window = 1'b0;
    forward_flips = 0;
    return_flips = 0;
    forward_last = '0;
    return_last = '0;
    issue_mode = ISSUE_OFF;
    issue_percent = 100;
    withdraw_percent = 0;
    issue_ports = 2'b11;
    mask_mode = MASK_UNIFORM;
    zero_masks = 1'b0;
    dense_left = 0;
    virus_index[0] = 0;
    virus_index[1] = 1;
    virus_accepted = 0;
    take_mode = TAKE_ALWAYS;
    take_percent = 100;
    stall_enter = 18;
    stall_leave = 2;
    result_min = 2;
    result_max = 10;
    result_percent = 100;
    return_mode = RETURN_ALWAYS;
    return_percent = 100;
    return_run = 0;
    return_level = 1'b0;
    op_active = 1'b0;
    op_age = 0;
    axi_issued = 0;
    axi_finished = 0;
    b_wait = 1'b0;
    r_wait = 1'b0;
    for (int lane = 0; lane < 16; lane++)
      lane_stalled[lane] = 1'b0;
    for (int p = 0; p < 2; p++) begin
      pending_valid[p] = 1'b0;
      pending_mask[p] = '0;
      pending_tag[p] = '0;
      pending_data[p] = '0;
      script[p].delete();
    end
    for (int p = 0; p < 32; p++) begin
      written_total[p] = 0;
      for (int i = 0; i < ENTRY_RING; i++) begin
        entry_data[p][i] = '0;
        entry_group[p][i] = 0;
      end
    end
    for (int s = 0; s < 5; s++)
      for (int i = 0; i < HISTORY; i++)
        history[s][i] = 0;
    flush_core();
    clear_counters();

    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    iss0_valid = 1'b0;
    iss1_valid = 1'b0;
    iss0_mask = '0;
    iss1_mask = '0;
    iss0_tag = '0;
    iss1_tag = '0;
    iss0_data = '0;
    iss1_data = '0;
    ret_ready = 1'b0;
    lane_op_take = '0;
    lane_res_valid = 1'b0;
    lane_res_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  // The first edge may meet random state, so nothing is judged until the reset has acted.
  task automatic power_up();
    logic [31:0] value;
    #(period_ns * 0.1);
    started = 1'b1;
    assert_resets(1'b1, 1'b1);
    #(period_ns * 10.0);
    release_resets(1'b1, 1'b1);
    cycles(2);
    axi_read(ADDR_PARAMS, value);
    if (depth == 0) begin
      fail("PARAMS was never read, STAGE_DEPTH unknown");
      depth = 4;
    end
  endtask

  task automatic finish_run();
    logic [31:0] value;
    drain();
    read_registers();
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // SMOKE
  task automatic test_smoke();
    logic [31:0] first [$];
    logic [31:0] second [$];
    cycle_limit = 20000;
    first = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000, 32'h0000_FFFF, random_mask(5), random_mask(17), 32'h0000_0000};
    second = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, 32'hFFFF_0000, random_mask(31), 32'h0000_0001, random_mask(9)};
    mask_mode = MASK_SCRIPT;
    issue_mode = ISSUE_ALWAYS;
    take_mode = TAKE_ALWAYS;
    result_min = 2;
    result_max = 4;
    return_mode = RETURN_ALWAYS;
    foreach (first[i])
      script[0].push_back(first[i]);
    foreach (second[i])
      script[1].push_back(second[i]);
    drain();

    // PACKED ONLY, PORT 0 FIRST
    set_policy(2'b10);
    foreach (first[i])
      script[0].push_back(first[i]);
    foreach (second[i])
      script[1].push_back(second[i]);
    issue_mode = ISSUE_ALWAYS;
    drain();
    set_policy(2'b00);
    for (int i = 0; i < 6; i++) begin
      script[i % 2].push_back(random_mask($urandom % 33));
    end
    issue_mode = ISSUE_ALWAYS;
    drain();
    set_policy(2'b01);
  endtask

  // MIXED-SPARSITY AND INFORMATION RUNS
  task automatic measure_throughput(string figure);
    int guard;
    measure_from_group = accepted_total + 200;
    measure_to_group = measure_from_group + 5000;
    guard = 0;
    while (measure_end_cycle == 0) begin
      @(step_done);
      guard++;
      if (guard > 30000) begin
        fail("throughput run never reached 5,200 groups");
        return;
      end
    end
    $display("FIGURE %s %0.3f", figure, 5000.0 / real'(measure_end_cycle - measure_start_cycle));
  endtask

  task automatic test_mixed();
    cycle_limit = 40000;
    traffic_mixed();
    measure_throughput("mixed_groups_per_cycle");
    $display("FIGURE max_forward_cycles %0d", max_forward);
  endtask

  task automatic test_stress20();
    cycle_limit = 40000;
    traffic_mixed();
    stall_enter = 8;
    mask_mode = MASK_DENSE_RUNS;
    measure_throughput("stress20_groups_per_cycle");
  endtask

  // POWER VIRUS
  task automatic test_power_virus();
    longint window;
    cycle_limit = 20000;
    // Masks from the reference model's search (tests/cases/power_virus_masks.hex)
    virus_lead = 32'h0000_003F;
    virus_sequence = '{32'hAEDB_B5F4, 32'h5425_CC10, 32'hAB7B_99DB, 32'h5425_CC10,
                       32'hAEDB_B5F4, 32'h5425_CC10, 32'hAB7B_99DE, 32'h5425_CC10};
    issue_mode = ISSUE_ALWAYS;
    take_mode = TAKE_ALWAYS;

    // A group with no active element leaves the offset and the kept settings
    // at their reset values and fixes the round-robin priority, so both ports
    // can start together with the opening mask on the port that wins.
    mask_mode = MASK_SCRIPT;
    script[0].push_back(32'h0);
    issue_ports = 2'b01;
    while (accepted_total == 0)
      @(step_done);
    issue_ports = 2'b00;
    cycles(3);
    if (last_port != 0)
      fail("the opening group of the power virus did not pass on port 0");
    virus_index[1] = 0;
    virus_index[0] = 1;
    mask_mode = MASK_VIRUS;
    issue_ports = 2'b11;
    take_mode = TAKE_ALWAYS;
    result_min = 2;
    result_max = 2;
    return_mode = RETURN_ALWAYS;
    track_settings = 1'b1;
    while (accepted_total < 200)
      @(step_done);
    count_window = 1'b1;
    window_start_cycle = cyc;
    window_start_ns = $realtime;
    cycles(3000);
    count_window = 1'b0;
    window_end_cycle = cyc;
    window_end_ns = $realtime;
    window = window_end_cycle - window_start_cycle;
    $display("FIGURE switch_flips_per_cycle %0.1f", real'(forward_flips + return_flips) / real'(window));
    $display("FIGURE power_window_start_ns %0.1f", window_start_ns);
    $display("FIGURE power_window_end_ns %0.1f", window_end_ns);
  endtask

  // RESETS
  function automatic bit transfer_seen(int kind);
    case (kind)
      WAIT_ISSUE: return (iss0_valid && iss0_ready === 1'b1) || (iss1_valid && iss1_ready === 1'b1);
      WAIT_LANE_RESULT: return lane_res_valid && lane_res_ready === 1'b1;
      WAIT_AW: return s_axi_awvalid && s_axi_awready === 1'b1;
      WAIT_W: return s_axi_wvalid && s_axi_wready === 1'b1;
      WAIT_B_PENDING: return s_axi_bvalid === 1'b1 && !s_axi_bready;
      WAIT_B: return s_axi_bvalid === 1'b1 && s_axi_bready;
      WAIT_AR: return s_axi_arvalid && s_axi_arready === 1'b1;
      WAIT_R_PENDING: return s_axi_rvalid === 1'b1 && !s_axi_rready;
      default: return s_axi_rvalid === 1'b1 && s_axi_rready;
    endcase
  endfunction

  // The reset falls inside the cycle whose edge would complete the transfer.
  task automatic reset_during(int kind, int which, int phase, int length);
    bit found;
    bit core;
    bit axi;
    core = which != 1;
    axi = which != 0;
    case (kind)
      WAIT_AW, WAIT_W, WAIT_B_PENDING, WAIT_B:
        void'(axi_push(write_op(ADDR_POLICY, {30'b0, policy}, 4'hF, 0, 2, kind == WAIT_B_PENDING ? 8 : 4)));
      WAIT_AR, WAIT_R_PENDING, WAIT_R:
        void'(axi_push(read_op(12'(ADDR_GROUPS_PORT0 + 4 * ($urandom % 4)), kind == WAIT_R_PENDING ? 8 : 3)));
      default: ;
    endcase
    found = 1'b0;
    for (int n = 0; n < 800 && !found; n++) begin
      #(period_ns * 0.3);
      if (kind <= WAIT_LANE_RESULT)
        found = transfer_seen(kind) && axi_clk == (phase == 0);
      else
        found = axi_clk && transfer_seen(kind);
      if (!found)
        @(step_done);
    end
    if (!found) begin
      fail($sformatf("resets: transfer kind %0d never seen (reset %0d, phase %0d, AXI op active %0d, age %0d, queued %0d)", kind, which, phase, op_active, op_age, axi_queue.size()));
      return;
    end
    if (kind > WAIT_LANE_RESULT && phase == 1)
      #(period_ns);
    reset_pulse(core, axi, length);
    void'(axi_push(read_op(axi ? ADDR_POLICY : 12'(ADDR_GROUPS_PORT0 + 4 * ($urandom % 4)), 0)));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int scenario;
    cycle_limit = 40000;
    traffic_mixed();
    stall_enter = 8;
    return_mode = RETURN_RANDOM;
    return_percent = 80;
    cycles(100);
    scenario = 0;
    for (int kind = 0; kind < WAIT_KINDS; kind++) begin
      for (int which = 0; which < 3; which++) begin
        for (int phase = 0; phase < 2; phase++) begin
          cycles(5 + $urandom % 20);
          // Lengths of 8 and 9 cycles release the resets in both phases of axi_clk.
          reset_during(kind, which, phase, 8 + (kind + which) % 2);
          cycles(20 + $urandom % 10);
          scenario++;
          if (scenario % 5 == 0)
            read_registers();
        end
      end
    end

    // A CORE RESET KEEPS THE POLICY
    set_policy(2'b11);
    cycles(150);
    reset_during(WAIT_ISSUE, 0, 1, 8);
    cycles(30);
    axi_read(ADDR_POLICY, value);
    if (value !== 32'h0000_0003)
      fail($sformatf("POLICY read %h after a core reset alone, expected 00000003", value));
    cycles(150);

    // AN AXI RESET RESTORES IT
    zero_masks = 1'b1;
    wait_rotation_quiet();
    reset_during(WAIT_AR, 1, 0, 8);
    cycles(12);
    zero_masks = 1'b0;
    axi_read(ADDR_POLICY, value);
    if (value !== 32'h0000_0001)
      fail($sformatf("POLICY read %h after an AXI reset alone, expected 00000001", value));
    cycles(150);
    read_registers();
    if (4 * core_releases_by_phase[0] < core_releases_by_phase[1] || 4 * core_releases_by_phase[1] < core_releases_by_phase[0] ||
        4 * axi_releases_by_phase[0] < axi_releases_by_phase[1] || 4 * axi_releases_by_phase[1] < axi_releases_by_phase[0])
      fail($sformatf("resets released mostly in one phase of axi_clk (rst_n %0d/%0d, axi_rst_n %0d/%0d)",
                     core_releases_by_phase[0], core_releases_by_phase[1], axi_releases_by_phase[0], axi_releases_by_phase[1]));
  endtask

  // RESET CROSSINGS
  function automatic bit issue_transfer(int port);
    return port == 0 ? iss0_valid && iss0_ready === 1'b1 : iss1_valid && iss1_ready === 1'b1;
  endfunction

  // An AXI reset alone falls inside a clk cycle in which a port transfers.
  task automatic issue_cross(int port, bit phase, real offset, int length);
    bit found;
    int id;
    int guard;
    longint accepted_before;
    logic [1:0] readies;
    logic [7:0] tag;
    logic [31:0] mask;
    logic [31:0] value;

    found = 1'b0;
    for (int n = 0; n < 400 && !found; n++) begin
      @(step_done);
      #(period_ns * offset);
      found = axi_clk == phase && issue_transfer(port);
    end
    if (!found) begin
      fail($sformatf("reset_cross_issue: no transfer on port %0d in phase %0d of axi_clk", port, phase));
      return;
    end
    id = next_id;
    tag = pending_tag[port];
    mask = pending_mask[port];
    accepted_before = accepted_total;
    readies = {iss1_ready, iss0_ready};
    assert_resets(1'b0, 1'b1);

    // TRANSFER ON THE NEXT CLK EDGE
    #(period_ns * (0.98 - offset));
    if ({iss1_ready, iss0_ready} !== readies)
      fail($sformatf("issue readies %b at the end of the clk cycle in which axi_rst_n fell (%0.2f into it), expected %b",
                     {iss1_ready, iss0_ready}, offset, readies));
    @(step_done);
    if (accepted_total != accepted_before + 1 || grp[id % RING].port != port[0] || grp[id % RING].tag !== tag ||
        grp[id % RING].mask !== mask || grp[id % RING].accept_cycle != cyc)
      fail($sformatf("%0d transfers on the clk edge after axi_rst_n fell, expected the group of tag %h on port %0d once",
                     accepted_total - accepted_before, tag, port));
    #(period_ns * 0.1);
    if (iss0_ready !== 1'b0 || iss1_ready !== 1'b0)
      fail($sformatf("issue readies %b%b after the clk edge that follows the fall of axi_rst_n", iss1_ready, iss0_ready));
    #(period_ns * (real'(length) - 1.1 + offset));
    release_resets(1'b0, 1'b1);

    // TAG FIFO FILLED BEHIND THE GROUP
    // The readies must fall exactly when 32 groups are outstanding, so a FIFO
    // count one off after the crossing would show.
    cycles(20);
    return_mode = RETURN_NEVER;
    guard = 0;
    while (ret_queue.size() < TAG_FIFO_DEPTH && guard < 300) begin
      @(step_done);
      guard++;
    end
    cycles(10);
    if (ret_queue.size() != TAG_FIFO_DEPTH)
      fail($sformatf("reset_cross_issue: %0d groups outstanding with every return beat held, expected %0d", ret_queue.size(), TAG_FIFO_DEPTH));

    // AXI RESET AGAINST THE FULL FIFO
    // Both ports stay valid, so STALL_TAG_FIFO has one right count: the cycle
    // in which axi_rst_n falls counts, and the cycles that it holds do not.
    #(period_ns * offset);
    assert_resets(1'b0, 1'b1);
    #(period_ns * real'(length));
    release_resets(1'b0, 1'b1);
    cycles(12);
    axi_read(ADDR_STALL_TAG_FIFO, value);
    return_mode = RETURN_RANDOM;
    guard = 0;
    while (grp[id % RING].returns == 0 && guard < 1000) begin
      @(step_done);
      guard++;
    end
    cycles(10);
    if (next_id - id >= RING || grp[id % RING].returns != 1)
      fail($sformatf("the group that transferred as axi_rst_n fell returned %0d beats, expected 1", grp[id % RING].returns));
  endtask

  // An AXI reset alone of four axi_clk cycles, with both ports valid in every
  // cycle, released inside a clk cycle.
  task automatic release_edge(bit phase, real offset);
    int axi_edges;
    int clk_edges;
    logic [1:0] readies;
    issue_mode = ISSUE_ALWAYS;
    issue_ports = 2'b11;
    mask_mode = MASK_SPARSE;
    take_mode = TAKE_ALWAYS;
    return_mode = RETURN_ALWAYS;
    cycles(12);
    while (axi_clk != phase)
      @(step_done);
    #(period_ns * offset);
    assert_resets(1'b0, 1'b1);
    #(period_ns * 8.0);
    release_resets(1'b0, 1'b1);

    axi_edges = 0;
    clk_edges = 0;
    while (clk_edges < 2) begin
      @(step_done);
      if (axi_edges == 2)
        clk_edges++;
      else if (axi_clk)
        axi_edges++;
      #(period_ns * 0.1);
      readies = {iss1_ready, iss0_ready};
      if (clk_edges < 2 && readies !== 2'b00)
        fail($sformatf("issue readies %b after clk edge %0d past the second axi_clk edge after axi_rst_n rose (%0.2f into a cycle), expected 00 until the second",
                       readies, clk_edges, offset));
    end
    if (hold_q || ret_queue.size() >= TAG_FIFO_DEPTH)
      fail("reset_cross_issue: a staging hold or a full tag FIFO as the AXI reset ended");
    else if (readies !== 2'b01 && readies !== 2'b10)
      fail($sformatf("issue readies %b after the second clk edge past the second axi_clk edge after axi_rst_n rose, expected one high", readies));
  endtask

  task automatic test_reset_cross_issue();
    real offsets [4];
    cycle_limit = 30000;
    offsets = '{0.3, 0.5, 0.7, 0.9};
    for (int i = 0; i < 8; i++) begin
      traffic_mixed();
      return_mode = RETURN_RANDOM;
      return_percent = 70;
      cycles(30 + $urandom % 10);
      issue_cross(i % 2, 1'((i / 2) % 2), offsets[(i + i / 4) % 4], 8 + i / 4);
      read_registers();
    end
    for (int i = 0; i < 8; i++)
      release_edge(1'(i % 2), 0.15 + 0.25 * real'(i / 2));
  endtask

  // A core reset alone falls inside an axi_clk cycle in which a read, or a
  // write with AW and W together, is being accepted.
  task automatic axi_cross(bit write, real offset, int length);
    axi_op_t request;
    int ticket;
    int series;
    bit found;
    longint expected;
    logic [1:0] written;
    logic [2:0] readies;
    string kind;

    kind = write ? "write" : "read";
    written = {~policy[1], 1'b1};
    series = $urandom % 3;
    if (policy[1] && series == 1)
      series = 0;                             // port 1 is starved under port 0 first
    if (write)
      request = write_op(ADDR_POLICY, {30'($urandom), written}, 4'h1, 0, 0, $urandom % 3);
    else
      request = read_op(12'(ADDR_GROUPS_PORT0 + 4 * series), $urandom % 3);

    // The master starts the request in the next axi_clk cycle.
    while (axi_clk)
      @(step_done);
    ticket = axi_push(request);

    found = 1'b0;
    for (int n = 0; n < 200 && !found; n++) begin
      @(step_done);
      if (axi_clk) begin
        #(period_ns * offset);
        found = op_active && op.ticket == ticket &&
                (write ? s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wvalid && s_axi_wready === 1'b1
                       : s_axi_arvalid && s_axi_arready === 1'b1);
      end
    end
    if (!found) begin
      fail($sformatf("reset_cross_axi: the %s was never seen in its handshake", kind));
      return;
    end
    readies = {s_axi_awready, s_axi_wready, s_axi_arready};
    assert_resets(1'b1, 1'b0);

    // HANDSHAKE ON THE NEXT AXI_CLK EDGE
    #(period_ns * (1.98 - offset));
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== readies)
      fail($sformatf("AXI readies aw w ar %b at the end of the axi_clk cycle in which rst_n fell (%0.2f clk cycles into it), expected %b",
                     {s_axi_awready, s_axi_wready, s_axi_arready}, offset, readies));
    @(step_done);
    if (write ? !(write_applied && write_cycle_axi == cyc) : !(ar_done && ar_cycle == cyc))
      fail($sformatf("the %s was not accepted on the axi_clk edge after rst_n fell", kind));
    #(period_ns * 0.1);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
      fail($sformatf("AXI readies aw %b w %b ar %b after the axi_clk edge that follows the fall of rst_n", s_axi_awready, s_axi_wready, s_axi_arready));
    #(period_ns * (real'(length) - 2.1 + offset));
    release_resets(1'b1, 1'b0);

    // ONE RESPONSE
    axi_wait(ticket);
    cycles(10);
    if (write) begin
      expect_read(ADDR_POLICY, {30'b0, written});
    end else begin
      expected = history[series][int'((ar_cycle - 1) % HISTORY)];
      if (read_result[ticket % 64] !== 32'(expected) || (series < 2 && expected == 0))
        fail($sformatf("counter at %h read %0d as rst_n fell, the bench counted %0d before the reset",
                       12'(ADDR_GROUPS_PORT0 + 4 * series), read_result[ticket % 64], expected));
    end
  endtask

  task automatic test_reset_cross_axi();
    real offsets [4];
    cycle_limit = 30000;
    offsets = '{0.3, 0.8, 1.3, 1.8};
    traffic_mixed();
    stall_enter = 8;
    return_mode = RETURN_RANDOM;
    return_percent = 80;
    for (int i = 0; i < 8; i++) begin
      cycles(60 + $urandom % 20);
      axi_cross(i % 2 == 1, offsets[i / 2], 8 + (i / 2) % 2);
    end
  endtask

  // AXI4-LITE
  task automatic expect_read(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] value;
    axi_read(addr, value, $urandom % 3);
    if (value !== expected)
      fail($sformatf("read of %h returned %h, expected %h", addr, value, expected));
  endtask

  task automatic test_axi();
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    axi_op_t request;
    int ticket;
    logic [31:0] value;
    cycle_limit = 40000;
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h040, 12'h100, 12'h400, 12'h404, 12'h800, 12'h814, 12'hFFC};
    read_only = '{ADDR_GROUPS_PORT0, ADDR_GROUPS_PORT1, ADDR_STALL_STAGING, ADDR_STALL_TAG_FIFO, ADDR_PARAMS};

    // RESET VALUES
    expect_read(ADDR_POLICY, 32'h0000_0001);
    expect_read(ADDR_GROUPS_PORT0, 32'h0);
    expect_read(ADDR_GROUPS_PORT1, 32'h0);
    expect_read(ADDR_STALL_STAGING, 32'h0);
    expect_read(ADDR_STALL_TAG_FIFO, 32'h0);
    foreach (unmapped[i])
      expect_read(unmapped[i], 32'h0);

    // CHANNEL ORDER
    axi_write(ADDR_POLICY, 32'h0000_0002, 4'hF, 0, 3, 0);
    expect_read(ADDR_POLICY, 32'h0000_0002);
    axi_write(ADDR_POLICY, 32'h0000_0003, 4'hF, 3, 0, 1);
    expect_read(ADDR_POLICY, 32'h0000_0003);
    axi_write(ADDR_POLICY, 32'h0000_0000, 4'hF, 0, 0, 2);
    expect_read(ADDR_POLICY, 32'h0000_0000);

    // BYTE STROBES
    axi_write(ADDR_POLICY, 32'hFFFF_FFFF, 4'hE);
    expect_read(ADDR_POLICY, 32'h0000_0000);
    axi_write(ADDR_POLICY, 32'hFFFF_FFFF, 4'h0);
    expect_read(ADDR_POLICY, 32'h0000_0000);
    axi_write(ADDR_POLICY, 32'hFFFF_FFFE, 4'h1);
    expect_read(ADDR_POLICY, 32'h0000_0002);
    axi_write(ADDR_POLICY, 32'hFFFF_FFFD, 4'hF);
    expect_read(ADDR_POLICY, 32'h0000_0001);
    axi_write(ADDR_POLICY, 32'hFFFF_FFFF, 4'hF);
    expect_read(ADDR_POLICY, 32'h0000_0003);

    // READ-ONLY AND UNMAPPED WRITES
    foreach (read_only[i]) begin
      axi_write(read_only[i], 32'hFFFF_FFFF, 4'hF, $urandom % 3, $urandom % 3);
      expect_read(read_only[i], read_only[i] == ADDR_PARAMS ? (32'(depth) | 32'h0000_2000) : 32'h0);
    end
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'h0000_0000, 4'hF, $urandom % 3, $urandom % 3);
      expect_read(unmapped[i], 32'h0);
    end
    expect_read(ADDR_POLICY, 32'h0000_0003);

    // READ AND WRITE OF ONE REGISTER IN ONE CYCLE
    for (int attempt = 0; attempt < 2; attempt++) begin
      request = write_op(ADDR_POLICY, attempt == 0 ? 32'h0000_0001 : 32'h0000_0003, 4'hF, 0, 0, 0);
      request.do_read = 1'b1;
      request.read_addr = ADDR_POLICY;
      ticket = axi_push(request);
      axi_wait(ticket);
      if (!same_edge[ticket % 64])
        fail("the read and the write of POLICY were not accepted in the same cycle");
      if (read_result[ticket % 64] !== (attempt == 0 ? 32'h0000_0003 : 32'h0000_0001))
        fail($sformatf("read of POLICY beside its write returned %h, expected the old value", read_result[ticket % 64]));
    end
    request = write_op(ADDR_GROUPS_PORT0, 32'hFFFF_FFFF, 4'hF, 0, 0, 0);
    request.do_read = 1'b1;
    request.read_addr = ADDR_GROUPS_PORT0;
    axi_wait(axi_push(request));
    axi_write(ADDR_POLICY, 32'h0000_0001);
    expect_read(ADDR_POLICY, 32'h0000_0001);

    // GROUP COUNTERS, ONE PORT AT A TIME
    issue_mode = ISSUE_RANDOM;
    issue_percent = 40;
    mask_mode = MASK_UNIFORM;
    take_mode = TAKE_ALWAYS;
    result_min = 2;
    result_max = 10;
    issue_ports = 2'b01;
    cycles(150);
    issue_ports = 2'b10;
    cycles(150);
    issue_ports = 2'b11;
    drain();
    read_registers();

    // STAGING STALLS
    issue_mode = ISSUE_ALWAYS;
    mask_mode = MASK_FULL;
    take_mode = TAKE_NONE;
    cycles(40);
    take_mode = TAKE_ALWAYS;
    cycles(10);
    drain();
    read_registers();

    // TAG FIFO STALLS
    issue_mode = ISSUE_ALWAYS;
    mask_mode = MASK_SPARSE;
    return_mode = RETURN_NEVER;
    cycles(120);

    // Valids that drop and rise again against a full tag FIFO
    for (int i = 0; i < 8; i++) begin
      issue_mode = ISSUE_OFF;
      pending_valid[0] = 1'b0;
      pending_valid[1] = 1'b0;
      cycles(1 + i % 3);
      issue_mode = ISSUE_ALWAYS;
      cycles(4);
    end
    issue_mode = ISSUE_OFF;
    pending_valid[0] = 1'b0;
    pending_valid[1] = 1'b0;
    cycles(40);
    read_registers();
    return_mode = RETURN_ALWAYS;
    drain();
    read_registers();
    if (!fifo_full_seen)
      fail("the tag FIFO never filled");

    // COUNTERS IN TRAFFIC
    traffic_mixed();
    stall_enter = 6;
    return_mode = RETURN_STALLS;
    for (int i = 0; i < 30; i++) begin
      axi_read(12'(ADDR_GROUPS_PORT0 + 4 * ($urandom % 4)), value, $urandom % 4);
      cycles($urandom % 7);
    end

    // POLICY WRITES IN MID-TRAFFIC
    set_policy(2'b10);
    cycles(200);
    set_policy(2'b00);
    cycles(200);
    set_policy(2'b11);
    cycles(200);
    set_policy(2'b01);
    cycles(200);

    // READS DURING AND AFTER EACH RESET
    cycles($urandom % 5);
    assert_resets(1'b1, 1'b0);
    ticket = axi_push(read_op(ADDR_GROUPS_PORT0, 0));
    void'(axi_push(read_op(ADDR_POLICY, 0)));
    #(period_ns * 8.0);
    release_resets(1'b1, 1'b0);
    void'(axi_push(read_op(ADDR_STALL_TAG_FIFO, 0)));
    axi_wait(ticket + 2);
    cycles(100);
    cycles($urandom % 5);
    assert_resets(1'b0, 1'b1);
    #(period_ns * 8.0);
    release_resets(1'b0, 1'b1);
    ticket = axi_push(read_op(ADDR_GROUPS_PORT1, 0));
    axi_wait(ticket);
    expect_read(ADDR_POLICY, 32'h0000_0001);
    cycles(100);
    read_registers();
    if (accepts_by_phase[0] == 0 || accepts_by_phase[1] == 0 || holds_by_phase[0] == 0 || holds_by_phase[1] == 0)
      fail($sformatf("counted events missed a phase of axi_clk (accepts %0d/%0d, holds %0d/%0d)",
                     accepts_by_phase[0], accepts_by_phase[1], holds_by_phase[0], holds_by_phase[1]));
  endtask

  // LANES
  task automatic test_lanes();
    int least;
    cycle_limit = 40000;
    result_min = 2;
    result_max = 10;
    return_mode = RETURN_ALWAYS;

    // ONE POSITION EMPTIED AND REFILLED
    set_policy(2'b00);
    mask_mode = MASK_SINGLE;
    take_mode = TAKE_ALWAYS;
    issue_mode = ISSUE_RANDOM;
    issue_percent = 50;
    cycles(300);
    issue_mode = ISSUE_ALWAYS;
    cycles(200);
    set_policy(2'b01);

    // SPARSE GROUPS WITH ROTATION
    mask_mode = MASK_SPARSE;
    issue_mode = ISSUE_RANDOM;
    issue_percent = 70;
    cycles(400);

    // TAKES INDEPENDENT OF VALID
    mask_mode = MASK_UNIFORM;
    issue_mode = ISSUE_ALWAYS;
    take_mode = TAKE_RANDOM;
    take_percent = 50;
    cycles(500);
    take_percent = 90;
    cycles(300);

    // TAKES THAT FOLLOW VALID
    take_mode = TAKE_FOLLOW;
    take_percent = 70;
    cycles(400);

    // FULL BANKS
    for (int i = 0; i < 4; i++) begin
      take_mode = TAKE_NONE;
      mask_mode = MASK_FULL;
      cycles(30);
      take_mode = TAKE_ALWAYS;
      mask_mode = MASK_UNIFORM;
      cycles(40);
    end
    drain();

    least = written_total[0];
    for (int p = 1; p < 32; p++)
      if (written_total[p] < least)
        least = written_total[p];
    if (least < 4 * depth)
      fail($sformatf("some position took only %0d entries, too few to wrap its pointers", least));
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    logic [1:0] settings [4];
    cycle_limit = 40000;
    settings = '{2'b01, 2'b11, 2'b00, 2'b10};
    issue_mode = ISSUE_RANDOM;
    issue_percent = 75;
    withdraw_percent = 10;
    mask_mode = MASK_BURSTY;
    take_mode = TAKE_RANDOM;
    take_percent = 70;
    result_min = 2;
    result_max = 10;
    result_percent = 50;
    return_mode = RETURN_STALLS;
    foreach (settings[i]) begin
      set_policy(settings[i]);
      take_percent = 70;
      cycles(600);
      take_percent = 35;
      cycles(400);
    end
    set_policy(2'b01);
    if (!fifo_full_seen)
      fail("the tag FIFO never filled");
    if (holds_by_phase[0] + holds_by_phase[1] == 0)
      fail("no staging conflict was seen");
  endtask

  // MAIN
  initial begin
    init_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    power_up();
    case (test_name)
      "smoke": test_smoke();
      "mixed": test_mixed();
      "power_virus": test_power_virus();
      "resets": test_resets();
      "reset_cross_issue": test_reset_cross_issue();
      "reset_cross_axi": test_reset_cross_axi();
      "axi": test_axi();
      "lanes": test_lanes();
      "backpressure": test_backpressure();
      "stress20": test_stress20();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
