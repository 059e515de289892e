module katla_mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start_level,

  output logic            active,
  output logic            done,
  output logic            op_valid,
  output logic            op_write,
  output logic [7:0]      op_address,
  output logic            op_checker,
  output logic            op_invert,

  input  logic [15:0]     mismatch,
  output logic [15:0]     fail,
  output logic [15:0][7:0] fail_address
);

  localparam int ARM_CYCLES = 4;
  localparam int COMPARE_STAGES = 4;
  localparam int FINISH_CYCLES = 6;

  logic        start_previous_q;
  logic [2:0]  arm_q;
  logic        start;

  logic        running_q;
  logic        background_q;
  logic [2:0]  element_q;
  logic [7:0]  address_q;
  logic        second_q;
  logic [2:0]  finish_q;

  logic        two_ops;
  logic        down;
  logic        last_address;
  logic        last_element;
  logic        element_write;
  logic        element_invert;
  logic [2:0]  following_element;

  logic        compare_valid [0:COMPARE_STAGES-1];
  logic [7:0]  compare_address [0:COMPARE_STAGES-1];

  // the edge history loads without starting for the first cycles after reset, so
  // a reset of either clock domain alone never starts a run
  always_ff @(posedge clk) begin
    start_previous_q <= start_level;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_q <= '0;
    end else if (arm_q != 3'(ARM_CYCLES)) begin
      arm_q <= arm_q + 3'd1;
    end
  end

  assign start = arm_q == 3'(ARM_CYCLES) && start_level && !start_previous_q && !active;

  // March C- element decode
  assign two_ops = element_q != 3'd0 && element_q != 3'd5;
  assign down = element_q == 3'd3 || element_q == 3'd4;
  assign last_address = down ? address_q == 8'd0 : address_q == 8'd255;
  assign last_element = element_q == 3'd5;
  assign following_element = element_q + 3'd1;
  assign element_write = element_q == 3'd0 || (two_ops && second_q);
  assign element_invert = (element_q == 3'd1 || element_q == 3'd3) ? second_q : (element_q == 3'd2 || element_q == 3'd4) && !second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      running_q <= 1'b0;
      op_valid <= 1'b0;
      finish_q <= '0;
    end else if (start) begin
      active <= 1'b1;
      done <= 1'b0;
      running_q <= 1'b1;
      op_valid <= 1'b0;
    end else if (running_q) begin
      op_valid <= 1'b1;
      if (last_element && last_address && background_q) begin
        running_q <= 1'b0;
        finish_q <= 3'(FINISH_CYCLES);
      end
    end else if (active) begin
      op_valid <= 1'b0;
      if (finish_q != 3'd0) begin
        finish_q <= finish_q - 3'd1;
      end else begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      background_q <= 1'b0;
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
    end else if (running_q) begin
      if (two_ops && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!last_address) begin
          address_q <= down ? address_q - 8'd1 : address_q + 8'd1;
        end else if (last_element) begin
          background_q <= 1'b1;
          element_q <= '0;
          address_q <= '0;
        end else begin
          element_q <= following_element;
          address_q <= (following_element == 3'd3 || following_element == 3'd4) ? 8'd255 : 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    op_write <= element_write;
    op_address <= address_q;
    op_checker <= background_q;
    op_invert <= element_invert;
  end

  // compare results return four edges after the macro input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COMPARE_STAGES; i++) begin
        compare_valid[i] <= 1'b0;
      end
    end else begin
      compare_valid[0] <= op_valid && !op_write;
      for (int i = 1; i < COMPARE_STAGES; i++) begin
        compare_valid[i] <= compare_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_address[0] <= op_address;
    for (int i = 1; i < COMPARE_STAGES; i++) begin
      compare_address[i] <= compare_address[i-1];
    end
  end

  for (genvar m = 0; m < 16; m++) begin : g_result
    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        fail[m] <= 1'b0;
        fail_address[m] <= '0;
      end else if (compare_valid[COMPARE_STAGES-1] && mismatch[m] && !fail[m]) begin
        fail[m] <= 1'b1;
        fail_address[m] <= compare_address[COMPARE_STAGES-1];
      end
    end
  end

endmodule
