// behavioural model of the platform macro: a write replaces the word, read
// data in a write cycle is the old word, and read data goes unknown after an
// edge with ce_in low. +sram_stuck_inst=TEXT +sram_stuck_bit=N
// +sram_stuck_value=V hold bit N of every word at V in each instance whose
// path contains TEXT, for the fault-injection BIST run; +sram_stuck_address=A
// holds it in word A alone.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  logic [63:0] stuck_mask;
  logic [63:0] stuck_bits;
  int stuck_address;

  function automatic bit path_contains(string path, string text);
    if (text.len() == 0) return 0;
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) return 1;
    end
    return 0;
  endfunction

  initial begin
    string text;
    int bit_index;
    int bit_value;
    stuck_mask = '0;
    stuck_bits = '0;
    stuck_address = -1;
    if ($value$plusargs("sram_stuck_inst=%s", text) && path_contains($sformatf("%m"), text)) begin
      bit_index = 0;
      bit_value = 0;
      void'($value$plusargs("sram_stuck_bit=%d", bit_index));
      void'($value$plusargs("sram_stuck_value=%d", bit_value));
      void'($value$plusargs("sram_stuck_address=%d", stuck_address));
      stuck_mask[bit_index] = 1'b1;
      stuck_bits[bit_index] = bit_value[0];
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (stuck_address < 0 || stuck_address == int'(addr_in)) begin
        rd_out <= (mem[addr_in] & ~stuck_mask) | stuck_bits;
      end else begin
        rd_out <= mem[addr_in];
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
