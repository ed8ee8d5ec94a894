// Four-state check of the outputs after the minimum resets, inputs held idle
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_HALF_NS = 0.4445;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_OFFSET_NS = 1.37;

  // minimum reset lengths
  localparam int RST_CLK_CYCLES = 64;
  localparam int RST_PCLK_CYCLES = 8;
  localparam int PRESET_PCLK_CYCLES = 4;

  localparam int CHECK_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        step_strobe = 1'b0;
  logic [15:0] step_gate = '0;
  wire         step_state_valid;
  wire         step_state_last;
  wire  [95:0] step_state_data;
  logic        src_valid = 1'b0;
  wire         src_ready;
  logic [63:0] src_data = '0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [16:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        scan_en = 1'b0;
  logic  [7:0] scan_in = '0;
  wire   [7:0] scan_out;

  sse_core dut (.*);

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // resets
  int clk_edges = 0;
  int pclk_edges = 0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  initial begin
    wait (pclk_edges >= PRESET_PCLK_CYCLES);
    @(negedge pclk) presetn = 1'b1;
  end

  initial begin
    wait (clk_edges >= RST_CLK_CYCLES && pclk_edges >= RST_PCLK_CYCLES);
    @(negedge clk) rst_n = 1'b1;
  end

  // checks
  int clk_checked = 0;
  int pclk_checked = 0;
  int failures = 0;

  task automatic report(input string what);
    failures++;
    if (failures <= REPORT_LIMIT) $display("MISS at %.3f ns: %s", $realtime, what);
  endtask

  // Outputs are sampled at the falling edge, half a cycle clear of their launch.
  always @(negedge clk) begin
    if (rst_n && presetn && clk_checked < CHECK_CYCLES) begin
      clk_checked++;
      if ($isunknown(step_state_valid)) report($sformatf("step_state_valid = %b", step_state_valid));
      if ($isunknown(step_state_last)) report($sformatf("step_state_last = %b", step_state_last));
      if ($isunknown(src_ready)) report($sformatf("src_ready = %b", src_ready));
      if ($isunknown(scan_out)) report($sformatf("scan_out = %b", scan_out));
      if ($isunknown(step_state_data)) report($sformatf("step_state_data = %h", step_state_data));
      else if (step_state_valid === 1'b0 && step_state_data !== '0)
        report($sformatf("step_state_data = %h while not valid", step_state_data));
      if (step_state_valid === 1'b0 && step_state_last === 1'b1) report("step_state_last high while not valid");
    end
  end

  always @(negedge pclk) begin
    if (rst_n && presetn && pclk_checked < CHECK_CYCLES) begin
      pclk_checked++;
      if ($isunknown(pready)) report($sformatf("pready = %b", pready));
      if ($isunknown(pslverr)) report($sformatf("pslverr = %b", pslverr));
      if ($isunknown(prdata)) report($sformatf("prdata = %h", prdata));
      else if (pready === 1'b0 && prdata !== '0) report($sformatf("prdata = %h while not ready", prdata));
      if (pready === 1'b0 && pslverr === 1'b1) report("pslverr high while not ready");
    end
  end

  initial begin
    wait (clk_checked == CHECK_CYCLES && pclk_checked == CHECK_CYCLES);
    $display("FIGURE four_state_clk_cycles %0d", clk_checked);
    $display("FIGURE four_state_pclk_cycles %0d", pclk_checked);
    $display("FIGURE four_state_misses %0d", failures);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
