module katla_bank (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             kill,
  input  logic             read_valid,
  input  logic [1:0]       read_phase,
  input  logic [7:0]       read_address,
  input  logic             read_bank,
  input  logic             write_valid,
  input  logic [7:0]       write_address,
  input  logic             write_bank,
  input  logic             current_bank,

  input  logic             cfg_tile,
  input  logic             cfg_write,
  input  logic             cfg_read,
  input  logic             cfg_word,
  input  logic [7:0]       cfg_address,
  input  logic [3:0]       cfg_select,
  input  logic [63:0]      cfg_data,
  output logic             readback_valid,
  output logic [63:0]      readback_data,

  input  logic             bist_active,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic             bist_checker,
  input  logic             bist_invert,
  output logic [1:0]       bist_mismatch,

  output logic             in_valid,
  output logic [63:0]      in_data,
  output logic             ctl_cfg,
  output logic [3:0]       ctl_cfg_sel,
  input  logic             out_valid,
  input  logic [63:0]      out_data,

  output logic [1:0]       macro_enable,
  output logic [1:0]       macro_write,
  output logic [1:0][7:0]  macro_address,
  output logic [63:0]      macro_write_data,
  input  logic [1:0][63:0] macro_read_data
);

  localparam int WRITE_BACK_OFFSET = 21;
  localparam int ABORT_FLUSH_CYCLES = 24;
  localparam logic [1:0] PHASE_LEAD = 2'd3;

  logic             write_q;
  logic             write_bank_q;
  logic [7:0]       write_address_q;
  logic [63:0]      write_data_q;

  logic [1:0]       function_write;
  logic [1:0]       function_read;
  logic [1:0]       cfg_access;
  logic             any_function_write;
  logic             cfg_load;
  logic [1:0]       enable_next;
  logic [1:0]       write_next;
  logic [1:0][7:0]  address_next;
  logic [63:0]      bist_pattern;

  logic [1:0][1:0]  read_tag;
  logic             function_tag [0:2];
  logic             readback_tag [0:2];
  logic             bank_tag [0:2];
  logic             bist_tag [0:2];
  logic [2:0][2:0]  expect_tag;

  logic [1:0][63:0] read_data_q;
  logic [63:0]      expected;

  logic [4:0]       flush_count;

  // write-back register at the east channel
  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank_q <= write_bank;
    write_address_q <= write_address;
    if (write_valid) begin
      write_data_q <= out_data;
    end
  end

  // macro input registers
  assign bist_pattern = {32{bist_checker && bist_address[0], bist_checker && !bist_address[0]}} ^ {64{bist_invert}};
  assign any_function_write = write_q && !kill;
  assign cfg_load = cfg_tile && cfg_write;

  for (genvar m = 0; m < 2; m++) begin : g_macro_request
    assign function_write[m] = any_function_write && write_bank_q == 1'(m);
    assign function_read[m] = read_valid && !kill && read_bank == 1'(m);
    assign cfg_access[m] = cfg_tile && (cfg_write || cfg_read) && current_bank == 1'(m);

    always_comb begin
      enable_next[m] = 1'b0;
      write_next[m] = 1'b0;
      address_next[m] = macro_address[m];
      if (bist_active) begin
        enable_next[m] = bist_valid;
        write_next[m] = bist_write;
        address_next[m] = bist_address;
      end else if (function_write[m]) begin
        enable_next[m] = 1'b1;
        write_next[m] = 1'b1;
        address_next[m] = write_address_q;
      end else if (function_read[m]) begin
        enable_next[m] = 1'b1;
        address_next[m] = read_address;
      end else if (cfg_access[m]) begin
        enable_next[m] = 1'b1;
        write_next[m] = cfg_write;
        address_next[m] = cfg_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
    end else begin
      macro_enable <= enable_next;
      macro_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= address_next;
    if (bist_active) begin
      macro_write_data <= bist_pattern;
    end else if (any_function_write) begin
      macro_write_data <= write_data_q;
    end else if (cfg_load) begin
      macro_write_data <= cfg_data;
    end
  end

  // read pipeline tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tag[0] <= '0;
      read_tag[1] <= '0;
      for (int i = 0; i < 3; i++) begin
        function_tag[i] <= 1'b0;
        readback_tag[i] <= 1'b0;
        bist_tag[i] <= 1'b0;
      end
    end else begin
      read_tag[0] <= enable_next & ~write_next;
      read_tag[1] <= read_tag[0];
      function_tag[0] <= !bist_active && |function_read;
      readback_tag[0] <= cfg_tile && cfg_read;
      bist_tag[0] <= bist_active && bist_valid && !bist_write;
      for (int i = 1; i < 3; i++) begin
        function_tag[i] <= function_tag[i-1] && !kill;
        readback_tag[i] <= readback_tag[i-1];
        bist_tag[i] <= bist_tag[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_tag[0] <= bist_active ? 1'b0 : (|function_read ? read_bank : current_bank);
    expect_tag[0] <= {bist_checker, bist_invert, bist_address[0]};
    for (int i = 1; i < 3; i++) begin
      bank_tag[i] <= bank_tag[i-1];
      expect_tag[i] <= expect_tag[i-1];
    end
  end

  // read data registers
  for (genvar m = 0; m < 2; m++) begin : g_read_data
    always_ff @(posedge clk) begin
      if (read_tag[1][m]) begin
        read_data_q[m] <= macro_read_data[m];
      end
    end
  end

  // bank multiplexer register, also the tile input stream
  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      in_valid <= 1'b0;
      readback_valid <= 1'b0;
      ctl_cfg <= 1'b0;
    end else begin
      in_valid <= function_tag[2] || (cfg_tile && cfg_word);
      readback_valid <= readback_tag[2];
      ctl_cfg <= cfg_tile && cfg_word;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_tile && cfg_word) begin
      in_data <= cfg_data;
      ctl_cfg_sel <= cfg_select;
    end else if (function_tag[2] || readback_tag[2]) begin
      in_data <= read_data_q[bank_tag[2]];
    end
  end

  assign readback_data = in_data;

  // BIST compare
  assign expected = {32{expect_tag[2][2] && expect_tag[2][0], expect_tag[2][2] && !expect_tag[2][0]}} ^ {64{expect_tag[2][1]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mismatch <= '0;
    end else begin
      bist_mismatch[0] <= bist_tag[2] && read_data_q[0] != expected;
      bist_mismatch[1] <= bist_tag[2] && read_data_q[1] != expected;
    end
  end

  // write-back checks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (kill) begin
      flush_count <= 5'(ABORT_FLUSH_CYCLES);
    end else if (flush_count != 5'd0) begin
      flush_count <= flush_count - 5'd1;
    end
  end

  // the checks look back over the whole offset, which costs simulation time only
  // verilator lint_off TICKCOUNT

  // an abort leaves words in the tile that no longer have a write-back, so the
  // result check pauses until they have left; a lead period's results are dropped
  result_matches_write_back : assert property (
    @(posedge clk) disable iff (!rst_n || kill || flush_count != 5'd0)
    out_valid == (write_valid || $past(read_valid && read_phase == PHASE_LEAD, WRITE_BACK_OFFSET - 1))
  );

  write_back_offset : assert property (
    @(posedge clk) disable iff (!rst_n || kill)
    !write_q || bist_active || ($past(read_valid, WRITE_BACK_OFFSET) && $past(read_address, WRITE_BACK_OFFSET) == write_address_q && $past(read_bank, WRITE_BACK_OFFSET) != write_bank_q)
  );
  // verilator lint_on TICKCOUNT

  same_macro_access : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(|(function_read & function_write))
  );

endmodule
