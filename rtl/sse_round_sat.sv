// Round stage of a lane. It adds the two carry-save accumulator rows, drops
// the 15 fraction bits and saturates to 24 bits. The accumulator already
// holds the rounding constant 2^14, so the arithmetic shift rounds half up.
// The top ten bits are checked for overflow without a carry chain, once for
// each value of the carry into bit 38, and that carry selects the result.
module sse_round_sat (
  input  logic        clk,
  input  logic        rst_n,
  // five equal copies of the lane's done flag: bit 0 sets the valid flag,
  // bits 1 to 4 load the four quarters of the result
  input  logic [4:0]  load,
  input  logic [47:0] acc_sum,
  input  logic [47:0] acc_carry,
  output logic [23:0] result,
  output logic        result_valid,
  output logic        saturation
);

  // whether the top ten bits of the sum, given the carry into bit 38, equal value
  // Every bit's carry in and carry out follow from its own inputs and the
  // expected value, so the check needs no carry chain.
  function automatic logic top_equals(logic [9:0] sum, logic [9:0] carry, logic [9:0] value, logic carry_in);
    logic [9:0] carry_needed;
    logic [9:0] carry_given;
    carry_needed = sum ^ carry ^ value;
    carry_given  = {(sum[8:0] & carry[8:0]) | ((sum[8:0] | carry[8:0]) & ~value[8:0]), carry_in};
    return carry_needed == carry_given;
  endfunction

  // carries into bits 15 to 38
  // A Kogge-Stone prefix is written out over bits 37:0. The groups of eight
  // after the third level carry keep, because without that cut the delay-driven
  // mapping turned the low bits into a ripple chain that set the worst path.
  logic [37:0] generate_bits [7];
  logic [37:0] propagate_bits [7];
  (* keep *) logic [37:0] group_generate;
  (* keep *) logic [37:0] group_propagate;
  logic [38:15] carry_into;

  assign generate_bits[0]  = acc_sum[37:0] & acc_carry[37:0];
  assign propagate_bits[0] = acc_sum[37:0] ^ acc_carry[37:0];

  for (genvar level = 1; level < 7; level++) begin : g_prefix
    localparam int SPAN = 1 << (level - 1);

    logic [37:0] generate_in;
    logic [37:0] propagate_in;

    if (level == 4) begin : g_group
      assign generate_in  = group_generate;
      assign propagate_in = group_propagate;
    end else begin : g_level
      assign generate_in  = generate_bits[level-1];
      assign propagate_in = propagate_bits[level-1];
    end

    assign generate_bits[level][SPAN-1:0]  = generate_in[SPAN-1:0];
    assign propagate_bits[level][SPAN-1:0] = propagate_in[SPAN-1:0];
    assign generate_bits[level][37:SPAN]   = generate_in[37:SPAN]
                                           | (propagate_in[37:SPAN] & generate_in[37-SPAN:0]);
    assign propagate_bits[level][37:SPAN]  = propagate_in[37:SPAN] & propagate_in[37-SPAN:0];
  end

  assign group_generate  = generate_bits[3];
  assign group_propagate = propagate_bits[3];
  assign carry_into      = generate_bits[6][37:14];

  // sum bits 37:15
  logic [37:15] total;

  assign total = propagate_bits[0][37:15] ^ carry_into[37:15];

  // sign for either carry into bit 38
  logic [47:38] top_generate [5];
  logic [47:38] top_propagate [5];
  logic         sign_without_carry;
  logic         sign_with_carry;

  assign top_generate[0]  = acc_sum[47:38] & acc_carry[47:38];
  assign top_propagate[0] = acc_sum[47:38] ^ acc_carry[47:38];

  for (genvar level = 1; level < 5; level++) begin : g_top_prefix
    localparam int SPAN = 1 << (level - 1);

    assign top_generate[level][37+SPAN:38]  = top_generate[level-1][37+SPAN:38];
    assign top_propagate[level][37+SPAN:38] = top_propagate[level-1][37+SPAN:38];
    assign top_generate[level][47:38+SPAN]  = top_generate[level-1][47:38+SPAN]
                                            | (top_propagate[level-1][47:38+SPAN] & top_generate[level-1][47-SPAN:38]);
    assign top_propagate[level][47:38+SPAN] = top_propagate[level-1][47:38+SPAN] & top_propagate[level-1][47-SPAN:38];
  end

  assign sign_without_carry = top_propagate[0][47] ^ top_generate[4][46];
  assign sign_with_carry    = top_propagate[0][47] ^ (top_generate[4][46] | top_propagate[4][46]);

  // overflow for either carry into bit 38
  logic overflow_without_carry;
  logic overflow_with_carry;

  assign overflow_without_carry = ~top_equals(acc_sum[47:38], acc_carry[47:38], 10'h000, 1'b0)
                                & ~top_equals(acc_sum[47:38], acc_carry[47:38], 10'h3ff, 1'b0);
  assign overflow_with_carry    = ~top_equals(acc_sum[47:38], acc_carry[47:38], 10'h000, 1'b1)
                                & ~top_equals(acc_sum[47:38], acc_carry[47:38], 10'h3ff, 1'b1);

  // saturate
  // Bit 23 is the sign of the sum whether or not it overflows.
  logic        overflow;
  logic        sign;
  logic [22:0] saturated_without_carry;
  logic [22:0] saturated_with_carry;
  logic [23:0] saturated;

  assign saturated_without_carry = overflow_without_carry ? {23{~sign_without_carry}} : total;
  assign saturated_with_carry    = overflow_with_carry ? {23{~sign_with_carry}} : total;
  assign overflow  = carry_into[38] ? overflow_with_carry : overflow_without_carry;
  assign sign      = carry_into[38] ? sign_with_carry : sign_without_carry;
  assign saturated = {sign, carry_into[38] ? saturated_with_carry : saturated_without_carry};

  // local reset, registered as in the lane
  logic local_rst_n_q;

  always_ff @(posedge clk) begin
    local_rst_n_q <= rst_n;
  end

  // result register
  logic [23:0] round_result_q;
  logic        round_valid_q;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_result
    always_ff @(posedge clk) begin
      if (load[1 + quarter]) begin
        round_result_q[6*quarter +: 6] <= saturated[6*quarter +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n_q) begin
      round_valid_q <= 1'b0;
    end else begin
      round_valid_q <= load[0];
    end
  end

  // saturation report
  // The overflow of the result being loaded is registered beside the result register and
  // qualified by the valid flag in the next cycle, because it settles at the end of the period
  // and has no time left to cross the die to the register block.
  logic overflow_q;

  always_ff @(posedge clk) begin
    overflow_q <= overflow;
  end

  assign result       = round_result_q;
  assign result_valid = round_valid_q;
  assign saturation   = overflow_q & round_valid_q;

endmodule
