module katla_cluster (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fab_rx_valid,
  input  logic [127:0] fab_rx_data,
  output logic         fab_rx_ready,
  output logic         fab_tx_valid,
  output logic [127:0] fab_tx_data,
  input  logic         fab_tx_ready,

  input  logic [3:0]   halo_n_rx_valid,
  input  logic [3:0]   halo_n_rx_first,
  input  logic [63:0]  halo_n_rx_data,
  output logic [3:0]   halo_n_tx_valid,
  output logic [3:0]   halo_n_tx_first,
  output logic [63:0]  halo_n_tx_data,
  input  logic [3:0]   halo_s_rx_valid,
  input  logic [3:0]   halo_s_rx_first,
  input  logic [63:0]  halo_s_rx_data,
  output logic [3:0]   halo_s_tx_valid,
  output logic [3:0]   halo_s_tx_first,
  output logic [63:0]  halo_s_tx_data,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic              test_mode_tck;
  logic              test_mode;
  logic              mbist_start_tck;
  logic              mbist_start;
  logic              mbist_done_tck;

  logic              rst_sync_n;
  logic              reset_stage1_n;
  logic              reset_stage2_n;

  logic              uprog_write;
  logic [4:0]        uprog_address;
  logic [12:0]       uprog_data;
  logic              run_start;
  logic [15:0]       run_steps;
  logic              abort_request;
  logic              run_active;
  logic              run_done;
  logic [15:0]       steps_done;
  logic              waiting_south;
  logic              waiting_north;
  logic              current_bank;

  logic              kill;
  logic              read_valid;
  logic [1:0]        read_phase;
  logic [7:0]        read_address;
  logic              read_bank;
  logic              write_valid;
  logic [7:0]        write_address;
  logic              write_bank;

  logic              ctl_start;
  logic [2:0]        ctl_pair;
  logic              ctl_halo_s;
  logic              ctl_halo_n;
  logic              ctl_tx_s;
  logic              ctl_tx_n;
  logic              ctl_release_s;
  logic              ctl_release_n;
  logic              ctl_abort;

  logic [7:0]        bus_tiles;
  logic              bus_write;
  logic              bus_read;
  logic              bus_word;
  logic [7:0]        bus_address;
  logic [3:0]        bus_select;
  logic [63:0]       bus_data;
  logic [7:0]        readback_valid;
  logic [7:0][63:0]  readback_data;

  logic              bist_active;
  logic              bist_done;
  logic              bist_valid;
  logic              bist_write;
  logic [7:0]        bist_address;
  logic              bist_checker;
  logic              bist_invert;
  logic [15:0]       bist_mismatch;
  logic [15:0]       bist_fail;
  logic [15:0][7:0]  bist_fail_address;

  logic [7:0]        tile_in_valid;
  logic [7:0][63:0]  tile_in_data;
  logic [7:0]        tile_ctl_cfg;
  logic [7:0][3:0]   tile_ctl_cfg_sel;
  logic [7:0]        tile_out_valid;
  logic [7:0][63:0]  tile_out_data;
  logic [7:0]        tile_halo_s_ready;
  logic [7:0]        tile_halo_n_ready;

  logic [7:0]        tile_n_rx_valid;
  logic [7:0]        tile_n_rx_first;
  logic [7:0][15:0]  tile_n_rx_data;
  logic [7:0]        tile_n_tx_valid;
  logic [7:0]        tile_n_tx_first;
  logic [7:0][15:0]  tile_n_tx_data;
  logic [7:0]        tile_s_rx_valid;
  logic [7:0]        tile_s_rx_first;
  logic [7:0][15:0]  tile_s_rx_data;
  logic [7:0]        tile_s_tx_valid;
  logic [7:0]        tile_s_tx_first;
  logic [7:0][15:0]  tile_s_tx_data;

  logic [3:0]        north_rx_valid_q;
  logic [3:0]        north_rx_first_q;
  logic [63:0]       north_rx_data_q;
  logic [3:0]        south_rx_valid_q;
  logic [3:0]        south_rx_first_q;
  logic [63:0]       south_rx_data_q;

  logic [7:0][11:0]  tile_scan_in;
  logic [7:0][11:0]  tile_scan_out;
  logic [11:0]       chain_end_unused;

  logic [15:0]       macro_enable;
  logic [15:0]       macro_write;
  logic [15:0][7:0]  macro_address;
  logic [7:0][63:0]  macro_write_data;
  logic [15:0][63:0] macro_read_data;

  // crossings between tck and clk
  katla_sync u_test_mode_sync (
    .clk   (clk),
    .rst_n (trst_n),
    .d     (test_mode_tck),
    .q     (test_mode)
  );

  // no reset here, so the start edge history survives rst_n
  katla_sync u_mbist_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mbist_start_tck),
    .q     (mbist_start)
  );

  katla_sync u_mbist_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (mbist_done_tck)
  );

  // reset pipeline
  katla_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_stage1_n <= rst_sync_n;
    reset_stage2_n <= reset_stage1_n;
  end

  // test access
  katla_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tap_tms),
    .tdi                (tap_tdi),
    .tdo                (tap_tdo),
    .tdo_en             (tap_tdo_en),
    .mbist_start        (mbist_start_tck),
    .test_mode          (test_mode_tck),
    .mbist_done         (mbist_done_tck),
    .mbist_fail         (bist_fail),
    .mbist_fail_address (bist_fail_address)
  );

  katla_mbist u_mbist (
    .clk          (clk),
    .rst_n        (reset_stage2_n),
    .start_level  (mbist_start),
    .active       (bist_active),
    .done         (bist_done),
    .op_valid     (bist_valid),
    .op_write     (bist_write),
    .op_address   (bist_address),
    .op_checker   (bist_checker),
    .op_invert    (bist_invert),
    .mismatch     (bist_mismatch),
    .fail         (bist_fail),
    .fail_address (bist_fail_address)
  );

  // control
  katla_cfg u_cfg (
    .clk            (clk),
    .rst_n          (reset_stage2_n),
    .rst_early_n    (reset_stage1_n),
    .fab_rx_valid   (fab_rx_valid),
    .fab_rx_data    (fab_rx_data),
    .fab_rx_ready   (fab_rx_ready),
    .fab_tx_valid   (fab_tx_valid),
    .fab_tx_data    (fab_tx_data),
    .fab_tx_ready   (fab_tx_ready),
    .uprog_write    (uprog_write),
    .uprog_address  (uprog_address),
    .uprog_data     (uprog_data),
    .run_start      (run_start),
    .run_steps      (run_steps),
    .abort_request  (abort_request),
    .run_active     (run_active),
    .run_done       (run_done),
    .steps_done     (steps_done),
    .waiting_south  (waiting_south),
    .waiting_north  (waiting_north),
    .current_bank   (current_bank),
    .bist_active    (bist_active),
    .bus_tiles      (bus_tiles),
    .bus_write      (bus_write),
    .bus_read       (bus_read),
    .bus_word       (bus_word),
    .bus_address    (bus_address),
    .bus_select     (bus_select),
    .bus_data       (bus_data),
    .readback_valid (readback_valid),
    .readback_data  (readback_data)
  );

  katla_seq u_seq (
    .clk           (clk),
    .rst_n         (reset_stage2_n),
    .scan_en       (scan_en),
    .uprog_write   (uprog_write),
    .uprog_address (uprog_address),
    .uprog_data    (uprog_data),
    .run_start     (run_start),
    .run_steps     (run_steps),
    .abort_request (abort_request),
    .bist_active   (bist_active),
    .run_active    (run_active),
    .run_done      (run_done),
    .steps_done    (steps_done),
    .waiting_south (waiting_south),
    .waiting_north (waiting_north),
    .current_bank  (current_bank),
    .halo_s_ready  (tile_halo_s_ready),
    .halo_n_ready  (tile_halo_n_ready),
    .kill          (kill),
    .read_valid    (read_valid),
    .read_phase    (read_phase),
    .read_address  (read_address),
    .read_bank     (read_bank),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_bank    (write_bank),
    .ctl_start     (ctl_start),
    .ctl_pair      (ctl_pair),
    .ctl_halo_s    (ctl_halo_s),
    .ctl_halo_n    (ctl_halo_n),
    .ctl_tx_s      (ctl_tx_s),
    .ctl_tx_n      (ctl_tx_n),
    .ctl_release_s (ctl_release_s),
    .ctl_release_n (ctl_release_n),
    .ctl_abort     (ctl_abort)
  );

  // banks and macros, tile t owns macros 2t and 2t + 1
  for (genvar t = 0; t < 8; t++) begin : g_bank
    katla_bank u_bank (
      .clk              (clk),
      .rst_n            (reset_stage2_n),
      .kill             (kill),
      .read_valid       (read_valid),
      .read_phase       (read_phase),
      .read_address     (read_address),
      .read_bank        (read_bank),
      .write_valid      (write_valid),
      .write_address    (write_address),
      .write_bank       (write_bank),
      .current_bank     (current_bank),
      .cfg_tile         (bus_tiles[t]),
      .cfg_write        (bus_write),
      .cfg_read         (bus_read),
      .cfg_word         (bus_word),
      .cfg_address      (bus_address),
      .cfg_select       (bus_select),
      .cfg_data         (bus_data),
      .readback_valid   (readback_valid[t]),
      .readback_data    (readback_data[t]),
      .bist_active      (bist_active),
      .bist_valid       (bist_valid),
      .bist_write       (bist_write),
      .bist_address     (bist_address),
      .bist_checker     (bist_checker),
      .bist_invert      (bist_invert),
      .bist_mismatch    (bist_mismatch[2*t+1:2*t]),
      .in_valid         (tile_in_valid[t]),
      .in_data          (tile_in_data[t]),
      .ctl_cfg          (tile_ctl_cfg[t]),
      .ctl_cfg_sel      (tile_ctl_cfg_sel[t]),
      .out_valid        (tile_out_valid[t]),
      .out_data         (tile_out_data[t]),
      .macro_enable     (macro_enable[2*t+1:2*t]),
      .macro_write      (macro_write[2*t+1:2*t]),
      .macro_address    (macro_address[2*t+1:2*t]),
      .macro_write_data (macro_write_data[t]),
      .macro_read_data  (macro_read_data[2*t+1:2*t])
    );

    for (genvar b = 0; b < 2; b++) begin : g_macro
      katla_sram u_sram (
        .clk        (clk),
        .enable     (macro_enable[2*t+b]),
        .write      (macro_write[2*t+b]),
        .address    (macro_address[2*t+b]),
        .write_data (macro_write_data[t]),
        .read_data  (macro_read_data[2*t+b])
      );
    end
  end

  // tiles, t = 4 * row + column with row 0 in the south
  for (genvar t = 0; t < 8; t++) begin : g_tile
    katla_tile u_tile (
      .clk               (clk),
      .rst_n             (reset_stage2_n),
      .in_valid          (tile_in_valid[t]),
      .in_data           (tile_in_data[t]),
      .ctl_start         (ctl_start),
      .ctl_pair          (ctl_pair),
      .ctl_halo_s        (ctl_halo_s),
      .ctl_halo_n        (ctl_halo_n),
      .ctl_tx_s          (ctl_tx_s),
      .ctl_tx_n          (ctl_tx_n),
      .ctl_release_s     (ctl_release_s),
      .ctl_release_n     (ctl_release_n),
      .ctl_abort         (ctl_abort),
      .ctl_cfg           (tile_ctl_cfg[t]),
      .ctl_cfg_sel       (tile_ctl_cfg_sel[t]),
      .stat_halo_s_ready (tile_halo_s_ready[t]),
      .stat_halo_n_ready (tile_halo_n_ready[t]),
      .scan_in           (tile_scan_in[t]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .out_valid         (tile_out_valid[t]),
      .out_data          (tile_out_data[t]),
      .scan_out          (tile_scan_out[t]),
      .halo_n_rx_valid   (tile_n_rx_valid[t]),
      .halo_n_rx_first   (tile_n_rx_first[t]),
      .halo_n_rx_data    (tile_n_rx_data[t]),
      .halo_n_tx_valid   (tile_n_tx_valid[t]),
      .halo_n_tx_first   (tile_n_tx_first[t]),
      .halo_n_tx_data    (tile_n_tx_data[t]),
      .halo_s_rx_valid   (tile_s_rx_valid[t]),
      .halo_s_rx_first   (tile_s_rx_first[t]),
      .halo_s_rx_data    (tile_s_rx_data[t]),
      .halo_s_tx_valid   (tile_s_tx_valid[t]),
      .halo_s_tx_first   (tile_s_tx_first[t]),
      .halo_s_tx_data    (tile_s_tx_data[t])
    );
  end

  // tile segments of every scan chain in placement order (0 1 2 3 7 6 5 4), with
  // the top's own segments stitched in later by the flow
  assign tile_scan_in[0] = scan_in;
  assign tile_scan_in[1] = tile_scan_out[0];
  assign tile_scan_in[2] = tile_scan_out[1];
  assign tile_scan_in[3] = tile_scan_out[2];
  assign tile_scan_in[7] = tile_scan_out[3];
  assign tile_scan_in[6] = tile_scan_out[7];
  assign tile_scan_in[5] = tile_scan_out[6];
  assign tile_scan_in[4] = tile_scan_out[5];
  assign chain_end_unused = tile_scan_out[4];
  assign scan_out = '0;

  // halo links across the middle channel and to the edge registers
  for (genvar k = 0; k < 4; k++) begin : g_halo
    assign tile_n_rx_valid[k] = tile_s_tx_valid[4+k];
    assign tile_n_rx_first[k] = tile_s_tx_first[4+k];
    assign tile_n_rx_data[k] = tile_s_tx_data[4+k];
    assign tile_s_rx_valid[4+k] = tile_n_tx_valid[k];
    assign tile_s_rx_first[4+k] = tile_n_tx_first[k];
    assign tile_s_rx_data[4+k] = tile_n_tx_data[k];

    assign tile_n_rx_valid[4+k] = north_rx_valid_q[k];
    assign tile_n_rx_first[4+k] = north_rx_first_q[k];
    assign tile_n_rx_data[4+k] = north_rx_data_q[16*k+:16];
    assign tile_s_rx_valid[k] = south_rx_valid_q[k];
    assign tile_s_rx_first[k] = south_rx_first_q[k];
    assign tile_s_rx_data[k] = south_rx_data_q[16*k+:16];
  end

  // halo edge registers, north band
  always_ff @(posedge clk) begin
    if (!reset_stage2_n) begin
      north_rx_valid_q <= '0;
      north_rx_first_q <= '0;
      halo_n_tx_valid <= '0;
      halo_n_tx_first <= '0;
    end else begin
      north_rx_valid_q <= halo_n_rx_valid;
      north_rx_first_q <= halo_n_rx_first;
      halo_n_tx_valid <= tile_n_tx_valid[7:4];
      halo_n_tx_first <= tile_n_tx_first[7:4];
    end
  end

  always_ff @(posedge clk) begin
    north_rx_data_q <= halo_n_rx_data;
    halo_n_tx_data <= tile_n_tx_data[7:4];
  end

  // halo edge registers, south band
  always_ff @(posedge clk) begin
    if (!reset_stage2_n) begin
      south_rx_valid_q <= '0;
      south_rx_first_q <= '0;
      halo_s_tx_valid <= '0;
      halo_s_tx_first <= '0;
    end else begin
      south_rx_valid_q <= halo_s_rx_valid;
      south_rx_first_q <= halo_s_rx_first;
      halo_s_tx_valid <= tile_s_tx_valid[3:0];
      halo_s_tx_first <= tile_s_tx_first[3:0];
    end
  end

  always_ff @(posedge clk) begin
    south_rx_data_q <= halo_s_rx_data;
    halo_s_tx_data <= tile_s_tx_data[3:0];
  end

endmodule
