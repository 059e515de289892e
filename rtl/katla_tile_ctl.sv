module katla_tile_ctl #(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         ctl_start,
  input  logic [2:0]                   ctl_pair,
  input  logic                         ctl_tx_s,
  input  logic                         ctl_tx_n,
  input  logic                         ctl_release_s,
  input  logic                         ctl_release_n,
  input  logic                         ctl_abort,
  input  logic                         ctl_cfg,
  input  logic [3:0]                   ctl_cfg_sel,
  output logic                         run_abort,
  output logic                         release_south,
  output logic                         release_north,
  output logic                         tx_south,
  output logic                         tx_north,
  output logic                         cfg,
  output logic [3:0]                   cfg_select,
  output logic [2:0]                   pair,
  output logic                         slot_three,
  output logic [1:0][WINDOW_DEPTH-1:0] write_enable,
  output logic [3:0][WINDOW_DEPTH-1:0] read_select,
  output logic [3:0]                   read_boundary,
  output logic [1:0][4:0]              coefficient_select,
  output logic [1:0]                   hold_a_load,
  output logic [1:0]                   hold_b_load,
  output logic [1:0]                   hold_b_from_product,
  output logic [1:0]                   add_second_phase,
  output logic                         pack_row0,
  output logic                         pack_row1
);

  localparam int GROUPS = WINDOW_DEPTH / 4;
  // as wide as the group count needs, so that no group bit is constant (the rtl sign-off check
  // found the constant upper bit of a 2-bit group merged away by synthesis at WINDOW_DEPTH 8)
  localparam int GROUP_BITS = GROUPS > 1 ? $clog2(GROUPS) : 1;

  logic [15:0]           stage;
  logic [GROUP_BITS-1:0] group_next;
  logic [GROUP_BITS-1:0] stage_group [8];
  logic [4:0]  stage_first;
  logic [7:0]  stage_last;

  // control word register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_abort <= 1'b0;
      release_south <= 1'b0;
      release_north <= 1'b0;
      tx_south <= 1'b0;
      tx_north <= 1'b0;
      cfg <= 1'b0;
      cfg_select <= 4'd0;
    end else begin
      run_abort <= ctl_abort;
      release_south <= ctl_release_s;
      release_north <= ctl_release_n;
      tx_south <= ctl_tx_s;
      tx_north <= ctl_tx_n;
      cfg <= ctl_cfg;
      cfg_select <= ctl_cfg_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair <= 3'd0;
    end else if (ctl_start) begin
      pair <= ctl_pair;
    end
  end

  // pair tokens, stage k is high k edges after the slot-0 word entered
  always_ff @(posedge clk) begin
    if (!reset_n || run_abort) begin
      stage <= 16'd0;
    end else begin
      stage <= {stage[14:0], ctl_start};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || run_abort) begin
      group_next <= '0;
    end else if (ctl_start) begin
      group_next <= (32'(group_next) == GROUPS - 1) ? '0 : group_next + GROUP_BITS'(1);
    end
  end

  // window group and pair position travel with the token
  always_ff @(posedge clk) begin
    stage_group[0] <= group_next;
    stage_first[0] <= ctl_pair == 3'd0;
    stage_last[0] <= ctl_pair == 3'd7;
    for (int k = 1; k < 8; k++) begin
      stage_group[k] <= stage_group[k-1];
    end
    for (int k = 1; k < 5; k++) begin
      stage_first[k] <= stage_first[k-1];
    end
    for (int k = 1; k < 8; k++) begin
      stage_last[k] <= stage_last[k-1];
    end
  end

  // element row r runs one edge behind row 0
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam logic [GROUP_BITS-1:0] GROUP = GROUP_BITS'(g);
      localparam logic [GROUP_BITS-1:0] PREVIOUS = GROUP_BITS'((g + GROUPS - 1) % GROUPS);
      localparam logic [GROUP_BITS-1:0] NEXT = GROUP_BITS'((g + 1) % GROUPS);

      // writes: south, then centre and shared, then north
      assign write_enable[r][4*g] = stage[r] && stage_group[r] == GROUP;
      assign write_enable[r][4*g+1] = stage[r+1] && stage_group[r+1] == GROUP;
      assign write_enable[r][4*g+2] = stage[r+1] && stage_group[r+1] == GROUP;
      assign write_enable[r][4*g+3] = stage[r+2] && stage_group[r+2] == GROUP;

      // reads: south, centre, west, north, east, decoded one edge ahead
      for (genvar c = 0; c < 2; c++) begin : g_column
        assign read_select[2*r+c][4*g] = stage[r] && stage_group[r] == GROUP;
        assign read_select[2*r+c][4*g+1] = stage[r+2] && stage_group[r+2] == GROUP;
        assign read_select[2*r+c][4*g+3] = stage[r+4] && stage_group[r+4] == GROUP;
      end

      // the shared entry of column 0 is its east operand now and its west operand one pair later
      assign read_select[2*r][4*g+2] = (stage[r+3] && !stage_first[r+3] && stage_group[r+3] == NEXT)
                                    || (stage[r+6] && stage_group[r+6] == GROUP);

      // the shared entry of column 1 is its west operand now and its east operand one pair earlier
      assign read_select[2*r+1][4*g+2] = (stage[r+3] && stage_group[r+3] == GROUP)
                                      || (stage[r+6] && !stage_last[r+6] && stage_group[r+6] == PREVIOUS);
    end

    assign read_boundary[2*r] = stage[r+3] && stage_first[r+3];
    assign read_boundary[2*r+1] = stage[r+6] && stage_last[r+6];

    assign coefficient_select[r] = {stage[r+6], stage[r+4], stage[r+3], stage[r+2], stage[r]};

    // adder steps
    assign hold_a_load[r] = stage[r+4] | stage[r+7];
    assign hold_b_load[r] = stage[r+8] | stage[r+10];
    assign hold_b_from_product[r] = stage[r+10];
    assign add_second_phase[r] = stage[r+9] | stage[r+11];
  end

  assign slot_three = stage[3];
  assign pack_row0 = stage[14];
  assign pack_row1 = stage[15];

endmodule
