// Top-level testbench of sse_core
`timescale 1ns / 1ps

module sse_core_tb;

  // Register map
  localparam logic [16:0] ID_ADDRESS = 17'h00000;
  localparam logic [16:0] CTRL_ADDRESS = 17'h00004;
  localparam logic [16:0] STATUS_ADDRESS = 17'h00008;
  localparam logic [16:0] STEPS_ADDRESS = 17'h0000C;
  localparam logic [16:0] OVERRUN_ADDRESS = 17'h00010;
  localparam logic [16:0] TOPOLOGY_ADDRESS = 17'h00014;
  localparam logic [16:0] SELECT_ADDRESS = 17'h00018;
  localparam logic [16:0] TABLE_BASE = 17'h00100;
  localparam logic [16:0] STATE_BASE = 17'h00200;
  localparam logic [16:0] SOURCE_BASE = 17'h00240;
  localparam logic [31:0] ID_VALUE = 32'h53534531;

  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_MISS = 32'h4;
  localparam logic [31:0] STATUS_COMMITTED = 32'h8;
  localparam logic [31:0] STATUS_SATURATED = 32'h10;

  // Step timing, in clk edges after E0
  localparam int FIRST_BEAT_EDGE = 137;
  localparam int STEP_BOUND_CYCLES = 151;
  localparam int BUSY_EDGES = 140;
  localparam int ROUND_LOAD_EDGE [0:5] = '{30, 54, 78, 102, 118, 134};

  // Case files
  localparam int LOAD_WORDS = 1 << 17;
  localparam int STEP_WORDS = 1 << 16;
  localparam int RECORD_WORDS = 40;
  localparam logic [31:0] END_MARK = 32'hFFFFFFFF;

  // Flags of run_records
  localparam int BACK_TO_BACK = 1;
  localparam int CHECK_LOOKUP = 2;
  localparam int HOLD_NEXT = 4;
  localparam int EDGE_COMMIT = 8;
  localparam int READBACK = 16;
  localparam int NO_FINAL_WAIT = 32;

  // clk cycles in a pclk cycle of the saturation run
  localparam int PCLK_RATIO = 4;

  localparam int APB_TIMEOUT_CYCLES = 400;
  localparam int STREAM_TIMEOUT_CYCLES = 4000;
  localparam int ERROR_LIMIT = 20;

  // Ports
  logic clk;
  logic rst_n;
  logic step_strobe;
  logic [15:0] step_gate;
  wire step_state_valid;
  wire step_state_last;
  wire [95:0] step_state_data;
  logic src_valid;
  wire src_ready;
  logic [63:0] src_data;
  logic pclk;
  logic presetn;
  logic psel;
  logic penable;
  logic pwrite;
  logic [16:0] paddr;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  sse_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .step_strobe(step_strobe),
    .step_gate(step_gate),
    .step_state_valid(step_state_valid),
    .step_state_last(step_state_last),
    .step_state_data(step_state_data),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name;
  string case_name;
  real clk_period_ns;
  real pclk_period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real pclk_high_ns;
  real pclk_low_ns;
  real rst_min_ns;
  real preset_min_ns;
  real pclk_start_ns;
  bit pclk_locked;
  int unsigned seed;
  int watchdog_us;
  bit apb_trace;
  bit step_trace;

  // Case images
  logic [31:0] load_image [0:LOAD_WORDS-1];
  logic [31:0] reload_image [0:LOAD_WORDS-1];
  logic [31:0] step_image [0:STEP_WORDS-1];
  logic [31:0] saturation_image [0:STEP_WORDS/RECORD_WORDS-1];
  int record_count;
  int reload_position;
  bit have_reload;

  // What the core should hold
  logic [31:0] known [int unsigned];
  logic [23:0] current_x [0:15];
  logic [23:0] active_u [0:7];
  int expected_steps;
  int expected_overruns;
  bit miss_sticky;
  bit saturated_expected;
  bit saturated_known;
  longint saturated_clear_cycle;
  int saturated_reads;
  int sram_low_address;
  logic [31:0] sram_low_data;

  // Bookkeeping of steps and beats
  int expected_record [$];
  longint expected_e0 [$];
  int issued_steps;
  int finished_steps;
  int beat_index;
  int beat_record;
  longint beat_e0;
  bit beats_free;
  int worst_step_cycles;
  int checked_steps;

  // Stream driver state
  bit sender_busy;
  bit update_waiting;
  longint commit_cycle;
  int launched_update;
  logic [63:0] custom_beats [0:3];
  int edge_commits;
  int partial_updates;
  int held_beats;

  // Clock and reset tracking
  longint clk_cycle;
  int rst_low_clk_edges;
  int preset_low_pclk_edges;
  realtime clk_fall_time;
  realtime apb_free_time;
  longint pclk_rise_cycle;
  event pclk_rose;
  int clk_resets;
  bit checks_on;
  int error_count;
  bit traffic_on;
  int traffic_processes;

  // Latencies of a STATUS access in the saturation run. A read set up after clk edge E(o) returns the
  // register as it stands after E(o + read_latency), a write set up there acts on E(o + write_latency).
  int read_latency;
  int write_latency;
  int read_edges;

  // Loop bounds set at run time, so that loops around timed tasks stay loops
  int eight;
  int sixteen;

  // Failure reporting

  task automatic finish_run();
    if (test_name == "workload" && error_count == 0) begin
      $display("FIGURE step_cycles %0d", worst_step_cycles);
    end
    if (saturated_reads == 0 && error_count == 0) begin
      fail("no STATUS read was held to the saturated flag of the model");
    end
    $display("%s: %0d steps checked, worst step %0d cycles, %0d reads of STATUS.saturated checked, %0d errors, %0.1f us simulated",
             test_name, checked_steps, worst_step_cycles, saturated_reads, error_count, $realtime / 1000.0);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // A failure is reported where it is found, and the run stops after ERROR_LIMIT of them
  bit stop_run;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      stop_run = 1'b1;
    end
  endtask

  // Clocks and edge counters

  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;
    rst_low_clk_edges = (rst_n === 1'b0) ? rst_low_clk_edges + 1 : 0;
  end

  always @(posedge pclk) begin
    preset_low_pclk_edges = (presetn === 1'b0) ? preset_low_pclk_edges + 1 : 0;
    if (pclk_locked && pclk_rise_cycle >= 0 && clk_cycle != pclk_rise_cycle + PCLK_RATIO) begin
      fail($sformatf("bench: pclk rises after clk cycle %0d, expected %0d", clk_cycle,
                     pclk_rise_cycle + PCLK_RATIO));
    end
    pclk_rise_cycle = clk_cycle;
    -> pclk_rose;
  end

  // clk logic clears STATUS.saturated in reset
  always @(negedge rst_n) begin
    clk_resets++;
    saturated_expected = 1'b0;
    saturated_known = 1'b1;
  end

  task automatic run_clocks();
    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns);
        clk_fall_time = $realtime;
        clk = 1'b0;
      end
      begin
        if (pclk_locked) begin
          #(pclk_start_ns);
        end else begin
          #(($urandom % 1000) * pclk_period_ns / 1000.0);
        end
        forever begin
          #(pclk_low_ns) pclk = 1'b1;
          #(pclk_high_ns) pclk = 1'b0;
        end
      end
    join_none
  endtask

  task automatic align_clk();
    if (clk !== 1'b0 || clk_fall_time != $realtime) begin
      @(negedge clk);
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    align_clk();
    while (clk_cycle < cycle) @(negedge clk);
  endtask

  // Case records

  function automatic logic [31:0] record_word(input int record, input int word);
    return step_image[record * RECORD_WORDS + word];
  endfunction

  function automatic int record_beats(input int record);
    return int'(record_word(record, 1) & 32'h7);
  endfunction

  function automatic bit record_reload(input int record);
    return record_word(record, 1)[8];
  endfunction

  // [5:0] round register loads that saturate, [15:8] rounding units
  function automatic logic [31:0] record_saturation(input int record);
    return saturation_image[record];
  endfunction

  // Edge after E0 that sets STATUS.saturated, 0 when the record saturates nothing
  function automatic int saturation_edge(input int record);
    for (int load = 0; load < 6; load++) begin
      if (record_saturation(record)[load]) begin
        return ROUND_LOAD_EDGE[load] + 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [63:0] record_beat(input int record, input int beat);
    return {record_word(record, 3 + 2 * beat), record_word(record, 2 + 2 * beat)};
  endfunction

  function automatic logic [95:0] record_state_beat(input int record, input int beat);
    logic [95:0] data;
    for (int k = 0; k < 4; k++) begin
      data[24 * k +: 24] = record_word(record, 11 + 4 * beat + k)[23:0];
    end
    return data;
  endfunction

  function automatic logic [31:0] image_word(input bit reload, input int index);
    return reload ? reload_image[index] : load_image[index];
  endfunction

  task automatic open_case();
    string folder;
    string path;
    int handle;
    for (int i = 0; i < LOAD_WORDS; i++) begin
      load_image[i] = END_MARK;
      reload_image[i] = END_MARK;
    end
    for (int i = 0; i < STEP_WORDS; i++) begin
      step_image[i] = END_MARK;
    end
    for (int i = 0; i < STEP_WORDS / RECORD_WORDS; i++) begin
      saturation_image[i] = END_MARK;
    end
    folder = {"tests/cases/", case_name, "/"};

    path = {folder, "load.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      return;
    end
    $fclose(handle);
    $readmemh(path, load_image);

    path = {folder, "steps.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      return;
    end
    $fclose(handle);
    $readmemh(path, step_image);

    path = {folder, "saturated.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      return;
    end
    $fclose(handle);
    $readmemh(path, saturation_image);

    path = {folder, "reload.hex"};
    handle = $fopen(path, "r");
    have_reload = handle != 0;
    if (have_reload) begin
      $fclose(handle);
      $readmemh(path, reload_image);
    end
    reload_position = 0;

    record_count = 0;
    while (record_count < STEP_WORDS / RECORD_WORDS && record_word(record_count, 0) != END_MARK) begin
      if (record_reload(record_count) && !have_reload) begin
        fail($sformatf("record %0d asks for a reload block, but the case has no reload.hex", record_count));
      end
      if (saturation_image[record_count] === END_MARK) begin
        fail($sformatf("saturated.hex has no word for record %0d", record_count));
      end
      record_count++;
    end
    if (record_count == 0) begin
      fail({"case ", case_name, " has no step records"});
      return;
    end
    $display("%s: case %s, %0d steps", test_name, case_name, record_count);
  endtask

  // Addresses and readback values

  function automatic logic [16:0] pattern_address(input int entry);
    return TABLE_BASE + 17'(16 * entry);
  endfunction

  function automatic logic [16:0] mask_address(input int entry);
    return TABLE_BASE + 17'(16 * entry + 4);
  endfunction

  function automatic logic [16:0] entry_address(input int entry);
    return TABLE_BASE + 17'(16 * entry + 8);
  endfunction

  function automatic logic [16:0] state_address(input int index);
    return STATE_BASE + 17'(4 * index);
  endfunction

  function automatic logic [16:0] source_address(input int index);
    return SOURCE_BASE + 17'(4 * index);
  endfunction

  function automatic logic [31:0] readback_of(input logic [16:0] address, input logic [31:0] data);
    if (address[16]) begin
      return address[2] ? {25'd0, data[6:0]} : data;
    end
    if (address == CTRL_ADDRESS) begin
      return {31'd0, data[0]};
    end
    if (address >= TABLE_BASE && address < STATE_BASE) begin
      if (address[3:2] == 2'd2) begin
        return {data[31], 27'd0, data[3:0]};
      end
      return {8'd0, data[23:0]};
    end
    if (address >= STATE_BASE && address < SOURCE_BASE) begin
      return {{8{data[23]}}, data[23:0]};
    end
    return data;
  endfunction

  function automatic logic [31:0] sign_extend(input logic [23:0] value);
    return {{8{value[23]}}, value};
  endfunction

  // APB master

  // Every transfer is driven by one process, so its code is generated once
  localparam int CHECK_NONE = 0;
  localparam int CHECK_ERROR = 1;
  localparam int CHECK_DATA = 2;

  bit apb_request;
  int apb_request_check;
  logic apb_request_expect_error;
  logic [31:0] apb_request_expected;
  logic [31:0] apb_request_mask;
  logic apb_request_write;
  logic [16:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  logic apb_response_error;
  bit apb_response_aborted;

  longint apb_setup_cycle;
  longint apb_done_cycle;

  // No step or clk reset can change STATUS.saturated
  function automatic bit saturated_steady();
    if (beats_free || rst_n !== 1'b1) begin
      return 1'b0;
    end
    foreach (expected_record[i]) begin
      if (expected_record[i] < 0 || record_saturation(expected_record[i])[5:0] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Every STATUS read is held to the flag that the model predicts, where nothing can change it
  // during the transfer. A served write of bit 4 clears it, or leaves it unknown if a step may set it.
  task automatic track_saturated(input bit steady_before, input int resets_before);
    bit steady;
    if ({apb_request_address[16:2], 2'b00} != STATUS_ADDRESS) begin
      return;
    end
    steady = steady_before && saturated_steady() && clk_resets == resets_before;
    if (!apb_request_write && !apb_response_aborted && apb_response_error === 1'b0 && steady && saturated_known) begin
      saturated_reads++;
      if (apb_response_data[4] !== saturated_expected) begin
        fail($sformatf("STATUS reads %08h, saturated expected %b", apb_response_data, saturated_expected));
      end
    end
    if (apb_request_write && apb_request_data[4] && (apb_response_aborted || apb_response_error === 1'b0)) begin
      saturated_clear_cycle = clk_cycle;
      saturated_known = steady && !apb_response_aborted;
      saturated_expected = 1'b0;
    end
  endtask

  task automatic apb_master();
    int cycles;
    bit steady_before;
    int resets_before;
    logic [31:0] check_mask;
    forever begin
      wait (apb_request == 1'b1);
      steady_before = saturated_steady();
      resets_before = clk_resets;
      apb_response_data = 32'd0;
      apb_response_error = 1'b0;
      apb_response_aborted = 1'b0;
      if (pclk !== 1'b0 || apb_free_time != $realtime) begin
        @(negedge pclk);
      end
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_request_write;
      paddr = apb_request_address;
      pwdata = apb_request_write ? apb_request_data : $urandom;
      @(negedge pclk);
      apb_setup_cycle = pclk_rise_cycle;
      if (presetn !== 1'b1) begin
        apb_response_aborted = 1'b1;
      end else begin
        penable = 1'b1;
        cycles = 0;
        while (pready !== 1'b1 && !apb_response_aborted) begin
          @(negedge pclk);
          cycles++;
          if (presetn !== 1'b1) begin
            apb_response_aborted = 1'b1;
          end else if (cycles > APB_TIMEOUT_CYCLES) begin
            fail($sformatf("APB %s of %05h: no pready within %0d pclk cycles",
                           apb_request_write ? "write" : "read", apb_request_address, APB_TIMEOUT_CYCLES));
            apb_response_aborted = 1'b1;
          end
        end
      end
      if (!apb_response_aborted) begin
        apb_done_cycle = pclk_rise_cycle;
        apb_response_data = prdata;
        apb_response_error = pslverr;
        if ($isunknown({prdata, pslverr})) begin
          fail($sformatf("APB access of %05h ends with unknown prdata %h or pslverr %b",
                         apb_request_address, prdata, pslverr));
        end
        if ((apb_request_write || pslverr) && prdata !== 32'd0) begin
          fail($sformatf("prdata %08h at the end of a %s of %05h", prdata,
                         pslverr ? "refused access" : "write", apb_request_address));
        end
        @(negedge pclk);
      end
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      apb_free_time = $realtime;

      if (apb_trace) begin
        $display("%0.3f ns: APB %0s %05h %08h -> %08h pslverr %b abandoned %b", $realtime,
                 apb_request_write ? "write" : "read", apb_request_address, apb_request_data, apb_response_data,
                 apb_response_error, apb_response_aborted);
      end

      // expected outcome, with STATUS.saturated left to track_saturated
      check_mask = apb_request_mask;
      if ({apb_request_address[16:2], 2'b00} == STATUS_ADDRESS) begin
        check_mask = check_mask & ~STATUS_SATURATED;
      end
      track_saturated(steady_before, resets_before);
      if (apb_request_check != CHECK_NONE) begin
        if (apb_response_aborted) begin
          if (apb_request_check == CHECK_DATA) begin
            fail($sformatf("read of %05h abandoned", apb_request_address));
          end
        end else if (apb_response_error !== apb_request_expect_error) begin
          fail($sformatf("%s %05h: pslverr %b, expected %b",
                         apb_request_write ? $sformatf("write of %08h to", apb_request_data) : "read of",
                         apb_request_address, apb_response_error, apb_request_expect_error));
        end else if (apb_request_check == CHECK_DATA && !apb_request_expect_error
                     && (apb_response_data & check_mask) !== (apb_request_expected & check_mask)) begin
          fail($sformatf("read of %05h gives %08h, expected %08h in bits %08h", apb_request_address,
                         apb_response_data, apb_request_expected, apb_request_mask));
        end
      end
      apb_request = 1'b0;
    end
  endtask

  task automatic apb_send(input logic write, input logic [16:0] address, input logic [31:0] data, input int check,
                          input logic expect_error, input logic [31:0] expected, input logic [31:0] mask);
    wait (apb_request == 1'b0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_check = check;
    apb_request_expect_error = expect_error;
    apb_request_expected = expected;
    apb_request_mask = mask;
    apb_request = 1'b1;
    wait (apb_request == 1'b0);
  endtask

  task automatic apb_access(input logic write, input logic [16:0] address, input logic [31:0] data_in,
                            output logic [31:0] data_out, output logic error, output bit aborted);
    apb_send(write, address, data_in, CHECK_NONE, 1'b0, 32'd0, 32'd0);
    data_out = apb_response_data;
    error = apb_response_error;
    aborted = apb_response_aborted;
  endtask

  task automatic apb_write(input logic [16:0] address, input logic [31:0] data, input logic expect_error);
    apb_send(1'b1, address, data, CHECK_ERROR, expect_error, 32'd0, 32'd0);
  endtask

  task automatic apb_read(input logic [16:0] address, output logic [31:0] data);
    apb_send(1'b0, address, 32'd0, CHECK_ERROR, 1'b0, 32'd0, 32'd0);
    data = apb_response_data;
  endtask

  task automatic apb_check(input logic [16:0] address, input logic [31:0] expected, input logic expect_error);
    apb_send(1'b0, address, 32'd0, CHECK_DATA, expect_error, expected, 32'hFFFFFFFF);
  endtask

  task automatic apb_check_masked(input logic [16:0] address, input logic [31:0] expected, input logic [31:0] mask);
    apb_send(1'b0, address, 32'd0, CHECK_DATA, 1'b0, expected, mask);
  endtask

  // Tracked writes and loads

  task automatic write_tracked(input logic [16:0] address, input logic [31:0] data);
    apb_write(address, data, 1'b0);
    if (address[16] && !address[2]) begin
      sram_low_address = int'(address);
      sram_low_data = data;
    end else if (address[16]) begin
      if (sram_low_address == int'({address[16:3], 3'b000})) begin
        known[sram_low_address] = sram_low_data;
        known[int'(address)] = readback_of(address, data);
      end
      sram_low_address = -1;
    end else begin
      known[int'(address)] = readback_of(address, data);
      if (address >= STATE_BASE && address < SOURCE_BASE) begin
        current_x[address[5:2]] = data[23:0];
      end
    end
  endtask

  task automatic apply_block(input bit reload, inout int position, input bit skip_sram, input bit readback);
    int addresses [$];
    logic [16:0] address;
    logic [31:0] data;
    int writes;
    writes = 0;
    while (image_word(reload, position) != END_MARK) begin
      address = image_word(reload, position)[16:0];
      data = image_word(reload, position + 1);
      position += 2;
      if (skip_sram && address[16]) begin
        continue;
      end
      write_tracked(address, data);
      addresses.push_back(int'(address));
      writes++;
      if (position >= LOAD_WORDS - 2) begin
        fail("write block without an end mark");
        break;
      end
    end
    position++;
    if (readback) begin
      foreach (addresses[i]) begin
        address = addresses[i][16:0];
        apb_check(address, known[addresses[i]], 1'b0);
      end
    end
    $display("%s: %0d writes applied, read back %0d, at %0.1f us", test_name, writes, readback, $realtime / 1000.0);
  endtask

  task automatic load_case(input bit skip_sram, input bit readback);
    int position;
    position = 0;
    apply_block(1'b0, position, skip_sram, readback);
  endtask

  task automatic check_known(input logic [16:0] address);
    if (known.exists(int'(address))) begin
      apb_check(address, known[int'(address)], 1'b0);
    end
  endtask

  task automatic check_states();
    for (int i = 0; i < sixteen; i++) begin
      apb_check(state_address(i), sign_extend(current_x[i]), 1'b0);
    end
  endtask

  task automatic check_sources();
    for (int i = 0; i < eight; i++) begin
      apb_check(source_address(i), sign_extend(active_u[i]), 1'b0);
    end
  endtask

  task automatic restore_states();
    for (int i = 0; i < sixteen; i++) begin
      write_tracked(state_address(i), sign_extend(current_x[i]));
    end
  endtask

  // Halt and status

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'd0;
    while (!status[0]) begin
      apb_read(STATUS_ADDRESS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS.idle does not rise after the halt");
        break;
      end
    end
  endtask

  task automatic halt_core();
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0);
    wait_idle();
  endtask

  task automatic release_core();
    apb_write(CTRL_ADDRESS, 32'h0, 1'b0);
  endtask

  task automatic check_counters();
    apb_check(STEPS_ADDRESS, expected_steps, 1'b0);
    apb_check(OVERRUN_ADDRESS, expected_overruns, 1'b0);
  endtask

  // Step outputs

  task automatic clear_steps();
    expected_record.delete();
    expected_e0.delete();
    finished_steps = issued_steps;
    beat_index = 0;
  endtask

  task automatic take_beat();
    logic [95:0] expected;
    int cycles;
    if (beat_index == 0) begin
      if (expected_record.size() == 0) begin
        if (!beats_free && rst_n === 1'b1) begin
          fail("state beat with no step started");
        end
        beat_record = -2;
        beat_e0 = -1;
      end else begin
        beat_record = expected_record[0];
        beat_e0 = expected_e0[0];
        if (clk_cycle != beat_e0 + longint'(FIRST_BEAT_EDGE)) begin
          fail($sformatf("first beat of step %0d driven from E%0d, expected E%0d", beat_record,
                         clk_cycle - beat_e0, FIRST_BEAT_EDGE));
        end
      end
    end
    if (beat_record >= 0) begin
      expected = record_state_beat(beat_record, beat_index);
      if (step_state_data !== expected) begin
        fail($sformatf("step %0d beat %0d: data %h, expected %h", beat_record, beat_index,
                       step_state_data, expected));
      end
    end
    if (step_state_last !== (beat_index == 3)) begin
      fail($sformatf("step_state_last %b on beat %0d", step_state_last, beat_index));
    end
    beat_index++;
    if (beat_index == 4) begin
      beat_index = 0;
      if (beat_record < 0) begin
        saturated_known = 1'b0;
      end else if (record_saturation(beat_record)[5:0] != 0) begin
        saturated_known = saturated_known || saturated_clear_cycle < beat_e0;
        saturated_expected = 1'b1;
      end
      if (beat_record != -2) begin
        cycles = int'(clk_cycle + 1 - beat_e0);
        if (step_trace) begin
          $display("%0.3f ns: last beat of step %0d, %0d cycles", $realtime, beat_record, cycles);
        end
        if (cycles > worst_step_cycles) begin
          worst_step_cycles = cycles;
        end
        if (cycles > STEP_BOUND_CYCLES) begin
          fail($sformatf("step %0d took %0d cycles from strobe to last beat", beat_record, cycles));
        end
        if (beat_record >= 0) begin
          for (int i = 0; i < 16; i++) begin
            current_x[i] = record_word(beat_record, 11 + i)[23:0];
          end
          checked_steps++;
        end
        void'(expected_record.pop_front());
        void'(expected_e0.pop_front());
        finished_steps++;
      end
    end
  endtask

  task automatic check_clk_outputs();
    if ($isunknown({step_state_valid, src_ready})) begin
      fail($sformatf("step_state_valid %b, src_ready %b", step_state_valid, src_ready));
    end
    if (rst_low_clk_edges >= 3) begin
      if (step_state_valid !== 1'b0) begin
        fail("step_state_valid high while clk logic is in reset");
      end
      if (src_ready !== 1'b0) begin
        fail("src_ready high while clk logic is in reset");
      end
    end
    if (update_waiting && src_ready !== 1'b0) begin
      fail("src_ready high while a committed update waits");
    end
    if (step_state_valid === 1'b1) begin
      take_beat();
    end else begin
      // a reset may cut a step's beats short
      if (beat_index != 0 && rst_n === 1'b1) begin
        fail($sformatf("step_state_valid low after %0d beats", beat_index));
      end
      beat_index = 0;
      if (step_state_data !== 96'd0 || step_state_last !== 1'b0) begin
        fail($sformatf("step_state_data %h, last %b while step_state_valid is low", step_state_data, step_state_last));
      end
      if (expected_record.size() != 0 && clk_cycle > expected_e0[0] + longint'(STEP_BOUND_CYCLES)) begin
        fail($sformatf("no state beats for step %0d within %0d cycles", expected_record[0], STEP_BOUND_CYCLES));
        void'(expected_record.pop_front());
        void'(expected_e0.pop_front());
        finished_steps++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checks_on) begin
      check_clk_outputs();
    end
  end

  always @(negedge pclk) begin
    if (checks_on) begin
      if ($isunknown(pready)) begin
        fail("pready unknown");
      end
      if (pready !== 1'b1 && (prdata !== 32'd0 || pslverr !== 1'b0)) begin
        fail($sformatf("prdata %h, pslverr %b while pready is low", prdata, pslverr));
      end
      if (preset_low_pclk_edges >= 3 && pready !== 1'b0) begin
        fail("pready high while presetn is low");
      end
    end
  end

  // Strobes

  task automatic start_step(input int record);
    align_clk();
    step_strobe = 1'b1;
    step_gate = (record >= 0) ? record_word(record, 0)[15:0] : 16'($urandom);
    expected_record.push_back(record);
    expected_e0.push_back(clk_cycle + 1);
    if (step_trace) begin
      $display("%0.3f ns: strobe for step %0d, E0 at cycle %0d", $realtime, record, clk_cycle + 1);
    end
    issued_steps++;
    expected_steps++;
    @(negedge clk);
    step_strobe = 1'b0;
    step_gate = 16'($urandom);
    if (record >= 0) begin
      for (int i = 0; i < 8; i++) begin
        active_u[i] = record_word(record, 27 + i)[23:0];
      end
    end
  endtask

  // Strobe held for the given number of cycles, none of them expected to start a step
  task automatic ignored_strobe(input int cycles);
    align_clk();
    step_strobe = 1'b1;
    step_gate = 16'($urandom);
    repeat (cycles) begin
      @(negedge clk);
      step_gate = 16'($urandom);
    end
    step_strobe = 1'b0;
  endtask

  task automatic wait_steps_done();
    if (finished_steps == issued_steps) begin
      align_clk();
    end else begin
      wait (finished_steps == issued_steps);
    end
  endtask

  // Source stream

  function automatic logic [63:0] with_ignored_bits(input logic [63:0] beat);
    logic [12:0] noise;
    noise = 13'($urandom);
    return {beat[63], noise, beat[49:0]};
  endfunction

  function automatic logic [63:0] source_beat(input int pair, input logic [23:0] even, input logic [23:0] odd,
                                             input bit last);
    logic [1:0] pair_bits;
    pair_bits = pair[1:0];
    return {last, 13'd0, pair_bits, odd, even};
  endfunction

  // Beats first to first + count - 1 of a record, or of custom_beats for record -1, are sent by one
  // process. With halted set, the core is halted and idle, and a last beat is applied on the next edge.
  int send_record;
  int send_first;
  int send_count;
  int send_gap;
  bit send_halted;

  task automatic stream_sender();
    logic [63:0] beat;
    int gap;
    int waited;
    bit last;
    forever begin
      wait (sender_busy == 1'b1);
      align_clk();
      for (int j = send_first; j < send_first + send_count; j++) begin
        beat = (send_record >= 0) ? record_beat(send_record, j) : custom_beats[j];
        gap = (j == send_first && send_gap < 0) ? 0 : $urandom_range(0, (send_gap < 0) ? 6 : send_gap);
        if (gap > 0) begin
          src_valid = 1'b0;
          src_data = {$urandom, $urandom};
          repeat (gap) @(negedge clk);
        end
        src_valid = 1'b1;
        src_data = with_ignored_bits(beat);
        waited = 0;
        if (src_ready !== 1'b1) begin
          held_beats++;
        end
        while (src_ready !== 1'b1) begin
          @(negedge clk);
          waited++;
          if (rst_n !== 1'b1 || !traffic_on) begin
            break;
          end
          if (waited > STREAM_TIMEOUT_CYCLES) begin
            fail($sformatf("source beat not accepted within %0d cycles", STREAM_TIMEOUT_CYCLES));
            break;
          end
        end
        if (src_ready !== 1'b1 || rst_n !== 1'b1 || !traffic_on) begin
          break;
        end
        last = beat[63];
        @(negedge clk);
        if (last) begin
          src_valid = 1'b0;
          src_data = {$urandom, $urandom};
          commit_cycle = clk_cycle;
          if (step_trace) begin
            $display("%0.3f ns: update committed on cycle %0d", $realtime, commit_cycle);
          end
          if (src_ready !== 1'b0) begin
            fail("src_ready high in the cycle after a last beat");
          end
          if (send_halted) begin
            @(negedge clk);
            if (src_ready !== 1'b1) begin
              fail("src_ready low two cycles after a last beat while halted and idle");
            end
          end else begin
            update_waiting = 1'b1;
          end
        end
      end
      src_valid = 1'b0;
      src_data = {$urandom, $urandom};
      sender_busy = 1'b0;
    end
  endtask

  task automatic start_update(input int record, input int first, input int count, input int max_gap, input bit halted);
    wait (sender_busy == 1'b0);
    send_record = record;
    send_first = first;
    send_count = count;
    send_gap = max_gap;
    send_halted = halted;
    sender_busy = 1'b1;
  endtask

  task automatic send_update(input int record, input int first, input int count, input int max_gap, input bit halted);
    start_update(record, first, count, max_gap, halted);
    wait (sender_busy == 1'b0);
  endtask

  task automatic launch_update(input int record);
    launched_update = record;
    start_update(record, 0, record_beats(record), 12, 1'b0);
  endtask

  // Case steps

  task automatic check_lookup(input int record);
    logic [31:0] expected;
    logic [31:0] status;
    wait_steps_done();
    expected = record_word(record, 10) & 32'h10F;
    apb_check(TOPOLOGY_ADDRESS, expected, 1'b0);
    if (expected[8]) begin
      miss_sticky = 1'b1;
    end
    apb_read(STATUS_ADDRESS, status);
    if (status[2] !== miss_sticky) begin
      fail($sformatf("STATUS.miss %b after step %0d, expected %b", status[2], record, miss_sticky));
    end
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("STATUS %08h between steps", status));
    end
    if (miss_sticky && record[0]) begin
      apb_write(STATUS_ADDRESS, 32'hFFFFFFFB, 1'b0);
      apb_check_masked(STATUS_ADDRESS, STATUS_MISS, STATUS_MISS | STATUS_IDLE | STATUS_BUSY);
      apb_write(STATUS_ADDRESS, STATUS_MISS, 1'b0);
      apb_check_masked(STATUS_ADDRESS, 32'd0, STATUS_MISS | STATUS_IDLE | STATUS_BUSY);
      miss_sticky = 1'b0;
    end
  endtask

  // Steps of the case are run by one process
  bit run_request;
  int run_first;
  int run_last;
  int run_flags;

  task automatic start_records(input int first, input int last, input int flags);
    wait (run_request == 1'b0);
    run_first = first;
    run_last = last;
    run_flags = flags;
    run_request = 1'b1;
  endtask

  task automatic run_records(input int first, input int last, input int flags);
    start_records(first, last, flags);
    wait (run_request == 1'b0);
  endtask

  task automatic step_runner();
    forever begin
      wait (run_request == 1'b1);
      step_records(run_first, run_last, run_flags);
      run_request = 1'b0;
    end
  endtask

  task automatic step_records(input int first, input int last, input int flags);
    int beats;
    int next_beats;
    longint e0;
    bit applied;
    bit edge_commit;
    logic [31:0] status;
    for (int record = first; record <= last; record++) begin
      beats = record_beats(record);
      if (beats > 0 && beats < 4) begin
        partial_updates++;
      end

      // reload block
      if (record_reload(record)) begin
        wait (sender_busy == 1'b0);
        wait_steps_done();
        halt_core();
        apply_block(1'b1, reload_position, 1'b0, (flags & READBACK) != 0);
        release_core();
      end

      // update of this step
      if (beats > 0 && launched_update != record) begin
        launched_update = record;
        send_update(record, 0, beats, 12, 1'b0);
      end
      wait (sender_busy == 1'b0);

      // with an update waiting, offer the next one already
      next_beats = (record < last) ? record_beats(record + 1) : 0;
      if (((flags & HOLD_NEXT) != 0) && beats > 0 && next_beats > 0 && !record_reload(record + 1)) begin
        launched_update = record + 1;
        start_update(record + 1, 0, next_beats, -1, 1'b0);
      end

      // spacing
      if ((flags & BACK_TO_BACK) == 0) begin
        wait_steps_done();
        clk_cycles($urandom_range(1, 30));
      end

      // last beat of the next update on this strobe's edge
      edge_commit = 1'b0;
      if (((flags & EDGE_COMMIT) != 0) && beats == 0 && next_beats > 0 && !record_reload(record + 1)
          && launched_update != record + 1) begin
        launched_update = record + 1;
        if (next_beats > 1) begin
          send_update(record + 1, 0, next_beats - 1, 4, 1'b0);
        end
        wait_steps_done();
        src_valid = 1'b1;
        src_data = with_ignored_bits(record_beat(record + 1, next_beats - 1));
        if (src_ready !== 1'b1) begin
          fail("src_ready low at the strobe edge with no update waiting");
        end
        edge_commit = 1'b1;
      end

      wait_steps_done();
      start_step(record);
      e0 = clk_cycle;
      if (edge_commit) begin
        src_valid = 1'b0;
        src_data = {$urandom, $urandom};
        commit_cycle = e0;
        update_waiting = 1'b1;
        edge_commits++;
      end
      applied = update_waiting && commit_cycle < e0;
      if (applied) begin
        update_waiting = 1'b0;
      end

      // E1: update applied, src_ready high unless one is waiting
      @(negedge clk);
      if (src_ready !== !update_waiting) begin
        fail($sformatf("src_ready %b after E1 of step %0d, expected %b", src_ready, record, !update_waiting));
      end
      if (edge_commit) begin
        apb_read(STATUS_ADDRESS, status);
        if (status[3:0] !== 4'b1010) begin
          fail($sformatf("STATUS %08h while a step runs with an update committed on its strobe edge", status));
        end
      end

      // next update in flight during this step
      if (record < last && next_beats > 0 && !record_reload(record + 1) && launched_update != record + 1) begin
        launch_update(record + 1);
      end

      if ((flags & CHECK_LOOKUP) != 0) begin
        check_lookup(record);
      end
    end
    if ((flags & NO_FINAL_WAIT) == 0) begin
      wait (sender_busy == 1'b0);
      wait_steps_done();
    end
  endtask

  // A step with every table entry disabled, which misses; its x' is not known
  task automatic miss_step();
    logic [31:0] entries [0:15];
    longint e0;
    for (int e = 0; e < sixteen; e++) begin
      entries[e] = known.exists(int'(entry_address(e))) ? known[int'(entry_address(e))] : 32'd0;
      if (entries[e][31]) begin
        write_tracked(entry_address(e), entries[e] & 32'h7FFFFFFF);
      end
    end
    release_core();
    start_step(-1);
    e0 = clk_cycle;

    // overrun while it runs
    wait_until_cycle(e0 + 4);
    ignored_strobe(1);
    expected_overruns++;
    wait_steps_done();
    apb_check(TOPOLOGY_ADDRESS, 32'h100, 1'b0);
    apb_check_masked(STATUS_ADDRESS, STATUS_MISS, STATUS_MISS | STATUS_BUSY | STATUS_IDLE);
    miss_sticky = 1'b1;
    halt_core();
    for (int e = 0; e < sixteen; e++) begin
      if (entries[e][31]) begin
        write_tracked(entry_address(e), entries[e]);
      end
    end
    restore_states();
  endtask

  // Resets

  task automatic first_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(2.0 * rst_min_ns);
    @(negedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    clk_cycles(2);
    checks_on = 1'b1;
    repeat (6) @(negedge pclk);
  endtask

  task automatic after_clk_reset();
    clear_steps();
    update_waiting = 1'b0;
    launched_update = -1;
    expected_steps = 0;
    expected_overruns = 0;
    miss_sticky = 1'b0;
    saturated_expected = 1'b0;
    saturated_known = 1'b1;
    sram_low_address = -1;
    for (int i = 0; i < 16; i++) begin
      current_x[i] = 24'd0;
    end
    for (int i = 0; i < 8; i++) begin
      active_u[i] = 24'd0;
    end
    foreach (known[address]) begin
      if (address < 32'h10000) begin
        known.delete(address);
      end
    end
  endtask

  // Registers of clk logic at their reset values; SRAM words keep what was written
  task automatic check_reset_values();
    apb_check(ID_ADDRESS, ID_VALUE, 1'b0);
    apb_check(CTRL_ADDRESS, 32'h1, 1'b0);
    apb_check(STATUS_ADDRESS, STATUS_IDLE, 1'b0);
    apb_check(STEPS_ADDRESS, 32'd0, 1'b0);
    apb_check(OVERRUN_ADDRESS, 32'd0, 1'b0);
    apb_check(TOPOLOGY_ADDRESS, 32'd0, 1'b0);
    apb_check(SELECT_ADDRESS, 32'd0, 1'b0);
    for (int e = 0; e < sixteen; e++) begin
      apb_check(pattern_address(e), 32'd0, 1'b0);
      apb_check(mask_address(e), 32'd0, 1'b0);
      apb_check(entry_address(e), 32'd0, 1'b0);
    end
    for (int i = 0; i < sixteen; i++) begin
      apb_check(state_address(i), 32'd0, 1'b0);
    end
    for (int i = 0; i < eight; i++) begin
      apb_check(source_address(i), 32'd0, 1'b0);
    end
  endtask

  task automatic check_sram_sample(input int count);
    int checked;
    checked = 0;
    foreach (known[address]) begin
      if (address >= 32'h10000 && checked < count) begin
        apb_check(address[16:0], known[address], 1'b0);
        checked++;
      end
    end
  endtask

  // SRAM word from the loaded image, picked by its place among the loaded words
  function automatic int loaded_sram_word(input int place);
    int found;
    found = 0;
    foreach (known[address]) begin
      if (address >= 32'h10000 && !address[2]) begin
        if (found == place) begin
          return int'(address);
        end
        found++;
      end
    end
    return -1;
  endfunction

  task automatic check_word(input int low_address, input logic [31:0] low, input logic [31:0] high);
    apb_check(low_address[16:0], low, 1'b0);
    apb_check(17'(low_address | 4), {25'd0, high[6:0]}, 1'b0);
  endtask

  task automatic check_known_word(input int low_address);
    check_word(low_address, known[low_address], known[low_address | 4]);
  endtask

  // Run: workload

  // The steps alone, without the load, are the window for power.
  task automatic run_workload();
    load_case(1'b0, 1'b0);
    release_core();
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    run_records(0, record_count - 1, BACK_TO_BACK);
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    check_counters();
    apb_check_masked(STATUS_ADDRESS, 32'd0, STATUS_IDLE | STATUS_BUSY);
    apb_check(TOPOLOGY_ADDRESS, record_word(record_count - 1, 10) & 32'h10F, 1'b0);
    if (checked_steps != record_count) begin
      fail($sformatf("%0d of %0d steps checked", checked_steps, record_count));
    end
  endtask

  // Run: apb

  task automatic run_apb();
    logic [16:0] unmapped [$];
    logic [31:0] status;
    int last;

    // reset values
    check_reset_values();
    apb_check(17'h00003, ID_VALUE, 1'b0);

    // unmapped addresses
    unmapped = '{17'h0001C, 17'h00020, 17'h000FC, 17'h0010C, 17'h0018C, 17'h001FC,
                 17'h00260, 17'h0027C, 17'h002FC, 17'h00300, 17'h08000, 17'h0FFFC};
    foreach (unmapped[i]) begin
      apb_check(unmapped[i], 32'd0, 1'b1);
      apb_write(unmapped[i], 32'hFFFFFFFF, 1'b1);
    end

    // read-only registers
    apb_write(ID_ADDRESS, 32'h0, 1'b1);
    apb_write(STEPS_ADDRESS, 32'h5, 1'b1);
    apb_write(OVERRUN_ADDRESS, 32'h5, 1'b1);
    apb_write(TOPOLOGY_ADDRESS, 32'h10F, 1'b1);
    for (int i = 0; i < eight; i++) begin
      apb_write(source_address(i), 32'h00123456, 1'b1);
    end
    apb_check(ID_ADDRESS, ID_VALUE, 1'b0);
    apb_check(STEPS_ADDRESS, 32'd0, 1'b0);
    apb_check(OVERRUN_ADDRESS, 32'd0, 1'b0);
    apb_check(TOPOLOGY_ADDRESS, 32'd0, 1'b0);
    for (int i = 0; i < eight; i++) begin
      apb_check(source_address(i), 32'd0, 1'b0);
    end

    // unused bits and sign extension
    apb_write(STATUS_ADDRESS, 32'hFFFFFFFF, 1'b0);
    apb_check(STATUS_ADDRESS, STATUS_IDLE, 1'b0);
    apb_write(CTRL_ADDRESS, 32'hFFFFFFFE, 1'b0);
    apb_check(CTRL_ADDRESS, 32'h0, 1'b0);
    apb_check(STATUS_ADDRESS, 32'h0, 1'b0);
    apb_write(CTRL_ADDRESS, 32'hFFFFFFFF, 1'b0);
    apb_check(CTRL_ADDRESS, 32'h1, 1'b0);
    apb_write(17'h0001B, 32'hFEDCBA98, 1'b0);
    apb_check(SELECT_ADDRESS, 32'hFEDCBA98, 1'b0);
    apb_write(pattern_address(3), 32'hFFFFFFFF, 1'b0);
    apb_check(pattern_address(3), 32'h00FFFFFF, 1'b0);
    apb_write(mask_address(3), 32'hA5A5A5A5, 1'b0);
    apb_check(mask_address(3), 32'h00A5A5A5, 1'b0);
    apb_write(entry_address(3), 32'hFFFFFFFF, 1'b0);
    apb_check(entry_address(3), 32'h8000000F, 1'b0);
    apb_write(state_address(5), 32'h00800000, 1'b0);
    apb_check(state_address(5), 32'hFF800000, 1'b0);
    apb_write(state_address(6), 32'hFF7FFFFF, 1'b0);
    apb_check(state_address(6), 32'h007FFFFF, 1'b0);
    apb_check(state_address(7), 32'h0, 1'b0);

    // writes to unmapped addresses changed nothing
    apb_check(SELECT_ADDRESS, 32'hFEDCBA98, 1'b0);
    apb_check(entry_address(0), 32'h0, 1'b0);
    apb_check(pattern_address(4), 32'h0, 1'b0);

    // restore the reset values of the table before the load, which may skip entries
    write_tracked(SELECT_ADDRESS, 32'h0);
    write_tracked(pattern_address(3), 32'h0);
    write_tracked(mask_address(3), 32'h0);
    write_tracked(entry_address(3), 32'h0);

    // load and read back
    load_case(1'b0, 1'b1);
    for (int i = 0; i < eight; i++) begin
      apb_check(source_address(i), 32'd0, 1'b0);
    end

    // committed update, then busy
    release_core();
    apb_check(STATUS_ADDRESS, 32'h0, 1'b0);
    if (record_beats(0) > 0) begin
      launched_update = 0;
      send_update(0, 0, record_beats(0), 12, 1'b0);
      apb_check(STATUS_ADDRESS, STATUS_COMMITTED, 1'b0);
    end
    run_records(0, 0, NO_FINAL_WAIT);
    apb_read(STATUS_ADDRESS, status);
    if (status !== STATUS_BUSY) begin
      fail($sformatf("STATUS %08h during a step, expected %08h", status, STATUS_BUSY));
    end

    // protected resources while running
    apb_check(state_address(0), 32'd0, 1'b1);
    apb_check(source_address(0), 32'd0, 1'b1);
    wait_steps_done();
    apb_check(STATUS_ADDRESS, 32'h0, 1'b0);
    apb_check(TOPOLOGY_ADDRESS, record_word(0, 10) & 32'h10F, 1'b0);
    check_counters();

    // miss, sticky and write-one-to-clear
    halt_core();
    apb_check(STATUS_ADDRESS, STATUS_IDLE, 1'b0);
    check_sources();
    miss_step();
    apb_check(STATUS_ADDRESS, STATUS_IDLE | STATUS_MISS, 1'b0);
    apb_write(STATUS_ADDRESS, 32'hFFFFFFFB, 1'b0);
    apb_check(STATUS_ADDRESS, STATUS_IDLE | STATUS_MISS, 1'b0);
    apb_write(STATUS_ADDRESS, STATUS_MISS, 1'b0);
    apb_check(STATUS_ADDRESS, STATUS_IDLE, 1'b0);
    miss_sticky = 1'b0;
    check_counters();
    check_states();
    for (int e = 0; e < sixteen; e++) begin
      check_known(entry_address(e));
    end

    // remaining steps, then everything read back
    release_core();
    last = record_count - 1;
    if (last >= 1) begin
      run_records(1, last, CHECK_LOOKUP);
    end
    check_counters();
    halt_core();
    check_states();
    check_sources();
    foreach (known[address]) begin
      if (address < 32'h200 || address >= 32'h240) begin
        apb_check(address[16:0], known[address], 1'b0);
      end
    end
  endtask

  // Run: a case stepped through, for extremes, lookup and reload

  task automatic run_case(input int flags);
    load_case(1'b0, (flags & READBACK) != 0);
    release_core();
    run_records(0, record_count - 1, flags);
    check_counters();
    if ((flags & CHECK_LOOKUP) != 0) begin
      apb_check_masked(STATUS_ADDRESS, miss_sticky ? STATUS_MISS : 32'd0, STATUS_MISS);
    end
    halt_core();
    check_states();
    check_sources();
    if (checked_steps != record_count) begin
      fail($sformatf("%0d of %0d steps checked", checked_steps, record_count));
    end
  endtask

  // Run: halt

  // Accesses to the table, select, state, sources and SRAM that must end with pslverr. With a deadline,
  // no access starts after that cycle, so that each one is served before the running step ends.
  task automatic refused_accesses(input int word, input int first, input int count, input longint deadline);
    logic [31:0] junk;
    int done;
    done = 0;
    for (int k = first; k < first + count; k++) begin
      if (deadline > 0 && clk_cycle > deadline) begin
        break;
      end
      junk = $urandom | 32'h00100000;
      case (k % 9)
        0: apb_write(state_address(k % 16), junk, 1'b1);
        1: apb_write(word[16:0], junk, 1'b1);
        2: apb_write(17'(word | 4), junk, 1'b1);
        3: apb_check(state_address(1), 32'd0, 1'b1);
        4: apb_write(SELECT_ADDRESS, junk, 1'b1);
        5: apb_write(entry_address(0), junk, 1'b1);
        6: apb_check(source_address(2), 32'd0, 1'b1);
        7: apb_check(word[16:0], 32'd0, 1'b1);
        8: apb_write(pattern_address(1), junk, 1'b1);
      endcase
      done++;
    end
    if (done < 2) begin
      fail($sformatf("bench: only %0d refused accesses fitted before cycle %0d", done, deadline));
    end
  endtask

  task automatic run_halt();
    int word;
    longint e0;
    logic [31:0] status;
    if (record_count < 4) begin
      fail("the halt run needs four steps");
      return;
    end
    load_case(1'b0, 1'b0);
    word = loaded_sram_word(5);

    // running but between steps
    release_core();
    refused_accesses(word, 0, 9, 0);

    // step 0 with its strobe held for three cycles and overruns on E70 and E140
    if (record_beats(0) > 0) begin
      launched_update = 0;
      send_update(0, 0, record_beats(0), 12, 1'b0);
    end
    wait_steps_done();
    start_step(0);
    e0 = clk_cycle;
    update_waiting = 1'b0;
    step_strobe = 1'b1;
    clk_cycles(2);
    step_strobe = 1'b0;
    expected_overruns += 2;

    // protected accesses while the step runs
    refused_accesses(word, 0, 9, e0 + 40);
    wait_until_cycle(e0 + 69);
    ignored_strobe(1);
    expected_overruns++;
    if (record_beats(1) > 0) begin
      launch_update(1);
    end
    wait_until_cycle(e0 + 139);
    ignored_strobe(1);
    expected_overruns++;

    // step 1 on E141 of step 0, then halt requested in mid-step
    wait (sender_busy == 1'b0);
    run_records(1, 1, BACK_TO_BACK | NO_FINAL_WAIT);
    e0 = expected_e0[0];
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0);

    // strobes after the halt write, while the step finishes and on E138 to E142, start nothing and are not overruns
    ignored_strobe(2);
    fork
      begin
        wait_until_cycle(e0 + 137);
        ignored_strobe(5);
      end
    join_none
    refused_accesses(word, 1, 3, e0 + 80);
    apb_read(STATUS_ADDRESS, status);
    if (status[1:0] !== 2'b10) begin
      fail($sformatf("STATUS %08h while a halted step finishes", status));
    end
    if (finished_steps == issued_steps) begin
      fail("bench: step 1 ended before the refused accesses did");
    end

    // idle from the cycle after the last beat
    wait_steps_done();
    apb_read(STATUS_ADDRESS, status);
    if (status[1:0] !== 2'b01) begin
      fail($sformatf("STATUS %08h after the last beat of a halted step", status));
    end
    wait_until_cycle(e0 + 143);
    check_counters();

    // nothing changed, and the step wrote x'
    check_states();
    check_sources();
    check_known_word(word);
    check_known(SELECT_ADDRESS);
    check_known(entry_address(0));
    check_known(pattern_address(1));

    // served once idle
    apb_write(state_address(3), 32'h00ABCDEF, 1'b0);
    apb_check(state_address(3), 32'hFFABCDEF, 1'b0);
    write_tracked(state_address(3), sign_extend(current_x[3]));
    apb_write(word[16:0], 32'h13579BDF, 1'b0);
    apb_write(17'(word | 4), 32'h0000005A, 1'b0);
    check_word(word, 32'h13579BDF, 32'h5A);
    write_tracked(word[16:0], known[word]);
    write_tracked(17'(word | 4), known[word | 4]);
    check_known_word(word);

    // strobes while halted and idle
    ignored_strobe(1);
    clk_cycles(20);
    ignored_strobe(3);
    clk_cycles(FIRST_BEAT_EDGE + 20);
    check_counters();
    apb_check(STATUS_ADDRESS, STATUS_IDLE, 1'b0);

    // the rest back to back, with a halt between steps 2 and 3
    release_core();
    run_records(2, 2, BACK_TO_BACK);
    halt_core();
    check_states();
    release_core();
    run_records(3, record_count - 1, BACK_TO_BACK);
    check_counters();
    halt_core();
    check_states();
    check_sources();
  endtask

  // Run: stream

  task automatic run_stream();
    int middle;
    logic [23:0] saved [0:7];
    logic [23:0] values [0:7];
    middle = record_count / 2;
    load_case(1'b0, 1'b0);
    release_core();
    run_records(0, middle, BACK_TO_BACK | HOLD_NEXT | EDGE_COMMIT);

    // halted and idle: a last beat is applied at once, earlier beats wait in the shadow
    halt_core();
    check_sources();
    for (int i = 0; i < 8; i++) begin
      saved[i] = active_u[i];
      values[i] = 24'($urandom);
    end
    custom_beats[0] = source_beat(2, values[4], values[5], 1'b0);
    send_update(-1, 0, 1, 3, 1'b1);
    clk_cycles(2);
    if (src_ready !== 1'b1) begin
      fail("src_ready low after a beat that is not the last, while halted");
    end
    apb_check(source_address(4), sign_extend(saved[4]), 1'b0);
    apb_check(source_address(5), sign_extend(saved[5]), 1'b0);
    apb_check_masked(STATUS_ADDRESS, 32'd0, STATUS_COMMITTED);
    custom_beats[1] = source_beat(0, values[0], values[1], 1'b1);
    send_update(-1, 1, 1, 3, 1'b1);
    apb_check_masked(STATUS_ADDRESS, 32'd0, STATUS_COMMITTED);
    active_u[0] = values[0];
    active_u[1] = values[1];
    active_u[4] = values[4];
    active_u[5] = values[5];
    check_sources();

    // back to the sources of the case
    for (int pair = 0; pair < 4; pair++) begin
      custom_beats[pair] = source_beat(3 - pair, saved[6 - 2 * pair], saved[7 - 2 * pair], pair == 3);
    end
    send_update(-1, 0, 4, 3, 1'b1);
    for (int i = 0; i < 8; i++) begin
      active_u[i] = saved[i];
    end
    check_sources();
    release_core();
    run_records(middle + 1, record_count - 1, BACK_TO_BACK | HOLD_NEXT | EDGE_COMMIT);
    check_counters();
    halt_core();
    check_states();
    check_sources();

    if (edge_commits == 0) begin
      fail("the case has no step without an update before one with an update, so no last beat met a strobe edge");
    end
    if (partial_updates == 0) begin
      fail("the case has no partial update");
    end
    if (held_beats == 0) begin
      fail("no beat was offered while an update waited");
    end
    $display("%s: %0d last beats on a strobe edge, %0d partial updates, %0d beats held while an update waited",
             test_name, edge_commits, partial_updates, held_beats);
  endtask

  // Run: staging

  // Value that a read of a register, table field, state, source or SRAM half should return
  function automatic logic [31:0] current_value(input logic [16:0] address);
    if (address == ID_ADDRESS) begin
      return ID_VALUE;
    end
    if (address == STEPS_ADDRESS) begin
      return expected_steps;
    end
    if (address >= STATE_BASE && address < SOURCE_BASE) begin
      return sign_extend(current_x[address[5:2]]);
    end
    if (address >= SOURCE_BASE && address < SOURCE_BASE + 32) begin
      return sign_extend(active_u[address[4:2]]);
    end
    return known.exists(int'(address)) ? known[int'(address)] : 32'd0;
  endfunction

  // Register, table, state, source and SRAM accesses, served and refused, with the core halted and
  // for a while running. Writes put back the value that is already there, so nothing changes.
  task automatic accesses_between_halves(input int word, input int other_word);
    logic write;
    logic [16:0] address;
    logic [31:0] data;
    logic refuse;
    for (int k = 0; k < 3 * eight; k++) begin
      write = 1'b0;
      refuse = 1'b0;
      case (k)
        0: address = ID_ADDRESS;
        1: {write, address} = {1'b1, CTRL_ADDRESS};
        2: {write, address} = {1'b1, STATUS_ADDRESS};
        3: address = STEPS_ADDRESS;
        4: {write, address, refuse} = {1'b1, STEPS_ADDRESS, 1'b1};
        5: {address, refuse} = {17'h0001C, 1'b1};
        6: {write, address, refuse} = {1'b1, 17'h0010C, 1'b1};
        7: {write, address} = {1'b1, pattern_address(1)};
        8: {write, address} = {1'b1, mask_address(1)};
        9: address = entry_address(1);
        10: {write, address} = {1'b1, SELECT_ADDRESS};
        11: {write, address} = {1'b1, state_address(1)};
        12: address = state_address(2);
        13: address = source_address(3);
        14: {write, address, refuse} = {1'b1, source_address(0), 1'b1};
        15: address = other_word[16:0];
        16: address = 17'(other_word | 4);
        17: address = word[16:0];
        18: address = 17'(word | 4);
        19: {write, address} = {1'b1, CTRL_ADDRESS};
        20: {write, address, refuse} = {1'b1, state_address(0), 1'b1};
        21: {address, refuse} = {mask_address(2), 1'b1};
        22: {write, address} = {1'b1, CTRL_ADDRESS};
        default: address = CTRL_ADDRESS;
      endcase
      data = refuse ? $urandom : current_value(address);
      if (address == CTRL_ADDRESS) begin
        data = (k == 19) ? 32'h0 : 32'h1;
      end else if (address == STATUS_ADDRESS) begin
        data = 32'h0;
      end
      apb_send(write, address, data, write ? CHECK_ERROR : CHECK_DATA, refuse, data, 32'hFFFFFFFF);
    end
  endtask

  task automatic run_staging();
    int word;
    int other_word;
    int other_ram;
    logic [31:0] junk [0:7];
    if (record_count < 3) begin
      fail("the staging run needs three steps");
      return;
    end
    load_case(1'b0, 1'b0);
    word = loaded_sram_word(0);
    other_word = loaded_sram_word(1);
    other_ram = -1;
    foreach (known[address]) begin
      if (address >= 32'h10000 && !address[2] && address[13:3] == word[13:3] && address[15:14] != word[15:14]) begin
        other_ram = int'(address);
      end
    end
    if (word < 0 || other_word < 0 || other_ram < 0) begin
      fail("the case loads too few SRAM words for the staging run");
      return;
    end
    for (int k = 0; k < 8; k++) begin
      junk[k] = $urandom;
    end

    // high half with nothing staged
    apb_write(17'(word | 4), junk[0], 1'b1);
    check_known_word(word);

    // high half for another word, or the same word of another SRAM
    apb_write(word[16:0], junk[1], 1'b0);
    apb_write(17'(other_word | 4), junk[2], 1'b1);
    apb_write(17'(word | 4), junk[2], 1'b1);
    check_known_word(word);
    check_known_word(other_word);
    apb_write(word[16:0], junk[1], 1'b0);
    apb_write(17'(other_ram | 4), junk[3], 1'b1);
    apb_write(17'(word | 4), junk[3], 1'b1);
    check_known_word(word);
    check_known_word(other_ram);

    // a pair completes once, whatever other accesses come between the halves
    apb_write(word[16:0], junk[4], 1'b0);
    accesses_between_halves(word, other_word);
    apb_write(17'(word | 4), junk[5], 1'b0);
    apb_write(17'(word | 4), junk[6], 1'b1);
    check_word(word, junk[4], junk[5]);

    // reads leave the staged half alone, and a second low half replaces the first
    apb_write(word[16:0], junk[6], 1'b0);
    check_word(word, junk[4], junk[5]);
    check_known_word(other_word);
    apb_write(word[16:0], known[word], 1'b0);
    apb_write(17'(word | 4), known[word | 4], 1'b0);
    check_known_word(word);
    release_core();
    run_records(0, 0, 0);

    // a low half refused while running, then the high half after the halt
    release_core();
    apb_write(word[16:0], junk[7], 1'b1);
    halt_core();
    apb_write(17'(word | 4), junk[7], 1'b1);
    check_known_word(word);

    // a staged half dropped by a refused write and by a refused read
    apb_write(word[16:0], junk[0], 1'b0);
    release_core();
    apb_write(other_word[16:0], junk[1], 1'b1);
    halt_core();
    apb_write(17'(word | 4), junk[2], 1'b1);
    check_known_word(word);
    apb_write(word[16:0], junk[3], 1'b0);
    release_core();
    apb_check(other_word[16:0], 32'd0, 1'b1);
    halt_core();
    apb_write(17'(word | 4), junk[4], 1'b1);
    check_known_word(word);
    check_known_word(other_word);
    release_core();
    run_records(1, 1, 0);

    // the replacement leaves the intended word, and the step reads it
    halt_core();
    apb_write(other_word[16:0], junk[5], 1'b0);
    apb_write(other_word[16:0], known[other_word], 1'b0);
    apb_write(17'(other_word | 4), known[other_word | 4], 1'b0);
    check_known_word(other_word);
    release_core();
    run_records(2, record_count - 1, 0);
    check_counters();
  endtask

  // Run: reset_clk

  // Releases rst_n on a pclk falling edge, at least the given time after it fell
  task automatic rst_n_release_at_pclk(input realtime fell, input real length_ns);
    while ($realtime < fell + length_ns) @(negedge pclk);
    rst_n = 1'b1;
    apb_free_time = $realtime;
  endtask

  // rst_n is released a lead time before a pclk edge, from 1 ps to most of a cycle, and a read is
  // set up on the first or the second edge after the release. That read must be refused, and one
  // set up four cycles after the release must be served.
  task automatic release_sweep();
    realtime fell;
    real lead;
    real delay;
    logic [31:0] data;
    logic error;
    bit aborted;
    int edge_number;
    for (int k = 0; k < 2 * (eight + 2); k++) begin
      edge_number = 1 + k % 2;
      @(negedge pclk);
      rst_n = 1'b0;
      fell = $realtime;
      while ($realtime < fell + rst_min_ns) @(negedge pclk);

      // release, with the setup phase driven at the falling edge before the next rising edge
      lead = (k / 2) * pclk_period_ns / (eight + 2) + 0.001;
      delay = (lead <= pclk_low_ns) ? pclk_low_ns - lead : pclk_period_ns + pclk_low_ns - lead;
      fork
        #(delay) rst_n = 1'b1;
      join_none
      if (lead > pclk_low_ns) begin
        @(negedge pclk);
      end
      if (edge_number == 2) begin
        @(negedge pclk);
      end
      apb_free_time = $realtime;
      apb_access(1'b0, ID_ADDRESS, 32'd0, data, error, aborted);
      if (aborted || error !== 1'b1) begin
        fail($sformatf("read of ID set up on edge %0d, %0.3f ns after rst_n rises: pslverr %b, data %08h",
                       edge_number, lead, error, data));
      end

      // setup phase on a later edge, the fifth after the release or beyond
      @(negedge pclk);
      apb_free_time = $realtime;
      apb_check(ID_ADDRESS, ID_VALUE, 1'b0);
    end
    after_clk_reset();
  endtask

  task automatic run_reset_clk();
    int word;
    longint e0;
    realtime fell;
    logic [31:0] data;
    logic error;
    bit aborted;
    logic [31:0] flight_data;
    logic flight_error;
    bit flight_aborted;
    logic [23:0] values [0:7];

    load_case(1'b0, 1'b0);
    word = loaded_sram_word(2);
    release_core();
    run_records(0, 0, 0);

    // reset in mid-step, mid-update and mid-transfer
    run_records(1, 1, NO_FINAL_WAIT);
    e0 = expected_e0[0];
    for (int pair = 0; pair < 4; pair++) begin
      custom_beats[pair] = source_beat(pair, 24'($urandom), 24'($urandom), pair == 3);
    end
    wait_until_cycle(e0 + 20);
    traffic_on = 1'b1;
    start_update(-1, 0, 4, 20, 1'b0);
    wait_until_cycle(e0 + 40);
    fork
      apb_access(1'b0, STEPS_ADDRESS, 32'd0, flight_data, flight_error, flight_aborted);
    join_none
    repeat (2) @(negedge pclk);
    wait_until_cycle(clk_cycle + 3);
    rst_n = 1'b0;
    fell = $realtime;
    clear_steps();
    traffic_on = 1'b0;
    wait (sender_busy == 1'b0);
    update_waiting = 1'b0;

    // in reset: refused transfers and ignored strobes
    wait (psel == 1'b0);
    repeat (4) @(negedge pclk);
    apb_access(1'b0, ID_ADDRESS, 32'd0, data, error, aborted);
    if (error !== 1'b1) begin
      fail("read of ID during rst_n is not refused");
    end
    ignored_strobe(1);
    clk_cycles(3);
    ignored_strobe(2);
    rst_n_release_at_pclk(fell, rst_min_ns);
    traffic_on = 1'b1;
    if (!flight_error && flight_data !== 32'd2) begin
      fail($sformatf("STEPS read across rst_n gives %08h, expected 2 or pslverr", flight_data));
    end

    // first pclk cycle after the rise, then four cycles later
    apb_access(1'b0, ID_ADDRESS, 32'd0, data, error, aborted);
    if (error !== 1'b1) begin
      fail("read of ID in the first pclk cycle after rst_n rises is not refused");
    end
    after_clk_reset();
    @(negedge pclk);
    apb_free_time = $realtime;
    apb_check(ID_ADDRESS, ID_VALUE, 1'b0);
    check_reset_values();
    check_sram_sample(32);
    release_sweep();

    // second reset: miss, overrun, a staged half and a committed update cleared
    miss_step();
    apb_write(word[16:0], 32'h0F0F0F0F, 1'b0);
    release_core();
    for (int i = 0; i < 8; i++) begin
      values[i] = 24'($urandom) | 24'h1;
    end
    for (int pair = 0; pair < 4; pair++) begin
      custom_beats[pair] = source_beat(pair, values[2 * pair], values[2 * pair + 1], pair == 3);
    end
    send_update(-1, 0, 4, 5, 1'b0);
    apb_check(STATUS_ADDRESS, STATUS_MISS | STATUS_COMMITTED, 1'b0);
    apb_check(STEPS_ADDRESS, expected_steps, 1'b0);
    apb_check(OVERRUN_ADDRESS, expected_overruns, 1'b0);
    @(negedge pclk);
    rst_n = 1'b0;
    fell = $realtime;
    update_waiting = 1'b0;
    clk_cycles(20);
    ignored_strobe(1);
    rst_n_release_at_pclk(fell, rst_min_ns);
    after_clk_reset();
    repeat (4) @(negedge pclk);
    apb_free_time = $realtime;
    apb_check(ID_ADDRESS, ID_VALUE, 1'b0);
    check_reset_values();
    apb_write(17'(word | 4), 32'h0, 1'b1);
    check_known_word(word);

    // the shadow buffer was cleared too
    custom_beats[0] = source_beat(1, values[0], values[1], 1'b1);
    send_update(-1, 0, 1, 3, 1'b1);
    active_u[2] = values[0];
    active_u[3] = values[1];
    check_sources();
    for (int pair = 0; pair < 4; pair++) begin
      custom_beats[pair] = source_beat(pair, 24'd0, 24'd0, pair == 3);
    end
    send_update(-1, 0, 4, 3, 1'b1);
    active_u[2] = 24'd0;
    active_u[3] = 24'd0;
    check_sources();

    // the case again from its first step, on the SRAM words kept through the resets
    load_case(1'b1, 1'b0);
    release_core();
    launched_update = -1;
    run_records(0, record_count - 1, BACK_TO_BACK);
    check_counters();
  endtask

  // Run: reset_apb

  task automatic presetn_pulse_at_pclk();
    @(negedge pclk);
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_free_time = $realtime;
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    logic error;
    bit aborted;
    logic [31:0] flight_data;
    logic flight_error;
    bit flight_aborted;
    int word;
    bit written;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] seen_low;
    logic [31:0] seen_high;

    load_case(1'b0, 1'b0);
    word = loaded_sram_word(3);
    release_core();
    start_records(0, record_count - 1, BACK_TO_BACK);
    wait (issued_steps >= 1);

    // presetn in a read while steps and updates run
    wait_until_cycle(expected_e0[0] + 30);
    fork
      apb_access(1'b0, TOPOLOGY_ADDRESS, 32'd0, flight_data, flight_error, flight_aborted);
    join_none
    repeat (2) @(negedge pclk);
    presetn_pulse_at_pclk();
    if (!flight_aborted) begin
      fail("bench: the read was not in flight when presetn fell");
    end
    apb_access(1'b0, ID_ADDRESS, 32'd0, data, error, aborted);
    if (aborted || error !== 1'b0 || data !== ID_VALUE) begin
      fail($sformatf("read of ID in the first pclk cycle after presetn: pslverr %b, data %08h", error, data));
    end

    // presetn in a write of an unchanged value
    wait (issued_steps >= 2);
    fork
      apb_access(1'b1, CTRL_ADDRESS, 32'h0, flight_data, flight_error, flight_aborted);
    join_none
    @(negedge pclk);
    presetn_pulse_at_pclk();
    apb_access(1'b0, STEPS_ADDRESS, 32'd0, data, error, aborted);
    if (aborted || error !== 1'b0 || data < 2 || data > record_count) begin
      fail($sformatf("read of STEPS in the first pclk cycle after presetn: pslverr %b, data %08h", error, data));
    end
    wait (issued_steps == record_count);
    wait_steps_done();
    wait (sender_busy == 1'b0);
    check_counters();

    // presetn swept over the pclk cycles of an SRAM write
    halt_core();
    for (int offset = 0; offset < eight + 2; offset++) begin
      low = $urandom;
      high = $urandom & 32'h7F;
      apb_write(word[16:0], low, 1'b0);
      fork
        apb_access(1'b1, 17'(word | 4), high, flight_data, flight_error, flight_aborted);
      join_none
      repeat (offset + 1) @(negedge pclk);
      presetn_pulse_at_pclk();
      apb_access(1'b0, word[16:0], 32'd0, seen_low, error, aborted);
      apb_access(1'b0, 17'(word | 4), 32'd0, seen_high, error, aborted);
      written = (seen_low === low && seen_high === high);
      if (!written && (seen_low !== known[word] || seen_high !== known[word | 4])) begin
        fail($sformatf("SRAM word %05h reads %02h_%08h after presetn, neither old %02h_%08h nor new %02h_%08h",
                       word, seen_high, seen_low, known[word | 4], known[word], high, low));
      end
      if (!flight_aborted && !written) begin
        fail("SRAM write completed before presetn but the word was not written");
      end
      if (written) begin
        known[word] = low;
        known[word | 4] = high;
      end
    end
    check_known_word(word);
  endtask

  // Run: reset_both

  task automatic random_apb_traffic();
    logic [31:0] data;
    logic error;
    bit aborted;
    int choice;
    int address;
    while (traffic_on) begin
      choice = $urandom_range(0, 9);
      case (choice)
        0: apb_access(1'b1, CTRL_ADDRESS, {31'd0, 1'($urandom)}, data, error, aborted);
        1: apb_access(1'b1, STATUS_ADDRESS, $urandom, data, error, aborted);
        2: apb_access(1'b1, state_address($urandom_range(0, 15)), $urandom, data, error, aborted);
        3: apb_access(1'b1, entry_address($urandom_range(0, 15)), $urandom, data, error, aborted);
        4: apb_access(1'b1, SELECT_ADDRESS, $urandom, data, error, aborted);
        5: begin
          address = loaded_sram_word($urandom_range(0, 15));
          apb_access(1'b1, address[16:0], known[address], data, error, aborted);
          if (traffic_on) begin
            apb_access(1'b1, 17'(address | 4), known[address | 4], data, error, aborted);
          end
        end
        default: apb_access(1'b0, 17'($urandom_range(0, 32'h25F)) & 17'h1FFFC, 32'd0, data, error, aborted);
      endcase
    end
    traffic_processes--;
  endtask

  task automatic random_stream_traffic();
    while (traffic_on) begin
      custom_beats[0] = source_beat($urandom_range(0, 3), 24'($urandom), 24'($urandom), $urandom_range(0, 2) == 0);
      send_update(-1, 0, 1, 30, 1'b0);
      update_waiting = 1'b0;
    end
    traffic_processes--;
  endtask

  task automatic random_strobe_traffic();
    int gap;
    while (traffic_on) begin
      gap = $urandom_range(1, 200);
      while (gap > 0 && traffic_on) begin
        @(negedge clk);
        gap--;
      end
      if (traffic_on && rst_n === 1'b1) begin
        ignored_strobe($urandom_range(1, 3));
      end
    end
    traffic_processes--;
  endtask

  // Random traffic for a random time, then both resets at their minimum length
  task automatic both_resets_from_random_state(input int word, input bit together);
    realtime fell;
    logic [31:0] data;
    logic error;
    bit aborted;

    // random start state
    beats_free = 1'b1;
    traffic_on = 1'b1;
    release_core();
    traffic_processes = 3;
    fork
      random_apb_traffic();
      random_stream_traffic();
      random_strobe_traffic();
    join_none
    #(($urandom_range(500, 4000)) * 1.0);
    $display("%s: both resets at %0.1f us, released %0s", test_name, $realtime / 1000.0,
             together ? "together" : "presetn first");
    rst_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    fell = $realtime;
    traffic_on = 1'b0;
    if (!together) begin
      #(preset_min_ns);
      presetn = 1'b1;
    end
    wait (traffic_processes == 0);
    wait (sender_busy == 1'b0);
    traffic_on = 1'b1;
    if ($realtime > fell + rst_min_ns - pclk_period_ns) begin
      fail("bench: random traffic did not stop within the reset");
    end
    rst_n_release_at_pclk(fell, rst_min_ns);
    presetn = 1'b1;
    update_waiting = 1'b0;
    clear_steps();
    after_clk_reset();
    expected_steps = 0;
    issued_steps = 0;
    finished_steps = 0;

    // first transfer: it waits, then is served or refused
    apb_access(1'b0, ID_ADDRESS, 32'd0, data, error, aborted);
    if (!together && error !== 1'b1) begin
      fail("read of ID in the first pclk cycle after rst_n rises is not refused");
    end
    if (aborted || (error === 1'b0 && data !== ID_VALUE)) begin
      fail($sformatf("first read after both resets: data %08h", data));
    end
    repeat (4) @(negedge pclk);
    apb_free_time = $realtime;
    clk_cycles(200);
    beats_free = 1'b0;
    check_reset_values();
    check_sram_sample(64);
    apb_write(17'(word | 4), known[word | 4], 1'b1);

    // the core works as loaded
    load_case(1'b1, 1'b0);
    release_core();
    run_records(0, record_count - 1, 0);
    check_counters();

  endtask

  task automatic run_reset_both();
    realtime fell;
    logic [31:0] data;
    logic error;
    bit aborted;
    logic [31:0] flight_data;
    logic flight_error;
    bit flight_aborted;
    int word;
    int trials;
    int served;
    int refused_written;
    int refused_kept;
    int late;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] seen_low;
    logic [31:0] seen_high;
    bit written;
    bit together;
    logic [31:0] original_low;
    logic [31:0] original_high;

    load_case(1'b0, 1'b0);
    word = loaded_sram_word(4);

    // random start states, released together and presetn first, in the order the seed picks
    together = $urandom_range(0, 1) == 1;
    both_resets_from_random_state(word, together);
    both_resets_from_random_state(word, !together);

    // rst_n asserted in each clk cycle of an SRAM write and its handshake
    original_low = known[word];
    original_high = known[word | 4];
    trials = 0;
    served = 0;
    refused_written = 0;
    refused_kept = 0;
    late = 0;
    for (int offset = 0; late < 3 && offset < 400; offset++) begin
      halt_core();
      low = $urandom;
      high = $urandom & 32'h7F;
      apb_write(word[16:0], low, 1'b0);
      flight_aborted = 1'b0;
      fork
        apb_access(1'b1, 17'(word | 4), high, flight_data, flight_error, flight_aborted);
      join_none
      @(posedge psel);
      clk_cycles(offset + 1);
      if (psel !== 1'b1) begin
        late++;
      end
      rst_n = 1'b0;
      fell = $realtime;
      wait (psel == 1'b0);
      rst_n_release_at_pclk(fell, rst_min_ns);
      after_clk_reset();
      repeat (4) @(negedge pclk);
      apb_free_time = $realtime;
      apb_access(1'b0, word[16:0], 32'd0, seen_low, error, aborted);
      apb_access(1'b0, 17'(word | 4), 32'd0, seen_high, error, aborted);
      written = (seen_low === low && seen_high === high);
      if (!written && (seen_low !== known[word] || seen_high !== known[word | 4])) begin
        fail($sformatf("SRAM word %05h reads %02h_%08h after rst_n, neither old %02h_%08h nor new %02h_%08h",
                       word, seen_high, seen_low, known[word | 4], known[word], high, low));
      end
      if (flight_error === 1'b0 && !written) begin
        fail($sformatf("SRAM write served before rst_n (cycle %0d) but the word was not written", offset));
      end
      if (flight_error === 1'b0) begin
        served++;
      end else if (written) begin
        refused_written++;
      end else begin
        refused_kept++;
      end
      if (written) begin
        known[word] = low;
        known[word | 4] = high;
      end
      trials++;
    end
    $display("%s: rst_n swept over %0d cycles of an SRAM write: %0d served, %0d refused and written, %0d refused and kept",
             test_name, trials, served, refused_written, refused_kept);
    if (served == 0 || refused_written + refused_kept == 0) begin
      fail("the sweep did not reach both ends of the transfer");
    end

    // both resets in each pclk cycle of an SRAM write
    for (int offset = 0; offset < eight; offset++) begin
      halt_core();
      low = $urandom;
      high = $urandom & 32'h7F;
      apb_write(word[16:0], low, 1'b0);
      fork
        apb_access(1'b1, 17'(word | 4), high, flight_data, flight_error, flight_aborted);
      join_none
      repeat (offset + 1) @(negedge pclk);
      rst_n = 1'b0;
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      fell = $realtime;
      rst_n_release_at_pclk(fell, rst_min_ns);
      presetn = 1'b1;
      after_clk_reset();
      apb_access(1'b0, ID_ADDRESS, 32'd0, data, error, aborted);
      repeat (4) @(negedge pclk);
      apb_free_time = $realtime;
      apb_access(1'b0, word[16:0], 32'd0, seen_low, error, aborted);
      apb_access(1'b0, 17'(word | 4), 32'd0, seen_high, error, aborted);
      written = (seen_low === low && seen_high === high);
      if (!written && (seen_low !== known[word] || seen_high !== known[word | 4])) begin
        fail($sformatf("SRAM word %05h reads %02h_%08h after both resets, neither old nor new", word, seen_high, seen_low));
      end
      if (written) begin
        known[word] = low;
        known[word | 4] = high;
      end
    end

    // normal operation afterwards
    check_reset_values();
    write_tracked(word[16:0], original_low);
    write_tracked(17'(word | 4), original_high);
    check_known_word(word);
    load_case(1'b1, 1'b0);
    release_core();
    run_records(0, record_count - 1, BACK_TO_BACK);
    check_counters();
  endtask

  // Run: saturation

  // The case holds a plain step, a step that misses, and for each of the 16 topologies a step whose
  // one rounding unit ends exactly at the limit and a step that takes it one LSB past it. No result
  // depends on the state, so every record can be stepped again.
  localparam int PLAIN_RECORD = 0;
  localparam int MISS_RECORD = 1;

  // Accesses placed on clk edges, as offsets from E0 of a timed step
  int timed_offset [$];
  logic timed_write [$];
  logic [31:0] timed_data [$];
  logic [31:0] timed_response [$];
  longint timed_setup [$];
  longint timed_done [$];

  task automatic clear_timed();
    timed_offset.delete();
    timed_write.delete();
    timed_data.delete();
    timed_response.delete();
    timed_setup.delete();
    timed_done.delete();
  endtask

  task automatic add_timed(input int offset, input logic write, input logic [31:0] data);
    timed_offset.push_back(offset);
    timed_write.push_back(write);
    timed_data.push_back(data);
  endtask

  // First pclk rise that follows clk edge `cycle` or a later one, named by the clk edge before it
  function automatic longint pclk_rise_from(input longint cycle);
    longint rise;
    rise = pclk_rise_cycle;
    while (rise < cycle) begin
      rise += PCLK_RATIO;
    end
    return rise;
  endfunction

  // Access whose setup phase is sampled on the pclk rise after clk edge `setup`
  task automatic access_at(input logic [16:0] address, input longint setup, input logic write,
                           input logic [31:0] data, output logic [31:0] response);
    logic error;
    bit aborted;
    while (pclk_rise_cycle < setup - PCLK_RATIO) @(pclk_rose);
    apb_access(write, address, data, response, error, aborted);
    if (apb_setup_cycle != setup) begin
      fail($sformatf("bench: access of %05h set up after clk edge %0d, planned %0d", address, apb_setup_cycle,
                     setup));
    end
    if (aborted || error !== 1'b0) begin
      fail($sformatf("%s of %05h ends with pslverr %b", write ? "write" : "read", address, error));
    end
  endtask

  // One step of a record, with the timed accesses set up after E(offset). The offsets must differ
  // by multiples of PCLK_RATIO, and by enough cycles for one access to end before the next.
  task automatic timed_step(input int record, output longint e0);
    longint rise;
    logic [31:0] response;
    wait_steps_done();
    if (record_beats(record) > 0) begin
      launched_update = record;
      send_update(record, 0, record_beats(record), 3, 1'b0);
    end
    e0 = clk_cycle + 4;
    if (timed_offset.size() > 0) begin
      rise = pclk_rise_from(clk_cycle + 8 + ((timed_offset[0] > 0) ? timed_offset[0] : 0));
      e0 = rise - timed_offset[0];
    end
    foreach (timed_offset[i]) begin
      if ((timed_offset[i] - timed_offset[0]) % PCLK_RATIO != 0) begin
        fail("bench: timed accesses off the pclk grid");
      end
    end
    fork
      begin
        wait_until_cycle(e0 - 1);
        start_step(record);
        if (update_waiting && commit_cycle < e0) begin
          update_waiting = 1'b0;
        end
      end
      begin
        foreach (timed_offset[i]) begin
          access_at(STATUS_ADDRESS, e0 + timed_offset[i], timed_write[i], timed_data[i], response);
          timed_response.push_back(response);
          timed_setup.push_back(apb_setup_cycle - e0);
          timed_done.push_back(apb_done_cycle - e0);
        end
      end
    join
    wait_steps_done();
  endtask

  // STATUS read between steps, with the saturated flag held to a value that the tracking then takes
  task automatic expect_saturated(input bit expected, input string where);
    logic [31:0] status;
    apb_read(STATUS_ADDRESS, status);
    if (status[4] !== expected) begin
      fail($sformatf("STATUS.saturated %b %s, expected %b", status[4], where, expected));
    end
    saturated_expected = expected;
    saturated_known = 1'b1;
  endtask

  // A read during a step, set up after E(setup) and ended after E(done). Whatever the latency, the
  // flag must be 1 when the set edge comes before the setup and 0 when it comes after the end. With
  // the measured latency the read shows the register after E(setup + read_latency).
  int reads_before_set;
  int reads_after_set;

  task automatic check_timed_read(input logic [31:0] status, input longint setup, input longint done,
                                  input int set_edge, input int topology);
    bit expected;
    expected = setup + read_latency >= set_edge;
    if (status[1] !== (setup + read_latency >= 1 && setup + read_latency <= BUSY_EDGES)) begin
      fail($sformatf("STATUS.busy %b in a read of E%0d", status[1], setup + read_latency));
    end
    if (setup >= set_edge) begin
      reads_after_set++;
      if (status[4] !== 1'b1) begin
        fail($sformatf("topology %0d: STATUS.saturated 0 in a read set up after E%0d, set edge E%0d",
                       topology, setup, set_edge));
      end
    end
    if (done < set_edge) begin
      reads_before_set++;
      if (status[4] !== 1'b0) begin
        fail($sformatf("topology %0d: STATUS.saturated 1 in a read ended after E%0d, set edge E%0d",
                       topology, done, set_edge));
      end
    end
    if (status[4] !== expected) begin
      fail($sformatf("topology %0d: STATUS.saturated %b after E%0d, set edge E%0d", topology, status[4],
                     setup + read_latency, set_edge));
    end
  endtask

  // Read latency from STATUS.busy: reads set up around E1 and, in the same step, BUSY_EDGES later.
  // The longest read, from setup to pready, is kept as well.
  task automatic measure_read_latency();
    longint e0;
    int first_busy;
    int rises;
    bit previous;
    first_busy = 0;
    rises = 0;
    previous = 1'b0;
    for (int offset = -20; offset <= 4; offset++) begin
      clear_timed();
      add_timed(offset, 1'b0, 32'd0);
      add_timed(offset + BUSY_EDGES, 1'b0, 32'd0);
      timed_step(PLAIN_RECORD, e0);
      if (timed_response[0][1] === timed_response[1][1]) begin
        fail($sformatf("STATUS.busy %b in reads set up after E%0d and E%0d", timed_response[0][1], offset,
                       offset + BUSY_EDGES));
      end
      if (timed_response[0][1] !== previous) begin
        rises++;
        first_busy = offset;
      end
      previous = timed_response[0][1];
      foreach (timed_done[i]) begin
        if (timed_done[i] - timed_setup[i] > read_edges) begin
          read_edges = int'(timed_done[i] - timed_setup[i]);
        end
      end
    end
    if (rises != 1 || !previous) begin
      fail("STATUS.busy does not rise exactly once in reads set up from E-20 to E4");
    end
    read_latency = 1 - first_busy;
  endtask

  // Write latency from the halt: while an update waits, halting copies it on the following edge
  task automatic measure_write_latency();
    longint rise;
    longint copy;
    logic [31:0] response;
    int latency;
    for (int trial = 0; trial < 2; trial++) begin
      release_core();
      wait_steps_done();
      launched_update = PLAIN_RECORD;
      send_update(PLAIN_RECORD, 0, record_beats(PLAIN_RECORD), 3, 1'b0);
      update_waiting = 1'b0;
      rise = pclk_rise_from(clk_cycle + 8 + PCLK_RATIO * trial);
      copy = -1;
      fork
        access_at(CTRL_ADDRESS, rise, 1'b1, 32'h1, response);
        begin
          while (src_ready !== 1'b1 && clk_cycle < rise + STEP_BOUND_CYCLES) @(negedge clk);
          copy = clk_cycle;
        end
      join
      if (src_ready !== 1'b1) begin
        fail("src_ready stays low after a halt with an update waiting");
      end
      latency = int'(copy - 1 - rise);
      if (trial > 0 && latency != write_latency) begin
        fail($sformatf("write latency %0d, then %0d", write_latency, latency));
      end
      write_latency = latency;
    end
  endtask

  task automatic run_saturation();
    longint e0;
    realtime fell;
    logic [31:0] status;
    int exact;
    int saturating;
    int set_edge;
    int after_read;
    int clear_delta [0:2];
    int reset_topology [0:1];

    if (record_count != 2 + 2 * 16 || record_word(MISS_RECORD, 10)[8] !== 1'b1) begin
      fail("the saturation run needs the saturation case");
      return;
    end
    load_case(1'b0, 1'b0);
    release_core();

    // a plain step leaves the flag clear
    run_records(PLAIN_RECORD, PLAIN_RECORD, 0);
    expect_saturated(1'b0, "after a plain step");

    measure_read_latency();
    measure_write_latency();
    $display("%s: a STATUS read shows the register after E(setup + %0d) and takes %0d edges, a write acts on E(setup + %0d)",
             test_name, read_latency, read_edges, write_latency);

    // miss cleared around E1 of a step that misses, kept when the clear meets E1
    release_core();
    for (int delta = -2; delta <= 2; delta++) begin
      apb_write(STATUS_ADDRESS, STATUS_MISS, 1'b0);
      clear_timed();
      add_timed(1 + delta - write_latency, 1'b1, STATUS_MISS);
      timed_step(MISS_RECORD, e0);
      apb_read(STATUS_ADDRESS, status);
      if (status[2] !== (delta <= 0)) begin
        fail($sformatf("STATUS.miss %b after a clear on E%0d of a step that misses on E1", status[2],
                       1 + delta));
      end
    end
    apb_write(STATUS_ADDRESS, STATUS_MISS, 1'b0);

    for (int topology = 0; topology < sixteen; topology++) begin
      exact = 2 + 2 * topology;
      saturating = exact + 1;
      set_edge = saturation_edge(saturating);
      if (set_edge == 0 || saturation_edge(exact) != 0) begin
        fail($sformatf("bench: records %0d and %0d are not a limit and a saturation", exact, saturating));
      end

      // exactly at the limit
      run_records(exact, exact, 0);
      expect_saturated(1'b0, $sformatf("after topology %0d ends exactly at the limit", topology));

      // a read that ends before the set edge and the next one that can follow it, set up after the
      // set edge, then reads that show the register after the edge before the set edge and after it
      for (int side = 0; side < 3; side++) begin
        clear_timed();
        if (side == 0) begin
          after_read = read_edges + 1 + 2 * PCLK_RATIO;
          after_read += (PCLK_RATIO - after_read % PCLK_RATIO) % PCLK_RATIO;
          add_timed(set_edge - read_edges - 1, 1'b0, 32'd0);
          add_timed(set_edge - read_edges - 1 + after_read, 1'b0, 32'd0);
        end else begin
          add_timed(set_edge - 2 + side - read_latency, 1'b0, 32'd0);
        end
        timed_step(saturating, e0);
        foreach (timed_response[i]) begin
          check_timed_read(timed_response[i], timed_setup[i], timed_done[i], set_edge, topology);
        end
        expect_saturated(1'b1, $sformatf("after topology %0d saturates", topology));
        apb_write(STATUS_ADDRESS, STATUS_SATURATED, 1'b0);
        expect_saturated(1'b0, "after a write of 1 to bit 4");
      end

      // clears after, before and on the set edge, where the set wins
      clear_delta = '{1, -1, 0};
      foreach (clear_delta[i]) begin
        clear_timed();
        add_timed(set_edge + clear_delta[i] - write_latency, 1'b1, STATUS_SATURATED);
        timed_step(saturating, e0);
        expect_saturated(clear_delta[i] <= 0, $sformatf("after a clear on E%0d of topology %0d, set edge E%0d",
                                                        set_edge + clear_delta[i], topology, set_edge));
      end

      // writes that leave it
      apb_write(STATUS_ADDRESS, 32'h0, 1'b0);
      expect_saturated(1'b1, "after a write of 0");
      apb_write(STATUS_ADDRESS, ~STATUS_SATURATED, 1'b0);
      expect_saturated(1'b1, "after a write of 1 to every bit but bit 4");
      apb_write(STATUS_ADDRESS, STATUS_MISS, 1'b0);
      expect_saturated(1'b1, "after a write that clears miss");
      apb_write(STATUS_ADDRESS, STATUS_SATURATED, 1'b0);
      expect_saturated(1'b0, "after a write of 1 to bit 4");
    end

    // both flags, each cleared alone
    run_records(MISS_RECORD, MISS_RECORD, 0);
    run_records(3, 3, 0);
    apb_check_masked(STATUS_ADDRESS, STATUS_MISS, STATUS_MISS);
    expect_saturated(1'b1, "with miss set as well");
    apb_write(STATUS_ADDRESS, STATUS_MISS, 1'b0);
    apb_check_masked(STATUS_ADDRESS, 32'd0, STATUS_MISS);
    expect_saturated(1'b1, "after miss alone was cleared");
    run_records(MISS_RECORD, MISS_RECORD, 0);
    apb_write(STATUS_ADDRESS, STATUS_SATURATED, 1'b0);
    apb_check_masked(STATUS_ADDRESS, STATUS_MISS, STATUS_MISS);
    expect_saturated(1'b0, "after saturated alone was cleared");
    apb_write(STATUS_ADDRESS, STATUS_MISS, 1'b0);

    // presetn leaves it, rst_n clears it
    run_records(5, 5, 0);
    wait_steps_done();
    presetn_pulse_at_pclk();
    expect_saturated(1'b1, "after presetn");
    check_counters();
    @(negedge pclk);
    rst_n = 1'b0;
    fell = $realtime;
    rst_n_release_at_pclk(fell, rst_min_ns);
    after_clk_reset();
    repeat (4) @(negedge pclk);
    apb_free_time = $realtime;
    check_reset_values();
    expect_saturated(1'b0, "after rst_n");

    // rst_n in mid-step around the set edge of the last and the first load, then no stale flag
    reset_topology = '{3, 14};
    load_case(1'b1, 1'b0);
    for (int k = 0; k < 2; k++) begin
      exact = 2 + 2 * reset_topology[k];
      saturating = exact + 1;
      set_edge = saturation_edge(saturating);
      for (int delta = -4; delta <= 1; delta++) begin
        release_core();
        launched_update = saturating;
        send_update(saturating, 0, record_beats(saturating), 3, 1'b0);
        wait_steps_done();
        start_step(saturating);
        e0 = expected_e0[0];
        update_waiting = 1'b0;
        wait_until_cycle(e0 + set_edge + delta);
        rst_n = 1'b0;
        fell = $realtime;
        clear_steps();
        rst_n_release_at_pclk(fell, rst_min_ns);
        after_clk_reset();
        repeat (4) @(negedge pclk);
        apb_free_time = $realtime;
        expect_saturated(1'b0, $sformatf("after rst_n fell after E%0d, set edge E%0d", set_edge + delta,
                                         set_edge));
        clk_cycles(2 * STEP_BOUND_CYCLES);
        expect_saturated(1'b0, "two steps' time after rst_n");
        load_case(1'b1, 1'b0);
        release_core();
        run_records(PLAIN_RECORD, PLAIN_RECORD, 0);
        expect_saturated(1'b0, "after a plain step that follows rst_n");
        run_records(exact, exact, 0);
        expect_saturated(1'b0, "after a step to the limit that follows rst_n");
        run_records(saturating, saturating, 0);
        expect_saturated(1'b1, "after a saturating step that follows rst_n");
        apb_write(STATUS_ADDRESS, STATUS_SATURATED, 1'b0);
        halt_core();
      end
    end
    check_counters();
    $display("%s: %0d reads ended before the set edge, %0d set up after it", test_name, reads_before_set,
             reads_after_set);
    if (reads_before_set < sixteen || reads_after_set < sixteen) begin
      fail("bench: too few reads on either side of the set edges");
    end
  endtask

  // Main

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    step_strobe = 1'b0;
    step_gate = 16'd0;
    src_valid = 1'b0;
    src_data = 64'd0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 17'd0;
    pwdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    eight = 8;
    sixteen = 16;
    clk_cycle = 0;
    rst_low_clk_edges = 0;
    preset_low_pclk_edges = 0;
    clk_fall_time = -1.0;
    apb_free_time = -1.0;
    checks_on = 1'b0;
    error_count = 0;
    traffic_on = 1'b1;
    traffic_processes = 0;
    issued_steps = 0;
    finished_steps = 0;
    beat_index = 0;
    beat_record = -2;
    beat_e0 = 0;
    beats_free = 1'b0;
    worst_step_cycles = 0;
    checked_steps = 0;
    sender_busy = 1'b0;
    update_waiting = 1'b0;
    commit_cycle = 0;
    launched_update = -1;
    edge_commits = 0;
    partial_updates = 0;
    held_beats = 0;
    expected_steps = 0;
    expected_overruns = 0;
    miss_sticky = 1'b0;
    saturated_expected = 1'b0;
    saturated_known = 1'b1;
    saturated_clear_cycle = -1;
    saturated_reads = 0;
    pclk_rise_cycle = -1;
    clk_resets = 0;
    read_latency = 0;
    write_latency = 0;
    read_edges = 0;
    reads_before_set = 0;
    reads_after_set = 0;
    sram_low_address = -1;
    sram_low_data = 32'd0;
    for (int i = 0; i < 16; i++) begin
      current_x[i] = 24'd0;
    end
    for (int i = 0; i < 8; i++) begin
      active_u[i] = 24'd0;
    end
    for (int i = 0; i < 4; i++) begin
      custom_beats[i] = 64'd0;
    end

    // options
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clk_period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    pclk_period_ns = (test_name == "workload" || test_name.substr(0, 4) == "reset") ? 10.0 : 3.7;
    pclk_locked = test_name == "saturation";
    if (pclk_locked) begin
      pclk_period_ns = PCLK_RATIO * clk_period_ns;
    end
    void'($value$plusargs("pclk_ns=%f", pclk_period_ns));
    case (test_name)
      "workload": case_name = "workload";
      "extremes": case_name = "extremes";
      "lookup": case_name = "lookup";
      "reload": case_name = "reload";
      "stream", "halt": case_name = "stream";
      "saturation": case_name = "saturation";
      default: case_name = "short";
    endcase
    void'($value$plusargs("case=%s", case_name));
    apb_trace = $test$plusargs("apb_trace");
    step_trace = $test$plusargs("step_trace");
    watchdog_us = 4000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));

    // half periods in whole picoseconds, so that the period is exact
    clk_high_ns = ($rtoi(clk_period_ns * 1000.0 + 0.5) / 2) / 1000.0;
    clk_low_ns = $rtoi(clk_period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    pclk_high_ns = ($rtoi(pclk_period_ns * 1000.0 + 0.5) / 2) / 1000.0;
    pclk_low_ns = $rtoi(pclk_period_ns * 1000.0 + 0.5) / 1000.0 - pclk_high_ns;
    rst_min_ns = (8.0 * pclk_period_ns > 64.0 * clk_period_ns) ? 8.0 * pclk_period_ns : 64.0 * clk_period_ns;
    preset_min_ns = 4.0 * pclk_period_ns;

    // a locked pclk rises a quarter of a clk period after clk
    pclk_start_ns = clk_low_ns + clk_period_ns / 4.0 - pclk_low_ns;
    while (pclk_start_ns < 0.0) begin
      pclk_start_ns += clk_period_ns;
    end
    $display("%s: clk %0.3f ns, pclk %0.3f ns, seed %0d", test_name, clk_period_ns, pclk_period_ns, seed);

    // a case that cannot be read ends the run at once
    open_case();
    if (error_count != 0) begin
      finish_run();
    end else begin
      run_clocks();
      apb_request = 1'b0;
      sender_busy = 1'b0;
      run_request = 1'b0;
      stop_run = 1'b0;
      fork
        apb_master();
        stream_sender();
        step_runner();
        begin
          wait (stop_run == 1'b1);
          finish_run();
        end
      join_none
      fork
        begin
          #(watchdog_us * 1000.0);
          fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
          finish_run();
        end
      join_none
      first_reset();

      case (test_name)
        "workload": run_workload();
        "apb": run_apb();
        "extremes": run_case(BACK_TO_BACK);
        "lookup": run_case(CHECK_LOOKUP | READBACK);
        "reload": run_case(BACK_TO_BACK | READBACK);
        "halt": run_halt();
        "stream": run_stream();
        "staging": run_staging();
        "reset_clk": run_reset_clk();
        "reset_apb": run_reset_apb();
        "reset_both": run_reset_both();
        "saturation": run_saturation();
        default: fail({"unknown test ", test_name});
      endcase
      clk_cycles(10);
      finish_run();
    end
  end

endmodule
