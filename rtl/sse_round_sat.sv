// Round stage of a lane. It adds the two carry-save accumulator rows, drops
// the 15 fraction bits and saturates to 24 bits. The accumulator already
// holds the rounding constant 2^14, so the arithmetic shift rounds half up.
module sse_round_sat (
  input  logic        clk,
  input  logic        rst_n,
  // three equal copies of the lane's done flag: bit 0 sets the valid flag,
  // bits 1 and 2 load the low and high halves of the result
  input  logic [2:0]  load,
  input  logic [47:0] acc_sum,
  input  logic [47:0] acc_carry,
  output logic [23:0] result,
  output logic        result_valid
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

  always_ff @(posedge clk) begin
    if (load[1]) begin
      round_result_q[11:0] <= saturated[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load[2]) begin
      round_result_q[23:12] <= saturated[23:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n_q) begin
      round_valid_q <= 1'b0;
    end else begin
      round_valid_q <= load[0];
    end
  end

  assign result       = round_result_q;
  assign result_valid = round_valid_q;

endmodule
