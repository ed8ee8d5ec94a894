// Round stage of a lane. It adds the two carry-save accumulator rows, drops
// the 15 fraction bits and saturates to 24 bits. The accumulator already
// holds the rounding constant 2^14, so the arithmetic shift rounds half up.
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

  // carry-propagate add
  // A Kogge-Stone prefix is written out so that the carry tree keeps six
  // levels whatever adder architecture synthesis would pick for a plus.
  logic [47:0] generate_bits [7];
  logic [47:0] propagate_bits [7];
  logic [47:15] total;

  assign generate_bits[0]  = acc_sum & acc_carry;
  assign propagate_bits[0] = acc_sum ^ acc_carry;

  for (genvar level = 1; level < 7; level++) begin : g_prefix
    localparam int SPAN = 1 << (level - 1);

    assign generate_bits[level][SPAN-1:0]  = generate_bits[level-1][SPAN-1:0];
    assign propagate_bits[level][SPAN-1:0] = propagate_bits[level-1][SPAN-1:0];
    assign generate_bits[level][47:SPAN]   = generate_bits[level-1][47:SPAN]
                                           | (propagate_bits[level-1][47:SPAN] & generate_bits[level-1][47-SPAN:0]);
    assign propagate_bits[level][47:SPAN]  = propagate_bits[level-1][47:SPAN] & propagate_bits[level-1][47-SPAN:0];
  end

  assign total = propagate_bits[0][47:15] ^ generate_bits[6][46:14];

  // shift and saturate
  logic        overflow;
  logic [23:0] saturated;

  assign overflow  = total[47:38] != {10{total[47]}};
  assign saturated = overflow ? {total[47], {23{~total[47]}}} : total[38:15];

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
