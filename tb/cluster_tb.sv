module cluster_tb;

  // packet codes
  localparam int OP_UPROG = 1;
  localparam int OP_COEF = 2;
  localparam int OP_BOUND = 3;
  localparam int OP_EDGE = 4;
  localparam int OP_LOAD = 5;
  localparam int OP_READ = 6;
  localparam int OP_RUN = 7;
  localparam int OP_ABORT = 8;
  localparam int OP_STATUS = 9;

  // answer codes
  localparam int ANS_ACK = 1;
  localparam int ANS_DONE = 2;
  localparam int ANS_BUSY = 3;
  localparam int ANS_ERROR = 4;
  localparam int ANS_DATA = 5;
  localparam int ANS_STATUS = 6;

  // tap
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_TEST_MODE = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h14B41001;
  localparam int STATUS_LENGTH = 146;

  localparam int TLR = 0;
  localparam int RTI = 1;
  localparam int SELECT_DR = 2;
  localparam int CAPTURE_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SELECT_IR = 9;
  localparam int CAPTURE_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;

  // vector layout
  localparam int TILES = 8;
  localparam int TILE_WORDS = 256;
  localparam int GRID_BASE = 1;
  localparam int CONFIG_BASE = GRID_BASE + TILES * TILE_WORDS;
  localparam int INPUT_BASE = CONFIG_BASE + 11 * TILES;
  localparam int VECTOR_DEPTH = 8192;
  localparam logic [63:0] VECTOR_FILL = 64'hB0B0_F11E_B0B0_F11E;

  // schedule figures of the specification
  localparam int STEP_CYCLES = 665;
  localparam int RUN_EXTRA_CYCLES = 29;
  localparam logic [15:0] HALF_ONE = 16'h3C00;

  localparam int NB_OFF = 0;
  localparam int NB_MIRROR = 1;
  localparam int NB_QUEUE = 2;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // ports
  logic clk = 1'b0;
  bit clk_hold = 1'b0;
  logic rst_n = 1'b0;
  logic fab_rx_valid = 1'b0;
  logic [127:0] fab_rx_data = '0;
  logic fab_rx_ready;
  logic fab_tx_valid;
  logic [127:0] fab_tx_data;
  logic fab_tx_ready = 1'b1;
  logic [3:0] halo_n_rx_valid;
  logic [3:0] halo_n_rx_first;
  logic [63:0] halo_n_rx_data;
  logic [3:0] halo_n_tx_valid;
  logic [3:0] halo_n_tx_first;
  logic [63:0] halo_n_tx_data;
  logic [3:0] halo_s_rx_valid;
  logic [3:0] halo_s_rx_first;
  logic [63:0] halo_s_rx_data;
  logic [3:0] halo_s_tx_valid;
  logic [3:0] halo_s_tx_first;
  logic [63:0] halo_s_tx_data;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic tap_tdo_en;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  katla_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .fab_rx_valid(fab_rx_valid),
    .fab_rx_data(fab_rx_data),
    .fab_rx_ready(fab_rx_ready),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_data(fab_tx_data),
    .fab_tx_ready(fab_tx_ready),
    .halo_n_rx_valid(halo_n_rx_valid),
    .halo_n_rx_first(halo_n_rx_first),
    .halo_n_rx_data(halo_n_rx_data),
    .halo_n_tx_valid(halo_n_tx_valid),
    .halo_n_tx_first(halo_n_tx_first),
    .halo_n_tx_data(halo_n_tx_data),
    .halo_s_rx_valid(halo_s_rx_valid),
    .halo_s_rx_first(halo_s_rx_first),
    .halo_s_rx_data(halo_s_rx_data),
    .halo_s_tx_valid(halo_s_tx_valid),
    .halo_s_tx_first(halo_s_tx_first),
    .halo_s_tx_data(halo_s_tx_data),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  // loop bounds are variables because the simulator unrolls loops with constant bounds,
  // which makes the bench too large to compile quickly
  int tile_count = 8;
  int lane_count = 8;
  int row_count = 32;
  int column_count = 16;
  int macro_count = 16;
  int program_words = 32;
  int sweep_kinds = 3;
  int sweep_beats [3] = '{16, 14, 6};
  int reset_points = 3;
  int unused_codes = 10;
  int sweep_passes = 2;
  int bist_points = 2;
  int done_sweep_points = 4;
  int reset_done_points = 2;
  int operand_cases = 4;
  int cut_cases = 2;
  int reset_rounds = 3;
  int abort_cases = 32;
  int program_cases = 5;
  int done_first = 0;
  int done_last = 252;
  int done_stride = 1;
  real period_ns = 1.25;
  real tck_ns = 50.0;
  string test_name = "workload";
  string test_list = "workload";
  string vector_path = "";
  string adder_vector_path = "tb/vectors/cluster_adder.hex";
  int unsigned random_state = 32'h2545_F491;
  int unsigned pressure_state = 32'h9E37_79B9;
  int pressure_percent = 100;
  int error_count = 0;
  int error_limit = 30;
  longint cycle = 0;
  longint watchdog_cycles = 200000;

  // vectors
  logic [63:0] vectors [0:VECTOR_DEPTH-1];
  int vector_steps = 0;
  int expect_base = 0;
  int output_base = 0;
  int other_base = 0;
  int program_base = 0;

  // current-bank shadow, tile-major
  logic [63:0] shadow [0:TILES*TILE_WORDS-1];
  logic [63:0] load_buffer [$];
  logic [63:0] read_buffer [$];
  logic [127:0] send_payload [$];

  // reset windows seen at the clock edges
  bit monitor_on = 1'b0;
  int low_run = 0;
  longint first_low_cycle = -1000;
  longint last_low_cycle = -1000;
  bit in_release = 1'b0;
  bit rx_blocked = 1'b0;
  bit tx_blocked = 1'b0;
  bit halo_blocked = 1'b0;
  bit reset_bypassed = 1'b0;

  // fabric monitor
  longint rx_fire_cycle = -1;
  longint header_cycle = 0;
  bit tx_waiting = 1'b0;
  logic [127:0] tx_waiting_data = '0;
  int payload_left = 0;
  logic [127:0] answer_q [$];
  longint answer_at [$];
  logic [127:0] done_q [$];
  longint done_at [$];
  logic [127:0] payload_q [$];
  longint last_answer_cycle = 0;
  longint last_done_cycle = 0;
  longint last_payload_cycle = 0;

  // halo transmit monitor, index 4 * x + k (x 0 halo_n_tx, x 1 halo_s_tx)
  int tx_beat [8];
  int tx_rows [8];
  longint tx_last_cycle [8];
  longint tx_first_at [8][8];
  bit tx_check_data = 1'b0;
  int tx_expected_rows = 0;
  bit tx_partial_ok = 1'b0;
  bit tx_gaps_ok = 1'b0;
  int tx_copies [2] = '{1, 1};
  longint halo_quiet_from = NEVER;
  longint halo_abort_at = 0;

  // neighbour models, index 4 * d + k (d 0 drives halo_n_rx, d 1 drives halo_s_rx)
  int nb_mode = NB_OFF;
  bit nb_garbage = 1'b0;
  int nb_delay = 0;
  bit nb_prefix_on = 1'b0;
  bit nb_stray_on = 1'b0;
  int nb_cut_row [2];
  int nb_cut_beats [2];
  int nb_copies [2] = '{1, 1};
  int nb_rows [8];
  int nb_beat [8];
  int nb_source_rows [8];
  int nb_source_beat [8];
  logic [15:0] mirror_first [8];
  logic [15:0] mirror_next [8];
  logic [16:0] nb_queue [8][$];
  longint nb_queue_at [8][$];
  logic [7:0] queue_valid = '0;
  logic [7:0] queue_first = '0;
  logic [127:0] queue_data = '0;

  // tap model
  int tap_state = TLR;
  bit tap_check_on = 1'b0;
  bit tap_capture_check = 1'b1;
  int tck_since_trst = 0;
  logic [511:0] tap_out = '0;
  event ir_exit1_event;
  longint exit1_cycle = 0;
  bit tck_hold = 1'b0;
  longint update_ir_fall = 0;

  // helpers

  task automatic error(input string text);
    error_count++;
    $display("ERROR: [%s] cycle %0d: %s", test_name, cycle, text);
    if (error_count >= error_limit) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [127:0] make_header(input int op, input int tile, input bit all,
                                               input int address, input int count,
                                               input logic [95:0] value);
    logic [127:0] header;
    header = '0;
    header[3:0] = op[3:0];
    header[6:4] = tile[2:0];
    header[7] = all;
    header[15:8] = address[7:0];
    header[31:16] = count[15:0];
    header[127:32] = value;
    return header;
  endfunction

  function automatic logic [127:0] coef_header(input int tile, input bit all, input int element,
                                               input bit all_elements, input logic [15:0] centre,
                                               input logic [15:0] west, input logic [15:0] east,
                                               input logic [15:0] south, input logic [15:0] north);
    logic [127:0] header;
    header = make_header(OP_COEF, tile, all, {all_elements, element[1:0]}, 0, '0);
    header[47:32] = centre;
    header[63:48] = west;
    header[79:64] = east;
    header[95:80] = south;
    header[111:96] = north;
    return header;
  endfunction

  function automatic logic [127:0] bound_header(input int tile, input bit all,
                                                input logic [31:0] west, input logic [31:0] east);
    logic [127:0] header;
    header = make_header(OP_BOUND, tile, all, 0, 0, '0);
    header[63:32] = west;
    header[95:64] = east;
    return header;
  endfunction

  function automatic logic [127:0] edge_header(input int tile, input bit all,
                                               input logic [31:0] north, input logic [31:0] south,
                                               input bit north_fixed, input bit south_fixed);
    logic [127:0] header;
    header = make_header(OP_EDGE, tile, all, 0, 0, '0);
    header[63:32] = north;
    header[95:64] = south;
    header[96] = north_fixed;
    header[97] = south_fixed;
    return header;
  endfunction

  // fp32 to fp16 as the specification's h()
  function automatic logic [15:0] to_half(input logic [31:0] value);
    logic sign;
    int exponent;
    logic [23:0] significand;
    logic [11:0] kept;
    logic [12:0] rest;
    int power;
    sign = value[31];
    exponent = int'(value[30:23]);
    if (exponent == 0) return {sign, 15'd0};
    if (exponent == 255) return {sign, 15'h7FFF};
    significand = {1'b1, value[22:0]};
    kept = {1'b0, significand[23:13]};
    rest = significand[12:0];
    if (rest > 13'h1000 || (rest == 13'h1000 && kept[0])) kept = kept + 1;
    power = exponent - 127;
    if (kept == 12'h800) begin
      kept = 12'h400;
      power = power + 1;
    end
    if (power < -14) return {sign, 15'd0};
    if (power > 16) return {sign, 15'h7FFF};
    return {sign, 5'(power + 15), kept[9:0]};
  endfunction

  function automatic logic [31:0] from_half(input logic [15:0] value);
    if (value[14:10] == 0) return {value[15], 31'd0};
    return {value[15], 8'(int'(value[14:10]) - 15 + 127), value[9:0], 13'd0};
  endfunction

  function automatic logic [15:0] garbage_half(input int index, input int row, input int beat);
    return 16'h5A00 ^ 16'((index << 9) ^ (row << 6) ^ beat);
  endfunction

  // one half of a halo row in the vectors, incoming from INPUT_BASE or sent from output_base
  function automatic logic [15:0] row_half(input int base, input int step, input int part,
                                           input int k, input int beat);
    logic [63:0] word;
    logic [31:0] value;
    if (step < 0 || step >= vector_steps || beat < 0 || beat > 31) return 16'hDEAD;
    word = vectors[base + 64 * step + 32 * part + 8 * k + beat / 4];
    value = ((beat / 2) % 2 == 1) ? word[63:32] : word[31:0];
    return (beat % 2 == 0) ? value[31:16] : value[15:0];
  endfunction

  function automatic logic [15:0] neighbour_half(input int index, input int row, input int beat);
    if (nb_garbage) return garbage_half(index, row, beat);
    return row_half(INPUT_BASE, row, index / 4, index % 4, beat);
  endfunction

  // clock edge monitor

  task automatic take_answer_beat(input logic [127:0] beat);
    int kind;
    if (payload_left > 0) begin
      payload_q.push_back(beat);
      payload_left--;
      last_payload_cycle = cycle;
      return;
    end
    kind = int'(beat[3:0]);
    case (kind)
      ANS_ACK, ANS_BUSY, ANS_ERROR: begin
        if (beat[127:8] != '0) error($sformatf("answer %0d carries non-zero reserved bits: %h", kind, beat));
        answer_q.push_back(beat);
        answer_at.push_back(cycle);
      end
      ANS_DATA: begin
        if (beat[127:32] != '0 || beat[15:8] != '0) error($sformatf("DATA answer carries non-zero reserved bits: %h", beat));
        payload_left = int'(beat[31:16]);
        answer_q.push_back(beat);
        answer_at.push_back(cycle);
      end
      ANS_STATUS: begin
        if (beat[127:37] != '0 || beat[15:8] != '0) error($sformatf("STATUS answer carries non-zero reserved bits: %h", beat));
        answer_q.push_back(beat);
        answer_at.push_back(cycle);
      end
      ANS_DONE: begin
        if (beat[127:32] != '0 || beat[15:8] != '0) error($sformatf("DONE answer carries non-zero reserved bits: %h", beat));
        done_q.push_back(beat);
        done_at.push_back(cycle);
      end
      default: error($sformatf("answer header with unknown answer code %0d: %h", kind, beat));
    endcase
  endtask

  task automatic halo_tx_beat(input int x, input int k, input bit first, input logic [15:0] data);
    int index;
    logic [15:0] expected;
    index = 4 * x + k;
    if (halo_blocked) error($sformatf("halo_%s_tx lane %0d sends a beat while the cluster is in reset", x == 0 ? "n" : "s", k));
    if (cycle >= halo_quiet_from) begin
      error($sformatf("halo_%s_tx lane %0d sends a beat %0d cycles after the abort was accepted", x == 0 ? "n" : "s", k, cycle - halo_abort_at));
      halo_quiet_from = NEVER;
    end
    if (first) begin
      if (tx_beat[index] > 0 && tx_beat[index] < 32 && !tx_partial_ok) error($sformatf("halo_%s_tx lane %0d starts a row after only %0d beats", x == 0 ? "n" : "s", k, tx_beat[index]));
      tx_beat[index] = 0;
      if (tx_rows[index] < 8) tx_first_at[index][tx_rows[index]] = cycle;
    end else if (tx_beat[index] < 0 || tx_beat[index] >= 32) begin
      if (!tx_partial_ok) error($sformatf("halo_%s_tx lane %0d sends a beat without first outside a row", x == 0 ? "n" : "s", k));
      return;
    end else if (x == 0 && cycle != tx_last_cycle[index] + 1 && !tx_gaps_ok) begin
      error($sformatf("halo_n_tx lane %0d row %0d has a gap before beat %0d (row 31 goes out without gaps)", k, tx_rows[index], tx_beat[index]));
    end
    if (tx_check_data) begin
      if (tx_rows[index] >= tx_expected_rows * tx_copies[x]) begin
        error($sformatf("halo_%s_tx lane %0d sends more rows than the run has steps", x == 0 ? "n" : "s", k));
      end else begin
        expected = row_half(output_base, tx_rows[index] / tx_copies[x], x, k, tx_beat[index]);
        if (data !== expected) error($sformatf("halo_%s_tx lane %0d step %0d beat %0d is %h, expected %h", x == 0 ? "n" : "s", k, tx_rows[index], tx_beat[index], data, expected));
      end
    end
    tx_last_cycle[index] = cycle;
    tx_beat[index]++;
    if (tx_beat[index] == 32) tx_rows[index]++;
  endtask

  function automatic bit source_valid(input int index);
    return index < 4 ? halo_s_tx_valid[index] : halo_n_tx_valid[index - 4];
  endfunction

  function automatic bit source_first(input int index);
    return index < 4 ? halo_s_tx_first[index] : halo_n_tx_first[index - 4];
  endfunction

  function automatic bit presented_valid(input int index);
    return index < 4 ? halo_n_rx_valid[index] : halo_s_rx_valid[index - 4];
  endfunction

  function automatic bit presented_first(input int index);
    return index < 4 ? halo_n_rx_first[index] : halo_s_rx_first[index - 4];
  endfunction

  // a neighbour that sends each row more than once
  function automatic int source_row(input int index, input int rows);
    int copies;
    copies = nb_copies[index / 4] > 1 ? nb_copies[index / 4] : 1;
    return rows < 0 ? rows : rows / copies;
  endfunction

  function automatic int prefix_length(input int index, input int row);
    if (row < 0 || row > 3) return 0;
    return (16 * (index / 4) + 4 * row + index % 4) % 32;
  endfunction

  task automatic nb_push(input int index, input logic [16:0] beat);
    nb_queue[index].push_back(beat);
    nb_queue_at[index].push_back(cycle + nb_delay);
  endtask

  // the queued neighbour copies our own beat pattern, late by nb_delay
  task automatic queue_source_beat(input int index, input bit first);
    int d;
    int row;
    bit cut;
    d = index / 4;
    if (first) begin
      nb_source_rows[index]++;
      nb_source_beat[index] = 0;
      if (nb_prefix_on) begin
        for (int b = 0; b < prefix_length(index, nb_source_rows[index] - 1); b++) nb_push(index, {b == 0, garbage_half(index, 7, b)});
      end
    end
    row = nb_source_rows[index] - 1;
    if (row < 0 || nb_source_beat[index] >= 32) return;
    cut = nb_cut_row[d] >= 0 && (row > nb_cut_row[d] || (row == nb_cut_row[d] && nb_source_beat[index] >= nb_cut_beats[d]));
    if (!cut) nb_push(index, {first, neighbour_half(index, row, nb_source_beat[index])});
    nb_source_beat[index]++;
    if (nb_source_beat[index] == 32 && nb_stray_on && !cut) nb_push(index, {1'b0, garbage_half(index, 9, 40)});
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;

    // reset windows
    if (!rst_n) begin
      if (low_run == 0) first_low_cycle = cycle;
      low_run = low_run + 1;
      last_low_cycle = cycle;
    end else begin
      low_run = 0;
    end
    in_release = (low_run == 0) && (cycle - last_low_cycle <= (reset_bypassed ? 2 : 4));
    rx_blocked = (low_run >= 2) || in_release;
    tx_blocked = (low_run >= 4) || in_release;
    halo_blocked = (low_run >= 5) || in_release;

    // fabric receive
    if (fab_rx_valid && fab_rx_ready) begin
      rx_fire_cycle = cycle;
      if (monitor_on && rx_blocked) begin
        if (in_release) error($sformatf("fab_rx beat accepted %0d edges after rst_n was last sampled low, while the logic behind the port is still in reset", cycle - last_low_cycle));
        else error($sformatf("fab_rx beat accepted at the %0d-th edge with rst_n low", low_run));
      end
    end

    // fabric transmit
    if (monitor_on) begin
      if (tx_waiting && low_run == 0 && !in_release) begin
        if (!fab_tx_valid) error("fab_tx_valid fell before its beat was transferred");
        else if (fab_tx_data != tx_waiting_data) error("fab_tx_data changed before its beat was transferred");
      end
      if (fab_tx_valid && !fab_tx_ready && fab_rx_ready && low_run == 0 && !in_release) error("fab_rx_ready is high while an answer waits on fab_tx");
      if (fab_tx_valid && fab_tx_ready) begin
        if (tx_blocked) error($sformatf("fab_tx beat transferred while the cluster is in reset (rst_n low for %0d edges, %0d edges after release)", low_run, cycle - last_low_cycle));
        take_answer_beat(fab_tx_data);
      end
      tx_waiting = fab_tx_valid && !fab_tx_ready;
      tx_waiting_data = fab_tx_data;
      if (low_run >= 3) begin
        tx_waiting = 1'b0;
        payload_left = 0;
      end
    end

    // halo transmit
    if (monitor_on) begin
      for (int k = 0; k < 4; k++) begin
        if (halo_n_tx_valid[k]) halo_tx_beat(0, k, halo_n_tx_first[k], halo_n_tx_data[16 * k +: 16]);
        if (halo_s_tx_valid[k]) halo_tx_beat(1, k, halo_s_tx_first[k], halo_s_tx_data[16 * k +: 16]);
      end
    end

    // neighbour models
    for (int index = 0; index < 8; index++) begin
      if (presented_valid(index)) begin
        if (presented_first(index)) begin
          nb_rows[index] = nb_rows[index] + 1;
          nb_beat[index] = 1;
        end else begin
          nb_beat[index] = nb_beat[index] + 1;
        end
      end
      if (nb_mode == NB_QUEUE && source_valid(index)) queue_source_beat(index, source_first(index));
      mirror_first[index] <= neighbour_half(index, source_row(index, nb_rows[index]), 0);
      mirror_next[index] <= neighbour_half(index, source_row(index, nb_rows[index] - 1), nb_beat[index]);
      if (nb_mode == NB_QUEUE && nb_queue[index].size() > 0 && nb_queue_at[index][0] <= cycle) begin
        queue_valid[index] <= 1'b1;
        queue_first[index] <= nb_queue[index][0][16];
        queue_data[16 * index +: 16] <= nb_queue[index][0][15:0];
        nb_queue[index].delete(0);
        nb_queue_at[index].delete(0);
      end else begin
        queue_valid[index] <= 1'b0;
        queue_first[index] <= 1'b0;
      end
    end

    if (cycle >= watchdog_cycles) begin
      $display("ERROR: [%s] watchdog: still running after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // halo inputs
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (nb_mode == NB_MIRROR) begin
        halo_n_rx_valid[k] = halo_s_tx_valid[k];
        halo_n_rx_first[k] = halo_s_tx_first[k];
        halo_n_rx_data[16 * k +: 16] = halo_s_tx_first[k] ? mirror_first[k] : mirror_next[k];
        halo_s_rx_valid[k] = halo_n_tx_valid[k];
        halo_s_rx_first[k] = halo_n_tx_first[k];
        halo_s_rx_data[16 * k +: 16] = halo_n_tx_first[k] ? mirror_first[4 + k] : mirror_next[4 + k];
      end else begin
        halo_n_rx_valid[k] = queue_valid[k];
        halo_n_rx_first[k] = queue_first[k];
        halo_n_rx_data[16 * k +: 16] = queue_data[16 * k +: 16];
        halo_s_rx_valid[k] = queue_valid[4 + k];
        halo_s_rx_first[k] = queue_first[4 + k];
        halo_s_rx_data[16 * k +: 16] = queue_data[16 * (4 + k) +: 16];
      end
    end
  end

  // tx back-pressure
  always @(negedge clk) begin
    if (pressure_percent >= 100) begin
      fab_tx_ready <= 1'b1;
    end else begin
      pressure_state ^= pressure_state << 13;
      pressure_state ^= pressure_state >> 17;
      pressure_state ^= pressure_state << 5;
      fab_tx_ready <= (pressure_state % 100) < pressure_percent;
    end
  end

  // tap model

  function automatic int tap_next(input int state, input bit tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SELECT_DR : RTI;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RTI;
      SELECT_IR: return tms ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state = TLR;
      tck_since_trst = 0;
    end else begin
      tck_since_trst = tck_since_trst + 1;
      if (tap_check_on && tck_since_trst > 1 && tap_tdo_en != (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
        error($sformatf("tap_tdo_en is %0d in TAP state %0d", tap_tdo_en, tap_state));
      tap_state = tap_next(tap_state, tap_tms);
    end
  end

  // clk edges counted at the falling tck edge in Update-IR
  always @(negedge tck) begin
    if (tap_state == UPDATE_IR) update_ir_fall = cycle;
  end

  // tap engine
  // All scans run in this one process, because the simulator copies a task with delays
  // into every caller. Tms and tdi change on the falling edge and tdo is read before the
  // rising edge.
  localparam int TAP_CLOCK = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_RESET = 2;
  localparam int TAP_IR = 3;
  localparam int TAP_DR = 4;

  int tap_op = TAP_CLOCK;
  bit tap_bit_tms = 1'b0;
  bit tap_bit_tdi = 1'b0;
  bit tap_bit_tdo = 1'b0;
  logic [3:0] tap_code = '0;
  int tap_length = 0;
  logic [511:0] tap_in = '0;
  event tap_start;
  event tap_finish;

  // tdo is sampled again after the rising edge, where it must not have changed
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo, input bit mark);
    bit enabled;
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    #(tck_ns * 0.25 * 1ns);
    tdo = tap_tdo;
    enabled = tap_tdo_en;
    @(posedge tck);
    if (mark) -> ir_exit1_event;
    #(tck_ns * 0.25 * 1ns);
    if (tap_check_on && trst_n && enabled && tap_tdo !== tdo) error("tap_tdo changed at the rising edge of tck");
  endtask

  initial begin
    bit tdo;
    logic [3:0] captured;
    forever begin
      @(tap_start);
      case (tap_op)
        TAP_CLOCK: tap_step(tap_bit_tms, tap_bit_tdi, tap_bit_tdo, 1'b0);
        TAP_IDLE: begin
          for (int i = 0; i < tap_length; i++) tap_step(1'b0, 1'b0, tdo, 1'b0);
        end
        TAP_RESET: begin
          for (int i = 0; i < tap_length; i++) tap_step(i < 5, 1'b0, tdo, 1'b0);
        end
        TAP_IR: begin
          tap_step(1'b1, 1'b0, tdo, 1'b0);
          tap_step(1'b1, 1'b0, tdo, 1'b0);
          tap_step(1'b0, 1'b0, tdo, 1'b0);
          tap_step(1'b0, 1'b0, tdo, 1'b0);
          for (int i = 0; i < tap_length; i++) begin
            tap_step(i == 3, tap_code[i], tdo, i == 3);
            captured[i] = tdo;
          end
          tap_step(1'b1, 1'b0, tdo, 1'b0);
          tap_step(1'b0, 1'b0, tdo, 1'b0);
          if (tap_capture_check && captured !== 4'b0001) error($sformatf("Capture-IR value is %b, expected 0001", captured));
        end
        default: begin
          tap_out = '0;
          tap_step(1'b1, 1'b0, tdo, 1'b0);
          tap_step(1'b0, 1'b0, tdo, 1'b0);
          tap_step(1'b0, 1'b0, tdo, 1'b0);
          for (int i = 0; i < tap_length; i++) begin
            tap_step(i == tap_length - 1, tap_in[i], tdo, 1'b0);
            tap_out[i] = tdo;
          end
          tap_step(1'b1, 1'b0, tdo, 1'b0);
          tap_step(1'b0, 1'b0, tdo, 1'b0);
        end
      endcase
      -> tap_finish;
    end
  end

  task automatic tap_request(input int op);
    tap_op = op;
    -> tap_start;
    @(tap_finish);
  endtask

  task automatic tap_clock(input bit tms, input bit tdi, output bit tdo);
    tap_bit_tms = tms;
    tap_bit_tdi = tdi;
    tap_request(TAP_CLOCK);
    tdo = tap_bit_tdo;
  endtask

  task automatic tap_idle(input int count);
    tap_length = count;
    tap_request(TAP_IDLE);
  endtask

  task automatic tap_reset_by_tms();
    tap_length = 6;
    tap_request(TAP_RESET);
  endtask

  // from run-test/idle back to run-test/idle
  task automatic tap_ir(input logic [3:0] code);
    tap_code = code;
    tap_length = 4;
    tap_request(TAP_IR);
  endtask

  task automatic tap_dr(input int length, input logic [511:0] data_in);
    tap_length = length;
    tap_in = data_in;
    tap_request(TAP_DR);
  endtask

  task automatic pulse_trst(input real length_ns);
    trst_n = 1'b0;
    #(length_ns * 1ns);
    trst_n = 1'b1;
  endtask

  // tck stops low after the falling edge in Update-IR, with tms low for the edge that leaves
  task automatic tap_ir_held(input logic [3:0] code);
    bit tdo;
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) tap_clock(i == 3, code[i], tdo);
    tap_clock(1'b1, 1'b0, tdo);
    @(negedge tck);
    tap_tms = 1'b0;
    tck_hold = 1'b1;
  endtask

  // the same in Update-DR, for a one-bit data register
  task automatic tap_dr_held(input bit value);
    bit tdo;
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b1, value, tdo);
    tap_clock(1'b1, 1'b0, tdo);
    @(negedge tck);
    tap_tms = 1'b0;
    tck_hold = 1'b1;
  endtask

  // the first edge after the release leaves the update state for run-test/idle
  task automatic tap_release();
    tck_hold = 1'b0;
    @(posedge tck);
  endtask

  // fabric engine
  // Every packet is sent and answered in this one process, for the same reason. Beats
  // change on the falling edge of clk.
  localparam int FAB_SEND = 0;
  localparam int FAB_COMMAND = 1;
  localparam int FAB_ANSWER = 2;
  localparam int FAB_DONE = 3;
  localparam int FAB_PAYLOAD = 4;
  localparam int FAB_LOAD = 5;
  localparam int FAB_READ = 6;
  localparam int FAB_CHECK = 7;
  localparam int FAB_STATUS = 8;
  localparam int FAB_RUN = 9;
  localparam int FAB_BEAT = 10;
  localparam int FAB_READ_PAIR = 11;

  int fab_op = FAB_SEND;
  logic [127:0] fab_header = '0;
  int fab_beats = 0;
  int fab_kind = 0;
  int fab_opcode = 0;
  string fab_what = "";
  int fab_tile = 0;
  bit fab_all = 1'b0;
  int fab_address = 0;
  int fab_count = 0;
  longint fab_limit = 0;
  logic [127:0] fab_answer = '0;
  longint fab_accepted = 0;
  bit fab_check_fields = 1'b0;
  int fab_steps = 0;
  bit fab_run = 1'b0;
  bit fab_bist = 1'b0;
  bit fab_wait_south = 1'b0;
  bit fab_wait_north = 1'b0;
  bit fab_bank = 1'b0;
  event fab_start;
  event fab_finish;

  task automatic send_beat_raw(input logic [127:0] beat);
    longint start;
    start = cycle;
    fab_rx_valid = 1'b1;
    fab_rx_data = beat;
    forever begin
      @(negedge clk);
      if (rx_fire_cycle == cycle) break;
      if (cycle - start > 20000) begin
        error($sformatf("fab_rx beat %h not accepted within 20000 cycles", beat));
        break;
      end
    end
  endtask

  task automatic send_packet_raw(input logic [127:0] header, input int beats);
    send_beat_raw(header);
    header_cycle = cycle;
    for (int j = 0; j < beats; j++) send_beat_raw(send_payload[j]);
    fab_rx_valid = 1'b0;
  endtask

  task automatic answer_raw(input int kind, input int opcode, input string what);
    longint start;
    start = cycle;
    fab_answer = '0;
    while (answer_q.size() == 0) begin
      if (cycle - start > 5000) begin
        error($sformatf("%s: no answer within 5000 cycles", what));
        return;
      end
      @(negedge clk);
    end
    fab_answer = answer_q.pop_front();
    last_answer_cycle = answer_at.pop_front();
    if (kind >= 0 && (int'(fab_answer[3:0]) != kind || int'(fab_answer[7:4]) != opcode))
      error($sformatf("%s: answer %0d for opcode %0d, expected answer %0d for opcode %0d", what, fab_answer[3:0], fab_answer[7:4], kind, opcode));
  endtask

  task automatic done_raw(input longint limit);
    longint start;
    start = cycle;
    fab_answer = '0;
    while (done_q.size() == 0) begin
      if (cycle - start > limit) begin
        error($sformatf("no DONE answer within %0d cycles", limit));
        return;
      end
      @(negedge clk);
    end
    fab_answer = done_q.pop_front();
    last_done_cycle = done_at.pop_front();
  endtask

  task automatic payload_raw(input int count);
    longint start;
    start = cycle;
    while (payload_q.size() < count) begin
      if (cycle - start > 20000) begin
        error($sformatf("DATA payload: %0d of %0d beats", payload_q.size(), count));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic read_raw();
    logic [127:0] beat;
    int count;
    read_buffer.delete();
    send_packet_raw(make_header(OP_READ, fab_tile, 1'b0, fab_address, fab_count, '0), 0);
    answer_raw(ANS_DATA, OP_READ, $sformatf("READ tile %0d", fab_tile));
    if (int'(fab_answer[3:0]) != ANS_DATA) return;
    count = int'(fab_answer[31:16]);
    if (count != fab_count) error($sformatf("DATA answer reports %0d beats, expected %0d", count, fab_count));
    payload_raw(count);
    for (int j = 0; j < count && payload_q.size() > 0; j++) begin
      beat = payload_q.pop_front();
      read_buffer.push_back(beat[63:0]);
      read_buffer.push_back(beat[127:64]);
    end
  endtask

  task automatic compare_raw();
    int bad;
    int index;
    bad = 0;
    for (int w = 0; w < 2 * fab_count && w < read_buffer.size(); w++) begin
      index = fab_tile * TILE_WORDS + (fab_address + w) % TILE_WORDS;
      if (read_buffer[w] !== shadow[index]) begin
        if (bad < 4) error($sformatf("%s: tile %0d word %0d reads %h, expected %h", fab_what, fab_tile, (fab_address + w) % TILE_WORDS, read_buffer[w], shadow[index]));
        bad++;
      end
    end
    if (bad > 4) error($sformatf("%s: tile %0d has %0d wrong words", fab_what, fab_tile, bad));
  endtask

  initial begin
    longint status_cycle;
    forever begin
      @(fab_start);
      case (fab_op)
        FAB_SEND: send_packet_raw(fab_header, fab_beats);
        FAB_BEAT: send_beat_raw(fab_header);
        FAB_COMMAND: begin
          send_packet_raw(fab_header, fab_beats);
          answer_raw(fab_kind, int'(fab_header[3:0]), fab_what);
        end
        FAB_ANSWER: answer_raw(fab_kind, fab_opcode, fab_what);
        FAB_DONE: done_raw(fab_limit);
        FAB_PAYLOAD: payload_raw(fab_count);
        FAB_LOAD: begin
          send_payload.delete();
          for (int j = 0; j < fab_count; j++) send_payload.push_back({load_buffer[2 * j + 1], load_buffer[2 * j]});
          send_packet_raw(make_header(OP_LOAD, fab_tile, fab_all, fab_address, fab_count, '0), fab_count);
          answer_raw(ANS_ACK, OP_LOAD, $sformatf("LOAD tile %0d", fab_tile));
          for (int w = 0; w < 2 * fab_count; w++) begin
            for (int t = 0; t < TILES; t++) begin
              if (fab_all || t == fab_tile) shadow[t * TILE_WORDS + (fab_address + w) % TILE_WORDS] = load_buffer[w];
            end
          end
        end
        FAB_READ: read_raw();
        FAB_CHECK: begin
          read_raw();
          compare_raw();
        end
        FAB_READ_PAIR: begin
          // the STATUS header waits on fab_rx while the DATA answer goes out
          send_packet_raw(make_header(OP_READ, fab_tile, 1'b0, fab_address, fab_count, '0), 0);
          send_packet_raw(make_header(OP_STATUS, 0, 1'b0, 0, 0, '0), 0);
          status_cycle = header_cycle;
          answer_raw(ANS_DATA, OP_READ, fab_what);
          payload_raw(fab_count);
          read_buffer.delete();
          while (payload_q.size() > 0) begin
            fab_answer = payload_q.pop_front();
            read_buffer.push_back(fab_answer[63:0]);
            read_buffer.push_back(fab_answer[127:64]);
          end
          compare_raw();
          if (status_cycle < last_payload_cycle)
            error($sformatf("%s: the next packet was taken at edge %0d, before the last DATA beat at edge %0d", fab_what, status_cycle, last_payload_cycle));
          answer_raw(ANS_STATUS, OP_STATUS, fab_what);
        end
        FAB_STATUS: begin
          send_packet_raw(make_header(OP_STATUS, 0, 1'b0, 0, 0, '0), 0);
          answer_raw(ANS_STATUS, OP_STATUS, "STATUS");
          if (fab_check_fields) begin
            if (fab_steps >= 0 && int'(fab_answer[31:16]) != fab_steps) error($sformatf("%s: STATUS reports %0d steps, expected %0d", fab_what, fab_answer[31:16], fab_steps));
            if (fab_answer[32] !== fab_run) error($sformatf("%s: STATUS run active is %0d", fab_what, fab_answer[32]));
            if (fab_answer[33] !== fab_bist) error($sformatf("%s: STATUS BIST active is %0d", fab_what, fab_answer[33]));
            if (fab_answer[34] !== fab_wait_south) error($sformatf("%s: STATUS waiting for south rows is %0d", fab_what, fab_answer[34]));
            if (fab_answer[35] !== fab_wait_north) error($sformatf("%s: STATUS waiting for north rows is %0d", fab_what, fab_answer[35]));
            if (fab_answer[36] !== fab_bank) error($sformatf("%s: STATUS current bank is %0d, expected %0d", fab_what, fab_answer[36], fab_bank));
          end
        end
        default: begin
          send_packet_raw(make_header(OP_RUN, 0, 1'b0, 0, fab_count, '0), 0);
          fab_accepted = header_cycle;
          done_raw(fab_limit);
          if (int'(fab_answer[7:4]) != OP_RUN || int'(fab_answer[31:16]) != fab_count)
            error($sformatf("DONE answer %h, expected opcode %0d and %0d steps", fab_answer, OP_RUN, fab_count));
        end
      endcase
      -> fab_finish;
    end
  end

  task automatic fabric(input int op);
    fab_op = op;
    -> fab_start;
    @(fab_finish);
  endtask

  task automatic send_beat(input logic [127:0] beat);
    fab_header = beat;
    fabric(FAB_BEAT);
  endtask

  task automatic send_packet(input logic [127:0] header, input int beats);
    fab_header = header;
    fab_beats = beats;
    fabric(FAB_SEND);
  endtask

  task automatic expect_answer(input int kind, input int opcode, output logic [127:0] answer, input string what);
    fab_kind = kind;
    fab_opcode = opcode;
    fab_what = what;
    fabric(FAB_ANSWER);
    answer = fab_answer;
  endtask

  task automatic command(input logic [127:0] header, input int kind, input string what);
    fab_header = header;
    fab_beats = 0;
    fab_kind = kind;
    fab_what = what;
    fabric(FAB_COMMAND);
  endtask

  task automatic wait_done(output logic [127:0] done, input longint limit);
    fab_limit = limit;
    fabric(FAB_DONE);
    done = fab_answer;
  endtask

  task automatic wait_payload(input int count);
    fab_count = count;
    fabric(FAB_PAYLOAD);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // load_buffer holds 2 * count words
  task automatic load_words(input int tile, input bit all, input int address, input int count);
    fab_tile = tile;
    fab_all = all;
    fab_address = address;
    fab_count = count;
    fabric(FAB_LOAD);
  endtask

  task automatic load_tile(input int tile);
    load_buffer.delete();
    for (int w = 0; w < TILE_WORDS; w++) load_buffer.push_back(shadow[tile * TILE_WORDS + w]);
    load_words(tile, 1'b0, 0, TILE_WORDS / 2);
  endtask

  task automatic load_all_tiles();
    for (int t = 0; t < tile_count; t++) load_tile(t);
  endtask

  task automatic read_words(input int tile, input int address, input int count);
    fab_tile = tile;
    fab_address = address;
    fab_count = count;
    fabric(FAB_READ);
  endtask

  task automatic check_words(input int tile, input int address, input int count, input string what);
    fab_tile = tile;
    fab_address = address;
    fab_count = count;
    fab_what = what;
    fabric(FAB_CHECK);
  endtask

  task automatic check_words_then_status(input int tile, input int address, input int count, input string what);
    fab_tile = tile;
    fab_address = address;
    fab_count = count;
    fab_what = what;
    fabric(FAB_READ_PAIR);
  endtask

  task automatic check_all_tiles(input string what);
    for (int t = 0; t < tile_count; t++) check_words(t, 0, TILE_WORDS / 2, what);
  endtask

  // a READ of a whole tile takes about 1000 cycles, so most runs read back a few tiles
  task automatic check_tiles(input string what, input int first, input int count);
    for (int t = 0; t < count; t++) check_words((first + t) % TILES, 0, TILE_WORDS / 2, what);
  endtask

  task automatic get_status(output logic [127:0] status);
    fab_check_fields = 1'b0;
    fabric(FAB_STATUS);
    status = fab_answer;
  endtask

  task automatic check_status(input int steps, input bit run, input bit bist, input bit wait_south,
                              input bit wait_north, input bit bank, input string what);
    fab_check_fields = 1'b1;
    fab_steps = steps;
    fab_run = run;
    fab_bist = bist;
    fab_wait_south = wait_south;
    fab_wait_north = wait_north;
    fab_bank = bank;
    fab_what = what;
    fabric(FAB_STATUS);
  endtask

  task automatic run_steps(input int steps, output longint accepted, output longint done_cycle, input longint limit);
    fab_count = steps;
    fab_limit = limit;
    fabric(FAB_RUN);
    accepted = fab_accepted;
    done_cycle = last_done_cycle;
  endtask

  // every answer and every done has been matched
  task automatic expect_quiet(input string what);
    if (answer_q.size() != 0) error($sformatf("%s: %0d unexpected answers, first %h", what, answer_q.size(), answer_q[0]));
    if (done_q.size() != 0) error($sformatf("%s: %0d unexpected DONE answers, first %h", what, done_q.size(), done_q[0]));
    if (payload_q.size() != 0) error($sformatf("%s: %0d unexpected payload beats", what, payload_q.size()));
    answer_q.delete();
    answer_at.delete();
    done_q.delete();
    done_at.delete();
    payload_q.delete();
  endtask

  // answers that were sent before rst_n acted may or may not arrive
  task automatic drop_answers_before(input longint edge_cycle);
    while (answer_q.size() > 0 && answer_at[0] <= edge_cycle) begin
      answer_q.delete(0);
      answer_at.delete(0);
    end
    while (done_q.size() > 0 && done_at[0] <= edge_cycle) begin
      done_q.delete(0);
      done_at.delete(0);
    end
    payload_q.delete();
  endtask

  // vectors

  task automatic read_vectors(input string path);
    read_vectors_with(path, 0);
  endtask

  // a program file adds the other bank's grids and the microprogram after the sent rows
  task automatic read_program_vectors(input string path);
    read_vectors_with(path, TILES * TILE_WORDS + 32);
  endtask

  task automatic read_vectors_with(input string path, input int extra);
    int file;
    int last;
    for (int i = 0; i < VECTOR_DEPTH; i++) vectors[i] = VECTOR_FILL;
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot open vectors %s", path));
      vector_steps = 0;
      return;
    end
    $fclose(file);
    $readmemh(path, vectors);
    vector_steps = int'(vectors[0][15:0]);
    expect_base = INPUT_BASE + 64 * vector_steps;
    output_base = expect_base + TILES * TILE_WORDS;
    other_base = output_base + 64 * vector_steps;
    program_base = other_base + TILES * TILE_WORDS;
    last = other_base + extra;
    if (vector_steps < 1 || vector_steps > 16 || last >= VECTOR_DEPTH || vectors[last - 1] === VECTOR_FILL
        || vectors[last] !== VECTOR_FILL)
      error($sformatf("vectors %s do not have the expected length for %0d steps", path, vector_steps));
    $display("vectors %s: %0d steps", path, vector_steps);
  endtask

  task automatic shadow_from_vectors(input bit expected);
    for (int i = 0; i < TILES * TILE_WORDS; i++) shadow[i] = vectors[(expected ? expect_base : GRID_BASE) + i];
  endtask

  // skip_defaults leaves registers at their reset value when the vectors ask for it
  task automatic write_tile_config(input int tile, input bit skip_defaults, input int first_element);
    logic [63:0] word;
    logic [63:0] north;
    logic [63:0] south;
    logic [15:0] cn;
    for (int e = first_element; e < 4; e++) begin
      word = vectors[CONFIG_BASE + 11 * tile + e];
      cn = vectors[CONFIG_BASE + 11 * tile + 4 + e][15:0];
      if (!(skip_defaults && word == '0 && cn == '0))
        command(coef_header(tile, 1'b0, e, 1'b0, word[15:0], word[31:16], word[47:32], word[63:48], cn), ANS_ACK, "COEF_WRITE");
    end
    word = vectors[CONFIG_BASE + 11 * tile + 8];
    if (!(skip_defaults && word == '0)) command(bound_header(tile, 1'b0, word[31:0], word[63:32]), ANS_ACK, "BOUND_WRITE");
    north = vectors[CONFIG_BASE + 11 * tile + 9];
    south = vectors[CONFIG_BASE + 11 * tile + 10];
    if (!(skip_defaults && north[32:0] == '0 && south[32:0] == '0))
      command(edge_header(tile, 1'b0, north[31:0], south[31:0], north[32], south[32]), ANS_ACK, "EDGE_WRITE");
  endtask

  task automatic write_config(input bit skip_defaults);
    for (int t = 0; t < tile_count; t++) write_tile_config(t, skip_defaults, 0);
  endtask

  task automatic check_expected_grids(input string what);
    shadow_from_vectors(1'b1);
    check_all_tiles(what);
  endtask

  task automatic check_expected_tiles(input string what, input int first, input int count);
    shadow_from_vectors(1'b1);
    check_tiles(what, first, count);
  endtask

  // halo bookkeeping for one run
  task automatic halo_begin(input int steps, input bit check_data);
    for (int i = 0; i < lane_count; i++) begin
      tx_beat[i] = -1;
      tx_rows[i] = 0;
      tx_last_cycle[i] = 0;
      for (int r = 0; r < 8; r++) tx_first_at[i][r] = 0;
    end
    tx_expected_rows = steps;
    tx_check_data = check_data;
    tx_partial_ok = 1'b0;
    tx_gaps_ok = 1'b0;
    tx_copies = '{1, 1};
    halo_quiet_from = NEVER;
  endtask

  task automatic halo_end_check(input int steps, input string what);
    int rows;
    for (int i = 0; i < lane_count; i++) begin
      rows = steps * tx_copies[i / 4];
      if (tx_rows[i] != rows || tx_beat[i] != (rows > 0 ? 32 : -1))
        error($sformatf("%s: halo_%s_tx lane %0d sent %0d complete rows (last row %0d beats), expected %0d", what, i < 4 ? "n" : "s", i % 4, tx_rows[i], tx_beat[i], rows));
    end
  endtask

  task automatic neighbours(input int mode, input int delay, input bit garbage);
    nb_mode = NB_OFF;
    for (int i = 0; i < lane_count; i++) begin
      nb_rows[i] = 0;
      nb_beat[i] = 32;
      nb_source_rows[i] = 0;
      nb_source_beat[i] = 32;
      nb_queue[i].delete();
      nb_queue_at[i].delete();
    end
    nb_cut_row[0] = -1;
    nb_cut_row[1] = -1;
    nb_copies = '{1, 1};
    nb_prefix_on = 1'b0;
    nb_stray_on = 1'b0;
    nb_delay = delay;
    nb_garbage = garbage;
    nb_mode = mode;
  endtask

  // a partial or whole row of garbage straight into the queues
  task automatic inject_rows(input int beats, input bit with_first);
    for (int i = 0; i < lane_count; i++) begin
      for (int b = 0; b < beats; b++) begin
        nb_queue[i].push_back({with_first && b == 0, garbage_half(i, 11, b)});
        nb_queue_at[i].push_back(cycle);
      end
    end
  endtask

  task automatic vector_run(input int mode, input int delay, input bit garbage, output longint cycles, input string what);
    longint accepted;
    longint done_cycle;
    halo_begin(vector_steps, 1'b1);
    neighbours(mode, delay, garbage);
    run_steps(vector_steps, accepted, done_cycle, 40000);
    cycles = done_cycle - accepted;
    wait_cycles(8);
    halo_end_check(vector_steps, what);
    $display("%s: %0d steps in %0d cycles", what, vector_steps, cycles);
  endtask

  // a full load, configuration, run and read-back of the vectors
  task automatic vector_case(input int mode, input int delay, input bit skip_defaults, input string what, input int first, input int count);
    longint cycles;
    shadow_from_vectors(1'b0);
    load_all_tiles();
    write_config(skip_defaults);
    vector_run(mode, delay, 1'b0, cycles, what);
    check_expected_tiles(what, first, count);
  endtask

  // rst_n falls at a falling edge of clk and stays low for the given number of rising
  // edges. The post packet is presented from the first edge in reset on, so it is taken
  // at the first edge at which ready is high.
  task automatic reset_with_post(input int edges, input logic [127:0] post, output longint post_cycle);
    longint release_edge;
    rst_n = 1'b0;
    @(negedge clk);
    fab_rx_valid = 1'b1;
    fab_rx_data = post;
    for (int e = 1; e < edges; e++) @(negedge clk);
    rst_n = 1'b1;
    release_edge = cycle;
    forever begin
      @(negedge clk);
      if (rx_fire_cycle == cycle) break;
      if (cycle - release_edge > 40) begin
        error("fab_rx_ready did not rise within 40 cycles after rst_n was released");
        break;
      end
    end
    post_cycle = cycle;
    fab_rx_valid = 1'b0;
    header_cycle = cycle;
  endtask

  // tests

  task automatic power_on_reset();
    longint start;
    start = cycle;
    rst_n = 1'b0;
    trst_n = 1'b0;
    fab_rx_valid = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    neighbours(NB_OFF, 0, 1'b0);
    halo_begin(0, 1'b0);
    tck_hold = 1'b0;
    clk_hold = 1'b0;
    reset_bypassed = 1'b0;
    pressure_percent = 100;
    tap_capture_check = 1'b1;
    repeat (8) @(negedge clk);
    monitor_on = 1'b1;
    repeat (90) @(negedge clk);
    while (real'(cycle - start) * period_ns < 1.5 * tck_ns) @(negedge clk);
    trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    expect_quiet("power-on reset");
    tap_idle(2);
    tap_check_on = 1'b1;
    @(negedge clk);
  endtask

  task automatic print_figure(input longint cycles);
    real figure;
    figure = 4096.0 * vector_steps / real'(cycles);
    $display("FIGURE updates_per_cycle %0.4f", figure);
    if (figure < 6.0) error($sformatf("updates_per_cycle %0.4f is below 6.0", figure));
  endtask

  task automatic test_workload();
    longint cycles;
    read_vectors(vector_path == "" ? "tb/vectors/cluster_workload.hex" : vector_path);
    power_on_reset();
    check_status(0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after reset");
    shadow_from_vectors(1'b0);
    load_all_tiles();
    write_config(1'b0);
    vector_run(NB_MIRROR, 0, 1'b0, cycles, "workload");

    // 665 cycles a step with the neighbours in step
    for (int s = 1; s < vector_steps && s < 8; s++) begin
      for (int i = 0; i < 8; i++) begin
        if (tx_first_at[i][s] - tx_first_at[i][s - 1] != STEP_CYCLES)
          error($sformatf("halo_%s_tx lane %0d: step %0d starts its row %0d cycles after step %0d, expected %0d", i < 4 ? "n" : "s", i % 4, s, tx_first_at[i][s] - tx_first_at[i][s - 1], s - 1, STEP_CYCLES));
      end
    end
    if (cycles > STEP_CYCLES * vector_steps + RUN_EXTRA_CYCLES)
      error($sformatf("run of %0d steps took %0d cycles, the schedule gives at most %0d", vector_steps, cycles, STEP_CYCLES * vector_steps + RUN_EXTRA_CYCLES));
    check_status(-1, 1'b0, 1'b0, 1'b0, 1'b0, 1'(vector_steps % 2), "after the run");
    check_expected_grids("workload read-back");
    print_figure(cycles);
    expect_quiet("workload");
  endtask

  task automatic test_fixed();
    longint cycles;
    logic [12:0] word;
    read_vectors(vector_path == "" ? "tb/vectors/cluster_fixed.hex" : vector_path);
    power_on_reset();

    // the standard program, written explicitly
    for (int w = 0; w < program_words; w++) begin
      if (w < 24) word = 13'(w / 2 + 1);
      else if (w < 26) word = 13'(13) | (13'd1 << 6);
      else if (w < 28) word = 13'(14);
      else if (w == 28) word = 13'(15) | (13'd1 << 5) | (13'd2 << 6) | (13'd1 << 9);
      else if (w == 29) word = 13'(15) | (13'd1 << 5) | (13'd1 << 11);
      else if (w == 30) word = 13'(0) | (13'd1 << 4) | (13'd1 << 8);
      else word = 13'(0) | (13'd1 << 4) | (13'd1 << 10) | (13'd1 << 12);
      command(make_header(OP_UPROG, 0, 1'b0, w, 0, {83'd0, word}), ANS_ACK, "UPROG_WRITE");
    end

    // a garbage neighbour that the fixed edges must ignore
    shadow_from_vectors(1'b0);
    load_all_tiles();
    write_config(1'b0);
    vector_run(NB_MIRROR, 0, 1'b1, cycles, "fixed");
    check_expected_grids("fixed read-back");
    expect_quiet("fixed");

    // rounding and cancellation corners of every adder, all edges fixed
    read_vectors(adder_vector_path);
    shadow_from_vectors(1'b0);
    load_all_tiles();
    write_config(1'b0);
    vector_run(NB_MIRROR, 0, 1'b1, cycles, "adder corners");
    check_expected_grids("adder corners read-back");
    expect_quiet("adder corners");
  endtask

  // rst_n in every cycle of a packet
  task automatic reset_sweep(input int kind, input int reset_at, input int variant);
    logic [127:0] beats [$];
    logic [127:0] post;
    logic [127:0] answer;
    longint post_cycle;
    longint release_edge;
    int index;
    int n;
    int low_edges;
    bit posted;

    // packet under test
    beats.delete();
    if (kind == 0) begin
      beats.push_back(make_header(OP_LOAD, 3, 1'b0, 40, 4, '0));
      for (int j = 0; j < 4; j++) beats.push_back({32'hC0DE0000 + j, 32'h0BAD0000 + j, 32'h600D0000 + j, 32'h5EED0000 + j + reset_at});
    end else if (kind == 1) begin
      beats.push_back(make_header(OP_READ, 3, 1'b0, 40, 4, '0));
    end else begin
      beats.push_back(edge_header(5, 1'b0, 32'h3F80_0000, 32'h4000_0000, 1'b1, 1'b0));
    end
    post = (variant % 2 == 0) ? make_header(OP_STATUS, 0, 1'b0, 0, 0, '0) : make_header(OP_LOAD, 6, 1'b0, 100, 2, '0);

    index = 0;
    n = 0;
    low_edges = 0;
    posted = 1'b0;
    release_edge = NEVER;
    fab_rx_valid = 1'b1;
    fab_rx_data = beats[0];
    forever begin
      if (n == reset_at) rst_n = 1'b0;
      @(negedge clk);
      n++;
      if (!rst_n) low_edges++;
      if (!posted) begin
        if (rx_fire_cycle == cycle) index++;
        if (!rst_n || low_edges > 0) begin
          posted = 1'b1;
          fab_rx_valid = 1'b1;
          fab_rx_data = post;
        end else if (index < beats.size()) begin
          fab_rx_data = beats[index];
        end else begin
          fab_rx_valid = 1'b0;
        end
      end else if (rx_fire_cycle == cycle && rst_n) begin
        post_cycle = cycle;
        fab_rx_valid = 1'b0;
        break;
      end
      if (low_edges == 4 && !rst_n) begin
        rst_n = 1'b1;
        release_edge = cycle;
      end
      if (n > reset_at + 60) begin
        error($sformatf("reset sweep %0d/%0d: the packet after the reset was not accepted", kind, reset_at));
        fab_rx_valid = 1'b0;
        break;
      end
    end
    if (post_cycle - release_edge > 12)
      error($sformatf("fab_rx_ready rose %0d edges after the last edge with rst_n low", post_cycle - release_edge));
    if (post_cycle - release_edge < ready_rise_min) ready_rise_min = int'(post_cycle - release_edge);
    if (post_cycle - release_edge > ready_rise_max) ready_rise_max = int'(post_cycle - release_edge);

    // the first answer after the reset belongs to the packet taken in the first ready cycle
    drop_answers_before(first_low_cycle + 2);
    if (variant % 2 == 0) begin
      expect_answer(ANS_STATUS, OP_STATUS, answer, "STATUS in the first ready cycle");
      if (answer[36:16] != '0) error($sformatf("STATUS after reset is %h", answer));
    end else begin
      send_payload.delete();
      send_payload.push_back({64'h0123_4567_89AB_CDEF ^ 64'(reset_at), 64'h1111_2222_3333_4444});
      send_payload.push_back({64'h5555_6666_7777_8888, 64'h9999_AAAA_BBBB_CCCC ^ 64'(kind)});
      for (int j = 0; j < 2; j++) send_beat(send_payload[j]);
      fab_rx_valid = 1'b0;
      expect_answer(ANS_ACK, OP_LOAD, answer, "LOAD in the first ready cycle");
      shadow[6 * TILE_WORDS + 100] = send_payload[0][63:0];
      shadow[6 * TILE_WORDS + 101] = send_payload[0][127:64];
      shadow[6 * TILE_WORDS + 102] = send_payload[1][63:0];
      shadow[6 * TILE_WORDS + 103] = send_payload[1][127:64];
      check_words(6, 100, 2, "LOAD in the first ready cycle");
    end
    wait_cycles(4);
    expect_quiet($sformatf("reset sweep %0d/%0d", kind, reset_at));
  endtask

  int ready_rise_min = 1000;
  int ready_rise_max = 0;

  task automatic test_reset_packet();
    power_on_reset();
    for (int kind = 0; kind < sweep_kinds; kind++) begin
      for (int r = 0; r < sweep_beats[kind]; r++) reset_sweep(kind, r, r + kind % 2);
    end
    check_status(0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after the sweep");
    $display("reset sweep: the packet presented through the reset was taken %0d to %0d edges after the last edge with rst_n low", ready_rise_min, ready_rise_max);
    expect_quiet("reset sweep");
  endtask

  task automatic test_reset_run();
    logic [127:0] post;
    logic [127:0] answer;
    logic [63:0] word;
    logic [15:0] cn;
    longint post_cycle;
    longint accepted;
    longint cycles;
    read_vectors(vector_path == "" ? "tb/vectors/cluster_workload.hex" : vector_path);
    power_on_reset();
    word = vectors[CONFIG_BASE];
    cn = vectors[CONFIG_BASE + 4][15:0];
    post = coef_header(0, 1'b0, 0, 1'b0, word[15:0], word[31:16], word[47:32], word[63:48], cn);
    shadow_from_vectors(1'b0);
    load_all_tiles();
    write_config(1'b0);

    // Point 0 is while row 0 goes out. Point 1 is while row 31 goes out, with whole
    // garbage rows delivered just before the reset. Point 2 is in the last drain, with a
    // long reset that garbage rows arrive in. After points 1 and 2 the neighbours are
    // late, so a row kept through the reset would be used.
    for (int point = 0; point < reset_points; point++) begin
      halo_begin(vector_steps, 1'b0);
      neighbours(NB_MIRROR, 0, 1'b1);
      send_packet(make_header(OP_RUN, 0, 1'b0, 0, vector_steps, '0), 0);
      accepted = header_cycle;
      case (point)
        0: while (!(tx_rows[5] == 0 && tx_beat[5] >= 10 && tx_beat[5] < 32) && cycle - accepted < 4000) @(negedge clk);
        1: begin
          while (!(tx_rows[1] == 1 && tx_beat[1] >= 2 && tx_beat[1] < 32) && cycle - accepted < 4000) @(negedge clk);
          neighbours(NB_QUEUE, 0, 1'b1);
          inject_rows(32, 1'b1);
          wait_cycles(36);
        end
        default: while (cycle - accepted < STEP_CYCLES * vector_steps - 10) @(negedge clk);
      endcase
      if (done_q.size() != 0) error($sformatf("reset point %0d: the run ended before the reset", point));
      tx_partial_ok = 1'b1;
      if (point == 2) begin
        neighbours(NB_QUEUE, 0, 1'b1);
        rst_n = 1'b0;
        wait_cycles(6);
        inject_rows(32, 1'b1);
        wait_cycles(40);
        rst_n = 1'b1;
        wait_cycles(12);
        drop_answers_before(cycle);
        command(post, ANS_ACK, "COEF_WRITE after a long reset");
      end else begin
        reset_with_post(4, post, post_cycle);
        drop_answers_before(first_low_cycle + 2);
        expect_answer(ANS_ACK, OP_COEF, answer, "COEF_WRITE in the first ready cycle");
      end
      wait_cycles(400);
      if (done_q.size() != 0) error($sformatf("reset point %0d: DONE for a run that was reset", point));
      done_q.delete();
      done_at.delete();
      check_status(0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, $sformatf("after reset point %0d", point));

      // reload, the rest of the configuration, and a clean run
      shadow_from_vectors(1'b0);
      load_all_tiles();
      write_tile_config(0, 1'b0, 1);
      for (int t = 1; t < tile_count; t++) write_tile_config(t, 1'b0, 0);
      vector_run(point == 0 ? NB_MIRROR : NB_QUEUE, point == 0 ? 0 : 200, 1'b0, cycles, $sformatf("run after reset point %0d", point));
      if (point > 0 && cycles < STEP_CYCLES * vector_steps + 200) error($sformatf("run after reset point %0d did not wait for its late neighbours", point));
      check_expected_tiles($sformatf("read-back after reset point %0d", point), 3 * point, 2);
      expect_quiet($sformatf("reset point %0d", point));
    end
  endtask

  // STATUS packets until poll_stop, noting whether BIST was seen active
  bit poll_stop = 1'b0;
  bit poll_bist_seen = 1'b0;

  task automatic poll_status();
    logic [127:0] status;
    poll_bist_seen = 1'b0;
    while (!poll_stop) begin
      if (!rst_n || in_release || low_run != 0 || cycle - last_low_cycle < 6) begin
        @(negedge clk);
        continue;
      end
      get_status(status);
      if (status[33]) poll_bist_seen = 1'b1;
    end
  endtask

  // STATUS until BIST active has been seen and has ended
  task automatic wait_bist(output longint started, output longint ended, input longint limit);
    logic [127:0] status;
    longint start;
    bit seen;
    start = cycle;
    seen = 1'b0;
    started = 0;
    ended = 0;
    forever begin
      get_status(status);
      if (status[33] && !seen) begin
        seen = 1'b1;
        started = last_answer_cycle;
      end
      if (!status[33] && seen) begin
        ended = last_answer_cycle;
        break;
      end
      if (cycle - start > limit) begin
        error($sformatf("BIST %s within %0d cycles", seen ? "did not end" : "never seen active", limit));
        break;
      end
    end
  endtask

  task automatic wait_bist_idle(input longint limit);
    logic [127:0] status;
    longint start;
    start = cycle;
    do begin
      get_status(status);
      if (cycle - start > limit) begin
        error($sformatf("BIST still active after %0d cycles", limit));
        break;
      end
    end while (status[33]);
  endtask

  task automatic read_mbist_status(input int length);
    tap_ir(IR_MBIST_STATUS);
    tap_dr(length, '0);
    @(negedge clk);
  endtask

  // fail_macros holds one bit per macro, and the addresses of macros that did not
  // fail are not judged
  task automatic check_mbist_status(input bit done, input logic [15:0] fail_macros, input int fail_address, input string what);
    if (tap_out[0] !== done) error($sformatf("%s: MBIST_STATUS done is %0d, expected %0d", what, tap_out[0], done));
    if (tap_out[1] !== (|fail_macros)) error($sformatf("%s: MBIST_STATUS any-fail is %0d", what, tap_out[1]));
    for (int m = 0; m < macro_count; m++) begin
      if (tap_out[2 + 9 * m] !== fail_macros[m])
        error($sformatf("%s: MBIST_STATUS fail of macro %0d is %0d, expected %0d", what, m, tap_out[2 + 9 * m], fail_macros[m]));
      else if (fail_macros[m] && int'(tap_out[3 + 9 * m +: 8]) != fail_address)
        error($sformatf("%s: MBIST_STATUS first failing address of macro %0d is %0d, expected %0d", what, m, tap_out[3 + 9 * m +: 8], fail_address));
    end
  endtask

  task automatic check_mbist_zero(input string what);
    if (tap_out[STATUS_LENGTH-1:0] !== '0) error($sformatf("%s: MBIST_STATUS is not clear: %h", what, tap_out[STATUS_LENGTH-1:0]));
  endtask

  task automatic test_tap();
    logic [511:0] pattern;
    logic [3:0] unused [10];
    power_on_reset();

    // idcode after trst_n, 32 bits long
    pattern = {16{32'hC3A5_0F96}};
    tap_dr(64, pattern);
    if (tap_out[31:0] !== IDCODE_VALUE) error($sformatf("IDCODE after trst_n is %h", tap_out[31:0]));
    if (tap_out[63:32] !== pattern[31:0]) error($sformatf("IDCODE register is not 32 bits long: %h", tap_out[63:32]));

    // bypass captures 0 and is one bit long
    tap_ir(IR_BYPASS);
    tap_dr(16, {496'd0, 16'hB5A3});
    if (tap_out[0] !== 1'b0) error("BYPASS does not capture 0");
    if (tap_out[15:1] !== 15'(16'hB5A3)) error($sformatf("BYPASS is not one bit long: %h", tap_out[15:0]));

    // idcode after five TMS-high clocks, from shift-dr with bypass selected
    begin
      bit tdo;
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b1, tdo);
      tap_clock(1'b0, 1'b1, tdo);
      tap_reset_by_tms();
    end
    tap_dr(32, '0);
    if (tap_out[31:0] !== IDCODE_VALUE) error($sformatf("IDCODE after five TMS-high clocks is %h", tap_out[31:0]));

    // every unused code selects bypass
    unused = '{4'b0000, 4'b0101, 4'b0110, 4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1011, 4'b1100, 4'b1101};
    for (int u = 0; u < unused_codes; u++) begin
      tap_ir(unused[u]);
      tap_dr(8, {504'd0, 8'b1101_0111});
      if (tap_out[7:0] !== 8'b1010_1110) error($sformatf("code %b does not select BYPASS: %b", unused[u], tap_out[7:0]));
    end

    // idcode selected again by instruction
    tap_ir(IR_IDCODE);
    tap_dr(32, '0);
    if (tap_out[31:0] !== IDCODE_VALUE) error($sformatf("IDCODE by instruction is %h", tap_out[31:0]));

    // test mode register is one bit, left at 0
    tap_ir(IR_TEST_MODE);
    tap_dr(4, {508'd0, 4'b0110});
    if (tap_out[3:1] !== 3'b110) error($sformatf("TEST_MODE register is not one bit long: %b", tap_out[3:0]));

    // status register after trst_n, 146 bits and clear
    pattern = '0;
    pattern[7:0] = 8'h5C;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(STATUS_LENGTH + 8, pattern);
    check_mbist_zero("after trst_n");
    if (tap_out[STATUS_LENGTH +: 8] !== 8'h5C) error($sformatf("MBIST_STATUS is not 146 bits long: %h", tap_out[STATUS_LENGTH +: 8]));

    // trst_n from the middle of a scan
    begin
      bit tdo;
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b1, tdo);
      @(negedge tck);
      #(3ns);
      pulse_trst(tck_ns * 1.2);
      tap_idle(1);
    end
    tap_dr(32, '0);
    if (tap_out[31:0] !== IDCODE_VALUE) error($sformatf("IDCODE after trst_n in shift-dr is %h", tap_out[31:0]));

    // an instruction and a scan that both pass through Pause and Exit2 on their way
    tap_ir(IR_BYPASS);
    begin
      bit tdo;
      logic [31:0] idcode;
      int count;

      // IDCODE into the instruction register: capture-ir straight to exit1-ir and pause-ir,
      // then two bits at a time, each shift left through pause-ir and exit2-ir
      bit [0:18] ir_tms = 19'b110_1001_0010_1001_0110;
      bit [0:18] ir_tdi = 19'b000_0000_0100_0000_0000;
      for (int i = 0; i < 19; i++) tap_clock(ir_tms[i], ir_tdi[i], tdo);

      // shift-dr for 16 bits, pause twice, exit2 to shift-dr, 16 bits, then exit2 to update-dr
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      count = 0;
      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < 16; i++) begin
          tap_clock(i == 15, 1'b0, tdo);
          idcode[count] = tdo;
          count++;
        end
        tap_clock(1'b0, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(half == 1, 1'b0, tdo);
      end
      tap_clock(1'b0, 1'b0, tdo);
      if (idcode !== IDCODE_VALUE) error($sformatf("IDCODE through paused scans is %h", idcode));
    end

    // the core side is untouched by the tap
    @(negedge clk);
    check_status(0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after tap work");
    expect_quiet("tap");
  endtask

  // first failing address of March C- with one stuck bit, in the order of the run,
  // in every word or in word stuck_address alone
  function automatic int march_first_fail(input int bit_index, input bit value, input int stuck_address);
    logic [63:0] memory [0:255];
    logic [63:0] mask;
    logic [63:0] background;
    logic [63:0] expected;
    logic [63:0] seen;
    int a;
    mask = 64'd1 << bit_index;
    for (int pass = 0; pass < 2; pass++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < 256; step++) begin
          a = (element == 3 || element == 4) ? 255 - step : step;
          background = (pass == 0) ? 64'd0 : ((a % 2 == 0) ? {16{4'h5}} : {16{4'hA}});
          if (element > 0) begin
            expected = (element == 2 || element == 4) ? ~background : background;
            seen = (stuck_address < 0 || stuck_address == a) ? (memory[a] & ~mask) | (value ? mask : 64'd0) : memory[a];
            if (seen !== expected) return a;
          end
          if (element == 0 || element == 2 || element == 4) memory[a] = background;
          else if (element == 1 || element == 3) memory[a] = ~background;
        end
      end
    end
    return -1;
  endfunction

  task automatic test_mbist();
    longint started;
    longint ended;
    longint accepted;
    logic [511:0] pattern;
    read_vectors(vector_path == "" ? "tb/vectors/cluster_workload.hex" : vector_path);
    power_on_reset();

    // start, and the start register is the one-bit bypass
    fork
      tap_ir(IR_MBIST_START);
      begin
        @(ir_exit1_event);
        @(negedge clk);
        exit1_cycle = cycle;
      end
    join
    tap_dr(4, {508'd0, 4'b1011});
    if (tap_out[3:0] !== 4'b0110) error($sformatf("MBIST_START does not select a one-bit bypass register: %b", tap_out[3:0]));
    @(negedge clk);
    check_status(0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, "BIST running");

    // every packet but STATUS is busy during BIST
    command(make_header(OP_UPROG, 0, 1'b0, 3, 0, 96'h1FFF), ANS_BUSY, "UPROG_WRITE during BIST");
    command(coef_header(1, 1'b1, 0, 1'b1, 16'h3C00, 0, 0, 0, 0), ANS_BUSY, "COEF_WRITE during BIST");
    command(bound_header(2, 1'b0, 32'h4000_0000, 32'h4000_0000), ANS_BUSY, "BOUND_WRITE during BIST");
    command(edge_header(3, 1'b1, 0, 0, 1'b1, 1'b1), ANS_BUSY, "EDGE_WRITE during BIST");
    command(make_header(OP_READ, 4, 1'b0, 0, 8, '0), ANS_BUSY, "READ during BIST");
    command(make_header(OP_RUN, 0, 1'b0, 0, 2, '0), ANS_BUSY, "RUN during BIST");
    command(make_header(OP_ABORT, 0, 1'b0, 0, 0, '0), ANS_BUSY, "ABORT during BIST");
    command(make_header(12, 0, 1'b0, 0, 0, '0), ANS_BUSY, "unknown opcode during BIST");
    wait_bist(started, ended, 20000);
    $display("BIST seen ending %0d cycles after the Exit1-IR edge", ended - exit1_cycle);
    if (ended - exit1_cycle < 5120 || ended - exit1_cycle > 5600)
      error($sformatf("BIST ended %0d cycles after the Exit1-IR edge of MBIST_START (5120 operations)", ended - exit1_cycle));

    // status, 146 bits long
    pattern = '0;
    pattern[7:0] = 8'h3D;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(STATUS_LENGTH + 8, pattern);
    @(negedge clk);
    check_mbist_status(1'b1, 16'h0000, 0, "clean BIST");
    if (tap_out[STATUS_LENGTH +: 8] !== 8'h3D) error($sformatf("MBIST_STATUS is not 146 bits long: %h", tap_out[STATUS_LENGTH +: 8]));

    // packets work again and nothing was left over
    check_status(-1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after BIST");
    shadow_from_vectors(1'b0);
    load_tile(2);
    check_words(2, 0, TILE_WORDS / 2, "load after BIST");

    // the next start clears the status, which stays clear while BIST runs
    tap_ir(IR_MBIST_START);
    read_mbist_status(2);
    if (tap_out[1:0] !== 2'b00) error($sformatf("MBIST_STATUS done/fail %b after the next start", tap_out[1:0]));
    check_status(-1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, "second BIST running");
    wait_bist(started, ended, 20000);
    read_mbist_status(2);
    if (tap_out[1:0] !== 2'b01) error($sformatf("MBIST_STATUS done/fail %b after the second BIST", tap_out[1:0]));

    // BIST started during a run ends the run without DONE
    halo_begin(vector_steps, 1'b0);
    neighbours(NB_OFF, 0, 1'b0);
    send_packet(make_header(OP_RUN, 0, 1'b0, 0, vector_steps, '0), 0);
    accepted = header_cycle;
    begin
      logic [127:0] status;
      do begin
        wait_cycles(20);
        get_status(status);
      end while (!status[35] && cycle - accepted < 3000);
      if (!status[35]) error("the run never waited for the north rows");
    end
    tx_partial_ok = 1'b1;
    tap_ir(IR_MBIST_START);
    @(negedge clk);
    check_status(-1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, "BIST started during a run");
    wait_bist(started, ended, 20000);
    wait_cycles(200);
    if (done_q.size() != 0) error("DONE for a run that BIST ended");
    done_q.delete();
    done_at.delete();
    read_mbist_status(2);
    if (tap_out[1:0] !== 2'b01) error($sformatf("MBIST_STATUS done/fail %b after BIST started during a run", tap_out[1:0]));
    begin
      longint done_cycle;
      run_steps(0, accepted, done_cycle, 100);
    end
    expect_quiet("mbist");
  endtask

  function automatic bit text_contains(input string text, input string part);
    if (part.len() == 0) return 0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  function automatic string macro_list(input logic [15:0] macros);
    string list;
    list = "";
    for (int m = 0; m < 16; m++) begin
      if (macros[m]) list = {list, (list.len() > 0) ? " " : "", $sformatf("%0d", m)};
    end
    return (list.len() > 0) ? list : "none";
  endfunction

  task automatic test_mbist_fault();
    string text;
    int stuck_bit;
    int stuck_value;
    int stuck_address;
    int probe_address;
    int expected_address;
    logic [15:0] named;
    logic [15:0] shown;
    int bank;
    int first_bank;
    longint started;
    longint ended;
    logic [127:0] status;
    logic [511:0] first_status;
    logic [63:0] fill;
    power_on_reset();
    if (!$value$plusargs("sram_stuck_inst=%s", text)) error("the fault run needs +sram_stuck_inst");
    stuck_bit = 0;
    stuck_value = 0;
    void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
    void'($value$plusargs("sram_stuck_value=%d", stuck_value));
    stuck_address = -1;
    void'($value$plusargs("sram_stuck_address=%d", stuck_address));
    probe_address = stuck_address < 0 ? 0 : stuck_address;
    expected_address = march_first_fail(stuck_bit, stuck_value[0], stuck_address);
    $display("stuck bit %0d at %0d in %s, word %0d: March C- fails first at address %0d", stuck_bit, stuck_value, text, stuck_address, expected_address);

    // macros named by the text
    // the SRAM model faults every instance whose path contains the text, and macro
    // 2t + b is instance g_bank[t].g_macro[b]
    named = '0;
    for (int m = 0; m < macro_count; m++) begin
      named[m] = text_contains($sformatf("cluster_tb.dut.g_bank[%0d].g_macro[%0d].u_sram.u_macro", m / 2, m % 2), text);
    end

    // macros where the stuck bit shows at the ports, current bank first, then the
    // other bank after one step
    shown = '0;
    first_bank = 0;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        longint accepted;
        longint done_cycle;
        command(edge_header(0, 1'b1, 0, 0, 1'b1, 1'b1), ANS_ACK, "EDGE_WRITE all fixed");
        run_steps(1, accepted, done_cycle, 5000);
      end
      get_status(status);
      bank = int'(status[36]);
      if (pass == 0) first_bank = bank;
      else if (bank == first_bank) error("one step did not change the current bank");
      fill = stuck_value[0] ? 64'd0 : ~64'd0;
      load_buffer.delete();
      for (int w = 0; w < TILE_WORDS; w++) load_buffer.push_back(fill ^ 64'(w * 64'h0001_0001_0001_0001 & ~(64'd1 << stuck_bit)));
      load_words(0, 1'b1, 0, TILE_WORDS / 2);
      for (int t = 0; t < tile_count; t++) begin
        read_words(t, probe_address, 1);
        if (read_buffer.size() > 0 && read_buffer[0][stuck_bit] == stuck_value[0]) shown[2 * t + bank] = 1'b1;
      end
    end
    $display("macros named by the text: %s", macro_list(named));
    $display("macros where the stuck bit shows: %s", macro_list(shown));
    if (shown == '0) begin
      error("the stuck bit shows in no macro");
      return;
    end
    if (shown !== named) error($sformatf("the stuck bit shows in macros %s, but the text names %s", macro_list(shown), macro_list(named)));

    tap_ir(IR_MBIST_START);
    @(negedge clk);
    wait_bist(started, ended, 20000);
    read_mbist_status(STATUS_LENGTH);
    check_mbist_status(1'b1, shown, expected_address, "BIST with stuck bits");
    first_status = tap_out;

    // rst_n alone leaves the captured status
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(12);
    read_mbist_status(STATUS_LENGTH);
    if (tap_out[STATUS_LENGTH-1:0] !== first_status[STATUS_LENGTH-1:0]) error("rst_n alone changed MBIST_STATUS");

    expect_quiet("mbist fault");
  endtask

  // BIST stopped by rst_n, then no BIST for a while
  task automatic stop_bist_and_watch(input string what);
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(10);
    poll_stop = 1'b0;
    fork
      begin
        wait_cycles(200);
        poll_stop = 1'b1;
      end
      poll_status();
    join
    if (poll_bist_seen) error($sformatf("%s: BIST active after rst_n alone", what));
    drop_answers_before(cycle);
  endtask

  // trst_n lowers the start level first, and exit1_cycle is the clk cycle after the
  // Exit1-IR edge
  task automatic start_bist_marked();
    pulse_trst(60.0);
    tap_idle(1);
    fork
      tap_ir(IR_MBIST_START);
      begin
        @(ir_exit1_event);
        @(negedge clk);
        exit1_cycle = cycle;
      end
    join
  endtask

  task automatic test_bist_reset();
    longint started;
    longint ended;
    longint done_offset;
    int start_edge;
    bit tested [0:127];
    bit outcome [0:127];
    int offsets [4];

    read_vectors(vector_path == "" ? "tb/vectors/cluster_workload.hex" : vector_path);
    power_on_reset();
    shadow_from_vectors(1'b0);
    load_buffer.delete();
    for (int w = 0; w < TILE_WORDS; w++) load_buffer.push_back(shadow[w]);

    // rst_n alone, then trst_n alone, after a finished BIST with the start level still
    // high. Neither may start BIST, and trst_n clears the status. This BIST also gives
    // the done time.
    start_bist_marked();
    @(negedge clk);
    wait_bist(started, ended, 20000);
    done_offset = ended - exit1_cycle;
    $display("BIST seen ending %0d cycles after the Exit1-IR edge", done_offset);
    load_words(0, 1'b1, 0, TILE_WORDS / 2);
    stop_bist_and_watch("finished BIST, level high");
    poll_stop = 1'b0;
    fork
      begin
        wait_cycles(30);
        pulse_trst(60.0);
        wait_cycles(200);
        poll_stop = 1'b1;
      end
      poll_status();
    join
    if (poll_bist_seen) error("trst_n alone started BIST");
    check_tiles("grid after rst_n and trst_n with the start level high", 0, 1);
    tap_idle(1);
    read_mbist_status(2);
    if (tap_out[1:0] !== 2'b00) error($sformatf("MBIST_STATUS done/fail %b after trst_n", tap_out[1:0]));

    // trst_n in each cycle of the start transfer
    // trst_n lowers the level, so BIST may start only when trst_n comes after Update-IR,
    // and a later trst_n never prevents it.
    for (int d = 0; d < 128; d++) begin
      tested[d] = 1'b0;
      outcome[d] = 1'b0;
    end
    start_edge = -1;
    for (int pass = 0; pass < sweep_passes; pass++) begin
      int first_d;
      int last_d;
      int step_d;
      first_d = (pass == 0) ? 30 : ((start_edge < 0) ? 1 : start_edge - 9);
      last_d = (pass == 0) ? 100 : ((start_edge < 0) ? 0 : start_edge - 1);
      step_d = (pass == 0) ? 10 : 1;
      for (int d = first_d; d <= last_d; d += step_d) begin
        if (tested[d]) continue;
        fork
          tap_ir(IR_MBIST_START);
          begin
            @(ir_exit1_event);
            repeat (d) @(negedge clk);
            pulse_trst(60.0);
          end
        join
        tap_idle(1);
        @(negedge clk);
        poll_stop = 1'b0;
        fork
          begin
            wait_cycles(60);
            poll_stop = 1'b1;
          end
          poll_status();
        join
        tested[d] = 1'b1;
        outcome[d] = poll_bist_seen;
        if (poll_bist_seen && d < 40) error($sformatf("BIST started although trst_n fell %0d cycles after the Exit1-IR edge, before Update-IR", d));
        if (poll_bist_seen && (start_edge < 0 || d < start_edge)) start_edge = d;
        if (poll_bist_seen) stop_bist_and_watch($sformatf("trst_n start sweep %0d", d));
      end
    end
    for (int d1 = 0; d1 < 128; d1++) begin
      for (int d2 = d1 + 1; d2 < 128; d2++) begin
        if (tested[d1] && tested[d2] && outcome[d1] && !outcome[d2])
          error($sformatf("trst_n start sweep: BIST started with trst_n at %0d but not at %0d", d1, d2));
      end
    end
    $display("trst_n start sweep: BIST starts when trst_n falls at least %0d clk cycles after the Exit1-IR edge", start_edge);
    read_mbist_status(2);
    if (tap_out[1:0] !== 2'b00) error($sformatf("MBIST_STATUS done/fail %b after the trst_n start sweep", tap_out[1:0]));
    if (start_edge < 0) begin
      error("no trst_n offset let BIST start");
      start_edge = 60;
    end

    // rst_n alone in each cycle of the start transfer
    // A rise of the level that falls into the reset must not start BIST afterwards.
    for (int d = start_edge - 3; d <= start_edge + 6; d++) begin
      pulse_trst(60.0);
      tap_idle(1);
      fork
        tap_ir(IR_MBIST_START);
        begin
          @(ir_exit1_event);
          repeat (d) @(negedge clk);
          rst_n = 1'b0;
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      @(negedge clk);
      wait_cycles(20);
      poll_stop = 1'b0;
      fork
        begin
          wait_cycles(100);
          poll_stop = 1'b1;
        end
        poll_status();
      join
      if (poll_bist_seen) error($sformatf("BIST active after rst_n fell %0d cycles after the Exit1-IR edge, with no new rise of the start level", d));
      drop_answers_before(cycle);
    end
    read_mbist_status(2);
    if (tap_out[1:0] !== 2'b00) error($sformatf("MBIST_STATUS done/fail %b after the rst_n start sweep", tap_out[1:0]));

    // rst_n alone in the middle of a BIST
    for (int point = 0; point < bist_points; point++) begin
      start_bist_marked();
      while (cycle < exit1_cycle + (point == 0 ? 100 : 1000)) @(negedge clk);
      stop_bist_and_watch($sformatf("rst_n during BIST at point %0d", point));
      read_mbist_status(2);
      if (tap_out[1:0] !== 2'b00) error($sformatf("rst_n during BIST at point %0d: MBIST_STATUS done/fail %b", point, tap_out[1:0]));
    end

    // trst_n in half tck periods around the done transfer
    // A BIST in progress goes on, and the status is either clear or a whole clean result.
    offsets = '{-12, 1, 3, 5};
    for (int k = 0; k < done_sweep_points; k++) begin
      start_bist_marked();
      while (cycle < exit1_cycle + done_offset + 20 * offsets[k]) @(negedge clk);
      pulse_trst(60.0);
      tap_idle(1);
      @(negedge clk);
      poll_stop = 1'b0;
      fork
        begin
          wait_cycles(150);
          poll_stop = 1'b1;
        end
        poll_status();
      join
      if (poll_bist_seen && offsets[k] > 0) error($sformatf("BIST active after trst_n %0d half tck periods after done", offsets[k]));
      if (!poll_bist_seen && offsets[k] < -6) error("trst_n stopped a BIST in progress");
      if (poll_bist_seen) wait_bist_idle(20000);
      read_mbist_status(2);
      if (tap_out[1] || (!tap_out[0] && tap_out[STATUS_LENGTH-1:0] !== '0))
        error($sformatf("trst_n %0d half tck periods from done: inconsistent MBIST_STATUS %h", offsets[k], tap_out[STATUS_LENGTH-1:0]));
      if (offsets[k] < -6) check_mbist_zero($sformatf("trst_n %0d half tck periods before done", -offsets[k]));
      $display("trst_n %0d half tck periods from done: MBIST_STATUS done %0d", offsets[k], tap_out[0]);
    end

    // rst_n alone at done, and after the status has been captured, which it must not clear
    for (int k = 0; k < reset_done_points; k++) begin
      start_bist_marked();
      while (cycle < exit1_cycle + done_offset + 240 * k) @(negedge clk);
      stop_bist_and_watch($sformatf("rst_n %0d cycles from done", 240 * k));
      read_mbist_status(k == 0 ? 2 : STATUS_LENGTH);
      if (tap_out[1]) error($sformatf("rst_n %0d cycles from done: MBIST_STATUS done/fail %b", 240 * k, tap_out[1:0]));
      if (k > 0) check_mbist_status(1'b1, 16'h0000, 0, "rst_n alone after the status was captured");
      $display("rst_n %0d cycles from done: MBIST_STATUS done %0d", 240 * k, tap_out[0]);
    end

    // packets still work
    shadow_from_vectors(1'b0);
    load_tile(4);
    check_words(4, 0, TILE_WORDS / 2, "load after the BIST resets");
    expect_quiet("bist resets");
  endtask

  task automatic test_busy();
    logic [127:0] answer;
    logic [127:0] status;
    longint accepted;
    longint presented;
    longint cycles;
    int packet;
    read_vectors(vector_path == "" ? "tb/vectors/cluster_workload.hex" : vector_path);
    power_on_reset();
    pressure_percent = 80;

    // packets during a clean run have no effect
    shadow_from_vectors(1'b0);
    load_all_tiles();
    write_config(1'b0);
    halo_begin(vector_steps, 1'b1);
    neighbours(NB_MIRROR, 0, 1'b0);
    send_packet(make_header(OP_RUN, 0, 1'b0, 0, vector_steps, '0), 0);
    accepted = header_cycle;
    packet = 0;
    while (cycle - accepted < STEP_CYCLES * vector_steps - 300) begin
      case (packet % 12)
        0: command(make_header(OP_UPROG, 0, 1'b0, 28, 0, 96'h1FFF), ANS_BUSY, "UPROG_WRITE during a run");
        1: command(coef_header(0, 1'b1, 0, 1'b1, 16'h7BFF, 16'h7BFF, 16'h7BFF, 16'h7BFF, 16'h7BFF), ANS_BUSY, "COEF_WRITE during a run");
        2: command(bound_header(0, 1'b1, 32'h7F80_0000, 32'h7F80_0000), ANS_BUSY, "BOUND_WRITE during a run");
        3: command(edge_header(0, 1'b1, 32'h4000_0000, 32'h4000_0000, 1'b1, 1'b1), ANS_BUSY, "EDGE_WRITE during a run");
        4: begin
          send_payload.delete();
          send_payload.push_back(make_header(OP_ABORT, 0, 1'b0, 0, 0, '0));
          send_payload.push_back(make_header(OP_RUN, 0, 1'b0, 0, 1, '0));
          send_payload.push_back(edge_header(0, 1'b1, 0, 0, 1'b1, 1'b1));
          send_payload.push_back(make_header(OP_STATUS, 0, 1'b0, 0, 0, '0));
          send_packet(make_header(OP_LOAD, 2, 1'b0, 0, 4, '0), 4);
          expect_answer(ANS_BUSY, OP_LOAD, answer, "LOAD during a run");
        end
        5: command(make_header(OP_READ, 1, 1'b0, 0, 4, '0), ANS_BUSY, "READ during a run");
        6: command(make_header(OP_READ, 1, 1'b1, 0, 4, '0), ANS_BUSY, "READ all during a run");
        7: command(make_header(OP_RUN, 0, 1'b0, 0, 2, '0), ANS_BUSY, "RUN during a run");
        8: command(make_header(0, 0, 1'b0, 0, 0, '0), ANS_BUSY, "opcode 0 during a run");
        9: command(make_header(13, 0, 1'b0, 0, 0, '0), ANS_BUSY, "opcode 13 during a run");
        10: command(make_header(OP_LOAD, 5, 1'b1, 7, 0, '0), ANS_BUSY, "LOAD count 0 during a run");
        default: begin
          get_status(status);
          if (!status[32]) error("STATUS during a run: run active is 0");
          if (status[33]) error("STATUS during a run: BIST active");
          if (int'(status[31:16]) > vector_steps) error($sformatf("STATUS during a run reports %0d steps", status[31:16]));
        end
      endcase
      packet++;
      wait_cycles(7 + random_below(30));
    end
    // STATUS back to back, so that answers meet the DONE
    while (done_q.size() == 0 && cycle - accepted < 20000) begin
      get_status(status);
      if (int'(status[31:16]) > vector_steps) error($sformatf("STATUS during a run reports %0d steps", status[31:16]));
    end
    begin
      logic [127:0] done;
      wait_done(done, 20000);
      if (int'(done[31:16]) != vector_steps) error($sformatf("DONE reports %0d steps", done[31:16]));
    end
    wait_cycles(8);
    halo_end_check(vector_steps, "run with packets");
    check_status(-1, 1'b0, 1'b0, 1'b0, 1'b0, 1'(vector_steps % 2), "after the run with packets");
    check_expected_tiles("read-back after a run with busy packets", 0, 2);
    $display("run with packets: %0d packets answered BUSY or STATUS", packet);

    // a run that waits for a north row that never comes, then ABORT
    halo_begin(vector_steps, 1'b0);
    neighbours(NB_OFF, 0, 1'b0);
    send_packet(make_header(OP_RUN, 0, 1'b0, 0, vector_steps, '0), 0);
    accepted = header_cycle;
    do begin
      wait_cycles(25);
      get_status(status);
    end while (!status[35] && cycle - accepted < 3000);
    if (!status[35] || status[34] || !status[32] || status[31:16] != 0) error($sformatf("STATUS while waiting for the north rows: %h", status));
    wait_cycles(500);
    get_status(status);
    if (!status[35] || !status[32]) error($sformatf("STATUS while still waiting for the north rows: %h", status));
    tx_partial_ok = 1'b1;
    pressure_percent = 100;
    wait_cycles(4);
    presented = cycle;
    send_packet(make_header(OP_ABORT, 0, 1'b0, 0, 0, '0), 0);
    if (header_cycle != presented + 1) error($sformatf("ABORT during a run was accepted %0d edges after it was presented", header_cycle - presented));
    halo_abort_at = header_cycle;
    halo_quiet_from = header_cycle + 8;
    expect_answer(ANS_ACK, OP_ABORT, answer, "ABORT during a run");
    if (last_answer_cycle - header_cycle > 10) error($sformatf("ACK for ABORT came %0d cycles after the packet", last_answer_cycle - header_cycle));
    wait_cycles(800);
    if (done_q.size() != 0) error("DONE for an aborted run");
    check_status(-1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after ABORT");
    expect_quiet("abort while waiting");
    halo_quiet_from = NEVER;

    // ABORT while row 31 goes out, and no halo beat after it
    pressure_percent = 80;
    halo_begin(vector_steps, 1'b0);
    neighbours(NB_MIRROR, 0, 1'b1);
    send_packet(make_header(OP_RUN, 0, 1'b0, 0, vector_steps, '0), 0);
    accepted = header_cycle;
    while (!(tx_rows[1] == 1 && tx_beat[1] >= 4 && tx_beat[1] < 32) && cycle - accepted < 4000) @(negedge clk);
    check_status(1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, "while row 31 of step 1 goes out");
    tx_partial_ok = 1'b1;
    send_packet(make_header(OP_ABORT, 0, 1'b0, 0, 0, '0), 0);
    halo_abort_at = header_cycle;
    halo_quiet_from = header_cycle + 8;
    expect_answer(ANS_ACK, OP_ABORT, answer, "ABORT while row 31 goes out");
    wait_cycles(800);
    if (done_q.size() != 0) error("DONE for a run aborted during row 31");
    halo_quiet_from = NEVER;
    check_status(-1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, "after ABORT in step 1");
    expect_quiet("abort during row 31");

    // reload and a clean run
    shadow_from_vectors(1'b0);
    load_all_tiles();
    vector_run(NB_MIRROR, 0, 1'b0, cycles, "run after ABORT");
    check_expected_tiles("read-back after ABORT", 5, 2);
    expect_quiet("busy");
  endtask

  task automatic test_config();
    logic [127:0] done;
    logic [63:0] pattern [0:TILE_WORDS-1];
    longint accepted;
    longint done_cycle;
    logic [31:0] value;
    logic [31:0] west;
    logic [31:0] east;
    read_vectors(vector_path == "" ? "tb/vectors/cluster_workload.hex" : vector_path);
    power_on_reset();
    pressure_percent = 70;

    check_status(0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after reset");
    command(make_header(OP_ABORT, 0, 1'b0, 0, 0, '0), ANS_ACK, "ABORT when idle");
    check_status(0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after ABORT when idle");
    command(make_header(0, 0, 1'b0, 0, 0, '0), ANS_ERROR, "opcode 0");
    for (int op = 10; op < 16; op++) command(make_header(op, 3, 1'b1, 9, 2, 96'hFFFF), ANS_ERROR, $sformatf("opcode %0d", op));
    command(make_header(OP_READ, 2, 1'b1, 0, 4, '0), ANS_ERROR, "READ with all set");

    // RUN 0 answers DONE at once
    send_packet(make_header(OP_RUN, 0, 1'b0, 0, 0, '0), 0);
    accepted = header_cycle;
    wait_done(done, 200);
    if (done[31:16] != 0 || int'(done[7:4]) != OP_RUN) error($sformatf("DONE for RUN 0 is %h", done));
    if (last_done_cycle - accepted > 10) error($sformatf("DONE for RUN 0 came %0d cycles after the packet", last_done_cycle - accepted));
    expect_quiet("RUN 0");

    // load and read back every tile under back-pressure
    shadow_from_vectors(1'b0);
    load_all_tiles();
    check_all_tiles("load and read-back");

    // addresses wrap modulo 256
    load_buffer.delete();
    for (int w = 0; w < 10; w++) load_buffer.push_back(64'hFACE_0000_0000_0000 + 64'(w));
    load_words(2, 1'b0, 250, 5);
    check_words(2, 248, 8, "wrapped LOAD and READ");
    check_words(2, 255, 1, "READ of one beat at 255");
    check_words(7, 17, 3, "READ from an odd address");
    check_words_then_status(4, 32, 24, "READ with STATUS right behind it");
    check_words(2, 0, TILE_WORDS / 2, "tile 2 after the wrapped LOAD");

    // a LOAD to all tiles, then a microprogram of strip 1 only with cC = 1
    for (int w = 0; w < TILE_WORDS; w++) begin
      value = 32'h3F80_0000 | (32'(w) << 14) | 32'h0000_0FFF;
      if (w % 2 == 1) value = value | 32'h0000_1000;
      pattern[w] = {value ^ 32'h0000_2000, value};
    end
    load_buffer.delete();
    for (int w = 0; w < TILE_WORDS; w++) load_buffer.push_back(pattern[w]);
    load_words(5, 1'b1, 0, TILE_WORDS / 2);
    command(coef_header(3, 1'b1, 1, 1'b1, HALF_ONE, 16'h0000, 16'h0000, 16'h0000, 16'h0000), ANS_ACK, "COEF_WRITE all tiles, all elements");
    command(make_header(OP_UPROG, 0, 1'b0, 1, 0, {83'd0, 13'h1001}), ANS_ACK, "UPROG_WRITE word 1 with last");
    for (int pass = 0; pass < 2; pass++) begin
      run_steps(1, accepted, done_cycle, 2000);
      if (done_cycle - accepted > 200) error($sformatf("a step of one strip took %0d cycles", done_cycle - accepted));
      check_status(-1, 1'b0, 1'b0, 1'b0, 1'b0, 1'(1 - pass), "after a step of strip 1");
    end
    for (int t = 0; t < tile_count; t++) begin
      for (int w = 16; w < row_count; w++) shadow[t * TILE_WORDS + w] = {from_half(to_half(pattern[w][63:32])), from_half(to_half(pattern[w][31:0]))};
    end
    check_tiles("LOAD with all set and two steps of strip 1 with cC = 1", 7, 2);

    // the standard program again, with both edges fixed in every tile
    command(make_header(OP_UPROG, 0, 1'b0, 1, 0, {83'd0, 13'h0001}), ANS_ACK, "UPROG_WRITE word 1");
    command(edge_header(1, 1'b1, 32'h4040_0000, 32'h40A0_0000, 1'b1, 1'b1), ANS_ACK, "EDGE_WRITE all tiles fixed");
    halo_begin(1, 1'b0);
    neighbours(NB_OFF, 0, 1'b0);
    run_steps(1, accepted, done_cycle, 3000);
    $display("one step with fixed edges: %0d cycles", done_cycle - accepted);
    for (int i = 0; i < TILES * TILE_WORDS; i++) shadow[i] = {from_half(to_half(shadow[i][63:32])), from_half(to_half(shadow[i][31:0]))};
    check_status(-1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, "after a step with fixed edges");
    check_tiles("a step with cC = 1 and fixed edges", 3, 2);

    // west, east, north and south operands alone, with boundary and edge values
    west = 32'h4000_0000;
    east = 32'hC100_0000;
    command(bound_header(6, 1'b1, west, east), ANS_ACK, "BOUND_WRITE all tiles");
    for (int which = 0; which < operand_cases; which++) begin
      logic [31:0] grid [0:31][0:15];
      logic [31:0] next [0:31][0:15];
      for (int e = 0; e < 4; e++) begin
        command(coef_header(e, 1'b0, 0, 1'b1, 16'h0000, which == 0 ? HALF_ONE : 16'h0000, which == 1 ? HALF_ONE : 16'h0000,
                            which == 3 ? HALF_ONE : 16'h0000, which == 2 ? HALF_ONE : 16'h0000), ANS_ACK, "COEF_WRITE all elements");
        command(coef_header(e + 4, 1'b0, 0, 1'b1, 16'h0000, which == 0 ? HALF_ONE : 16'h0000, which == 1 ? HALF_ONE : 16'h0000,
                            which == 3 ? HALF_ONE : 16'h0000, which == 2 ? HALF_ONE : 16'h0000), ANS_ACK, "COEF_WRITE all elements");
      end
      run_steps(1, accepted, done_cycle, 3000);
      for (int t = 0; t < tile_count; t++) begin
        for (int r = 0; r < row_count; r++) begin
          for (int c = 0; c < column_count; c++) grid[r][c] = (c % 2 == 0) ? shadow[t * TILE_WORDS + 8 * r + c / 2][31:0] : shadow[t * TILE_WORDS + 8 * r + c / 2][63:32];
        end
        for (int r = 0; r < row_count; r++) begin
          for (int c = 0; c < column_count; c++) begin
            case (which)
              0: value = (c == 0) ? west : grid[r][c - 1];
              1: value = (c == 15) ? east : grid[r][c + 1];
              2: value = (r == 31) ? 32'h4040_0000 : grid[r + 1][c];
              default: value = (r == 0) ? 32'h40A0_0000 : grid[r - 1][c];
            endcase
            next[r][c] = from_half(to_half(value));
          end
        end
        for (int w = 0; w < TILE_WORDS; w++) shadow[t * TILE_WORDS + w] = {next[w / 8][2 * (w % 8) + 1], next[w / 8][2 * (w % 8)]};
      end
      check_tiles($sformatf("a step with only the %s coefficient", which == 0 ? "west" : (which == 1 ? "east" : (which == 2 ? "north" : "south"))), 2 * which + 1, 1);
    end
    check_status(-1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, "at the end");
    expect_quiet("config");
  endtask

  task automatic test_halo();
    logic [127:0] status;
    longint accepted;
    longint cycles;
    int cuts_d [2];
    int cuts_b [2];
    read_vectors(vector_path == "" ? "tb/vectors/cluster_workload.hex" : vector_path);
    power_on_reset();

    // late neighbours with a partial row of every length ahead of a row, and a stray beat after it
    shadow_from_vectors(1'b0);
    load_all_tiles();
    write_config(1'b0);
    halo_begin(vector_steps, 1'b1);
    neighbours(NB_QUEUE, 300, 1'b0);
    nb_prefix_on = 1'b1;
    nb_stray_on = 1'b1;
    begin
      longint done_cycle;
      run_steps(vector_steps, accepted, done_cycle, 40000);
      cycles = done_cycle - accepted;
    end
    wait_cycles(8);
    halo_end_check(vector_steps, "late neighbours");
    $display("late neighbours: %0d steps in %0d cycles", vector_steps, cycles);
    if (cycles < STEP_CYCLES * vector_steps + 300) error("the run with late neighbours did not wait for them");
    check_expected_tiles("read-back with late neighbours and partial rows", 1, 2);

    // a neighbour reset part-way through a row
    // The run waits for the row until ABORT. Stale partial rows arrive before the restart.
    cuts_d = '{0, 1};
    cuts_b = '{17, 31};
    for (int c = 0; c < cut_cases; c++) begin
      halo_begin(vector_steps, 1'b0);
      neighbours(NB_QUEUE, 0, 1'b1);
      nb_cut_row[cuts_d[c]] = 1;
      nb_cut_beats[cuts_d[c]] = cuts_b[c];
      send_packet(make_header(OP_RUN, 0, 1'b0, 0, vector_steps, '0), 0);
      accepted = header_cycle;
      do begin
        wait_cycles(25);
        get_status(status);
      end while ((!(cuts_d[c] == 0 ? status[35] : status[34]) || cycle - accepted < STEP_CYCLES + 200) && cycle - accepted < 8000);
      if (!(cuts_d[c] == 0 ? status[35] : status[34])) error($sformatf("neighbour cut %0d: STATUS never shows the wait: %h", c, status));
      if (int'(status[31:16]) != 1) error($sformatf("neighbour cut %0d: STATUS reports %0d steps while waiting in step 1", c, status[31:16]));
      tx_partial_ok = 1'b1;
      command(make_header(OP_ABORT, 0, 1'b0, 0, 0, '0), ANS_ACK, "ABORT after a neighbour reset");
      wait_cycles(20);
      neighbours(NB_QUEUE, 0, 1'b1);
      inject_rows(cuts_b[c], 1'b1);
      wait_cycles(100);
      if (done_q.size() != 0) error("DONE for a run aborted after a neighbour reset");
      expect_quiet("neighbour reset");
      shadow_from_vectors(1'b0);
      load_all_tiles();
      vector_run(NB_QUEUE, 0, 1'b0, cycles, $sformatf("restart after neighbour cut %0d", c));
      check_expected_tiles($sformatf("read-back after neighbour cut %0d", c), 4 + 3 * c, 1);
    end
    expect_quiet("halo");

    halo_partial_rows();
    for (int side = 0; side < 2; side++) begin
      for (int t = 0; t < tile_count; t++) reset_clears_receiver(side, t);
    end
    expect_quiet("halo rows against reset");
  endtask

  // positive normal values that h() keeps exactly; the low half is 0x0000 or 0x2000, so a high
  // half stored as a low half, or the reverse, always changes the operand
  function automatic logic [31:0] exact_value();
    logic [31:0] value;
    value = random32();
    value[31] = 1'b0;
    value[30:23] = 8'(128 + random_below(16));
    value[15:14] = 2'b00;
    value[12:0] = 13'd0;
    return value;
  endfunction

  // The external receivers are read while each holds the first beats of a new row, after a
  // gap in which the lane keeps its last beat. A word with north_halo or south_halo and no wait
  // reads the receiver as it stands: the halves of the new row, then those of the last whole
  // row. Lower tiles have cS = 1 and upper tiles cN = 1, so every result is one operand.
  task automatic halo_partial_rows();
    logic [31:0] grid [0:5][0:15];
    logic [31:0] whole [0:7][0:15];
    logic [31:0] part [0:7][0:15];
    logic [31:0] held [0:7][0:15];
    int beats [2][8];
    int rows [6];
    int index;
    longint accepted;
    longint done_cycle;
    beats = '{'{4, 17, 26, 9, 1, 12, 31, 22}, '{13, 6, 30, 21, 28, 3, 18, 10}};
    rows = '{0, 1, 2, 29, 30, 31};

    // coefficients, linked edges, and strips 15 and 0 with halo rows and no waits
    for (int t = 0; t < tile_count; t++)
      command(coef_header(t, 1'b0, 0, 1'b1, 16'h0000, 16'h0000, 16'h0000, t < 4 ? HALF_ONE : 16'h0000,
                          t < 4 ? 16'h0000 : HALF_ONE), ANS_ACK, "COEF_WRITE for partial rows");
    command(edge_header(0, 1'b1, 0, 0, 1'b0, 1'b0), ANS_ACK, "EDGE_WRITE all linked");
    command(make_header(OP_UPROG, 0, 1'b0, 0, 0, {83'd0, 13'h002F}), ANS_ACK, "UPROG_WRITE strip 15 with row 32");
    command(make_header(OP_UPROG, 0, 1'b0, 1, 0, {83'd0, 13'h002F}), ANS_ACK, "UPROG_WRITE strip 15 with row 32");
    command(make_header(OP_UPROG, 0, 1'b0, 2, 0, {83'd0, 13'h0010}), ANS_ACK, "UPROG_WRITE strip 0 with row -1");
    command(make_header(OP_UPROG, 0, 1'b0, 3, 0, {83'd0, 13'h1010}), ANS_ACK, "UPROG_WRITE strip 0 with row -1, last");

    for (int pass = 0; pass < 2; pass++) begin
      // rows 0 to 2 and 29 to 31, the same in every tile
      for (int r = 0; r < 6; r++) begin
        for (int c = 0; c < column_count; c++) grid[r][c] = exact_value();
      end
      for (int block = 0; block < 2; block++) begin
        load_buffer.delete();
        for (int r = 3 * block; r < 3 * block + 3; r++) begin
          for (int p = 0; p < 8; p++) load_buffer.push_back({grid[r][2 * p + 1], grid[r][2 * p]});
        end
        load_words(0, 1'b1, 8 * rows[3 * block], 12);
      end

      // a whole row, then the first beats of the next, on every external lane
      halo_begin(0, 1'b0);
      neighbours(NB_QUEUE, 0, 1'b0);
      for (int i = 0; i < lane_count; i++) begin
        for (int c = 0; c < column_count; c++) begin
          whole[i][c] = exact_value();
          part[i][c] = exact_value();
        end
        for (int b = 0; b < 32; b++) nb_push(i, {b == 0, b % 2 == 0 ? whole[i][b / 2][31:16] : whole[i][b / 2][15:0]});
        for (int b = 0; b < beats[pass][i]; b++) nb_push(i, {b == 0, b % 2 == 0 ? part[i][b / 2][31:16] : part[i][b / 2][15:0]});
        for (int c = 0; c < column_count; c++) begin
          held[i][c][31:16] = (2 * c < beats[pass][i]) ? part[i][c][31:16] : whole[i][c][31:16];
          held[i][c][15:0] = (2 * c + 1 < beats[pass][i]) ? part[i][c][15:0] : whole[i][c][15:0];
        end
      end
      for (int i = 0; i < lane_count; i++) begin
        while (nb_queue[i].size() > 0) @(negedge clk);
      end
      wait_cycles(4);

      run_steps(1, accepted, done_cycle, 2000);

      // lower tiles take row -1 from halo_s_rx, upper tiles row 32 from halo_n_rx
      for (int t = 0; t < tile_count; t++) begin
        for (int p = 0; p < 8; p++) begin
          for (int half = 0; half < 2; half++) begin
            logic [31:0] result [4];
            index = 2 * p + half;
            if (t < 4) begin
              result[0] = held[4 + t][index];
              result[1] = grid[0][index];
              result[2] = grid[3][index];
              result[3] = grid[4][index];
            end else begin
              result[0] = grid[1][index];
              result[1] = grid[2][index];
              result[2] = grid[5][index];
              result[3] = held[t - 4][index];
            end
            for (int r = 0; r < 4; r++) begin
              if (half == 0) shadow[t * TILE_WORDS + 8 * rows[r < 2 ? r : r + 2] + p][31:0] = from_half(to_half(result[r]));
              else shadow[t * TILE_WORDS + 8 * rows[r < 2 ? r : r + 2] + p][63:32] = from_half(to_half(result[r]));
            end
          end
        end
        check_words(t, 0, 8, $sformatf("rows 0 and 1 with partial halo rows, pass %0d", pass));
        check_words(t, 8 * 30, 8, $sformatf("rows 30 and 31 with partial halo rows, pass %0d", pass));
      end
    end
    neighbours(NB_OFF, 0, 1'b0);
  endtask

  // One receiver alone against rst_n. A short program sends rows 0 and 31 over every link, so
  // all sixteen receivers hold a whole row when rst_n falls. After the reset every other tile
  // has that edge fixed, and a run whose one word waits on the receiver must still wait. The
  // ABORT that ends it also clears the receivers, so each receiver needs its own reset.
  task automatic reset_clears_receiver(input int side, input int tile);
    longint accepted;
    longint done_cycle;
    string what;
    what = $sformatf("%s receiver of tile %0d after rst_n", side == 0 ? "north" : "south", tile);

    // strip 13 re-reads row 0, strip 15 row 31
    halo_begin(0, 1'b0);
    tx_partial_ok = 1'b1;
    neighbours(NB_QUEUE, 0, 1'b1);
    command(make_header(OP_UPROG, 0, 1'b0, 0, 0, {83'd0, 13'h004D}), ANS_ACK, "UPROG_WRITE strip 13 with row 0 out");
    command(make_header(OP_UPROG, 0, 1'b0, 1, 0, {83'd0, 13'h004D}), ANS_ACK, "UPROG_WRITE strip 13 with row 0 out");
    command(make_header(OP_UPROG, 0, 1'b0, 2, 0, {83'd0, 13'h00AF}), ANS_ACK, "UPROG_WRITE strip 15 with row 31 out");
    command(make_header(OP_UPROG, 0, 1'b0, 3, 0, {83'd0, 13'h102F}), ANS_ACK, "UPROG_WRITE strip 15, last");
    run_steps(1, accepted, done_cycle, 2000);
    wait_cycles(20);
    for (int i = 0; i < lane_count; i++) begin
      if (tx_rows[i] != 1) error($sformatf("%s: halo_%s_tx lane %0d sent %0d rows before the reset", what, i < 4 ? "n" : "s", i % 4, tx_rows[i]));
    end

    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(12);
    drop_answers_before(cycle);
    neighbours(NB_OFF, 0, 1'b0);

    command(edge_header(0, 1'b1, 0, 0, side == 0, side == 1), ANS_ACK, "EDGE_WRITE all fixed on one side");
    command(edge_header(tile, 1'b0, 0, 0, 1'b0, 1'b0), ANS_ACK, "EDGE_WRITE one tile linked");
    command(make_header(OP_UPROG, 0, 1'b0, 0, 0, {83'd0, side == 0 ? 13'h1201 : 13'h1101}), ANS_ACK, "UPROG_WRITE one word that waits");
    send_packet(make_header(OP_RUN, 0, 1'b0, 0, 1, '0), 0);
    wait_cycles(60);
    check_status(0, 1'b1, 1'b0, side == 1, side == 0, 1'b0, what);
    command(make_header(OP_ABORT, 0, 1'b0, 0, 0, '0), ANS_ACK, "ABORT of the waiting run");
    wait_cycles(20);
    if (done_q.size() != 0) error($sformatf("%s: the run did not wait for the row", what));
    expect_quiet(what);
  endtask

  // random packets, one at a time, each answered with its own opcode
  task automatic random_packet();
    int op;
    int count;
    logic [127:0] header;
    logic [127:0] answer;
    longint start;
    op = random_below(16);
    count = 1 + random_below(6);
    header = {random32(), random32(), random32(), random32()};
    header[3:0] = op[3:0];
    if (op == OP_RUN) header[31:16] = 16'(random_below(3));
    if (op == OP_LOAD || op == OP_READ) header[31:16] = 16'(count);
    if (op == OP_UPROG) header[127:45] = '0;
    send_payload.delete();
    for (int j = 0; j < count; j++) send_payload.push_back({random32(), random32(), random32(), random32()});
    send_packet(header, op == OP_LOAD ? count : 0);
    start = cycle;
    while (answer_q.size() == 0 && !(op == OP_RUN && cycle - start > 100) && cycle - start < 400) @(negedge clk);
    if (answer_q.size() == 0) begin
      if (op != OP_RUN) error($sformatf("no answer to random packet %h", header));
      return;
    end
    answer = answer_q.pop_front();
    void'(answer_at.pop_front());
    if (answer[7:4] != header[3:0]) error($sformatf("answer %h to random packet %h names another opcode", answer, header));
    case (op)
      OP_UPROG, OP_COEF, OP_BOUND, OP_EDGE, OP_LOAD, OP_ABORT:
        if (answer[3:0] != ANS_ACK && answer[3:0] != ANS_BUSY) error($sformatf("answer %h to random packet %h", answer, header));
      OP_READ: begin
        if (header[7] ? (answer[3:0] != ANS_ERROR && answer[3:0] != ANS_BUSY) : (answer[3:0] != ANS_DATA && answer[3:0] != ANS_BUSY))
          error($sformatf("answer %h to random packet %h", answer, header));
        if (answer[3:0] == ANS_DATA) begin
          wait_payload(int'(answer[31:16]));
          payload_q.delete();
        end
      end
      OP_RUN: if (answer[3:0] != ANS_BUSY) error($sformatf("answer %h to random packet %h", answer, header));
      OP_STATUS: if (answer[3:0] != ANS_STATUS) error($sformatf("answer %h to random packet %h", answer, header));
      default: if (answer[3:0] != ANS_ERROR && answer[3:0] != ANS_BUSY) error($sformatf("answer %h to random packet %h", answer, header));
    endcase
  endtask

  task automatic random_tap(input longint stop_cycle);
    bit tdo;
    logic [3:0] codes [6];
    codes = '{IR_IDCODE, IR_BYPASS, IR_MBIST_START, IR_MBIST_STATUS, 4'b1010, IR_MBIST_START};
    while (cycle < stop_cycle) begin
      tap_ir(codes[random_below(6)]);
      tap_dr(1 + random_below(40), {random32(), random32()});
      tap_idle(random_below(4));
    end
    for (int i = 0; i < random_below(7); i++) tap_clock(1'(random_below(2)), 1'(random_below(2)), tdo);
  endtask

  task automatic test_reset_both();
    logic [127:0] post;
    logic [127:0] answer;
    longint stop;
    int unsigned seed;
    read_vectors(vector_path == "" ? "tb/vectors/cluster_workload.hex" : vector_path);
    seed = 7;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h9E37_79B1);
    void'(random32());
    power_on_reset();
    post = make_header(OP_STATUS, 0, 1'b0, 0, 0, '0);

    for (int round = 0; round < reset_rounds; round++) begin
      // random traffic on every port
      pressure_percent = 40 + random_below(61);
      neighbours(NB_MIRROR, 0, 1'b1);
      halo_begin(0, 1'b0);
      tx_partial_ok = 1'b1;
      stop = cycle + 1500 + random_below(1500);
      tap_capture_check = 1'b0;
      fork
        random_tap(stop);
        while (cycle < stop) begin
          random_packet();
          wait_cycles(random_below(20));
        end
      join
      tap_capture_check = 1'b1;

      // both resets together at a random point inside a clock period
      #(period_ns * 0.05 * real'(random_below(19)) * 1ns);
      rst_n = 1'b0;
      trst_n = 1'b0;
      fab_rx_valid = 1'b0;
      @(posedge clk);
      @(negedge clk);
      fab_rx_valid = 1'b1;
      fab_rx_data = post;
      fork
        begin
          repeat (3) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          #(60ns + period_ns * 0.1 * real'(random_below(10)) * 1ns);
          trst_n = 1'b1;
        end
        begin
          longint start;
          start = cycle;
          while (rx_fire_cycle <= start) begin
            @(negedge clk);
            if (cycle - start > 100) begin
              error("the STATUS packet after both resets was not accepted");
              break;
            end
          end
          fab_rx_valid = 1'b0;
        end
      join
      pressure_percent = 100;
      drop_answers_before(first_low_cycle + 2);
      expect_answer(ANS_STATUS, OP_STATUS, answer, "STATUS after both resets");
      if (answer[36:16] != '0) error($sformatf("STATUS after both resets is %h", answer));
      neighbours(NB_OFF, 0, 1'b0);
      wait_cycles(20);
      check_status(0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after both resets");
      tap_idle(1);
      tap_dr(32, '0);
      if (tap_out[31:0] !== IDCODE_VALUE) error($sformatf("IDCODE after both resets is %h", tap_out[31:0]));
      read_mbist_status(8);
      if (tap_out[7:0] !== 8'h00) error($sformatf("MBIST_STATUS after both resets starts with %b", tap_out[7:0]));
      expect_quiet($sformatf("both resets round %0d", round));
    end

    // reset values, with the standard program and the defaults that the vectors leave alone
    vector_case(NB_MIRROR, 0, 1'b1, "run after both resets", 2, 2);
    expect_quiet("both resets");
  endtask

  // ABORT in the last slot of every word of step 0 and of its drain
  task automatic test_abort_slot();
    logic [127:0] answer;
    logic [127:0] status;
    longint accepted;
    int offset;
    read_vectors(vector_path == "" ? "tb/vectors/cluster_workload.hex" : vector_path);
    power_on_reset();
    shadow_from_vectors(1'b0);
    for (int n = 0; n < abort_cases; n++) begin
      offset = (n < 30) ? 19 + 20 * n : (n == 30 ? 624 : 664);
      if (n > 0) begin
        rst_n = 1'b0;
        wait_cycles(4);
        rst_n = 1'b1;
        wait_cycles(12);
        drop_answers_before(cycle);
      end
      load_buffer.delete();
      for (int w = 0; w < TILE_WORDS; w++) load_buffer.push_back(shadow[w]);
      load_words(0, 1'b1, 0, TILE_WORDS / 2);

      halo_begin(2, 1'b0);
      neighbours(NB_MIRROR, 0, 1'b0);
      send_packet(make_header(OP_RUN, 0, 1'b0, 0, 2, '0), 0);
      accepted = header_cycle;
      while (cycle < accepted + offset - 1) @(negedge clk);
      send_packet(make_header(OP_ABORT, 0, 1'b0, 0, 0, '0), 0);
      if (header_cycle != accepted + offset) error($sformatf("ABORT meant for R+%0d was accepted at R+%0d", offset, header_cycle - accepted));
      tx_partial_ok = 1'b1;
      halo_abort_at = header_cycle;
      halo_quiet_from = header_cycle + 6;
      expect_answer(ANS_ACK, OP_ABORT, answer, $sformatf("ABORT at R+%0d", offset));
      get_status(status);
      if (status[32] || status[34] || status[35])
        error($sformatf("ABORT at R+%0d: STATUS after its answer reports run active %0d, waiting south %0d, north %0d", offset, status[32], status[34], status[35]));

      // an unaborted run of two steps would have ended by now
      while (cycle < accepted + 2 * STEP_CYCLES + 2 * RUN_EXTRA_CYCLES) @(negedge clk);
      if (done_q.size() != 0) error($sformatf("ABORT at R+%0d: DONE for the aborted run", offset));
      done_q.delete();
      done_at.delete();
      halo_quiet_from = NEVER;
      expect_quiet($sformatf("ABORT at R+%0d", offset));
    end
  endtask

  // One step of the microprogram in the program file. The other bank is loaded first and
  // the banks are swapped by a one-word step, so the points that the program leaves alone
  // are known. Halo rows are checked against the re-reads that the program asks for.
  task automatic program_step(input string what, input bit other_bank);
    logic [12:0] word;
    int north_rows;
    int south_halves;
    longint accepted;
    longint done_cycle;
    if (other_bank) begin
      for (int i = 0; i < TILES * TILE_WORDS; i++) shadow[i] = vectors[other_base + i];
      load_all_tiles();
      command(make_header(OP_UPROG, 0, 1'b0, 0, 0, {83'd0, 13'h1001}), ANS_ACK, "UPROG_WRITE strip 1, last");
      halo_begin(0, 1'b0);
      neighbours(NB_OFF, 0, 1'b0);
      run_steps(1, accepted, done_cycle, 2000);
    end

    shadow_from_vectors(1'b0);
    load_all_tiles();
    write_config(1'b0);
    north_rows = 0;
    south_halves = 0;
    for (int w = 0; w < program_words; w++) begin
      word = vectors[program_base + w][12:0];
      command(make_header(OP_UPROG, 0, 1'b0, w, 0, {83'd0, word}), ANS_ACK, "UPROG_WRITE");
    end
    for (int w = 0; w < program_words; w++) begin
      word = vectors[program_base + w][12:0];
      if (word[7:6] == 2'd2 && word[5]) north_rows++;
      if (word[7:6] == 2'd1) south_halves++;
      if (word[12]) break;
    end

    // the neighbours run the same program in step
    halo_begin(1, 1'b1);
    tx_gaps_ok = 1'b1;
    tx_copies = '{north_rows, south_halves / 2};
    neighbours(NB_MIRROR, 0, 1'b0);
    nb_copies = '{south_halves / 2, north_rows};
    run_steps(1, accepted, done_cycle, 4000);
    wait_cycles(8);
    halo_end_check(1, what);
    $display("%s: one step in %0d cycles, row 31 sent %0d times and row 0 %0d times", what, done_cycle - accepted, north_rows, south_halves / 2);
    check_expected_grids(what);
    neighbours(NB_OFF, 0, 1'b0);
    expect_quiet(what);
  endtask

  task automatic test_program_pairs();
    string names [5];
    names = '{"a", "b", "c", "d", "e"};
    for (int n = 0; n < program_cases; n++) begin
      read_program_vectors($sformatf("tb/vectors/cluster_program_%s.hex", names[n]));
      power_on_reset();
      program_step($sformatf("program (%s)", names[n]), 1'b1);
    end
  endtask

  task automatic test_reread_north();
    read_program_vectors("tb/vectors/cluster_reread.hex");
    power_on_reset();
    program_step("reread 2 on both words of strip 15", 1'b0);
  endtask

  // rst_n alone for 4 edges at each cycle of the done transfer, after a BIST that finds the
  // stuck bit of +sram_stuck_*. Offsets count from the earliest edge at which done can rise:
  // the third clk edge after the start level rises, then 5,127 active cycles.
  task automatic test_done_reset();
    string text;
    int stuck_bit;
    int stuck_value;
    int stuck_address;
    int expected_address;
    logic [15:0] named;
    longint origin;
    int kept;
    int cleared;
    int first_kept;
    int last_cleared;
    power_on_reset();
    if (!$value$plusargs("sram_stuck_inst=%s", text)) error("the done transfer run needs +sram_stuck_inst");
    stuck_bit = 0;
    stuck_value = 0;
    stuck_address = -1;
    void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
    void'($value$plusargs("sram_stuck_value=%d", stuck_value));
    void'($value$plusargs("sram_stuck_address=%d", stuck_address));
    expected_address = march_first_fail(stuck_bit, stuck_value[0], stuck_address);
    named = '0;
    for (int m = 0; m < macro_count; m++) begin
      named[m] = text_contains($sformatf("cluster_tb.dut.g_bank[%0d].g_macro[%0d].u_sram.u_macro", m / 2, m % 2), text);
    end
    if (named == '0) error($sformatf("+sram_stuck_inst=%s names no macro", text));

    kept = 0;
    cleared = 0;
    first_kept = 1 << 30;
    last_cleared = -(1 << 30);
    for (int d = done_first; d <= done_last; d += done_stride) begin
      tap_ir(IR_MBIST_START);
      origin = update_ir_fall + 3 + 5127;
      while (cycle < origin + d - 1) @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(4);
      rst_n = 1'b1;
      wait_cycles(16);

      // Only the tck side serves the read, and the clk side is idle after the reset, so clk
      // stops during the read, which saves about a third of the run time.
      clk_hold = 1'b1;
      tap_ir(IR_MBIST_STATUS);
      tap_dr(STATUS_LENGTH, '0);
      clk_hold = 1'b0;
      @(negedge clk);
      if (tap_out[STATUS_LENGTH-1:0] === '0) begin
        cleared++;
        last_cleared = d;
      end else begin
        check_mbist_status(1'b1, named, expected_address, $sformatf("rst_n %0d cycles after done", d));
        kept++;
        if (d < first_kept) first_kept = d;
      end
      drop_answers_before(cycle);
    end
    if (last_cleared > first_kept) error($sformatf("MBIST_STATUS kept the result with rst_n at %0d cycles after done, but not at %0d", first_kept, last_cleared));
    $display("rst_n %0d to %0d cycles after done, tck %0.0f ns: %0d reads of no result, %0d of the BIST's own result", done_first, done_last, tck_ns, cleared, kept);
    expect_quiet("done transfer");
  endtask

  // rst_n for 4 edges with a STATUS presented, and the edges from the last low edge to its acceptance
  task automatic reset_ready_delay(output int delay, input string what);
    logic [127:0] answer;
    longint post_cycle;
    reset_with_post(4, make_header(OP_STATUS, 0, 1'b0, 0, 0, '0), post_cycle);
    delay = int'(post_cycle - last_low_cycle);
    drop_answers_before(first_low_cycle + 2);
    expect_answer(ANS_STATUS, OP_STATUS, answer, what);
    wait_cycles(4);
  endtask

  // Update-IR and Update-DR act at the falling edge of tck and hold while tck stays low
  task automatic test_tap_update();
    int functional_delay;
    int delay;
    power_on_reset();
    reset_ready_delay(functional_delay, "STATUS after rst_n");
    tap_ir(IR_BYPASS);

    // MBIST_START with tck stopped in Update-IR
    tap_ir_held(IR_MBIST_START);
    wait_cycles(300);
    check_status(0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, "tck stopped in Update-IR of MBIST_START");
    tap_release();
    wait_bist_idle(20000);
    read_mbist_status(2);
    if (tap_out[1:0] !== 2'b01) error($sformatf("MBIST_STATUS done/fail %b after a BIST started with tck stopped", tap_out[1:0]));

    // the status of that BIST is cleared by the next MBIST_START, again with tck stopped
    tap_ir_held(IR_MBIST_START);
    wait_cycles(300);
    check_status(0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, "tck stopped in Update-IR of MBIST_START from MBIST_STATUS");
    tap_release();
    read_mbist_status(STATUS_LENGTH);
    check_mbist_zero("MBIST_STATUS while the second BIST runs");
    wait_bist_idle(20000);
    read_mbist_status(2);
    if (tap_out[1:0] !== 2'b01) error($sformatf("MBIST_STATUS done/fail %b after the second BIST", tap_out[1:0]));

    // test mode bypasses the reset synchronizer, which shows in the ready delay after rst_n
    tap_ir(IR_TEST_MODE);
    tap_dr_held(1'b1);
    reset_bypassed = 1'b1;
    wait_cycles(20);
    reset_ready_delay(delay, "STATUS after rst_n in test mode");
    if (delay >= functional_delay)
      error($sformatf("with tck stopped in Update-DR of TEST_MODE = 1, the packet after rst_n was taken %0d edges after the last low edge, as outside test mode", delay));
    $display("ready delay after rst_n: %0d edges, %0d in test mode", functional_delay, delay);
    tap_release();
    pulse_trst(tck_ns * 1.2);
    tap_idle(2);
    wait_cycles(8);
    reset_bypassed = 1'b0;
    reset_ready_delay(delay, "STATUS after rst_n once test mode is cleared");
    if (delay != functional_delay) error($sformatf("after trst_n the packet after rst_n was taken %0d edges after the last low edge, expected %0d", delay, functional_delay));
    expect_quiet("tap update");
  endtask

  // trst_n, then Test-Logic-Reset by tms, each in the middle of a BIST, which goes on but
  // must not be reported, then a BIST with neither
  task automatic test_bist_trst();
    string what;
    power_on_reset();
    for (int kind = 0; kind < 3; kind++) begin
      what = kind == 0 ? "trst_n during BIST" : (kind == 1 ? "Test-Logic-Reset during BIST" : "BIST after both");
      tap_ir(IR_MBIST_START);
      wait_cycles(1000);
      if (kind == 0) begin
        pulse_trst(60.0);
        tap_idle(1);
      end else if (kind == 1) begin
        tap_reset_by_tms();
      end
      check_status(-1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, what);
      wait_bist_idle(20000);
      wait_cycles(200);

      // clk is idle, so it stops during the read
      clk_hold = 1'b1;
      tap_ir(IR_MBIST_STATUS);
      tap_dr(STATUS_LENGTH, '0);
      clk_hold = 1'b0;
      @(negedge clk);
      if (kind < 2) check_mbist_zero(what);
      else check_mbist_status(1'b1, 16'h0000, 0, what);
    end
    expect_quiet("bist trst");
  endtask

  // main

  task automatic run_test();
    longint start;
    start = cycle;
    case (test_name)
      "workload": begin
        watchdog_cycles = cycle + 40000;
        test_workload();
      end
      "config": begin
        watchdog_cycles = cycle + 60000;
        test_config();
      end
      "busy": begin
        watchdog_cycles = cycle + 50000;
        test_busy();
      end
      "reset_packet": begin
        watchdog_cycles = cycle + 20000;
        test_reset_packet();
      end
      "reset_run": begin
        watchdog_cycles = cycle + 80000;
        test_reset_run();
      end
      "bist_reset": begin
        watchdog_cycles = cycle + 160000;
        test_bist_reset();
      end
      "reset_both": begin
        watchdog_cycles = cycle + 70000;
        test_reset_both();
      end
      "halo": begin
        watchdog_cycles = cycle + 60000;
        test_halo();
      end
      "tap": begin
        watchdog_cycles = cycle + 60000;
        test_tap();
      end
      "mbist": begin
        watchdog_cycles = cycle + 60000;
        test_mbist();
      end
      "mbist_fault": begin
        watchdog_cycles = cycle + 50000;
        test_mbist_fault();
      end
      "fixed": begin
        watchdog_cycles = cycle + 30000;
        test_fixed();
      end
      "abort_slot": begin
        watchdog_cycles = cycle + 80000;
        test_abort_slot();
      end
      "program_pairs": begin
        watchdog_cycles = cycle + 80000;
        test_program_pairs();
      end
      "reread_north": begin
        watchdog_cycles = cycle + 30000;
        test_reread_north();
      end
      "done_reset": begin
        watchdog_cycles = cycle + 40000 * (done_last - done_first + done_stride) / done_stride + 20000;
        test_done_reset();
      end
      "tap_update": begin
        watchdog_cycles = cycle + 60000;
        test_tap_update();
      end
      "bist_trst": begin
        watchdog_cycles = cycle + 40000;
        test_bist_trst();
      end
      default: error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    expect_quiet("end");
    $display("%s: %0d cycles", test_name, cycle - start);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("tck_ns=%f", tck_ns));
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("first=%d", done_first));
    void'($value$plusargs("last=%d", done_last));
    void'($value$plusargs("stride=%d", done_stride));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("vectors=%s", vector_path));
    void'($value$plusargs("adder_vectors=%s", adder_vector_path));
    fork
      forever begin
        #(period_ns * 0.5 * 1ns);
        clk = clk_hold ? 1'b0 : ~clk;
      end
      begin
        #(period_ns * 0.37 * 1ns + 0.2ns);
        forever begin
          #(tck_ns * 0.5 * 1ns);
          tck = tck_hold ? 1'b0 : ~tck;
        end
      end
    join_none
    $display("test %s, clk %0.3f ns, tck %0.1f ns", test_list, period_ns, tck_ns);

    // a run may name several tests, separated by commas, each from its own power-on reset
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_list.len(); i++) begin
        if (i == test_list.len() || test_list[i] == ",") begin
          test_name = test_list.substr(from, i - 1);
          from = i + 1;
          run_test();
        end
      end
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
