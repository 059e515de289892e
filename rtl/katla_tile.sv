module katla_tile #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        ctl_start,
  input  logic [2:0]  ctl_pair,
  input  logic        ctl_halo_s,
  input  logic        ctl_halo_n,
  input  logic        ctl_tx_s,
  input  logic        ctl_tx_n,
  input  logic        ctl_release_s,
  input  logic        ctl_release_n,
  input  logic        ctl_abort,
  input  logic        ctl_cfg,
  input  logic [3:0]  ctl_cfg_sel,
  output logic        stat_halo_s_ready,
  output logic        stat_halo_n_ready,
  // scan_in is stitched to the chains after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [11:0] scan_out,
  input  logic        halo_n_rx_valid,
  input  logic        halo_n_rx_first,
  input  logic [15:0] halo_n_rx_data,
  output logic        halo_n_tx_valid,
  output logic        halo_n_tx_first,
  output logic [15:0] halo_n_tx_data,
  input  logic        halo_s_rx_valid,
  input  logic        halo_s_rx_first,
  input  logic [15:0] halo_s_rx_data,
  output logic        halo_s_tx_valid,
  output logic        halo_s_tx_first,
  output logic [15:0] halo_s_tx_data
);

  logic        reset_stage_n;
  logic        reset_n;

  logic        run_abort;
  logic        release_south;
  logic        release_north;
  logic        tx_south;
  logic        tx_north;
  logic        cfg;
  logic [3:0]  cfg_select;
  logic [2:0]  pair;
  logic        slot_three;
  logic [1:0][WINDOW_DEPTH-1:0] write_enable;
  logic [3:0][WINDOW_DEPTH-1:0] read_select;
  logic [3:0]  read_boundary;
  logic [1:0][4:0] coefficient_select;
  logic [1:0]  hold_a_load;
  logic [1:0]  hold_b_load;
  logic [1:0]  hold_b_from_product;
  logic [1:0]  add_second_phase;
  logic        pack_row0;
  logic        pack_row1;

  logic [63:0] word;
  logic [63:0] tx_word;
  logic [63:0] south_row_word;
  logic [63:0] north_row_word;
  logic [3:0]  coefficient_write;
  logic [3:0]  north_coefficient_write;
  logic        north_edge_write;
  logic        south_edge_write;
  logic [31:0] west_boundary;
  logic [31:0] east_boundary;
  logic        tx_south_push;
  logic        tx_north_push;
  logic        tx_south_first;
  logic        tx_north_first;

  logic [1:0][31:0] lane;
  logic [1:0][31:0] boundary;
  logic [3:0][31:0] result;

  // own reset stage, bypassed in test mode so that the port resets the tile directly
  always_ff @(posedge clk) begin
    reset_stage_n <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_stage_n;

  // tied low until the chains are stitched
  assign scan_out = 12'd0;

  katla_tile_ctl #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_ctl (
    .clk                 (clk),
    .reset_n             (reset_n),
    .ctl_start           (ctl_start),
    .ctl_pair            (ctl_pair),
    .ctl_tx_s            (ctl_tx_s),
    .ctl_tx_n            (ctl_tx_n),
    .ctl_release_s       (ctl_release_s),
    .ctl_release_n       (ctl_release_n),
    .ctl_abort           (ctl_abort),
    .ctl_cfg             (ctl_cfg),
    .ctl_cfg_sel         (ctl_cfg_sel),
    .run_abort           (run_abort),
    .release_south       (release_south),
    .release_north       (release_north),
    .tx_south            (tx_south),
    .tx_north            (tx_north),
    .cfg                 (cfg),
    .cfg_select          (cfg_select),
    .pair                (pair),
    .slot_three          (slot_three),
    .write_enable        (write_enable),
    .read_select         (read_select),
    .read_boundary       (read_boundary),
    .coefficient_select  (coefficient_select),
    .hold_a_load         (hold_a_load),
    .hold_b_load         (hold_b_load),
    .hold_b_from_product (hold_b_from_product),
    .add_second_phase    (add_second_phase),
    .pack_row0           (pack_row0),
    .pack_row1           (pack_row1)
  );

  katla_tile_in u_in (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .in_valid                (in_valid),
    .in_data                 (in_data),
    .ctl_halo_s              (ctl_halo_s),
    .ctl_halo_n              (ctl_halo_n),
    .ctl_tx_s                (ctl_tx_s),
    .ctl_tx_n                (ctl_tx_n),
    .south_row_word          (south_row_word),
    .north_row_word          (north_row_word),
    .cfg                     (cfg),
    .cfg_select              (cfg_select),
    .tx_south                (tx_south),
    .tx_north                (tx_north),
    .pair                    (pair),
    .slot_three              (slot_three),
    .word                    (word),
    .tx_word                 (tx_word),
    .coefficient_write       (coefficient_write),
    .north_coefficient_write (north_coefficient_write),
    .north_edge_write        (north_edge_write),
    .south_edge_write        (south_edge_write),
    .west_boundary           (west_boundary),
    .east_boundary           (east_boundary),
    .tx_south_push           (tx_south_push),
    .tx_north_push           (tx_north_push),
    .tx_south_first          (tx_south_first),
    .tx_north_first          (tx_north_first)
  );

  assign lane = word;
  assign boundary = {east_boundary, west_boundary};

  // elements, row i takes slots i to i + 2, column j the point of its own half
  for (genvar i = 0; i < 2; i++) begin : g_row
    for (genvar j = 0; j < 2; j++) begin : g_column
      localparam int ELEMENT = 2 * i + j;

      logic [31:0] element_result;

      katla_pe #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
      ) u_pe (
        .clk                     (clk),
        .reset_n                 (reset_n),
        .scan_en                 (scan_en),
        .own_point               (lane[j]),
        .other_point             (lane[1-j]),
        .boundary                (boundary[j]),
        .config_word             (word),
        .coefficient_write       (coefficient_write[ELEMENT]),
        .north_coefficient_write (north_coefficient_write[ELEMENT]),
        .write_enable            (write_enable[i]),
        .read_select             (read_select[ELEMENT]),
        .read_boundary           (read_boundary[ELEMENT]),
        .coefficient_select      (coefficient_select[i]),
        .hold_a_load             (hold_a_load[i]),
        .hold_b_load             (hold_b_load[i]),
        .hold_b_from_product     (hold_b_from_product[i]),
        .add_second_phase        (add_second_phase[i]),
        .result                  (element_result)
      );

      assign result[ELEMENT] = element_result;
    end
  end

  katla_halo u_halo_north (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .run_abort     (run_abort),
    .row_release   (release_north),
    .edge_write    (north_edge_write),
    .edge_word     (word[32:0]),
    .rx_valid      (halo_n_rx_valid),
    .rx_first      (halo_n_rx_first),
    .rx_data       (halo_n_rx_data),
    .row_pair      (pair),
    .row_word      (north_row_word),
    .ready         (stat_halo_n_ready),
    .tx_push       (tx_north_push),
    .tx_push_first (tx_north_first),
    .tx_word       (tx_word),
    .tx_valid      (halo_n_tx_valid),
    .tx_first      (halo_n_tx_first),
    .tx_data       (halo_n_tx_data)
  );

  katla_halo u_halo_south (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .run_abort     (run_abort),
    .row_release   (release_south),
    .edge_write    (south_edge_write),
    .edge_word     (word[32:0]),
    .rx_valid      (halo_s_rx_valid),
    .rx_first      (halo_s_rx_first),
    .rx_data       (halo_s_rx_data),
    .row_pair      (ctl_pair),
    .row_word      (south_row_word),
    .ready         (stat_halo_s_ready),
    .tx_push       (tx_south_push),
    .tx_push_first (tx_south_first),
    .tx_word       (tx_word),
    .tx_valid      (halo_s_tx_valid),
    .tx_first      (halo_s_tx_first),
    .tx_data       (halo_s_tx_data)
  );

  katla_tile_out u_out (
    .clk       (clk),
    .reset_n   (reset_n),
    .run_abort (run_abort),
    .pack_row0 (pack_row0),
    .pack_row1 (pack_row1),
    .result00  (result[0]),
    .result01  (result[1]),
    .result10  (result[2]),
    .result11  (result[3]),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

endmodule
