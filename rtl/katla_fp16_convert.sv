module katla_fp16_convert (
  input  logic [31:0] value,
  output logic [15:0] half
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        round_up;
  logic [10:0] rounded;
  logic [8:0]  exponent_rounded;
  logic        too_small;
  logic        too_large;
  logic [4:0]  half_exponent;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];

  // round the significand to 11 bits, ties to even
  assign round_up = fraction[12] & (fraction[13] | (|fraction[11:0]));
  assign rounded = {1'b0, fraction[22:13]} + {10'd0, round_up};
  assign exponent_rounded = {1'b0, exponent} + {8'd0, rounded[10]};

  // zero, subnormal and small values flush, infinity, nan and large values saturate
  assign too_small = exponent_rounded < 9'd113;
  assign too_large = exponent_rounded > 9'd143;
  assign half_exponent = exponent_rounded[4:0] + 5'd16;

  always_comb begin
    if (too_small) begin
      half = {sign, 15'd0};
    end else if (too_large) begin
      half = {sign, 5'd31, 10'h3ff};
    end else begin
      half = {sign, half_exponent, rounded[9:0]};
    end
  end

endmodule
