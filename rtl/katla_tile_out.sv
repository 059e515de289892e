module katla_tile_out (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        run_abort,
  input  logic        pack_row0,
  input  logic        pack_row1,
  input  logic [31:0] result00,
  input  logic [31:0] result01,
  input  logic [31:0] result10,
  input  logic [31:0] result11,
  output logic        out_valid,
  output logic [63:0] out_data
);

  logic        pack_valid;
  logic [63:0] pack_word;

  // pack the two points of a row, even column in the low half
  always_ff @(posedge clk) begin
    if (pack_row0) begin
      pack_word <= {result01, result00};
    end else if (pack_row1) begin
      pack_word <= {result11, result10};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || run_abort) begin
      pack_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pack_valid <= pack_row0 | pack_row1;
      out_valid <= pack_valid;
    end
  end

  // output port register
  always_ff @(posedge clk) begin
    out_data <= pack_word;
  end

endmodule
