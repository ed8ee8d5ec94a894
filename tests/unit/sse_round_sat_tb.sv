// Unit testbench of sse_round_sat
`timescale 1ns/1ps

module sse_round_sat_tb;

  localparam int RANDOM_CYCLES = 20000;
  localparam int WATCHDOG = 100000;
  localparam logic [47:0] ACC_MASK = 48'hFFFF_FFFF_FFFF;
  localparam longint STATE_MAX = (64'sd1 <<< 23) - 1;
  localparam longint STATE_MIN = -(64'sd1 <<< 23);

  // Values as the round unit sees them, with the 2^14 preload already in the pair
  localparam longint HIGH_LIMIT = (STATE_MAX <<< 15) + 32767;
  localparam longint LOW_LIMIT = STATE_MIN <<< 15;
  localparam longint VALUE_MAX = (64'sd1 <<< 47) - 1;
  localparam longint VALUE_MIN = -(64'sd1 <<< 47);

  typedef struct {
    logic        rst_n;
    logic [4:0]  load;
    logic [47:0] sum;
    logic [47:0] carry;
    string       label;
  } cycle_t;

  logic        clk;
  logic        rst_n;
  logic [4:0]  load;
  logic [47:0] acc_sum;
  logic [47:0] acc_carry;
  logic [23:0] result;
  logic        result_valid;
  logic        saturation;

  sse_round_sat dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (load),
    .acc_sum      (acc_sum),
    .acc_carry    (acc_carry),
    .result       (result),
    .result_valid (result_valid),
    .saturation   (saturation)
  );

  // clock and edge count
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
  function automatic longint pair_value(logic [47:0] sum, logic [47:0] carry);
    logic [47:0] total;
    total = (sum + carry) & ACC_MASK;
    return longint'($signed(total));
  endfunction

  function automatic logic [23:0] round_saturate(longint value);
    longint shifted;
    shifted = value >>> 15;
    if (shifted > STATE_MAX) begin
      return 24'h7F_FFFF;
    end
    if (shifted < STATE_MIN) begin
      return 24'h80_0000;
    end
    return shifted[23:0];
  endfunction

  function automatic bit overflows(longint value);
    longint shifted;
    shifted = value >>> 15;
    return shifted > STATE_MAX || shifted < STATE_MIN;
  endfunction

  // plan building
  cycle_t plan [$];
  int     directed_values = 0;
  int     wrapped_pairs = 0;

  function automatic logic [47:0] random48();
    return {$urandom, $urandom};
  endfunction

  function automatic void add(logic [4:0] load_bits, logic [47:0] sum, logic [47:0] carry, string label,
                              logic reset_low = 1'b0);
    cycle_t c;
    c.rst_n = !reset_low;
    c.load  = load_bits;
    c.sum   = sum;
    c.carry = carry;
    c.label = label;
    plan.push_back(c);
  endfunction

  // The unit registers rst_n before it acts, as the lane does, so the cycle after a
  // reset carries no load. The lane's done flag is low then as well.
  function automatic void add_reset(int cycles);
    for (int i = 0; i < cycles; i++) begin
      add(5'b00000, random48(), random48(), "reset", 1'b1);
    end
    add(5'b00000, random48(), random48(), "first cycle after reset");
  endfunction

  function automatic void add_idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      add(5'b00000, random48(), random48(), "idle");
    end
  endfunction

  // One value as several carry-save pairs: one row alone, a random split, and splits
  // whose rows overflow the signed range or wrap past 2^48.
  function automatic void add_value(longint value, string label);
    logic [47:0] total;
    logic [47:0] part;
    total = 48'(value);
    directed_values++;
    add(5'b11111, total, 48'd0, label);
    add(5'b11111, 48'd0, total, label);
    part = random48();
    add(5'b11111, part, total - part, label);
    part = 48'h7FFF_FFFF_FFFF;
    add(5'b11111, part, total - part, {label, ", rows at the top"});
    part = 48'h8000_0000_0000;
    add(5'b11111, total - part, part, {label, ", rows at the bottom"});
    part = 48'hFFFF_FFFF_FFFF;
    add(5'b11111, part, total + 48'd1, {label, ", rows wrap"});
    wrapped_pairs += 4;
  endfunction

  function automatic void build_directed();
    longint wholes [$];

    // limits and one LSB past them
    add_value(HIGH_LIMIT, "largest value at 0x7FFFFF");
    add_value(HIGH_LIMIT + 1, "one past 0x7FFFFF");
    add_value(STATE_MAX <<< 15, "0x7FFFFF exactly");
    add_value(LOW_LIMIT, "smallest value at 0x800000");
    add_value(LOW_LIMIT - 1, "one past 0x800000");
    add_value(LOW_LIMIT + 32767, "0x800000 with the largest fraction");

    // rails
    add_value(VALUE_MAX, "top of the 48-bit range");
    add_value(VALUE_MIN, "bottom of the 48-bit range");
    add_value(64'sd1 <<< 46, "far above");
    add_value(-(64'sd1 <<< 46), "far below");

    // A tie of the accumulator (fraction one half) reaches the round unit with a fraction
    // of 0 after the preload, so it must round up to the next whole value.
    wholes = '{0, 1, 2, 3, 1000, 4194304, STATE_MAX, -1, -2, -3, -1000, -4194304, STATE_MIN, STATE_MIN + 1};
    foreach (wholes[i]) begin
      add_value(wholes[i] <<< 15, $sformatf("tie up to %0d", wholes[i]));
      add_value((wholes[i] <<< 15) - 1, $sformatf("just below the tie up to %0d", wholes[i]));
      add_value((wholes[i] <<< 15) + 1, $sformatf("just above the tie up to %0d", wholes[i]));
    end

    // both signs of small values
    for (int i = -40; i <= 40; i++) begin
      add_value(longint'(i) * 12345, "small value");
    end
  endfunction

  // Each quarter enable alone, with a value whose quarters all differ from the last one loaded
  function automatic void build_quarters();
    add_idle(2);
    for (int round = 0; round < 4; round++) begin
      logic [23:0] first;
      logic [23:0] second;
      first = 24'($urandom);
      for (int q = 0; q < 4; q++) begin
        second[6 * q +: 6] = first[6 * q +: 6] ^ 6'($urandom_range(63, 1));
      end
      add(5'b11111, {{9{first[23]}}, first, 15'd0}, 48'd0, "quarter base");
      for (int q = 1; q <= 4; q++) begin
        add(5'(1 << q), {{9{second[23]}}, second, 15'd0}, 48'd0, $sformatf("load[%0d] alone", q));
        add_idle(1);
      end
      add(5'b00001, random48(), 48'd0, "load[0] alone");
      add_idle(1);
    end

    // a saturated value presented with the valid enable alone, and with no enable
    add(5'b11111, 48'd0, 48'd0, "zero");
    add(5'b00000, 48'(VALUE_MAX), 48'd0, "saturating value, no load");
    add(5'b11110, 48'(VALUE_MAX), 48'd0, "saturating value, quarters only");
    add_idle(2);
  endfunction

  function automatic logic [47:0] random_value();
    case ($urandom_range(7))
      0: return 48'(HIGH_LIMIT + longint'($urandom_range(64)) - 32);
      1: return 48'(LOW_LIMIT + longint'($urandom_range(64)) - 32);
      2: return 48'(longint'($signed(24'($urandom))) <<< 15);
      3: return 48'(longint'($signed(32'($urandom))));
      4: return random48();
      default: return 48'(longint'($signed(40'(random48()))));
    endcase
  endfunction

  // random pairs, back to back and with gaps, and a reset now and then
  function automatic void build_random();
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      logic [47:0] total;
      logic [47:0] part;
      total = random_value();
      part = random48();
      case ($urandom_range(15))
        0: add_idle($urandom_range(3, 1));
        1: if (i % 7 == 0) begin
          add_reset($urandom_range(2, 1));
        end
        2: add(5'b00000, part, total - part, "random pair, no load");
        default: add(5'b11111, part, total - part, "random pair");
      endcase
    end
  endfunction

  // checking
  // Outputs are checked in the middle of each cycle against the registers that the
  // edge before should have loaded. After a reset the result is not known until each
  // quarter has been loaded again.
  int          passed = 0;
  int          failed = 0;
  int          saturated_results = 0;
  int          valid_results = 0;
  logic [23:0] expect_result;
  logic [3:0]  expect_known;
  logic        expect_valid;
  logic        expect_saturation;
  logic        saturation_known;
  string       expect_label;

  function automatic void fail(string message);
    if (failed < 20) begin
      $display("FAIL at edge %0d: %s", edge_count, message);
    end
    failed++;
  endfunction

  function automatic void follow(cycle_t c);
    longint value;
    logic [23:0] rounded;
    value = pair_value(c.sum, c.carry);
    rounded = round_saturate(value);
    expect_label = c.label;
    if (!c.rst_n) begin
      expect_valid = 1'b0;
      expect_saturation = 1'b0;
      saturation_known = 1'b1;
      expect_known = '0;
      return;
    end
    for (int q = 0; q < 4; q++) begin
      if (c.load[q + 1]) begin
        expect_result[6 * q +: 6] = rounded[6 * q +: 6];
        expect_known[q] = 1'b1;
      end
    end
    expect_valid = c.load[0];

    // with unequal copies the flag is checked only where valid holds it low
    saturation_known = c.load == 5'b11111 || !c.load[0];
    expect_saturation = c.load[0] && overflows(value);
  endfunction

  function automatic void check_outputs();
    if (result_valid !== expect_valid) begin
      fail($sformatf("result_valid %b, expected %b (%s)", result_valid, expect_valid, expect_label));
      return;
    end
    if (saturation_known && saturation !== expect_saturation) begin
      fail($sformatf("saturation %b, expected %b (%s)", saturation, expect_saturation, expect_label));
      return;
    end
    for (int q = 0; q < 4; q++) begin
      if (expect_known[q] && result[6 * q +: 6] !== expect_result[6 * q +: 6]) begin
        fail($sformatf("result %h, expected %h in bits %0d to %0d (%s)", result, expect_result, 6 * q + 5,
                       6 * q, expect_label));
        return;
      end
    end
    passed++;
    if (expect_valid) begin
      valid_results++;
      saturated_results += int'(expect_saturation);
    end
  endfunction

  // main sequence
  initial begin
    int seed;
    cycle_t c;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 1'b0;
    load = '0;
    acc_sum = '0;
    acc_carry = '0;
    expect_known = '0;
    expect_result = '0;

    add_reset(3);
    build_directed();
    build_quarters();
    add_reset(1);
    build_random();
    add_idle(2);

    c = plan.pop_front();
    @(negedge clk);
    rst_n = c.rst_n;
    load = c.load;
    acc_sum = c.sum;
    acc_carry = c.carry;
    while (plan.size() > 0) begin
      follow(c);
      @(negedge clk);
      check_outputs();
      c = plan.pop_front();
      rst_n = c.rst_n;
      load = c.load;
      acc_sum = c.sum;
      acc_carry = c.carry;
    end

    $display("%0d directed values in %0d pairs with rows that overflow or wrap, %0d results, %0d saturated",
             directed_values, wrapped_pairs, valid_results, saturated_results);
    running = 1'b0;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sse_round_sat_tb failed");
    end
  end

  initial begin
    while (edge_count < WATCHDOG) begin
      @(posedge clk);
    end
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "sse_round_sat_tb timed out");
  end

endmodule
