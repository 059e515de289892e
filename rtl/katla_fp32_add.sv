module katla_fp32_add (
  input  logic        clk,
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum
);

  logic [8:0]  exponent_difference;
  logic        exponent_swap;
  logic        magnitude_swap;
  logic        reorder;
  logic        augend_zero;
  logic        addend_zero;
  logic [7:0]  augend_distance;
  logic [7:0]  addend_distance;
  logic [23:0] augend_significand;
  logic [23:0] addend_significand;
  logic [25:0] augend_shifted;
  logic [25:0] addend_shifted;
  logic [23:0] augend_lost;
  logic [23:0] addend_lost;
  logic        augend_far;
  logic        addend_far;
  logic [25:0] aligned;
  logic        sticky;
  logic [7:0]  exponent_greater;
  logic        subtract;
  logic [27:0] operand_greater;
  logic [27:0] operand_lesser;
  logic [27:0] minuend;
  logic [27:0] subtrahend;
  logic [27:0] total;

  logic [27:0] total_q;
  logic [7:0]  exponent_q;
  logic        sign_q;
  logic        zero_sign_q;

  logic [27:0] stage1;
  logic [27:0] stage2;
  logic [27:0] stage3;
  logic [27:0] stage4;
  logic [26:0] normalized;
  logic [4:0]  leading_zeros;
  logic        round_bit;
  logic        sticky_bit;
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent_result;

  // both operands are aligned at once and the one with the smaller exponent
  // is kept, so that the exponent compare does not delay the shifters
  assign exponent_difference = {1'b0, augend[30:23]} - {1'b0, addend[30:23]};
  assign exponent_swap = exponent_difference[8];
  assign augend_distance = addend[30:23] - augend[30:23];
  assign addend_distance = exponent_difference[7:0];
  assign augend_zero = augend[30:23] == 8'd0;
  assign addend_zero = addend[30:23] == 8'd0;

  // align with guard and round bits
  assign augend_far = augend_distance > 8'd25;
  assign addend_far = addend_distance > 8'd25;
  assign augend_significand = {~augend_zero, augend[22:0]};
  assign addend_significand = {~addend_zero, addend[22:0]};
  assign augend_shifted = {augend_significand, 2'b00} >> augend_distance[4:0];
  assign addend_shifted = {addend_significand, 2'b00} >> addend_distance[4:0];

  // the sticky bit comes from a mask of the bits shifted out, beside the shifter
  for (genvar i = 0; i < 24; i++) begin : g_lost
    assign augend_lost[i] = augend_significand[i] && augend_distance[4:0] > 5'(i + 2);
    assign addend_lost[i] = addend_significand[i] && addend_distance[4:0] > 5'(i + 2);
  end

  always_comb begin
    if (exponent_swap) begin
      aligned = augend_far ? 26'd0 : augend_shifted;
      sticky = augend_far ? ~augend_zero : (|augend_lost);
      operand_greater = {1'b0, addend_significand, 3'b000};
      exponent_greater = addend[30:23];
    end else begin
      aligned = addend_far ? 26'd0 : addend_shifted;
      sticky = addend_far ? ~addend_zero : (|addend_lost);
      operand_greater = {1'b0, augend_significand, 3'b000};
      exponent_greater = augend[30:23];
    end
  end

  // equal exponents leave the magnitude order to the fractions, which are
  // compared alongside the shift so that the difference is never negative
  assign magnitude_swap = addend[30:0] > augend[30:0];
  assign reorder = magnitude_swap ^ exponent_swap;

  // add or subtract the significands
  assign subtract = augend[31] ^ addend[31];
  assign operand_lesser = {1'b0, aligned, sticky};
  assign minuend = reorder ? operand_lesser : operand_greater;
  assign subtrahend = reorder ? operand_greater : operand_lesser;
  assign total = minuend + (subtrahend ^ {28{subtract}}) + {27'd0, subtract};

  always_ff @(posedge clk) begin
    total_q <= total;
    exponent_q <= exponent_greater;
    sign_q <= magnitude_swap ? addend[31] : augend[31];
    zero_sign_q <= augend[31] & addend[31];
  end

  // normalize, counting leading zeros on the way
  assign leading_zeros[4] = total_q[27:12] == 16'd0;
  assign stage1 = leading_zeros[4] ? {total_q[11:0], 16'd0} : total_q;
  assign leading_zeros[3] = stage1[27:20] == 8'd0;
  assign stage2 = leading_zeros[3] ? {stage1[19:0], 8'd0} : stage1;
  assign leading_zeros[2] = stage2[27:24] == 4'd0;
  assign stage3 = leading_zeros[2] ? {stage2[23:0], 4'd0} : stage2;
  assign leading_zeros[1] = stage3[27:26] == 2'd0;
  assign stage4 = leading_zeros[1] ? {stage3[25:0], 2'd0} : stage3;
  assign leading_zeros[0] = ~stage4[27];
  assign normalized = leading_zeros[0] ? {stage4[25:0], 1'b0} : stage4[26:0];

  // round to nearest, ties to even
  assign round_bit = normalized[3];
  assign sticky_bit = |normalized[2:0];
  assign round_up = round_bit & (sticky_bit | normalized[4]);
  assign rounded = {1'b0, normalized[26:4]} + {23'd0, round_up};
  assign exponent_result = exponent_q + 8'd1 - {3'd0, leading_zeros} + {7'd0, rounded[23]};

  // an exact zero is negative only when both operands are
  always_ff @(posedge clk) begin
    if (total_q == 28'd0) begin
      sum <= {zero_sign_q, 31'd0};
    end else begin
      sum <= {sign_q, exponent_result, rounded[22:0]};
    end
  end

endmodule
