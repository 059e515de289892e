`timescale 1ns/1ps

module cluster_bist_netlist_tb;

  localparam logic [3:0] IR_MBIST_START = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam int STATUS_LENGTH = 146;
  localparam int MACROS = 16;
  localparam int MARCH_CYCLES = 5120;
  localparam logic [7:0] TAIL = 8'hA6;

  // done crosses a two-stage synchronizer into tck and is polled every 6 tck periods
  localparam int DONE_SLACK_CYCLES = 640;

  localparam real CLK_NS = 1.25;
  localparam real TCK_NS = 50.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_rx_valid = 1'b0;
  logic [127:0] fab_rx_data = '0;
  wire fab_rx_ready;
  wire fab_tx_valid;
  wire [127:0] fab_tx_data;
  logic fab_tx_ready = 1'b1;
  logic [3:0] halo_n_rx_valid = '0;
  logic [3:0] halo_n_rx_first = '0;
  logic [63:0] halo_n_rx_data = '0;
  wire [3:0] halo_n_tx_valid;
  wire [3:0] halo_n_tx_first;
  wire [63:0] halo_n_tx_data;
  logic [3:0] halo_s_rx_valid = '0;
  logic [3:0] halo_s_rx_first = '0;
  logic [63:0] halo_s_rx_data = '0;
  wire [3:0] halo_s_tx_valid;
  wire [3:0] halo_s_tx_first;
  wire [63:0] halo_s_tx_data;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  wire tap_tdo_en;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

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

  // clocks
  // tck starts 0.45 ns off the clk grid, and no tck edge meets a clk edge
  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #(TCK_NS / 2 + 0.45);
    forever #(TCK_NS / 2) tck = ~tck;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // expectation
  int expect_macro = -1;
  int expect_address = -1;
  int stuck_bit = 0;
  int stuck_value = 0;
  string stuck_instance = "";
  longint timeout_cycles = 20000;
  int errors = 0;

  task automatic error(input string text);
    $display("bist_netlist: error: %s", text);
    errors++;
  endtask

  // first failing read of March C- with one bit stuck in every word
  // the loops run to the end, because Icarus crashes on a return from inside them
  function automatic int march_first_fail(input int bit_index, input bit value);
    logic [63:0] memory [0:255];
    logic [63:0] mask;
    logic [63:0] background;
    logic [63:0] expected;
    logic [63:0] seen;
    int address;
    int first;
    mask = 64'd1 << bit_index;
    first = -1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < 256; step++) begin
          address = (element == 3 || element == 4) ? 255 - step : step;
          background = pass == 0 ? 64'd0 : (address % 2 == 0 ? {16{4'h5}} : {16{4'hA}});
          if (element != 0) begin
            expected = (element == 2 || element == 4) ? ~background : background;
            seen = (memory[address] & ~mask) | (value ? mask : 64'd0);
            if (seen !== expected && first < 0) first = address;
          end
          if (element == 1 || element == 3) memory[address] = ~background;
          else if (element != 5) memory[address] = background;
        end
      end
    end
    return first;
  endfunction

  // tap, driven on the falling edge of tck and sampled before the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_NS / 4);
    tdo = tap_tdo;
    @(posedge tck);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  logic [STATUS_LENGTH+7:0] scan_out_bits;

  task automatic tap_dr(input int length, input logic [STATUS_LENGTH+7:0] data);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    scan_out_bits = 'x;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], tdo);
      scan_out_bits[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // results
  task automatic report_macro(input int m, input logic fail, input logic [7:0] address);
    string seen;
    string wanted;
    bit good;
    if (fail === 1'b1) seen = $sformatf("fail at %0d", address);
    else if (fail === 1'b0) seen = "pass";
    else seen = $sformatf("fail flag %b", fail);
    if (m == expect_macro) begin
      wanted = $sformatf("fail at %0d", expect_address);
      good = fail === 1'b1 && address === 8'(expect_address);
    end else begin
      wanted = "pass";
      good = fail === 1'b0 && ^address !== 1'bx;
    end
    $display("  %6d %4d %4d  %-14s %-14s %s", m, m / 2, m % 2, seen, wanted, good ? "ok" : "FAIL");
    if (!good) errors++;
  endtask

  initial begin
    logic tdo;
    logic [3:0] captured;
    logic [STATUS_LENGTH-1:0] status;
    longint start_cycle;
    longint done_cycle;
    bit done_seen;

    void'($value$plusargs("expect_macro=%d", expect_macro));
    void'($value$plusargs("sram_stuck_inst=%s", stuck_instance));
    void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
    void'($value$plusargs("sram_stuck_value=%d", stuck_value));
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    if (expect_macro >= 0 && !$value$plusargs("expect_address=%d", expect_address))
      expect_address = march_first_fail(stuck_bit, stuck_value[0]);
    if (stuck_instance.len() > 0)
      $display("bist_netlist: bit %0d stuck at %0d in macros matching %s", stuck_bit, stuck_value, stuck_instance);
    else
      $display("bist_netlist: no fault injected");
    if (expect_macro >= 0)
      $display("bist_netlist: expecting macro %0d to fail first at address %0d, every other macro to pass", expect_macro, expect_address);
    else
      $display("bist_netlist: expecting every macro to pass");

    // both resets, then the reset pipeline and the BIST arming cycles
    repeat (16) @(posedge clk);
    #(CLK_NS / 4);
    rst_n = 1'b1;
    #(2 * TCK_NS);
    trst_n = 1'b1;
    repeat (32) @(posedge clk);

    // start
    tap_step(1'b0, 1'b0, tdo);
    tap_ir(IR_MBIST_START, captured);
    start_cycle = cycle;
    if (captured !== 4'b0001) error($sformatf("Capture-IR gave %b, expected 0001", captured));
    $display("bist_netlist: MBIST_START loaded at clk cycle %0d", start_cycle);

    // wait for done
    tap_ir(IR_MBIST_STATUS, captured);
    done_seen = 1'b0;
    while (!done_seen && cycle - start_cycle < timeout_cycles) begin
      tap_dr(1, '0);
      done_seen = scan_out_bits[0] === 1'b1;
      if (scan_out_bits[0] !== 1'b0 && scan_out_bits[0] !== 1'b1)
        error($sformatf("MBIST_STATUS done reads %b while waiting", scan_out_bits[0]));
    end
    done_cycle = cycle;
    if (!done_seen) begin
      error($sformatf("timeout: no done within %0d clk cycles of MBIST_START", timeout_cycles));
    end else begin
      $display("bist_netlist: done read %0d clk cycles after MBIST_START", done_cycle - start_cycle);
      if (done_cycle - start_cycle < MARCH_CYCLES)
        error($sformatf("done after %0d clk cycles, before the %0d operations of March C-", done_cycle - start_cycle, MARCH_CYCLES));
      if (done_cycle - start_cycle > MARCH_CYCLES + DONE_SLACK_CYCLES)
        error($sformatf("done after %0d clk cycles, more than %0d past March C-", done_cycle - start_cycle, DONE_SLACK_CYCLES));
    end

    // rst_n alone clears the results on the clk side, and the register must keep
    // the copy taken when done rose
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);

    // whole status register, with a tail that must come out after bit 145
    tap_dr(STATUS_LENGTH + 8, {{STATUS_LENGTH{1'b0}}, TAIL});
    status = scan_out_bits[STATUS_LENGTH-1:0];
    if (scan_out_bits[STATUS_LENGTH +: 8] !== TAIL)
      error($sformatf("MBIST_STATUS is not %0d bits long: tail %b", STATUS_LENGTH, scan_out_bits[STATUS_LENGTH +: 8]));
    if (^status === 1'bx) error($sformatf("MBIST_STATUS holds unknown bits: %b", status));
    if (status[0] !== 1'b1) error($sformatf("MBIST_STATUS done is %b", status[0]));
    if (status[1] !== (expect_macro >= 0)) error($sformatf("MBIST_STATUS any-fail is %b", status[1]));

    $display("  %6s %4s %4s  %-14s %-14s %s", "macro", "tile", "bank", "result", "expected", "check");
    for (int m = 0; m < MACROS; m++) report_macro(m, status[2 + 9 * m], status[3 + 9 * m +: 8]);

    if (errors == 0) $display("bist_netlist: PASS");
    else $display("bist_netlist: FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(100us);
    $display("bist_netlist: error: timeout: simulation ran past 100 us");
    $display("bist_netlist: FAIL");
    $finish;
  end

endmodule
