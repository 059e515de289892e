module katla_halo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        run_abort,
  input  logic        row_release,
  input  logic        edge_write,
  input  logic [32:0] edge_word,
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic [15:0] rx_data,
  input  logic [2:0]  row_pair,
  output logic [63:0] row_word,
  output logic        ready,
  input  logic        tx_push,
  input  logic        tx_push_first,
  input  logic [63:0] tx_word,
  output logic        tx_valid,
  output logic        tx_first,
  output logic [15:0] tx_data
);

  localparam int TX_DEPTH = 6;

  logic        clear;
  logic        edge_clock;
  logic [31:0] edge_value;
  logic        edge_fixed;

  logic        receiving;
  logic        row_ready;
  logic [4:0]  beat_count;
  logic        beat_start;
  logic        beat_next;
  logic [15:0] row_half [32];
  logic [31:0] row_value [16];

  logic [63:0] tx_buffer [TX_DEPTH];
  logic [TX_DEPTH-1:0] tx_buffer_first;
  logic [2:0]  tx_write_pointer;
  logic [2:0]  tx_read_pointer;
  logic [2:0]  tx_count;
  logic [1:0]  tx_beat;
  logic        tx_send;
  logic        tx_pop;
  logic [63:0] tx_head;

  assign clear = ~reset_n | run_abort;

  // boundary value and fixed flag
  katla_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (edge_clock)
  );

  always_ff @(posedge edge_clock) begin
    edge_value <= reset_n ? edge_word[31:0] : 32'd0;
    edge_fixed <= reset_n & edge_word[32];
  end

  // receiver, a first beat restarts the row
  assign beat_start = rx_valid & rx_first;
  assign beat_next = rx_valid & ~rx_first & receiving;

  always_ff @(posedge clk) begin
    if (clear) begin
      receiving <= 1'b0;
      row_ready <= 1'b0;
      beat_count <= 5'd0;
    end else if (beat_start) begin
      receiving <= 1'b1;
      row_ready <= 1'b0;
      beat_count <= 5'd1;
    end else if (beat_next) begin
      receiving <= beat_count != 5'd31;
      row_ready <= beat_count == 5'd31;
      beat_count <= beat_count + 5'd1;
    end else if (row_release) begin
      row_ready <= 1'b0;
    end
  end

  // receive buffer, one gated clock per half value
  for (genvar h = 0; h < 32; h++) begin : g_half
    logic        half_clock;
    logic        half_write;
    logic [15:0] half;

    if (h == 0) begin : g_first
      assign half_write = beat_start;
    end else begin : g_next
      assign half_write = beat_next & beat_count == 5'(h);
    end

    katla_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_write),
      .test_enable (scan_en),
      .gated_clock (half_clock)
    );

    always_ff @(posedge half_clock) begin
      half <= rx_data;
    end

    assign row_half[h] = half;
  end

  for (genvar v = 0; v < 16; v++) begin : g_value
    assign row_value[v] = {row_half[2*v], row_half[2*v+1]};
  end

  assign row_word = edge_fixed ? {edge_value, edge_value} : {row_value[2*row_pair+1], row_value[2*row_pair]};
  assign ready = row_ready | edge_fixed;

  // transmit buffer, one gated clock per word
  for (genvar w = 0; w < TX_DEPTH; w++) begin : g_word
    logic        word_clock;
    logic [63:0] buffer_word;
    logic        buffer_first;

    katla_clock_gate u_gate (
      .clk         (clk),
      .enable      (tx_push && tx_write_pointer == 3'(w)),
      .test_enable (scan_en),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      buffer_word <= tx_word;
      buffer_first <= tx_push_first;
    end

    assign tx_buffer[w] = buffer_word;
    assign tx_buffer_first[w] = buffer_first;
  end

  assign tx_send = tx_count != 3'd0;
  assign tx_pop = tx_send & (tx_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (clear) begin
      tx_write_pointer <= 3'd0;
      tx_read_pointer <= 3'd0;
      tx_count <= 3'd0;
      tx_beat <= 2'd0;
    end else begin
      if (tx_push) begin
        tx_write_pointer <= (tx_write_pointer == 3'(TX_DEPTH - 1)) ? 3'd0 : tx_write_pointer + 3'd1;
      end
      if (tx_pop) begin
        tx_read_pointer <= (tx_read_pointer == 3'(TX_DEPTH - 1)) ? 3'd0 : tx_read_pointer + 3'd1;
      end
      tx_count <= tx_count + {2'd0, tx_push} - {2'd0, tx_pop};
      if (tx_send) begin
        tx_beat <= tx_beat + 2'd1;
      end
    end
  end

  // beats: even point high and low half, then odd point high and low half
  assign tx_head = tx_buffer[tx_read_pointer];

  always_ff @(posedge clk) begin
    if (clear) begin
      tx_valid <= 1'b0;
      tx_first <= 1'b0;
    end else begin
      tx_valid <= tx_send;
      tx_first <= tx_send & tx_buffer_first[tx_read_pointer] & (tx_beat == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (tx_send) begin
      case (tx_beat)
        2'd0: tx_data <= tx_head[31:16];
        2'd1: tx_data <= tx_head[15:0];
        2'd2: tx_data <= tx_head[63:48];
        default: tx_data <= tx_head[47:32];
      endcase
    end
  end

endmodule
