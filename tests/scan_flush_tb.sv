// Scan flush: shifts a pseudo-random stream through every chain of a netlist and checks each scan output.
module scan_flush_tb;

`ifdef FLUSH_TOP
  localparam int CHAINS = 72;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_CYCLES = 4096;
  localparam int MARGIN = 256;          // cycles compared beyond the longest chain

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DUT IN SHIFT MODE
  // Resets are held inactive and test_mode set, as in a tester's shift
  // sequence. Functional inputs stay unconnected; the scan enable selects SI
  // at every flop and opens every clock gate.
`ifdef FLUSH_TOP
  vcn dut (
    .clk       (clk),
    .axi_clk   (clk),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  vcn_tile dut (
    .clk      (clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int   length [CHAINS];
  bit   parity [CHAINS];
  bit   sent   [CHAINS][MAX_CYCLES];
  logic seen   [CHAINS][MAX_CYCLES];
  bit [31:0] state [CHAINS];

  // EXPECTED LENGTH AND PARITY
  task automatic read_expectations(output int longest);
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_parity;
    int read;
    string text;
    longest = 0;
    if (!$value$plusargs("expect=%s", path)) $fatal(1, "FLUSH FAIL: no +expect=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FLUSH FAIL: cannot read %s", path);
    read = 0;
    while ($fgets(text, file) != 0) begin
      if (text.len() == 0 || text[0] == "#") continue;
      if ($sscanf(text, "%d %d %d", chain, chain_length, chain_parity) != 3 || chain != read)
        $fatal(1, "FLUSH FAIL: %s: bad line for chain %0d", path, read);
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
      if (chain_length > longest) longest = chain_length;
      read++;
      if (read == CHAINS) break;
    end
    $fclose(file);
    if (read != CHAINS) $fatal(1, "FLUSH FAIL: %s lists %0d of %0d chains", path, read, CHAINS);
  endtask

  // Finds the shortest delay at which a chain's output follows its input, for the report
  function automatic string measured(int chain, int cycles);
    for (int delay = 1; delay + MARGIN / 2 < cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit follows = 1'b1;
        for (int cycle = delay; cycle < cycles && follows; cycle++)
          follows = (seen[chain][cycle] === (sent[chain][cycle - delay] ^ polarity[0]));
        if (follows) return $sformatf("it follows scan_in after %0d cycles, parity %0d", delay, polarity);
      end
    end
    return "it follows scan_in at no length";
  endfunction

  // SHIFT
  // scan_out is sampled just before each rising edge, so a chain of L flops
  // returns the bit driven L cycles earlier.
  initial begin
    int longest;
    int cycles;
    int failures;
    read_expectations(longest);
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) $fatal(1, "FLUSH FAIL: chains of %0d flops exceed the bench", longest);
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9e3779b9 ^ (chain * 32'h85ebca6b);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #5 clk = 1'b1;
      #10 clk = 1'b0;
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      if (length[chain] == 0) begin
        $display("FLUSH FAIL chain %0d: no traced length; %s", chain, measured(chain, cycles));
        failures++;
        continue;
      end
      for (int cycle = length[chain]; cycle < cycles; cycle++)
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ parity[chain])) wrong++;
      if (wrong != 0) begin
        $display("FLUSH FAIL chain %0d: %0d of %0d bits wrong at length %0d, parity %0d; %s",
                 chain, wrong, cycles - length[chain], length[chain], parity[chain], measured(chain, cycles));
        failures++;
      end
    end
    if (failures != 0) begin
      $display("FLUSH FAILED: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("FLUSH PASSED: %0d chains, %0d cycles, longest chain %0d flops", CHAINS, cycles, longest);
    $finish;
  end

endmodule
