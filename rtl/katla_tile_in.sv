module katla_tile_in (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        ctl_halo_s,
  input  logic        ctl_halo_n,
  input  logic        ctl_tx_s,
  input  logic        ctl_tx_n,
  input  logic [63:0] south_row_word,
  input  logic [63:0] north_row_word,
  input  logic        cfg,
  input  logic [3:0]  cfg_select,
  input  logic        tx_south,
  input  logic        tx_north,
  input  logic [2:0]  pair,
  input  logic        slot_three,
  output logic [63:0] word,
  output logic [63:0] tx_word,
  output logic [3:0]  coefficient_write,
  output logic [3:0]  north_coefficient_write,
  output logic        north_edge_write,
  output logic        south_edge_write,
  output logic [31:0] west_boundary,
  output logic [31:0] east_boundary,
  output logic        tx_south_push,
  output logic        tx_north_push,
  output logic        tx_south_first,
  output logic        tx_north_first
);

  logic valid;
  logic config_write;
  logic boundary_clock;
  logic boundary_write;
  logic tx_clock;

  // input register, halo rows replace the stream in slots 0 and 3
  always_ff @(posedge clk) begin
    if (ctl_halo_s) begin
      word <= south_row_word;
    end else if (ctl_halo_n) begin
      word <= north_row_word;
    end else begin
      word <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  // configuration words
  assign config_write = valid & cfg;

  for (genvar e = 0; e < 4; e++) begin : g_element
    assign coefficient_write[e] = config_write && cfg_select == 4'(e);
    assign north_coefficient_write[e] = config_write && cfg_select == 4'(e + 4);
  end

  assign boundary_write = config_write && cfg_select == 4'd8;
  assign north_edge_write = config_write && cfg_select == 4'd9;
  assign south_edge_write = config_write && cfg_select == 4'd10;

  katla_clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (boundary_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (boundary_clock)
  );

  always_ff @(posedge boundary_clock) begin
    west_boundary <= reset_n ? word[31:0] : 32'd0;
    east_boundary <= reset_n ? word[63:32] : 32'd0;
  end

  // a transmit word can share slot 3 with the north row, so it has its own register
  katla_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (ctl_tx_s | ctl_tx_n),
    .test_enable (scan_en),
    .gated_clock (tx_clock)
  );

  always_ff @(posedge tx_clock) begin
    tx_word <= in_data;
  end

  // transmit words, word 0 of a row opens with a first beat
  assign tx_south_push = valid & tx_south;
  assign tx_north_push = valid & tx_north;
  assign tx_south_first = pair == 3'd0;
  assign tx_north_first = pair[1:0] == 2'd0 && slot_three;

endmodule
