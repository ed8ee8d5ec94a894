// Unit testbench of sse_mac_lane with sse_round_sat
`timescale 1ns/1ps

module sse_mac_lane_tb;

  localparam int   ROW_WORDS_MAX = 24;
  localparam int   RANDOM_ROWS   = 3000;
  localparam int   WATCHDOG      = 200000;
  localparam logic [47:0] ACC_MASK = 48'hFFFF_FFFF_FFFF;

  localparam int   COEF_MIN    = -(1 << 17);
  localparam int   COEF_MAX    = (1 << 17) - 1;
  localparam int   OPERAND_MIN = -(1 << 23);
  localparam int   OPERAND_MAX = (1 << 23) - 1;
  localparam int   HALF        = 1 << 14;

  // The plan is a stream of cycles. A word cycle presents one coefficient and
  // operand, an idle cycle presents none between rows, a pause cycle stops
  // the lane clock and a reset cycle holds rst_n low.
  typedef enum {WORD, IDLE, PAUSE, RESET} kind_t;

  typedef struct {
    kind_t       kind;
    logic [17:0] coef;
    logic [23:0] operand;
    logic        first;
    logic        last;
    logic        use_h;
    logic [23:0] h;
    logic        active;
    longint      acc;
    logic [23:0] result;
  } cycle_t;

  typedef struct {
    longint      due;
    longint      acc;
    logic [23:0] result;
    logic        saturated;
  } expect_t;

  // dut and round stage
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        active;
  logic [17:0] coef;
  logic [23:0] operand;
  logic        first;
  logic        last;
  logic        use_h;
  logic [23:0] preload_h;
  logic [47:0] acc_sum;
  logic [47:0] acc_carry;
  logic [4:0]  acc_done_copies;
  logic        acc_done;
  logic [23:0] result;
  logic        result_valid;
  logic        saturation;

  sse_mac_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .active    (active),
    .coef      (coef),
    .operand   (operand),
    .first     (first),
    .last      (last),
    .use_h     (use_h),
    .preload_h (preload_h),
    .acc_sum   (acc_sum),
    .acc_carry (acc_carry),
    .acc_done  (acc_done_copies)
  );

  // The lane holds its done flag five times; every copy must match.
  assign acc_done = acc_done_copies[0];

  sse_round_sat u_round (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (acc_done_copies),
    .acc_sum      (acc_sum),
    .acc_carry    (acc_carry),
    .result       (result),
    .result_valid (result_valid),
    .saturation   (saturation)
  );

  // clock and edge count
  // The clock stops at the end so that the simulation ends without a
  // trailer after the summary line.
  longint edge_count = 0;
  bit     running = 1'b1;

  initial begin
    clk = 1'b0;
    while (running) begin
      #0.5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // reference
  function automatic longint preload_term(logic use_h_word, logic [23:0] h);
    longint term;
    term = HALF;
    if (use_h_word) begin
      term = term + (longint'($signed(h)) <<< 15);
    end
    return term;
  endfunction

  function automatic logic [23:0] round_saturate(longint acc);
    longint shifted;
    shifted = acc >>> 15;
    if (shifted > OPERAND_MAX) begin
      return 24'h7F_FFFF;
    end
    if (shifted < OPERAND_MIN) begin
      return 24'h80_0000;
    end
    return shifted[23:0];
  endfunction

  function automatic logic overflows(longint acc);
    longint shifted;
    shifted = acc >>> 15;
    return shifted > OPERAND_MAX || shifted < OPERAND_MIN;
  endfunction

  // plan building
  cycle_t plan [$];
  int     rows_planned = 0;

  function automatic cycle_t blank_cycle(kind_t kind);
    cycle_t c;
    c.kind    = kind;
    c.coef    = 18'($urandom);
    c.operand = 24'($urandom);
    c.first   = 1'b0;
    c.last    = 1'b0;
    c.use_h   = 1'($urandom);
    c.h       = 24'($urandom);
    c.active  = kind != PAUSE;
    c.acc     = 0;
    c.result  = '0;
    return c;
  endfunction

  // Adds one row, with the lane clock stopped for pause_cycles after word
  // pause_after.
  task automatic add_row(int coefs [$], int operands [$], logic use_h_row, int h,
                         int pause_after = -1, int pause_cycles = 0);
    longint acc;
    acc = preload_term(use_h_row, 24'(h));
    for (int w = 0; w < coefs.size(); w++) begin
      cycle_t c;
      c = blank_cycle(WORD);
      c.coef    = 18'(coefs[w]);
      c.operand = 24'(operands[w]);
      c.first   = w == 0;
      c.last    = w == coefs.size() - 1;
      c.use_h   = use_h_row;
      c.h       = 24'(h);
      acc = acc + longint'(coefs[w]) * longint'(operands[w]);
      acc = (acc <<< 16) >>> 16;
      c.acc    = acc;
      c.result = round_saturate(acc);
      plan.push_back(c);
      if (w == pause_after) begin
        for (int p = 0; p < pause_cycles; p++) begin
          plan.push_back(blank_cycle(PAUSE));
        end
      end
    end
    rows_planned++;
  endtask

  task automatic add_single(int coef_word, int operand_word, logic use_h_row, int h);
    add_row('{coef_word}, '{operand_word}, use_h_row, h);
  endtask

  task automatic add_gap(kind_t kind, int cycles);
    for (int i = 0; i < cycles; i++) begin
      plan.push_back(blank_cycle(kind));
    end
  endtask

  function automatic int pick_coef();
    case ($urandom_range(9))
      0: return COEF_MIN;
      1: return COEF_MAX;
      2: return 0;
      3: return $urandom_range(7) - 4;
      default: return int'($urandom_range(COEF_MAX - COEF_MIN)) + COEF_MIN;
    endcase
  endfunction

  function automatic int pick_operand();
    case ($urandom_range(9))
      0: return OPERAND_MIN;
      1: return OPERAND_MAX;
      2: return 0;
      3: return $urandom_range(7) - 4;
      default: return int'($urandom_range(OPERAND_MAX - OPERAND_MIN)) + OPERAND_MIN;
    endcase
  endfunction

  task automatic add_random_row();
    int coefs [$];
    int operands [$];
    int length;
    int h;
    length = $urandom_range(3) == 0 ? 1 : $urandom_range(ROW_WORDS_MAX, 1);
    for (int w = 0; w < length; w++) begin
      coefs.push_back(pick_coef());
      operands.push_back(pick_operand());
    end
    case ($urandom_range(5))
      0: h = OPERAND_MIN;
      1: h = OPERAND_MAX;
      default: h = int'($urandom_range(OPERAND_MAX - OPERAND_MIN)) + OPERAND_MIN;
    endcase
    add_row(coefs, operands, 1'($urandom), h);
  endtask

  task automatic add_uniform_row(int length, int coef_word, int operand_word, logic use_h_row, int h);
    int coefs [$];
    int operands [$];
    for (int w = 0; w < length; w++) begin
      coefs.push_back(coef_word);
      operands.push_back(operand_word);
    end
    add_row(coefs, operands, use_h_row, h);
  endtask

  task automatic build_directed();
    // rounding ties at -0.5, -1.5 and +0.5
    add_single(-HALF, 1, 1'b0, 0);
    add_single(-3 * HALF, 1, 1'b0, 0);
    add_single(HALF, 1, 1'b0, 0);
    add_single(-HALF, 1, 1'b1, 5);
    add_single(-3 * HALF, 1, 1'b1, -7);
    add_single(HALF, 1, 1'b1, -1);
    add_row('{-HALF / 2, -HALF / 2}, '{1, 1}, 1'b0, 0);
    add_row('{3, -3}, '{-HALF, HALF}, 1'b0, 0);

    // saturation both ways and the largest sums
    add_uniform_row(ROW_WORDS_MAX, COEF_MAX, OPERAND_MAX, 1'b1, OPERAND_MAX);
    add_uniform_row(ROW_WORDS_MAX, COEF_MIN, OPERAND_MAX, 1'b1, OPERAND_MIN);
    add_uniform_row(ROW_WORDS_MAX, COEF_MIN, OPERAND_MIN, 1'b1, OPERAND_MAX);
    add_uniform_row(ROW_WORDS_MAX, COEF_MAX, OPERAND_MIN, 1'b1, OPERAND_MIN);
    add_uniform_row(ROW_WORDS_MAX, COEF_MIN, OPERAND_MIN, 1'b0, 0);

    // saturation boundary
    add_single(0, OPERAND_MAX, 1'b1, OPERAND_MAX);
    add_single(HALF, 1, 1'b1, OPERAND_MAX);
    add_single(HALF - 1, 1, 1'b1, OPERAND_MAX);
    add_single(0, OPERAND_MIN, 1'b1, OPERAND_MIN);
    add_single(-HALF, 1, 1'b1, OPERAND_MIN);
    add_single(-HALF - 1, 1, 1'b1, OPERAND_MIN);

    // operand and coefficient extremes
    add_single(COEF_MIN, OPERAND_MIN, 1'b0, 0);
    add_single(COEF_MIN, OPERAND_MAX, 1'b0, 0);
    add_single(COEF_MAX, OPERAND_MIN, 1'b0, 0);
    add_single(COEF_MAX, OPERAND_MAX, 1'b0, 0);
    add_single(0, OPERAND_MIN, 1'b0, 0);
    add_single(COEF_MIN, 0, 1'b0, 0);
    add_single(-1, -1, 1'b1, 0);
    add_single(1, -1, 1'b1, OPERAND_MIN);
    add_uniform_row(ROW_WORDS_MAX, 0, 0, 1'b0, 0);

    // one-word rows back to back
    for (int i = 0; i < 40; i++) begin
      add_single(pick_coef(), pick_operand(), 1'($urandom), int'($urandom));
    end

    // lane clock stopped inside a row and between rows
    add_gap(IDLE, 6);
    add_row('{1000, -2000, 3000, COEF_MAX, COEF_MIN, 7, -7, 11}, '{-5, 6, OPERAND_MAX, 9, -10, 11, OPERAND_MIN, 13},
            1'b1, 123456, 3, 4);
    add_gap(IDLE, 6);
    add_gap(PAUSE, 5);
    add_single(HALF, 3, 1'b0, 0);

    // reset with rows in flight, once with the lane clock disabled
    add_uniform_row(3, COEF_MAX, OPERAND_MAX, 1'b1, 99);
    add_gap(RESET, 3);
    add_uniform_row(2, 1, 1, 1'b0, 0);
    add_single(-HALF, 1, 1'b1, 42);
    add_gap(RESET, 1);
    plan[plan.size() - 1].active = 1'b0;
    add_gap(PAUSE, 4);
    add_gap(IDLE, 2);
    add_single(HALF, 1, 1'b1, 1);

    // lane held between steps
    add_gap(IDLE, 5);
    add_gap(PAUSE, 16);
    add_uniform_row(4, -3, OPERAND_MAX, 1'b1, -2);
  endtask

  // Limits, one LSB past them and ties, reached through the products, through the
  // preload and through both, so that any split of the add between S4 and the round
  // stage sees them.
  task automatic build_round_points();
    localparam int ONE = 1 << 15;
    int wholes [$];

    // largest sum at 0x7FFFFF, smallest at 0x800000, and one LSB past each
    add_row('{ONE, HALF - 1}, '{OPERAND_MAX, 1}, 1'b0, 0);
    add_row('{ONE, HALF}, '{OPERAND_MAX, 1}, 1'b0, 0);
    add_row('{ONE, -HALF}, '{OPERAND_MIN, 1}, 1'b0, 0);
    add_row('{ONE, -HALF - 1}, '{OPERAND_MIN, 1}, 1'b0, 0);
    add_row('{1, -ONE}, '{HALF - 1, -OPERAND_MAX}, 1'b0, 0);
    add_row('{1, -ONE}, '{HALF, -OPERAND_MAX}, 1'b0, 0);
    add_row('{-1, -ONE}, '{-(HALF - 1), OPERAND_MIN + 1}, 1'b0, 0);
    add_row('{-1, -ONE}, '{-HALF, OPERAND_MIN + 1}, 1'b0, 0);
    add_row('{-ONE, 1, ONE}, '{5, -HALF, OPERAND_MIN + 5}, 1'b0, 0);
    add_row('{ONE, -1, -ONE}, '{OPERAND_MIN + 5, HALF + 1, 5}, 1'b0, 0);
    add_row('{2, 3, HALF}, '{-5, 3, 1}, 1'b1, OPERAND_MAX);
    add_row('{2, 3, HALF}, '{-3, 2, 1}, 1'b1, OPERAND_MAX);
    add_row('{-2, HALF, 3}, '{3, -1, 2}, 1'b1, OPERAND_MIN);
    add_row('{-2, HALF, 5}, '{3, -1, 1}, 1'b1, OPERAND_MIN);
    add_row('{COEF_MAX, -COEF_MAX}, '{OPERAND_MAX, OPERAND_MAX}, 1'b1, OPERAND_MAX);
    add_row('{COEF_MIN, -COEF_MAX}, '{OPERAND_MIN, OPERAND_MIN + 1}, 1'b1, OPERAND_MIN);

    // ties of both signs go up, one LSB below them goes down
    wholes = '{0, 1, 2, 7, 4095, 1 << 22, OPERAND_MAX - 1, -1, -2, -3, -8, -4096, -(1 << 22), OPERAND_MIN};
    foreach (wholes[i]) begin
      add_row('{ONE, HALF}, '{wholes[i], 1}, 1'b0, 0);
      add_row('{ONE, HALF - 1}, '{wholes[i], 1}, 1'b0, 0);
      add_row('{HALF, ONE}, '{-1, wholes[i]}, 1'b0, 0);
      add_single(HALF, 1, 1'b1, wholes[i]);
      add_single(-HALF, 1, 1'b1, wholes[i]);
      add_single(-HALF - 1, 1, 1'b1, wholes[i]);
      add_uniform_row(ROW_WORDS_MAX, 1 << 10, wholes[i] / 16 + 1, 1'b1, -wholes[i] / 2);
    end
  endtask

  task automatic build_random();
    for (int r = 0; r < RANDOM_ROWS; r++) begin
      add_random_row();
      case ($urandom_range(19))
        0: add_gap(IDLE, $urandom_range(3, 1));
        1: begin
          add_gap(IDLE, 5);
          add_gap(PAUSE, $urandom_range(12, 1));
        end
        2: if (r % 5 == 0) begin
          add_gap(RESET, $urandom_range(2, 1));
        end
        default: ;
      endcase
    end
  endtask

  // checking
  expect_t pending [$];
  int      passed = 0;
  int      failed = 0;
  logic    checking = 1'b0;

  function automatic void fail(string message);
    $display("FAIL at edge %0d: %s", edge_count, message);
    failed++;
  endfunction

  // Outputs are checked in the middle of the cycle, where they are stable.
  function automatic void check_outputs();
    bit   done_expected;
    logic [47:0] acc_value;
    done_expected = 1'b0;
    acc_value = (acc_sum + acc_carry) & ACC_MASK;
    foreach (pending[i]) begin
      if (pending[i].due == edge_count + 1) begin
        done_expected = 1'b1;
        if (acc_done && acc_value != (48'(pending[i].acc) & ACC_MASK)) begin
          fail($sformatf("accumulator %h, expected %h", acc_value, 48'(pending[i].acc)));
        end
      end
    end
    if (acc_done_copies != {5{done_expected}}) begin
      fail($sformatf("acc_done copies %b, expected %b in each", acc_done_copies, done_expected));
    end

    if (pending.size() > 0 && pending[0].due == edge_count) begin
      expect_t e;
      e = pending.pop_front();
      if (!result_valid) begin
        fail("result_valid missing");
      end else if (result !== e.result) begin
        fail($sformatf("result %h, expected %h (accumulator %0d)", result, e.result, e.acc));
      end else if (saturation !== e.saturated) begin
        fail($sformatf("saturation %b, expected %b (accumulator %0d)", saturation, e.saturated, e.acc));
      end else begin
        passed++;
      end
    end else if (result_valid) begin
      fail("result_valid without a row");
    end else if (saturation) begin
      fail("saturation without a result");
    end
  endfunction

  // preload timing
  // The preload of a word is presented three lane cycles after the word,
  // just before its accumulate edge. Between first words it carries noise.
  logic [23:0] h_word;
  logic [23:0] h_delay [3];

  // The lane registers its reset once before using it, so the bench drives
  // rst_n one cycle ahead of the plan and follows the registered copy here.
  logic lane_rst_n;

  always @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  always @(posedge clk) begin
    if (active || !lane_rst_n) begin
      h_delay[0] <= h_word;
      h_delay[1] <= h_delay[0];
      h_delay[2] <= h_delay[1];
    end
  end

  // lane clock gate
  // The gated clock has no port, so the bench follows it by its hierarchical
  // name. It must pulse on every edge that the lane enable, the registered
  // reset or scan_en opens, and on no other edge.
  longint lane_clock_edges = 0;
  longint lane_clock_edges_seen = 0;
  logic   lane_clock_open;
  int     open_edges = 0;
  int     idle_edges = 0;
  int     idle_pulses = 0;
  int     idle_stretches = 0;
  longint stretch_start = 0;
  int     stretch_length = 0;
  int     stretch_pulses = 0;

  always @(posedge dut.lane_clk) begin
    lane_clock_edges <= lane_clock_edges + 1;
  end

  // lane_rst_n is sampled before this edge updates it, as the gate's latch saw it.
  always @(posedge clk) begin
    lane_clock_open <= active || scan_en || !lane_rst_n;
  end

  function automatic void end_idle_stretch();
    if (stretch_length == 0) begin
      return;
    end
    if (stretch_pulses != 0) begin
      fail($sformatf("lane clock pulsed %0d times in %0d idle cycles from edge %0d",
                     stretch_pulses, stretch_length, stretch_start));
    end
    idle_stretches++;
    stretch_length = 0;
    stretch_pulses = 0;
  endfunction

  function automatic void check_lane_clock();
    int pulses;
    pulses = int'(lane_clock_edges - lane_clock_edges_seen);
    lane_clock_edges_seen = lane_clock_edges;
    if (!checking) begin
      return;
    end

    if (lane_clock_open) begin
      end_idle_stretch();
      open_edges++;
      if (pulses != 1) begin
        fail($sformatf("lane clock pulsed %0d times on an open edge", pulses));
      end
    end else begin
      if (stretch_length == 0) begin
        stretch_start = edge_count;
      end
      stretch_length++;
      stretch_pulses += pulses;
      idle_edges++;
      idle_pulses += pulses;
    end
  endfunction

  task automatic drive(cycle_t c);
    rst_n     <= plan.size() > 0 ? plan[0].kind != RESET : 1'b1;
    active    <= c.active;
    coef      <= c.coef;
    operand   <= c.operand;
    first     <= c.kind == WORD ? c.first : (c.kind == PAUSE ? 1'($urandom) : 1'b0);
    last      <= c.kind == WORD ? c.last : (c.kind == PAUSE ? 1'($urandom) : 1'b0);
    use_h     <= c.use_h;
    h_word    <= c.kind == WORD && c.first ? c.h : 24'($urandom);
    preload_h <= h_delay[2];
  endtask

  // main sequence
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    active    = 1'b1;
    first     = 1'b0;
    last      = 1'b0;
    use_h     = 1'b0;
    coef      = '0;
    operand   = '0;
    h_word    = '0;
    preload_h = '0;

    add_gap(RESET, 3);
    build_directed();
    build_round_points();
    build_random();
    add_gap(IDLE, 8);

    while (plan.size() > 0) begin
      cycle_t c;
      @(negedge clk);
      check_lane_clock();
      if (checking) begin
        check_outputs();
      end
      c = plan.pop_front();
      if (c.kind == PAUSE && pending.size() > 0) begin
        $fatal(1, "plan pauses the lane with a row in flight");
      end
      if (c.kind == RESET) begin
        while (pending.size() > 0 && pending[pending.size() - 1].due > edge_count) begin
          void'(pending.pop_back());
          rows_planned--;
        end
      end
      if (c.kind == WORD && c.last) begin
        expect_t e;
        e.due    = edge_count + 5;
        e.acc    = c.acc;
        e.result = c.result;
        e.saturated = overflows(c.acc);
        pending.push_back(e);
      end
      drive(c);
      checking = checking || c.kind != RESET;
    end

    if (pending.size() != 0) begin
      fail($sformatf("%0d rows without a result", pending.size()));
    end
    if (passed != rows_planned) begin
      fail($sformatf("%0d results checked against %0d rows", passed, rows_planned));
    end

    end_idle_stretch();
    if (idle_stretches == 0 || open_edges == 0) begin
      fail("lane clock check saw no idle stretch or no open edge");
    end
    $display("lane clock: %0d open edges, %0d idle edges in %0d stretches, %0d idle pulses",
             open_edges, idle_edges, idle_stretches, idle_pulses);
    running = 1'b0;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sse_mac_lane_tb failed");
    end
  end

  initial begin
    while (edge_count < WATCHDOG) begin
      @(posedge clk);
    end
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "sse_mac_lane_tb timed out");
  end

endmodule
