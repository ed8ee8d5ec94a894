// State store between the two arrays. It holds the present state x, the
// intermediate state xg and the history term h, and writes each lane's
// rounded result into the row that the sequencer's target names. Every
// cycle one column (x, u or xg, selected one-hot) is registered into a
// broadcast register for each array, and the beat staging register takes
// four states of x for each state beat.
module sse_state_store #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [39:0]           column_select,
  input  logic [7:0][23:0]      sources,
  // two equal copies for each array, bits 23:0 for lanes 0 and 1 and bits
  // 47:24 for lanes 2 and 3
  output logic [47:0]           broadcast_a,
  output logic [47:0]           broadcast_b,

  input  logic                  preload_upper,
  output logic [LANES-1:0][23:0] preload_a,
  output logic [LANES-1:0][23:0] preload_b,

  input  logic                  write_stage2,
  input  logic [1:0]            write_group,
  input  logic [LANES-1:0][23:0] result_a,
  input  logic [LANES-1:0]      result_valid_a,
  input  logic [LANES-1:0][23:0] result_b,
  input  logic [LANES-1:0]      result_valid_b,

  input  logic                  state_write,
  input  logic [3:0]            state_index,
  input  logic [23:0]           state_write_data,
  output logic [23:0]           state_read_data,
  output logic [15:0]           state_signs,

  input  logic                  beat_load,
  input  logic [3:0]            beat_select,
  output logic                  stage_valid,
  output logic                  stage_last,
  output logic [95:0]           stage_data
);

  localparam int STATES = 16;

  // row write enables
  logic [STATES-1:0] x_write;
  logic [STATES-1:0] xg_write;
  logic [STATES-1:0] h_write;

  always_comb begin
    for (int r = 0; r < STATES; r++) begin
      xg_write[r] = ~write_stage2 & write_group == 2'(r / LANES) & result_valid_a[r % LANES];
      h_write[r]  = ~write_stage2 & write_group == 2'(r / LANES) & result_valid_b[r % LANES];
      x_write[r]  = state_write & state_index == 4'(r);
    end
    for (int r = 0; r < 2 * LANES; r++) begin
      x_write[r]           = x_write[r] | (write_stage2 & write_group[0] == 1'(r / LANES) & result_valid_a[r % LANES]);
      x_write[2*LANES + r] = x_write[2*LANES + r] | (write_stage2 & write_group[0] == 1'(r / LANES) & result_valid_b[r % LANES]);
    end
  end

  // state vector clock gates
  logic x_clk;
  logic xg_clk;
  logic h_clk;
  logic x_enable;

  assign x_enable = |x_write | ~rst_n;

  sse_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (x_enable),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  sse_clock_gate u_xg_gate (
    .clk         (clk),
    .enable      (|xg_write),
    .test_enable (scan_en),
    .gated_clk   (xg_clk)
  );

  sse_clock_gate u_h_gate (
    .clk         (clk),
    .enable      (|h_write),
    .test_enable (scan_en),
    .gated_clk   (h_clk)
  );

  // state vectors
  // Only x is reset. xg and h are written in every step before they are read.
  logic [STATES-1:0][23:0] x_q;
  logic [STATES-1:0][23:0] xg_q;
  logic [STATES-1:0][23:0] h_q;

  always_ff @(posedge x_clk) begin
    if (!rst_n) begin
      x_q <= '0;
    end else begin
      for (int r = 0; r < STATES; r++) begin
        if (x_write[r]) begin
          if (state_write) begin
            x_q[r] <= state_write_data;
          end else if (r < 2 * LANES) begin
            x_q[r] <= result_a[r % LANES];
          end else begin
            x_q[r] <= result_b[r % LANES];
          end
        end
      end
    end
  end

  always_ff @(posedge xg_clk) begin
    for (int r = 0; r < STATES; r++) begin
      if (xg_write[r]) begin
        xg_q[r] <= result_a[r % LANES];
      end
    end
  end

  always_ff @(posedge h_clk) begin
    for (int r = 0; r < STATES; r++) begin
      if (h_write[r]) begin
        h_q[r] <= result_b[r % LANES];
      end
    end
  end

  // column broadcast
  logic [39:0][23:0] columns;
  logic [23:0]       column_value;

  assign columns = {xg_q, sources, x_q};

  always_comb begin
    column_value = '0;
    for (int c = 0; c < 40; c++) begin
      column_value = column_value | (columns[c] & {24{column_select[c]}});
    end
  end

  // Two clones for each array, each placed by its pair of lanes and feeding
  // the Booth encoders of two lanes, which keeps every bit near 12 loads.
  // Keep goes on the processes, because Yosys merges equal flip-flops even
  // when their wires carry keep.
  logic [1:0][23:0] broadcast_a_q;
  logic [1:0][23:0] broadcast_b_q;

  for (genvar copy = 0; copy < 2; copy++) begin : g_broadcast
    (* keep *)
    always_ff @(posedge clk) begin
      broadcast_a_q[copy] <= column_value;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      broadcast_b_q[copy] <= column_value;
    end
  end

  assign broadcast_a = broadcast_a_q;
  assign broadcast_b = broadcast_b_q;

  // stage 2 preload
  // Three copies of the row group select for each lane, each driving the
  // multiplexers of eight preload bits, which synthesis builds with the
  // select and its inverse, so 16 loads a copy. A lane samples its preload
  // on the S4 edge of a row's first word, E102 and E118, and the select
  // settles well before both.
  logic [3*2*LANES-1:0] preload_upper_q;

  for (genvar k = 0; k < 3 * 2 * LANES; k++) begin : g_preload_select
    (* keep *)
    always_ff @(posedge clk) begin
      preload_upper_q[k] <= preload_upper;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_preload
    for (genvar third = 0; third < 3; third++) begin : g_third
      assign preload_a[k][8*third +: 8] = preload_upper_q[3*k + third]
                                        ? h_q[LANES + k][8*third +: 8] : h_q[k][8*third +: 8];
      assign preload_b[k][8*third +: 8] = preload_upper_q[3*(LANES + k) + third]
                                        ? h_q[3*LANES + k][8*third +: 8] : h_q[2*LANES + k][8*third +: 8];
    end
  end

  // host access and lookup signs
  assign state_read_data = x_q[state_index];

  for (genvar r = 0; r < STATES; r++) begin : g_sign
    assign state_signs[r] = x_q[r][23];
  end

  // beat staging
  logic        stage_clk;
  logic [95:0] stage_data_q;
  logic [95:0] beat_value;
  logic        stage_valid_q;
  logic        stage_last_q;

  sse_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_comb begin
    beat_value = '0;
    for (int b = 0; b < 4; b++) begin
      beat_value = beat_value | ({x_q[4*b+3], x_q[4*b+2], x_q[4*b+1], x_q[4*b]} & {96{beat_select[b]}});
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_data_q <= beat_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_last_q  <= 1'b0;
    end else begin
      stage_valid_q <= beat_load;
      stage_last_q  <= beat_load & beat_select[3];
    end
  end

  assign stage_valid = stage_valid_q;
  assign stage_last  = stage_last_q;
  assign stage_data  = stage_data_q;

endmodule
