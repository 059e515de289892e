`timescale 1ns/1ps

module sim_reset_4state_tile;

  localparam real PERIOD = 1.25;

  // the minimum rst_n length at the cluster port, in rising edges of clk; inside the cluster
  // the tile port stays low at least two edges longer
  localparam int RESET_EDGES = 4;
  localparam int RUN_CYCLES = 48;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic        ctl_start = 1'b0;
  logic [2:0]  ctl_pair = '0;
  logic        ctl_halo_s = 1'b0;
  logic        ctl_halo_n = 1'b0;
  logic        ctl_tx_s = 1'b0;
  logic        ctl_tx_n = 1'b0;
  logic        ctl_release_s = 1'b0;
  logic        ctl_release_n = 1'b0;
  logic        ctl_abort = 1'b0;
  logic        ctl_cfg = 1'b0;
  logic [3:0]  ctl_cfg_sel = '0;
  logic [11:0] scan_in = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        halo_n_rx_valid = 1'b0;
  logic        halo_n_rx_first = 1'b0;
  logic [15:0] halo_n_rx_data = '0;
  logic        halo_s_rx_valid = 1'b0;
  logic        halo_s_rx_first = 1'b0;
  logic [15:0] halo_s_rx_data = '0;

  wire         stat_halo_s_ready;
  wire         stat_halo_n_ready;
  wire         out_valid;
  wire  [63:0] out_data;
  wire  [11:0] scan_out;
  wire         halo_n_tx_valid;
  wire         halo_n_tx_first;
  wire  [15:0] halo_n_tx_data;
  wire         halo_s_tx_valid;
  wire         halo_s_tx_first;
  wire  [15:0] halo_s_tx_data;

  katla_tile dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .ctl_start         (ctl_start),
    .ctl_pair          (ctl_pair),
    .ctl_halo_s        (ctl_halo_s),
    .ctl_halo_n        (ctl_halo_n),
    .ctl_tx_s          (ctl_tx_s),
    .ctl_tx_n          (ctl_tx_n),
    .ctl_release_s     (ctl_release_s),
    .ctl_release_n     (ctl_release_n),
    .ctl_abort         (ctl_abort),
    .ctl_cfg           (ctl_cfg),
    .ctl_cfg_sel       (ctl_cfg_sel),
    .stat_halo_s_ready (stat_halo_s_ready),
    .stat_halo_n_ready (stat_halo_n_ready),
    .scan_in           (scan_in),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .scan_out          (scan_out),
    .halo_n_rx_valid   (halo_n_rx_valid),
    .halo_n_rx_first   (halo_n_rx_first),
    .halo_n_rx_data    (halo_n_rx_data),
    .halo_n_tx_valid   (halo_n_tx_valid),
    .halo_n_tx_first   (halo_n_tx_first),
    .halo_n_tx_data    (halo_n_tx_data),
    .halo_s_rx_valid   (halo_s_rx_valid),
    .halo_s_rx_first   (halo_s_rx_first),
    .halo_s_rx_data    (halo_s_rx_data),
    .halo_s_tx_valid   (halo_s_tx_valid),
    .halo_s_tx_first   (halo_s_tx_first),
    .halo_s_tx_data    (halo_s_tx_data)
  );

  always #(PERIOD / 2) clk = ~clk;

  // control outputs, one name per bit
  localparam int CONTROLS = 19;
  wire [CONTROLS-1:0] control = {
    out_valid, halo_n_tx_valid, halo_s_tx_valid, halo_n_tx_first, halo_s_tx_first,
    stat_halo_n_ready, stat_halo_s_ready, scan_out
  };
  string name [CONTROLS];
  bit    unknown_seen [CONTROLS];
  int    errors = 0;

  initial begin
    name[18] = "out_valid";
    name[17] = "halo_n_tx_valid";
    name[16] = "halo_s_tx_valid";
    name[15] = "halo_n_tx_first";
    name[14] = "halo_s_tx_first";
    name[13] = "stat_halo_n_ready";
    name[12] = "stat_halo_s_ready";
    for (int i = 0; i < 12; i++) begin
      name[i] = $sformatf("scan_out[%0d]", i);
    end
  end

  task automatic check_controls(input int cycle);
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1 && !unknown_seen[i]) begin
        unknown_seen[i] = 1'b1;
        errors++;
        $display("RESET4 unknown %s = %b at %0.3f ns, cycle %0d after rst_n release",
                 name[i], control[i], $realtime, cycle);
      end
    end
  endtask

  // reset from an unknown start, then idle
  initial begin
    #0.1;
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    $display("RESET4 tile: rst_n low for %0d rising edges, released at %0.3f ns", RESET_EDGES, $realtime);
    $display("RESET4 tile: out_data %h, halo tx data %h %h at release", out_data, halo_n_tx_data, halo_s_tx_data);

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      check_controls(cycle);
      @(posedge clk);
      #(PERIOD / 4);
      check_controls(cycle);
      @(negedge clk);
    end

    $display("RESET4 tile: out_valid %b, halo tx valid %b%b first %b%b, halo ready %b%b, scan_out %h",
             out_valid, halo_n_tx_valid, halo_s_tx_valid, halo_n_tx_first, halo_s_tx_first,
             stat_halo_n_ready, stat_halo_s_ready, scan_out);
    if (errors == 0) begin
      $display("RESET4 PASS tile, %0d control outputs known for %0d cycles after reset", CONTROLS, RUN_CYCLES);
    end else begin
      $display("RESET4 FAIL tile, %0d control outputs unknown after reset", errors);
    end
    $finish;
  end

endmodule
