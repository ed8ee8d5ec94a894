// Kamnik-SSE solver core
module sse_core #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        step_strobe,
  input  logic [15:0] step_gate,
  output logic        step_state_valid,
  output logic        step_state_last,
  output logic [95:0] step_state_data,

  input  logic        src_valid,
  output logic        src_ready,
  input  logic [63:0] src_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [16:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after synthesis.
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // lane count
  // Only four lanes fit the four 2048 x 39 macros: a read of an array's two
  // macros carries four coefficients, and 16 topologies of 128 words fill
  // 2048 words. Three lanes leave room for 10 topologies, five or six need
  // more coefficients than two words carry. The missing module stops
  // elaboration in tools that take $error as a warning.
  if (LANES != 4) begin : g_lanes_check
    $error("sse_core: LANES must be 4, the only count that fills four 2048x39 macros with 16 topologies");
    lanes_must_be_4_to_fill_the_coefficient_srams u_refuse ();
  end

  // core reset
  logic core_rst_n;

  sse_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  // step interface
  logic        strobe;
  logic [15:0] gate;
  logic        stage_valid;
  logic        stage_last;
  logic [95:0] stage_data;

  sse_step_if u_step_if (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .step_strobe      (step_strobe),
    .step_gate        (step_gate),
    .strobe           (strobe),
    .gate             (gate),
    .stage_valid      (stage_valid),
    .stage_last       (stage_last),
    .stage_data       (stage_data),
    .step_state_valid (step_state_valid),
    .step_state_last  (step_state_last),
    .step_state_data  (step_state_data)
  );

  // sequencer
  logic        halt;
  logic        idle;
  logic        row_group_done;
  logic        busy;
  logic        step_start;
  logic        overrun;
  logic        sram_read;
  logic [6:0]  word;
  logic [39:0] column_select;
  logic        lane_active;
  logic        lane_first;
  logic        lane_last;
  logic        lane_use_h;
  logic        preload_upper;
  logic        write_stage2;
  logic [1:0]  write_group;
  logic        beat_load;
  logic [3:0]  beat_select;

  sse_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .strobe         (strobe),
    .halt           (halt),
    .row_group_done (row_group_done),
    .busy           (busy),
    .step_start     (step_start),
    .overrun        (overrun),
    .sram_read      (sram_read),
    .word           (word),
    .column_select  (column_select),
    .lane_active    (lane_active),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .lane_use_h     (lane_use_h),
    .preload_upper  (preload_upper),
    .write_stage2   (write_stage2),
    .write_group    (write_group),
    .beat_load      (beat_load),
    .beat_select    (beat_select)
  );

  // topology lookup
  logic [15:0] state_signs;
  logic        table_write;
  logic        select_write;
  logic [3:0]  table_entry;
  logic [1:0]  table_field;
  logic [31:0] write_data;
  logic        miss_clear;
  logic [31:0] table_read_data;
  logic [31:0] select;
  logic [3:0]  topology;
  logic        last_miss;
  logic        miss;

  sse_topo_lookup u_topo_lookup (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .gate            (gate),
    .state_signs     (state_signs),
    .step_start      (step_start),
    .table_write     (table_write),
    .select_write    (select_write),
    .table_entry     (table_entry),
    .table_field     (table_field),
    .write_data      (write_data),
    .miss_clear      (miss_clear),
    .table_read_data (table_read_data),
    .select          (select),
    .topology        (topology),
    .last_miss       (last_miss),
    .miss            (miss)
  );

  // source stream
  logic [7:0][23:0] sources;
  logic             committed;
  logic [2:0]       source_index;
  logic [23:0]      source_read_data;

  sse_source_buffer u_source_buffer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .src_valid        (src_valid),
    .src_data         (src_data),
    .src_ready        (src_ready),
    .step_start       (step_start),
    .idle             (idle),
    .sources          (sources),
    .committed        (committed),
    .source_index     (source_index),
    .source_read_data (source_read_data)
  );

  // state store
  logic [47:0]             broadcast_a;
  logic [47:0]             broadcast_b;
  logic [LANES-1:0][23:0]  preload_a;
  logic [LANES-1:0][23:0]  preload_b;
  logic [LANES-1:0][23:0]  result_a;
  logic [LANES-1:0]        result_valid_a;
  logic [LANES-1:0][23:0]  result_b;
  logic [LANES-1:0]        result_valid_b;
  logic [LANES-1:0]        saturation_a;
  logic [LANES-1:0]        saturation_b;
  logic                    state_write;
  logic [3:0]              state_index;
  logic [23:0]             state_read_data;

  sse_state_store #(
    .LANES (LANES)
  ) u_state_store (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .column_select    (column_select),
    .sources          (sources),
    .broadcast_a      (broadcast_a),
    .broadcast_b      (broadcast_b),
    .preload_upper    (preload_upper),
    .preload_a        (preload_a),
    .preload_b        (preload_b),
    .write_stage2     (write_stage2),
    .write_group      (write_group),
    .result_a         (result_a),
    .result_valid_a   (result_valid_a),
    .result_b         (result_b),
    .result_valid_b   (result_valid_b),
    .state_write      (state_write),
    .state_index      (state_index),
    .state_write_data (write_data[23:0]),
    .state_read_data  (state_read_data),
    .state_signs      (state_signs),
    .beat_load        (beat_load),
    .beat_select      (beat_select),
    .stage_valid      (stage_valid),
    .stage_last       (stage_last),
    .stage_data       (stage_data)
  );

  assign row_group_done = result_valid_a[0];

  // APB slave and registers
  logic        request;
  logic [16:2] request_address;
  logic [31:0] request_data;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        core_up;
  logic [3:0]  sram_enable;
  logic        sram_write;
  logic [10:0] sram_address;
  logic [38:0] sram_write_data;
  logic [3:0][38:0] sram_read_data;

  sse_apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .presetn         (presetn),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .request         (request),
    .request_address (request_address),
    .request_data    (request_data),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .core_up         (core_up)
  );

  // any rounding unit of either array saturated its result
  logic saturation;

  assign saturation = |{saturation_a, saturation_b};

  sse_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request          (request),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_write    (request_write),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
    .core_up          (core_up),
    .halt             (halt),
    .idle             (idle),
    .busy             (busy),
    .step_start       (step_start),
    .overrun          (overrun),
    .committed        (committed),
    .saturation       (saturation),
    .table_write      (table_write),
    .select_write     (select_write),
    .table_entry      (table_entry),
    .table_field      (table_field),
    .miss_clear       (miss_clear),
    .table_read_data  (table_read_data),
    .select           (select),
    .topology         (topology),
    .last_miss        (last_miss),
    .miss             (miss),
    .state_write      (state_write),
    .state_index      (state_index),
    .state_read_data  (state_read_data),
    .source_index     (source_index),
    .source_read_data (source_read_data),
    .write_data       (write_data),
    .sram_enable      (sram_enable),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .sram_write_data  (sram_write_data),
    .sram_read_data   (sram_read_data)
  );

  // coefficient SRAMs
  // SRAM s holds lanes 2(s mod 2) and 2(s mod 2) + 1 of array s / 2, in
  // bits [17:0] and [35:18] of each word.
  sse_coef_ram u_coef_a0 (
    .clk          (clk),
    .step_read    (sram_read),
    .step_address ({topology, word}),
    .host_enable  (sram_enable[0]),
    .host_write   (sram_write),
    .host_address (sram_address),
    .host_data    (sram_write_data),
    .read_data    (sram_read_data[0])
  );

  sse_coef_ram u_coef_a1 (
    .clk          (clk),
    .step_read    (sram_read),
    .step_address ({topology, word}),
    .host_enable  (sram_enable[1]),
    .host_write   (sram_write),
    .host_address (sram_address),
    .host_data    (sram_write_data),
    .read_data    (sram_read_data[1])
  );

  sse_coef_ram u_coef_b0 (
    .clk          (clk),
    .step_read    (sram_read),
    .step_address ({topology, word}),
    .host_enable  (sram_enable[2]),
    .host_write   (sram_write),
    .host_address (sram_address),
    .host_data    (sram_write_data),
    .read_data    (sram_read_data[2])
  );

  sse_coef_ram u_coef_b1 (
    .clk          (clk),
    .step_read    (sram_read),
    .step_address ({topology, word}),
    .host_enable  (sram_enable[3]),
    .host_write   (sram_write),
    .host_address (sram_address),
    .host_data    (sram_write_data),
    .read_data    (sram_read_data[3])
  );

  // MAC lanes and round stages
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [47:0] sum_a;
    logic [47:0] carry_a;
    logic [4:0]  done_a;
    logic [47:0] sum_b;
    logic [47:0] carry_b;
    logic [4:0]  done_b;

    sse_mac_lane u_lane_a (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .active    (lane_active),
      .coef      (sram_read_data[k / 2][18 * (k % 2) +: 18]),
      .operand   (broadcast_a[24 * (k / 2) +: 24]),
      .first     (lane_first),
      .last      (lane_last),
      .use_h     (lane_use_h),
      .preload_h (preload_a[k]),
      .acc_sum   (sum_a),
      .acc_carry (carry_a),
      .acc_done  (done_a)
    );

    sse_round_sat u_round_a (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .load         (done_a),
      .acc_sum      (sum_a),
      .acc_carry    (carry_a),
      .result       (result_a[k]),
      .result_valid (result_valid_a[k]),
      .saturation   (saturation_a[k])
    );

    sse_mac_lane u_lane_b (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .active    (lane_active),
      .coef      (sram_read_data[2 + k / 2][18 * (k % 2) +: 18]),
      .operand   (broadcast_b[24 * (k / 2) +: 24]),
      .first     (lane_first),
      .last      (lane_last),
      .use_h     (lane_use_h),
      .preload_h (preload_b[k]),
      .acc_sum   (sum_b),
      .acc_carry (carry_b),
      .acc_done  (done_b)
    );

    sse_round_sat u_round_b (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .load         (done_b),
      .acc_sum      (sum_b),
      .acc_carry    (carry_b),
      .result       (result_b[k]),
      .result_valid (result_valid_b[k]),
      .saturation   (saturation_b[k])
    );
  end

  assign scan_out = '0;

endmodule
