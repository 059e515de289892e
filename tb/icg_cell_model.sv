// Behavioural model of the kit's ICGx1_ASAP7_75t_R for the project's own Verilator benches of
// the RTL (the sign-off command brings its own model of kit cells): a latch that is open while
// CLK is low and takes ENA or SE, and GCLK = CLK and the latch. The kit's Verilog model of the
// cell uses a user-defined primitive and delayed timing-check nets, which Verilator does not
// build.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
