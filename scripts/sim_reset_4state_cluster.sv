`timescale 1ns/1ps

module sim_reset_4state_cluster;

  localparam real PERIOD = 1.25;
  localparam real TCK_PERIOD = 50.0;

  // the specification's minimum lengths: rst_n 4 rising edges of clk, trst_n one tck period
  localparam int RESET_EDGES = 4;
  localparam int TAP_RESET_PERIODS = 1;
  localparam int RUN_CYCLES = 48;
  localparam int TAP_RUN_CYCLES = 24;

  logic          clk = 1'b0;
  logic          rst_n;
  logic          fab_rx_valid = 1'b0;
  logic [127:0]  fab_rx_data = '0;
  logic          fab_tx_ready = 1'b1;
  logic [3:0]    halo_n_rx_valid = '0;
  logic [3:0]    halo_n_rx_first = '0;
  logic [63:0]   halo_n_rx_data = '0;
  logic [3:0]    halo_s_rx_valid = '0;
  logic [3:0]    halo_s_rx_first = '0;
  logic [63:0]   halo_s_rx_data = '0;
  logic          tck = 1'b0;
  logic          trst_n;
  logic          tap_tms = 1'b0;
  logic          tap_tdi = 1'b0;
  logic          scan_en = 1'b0;
  logic [11:0]   scan_in = '0;

  wire           fab_rx_ready;
  wire           fab_tx_valid;
  wire [127:0]   fab_tx_data;
  wire [3:0]     halo_n_tx_valid;
  wire [3:0]     halo_n_tx_first;
  wire [63:0]    halo_n_tx_data;
  wire [3:0]     halo_s_tx_valid;
  wire [3:0]     halo_s_tx_first;
  wire [63:0]    halo_s_tx_data;
  wire           tap_tdo;
  wire           tap_tdo_en;
  wire [11:0]    scan_out;

  katla_cluster dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_ready    (fab_rx_ready),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_ready    (fab_tx_ready),
    .halo_n_rx_valid (halo_n_rx_valid),
    .halo_n_rx_first (halo_n_rx_first),
    .halo_n_rx_data  (halo_n_rx_data),
    .halo_n_tx_valid (halo_n_tx_valid),
    .halo_n_tx_first (halo_n_tx_first),
    .halo_n_tx_data  (halo_n_tx_data),
    .halo_s_rx_valid (halo_s_rx_valid),
    .halo_s_rx_first (halo_s_rx_first),
    .halo_s_rx_data  (halo_s_rx_data),
    .halo_s_tx_valid (halo_s_tx_valid),
    .halo_s_tx_first (halo_s_tx_first),
    .halo_s_tx_data  (halo_s_tx_data),
    .tck             (tck),
    .trst_n          (trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_tdo_en      (tap_tdo_en),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // clk-domain control outputs, one name per bit
  localparam int CONTROLS = 30;
  wire [CONTROLS-1:0] control = {
    fab_rx_ready, fab_tx_valid, halo_n_tx_valid, halo_s_tx_valid, halo_n_tx_first,
    halo_s_tx_first, scan_out
  };
  string name [CONTROLS];
  bit    unknown_seen [CONTROLS];
  bit    tap_unknown_seen [2];
  bit    core_released = 1'b0;
  bit    tap_released = 1'b0;
  int    errors = 0;

  initial begin
    name[29] = "fab_rx_ready";
    name[28] = "fab_tx_valid";
    for (int k = 0; k < 4; k++) begin
      name[24 + k] = $sformatf("halo_n_tx_valid[%0d]", k);
      name[20 + k] = $sformatf("halo_s_tx_valid[%0d]", k);
      name[16 + k] = $sformatf("halo_n_tx_first[%0d]", k);
      name[12 + k] = $sformatf("halo_s_tx_first[%0d]", k);
    end
    for (int i = 0; i < 12; i++) begin
      name[i] = $sformatf("scan_out[%0d]", i);
    end
  end

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // tap_tdo is data and only counts while tap_tdo_en is high
  task automatic check_controls();
    if (core_released) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown(control[i]) && !unknown_seen[i]) begin
          unknown_seen[i] = 1'b1;
          errors++;
          $display("RESET4 unknown %s = %b at %0.3f ns", name[i], control[i], $realtime);
        end
      end
    end
    if (tap_released) begin
      if (unknown(tap_tdo_en) && !tap_unknown_seen[0]) begin
        tap_unknown_seen[0] = 1'b1;
        errors++;
        $display("RESET4 unknown tap_tdo_en = %b at %0.3f ns", tap_tdo_en, $realtime);
      end
      if (tap_tdo_en === 1'b1 && unknown(tap_tdo) && !tap_unknown_seen[1]) begin
        tap_unknown_seen[1] = 1'b1;
        errors++;
        $display("RESET4 unknown tap_tdo = %b with tap_tdo_en high at %0.3f ns", tap_tdo, $realtime);
      end
    end
  endtask

  always @(negedge clk) check_controls();

  always @(posedge clk) begin
    #(PERIOD / 4);
    check_controls();
  end

  // both resets from an unknown start, each released after its minimum, then idle. Each
  // falls from unknown just after time zero, so that the asynchronous resets see an edge.
  initial begin
    #0.1;
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("RESET4 cluster: rst_n low for %0d rising edges of clk, released at %0.3f ns",
             RESET_EDGES, $realtime);
    $display("RESET4 cluster: fab_tx_data %h at release", fab_tx_data);
  end

  initial begin
    #0.1;
    trst_n = 1'b0;
    #(TAP_RESET_PERIODS * TCK_PERIOD);
    trst_n = 1'b1;
    tap_released = 1'b1;
    $display("RESET4 cluster: trst_n low for %0d tck period, released at %0.3f ns",
             TAP_RESET_PERIODS, $realtime);
  end

  initial begin
    wait (core_released && tap_released);
    fork
      repeat (RUN_CYCLES) @(posedge clk);
      repeat (TAP_RUN_CYCLES) @(posedge tck);
    join
    @(negedge clk);
    $display("RESET4 cluster: fab_rx_ready %b, fab_tx_valid %b, halo tx valid %b %b first %b %b, tdo_en %b, tdo %b, scan_out %h",
             fab_rx_ready, fab_tx_valid, halo_n_tx_valid, halo_s_tx_valid, halo_n_tx_first,
             halo_s_tx_first, tap_tdo_en, tap_tdo, scan_out);
    if (errors == 0) begin
      $display("RESET4 PASS cluster, %0d control outputs known after reset", CONTROLS + 1);
    end else begin
      $display("RESET4 FAIL cluster, %0d control outputs unknown after reset", errors);
    end
    $finish;
  end

endmodule
