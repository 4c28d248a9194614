// Settings generators and small functions for the testbench's model of the network.
package vcn_tb_pkg;

  localparam int POSITIONS = 32;
  localparam int SWITCHES = 16;
  localparam int SETTING_BITS = 144;
  localparam int TAG_FIFO_DEPTH = 32;

  typedef logic [SETTING_BITS-1:0] settings_t;
  typedef logic [79:0] compaction_t;             // stages 1 to 5

  function automatic int stage_distance(int stage);
    case (stage)
      1, 9: return 1;
      2, 8: return 2;
      3, 7: return 4;
      4, 6: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int switch_low(int stage, int index);
    int distance;
    distance = stage_distance(stage);
    return (index / distance) * 2 * distance + index % distance;
  endfunction

  function automatic int ones_in(logic [31:0] mask, int first, int width);
    int count;
    count = 0;
    for (int e = first; e < first + width; e++)
      count += int'(mask[e]);
    return count;
  endfunction

  function automatic int popcount(logic [31:0] mask);
    return ones_in(mask, 0, 32);
  endfunction

  // Switches that carry only inactive elements keep the bit of the last group.
  function automatic compaction_t compaction_settings(logic [31:0] mask, compaction_t previous);
    compaction_t bits;
    int half;
    int block;
    int offset;
    int base_lower;
    int count_lower;
    int base_upper;
    int count_upper;
    int step_lower;
    int step_upper;
    bits = previous;
    for (int stage = 1; stage <= 5; stage++) begin
      half = 1 << (stage - 1);
      for (int i = 0; i < SWITCHES; i++) begin
        block = i / half;
        offset = i % half;
        base_lower = ones_in(mask, 0, 2 * half * block);
        count_lower = ones_in(mask, 2 * half * block, half);
        base_upper = base_lower + count_lower;
        count_upper = ones_in(mask, 2 * half * block + half, half);
        step_lower = ((offset - base_lower) % half + half) % half;
        step_upper = ((offset - base_upper) % half + half) % half;
        if (step_lower < count_lower)
          bits[(stage - 1) * SWITCHES + i] = 1'(((base_lower + step_lower) >> (stage - 1)) & 1);
        else if (step_upper < count_upper)
          bits[(stage - 1) * SWITCHES + i] = !1'(((base_upper + step_upper) >> (stage - 1)) & 1);
      end
    end
    return bits;
  endfunction

  // Stages 5 to 9, from the rotation offset alone.
  function automatic logic [79:0] rotation_settings(int rotation);
    logic [79:0] bits;
    int bit_index;
    int low;
    int span;
    for (int stage = 5; stage <= 9; stage++) begin
      bit_index = 9 - stage;
      span = 1 << bit_index;
      for (int i = 0; i < SWITCHES; i++) begin
        low = switch_low(stage, i);
        bits[(stage - 5) * SWITCHES + i] = 1'((rotation >> bit_index) & 1) ^ ((low % span + rotation % span) >= span);
      end
    end
    return bits;
  endfunction

  function automatic settings_t network_settings(logic [31:0] mask, int rotation, ref compaction_t kept);
    settings_t bits;
    logic [79:0] rotate_bits;
    kept = compaction_settings(mask, kept);
    rotate_bits = rotation_settings(rotation);
    bits[63:0] = kept[63:0];
    bits[79:64] = kept[79:64] ^ rotate_bits[15:0];
    bits[143:80] = rotate_bits[79:16];
    return bits;
  endfunction

  function automatic int count_flips(settings_t earlier, settings_t later);
    settings_t changed;
    int count;
    changed = earlier ^ later;
    count = 0;
    for (int i = 0; i < SETTING_BITS; i++)
      count += int'(changed[i]);
    return count;
  endfunction

  function automatic logic [31:0] target_set(int rotation, int active);
    logic [31:0] targets;
    targets = '0;
    for (int j = 0; j < active; j++)
      targets[(rotation + j) % POSITIONS] = 1'b1;
    return targets;
  endfunction

endpackage
