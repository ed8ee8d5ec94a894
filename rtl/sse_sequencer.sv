// Step control. A step starts on the edge after a strobe is sampled, when
// the core is neither halted nor busy, and then runs a fixed schedule from a
// cycle counter: 128 SRAM words in both arrays, a rotating one-hot column
// select for the broadcast, the lane flags, the write target of each row
// group and the four state beats. Cycle n of the schedule is the one after
// edge En, where E0 sampled the strobe.
module sse_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe,
  input  logic        halt,
  input  logic        row_group_done,

  output logic        busy,
  output logic        step_start,
  output logic        overrun,

  output logic        sram_read,
  output logic [6:0]  word,
  output logic [39:0] column_select,

  output logic        lane_active,
  output logic        lane_first,
  output logic        lane_last,
  output logic        lane_use_h,
  output logic        preload_upper,

  output logic        write_stage2,
  output logic [1:0]  write_group,

  output logic        beat_load,
  output logic [3:0]  beat_select
);

  // Column select bits: x[0..15], u[0..7], then xg[0..15].
  localparam int XG_BASE = 24;
  localparam int COLUMNS = 40;

  localparam logic [6:0] LAST_STAGE1_WORD = 7'd95;
  localparam logic [6:0] LAST_WORD        = 7'd127;

  // The lanes stop and the beats start on edge E135, busy falls on E141.
  localparam logic [7:0] LAST_LANE_CYCLE = 8'd134;
  localparam logic [7:0] LAST_CYCLE      = 8'd140;

  // start and overrun
  logic busy_q;

  assign step_start = rst_n & strobe & ~busy_q & ~halt;
  assign overrun    = rst_n & strobe & busy_q & ~halt;

  // cycle counter
  logic [7:0] cycle_q;
  logic       lanes_done;
  logic       step_done;

  assign lanes_done = cycle_q == LAST_LANE_CYCLE;
  assign step_done  = cycle_q == LAST_CYCLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      cycle_q <= '0;
    end else if (step_start) begin
      busy_q  <= 1'b1;
      cycle_q <= 8'd1;
    end else if (step_done) begin
      busy_q  <= 1'b0;
      cycle_q <= '0;
    end else if (busy_q) begin
      cycle_q <= cycle_q + 8'd1;
    end
  end

  // SRAM word counter
  // Word w is addressed in the cycle after E(w+1), so the macros sample it
  // on E(w+2).
  logic       read_q;
  logic [6:0] word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      word_q <= '0;
    end else if (step_start) begin
      read_q <= 1'b1;
      word_q <= '0;
    end else if (read_q) begin
      read_q <= word_q != LAST_WORD;
      word_q <= word_q + 7'd1;
    end
  end

  // column select
  // Stage 1 takes the 24 columns of v for each of its four row groups, and
  // stage 2 the 16 columns of xg for each of its two.
  logic [COLUMNS-1:0] column_q;
  logic [COLUMNS-1:0] column_next;
  logic               stage1_end;
  logic               stage2_end;

  assign stage1_end = word_q == LAST_STAGE1_WORD;
  assign stage2_end = word_q == LAST_WORD;

  always_comb begin
    column_next          = column_q << 1;
    column_next[0]       = column_q[XG_BASE-1] & ~stage1_end;
    column_next[XG_BASE] = (column_q[XG_BASE-1] & stage1_end) | (column_q[COLUMNS-1] & ~stage2_end);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_q <= '0;
    end else if (step_start) begin
      column_q <= COLUMNS'(1);
    end else begin
      column_q <= column_next;
    end
  end

  // lane flags
  // Registered one cycle after the column select, so that the lanes take
  // them together with the broadcast operand on E(w+3).
  logic active_q;
  logic first_q;
  logic last_q;
  logic use_h_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (step_start) begin
      active_q <= 1'b1;
    end else if (lanes_done) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      last_q  <= 1'b0;
      use_h_q <= 1'b0;
    end else begin
      first_q <= column_q[0] | column_q[XG_BASE];
      last_q  <= column_q[XG_BASE-1] | column_q[COLUMNS-1];
      use_h_q <= |column_q[COLUMNS-1:XG_BASE];
    end
  end

  // row group write target
  // Row groups complete in a fixed order: xg and h groups 0 to 3, then the
  // two x groups. The target moves on once the lanes have written a group.
  logic [2:0] target_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_q <= '0;
    end else if (step_start) begin
      target_q <= '0;
    end else if (row_group_done) begin
      target_q <= target_q + 3'd1;
    end
  end

  // beat order
  logic       beat_load_q;
  logic [3:0] beat_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_load_q   <= 1'b0;
      beat_select_q <= '0;
    end else if (lanes_done) begin
      beat_load_q   <= 1'b1;
      beat_select_q <= 4'b0001;
    end else if (beat_load_q) begin
      beat_load_q   <= ~beat_select_q[3];
      beat_select_q <= beat_select_q << 1;
    end
  end

  // schedule checks
  // An xg column may be broadcast only once its row group has been written,
  // and x may be written only once stage 1 has stopped reading it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 16; i++) begin
        if (column_q[XG_BASE+i]) begin
          assert (target_q > 3'(i / 4));
        end
      end
      if (row_group_done && target_q[2]) begin
        assert (column_q[15:0] == '0);
      end
    end
  end

  assign busy          = busy_q;
  assign sram_read     = read_q;
  assign word          = word_q;
  assign column_select = column_q;
  assign lane_active   = active_q;
  assign lane_first    = first_q;
  assign lane_last     = last_q;
  assign lane_use_h    = use_h_q;
  assign preload_upper = word_q[4];
  assign write_stage2  = target_q[2];
  assign write_group   = target_q[1:0];
  assign beat_load     = beat_load_q;
  assign beat_select   = beat_select_q;

endmodule
