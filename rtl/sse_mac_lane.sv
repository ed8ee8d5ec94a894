// One multiply-accumulate lane of a coefficient array. The column operand is
// Booth-encoded (radix 4) into twelve digits as it is registered, and the
// twelve partial-product rows are reduced by carry-save adders over the next
// two stages. The last stage adds the product into a 48-bit carry-save
// accumulator, which a first word reloads with the preload term instead.
module sse_mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic [17:0] coef,
  input  logic [23:0] operand,
  input  logic        first,
  input  logic        last,
  input  logic        use_h,
  input  logic [23:0] preload_h,
  output logic [47:0] acc_sum,
  output logic [47:0] acc_carry,
  output logic [4:0]  acc_done
);

  // Minus the sum of 2^(18+2i) for the twelve rows, which undoes the
  // inverted sign bit that each partial-product row carries.
  localparam logic [47:0] SIGN_CONSTANT = 48'hFEAA_AAAC_0000;

  function automatic logic [47:0] csa_sum(logic [47:0] a, logic [47:0] b, logic [47:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [47:0] csa_carry(logic [47:0] a, logic [47:0] b, logic [47:0] c);
    logic [46:0] majority;
    majority = (a[46:0] & b[46:0]) | (a[46:0] & c[46:0]) | (b[46:0] & c[46:0]);
    return {majority, 1'b0};
  endfunction

  // lane clock gate
  logic lane_clk;
  logic gate_enable;

  // local reset
  // The synchronized reset is registered once more in every lane, so that the
  // long reset net ends here and not on the stage flags of eight lanes.
  logic local_rst_n_q;

  always_ff @(posedge clk) begin
    local_rst_n_q <= rst_n;
  end

  assign gate_enable = active | ~local_rst_n_q;

  sse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Booth encoding
  logic [24:0] operand_bits;
  logic [11:0] booth_neg;
  logic [11:0] booth_one;
  logic [11:0] booth_two;

  assign operand_bits = {operand, 1'b0};

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      booth_one[i] = operand_bits[2*i+1] ^ operand_bits[2*i];
      booth_two[i] = (operand_bits[2*i+2] & ~operand_bits[2*i+1] & ~operand_bits[2*i])
                   | (~operand_bits[2*i+2] & operand_bits[2*i+1] & operand_bits[2*i]);
      booth_neg[i] = operand_bits[2*i+2] & ~(operand_bits[2*i+1] & operand_bits[2*i]);
    end
  end

  // S1: digits and coefficient
  // Stage registers carry keep so that synthesis names their flops after
  // them and not after a wire that they feed unchanged. The coefficient is
  // held three times, one copy for each four rows, which keeps every bit near
  // eight loads and the S2 paths short, and keep on those processes stops
  // synthesis from merging the copies. The digit selects are held twice as well, one
  // copy for the low ten bits of each row and one for the high nine, which
  // takes the fanout of 19 off the S2 paths.
  (* keep *) logic [17:0] s1_coef_lo_q;
  (* keep *) logic [17:0] s1_coef_mid_q;
  (* keep *) logic [17:0] s1_coef_hi_q;
  (* keep *) logic [11:0] s1_neg_q;
  (* keep *) logic [11:0] s1_one_q;
  (* keep *) logic [11:0] s1_two_q;
  (* keep *) logic [11:0] s1_neg_hi_q;
  (* keep *) logic [11:0] s1_one_hi_q;
  (* keep *) logic [11:0] s1_two_hi_q;
  (* keep *) logic        s1_first_q;
  (* keep *) logic        s1_last_q;
  (* keep *) logic        s1_use_h_q;

  (* keep *)
  always_ff @(posedge lane_clk) begin
    s1_coef_lo_q <= coef;
  end

  (* keep *)
  always_ff @(posedge lane_clk) begin
    s1_coef_mid_q <= coef;
  end

  (* keep *)
  always_ff @(posedge lane_clk) begin
    s1_coef_hi_q <= coef;
  end

  (* keep *)
  always_ff @(posedge lane_clk) begin
    s1_neg_q     <= booth_neg;
    s1_one_q     <= booth_one;
    s1_two_q     <= booth_two;
  end

  (* keep *)
  always_ff @(posedge lane_clk) begin
    s1_neg_hi_q  <= booth_neg;
    s1_one_hi_q  <= booth_one;
    s1_two_hi_q  <= booth_two;
  end

  always_ff @(posedge lane_clk) begin
    if (!local_rst_n_q) begin
      s1_first_q <= 1'b0;
      s1_last_q  <= 1'b0;
      s1_use_h_q <= 1'b0;
    end else begin
      s1_first_q <= first;
      s1_last_q  <= last;
      s1_use_h_q <= use_h;
    end
  end

  // partial-product rows
  // Row i holds digit i times the coefficient at column 2i with its sign bit
  // inverted. Its +1 for a negative digit goes into the free column 2i of
  // row i+1, and that of the last digit into the constant row.
  logic [47:0] product_row [13];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      logic [17:0] multiplicand;
      logic [18:0] selected;
      logic [18:0] select_one;
      logic [18:0] select_two;
      logic [18:0] select_neg;
      multiplicand = (i < 4) ? s1_coef_lo_q : (i < 8) ? s1_coef_mid_q : s1_coef_hi_q;
      select_one = {{9{s1_one_hi_q[i]}}, {10{s1_one_q[i]}}};
      select_two = {{9{s1_two_hi_q[i]}}, {10{s1_two_q[i]}}};
      select_neg = {{9{s1_neg_hi_q[i]}}, {10{s1_neg_q[i]}}};
      selected = (select_one & {multiplicand[17], multiplicand})
               | (select_two & {multiplicand, 1'b0});
      selected = selected ^ select_neg;
      product_row[i] = '0;
      product_row[i][2*i +: 19] = {~selected[18], selected[17:0]};
      if (i > 0) begin
        product_row[i][2*i-2] = s1_neg_q[i-1];
      end
    end
    product_row[12] = SIGN_CONSTANT;
    product_row[12][22] = s1_neg_q[11];
  end

  // compressor levels 1 and 2, 13 rows to 6
  logic [47:0] level1_row [9];
  logic [47:0] level2_row [6];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1_row[2*g]   = csa_sum(product_row[3*g], product_row[3*g+1], product_row[3*g+2]);
      level1_row[2*g+1] = csa_carry(product_row[3*g], product_row[3*g+1], product_row[3*g+2]);
    end
    level1_row[8] = product_row[12];
  end

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level2_row[2*g]   = csa_sum(level1_row[3*g], level1_row[3*g+1], level1_row[3*g+2]);
      level2_row[2*g+1] = csa_carry(level1_row[3*g], level1_row[3*g+1], level1_row[3*g+2]);
    end
  end

  // S2: six rows
  (* keep *) logic [47:0] s2_row_q [6];
  (* keep *) logic        s2_first_q;
  (* keep *) logic        s2_last_q;
  (* keep *) logic        s2_use_h_q;

  always_ff @(posedge lane_clk) begin
    for (int row = 0; row < 6; row++) begin
      s2_row_q[row] <= level2_row[row];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!local_rst_n_q) begin
      s2_first_q <= 1'b0;
      s2_last_q  <= 1'b0;
      s2_use_h_q <= 1'b0;
    end else begin
      s2_first_q <= s1_first_q;
      s2_last_q  <= s1_last_q;
      s2_use_h_q <= s1_use_h_q;
    end
  end

  // compressor levels 3 to 5, 6 rows to 2
  logic [47:0] level3_row [4];
  logic [47:0] level4_row [3];
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level3_row[2*g]   = csa_sum(s2_row_q[3*g], s2_row_q[3*g+1], s2_row_q[3*g+2]);
      level3_row[2*g+1] = csa_carry(s2_row_q[3*g], s2_row_q[3*g+1], s2_row_q[3*g+2]);
    end
  end

  assign level4_row[0] = csa_sum(level3_row[0], level3_row[1], level3_row[2]);
  assign level4_row[1] = csa_carry(level3_row[0], level3_row[1], level3_row[2]);
  assign level4_row[2] = level3_row[3];

  assign product_sum   = csa_sum(level4_row[0], level4_row[1], level4_row[2]);
  assign product_carry = csa_carry(level4_row[0], level4_row[1], level4_row[2]);

  // S3: product in carry-save form
  (* keep *) logic [47:0] s3_sum_q;
  (* keep *) logic [47:0] s3_carry_q;
  (* keep *) logic [11:0] s3_first_q;
  (* keep *) logic [1:0]  s3_use_h_q;
  (* keep *) logic        s3_last_q;

  always_ff @(posedge lane_clk) begin
    s3_sum_q   <= product_sum;
    s3_carry_q <= product_carry;
  end

  always_ff @(posedge lane_clk) begin
    if (!local_rst_n_q) begin
      s3_last_q <= 1'b0;
    end else begin
      s3_last_q <= s2_last_q;
    end
  end

  // The first flag is held twelve times, one copy for each four accumulator
  // bits, and the preload flag twice, so that no copy drives more than 24
  // loads with its scan path. Synthesis folds the select into both adders of
  // the accumulator, so each bit takes four loads of its copy.
  for (genvar copy = 0; copy < 12; copy++) begin : g_first_copy
    (* keep *)
    always_ff @(posedge lane_clk) begin
      if (!local_rst_n_q) begin
        s3_first_q[copy] <= 1'b0;
      end else begin
        s3_first_q[copy] <= s2_first_q;
      end
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_use_h_copy
    (* keep *)
    always_ff @(posedge lane_clk) begin
      if (!local_rst_n_q) begin
        s3_use_h_q[copy] <= 1'b0;
      end else begin
        s3_use_h_q[copy] <= s2_use_h_q;
      end
    end
  end

  // preload term
  // (h << 15) + 2^14 is h sign-extended above a single one at bit 14.
  logic [23:0] preload_high;
  logic [47:0] preload;

  assign preload_high = preload_h & {{12{s3_use_h_q[1]}}, {12{s3_use_h_q[0]}}};
  assign preload      = {{9{preload_high[23]}}, preload_high, 1'b1, 14'b0};

  // accumulator rows or preload
  (* keep *) logic [47:0] s4_acc_sum_q;
  (* keep *) logic [47:0] s4_acc_carry_q;
  logic [47:0] addend_sum;
  logic [47:0] addend_carry;

  always_comb begin
    for (int k = 0; k < 48; k++) begin
      addend_sum[k]   = s3_first_q[k/4] ? preload[k] : s4_acc_sum_q[k];
      addend_carry[k] = ~s3_first_q[k/4] & s4_acc_carry_q[k];
    end
  end

  // 4:2 into the accumulator
  // The preload row enters the second adder, so that preload_h, which comes
  // from outside the lane, passes through one adder only.
  logic [47:0] merge_sum;
  logic [47:0] merge_carry;
  logic [47:0] acc_next_sum;
  logic [47:0] acc_next_carry;

  assign merge_sum      = csa_sum(s3_sum_q, s3_carry_q, addend_carry);
  assign merge_carry    = csa_carry(s3_sum_q, s3_carry_q, addend_carry);
  assign acc_next_sum   = csa_sum(merge_sum, merge_carry, addend_sum);
  assign acc_next_carry = csa_carry(merge_sum, merge_carry, addend_sum);

  // S4: accumulator
  // The done flag is held five times: one copy for the round stage's valid
  // flag and one for each quarter of its result register's load enable.
  (* keep *) logic [4:0] s4_done_q;

  always_ff @(posedge lane_clk) begin
    s4_acc_sum_q   <= acc_next_sum;
    s4_acc_carry_q <= acc_next_carry;
  end

  for (genvar copy = 0; copy < 5; copy++) begin : g_done_copy
    (* keep *)
    always_ff @(posedge lane_clk) begin
      if (!local_rst_n_q) begin
        s4_done_q[copy] <= 1'b0;
      end else begin
        s4_done_q[copy] <= s3_last_q;
      end
    end
  end

  assign acc_sum   = s4_acc_sum_q;
  assign acc_carry = s4_acc_carry_q;
  assign acc_done  = s4_done_q;

endmodule
