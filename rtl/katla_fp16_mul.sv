module katla_fp16_mul (
  input  logic        clk,
  input  logic [15:0] operand,
  input  logic [15:0] coefficient,
  output logic [31:0] product
);

  logic        sign_q;
  logic        zero_q;
  logic [5:0]  exponent_sum_q;
  logic [21:0] significand_q;
  logic        normalize;
  logic [22:0] fraction;
  logic [7:0]  exponent;

  // significand product and exponent sum
  always_ff @(posedge clk) begin
    sign_q <= operand[15] ^ coefficient[15];
    zero_q <= (operand[14:10] == 5'd0) | (coefficient[14:10] == 5'd0);
    exponent_sum_q <= {1'b0, operand[14:10]} + {1'b0, coefficient[14:10]};
    significand_q <= {11'd0, 1'b1, operand[9:0]} * {11'd0, 1'b1, coefficient[9:0]};
  end

  // normalize and pack, exact in fp32
  assign normalize = significand_q[21];
  assign fraction = normalize ? {significand_q[20:0], 2'b00} : {significand_q[19:0], 3'b000};
  assign exponent = {2'b00, exponent_sum_q} + 8'd97 + {7'd0, normalize};

  always_ff @(posedge clk) begin
    if (zero_q) begin
      product <= {sign_q, 31'd0};
    end else begin
      product <= {sign_q, exponent, fraction};
    end
  end

endmodule
