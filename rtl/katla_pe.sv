module katla_pe #(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [31:0]             own_point,
  input  logic [31:0]             other_point,
  input  logic [31:0]             boundary,
  input  logic [63:0]             config_word,
  input  logic                    coefficient_write,
  input  logic                    north_coefficient_write,
  input  logic [WINDOW_DEPTH-1:0] write_enable,
  input  logic [WINDOW_DEPTH-1:0] read_select,
  input  logic                    read_boundary,
  input  logic [4:0]              coefficient_select,
  input  logic                    hold_a_load,
  input  logic                    hold_b_load,
  input  logic                    hold_b_from_product,
  input  logic                    add_second_phase,
  output logic [31:0]             result
);

  logic [31:0] window [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] read_select_q;
  logic        read_boundary_q;
  logic [4:0]  coefficient_select_q;
  logic        second_phase_q;
  logic [31:0] operand;
  logic [15:0] operand_half;
  logic [15:0] coefficient;
  logic [15:0] operand_q;
  logic [15:0] coefficient_q;

  logic        coefficient_clock;
  logic        north_coefficient_clock;
  logic [63:0] coefficients;
  logic [15:0] north_coefficient;

  logic [31:0] product;
  logic [31:0] hold_a;
  logic [31:0] hold_b;
  logic [31:0] augend;
  logic [31:0] addend;

  // operand window, one gated clock per entry
  for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [31:0] entry;

    katla_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[e]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    if (e % 4 == 2) begin : g_shared
      always_ff @(posedge entry_clock) begin
        entry <= other_point;
      end
    end else begin : g_own
      always_ff @(posedge entry_clock) begin
        entry <= own_point;
      end
    end

    assign window[e] = entry;
  end

  // coefficients: cC, cW, cE and cS in one group, cN alone
  katla_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (coefficient_clock)
  );

  katla_clock_gate u_north_coefficient_gate (
    .clk         (clk),
    .enable      (north_coefficient_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (north_coefficient_clock)
  );

  always_ff @(posedge coefficient_clock) begin
    coefficients <= reset_n ? config_word : 64'd0;
  end

  always_ff @(posedge north_coefficient_clock) begin
    north_coefficient <= reset_n ? config_word[15:0] : 16'd0;
  end

  // selects arrive one edge early and are registered here, near their loads
  always_ff @(posedge clk) begin
    read_select_q <= read_select;
    read_boundary_q <= read_boundary;
    coefficient_select_q <= coefficient_select;
    second_phase_q <= add_second_phase;
  end

  // window read and conversion
  always_comb begin
    operand = read_boundary_q ? boundary : 32'd0;
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      operand = operand | (window[e] & {32{read_select_q[e]}});
    end
  end

  katla_fp16_convert u_convert (
    .value (operand),
    .half  (operand_half)
  );

  // select order is south, centre, west, north, east
  always_comb begin
    coefficient = coefficients[63:48] & {16{coefficient_select_q[0]}};
    coefficient = coefficient | (coefficients[15:0] & {16{coefficient_select_q[1]}});
    coefficient = coefficient | (coefficients[31:16] & {16{coefficient_select_q[2]}});
    coefficient = coefficient | (north_coefficient & {16{coefficient_select_q[3]}});
    coefficient = coefficient | (coefficients[47:32] & {16{coefficient_select_q[4]}});
  end

  always_ff @(posedge clk) begin
    operand_q <= operand_half;
    coefficient_q <= coefficient;
  end

  katla_fp16_mul u_multiply (
    .clk         (clk),
    .operand     (operand_q),
    .coefficient (coefficient_q),
    .product     (product)
  );

  // partial products and sums wait here for their partner
  always_ff @(posedge clk) begin
    if (hold_a_load) begin
      hold_a <= product;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_b_load) begin
      hold_b <= hold_b_from_product ? product : result;
    end
  end

  assign augend = second_phase_q ? hold_b : hold_a;
  assign addend = second_phase_q ? result : product;

  katla_fp32_add u_add (
    .clk    (clk),
    .augend (augend),
    .addend (addend),
    .sum    (result)
  );

endmodule
