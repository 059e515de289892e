module katla_tap (
  input  logic             tck,
  input  logic             trst_n,
  input  logic             tms,
  input  logic             tdi,
  output logic             tdo,
  output logic             tdo_en,

  output logic             mbist_start,
  output logic             test_mode,
  input  logic             mbist_done,
  input  logic [15:0]      mbist_fail,
  input  logic [15:0][7:0] mbist_fail_address
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_TEST_MODE = 4'b0100;

  localparam logic [31:0] IDCODE_VALUE = 32'h14B41001;
  localparam int STATUS_BITS = 146;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t             state_q;
  tap_state_t             state_next;
  logic [3:0]             ir_q;
  logic [3:0]             ir_shift_q;
  logic [STATUS_BITS-1:0] dr_shift_q;
  logic [STATUS_BITS-1:0] status_q;
  logic [STATUS_BITS-1:0] status_sample;
  logic                   status_armed_q;
  logic [1:0]             status_pending_q;
  logic                   done_previous_q;

  logic                   select_idcode;
  logic                   select_status;
  logic                   select_test_mode;
  logic                   select_bypass;

  // controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // Update-IR takes effect on the falling edge, as IEEE 1149.1 has it, so that it holds while
  // tck stops low. The start level leaves tck from a register of its own, never from a decode.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
      mbist_start <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
      mbist_start <= 1'b0;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
      mbist_start <= ir_shift_q == IR_MBIST_START;
    end
  end

  assign select_idcode = ir_q == IR_IDCODE;
  assign select_status = ir_q == IR_MBIST_STATUS;
  assign select_test_mode = ir_q == IR_TEST_MODE;
  assign select_bypass = !select_idcode && !select_status && !select_test_mode;

  // one shift register serves every data register, with its length set by the instruction
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_shift_q <= '0;
      if (select_idcode) begin
        dr_shift_q[31:0] <= IDCODE_VALUE;
      end else if (select_status && status_q[0]) begin
        dr_shift_q <= status_q;
      end else if (select_test_mode) begin
        dr_shift_q[0] <= test_mode;
      end
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= {tdi, dr_shift_q[STATUS_BITS-1:1]};
      if (select_idcode) begin
        dr_shift_q[31] <= tdi;
      end
      if (select_bypass || select_test_mode) begin
        dr_shift_q[0] <= tdi;
      end
    end
  end

  // data register update, also on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
    end else if (state_q == UPDATE_DR && select_test_mode) begin
      test_mode <= dr_shift_q[0];
    end
  end

  // MBIST status, copied when the synchronized done rises. The copy is shown only when done is
  // still high two edges later: a done that rst_n or a new BIST cleared before the copy leaves
  // the synchronizer low by then, and the copy, which may have caught the results while they
  // were cleared, is dropped.
  always_comb begin
    status_sample[0] = 1'b0;
    status_sample[1] = |mbist_fail;
    for (int m = 0; m < 16; m++) begin
      status_sample[2 + 9 * m] = mbist_fail[m];
      status_sample[3 + 9 * m +: 8] = mbist_fail_address[m];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_previous_q <= 1'b0;
      status_armed_q <= 1'b0;
      status_pending_q <= 2'd0;
      status_q <= '0;
    end else begin
      done_previous_q <= mbist_done;
      if (state_q == TEST_LOGIC_RESET) begin
        status_armed_q <= 1'b0;
        status_pending_q <= 2'd0;
        status_q <= '0;
      end else if (state_q == UPDATE_IR && ir_shift_q == IR_MBIST_START) begin
        status_armed_q <= 1'b1;
        status_pending_q <= 2'd0;
        status_q <= '0;
      end else if (status_pending_q != 2'd0 && !mbist_done) begin
        status_pending_q <= 2'd0;
        status_q <= '0;
      end else if (status_pending_q == 2'd2) begin
        status_pending_q <= 2'd0;
        status_q[0] <= 1'b1;
      end else if (status_pending_q == 2'd1) begin
        status_pending_q <= 2'd2;
      end else if (status_armed_q && mbist_done && !done_previous_q) begin
        status_pending_q <= 2'd1;
        status_q <= status_sample;
      end
    end
  end

  // test data out on the falling edge, held outside the shift states
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= state_q == SHIFT_IR || state_q == SHIFT_DR;
      if (state_q == SHIFT_IR) begin
        tdo <= ir_shift_q[0];
      end else if (state_q == SHIFT_DR) begin
        tdo <= dr_shift_q[0];
      end
    end
  end

endmodule
