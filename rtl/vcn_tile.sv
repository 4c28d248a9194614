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

  // BROADCAST
  assign bcast_out = bcast_in;

  logic reset;
  logic forward_enable;
  logic return_enable;

  assign reset = bcast_in[BC_RST];
  assign forward_enable = !bcast_in[BC_HOLD] || reset;
  assign return_enable = bcast_in[BC_RET_MOVE] || reset;

  // Chains are stitched by the scan insertion step of the flow.
  assign scan_out = '0;

  // FORWARD CLOCK GATES
  logic clk_issue;
  logic clk_delay1;
  logic clk_delay2;
  logic clk_delay3;
  logic clk_benes1;
  logic clk_benes2;
  logic clk_benes3;

  vcn_clock_gate u_gate_issue (.clk(clk), .enable(forward_enable), .test_enable(scan_en), .gated_clk(clk_issue));
  vcn_clock_gate u_gate_delay1 (.clk(clk), .enable(forward_enable), .test_enable(scan_en), .gated_clk(clk_delay1));
  vcn_clock_gate u_gate_delay2 (.clk(clk), .enable(forward_enable), .test_enable(scan_en), .gated_clk(clk_delay2));
  vcn_clock_gate u_gate_delay3 (.clk(clk), .enable(forward_enable), .test_enable(scan_en), .gated_clk(clk_delay3));
  vcn_clock_gate u_gate_benes1 (.clk(clk), .enable(forward_enable), .test_enable(scan_en), .gated_clk(clk_benes1));
  vcn_clock_gate u_gate_benes2 (.clk(clk), .enable(forward_enable), .test_enable(scan_en), .gated_clk(clk_benes2));
  vcn_clock_gate u_gate_benes3 (.clk(clk), .enable(forward_enable), .test_enable(scan_en), .gated_clk(clk_benes3));

  // F0 TO F3: INPUT REGISTER AND DELAY LINE
  logic [255:0]                issue_data;
  logic [255:0]                delay1_data;
  logic [255:0]                delay2_data;
  logic [255:0]                delay3_data;
  logic [SETTING_BITS-1:0]     forward_settings;        // stages 1 to 9

  always_ff @(posedge clk_issue) begin
    issue_data <= bcast_in[BC_SEL] ? iss1_data : iss0_data;
  end

  always_ff @(posedge clk_delay1) begin
    delay1_data <= issue_data;
  end

  always_ff @(posedge clk_delay2) begin
    delay2_data <= delay1_data;
  end

  always_ff @(posedge clk_delay3) begin
    delay3_data <= delay2_data;
    forward_settings <= bcast_in[BC_FWD_SET +: SETTING_BITS];
  end

  // F4: STAGES 1 TO 3
  logic [255:0]                benes1_path [4];
  logic [255:0]                benes1_data;
  logic [6*SWITCHES-1:0]       benes1_settings;         // stages 4 to 9

  assign benes1_path[0] = delay3_data;

  for (genvar n = 0; n < 3; n++) begin : g_benes1
    vcn_benes_stage #(.STAGE(1 + n)) u_stage (
      .data_in  (benes1_path[n]),
      .exchange (forward_settings[SWITCHES*n +: SWITCHES]),
      .data_out (benes1_path[n+1])
    );
  end

  always_ff @(posedge clk_benes1) begin
    benes1_data <= benes1_path[3];
    benes1_settings <= forward_settings[3*SWITCHES +: 6*SWITCHES];
  end

  // F5: STAGES 4 TO 6
  logic [255:0]                benes2_path [4];
  logic [255:0]                benes2_data;
  logic [3*SWITCHES-1:0]       benes2_settings;         // stages 7 to 9

  assign benes2_path[0] = benes1_data;

  for (genvar n = 0; n < 3; n++) begin : g_benes2
    vcn_benes_stage #(.STAGE(4 + n)) u_stage (
      .data_in  (benes2_path[n]),
      .exchange (benes1_settings[SWITCHES*n +: SWITCHES]),
      .data_out (benes2_path[n+1])
    );
  end

  always_ff @(posedge clk_benes2) begin
    benes2_data <= benes2_path[3];
    benes2_settings <= benes1_settings[3*SWITCHES +: 3*SWITCHES];
  end

  // F6: STAGES 7 TO 9
  logic [255:0]                benes3_path [4];
  logic [255:0]                benes3_data;

  assign benes3_path[0] = benes2_data;

  for (genvar n = 0; n < 3; n++) begin : g_benes3
    vcn_benes_stage #(.STAGE(7 + n)) u_stage (
      .data_in  (benes3_path[n]),
      .exchange (benes2_settings[SWITCHES*n +: SWITCHES]),
      .data_out (benes3_path[n+1])
    );
  end

  always_ff @(posedge clk_benes3) begin
    benes3_data <= benes3_path[3];
  end

  // F7: STAGING BANKS
  // Pointers follow the broadcast write and take vectors in the cycle they
  // arrive, so the read pointers trail the spine's count by one cycle.
  for (genvar p = 0; p < ELEMENTS; p++) begin : g_bank
    vcn_stage_bank #(
      .DEPTH (STAGE_DEPTH),
      .WIDTH (8)
    ) u_bank (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .write       (bcast_in[BC_WRITE + p]),
      .write_data  (benes3_data[8*p +: 8]),
      .take        (bcast_in[BC_TAKE + p]),
      .read_data_a (lane_op_data_a[8*p +: 8]),
      .read_data_b (lane_op_data_b[8*p +: 8])
    );
  end

  // RETURN CLOCK GATES
  logic clk_result;
  logic clk_return1;
  logic clk_return2;
  logic clk_return3;

  vcn_clock_gate u_gate_result (.clk(clk), .enable(return_enable), .test_enable(scan_en), .gated_clk(clk_result));
  vcn_clock_gate u_gate_return1 (.clk(clk), .enable(return_enable), .test_enable(scan_en), .gated_clk(clk_return1));
  vcn_clock_gate u_gate_return2 (.clk(clk), .enable(return_enable), .test_enable(scan_en), .gated_clk(clk_return2));
  vcn_clock_gate u_gate_return3 (.clk(clk), .enable(return_enable), .test_enable(scan_en), .gated_clk(clk_return3));

  // R0: RESULT REGISTER
  logic [255:0]                result_data;
  logic [SETTING_BITS-1:0]     result_settings;         // stages 1 to 9
  logic [ELEMENTS-1:0]         result_mask;

  always_ff @(posedge clk_result) begin
    result_data <= lane_res_data;
    result_settings <= bcast_in[BC_RET_SET +: SETTING_BITS];
    result_mask <= bcast_in[BC_RET_MASK +: ELEMENTS];
  end

  // R1: STAGES 9 TO 7
  logic [255:0]                return1_path [4];
  logic [255:0]                return1_data;
  logic [6*SWITCHES-1:0]       return1_settings;        // stages 1 to 6
  logic [ELEMENTS-1:0]         return1_mask;

  assign return1_path[0] = result_data;

  for (genvar n = 0; n < 3; n++) begin : g_return1
    vcn_benes_stage #(.STAGE(9 - n)) u_stage (
      .data_in  (return1_path[n]),
      .exchange (result_settings[SWITCHES*(8-n) +: SWITCHES]),
      .data_out (return1_path[n+1])
    );
  end

  always_ff @(posedge clk_return1) begin
    return1_data <= return1_path[3];
    return1_settings <= result_settings[0 +: 6*SWITCHES];
    return1_mask <= result_mask;
  end

  // R2: STAGES 6 TO 4
  logic [255:0]                return2_path [4];
  logic [255:0]                return2_data;
  logic [3*SWITCHES-1:0]       return2_settings;        // stages 1 to 3
  logic [ELEMENTS-1:0]         return2_mask;

  assign return2_path[0] = return1_data;

  for (genvar n = 0; n < 3; n++) begin : g_return2
    vcn_benes_stage #(.STAGE(6 - n)) u_stage (
      .data_in  (return2_path[n]),
      .exchange (return1_settings[SWITCHES*(5-n) +: SWITCHES]),
      .data_out (return2_path[n+1])
    );
  end

  always_ff @(posedge clk_return2) begin
    return2_data <= return2_path[3];
    return2_settings <= return1_settings[0 +: 3*SWITCHES];
    return2_mask <= return1_mask;
  end

  // R3: STAGES 3 TO 1 AND MASK
  logic [255:0]                return3_path [4];

  assign return3_path[0] = return2_data;

  for (genvar n = 0; n < 3; n++) begin : g_return3
    vcn_benes_stage #(.STAGE(3 - n)) u_stage (
      .data_in  (return3_path[n]),
      .exchange (return2_settings[SWITCHES*(2-n) +: SWITCHES]),
      .data_out (return3_path[n+1])
    );
  end

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_return_byte
    always_ff @(posedge clk_return3) begin
      ret_data[8*e +: 8] <= return3_path[3][8*e +: 8] & {8{return2_mask[e]}};
    end
  end

endmodule
