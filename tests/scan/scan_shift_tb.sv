// Scan shift through every chain of the netlist, 100 MHz on both clocks
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        step_strobe = 1'b0;
  logic [15:0] step_gate = '0;
  wire         step_state_valid;
  wire         step_state_last;
  wire  [95:0] step_state_data;
  logic        src_valid = 1'b0;
  wire         src_ready;
  logic [63:0] src_data = '0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [16:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        scan_en = 1'b1;
  logic  [7:0] scan_in = '0;
  wire   [7:0] scan_out;

  sse_core dut (.*);

  // Both clocks run in phase at the shift rate.
  initial begin
    forever begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      pclk = 1'b0;
    end
  end

  // chain lengths and polarity from the netlist trace
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    string file_name;
    int handle;
    int chain;
    int count;
    int flip;
    int found = 0;
    if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "no +chains=FILE");
    handle = $fopen(file_name, "r");
    if (handle == 0) $fatal(1, "cannot open %s", file_name);
    while ($fscanf(handle, "%d %d %d\n", chain, count, flip) == 3) begin
      length[chain] = count;
      invert[chain] = flip[0];
      if (count > longest) longest = count;
      found++;
    end
    $fclose(handle);
    if (found != CHAINS) $fatal(1, "%s holds %0d chains, not %0d", file_name, found, CHAINS);
  end

  // Inputs change 1 ns after the falling edge and outputs are sampled 1 ns
  // before it, so a bit driven in cycle n is seen in cycle n + length. A
  // falling-edge flop at the head of a chain takes the same count.
  logic [7:0] history [$];
  int first_change [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int failures = 0;
  logic [31:0] lfsr = 32'hACE1_2024;

  initial begin
    int flush_cycles;
    int total_cycles;
    #1;
    flush_cycles = longest + 8;
    total_cycles = 2 * longest + 64;
    for (int i = 0; i < CHAINS; i++) begin
      first_change[i] = -1;
      mismatches[i] = 0;
      unknown[i] = 0;
    end

    // flush with zeros, then every output must stand at its chain's polarity
    repeat (flush_cycles) @(posedge clk);
    #(HALF_PERIOD_NS - 1.0);
    for (int i = 0; i < CHAINS; i++) begin
      if (scan_out[i] !== invert[i]) begin
        $display("MISS chain %0d: scan_out = %b after %0d zeros, expected %b", i, scan_out[i], flush_cycles, invert[i]);
        failures++;
      end
    end

    // pseudo-random pattern, a 1 first to mark the arrival
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      logic [7:0] next;
      #2.0;
      if (cycle == 0) begin
        next = 8'hFF;
      end else begin
        for (int i = 0; i < CHAINS; i++) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          next[i] = lfsr[0];
        end
      end
      scan_in = next;
      history.push_back(next);
      @(posedge clk);
      #(HALF_PERIOD_NS - 1.0);
      for (int i = 0; i < CHAINS; i++) begin
        logic expected;
        logic [7:0] past;
        int sent;
        sent = cycle + 1 - length[i];
        past = (sent < 0) ? '0 : history[sent];
        expected = past[i] ^ invert[i];
        if ($isunknown(scan_out[i])) unknown[i]++;
        if (first_change[i] < 0 && scan_out[i] !== invert[i]) first_change[i] = cycle + 1;
        if (scan_out[i] !== expected) begin
          mismatches[i]++;
          if (mismatches[i] <= REPORT_LIMIT)
            $display("MISS chain %0d cycle %0d: scan_out = %b, expected %b", i, cycle + 1, scan_out[i], expected);
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d length %0d arrival %0d inverting %0d mismatches %0d unknown %0d",
               i, length[i], first_change[i], invert[i], mismatches[i], unknown[i]);
      $display("FIGURE scan_chain%0d_length %0d", i, length[i]);
      if (mismatches[i] != 0 || first_change[i] != length[i]) failures++;
    end
    $display("FIGURE scan_shift_cycles %0d", flush_cycles + total_cycles);
    $display("FIGURE scan_shift_misses %0d", failures);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
