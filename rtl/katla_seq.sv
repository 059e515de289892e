module katla_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        uprog_write,
  input  logic [4:0]  uprog_address,
  input  logic [12:0] uprog_data,

  input  logic        run_start,
  input  logic [15:0] run_steps,
  input  logic        abort_request,
  input  logic        bist_active,
  output logic        run_active,
  output logic        run_done,
  output logic [15:0] steps_done,
  output logic        waiting_south,
  output logic        waiting_north,
  output logic        current_bank,

  input  logic [7:0]  halo_s_ready,
  input  logic [7:0]  halo_n_ready,

  output logic        kill,
  output logic        read_valid,
  output logic [1:0]  read_phase,
  output logic [7:0]  read_address,
  output logic        read_bank,
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic        write_bank,

  output logic        ctl_start,
  output logic [2:0]  ctl_pair,
  output logic        ctl_halo_s,
  output logic        ctl_halo_n,
  output logic        ctl_tx_s,
  output logic        ctl_tx_n,
  output logic        ctl_release_s,
  output logic        ctl_release_n,
  output logic        ctl_abort
);

  localparam logic [1:0] PHASE_PAIR = 2'd0;
  localparam logic [1:0] PHASE_WAIT = 2'd1;
  localparam logic [1:0] PHASE_DRAIN = 2'd2;
  localparam logic [1:0] PHASE_LEAD = 2'd3;

  localparam int WRITE_STAGES = 20;
  localparam int CONTROL_STAGES = 4;

  // a word that re-reads row 31 starts at least this many edges after the last re-read, when
  // every north transmitter has sent the earlier words
  localparam int NORTH_TX_CLEAR = 16;

  // microprogram word fields
  localparam int F_SOUTH_HALO = 4;
  localparam int F_NORTH_HALO = 5;
  localparam int F_WAIT_SOUTH = 8;
  localparam int F_WAIT_NORTH = 9;
  localparam int F_RELEASE_SOUTH = 10;
  localparam int F_RELEASE_NORTH = 11;
  localparam int F_LAST = 12;

  function automatic logic [12:0] standard_word(input int index);
    logic [12:0] word;
    word = '0;
    if (index < 24) begin
      word[3:0] = 4'(index / 2 + 1);
    end else if (index < 26) begin
      word[3:0] = 4'd13;
      word[7:6] = 2'd1;
    end else if (index < 28) begin
      word[3:0] = 4'd14;
    end else if (index == 28) begin
      word[3:0] = 4'd15;
      word[F_NORTH_HALO] = 1'b1;
      word[7:6] = 2'd2;
      word[F_WAIT_NORTH] = 1'b1;
    end else if (index == 29) begin
      word[3:0] = 4'd15;
      word[F_NORTH_HALO] = 1'b1;
      word[F_RELEASE_NORTH] = 1'b1;
    end else if (index == 30) begin
      word[F_SOUTH_HALO] = 1'b1;
      word[F_WAIT_SOUTH] = 1'b1;
    end else begin
      word[F_SOUTH_HALO] = 1'b1;
      word[F_RELEASE_SOUTH] = 1'b1;
      word[F_LAST] = 1'b1;
    end
    return word;
  endfunction

  logic [12:0] uprog [0:31];

  logic        active_q;
  logic [1:0]  phase_q;
  logic [2:0]  slot_q;
  logic [1:0]  pair_q;
  logic [4:0]  word_q;
  logic [1:0]  drain_q;
  logic [12:0] uword_q;
  logic [4:0]  following_q;
  logic [12:0] uword_following_q;
  logic [15:0] steps_q;
  logic [15:0] target_q;
  logic        bank_q;
  logic [4:0]  north_tx_count_q;

  logic        active_next;
  logic [1:0]  phase_next;
  logic [2:0]  slot_next;
  logic [1:0]  pair_next;
  logic [4:0]  word_next;
  logic [1:0]  drain_next;
  logic [12:0] uword_next;
  logic [15:0] steps_next;
  logic        bank_next;

  logic        south_ready;
  logic        north_ready;
  logic        period_end;
  logic        word_end;
  logic        last_word;
  logic        step_end;
  logic        lead_end;
  logic        lead_out;
  logic        north_tx_busy;
  logic        entered_north_tx;
  logic        current_north_tx;
  logic [15:0] steps_incremented;
  logic        run_end;
  logic        enter_word;
  logic [12:0] entered_word;
  logic        entered_blocked;
  logic        current_blocked;
  logic [4:0]  following_index;

  logic        request_valid;
  logic [7:0]  request_address;
  logic        request_write_back;
  logic [10:0] request_control;
  logic        in_pair;
  logic        in_lead;
  logic [2:0]  pair_index;
  logic [3:0]  strip;
  logic        south_halo;
  logic        north_halo;
  logic        tx_south;
  logic        tx_north;

  logic        read_write_back;
  logic [10:0] read_control;
  logic [CONTROL_STAGES-1:0][10:0] control_delay;
  logic        write_valid_delay [0:WRITE_STAGES-1];
  logic [WRITE_STAGES-1:0][8:0]  write_tag_delay;

  // microprogram, one clock gate per word
  for (genvar w = 0; w < 32; w++) begin : g_word
    logic        word_load;
    logic        word_clock;
    logic [12:0] stored;

    assign word_load = !rst_n || (uprog_write && uprog_address == 5'(w));

    katla_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (!rst_n) begin
        stored <= standard_word(w);
      end else begin
        stored <= uprog_data;
      end
    end

    assign uprog[w] = stored;
  end

  // next word, fetched ahead
  assign following_index = (!active_q || phase_q == PHASE_DRAIN || uword_q[F_LAST] || word_q == 5'd31) ? 5'd0 : word_q + 5'd1;

  always_ff @(posedge clk) begin
    following_q <= following_index;
    uword_following_q <= uprog[following_index];
  end

  // counters
  assign south_ready = &halo_s_ready;
  assign north_ready = &halo_n_ready;
  assign kill = active_q && (abort_request || bist_active);

  assign north_tx_busy = north_tx_count_q != 5'd0;

  // a period ends only while the run is active, so that a kill in the last slot of a word or of
  // the drain is not followed by the next word
  assign period_end = active_q && slot_q == 3'd4;
  assign word_end = period_end && phase_q == PHASE_PAIR && pair_q == 2'd3;
  assign lead_end = period_end && phase_q == PHASE_LEAD;
  assign last_word = uword_q[F_LAST] || word_q == 5'd31;
  assign step_end = period_end && phase_q == PHASE_DRAIN && drain_q == 2'd3;
  assign steps_incremented = steps_q + 16'd1;
  assign run_end = step_end && steps_incremented == target_q;
  assign entered_word = uword_following_q;
  assign entered_north_tx = entered_word[F_NORTH_HALO] && entered_word[7:6] == 2'd2;
  assign current_north_tx = uword_q[F_NORTH_HALO] && uword_q[7:6] == 2'd2;
  assign entered_blocked = (entered_word[F_WAIT_SOUTH] && !south_ready) || (entered_word[F_WAIT_NORTH] && !north_ready)
                        || (entered_north_tx && north_tx_busy);
  assign current_blocked = (uword_q[F_WAIT_SOUTH] && !south_ready) || (uword_q[F_WAIT_NORTH] && !north_ready)
                        || (current_north_tx && north_tx_busy);

  // The tiles take the east operand of pair 3 from pair 4 five cycles later, and the west operand
  // of pair 4 from pair 3 five cycles earlier. When pair 4 of the strip does not follow pair 3
  // directly, a lead period reads the missing neighbour pair: pair 4 after an even word, pair 3
  // before the odd word that comes after it.
  assign lead_out = word_end && !word_q[0]
                 && (last_word || entered_word[3:0] != uword_q[3:0] || entered_blocked);
  assign enter_word = (!active_q && run_start) || (word_end && !last_word && !lead_out)
                   || (lead_end && !word_q[0] && !last_word) || (step_end && !run_end);

  always_comb begin
    active_next = active_q;
    phase_next = phase_q;
    slot_next = slot_q + 3'd1;
    pair_next = pair_q;
    word_next = word_q;
    drain_next = drain_q;
    uword_next = uword_q;
    steps_next = steps_q;
    bank_next = bank_q;
    if (!active_q) begin
      slot_next = 3'd0;
      pair_next = 2'd0;
      if (run_start) begin
        steps_next = 16'd0;
      end
    end else if (period_end) begin
      slot_next = 3'd0;
      if (phase_q == PHASE_PAIR) begin
        pair_next = pair_q + 2'd1;
      end
      if (phase_q == PHASE_WAIT && !current_blocked) begin
        phase_next = word_q[0] ? PHASE_LEAD : PHASE_PAIR;
      end
      if (phase_q == PHASE_LEAD && word_q[0]) begin
        phase_next = PHASE_PAIR;
      end
      if (lead_out) begin
        phase_next = PHASE_LEAD;
      end
      if ((word_end && last_word && !lead_out) || (lead_end && !word_q[0] && last_word)) begin
        phase_next = PHASE_DRAIN;
        drain_next = 2'd0;
      end
      if (phase_q == PHASE_DRAIN) begin
        drain_next = drain_q + 2'd1;
      end
      if (step_end) begin
        steps_next = steps_incremented;
        bank_next = !bank_q;
      end
      if (run_end) begin
        active_next = 1'b0;
      end
    end
    if (enter_word) begin
      active_next = 1'b1;
      phase_next = entered_blocked ? PHASE_WAIT : (lead_end ? PHASE_LEAD : PHASE_PAIR);
      slot_next = 3'd0;
      pair_next = 2'd0;
      word_next = following_q;
      uword_next = entered_word;
    end
    if (kill) begin
      active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      phase_q <= PHASE_PAIR;
      slot_q <= '0;
      pair_q <= '0;
      word_q <= '0;
      drain_q <= '0;
      uword_q <= '0;
      steps_q <= '0;
      bank_q <= 1'b0;
      north_tx_count_q <= '0;
      run_done <= 1'b0;
    end else begin
      active_q <= active_next;
      phase_q <= phase_next;
      slot_q <= slot_next;
      pair_q <= pair_next;
      word_q <= word_next;
      drain_q <= drain_next;
      uword_q <= uword_next;
      steps_q <= steps_next;
      bank_q <= bank_next;
      north_tx_count_q <= request_control[7] ? 5'(NORTH_TX_CLEAR) : north_tx_count_q - 5'(north_tx_busy);
      run_done <= active_q && run_end && !kill;
    end
  end

  always_ff @(posedge clk) begin
    if (run_start && !active_q) begin
      target_q <= run_steps;
    end
  end

  // request for the next slot
  assign in_pair = active_next && phase_next == PHASE_PAIR;
  assign in_lead = active_next && phase_next == PHASE_LEAD;
  assign pair_index = in_lead ? (word_next[0] ? 3'd3 : 3'd4) : {word_next[0], pair_next};
  assign strip = uword_next[3:0];
  assign south_halo = uword_next[F_SOUTH_HALO];
  assign north_halo = uword_next[F_NORTH_HALO];
  assign tx_south = uword_next[7:6] == 2'd1;
  assign tx_north = north_halo && uword_next[7:6] == 2'd2;

  always_comb begin
    request_valid = 1'b0;
    request_address = {strip, 1'b0, pair_index};
    request_write_back = 1'b0;
    request_control = '0;
    case (slot_next)
      3'd0: begin
        request_valid = !south_halo;
        request_address = {strip - 4'd1, 1'b1, pair_index};
        request_control[0] = 1'b1;
        request_control[4] = south_halo;
      end
      3'd1: begin
        request_valid = 1'b1;
        request_write_back = 1'b1;
      end
      3'd2: begin
        request_valid = 1'b1;
        request_address = {strip, 1'b1, pair_index};
        request_write_back = 1'b1;
      end
      3'd3: begin
        request_valid = !north_halo || tx_north;
        request_address = tx_north ? {5'b11111, pair_next, 1'b0} : {strip + 4'd1, 1'b0, pair_index};
        request_control[5] = north_halo;
        request_control[7] = tx_north;
      end
      default: begin
        request_valid = tx_south || tx_north;
        request_address = tx_north ? {5'b11111, pair_next, 1'b1} : {5'b00000, pair_index};
        request_control[6] = tx_south;
        request_control[7] = tx_north;
        request_control[8] = pair_next == 2'd3 && uword_next[F_RELEASE_SOUTH];
        request_control[9] = pair_next == 2'd3 && uword_next[F_RELEASE_NORTH];
      end
    endcase
    request_control[3:1] = pair_index;

    // a lead period starts a pair in the tiles and reads only its centre rows, with no halo
    // row, transmission, release or write-back
    if (in_lead) begin
      request_valid = slot_next == 3'd1 || slot_next == 3'd2;
      request_write_back = 1'b0;
      request_control[10:4] = '0;
    end

    if (!in_pair && !in_lead) begin
      request_valid = 1'b0;
      request_write_back = 1'b0;
      request_control = '0;
    end
  end

  // read request, one edge ahead of the macro input register
  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      read_valid <= 1'b0;
      read_write_back <= 1'b0;
      read_control <= '0;
    end else begin
      read_valid <= request_valid;
      read_write_back <= request_write_back;
      read_control <= request_control;
    end
  end

  // phase of the read, for the banks' result check
  assign read_phase = phase_q;

  always_ff @(posedge clk) begin
    read_address <= request_address;
    read_bank <= bank_next;
  end

  // control word reaches the tile input register with its data word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < CONTROL_STAGES; i++) begin
        control_delay[i] <= '0;
      end
    end else if (kill) begin
      for (int i = 0; i < CONTROL_STAGES - 1; i++) begin
        control_delay[i] <= '0;
      end
      control_delay[CONTROL_STAGES-1] <= 11'b100_0000_0000;
    end else begin
      control_delay[0] <= read_control;
      for (int i = 1; i < CONTROL_STAGES; i++) begin
        control_delay[i] <= control_delay[i-1];
      end
    end
  end

  assign ctl_start = control_delay[CONTROL_STAGES-1][0];
  assign ctl_pair = control_delay[CONTROL_STAGES-1][3:1];
  assign ctl_halo_s = control_delay[CONTROL_STAGES-1][4];
  assign ctl_halo_n = control_delay[CONTROL_STAGES-1][5];
  assign ctl_tx_s = control_delay[CONTROL_STAGES-1][6];
  assign ctl_tx_n = control_delay[CONTROL_STAGES-1][7];
  assign ctl_release_s = control_delay[CONTROL_STAGES-1][8];
  assign ctl_release_n = control_delay[CONTROL_STAGES-1][9];
  assign ctl_abort = control_delay[CONTROL_STAGES-1][10];

  // write-back delay line
  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      for (int i = 0; i < WRITE_STAGES; i++) begin
        write_valid_delay[i] <= 1'b0;
      end
    end else begin
      write_valid_delay[0] <= read_valid && read_write_back;
      for (int i = 1; i < WRITE_STAGES; i++) begin
        write_valid_delay[i] <= write_valid_delay[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_tag_delay[0] <= {!read_bank, read_address};
    for (int i = 1; i < WRITE_STAGES; i++) begin
      write_tag_delay[i] <= write_tag_delay[i-1];
    end
  end

  assign write_valid = write_valid_delay[WRITE_STAGES-1];
  assign write_bank = write_tag_delay[WRITE_STAGES-1][8];
  assign write_address = write_tag_delay[WRITE_STAGES-1][7:0];

  // status
  assign run_active = active_q;
  assign steps_done = steps_q;
  assign current_bank = bank_q;
  assign waiting_south = active_q && phase_q == PHASE_WAIT && uword_q[F_WAIT_SOUTH] && !south_ready;
  assign waiting_north = active_q && phase_q == PHASE_WAIT && uword_q[F_WAIT_NORTH] && !north_ready;

endmodule
