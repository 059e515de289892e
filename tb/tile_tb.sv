`timescale 1ns / 1ps

module tile_tb;

  localparam int SOUTH = 0;
  localparam int NORTH = 1;
  localparam int LATENCY = 15;
  localparam int LATE_MARGIN = 12;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int MAX_WAIT_PERIODS = 60;
  localparam int NEVER = 32'h7fff_ffff;
  localparam logic [63:0] SENTINEL = 64'hdead_beef_0bad_f00d;

  // vector file layout
  localparam int V_GRID = 0;
  localparam int V_COEF = 256;
  localparam int V_NORTH_COEF = 260;
  localparam int V_BOUNDARY = 264;
  localparam int V_NORTH_EDGE = 265;
  localparam int V_SOUTH_EDGE = 266;
  localparam int V_NORTH_ROW = 267;
  localparam int V_SOUTH_ROW = 275;
  localparam int V_EXPECTED = 283;
  localparam int V_WORDS = 539;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic ctl_start = 1'b0;
  logic [2:0] ctl_pair = '0;
  logic ctl_halo_s = 1'b0;
  logic ctl_halo_n = 1'b0;
  logic ctl_tx_s = 1'b0;
  logic ctl_tx_n = 1'b0;
  logic ctl_release_s = 1'b0;
  logic ctl_release_n = 1'b0;
  logic ctl_abort = 1'b0;
  logic ctl_cfg = 1'b0;
  logic [3:0] ctl_cfg_sel = '0;
  logic [11:0] scan_in = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic halo_n_rx_valid = 1'b0;
  logic halo_n_rx_first = 1'b0;
  logic [15:0] halo_n_rx_data = '0;
  logic halo_s_rx_valid = 1'b0;
  logic halo_s_rx_first = 1'b0;
  logic [15:0] halo_s_rx_data = '0;

  wire stat_halo_s_ready;
  wire stat_halo_n_ready;
  wire out_valid;
  wire [63:0] out_data;
  wire [11:0] scan_out;
  wire halo_n_tx_valid;
  wire halo_n_tx_first;
  wire [15:0] halo_n_tx_data;
  wire halo_s_tx_valid;
  wire halo_s_tx_first;
  wire [15:0] halo_s_tx_data;

  katla_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .ctl_start(ctl_start),
    .ctl_pair(ctl_pair),
    .ctl_halo_s(ctl_halo_s),
    .ctl_halo_n(ctl_halo_n),
    .ctl_tx_s(ctl_tx_s),
    .ctl_tx_n(ctl_tx_n),
    .ctl_release_s(ctl_release_s),
    .ctl_release_n(ctl_release_n),
    .ctl_abort(ctl_abort),
    .ctl_cfg(ctl_cfg),
    .ctl_cfg_sel(ctl_cfg_sel),
    .stat_halo_s_ready(stat_halo_s_ready),
    .stat_halo_n_ready(stat_halo_n_ready),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .out_valid(out_valid),
    .out_data(out_data),
    .scan_out(scan_out),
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
    .halo_s_tx_data(halo_s_tx_data)
  );

  // run options
  string test_name = "random";
  string vector_path = "";
  real period_ns = 1.25;
  int seed = 1;
  logic [31:0] random_state = 32'h1234_5678;

  // number of the last rising edge
  int cycle = 0;
  int check_from = NEVER;
  int errors = 0;

  logic [63:0] vectors [0:V_WORDS];

  // case under test
  logic [63:0] drive_grid [0:255];
  logic [63:0] expected_grid [0:255];
  logic [63:0] north_words [0:7];
  logic [63:0] south_words [0:7];
  logic [63:0] config_words [0:10];
  bit north_fixed = 1'b0;
  bit south_fixed = 1'b0;
  bit check_results = 1'b1;

  // expected result words
  int result_arrival [$];
  int result_due [$];
  int result_word [$];
  logic [63:0] result_data [$];
  bit result_optional [$];
  int latency_max = -1;
  int latency_min = NEVER;
  int words_checked = 0;

  // expected transmit beats, lane 0 south and lane 1 north
  int beat_due [2][$];
  logic [16:0] beat_value [2][$];
  bit beat_optional [2][$];
  int beat_label [2][$];
  int tx_last_start [2];
  int beats_checked = 0;

  // neighbour beats to drive, {first, data}
  int send_edge [2][$];
  logic [16:0] send_value [2][$];
  int send_last [2];
  bit idle_data_set [2];
  logic [15:0] idle_data [2];

  // receiver flag reference
  bit rx_in_row [2];
  int rx_count [2];
  bit rx_ready [2];
  bit rx_fixed [2];
  int flag_settle [2];
  bit reset_previous = 1'b1;
  int flag_checks = 0;

  // reset and abort plan, in rising edges
  int reset_first = 1;
  int reset_end = 7;
  int abort_edge = NEVER;
  int stop_edge = NEVER;
  bit step_stopped = 1'b0;

  // sequencer state
  bit sampled_ready [2];
  int step_count = 0;

  // neighbour plan for the next step
  int neighbour_mode = 0;
  int north_delay = 0;
  int south_delay = 0;
  int gap_percent = 0;
  bit internal_link = 1'b0;
  bit junk_on_fixed = 1'b0;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // fields that the interface reads only with their strobe (ctl_pair with ctl_start, ctl_cfg_sel
  // with ctl_cfg) carry random values in every other cycle, from a generator of their own so
  // that the runs' other random choices stay as they were
  logic [31:0] dont_care_state = 32'h1d87_2b41;

  function automatic logic [31:0] dont_care();
    dont_care_state ^= dont_care_state << 13;
    dont_care_state ^= dont_care_state >> 17;
    dont_care_state ^= dont_care_state << 5;
    return dont_care_state;
  endfunction

  function automatic logic [63:0] random64();
    logic [63:0] value;
    value[63:32] = random32();
    value[31:0] = random32();
    return value;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR time %0t, edge %0d: %s", $realtime, cycle, message);
    end
  endtask

  // clock and watchdog
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // reset driver: low at edges reset_first to reset_end - 1
  always @(negedge clk) begin
    rst_n <= !((cycle + 1 >= reset_first) && (cycle + 1 < reset_end));
    if (cycle + 1 == reset_first && reset_first > 1) begin
      cancel_expected(reset_first, 1);
    end
  end

  function automatic bit in_reset_window(int edge_number);
    return edge_number >= reset_first && edge_number <= reset_end;
  endfunction

  // receiver reference at each rising edge
  task automatic update_receiver(input int lane, input logic valid, input logic first, input logic release_row);
    if (!rst_n || reset_previous) begin
      rx_in_row[lane] = 1'b0;
      rx_ready[lane] = 1'b0;
      rx_fixed[lane] = 1'b0;
      if (!rst_n) begin
        flag_settle[lane] = cycle + 1;
      end
      return;
    end
    if (valid) begin
      if (first) begin
        rx_in_row[lane] = 1'b1;
        rx_count[lane] = 1;
        rx_ready[lane] = 1'b0;
      end else if (rx_in_row[lane]) begin
        rx_count[lane]++;
        if (rx_count[lane] == 32) begin
          rx_ready[lane] = 1'b1;
          rx_in_row[lane] = 1'b0;
        end
      end
    end
    if (release_row) begin
      rx_ready[lane] = 1'b0;
      flag_settle[lane] = cycle + 1;
    end
    if (ctl_abort) begin
      rx_ready[lane] = 1'b0;
      rx_in_row[lane] = 1'b0;
      flag_settle[lane] = cycle + 1;
    end
    if (in_valid && ctl_cfg && ctl_cfg_sel == ((lane == NORTH) ? 4'd9 : 4'd10)) begin
      rx_fixed[lane] = in_data[32];
      flag_settle[lane] = cycle + 2;
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    update_receiver(SOUTH, halo_s_rx_valid, halo_s_rx_first, ctl_release_s);
    update_receiver(NORTH, halo_n_rx_valid, halo_n_rx_first, ctl_release_n);
    reset_previous = !rst_n;
  end

  // neighbour lanes
  task automatic queue_beat(input int lane, input int edge_number, input logic first, input logic [15:0] data);
    if (edge_number <= send_last[lane]) begin
      edge_number = send_last[lane] + 1;
    end
    send_edge[lane].push_back(edge_number);
    send_value[lane].push_back({first, data});
    send_last[lane] = edge_number;
  endtask

  function automatic logic [31:0] row_value(input logic [63:0] words [0:7], input int column);
    return column[0] ? words[column / 2][63:32] : words[column / 2][31:0];
  endfunction

  function automatic logic [15:0] row_half(input logic [63:0] words [0:7], input int half);
    logic [31:0] value;
    value = row_value(words, half / 2);
    return half[0] ? value[15:0] : value[31:16];
  endfunction

  // sends beats first_beat to last_beat of a row, gaps at random
  task automatic send_row(input int lane, input logic [63:0] words [0:7], input int start_edge,
                          input int first_beat, input int last_beat, input bit paced, input int gaps);
    int edge_number;
    logic [31:0] value;
    edge_number = start_edge;
    for (int beat = first_beat; beat <= last_beat; beat++) begin
      value = row_value(words, beat / 2);
      queue_beat(lane, edge_number, beat == 0, beat[0] ? value[15:0] : value[31:16]);
      edge_number = send_last[lane] + 1;
      if (paced && beat % 4 == 3) begin
        edge_number++;
      end
      if (gaps > 0 && random_below(100) < gaps) begin
        edge_number += 1 + random_below(3);
      end
    end
  endtask

  // the neighbour drops what it had queued, at the negedge before the edge now being driven
  task automatic flush_lanes();
    for (int lane = 0; lane < 2; lane++) begin
      send_edge[lane].delete();
      send_value[lane].delete();
      send_last[lane] = cycle + 1;
    end
  endtask

  task automatic send_junk(input int lane, input int start_edge, input int count, input bit with_first);
    logic [31:0] junk;
    for (int beat = 0; beat < count; beat++) begin
      junk = random32();
      queue_beat(lane, start_edge + beat, with_first && beat == 0, junk[15:0]);
    end
  endtask

  task automatic send_junk_row(input int lane, input int start_edge);
    logic [63:0] junk [0:7];
    for (int index = 0; index < 8; index++) begin
      junk[index] = random64();
    end
    send_row(lane, junk, start_edge, 0, 31, 1'b0, 20);
  endtask

  always @(negedge clk) begin
    drive_lane(SOUTH);
    drive_lane(NORTH);
  end

  task automatic drive_lane(input int lane);
    logic valid;
    logic first;
    logic [15:0] data;
    logic [31:0] junk;
    junk = random32();
    valid = 1'b0;
    first = junk[16];
    data = junk[15:0];
    while (send_edge[lane].size() > 0 && send_edge[lane][0] <= cycle) begin
      fail($sformatf("bench scheduled a lane %0d beat for edge %0d too late", lane, send_edge[lane][0]));
      void'(send_edge[lane].pop_front());
      void'(send_value[lane].pop_front());
    end
    if (send_edge[lane].size() > 0 && send_edge[lane][0] == cycle + 1) begin
      valid = 1'b1;
      first = send_value[lane][0][16];
      data = send_value[lane][0][15:0];
      void'(send_edge[lane].pop_front());
      void'(send_value[lane].pop_front());
    end
    if (!valid && idle_data_set[lane]) begin
      data = idle_data[lane];
    end
    if (lane == NORTH) begin
      halo_n_rx_valid <= valid;
      halo_n_rx_first <= first;
      halo_n_rx_data <= data;
    end else begin
      halo_s_rx_valid <= valid;
      halo_s_rx_first <= first;
      halo_s_rx_data <= data;
    end
  endtask

  // expectations
  task automatic expect_result(input int arrival, input int word);
    if (!check_results || in_reset_window(arrival)) begin
      return;
    end
    result_arrival.push_back(arrival);
    result_due.push_back(arrival + LATENCY);
    result_word.push_back(word);
    result_data.push_back(expected_grid[word]);
    result_optional.push_back(1'b0);
  endtask

  // spec: a word leaves two edges after its capture, one beat per edge behind the previous word
  task automatic expect_transmit(input int lane, input int arrival, input logic [63:0] word, input int word_index);
    int start;
    if (in_reset_window(arrival)) begin
      return;
    end
    start = arrival + 2;
    if (start < tx_last_start[lane] + 4) begin
      start = tx_last_start[lane] + 4;
    end
    tx_last_start[lane] = start;
    beat_due[lane].push_back(start);
    beat_value[lane].push_back({word_index == 0, word[31:16]});
    beat_due[lane].push_back(start + 1);
    beat_value[lane].push_back({1'b0, word[15:0]});
    beat_due[lane].push_back(start + 2);
    beat_value[lane].push_back({1'b0, word[63:48]});
    beat_due[lane].push_back(start + 3);
    beat_value[lane].push_back({1'b0, word[47:32]});
    for (int beat = 0; beat < 4; beat++) begin
      beat_optional[lane].push_back(1'b0);
      beat_label[lane].push_back(4 * word_index + beat);
    end
  endtask

  // after a reset or an abort at edge_number, outputs due within tolerance may still appear
  task automatic cancel_expected(input int edge_number, input int tolerance);
    for (int index = result_due.size() - 1; index >= 0; index--) begin
      if (result_due[index] >= edge_number + tolerance) begin
        result_arrival.delete(index);
        result_due.delete(index);
        result_word.delete(index);
        result_data.delete(index);
        result_optional.delete(index);
      end else if (result_due[index] >= edge_number) begin
        result_optional[index] = 1'b1;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = beat_due[lane].size() - 1; index >= 0; index--) begin
        if (beat_due[lane][index] >= edge_number + tolerance) begin
          beat_due[lane].delete(index);
          beat_value[lane].delete(index);
          beat_optional[lane].delete(index);
          beat_label[lane].delete(index);
        end else if (beat_due[lane][index] >= edge_number) begin
          beat_optional[lane][index] = 1'b1;
        end
      end
      tx_last_start[lane] = -100;
    end
  endtask

  // output checks after every rising edge
  always @(negedge clk) begin
    if (cycle >= check_from) begin
      check_results_port();
      check_transmitter(SOUTH, halo_s_tx_valid, halo_s_tx_first, halo_s_tx_data);
      check_transmitter(NORTH, halo_n_tx_valid, halo_n_tx_first, halo_n_tx_data);
      check_flag(SOUTH, stat_halo_s_ready);
      check_flag(NORTH, stat_halo_n_ready);
    end
  end

  task automatic check_results_port();
    int latency;
    while (result_due.size() > 0 && result_optional[0] && result_due[0] < cycle) begin
      pop_result();
    end
    if (out_valid) begin
      if (result_due.size() == 0) begin
        fail($sformatf("unexpected result word %h", out_data));
        return;
      end
      latency = cycle - result_arrival[0];
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (cycle != result_due[0]) begin
        fail($sformatf("result word %0d (row %0d word %0d) after %0d cycles, expected %0d", result_word[0],
                        result_word[0] / 8, result_word[0] % 8, latency, LATENCY));
      end
      if (out_data !== result_data[0]) begin
        fail($sformatf("result word %0d (row %0d word %0d): expected %h, got %h", result_word[0],
                        result_word[0] / 8, result_word[0] % 8, result_data[0], out_data));
      end
      words_checked++;
      pop_result();
    end else begin
      while (result_due.size() > 0 && !result_optional[0] && result_due[0] < cycle - LATE_MARGIN) begin
        fail($sformatf("result word %0d (row %0d word %0d) due at edge %0d missing, expected %h", result_word[0],
                        result_word[0] / 8, result_word[0] % 8, result_due[0], result_data[0]));
        pop_result();
      end
    end
  endtask

  task automatic pop_result();
    void'(result_arrival.pop_front());
    void'(result_due.pop_front());
    void'(result_word.pop_front());
    void'(result_data.pop_front());
    void'(result_optional.pop_front());
  endtask

  task automatic pop_beat(input int lane);
    void'(beat_due[lane].pop_front());
    void'(beat_value[lane].pop_front());
    void'(beat_optional[lane].pop_front());
    void'(beat_label[lane].pop_front());
  endtask

  task automatic check_transmitter(input int lane, input logic valid, input logic first, input logic [15:0] data);
    string name;
    string beat_name;
    name = (lane == NORTH) ? "north" : "south";
    while (beat_due[lane].size() > 0 && beat_due[lane][0] < cycle) begin
      if (!beat_optional[lane][0]) begin
        fail($sformatf("%s transmit beat due at edge %0d missing, expected first %b data %h", name,
                       beat_due[lane][0], beat_value[lane][0][16], beat_value[lane][0][15:0]));
      end
      pop_beat(lane);
    end
    beat_name = "";
    if (beat_due[lane].size() > 0) begin
      beat_name = $sformatf(" (row %0d word %0d beat %0d)", (lane == NORTH) ? 31 : 0, beat_label[lane][0] / 4,
                            beat_label[lane][0] % 4);
    end
    if (valid) begin
      if (beat_due[lane].size() > 0 && beat_due[lane][0] == cycle) begin
        if ({first, data} !== beat_value[lane][0]) begin
          fail($sformatf("%s transmit beat%s: expected first %b data %h, got first %b data %h", name, beat_name,
                         beat_value[lane][0][16], beat_value[lane][0][15:0], first, data));
        end
        beats_checked++;
        pop_beat(lane);
      end else begin
        fail($sformatf("unexpected %s transmit beat, first %b data %h%s", name, first, data,
                        (beat_due[lane].size() > 0) ? $sformatf(" (next beat due at edge %0d)", beat_due[lane][0]) : ""));
      end
    end else if (beat_due[lane].size() > 0 && beat_due[lane][0] == cycle) begin
      if (!beat_optional[lane][0]) begin
        fail($sformatf("%s transmit beat%s missing, expected first %b data %h", name, beat_name,
                       beat_value[lane][0][16], beat_value[lane][0][15:0]));
      end
      pop_beat(lane);
    end
  endtask

  task automatic check_flag(input int lane, input logic flag);
    logic expected;
    if (cycle <= flag_settle[lane]) begin
      return;
    end
    expected = rx_fixed[lane] || rx_ready[lane];
    flag_checks++;
    if (flag !== expected) begin
      fail($sformatf("stat_halo_%s_ready is %b, expected %b (fixed %b, row complete %b, beats in row %0d)",
                      (lane == NORTH) ? "n" : "s", flag, expected, rx_fixed[lane], rx_ready[lane],
                      rx_in_row[lane] ? rx_count[lane] : 0));
    end
  endtask

  // control word
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic idle_word();
    in_valid = 1'b0;
    in_data = random64();
    ctl_start = 1'b0;
    ctl_halo_s = 1'b0;
    ctl_halo_n = 1'b0;
    ctl_tx_s = 1'b0;
    ctl_tx_n = 1'b0;
    ctl_release_s = 1'b0;
    ctl_release_n = 1'b0;
    ctl_abort = 1'b0;
    ctl_cfg = 1'b0;
    {ctl_cfg_sel, ctl_pair} = 7'(dont_care());
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      idle_word();
      tick();
    end
  endtask

  task automatic idle_until(input int edge_number);
    while (cycle + 1 < edge_number) begin
      idle_word();
      tick();
    end
  endtask

  // the abort word replaces the slot at abort_edge, and the sequencer stops
  task automatic check_halt(output bit halt);
    halt = step_stopped;
    if (halt) begin
      return;
    end
    if (cycle + 1 == abort_edge) begin
      idle_word();
      ctl_abort = 1'b1;
      cancel_expected(abort_edge, 2);
      tick();
      idle_word();
      abort_edge = NEVER;
      halt = 1'b1;
    end else if (cycle + 1 > stop_edge) begin
      halt = 1'b1;
    end
    step_stopped = halt;
  endtask

  // the sequencer registers the flags at the edge that starts the period before the word it
  // would start, so the value seen at that slot-0 drive is the one it decides on
  task automatic sample_flags();
    sampled_ready[SOUTH] = stat_halo_s_ready;
    sampled_ready[NORTH] = stat_halo_n_ready;
  endtask

  task automatic idle_period();
    bit halt;
    for (int slot = 0; slot < 5; slot++) begin
      check_halt(halt);
      if (halt) begin
        return;
      end
      idle_word();
      if (slot == 0) begin
        sample_flags();
      end
      tick();
    end
  endtask

  function automatic int grid_word(input int row, input int pair);
    return 8 * row + pair;
  endfunction

  // one column pair; transmit 1 sends row 0 word p south, 2 sends row 31 words 2p and 2p+1 north
  task automatic column_pair(input int strip, input int pair, input int transmit, input bit release_s,
                             input bit release_n);
    bit halt;
    for (int slot = 0; slot < 5; slot++) begin
      check_halt(halt);
      if (halt) begin
        return;
      end
      idle_word();
      case (slot)
        0: begin
          ctl_start = 1'b1;
          ctl_pair = 3'(pair);
          sample_flags();
          if (strip == 0) begin
            ctl_halo_s = 1'b1;
          end else begin
            in_valid = 1'b1;
            in_data = drive_grid[grid_word(2 * strip - 1, pair)];
          end
        end
        1: begin
          in_valid = 1'b1;
          in_data = drive_grid[grid_word(2 * strip, pair)];
          expect_result(cycle + 1, grid_word(2 * strip, pair));
        end
        2: begin
          in_valid = 1'b1;
          in_data = drive_grid[grid_word(2 * strip + 1, pair)];
          expect_result(cycle + 1, grid_word(2 * strip + 1, pair));
        end
        3: begin
          if (strip == 15) begin
            ctl_halo_n = 1'b1;
            if (transmit == 2) begin
              ctl_tx_n = 1'b1;
              in_valid = 1'b1;
              in_data = drive_grid[grid_word(31, 2 * pair)];
              expect_transmit(NORTH, cycle + 1, in_data, 2 * pair);
            end
          end else begin
            in_valid = 1'b1;
            in_data = drive_grid[grid_word(2 * strip + 2, pair)];
          end
        end
        default: begin
          if (transmit == 1) begin
            ctl_tx_s = 1'b1;
            in_valid = 1'b1;
            in_data = drive_grid[grid_word(0, pair)];
            expect_transmit(SOUTH, cycle + 1, in_data, pair);
          end else if (transmit == 2) begin
            ctl_tx_n = 1'b1;
            in_valid = 1'b1;
            in_data = drive_grid[grid_word(31, 2 * pair + 1)];
            expect_transmit(NORTH, cycle + 1, in_data, 2 * pair + 1);
          end
          ctl_release_s = release_s;
          ctl_release_n = release_n;
        end
      endcase
      tick();
    end
  endtask

  task automatic wait_for_row(input int lane);
    int periods;
    periods = 0;
    while (!sampled_ready[lane] && !step_stopped) begin
      if (periods == MAX_WAIT_PERIODS) begin
        fail($sformatf("sequencer waited %0d periods for the %s row", periods, (lane == NORTH) ? "north" : "south"));
        step_stopped = 1'b1;
        return;
      end
      idle_period();
      periods++;
    end
  endtask

  // one step of the standard microprogram: strips 1 to 15, then 0, then the drain
  task automatic run_step();
    int strip;
    int word;
    step_stopped = 1'b0;
    for (int position = 0; position < 16; position++) begin
      strip = (position + 1) % 16;
      neighbour_hook(position, cycle + 1);
      for (int half = 0; half < 2; half++) begin
        word = 2 * position + half;
        if (word == 28) begin
          wait_for_row(NORTH);
        end
        if (word == 30) begin
          wait_for_row(SOUTH);
        end
        for (int pair = 4 * half; pair < 4 * half + 4; pair++) begin
          column_pair(strip, pair, (strip == 13) ? 1 : ((strip == 15 && half == 0) ? 2 : 0),
                      strip == 0 && pair == 7, strip == 15 && pair == 7);
          if (step_stopped) begin
            return;
          end
        end
      end
    end
    for (int period = 0; period < 4; period++) begin
      idle_period();
    end
    if (!step_stopped) begin
      step_count++;
    end
  endtask

  // neighbour models: the north neighbour sends its row 0 during its strip 13, the south one
  // its row 31 from its strip 15, both in step with this tile unless delayed
  task automatic neighbour_hook(input int position, input int start_edge);
    int link;
    link = internal_link ? 1 : 3;
    case (neighbour_mode)
      1: halo_restart_hook(position, start_edge);
      2: reset_long_hook(position, start_edge);
      default: begin
        if (position == 12 && !north_fixed) begin
          send_row(NORTH, north_words, start_edge + 6 + link + north_delay, 0, 31, 1'b1, gap_percent);
        end
        if (position == 14 && !south_fixed) begin
          send_row(SOUTH, south_words, start_edge + 5 + link + south_delay, 0, 31, 1'b0, gap_percent);
        end
      end
    endcase
    if (junk_on_fixed) begin
      if (north_fixed && (position == 0 || position == 12 || position == 14)) begin
        send_junk_row(NORTH, start_edge + 3 + random_below(20));
      end
      if (south_fixed && (position == 0 || position == 14 || position == 15)) begin
        send_junk_row(SOUTH, start_edge + 3 + random_below(20));
      end
    end
  endtask

  // partial rows, a complete junk row, stray beats, then the real rows late
  task automatic halo_restart_hook(input int position, input int start_edge);
    int last;
    if (step_count % 2 == 0) begin
      if (position == 12) begin
        send_junk(NORTH, start_edge + 2, 3, 1'b0);
        send_junk(NORTH, send_last[NORTH] + 2, 7, 1'b1);
        send_junk(NORTH, send_last[NORTH] + 3, 32, 1'b1);
        send_junk(NORTH, send_last[NORTH] + 2, 4, 1'b0);
        send_junk(NORTH, send_last[NORTH] + 2, 11, 1'b1);
      end
      if (position == 13) begin
        send_row(NORTH, north_words, start_edge + 30, 0, 31, 1'b0, 30);
        last = send_last[NORTH];
        send_junk(NORTH, last + 1, 3, 1'b0);
        send_junk(NORTH, last + 20, 6, 1'b0);
      end
      if (position == 14) begin
        send_junk(SOUTH, start_edge + 8, 21, 1'b1);
        send_row(SOUTH, south_words, send_last[SOUTH] + 1, 0, 31, 1'b0, 40);
      end
    end else begin
      if (position == 11) begin
        send_junk(SOUTH, start_edge + 5, 32, 1'b1);
        send_junk(SOUTH, send_last[SOUTH] + 4, 2, 1'b0);
      end
      if (position == 12) begin
        send_junk(NORTH, start_edge + 5, 13, 1'b1);
        send_row(NORTH, north_words, send_last[NORTH] + 2, 0, 31, 1'b1, 0);
      end
      if (position == 14) begin
        send_junk(SOUTH, start_edge + 2, 1, 1'b1);
        send_row(SOUTH, south_words, start_edge + 6, 0, 31, 1'b0, 0);
      end
      if (position == 15) begin
        send_junk(SOUTH, start_edge + 4, 9, 1'b0);
      end
    end
  endtask

  // the step is cut by a long reset during position 14: a whole junk row arrives in reset on the
  // north lane, and the south row starts in reset and ends after it
  task automatic reset_long_hook(input int position, input int start_edge);
    if (position == 12) begin
      send_row(NORTH, north_words, start_edge + 9, 0, 31, 1'b1, 0);
    end
    if (position == 14) begin
      send_junk(NORTH, reset_first + 2, 32, 1'b1);
      send_junk(SOUTH, reset_first + 2, 20, 1'b1);
      send_junk(SOUTH, reset_end + 1, 12, 1'b0);
    end
  endtask

  // configuration words, with ignored selects and strobes without in_valid when junk is set
  task automatic configure(input bit junk);
    for (int select = 0; select < 11; select++) begin
      idle_word();
      in_valid = 1'b1;
      ctl_cfg = 1'b1;
      ctl_cfg_sel = 4'(select);
      in_data = config_words[select];
      tick();
    end
    if (junk) begin
      for (int select = 11; select < 16; select++) begin
        idle_word();
        in_valid = 1'b1;
        ctl_cfg = 1'b1;
        ctl_cfg_sel = 4'(select);
        in_data = random64();
        tick();
      end
      for (int select = 0; select < 11; select++) begin
        idle_word();
        ctl_cfg = 1'b1;
        ctl_cfg_sel = 4'(select);
        in_data = random64();
        tick();
      end
    end
    idle_word();
  endtask

  // case set-up
  function automatic string edge_name(input bit fixed);
    string name;
    name = fixed ? "fixed" : "linked";
    return name;
  endfunction

  task automatic load_vectors(input string name);
    string path;
    path = (vector_path != "") ? vector_path : {"tb/vectors/tile_", name, ".hex"};
    for (int index = 0; index <= V_WORDS; index++) begin
      vectors[index] = SENTINEL;
    end
    $readmemh(path, vectors);
    if (vectors[V_WORDS - 1] === SENTINEL || vectors[V_WORDS] !== SENTINEL) begin
      fail($sformatf("%s does not hold %0d words", path, V_WORDS));
      finish_run();
    end
    for (int index = 0; index < 256; index++) begin
      drive_grid[index] = vectors[V_GRID + index];
      expected_grid[index] = vectors[V_EXPECTED + index];
    end
    for (int index = 0; index < 4; index++) begin
      config_words[index] = vectors[V_COEF + index];
      config_words[4 + index] = vectors[V_NORTH_COEF + index];
    end
    config_words[8] = vectors[V_BOUNDARY];
    config_words[9] = vectors[V_NORTH_EDGE];
    config_words[10] = vectors[V_SOUTH_EDGE];
    for (int index = 0; index < 8; index++) begin
      north_words[index] = vectors[V_NORTH_ROW + index];
      south_words[index] = vectors[V_SOUTH_ROW + index];
    end
    north_fixed = vectors[V_NORTH_EDGE][32];
    south_fixed = vectors[V_SOUTH_EDGE][32];
    check_results = 1'b1;
    $display("case %s: north %s, south %s", path, edge_name(north_fixed), edge_name(south_fixed));
  endtask

  function automatic logic [31:0] biased_value();
    logic [31:0] value;
    value = random32();
    value[31] = random_below(100) < 85;
    return value;
  endfunction

  // after a reset every coefficient and boundary is +0 and both edges are linked, so each
  // result is a zero that is negative only when all five operands are negative
  task automatic make_zero_case();
    logic sign [-1:32][-1:16];
    logic negative;
    logic [31:0] value;
    for (int index = 0; index < 256; index++) begin
      drive_grid[index] = {biased_value(), biased_value()};
    end
    for (int index = 0; index < 8; index++) begin
      north_words[index] = {biased_value(), biased_value()};
      south_words[index] = {biased_value(), biased_value()};
    end
    for (int row = -1; row <= 32; row++) begin
      for (int column = -1; column <= 16; column++) begin
        if (column < 0 || column > 15) begin
          sign[row][column] = 1'b0;
        end else if (row < 0) begin
          value = row_value(south_words, column);
          sign[row][column] = value[31];
        end else if (row > 31) begin
          value = row_value(north_words, column);
          sign[row][column] = value[31];
        end else begin
          sign[row][column] = column[0] ? drive_grid[grid_word(row, column / 2)][63] :
                                          drive_grid[grid_word(row, column / 2)][31];
        end
      end
    end
    for (int row = 0; row < 32; row++) begin
      for (int column = 0; column < 16; column++) begin
        negative = sign[row - 1][column] && sign[row][column] && sign[row][column - 1] &&
                   sign[row + 1][column] && sign[row][column + 1];
        if (column[0]) begin
          expected_grid[grid_word(row, column / 2)][63:32] = {negative, 31'd0};
        end else begin
          expected_grid[grid_word(row, column / 2)][31:0] = {negative, 31'd0};
        end
      end
    end
    north_fixed = 1'b0;
    south_fixed = 1'b0;
    check_results = 1'b1;
  endtask

  task automatic default_neighbours();
    neighbour_mode = 0;
    north_delay = 0;
    south_delay = 0;
    gap_percent = 0;
    internal_link = 1'b0;
  endtask

  task automatic random_neighbours();
    neighbour_mode = 0;
    north_delay = (random_below(2) == 0) ? random_below(40) : 60 + random_below(60);
    south_delay = random_below(40);
    gap_percent = random_below(30);
    internal_link = random_below(2) == 1;
  endtask

  // reset for length edges from start_edge; the stream runs on through the reset, and the edge
  // at which rst_n is first sampled high is kept idle
  task automatic plan_reset(input int start_edge, input int length);
    reset_first = start_edge;
    reset_end = start_edge + length;
    stop_edge = reset_end - 1;
  endtask

  task automatic finish_reset();
    idle_until(reset_end + 1);
    stop_edge = NEVER;
    step_stopped = 1'b0;
  endtask

  task automatic finish_run();
    if (result_due.size() > 0 || beat_due[SOUTH].size() > 0 || beat_due[NORTH].size() > 0) begin
      fail($sformatf("%0d result words and %0d transmit beats never arrived", result_due.size(),
                      beat_due[SOUTH].size() + beat_due[NORTH].size()));
    end
    if (words_checked == 0) begin
      fail("no result word was checked");
    end
    $display("%0d steps, %0d result words, %0d transmit beats, %0d flag samples checked, latency %0d to %0d",
             step_count, words_checked, beats_checked, flag_checks, latency_min, latency_max);
    if (latency_max >= 0) begin
      $display("FIGURE tile_latency_cycles %0d", latency_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // tests
  task automatic test_vectors(input string name, input int steps);
    load_vectors(name);
    junk_on_fixed = 1'b1;
    configure(1'b1);
    idle(5);
    default_neighbours();
    run_step();
    for (int step = 1; step < steps; step++) begin
      random_neighbours();
      run_step();
    end
  endtask

  task automatic test_reset_mid();
    int start;
    load_vectors("random");
    configure(1'b0);
    idle(5);
    default_neighbours();
    start = cycle + 1;
    plan_reset(start + 12 * 40 + random_below(110), 4);
    $display("reset from edge %0d to %0d", reset_first, reset_end - 1);
    run_step();
    finish_reset();
    make_zero_case();
    run_step();
    load_vectors("random");
    configure(1'b0);
    idle(5);
    run_step();
  endtask

  task automatic test_reset_long();
    int start;
    load_vectors("random");
    configure(1'b0);
    idle(5);
    default_neighbours();
    neighbour_mode = 2;
    start = cycle + 1;
    plan_reset(start + 14 * 40 + 17, 40);
    $display("reset from edge %0d to %0d", reset_first, reset_end - 1);
    run_step();
    finish_reset();
    neighbour_mode = 0;
    configure(1'b0);
    idle(5);
    run_step();
  endtask

  task automatic test_halo_restart();
    load_vectors("random");
    configure(1'b0);
    idle(5);
    default_neighbours();
    neighbour_mode = 1;
    run_step();
    run_step();
  endtask

  task automatic test_abort();
    int start;
    load_vectors("random");
    configure(1'b0);
    idle(5);
    default_neighbours();

    // abort in strip 15 with the north row held, row 31 going out and the south row arriving
    start = cycle + 1;
    abort_edge = start + 14 * 40 + 9 + random_below(12);
    run_step();
    idle(20 + random_below(5));
    run_step();

    // abort in strip 13 with row 0 going out and the north row half received
    start = cycle + 1;
    abort_edge = start + 12 * 40 + 15 + random_below(30);
    run_step();
    idle(25);
    random_neighbours();
    run_step();
  endtask

  // a reset or an abort at each beat of a row on both lanes; the rest of the row must be
  // dropped, and the next row, sent at once after every other reset, must complete exactly
  // at its 32nd beat
  task automatic test_halo_cut();
    int start;
    load_vectors("random");
    for (int beat = 0; beat < 64; beat++) begin
      start = cycle + 3;
      send_row(SOUTH, south_words, start, 0, 31, 1'b0, 0);
      send_row(NORTH, north_words, start, 0, 31, 1'b0, 10);
      if (beat < 32) begin
        plan_reset(start + beat, 4);
        if (beat % 2 == 1) begin
          idle_until(reset_end);
          flush_lanes();
          send_row(SOUTH, south_words, reset_end + 1, 0, 31, 1'b0, 0);
          send_row(NORTH, north_words, reset_end + 1, 0, 31, 1'b0, 0);
        end
        finish_reset();
      end else begin
        idle_until(start + beat - 32);
        ctl_abort = 1'b1;
        tick();
        idle_word();
      end
      idle_until(((send_last[NORTH] > send_last[SOUTH]) ? send_last[NORTH] : send_last[SOUTH]) + 3);
      start = cycle + 3;
      send_row(SOUTH, south_words, start, 0, 31, 1'b0, 10);
      send_row(NORTH, north_words, start, 0, 31, 1'b0, 0);
      idle_until(((send_last[NORTH] > send_last[SOUTH]) ? send_last[NORTH] : send_last[SOUTH]) + 3);
      if (beat % 2 == 1) begin
        ctl_release_s = 1'b1;
        ctl_release_n = 1'b1;
        tick();
        idle_word();
      end
      idle(3);
    end
    configure(1'b0);
    idle(5);
    default_neighbours();
    run_step();
    idle(LATENCY + 5);
    test_partial_rows();
  endtask

  // positive normal values that h() keeps exactly
  function automatic logic [31:0] exact_value();
    logic [31:0] value;
    value = random32();
    value[31] = 1'b0;
    value[30:23] = 8'(113 + random_below(31));
    value[12:0] = 13'd0;
    return value;
  endfunction

  // a receiver that has taken the first beats of a row holds those halves of the new row and
  // the rest of the last complete one
  function automatic logic [31:0] partial_value(input logic [63:0] complete [0:7], input logic [63:0] partial [0:7],
                                                input int beats, input int column);
    logic [15:0] high;
    logic [15:0] low;
    high = (2 * column < beats) ? row_half(partial, 2 * column) : row_half(complete, 2 * column);
    low = (2 * column + 1 < beats) ? row_half(partial, 2 * column + 1) : row_half(complete, 2 * column + 1);
    return {high, low};
  endfunction

  // one pair that takes row -1 in slot 0 and row 32 in slot 3, rows 0 and 1 from the stream
  task automatic halo_pair(input int pair);
    for (int slot = 0; slot < 5; slot++) begin
      idle_word();
      case (slot)
        0: begin
          ctl_start = 1'b1;
          ctl_pair = 3'(pair);
          ctl_halo_s = 1'b1;
        end
        1: begin
          in_valid = 1'b1;
          in_data = drive_grid[grid_word(0, pair)];
          expect_result(cycle + 1, grid_word(0, pair));
        end
        2: begin
          in_valid = 1'b1;
          in_data = drive_grid[grid_word(1, pair)];
          expect_result(cycle + 1, grid_word(1, pair));
        end
        3: begin
          ctl_halo_n = 1'b1;
        end
        default: begin
        end
      endcase
      tick();
    end
  endtask

  // rows read while both receivers wait in a gap after each beat count of a new row. During gaps
  // the lane carries the held half with its sign or its last FP16 bit flipped, so a half written
  // outside its own beat shows. Only cS of row 0 and cN of row 1 are 1.0, so every result is the
  // halo operand itself.
  task automatic test_partial_rows();
    logic [63:0] complete_south [0:7];
    logic [63:0] complete_north [0:7];
    logic [63:0] partial_south [0:7];
    logic [63:0] partial_north [0:7];
    for (int select = 0; select < 11; select++) begin
      config_words[select] = 64'd0;
    end
    config_words[0] = {16'h3c00, 48'd0};
    config_words[1] = {16'h3c00, 48'd0};
    config_words[6] = 64'h3c00;
    config_words[7] = 64'h3c00;
    north_fixed = 1'b0;
    south_fixed = 1'b0;
    configure(1'b0);
    idle(5);

    for (int beats = 1; beats < 32; beats++) begin
      for (int index = 0; index < 8; index++) begin
        complete_south[index] = {exact_value(), exact_value()};
        complete_north[index] = {exact_value(), exact_value()};
        partial_south[index] = {exact_value(), exact_value()};
        partial_north[index] = {exact_value(), exact_value()};
        drive_grid[grid_word(0, index)] = {exact_value(), exact_value()};
        drive_grid[grid_word(1, index)] = {exact_value(), exact_value()};
      end
      idle_data[SOUTH] = row_half(complete_south, beats) ^ (beats[0] ? 16'h2000 : 16'h8000);
      idle_data[NORTH] = row_half(complete_north, beats) ^ (beats[0] ? 16'h2000 : 16'h8000);
      idle_data_set[SOUTH] = 1'b1;
      idle_data_set[NORTH] = 1'b1;
      send_row(SOUTH, complete_south, cycle + 3, 0, 31, 1'b0, 20);
      send_row(NORTH, complete_north, cycle + 3, 0, 31, 1'b0, 20);
      send_row(SOUTH, partial_south, send_last[SOUTH] + 2, 0, beats - 1, 1'b0, 20);
      send_row(NORTH, partial_north, send_last[NORTH] + 2, 0, beats - 1, 1'b0, 20);
      for (int pair = 0; pair < 8; pair++) begin
        expected_grid[grid_word(0, pair)] = {partial_value(complete_south, partial_south, beats, 2 * pair + 1),
                                             partial_value(complete_south, partial_south, beats, 2 * pair)};
        expected_grid[grid_word(1, pair)] = {partial_value(complete_north, partial_north, beats, 2 * pair + 1),
                                             partial_value(complete_north, partial_north, beats, 2 * pair)};
      end
      idle_until(((send_last[NORTH] > send_last[SOUTH]) ? send_last[NORTH] : send_last[SOUTH]) + 3);
      for (int pair = 0; pair < 8; pair++) begin
        halo_pair(pair);
      end
      idle(LATENCY + 5);
    end
    idle_data_set[SOUTH] = 1'b0;
    idle_data_set[NORTH] = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int lane = 0; lane < 2; lane++) begin
      tx_last_start[lane] = -100;
      send_last[lane] = 0;
      rx_in_row[lane] = 1'b0;
      rx_count[lane] = 0;
      rx_ready[lane] = 1'b0;
      rx_fixed[lane] = 1'b0;
      flag_settle[lane] = 0;
      sampled_ready[lane] = 1'b0;
      idle_data_set[lane] = 1'b0;
      idle_data[lane] = 16'd0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vector_path));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ seed;
    repeat (4) void'(random32());
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // reset at power-up; outputs are judged once the reset has acted
    idle_word();
    @(negedge clk);
    check_from = reset_first + 2;
    finish_reset();

    case (test_name)
      "random": test_vectors("random", 2);
      "fixed": test_vectors("fixed", 2);
      "special": test_vectors("special", 2);
      "adder": test_vectors("adder", 2);
      "reset_mid": test_reset_mid();
      "reset_long": test_reset_long();
      "halo_restart": test_halo_restart();
      "abort": test_abort();
      "halo_cut": test_halo_cut();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    idle(LATENCY + LATE_MARGIN + 10);
    finish_run();
  end

endmodule
