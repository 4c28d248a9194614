// Benes settings of one group from its mask and rotation offset, in two register stages.
module vcn_settings
  import vcn_pkg::*;
#(
  parameter int SLOTS = 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [SLOTS-1:0]        count_load,
  input  logic [SLOTS-1:0]        set_select,   // one-hot
  input  logic                    set_load,
  input  logic [ELEMENTS-1:0]     mask,
  input  logic [POS_BITS-1:0]     offset,
  output logic [ELEMENTS-1:0]     staged_mask,
  output logic [POS_BITS:0]       staged_total,
  output logic [POS_BITS-1:0]     staged_offset,
  output logic [SETTING_BITS-1:0] settings
);

  // BLOCK COUNTS
  logic [1:0] pair_count [16];
  logic [2:0] quad_count [8];
  logic [3:0] octet_count [4];
  logic [4:0] half_count [2];
  logic [5:0] total;

  for (genvar n = 0; n < 16; n++) begin : g_pair
    assign pair_count[n] = {1'b0, mask[2*n]} + {1'b0, mask[2*n+1]};
  end

  for (genvar n = 0; n < 8; n++) begin : g_quad
    assign quad_count[n] = {1'b0, pair_count[2*n]} + {1'b0, pair_count[2*n+1]};
  end

  for (genvar n = 0; n < 4; n++) begin : g_octet
    assign octet_count[n] = {1'b0, quad_count[2*n]} + {1'b0, quad_count[2*n+1]};
  end

  for (genvar n = 0; n < 2; n++) begin : g_half
    assign half_count[n] = {1'b0, octet_count[2*n]} + {1'b0, octet_count[2*n+1]};
  end

  assign total = {1'b0, half_count[0]} + {1'b0, half_count[1]};

  // PREFIX COUNTS AT EVEN POSITIONS
  // Entry n counts the active elements below position 2n. The sum is nested
  // from the smallest block outwards, so the deepest count (a half) is added last.
  logic [4:0] even_prefix [16];

  assign even_prefix[0] = '0;

  for (genvar n = 1; n < 16; n++) begin : g_prefix
    localparam int PAIR = n & ~1;
    localparam int QUAD = (n >> 1) & ~1;
    localparam int OCTET = (n >> 2) & ~1;

    logic [1:0] in_quad;
    logic [2:0] in_octet;
    logic [3:0] in_half;

    assign in_quad = (n & 1) != 0 ? pair_count[PAIR] : 2'd0;
    assign in_octet = ((n & 2) != 0 ? quad_count[QUAD] : 3'd0) + {1'b0, in_quad};
    assign in_half = ((n & 4) != 0 ? octet_count[OCTET] : 4'd0) + {1'b0, in_octet};
    assign even_prefix[n] = ((n & 8) != 0 ? half_count[0] : 5'd0) + {1'b0, in_half};
  end

  // COUNT STAGE
  // The return path keeps two slots here, so that the FIFO side can run on
  // registered state while the settings side follows the lane handshake.
  logic [ELEMENTS-1:0] slot_mask [SLOTS];
  logic [POS_BITS:0]   slot_total [SLOTS];
  logic [POS_BITS-1:0] slot_offset [SLOTS];
  logic [4:0]          slot_prefix [SLOTS][16];
  logic [2:0]          slot_quad [SLOTS][8];
  logic [3:0]          slot_octet [SLOTS][4];
  logic [4:0]          slot_half [SLOTS][2];

  for (genvar n = 0; n < SLOTS; n++) begin : g_slot
    always_ff @(posedge clk) begin
      if (count_load[n]) begin
        slot_mask[n] <= mask;
        slot_total[n] <= total;
        slot_offset[n] <= offset;
        slot_prefix[n] <= even_prefix;
        slot_quad[n] <= quad_count;
        slot_octet[n] <= octet_count;
        slot_half[n] <= half_count;
      end
    end
  end

  logic [4:0] prefix_q [16];
  logic [2:0] quad_q [8];
  logic [3:0] octet_q [4];
  logic [4:0] half_q [2];

  always_comb begin
    staged_mask = '0;
    staged_total = '0;
    staged_offset = '0;
    prefix_q = '{default: '0};
    quad_q = '{default: '0};
    octet_q = '{default: '0};
    half_q = '{default: '0};
    for (int n = 0; n < SLOTS; n++) begin
      if (set_select[n]) begin
        staged_mask |= slot_mask[n];
        staged_total |= slot_total[n];
        staged_offset |= slot_offset[n];
        for (int b = 0; b < 16; b++) begin
          prefix_q[b] |= slot_prefix[n][b];
        end
        for (int b = 0; b < 8; b++) begin
          quad_q[b] |= slot_quad[n][b];
        end
        for (int b = 0; b < 4; b++) begin
          octet_q[b] |= slot_octet[n][b];
        end
        for (int b = 0; b < 2; b++) begin
          half_q[b] |= slot_half[n][b];
        end
      end
    end
  end

  // Block counts of every level, widened to six bits. Level s has blocks of
  // 2^(s-1) elements.
  logic [5:0] block_count [1:5][32];

  for (genvar n = 0; n < 32; n++) begin : g_level1
    assign block_count[1][n] = {5'd0, staged_mask[n]};
  end

  for (genvar n = 0; n < 16; n++) begin : g_level2
    assign block_count[2][n] = {5'd0, staged_mask[2*n]} + {5'd0, staged_mask[2*n+1]};
  end

  for (genvar n = 0; n < 8; n++) begin : g_level3
    assign block_count[3][n] = {3'd0, quad_q[n]};
  end

  for (genvar n = 0; n < 4; n++) begin : g_level4
    assign block_count[4][n] = {2'd0, octet_q[n]};
  end

  for (genvar n = 0; n < 2; n++) begin : g_level5
    assign block_count[5][n] = {1'b0, half_q[n]};
  end

  for (genvar s = 2; s <= 5; s++) begin : g_unused_blocks
    for (genvar n = 32 >> (s - 1); n < 32; n++) begin : g_block
      assign block_count[s][n] = '0;
    end
  end

  // COMPACTION SETTINGS, STAGES 1 TO 5
  // A switch joins position 2hB+o of the lower half-block with 2hB+h+o of the
  // upper one. The active element that leaves on its lower output has rank
  // j = o modulo h, and bit s-1 of j sets the switch. A switch that carries no
  // active element keeps the value of the previous group.
  logic [79:0] compact;
  logic [79:0] previous;
  logic [POS_BITS-1:0] last_offset;
  logic [15:0] last_rotate;

  // The previous compaction bits are read back from the settings register.
  // Its stage 5 holds the compaction bit XOR the rotation bit, so the rotation
  // bits of the last group's offset are removed again. This keeps 80 flops
  // off the load enable, which follows a lane handshake in the return path.
  for (genvar i = 0; i < 16; i++) begin : g_last_rotate
    assign last_rotate[i] = last_offset[4] ^ (5'(i) + {1'b0, last_offset[3:0]} >= 5'd16);
  end

  assign previous = {settings[79:64] ^ last_rotate, settings[63:0]};

  for (genvar s = 1; s <= 5; s++) begin : g_compact
    localparam int HALF = 1 << (s - 1);

    for (genvar i = 0; i < 16; i++) begin : g_switch
      localparam int BLOCK = i / HALF;
      localparam int OFFSET = i % HALF;
      localparam int LOWER_START = 2 * HALF * BLOCK;
      localparam int UPPER_START = LOWER_START + HALF;

      logic [5:0] base_lower;
      logic [5:0] base_upper;
      logic [5:0] count_lower;
      logic [5:0] count_upper;
      logic [5:0] slot_lower;
      logic [5:0] slot_upper;
      logic       active_lower;
      logic       active_upper;
      logic       bit_lower;
      logic       bit_upper;

      assign base_lower = {1'b0, prefix_q[LOWER_START / 2]};
      assign count_lower = block_count[s][2*BLOCK];
      assign count_upper = block_count[s][2*BLOCK+1];

      // Stage 1 has odd upper starts, which the even prefixes skip.
      if (s == 1) begin : g_odd
        assign base_upper = base_lower + count_lower;
      end else begin : g_even
        assign base_upper = {1'b0, prefix_q[UPPER_START / 2]};
      end

      assign slot_lower = (6'(OFFSET) - base_lower) & 6'(HALF - 1);
      assign slot_upper = (6'(OFFSET) - base_upper) & 6'(HALF - 1);
      assign active_lower = slot_lower < count_lower;
      assign active_upper = slot_upper < count_upper;
      assign bit_lower = base_lower[s-1] ^ (6'(OFFSET) < (base_lower & 6'(HALF - 1)));
      assign bit_upper = ~(base_upper[s-1] ^ (6'(OFFSET) < (base_upper & 6'(HALF - 1))));

      assign compact[(s-1)*16 + i] = active_lower ? bit_lower :
                                     active_upper ? bit_upper :
                                     previous[(s-1)*16 + i];
    end
  end

  // ROTATION SETTINGS, STAGES 5 TO 9
  // Stage s moves bit m = 9-s of the offset, plus the carry out of the bits
  // below it for the switch's low position.
  logic [79:0] rotate;

  for (genvar s = 5; s <= 9; s++) begin : g_rotate
    localparam int BIT = 9 - s;
    localparam int DISTANCE = 1 << BIT;

    for (genvar i = 0; i < 16; i++) begin : g_switch
      localparam int LOW = i % DISTANCE;

      if (BIT == 0) begin : g_last
        assign rotate[(s-5)*16 + i] = staged_offset[0];
      end else begin : g_carry
        logic [5:0] low_sum;

        assign low_sum = 6'(LOW) + (6'(staged_offset) & 6'(DISTANCE - 1));
        assign rotate[(s-5)*16 + i] = staged_offset[BIT] ^ (low_sum >= 6'(DISTANCE));
      end
    end
  end

  // SETTINGS REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      settings <= '0;
      last_offset <= '0;
    end else if (set_load) begin
      settings <= {rotate[79:16], compact[79:64] ^ rotate[15:0], compact[63:0]};
      last_offset <= staged_offset;
    end
  end

endmodule
