`timescale 1ns/1ps

module chp_scan_tb;

  localparam int Chains = 16;
  localparam int FabricChain = 15;
  localparam time HalfPeriod = 5ns;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  chp dut (.*);

  // chain description
  int length [Chains];
  bit invert [Chains];
  bit described [Chains];

  // each chain has its own pseudo-random source, so a swapped or merged chain shows
  bit [31:0] state [Chains];
  bit captured [Chains][$];
  int mismatches [Chains];
  int unknown_late [Chains];
  int known_early [Chains];
  int compared [Chains];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  function automatic bit on_core(int chain);
    return chain != FabricChain;
  endfunction

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_invert;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_invert);
      if (count != 3) begin
        $fatal(1, "%s: a line does not hold a chain, a length and a polarity", path);
      end
      if (chain < 0 || chain >= Chains || chain_length < 1 || described[chain]) begin
        $fatal(1, "%s: chain %0d with length %0d is out of place", path, chain, chain_length);
      end
      length[chain] = chain_length;
      invert[chain] = chain_invert[0];
      described[chain] = 1'b1;
    end
    $fclose(file);
    foreach (described[chain]) begin
      if (!described[chain]) begin
        $fatal(1, "%s: chain %0d is missing", path, chain);
      end
    end
  endtask

  // scan_out is unknown until the chain has taken as many bits as it has flops, and equal to the
  // bit taken that many edges earlier after that
  task automatic check_outputs();
    for (int chain = 0; chain < Chains; chain++) begin
      int taken = captured[chain].size();
      logic observed = scan_out[chain];
      if (taken < length[chain]) begin
        if (!$isunknown(observed)) begin
          if (known_early[chain] < 3) begin
            $display("chain %0d: scan_out is %b after %0d of %0d shifts, unknown expected", chain, observed,
                     taken, length[chain]);
          end
          known_early[chain]++;
        end
      end else begin
        bit expected = captured[chain][taken - length[chain]] ^ invert[chain];
        compared[chain]++;
        if ($isunknown(observed)) begin
          unknown_late[chain]++;
        end
        if (observed !== expected) begin
          if (mismatches[chain] < 3) begin
            $display("chain %0d: scan_out is %b after %0d shifts, %b expected", chain, observed, taken, expected);
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  // one shift period; a stopped clock holds its chains, whose inputs still change
  task automatic shift(bit core_clock, bit fabric_clock);
    clk = core_clock;
    hclk = fabric_clock;
    for (int chain = 0; chain < Chains; chain++) begin
      if (on_core(chain) ? core_clock : fabric_clock) begin
        captured[chain].push_back(scan_in[chain]);
      end
    end
    #HalfPeriod;
    clk = 1'b0;
    hclk = 1'b0;
    check_outputs();
    for (int chain = 0; chain < Chains; chain++) begin
      scan_in[chain] = next_bit(chain);
    end
    #HalfPeriod;
  endtask

  initial begin
    int longest;
    int failed;

    longest = 0;
    failed = 0;
    read_chains();
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      scan_in[chain] = next_bit(chain);
    end
    #HalfPeriod;

    // resets asserted, so a flop that a reset clears outside the scan path breaks its chain
    repeat (longest + 50) shift(1'b1, 1'b1);
    repeat (100) shift(1'b1, 1'b0);

    // resets released
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (100) shift(1'b0, 1'b1);
    repeat (longest + 50) shift(1'b1, 1'b1);

    for (int chain = 0; chain < Chains; chain++) begin
      report_chain(chain, failed);
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, Chains);
    end else begin
      $display("SCAN PASS: %0d chains", Chains);
    end
    $finish;
  end

  task automatic report_chain(int chain, inout int failed);
    bit passed = mismatches[chain] == 0 && known_early[chain] == 0 && compared[chain] > length[chain];
    $display("chain %0d: %0d flops, %s, %0d shifts, %0d bits compared, %0d mismatches, %0d known early, %0d unknown",
             chain, length[chain], invert[chain] ? "inverting" : "true", captured[chain].size(), compared[chain],
             mismatches[chain], known_early[chain], unknown_late[chain]);
    if (!passed) begin
      failed++;
    end
  endtask

endmodule
