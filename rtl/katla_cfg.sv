module katla_cfg (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_early_n,

  input  logic             fab_rx_valid,
  input  logic [127:0]     fab_rx_data,
  output logic             fab_rx_ready,
  output logic             fab_tx_valid,
  output logic [127:0]     fab_tx_data,
  input  logic             fab_tx_ready,

  output logic             uprog_write,
  output logic [4:0]       uprog_address,
  output logic [12:0]      uprog_data,
  output logic             run_start,
  output logic [15:0]      run_steps,
  output logic             abort_request,
  input  logic             run_active,
  input  logic             run_done,
  input  logic [15:0]      steps_done,
  input  logic             waiting_south,
  input  logic             waiting_north,
  input  logic             current_bank,
  input  logic             bist_active,

  output logic [7:0]       bus_tiles,
  output logic             bus_write,
  output logic             bus_read,
  output logic             bus_word,
  output logic [7:0]       bus_address,
  output logic [3:0]       bus_select,
  output logic [63:0]      bus_data,
  input  logic [7:0]       readback_valid,
  input  logic [7:0][63:0] readback_data
);

  localparam logic [3:0] OP_UPROG = 4'd1;
  localparam logic [3:0] OP_COEF = 4'd2;
  localparam logic [3:0] OP_BOUND = 4'd3;
  localparam logic [3:0] OP_EDGE = 4'd4;
  localparam logic [3:0] OP_LOAD = 4'd5;
  localparam logic [3:0] OP_READ = 4'd6;
  localparam logic [3:0] OP_RUN = 4'd7;
  localparam logic [3:0] OP_ABORT = 4'd8;
  localparam logic [3:0] OP_STATUS = 4'd9;

  localparam logic [3:0] ANSWER_ACK = 4'd1;
  localparam logic [3:0] ANSWER_DONE = 4'd2;
  localparam logic [3:0] ANSWER_BUSY = 4'd3;
  localparam logic [3:0] ANSWER_ERROR = 4'd4;
  localparam logic [3:0] ANSWER_DATA = 4'd5;
  localparam logic [3:0] ANSWER_STATUS = 4'd6;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    CONFIG,
    LOAD_BEAT,
    LOAD_LOW,
    LOAD_HIGH,
    DISCARD,
    REPLY,
    READ_HEADER,
    READ_LOW,
    READ_HIGH,
    READ_WAIT,
    READ_SEND
  } state_t;

  // kept in its own encoding, so that the netlist keeps the register as written
  (* fsm_encoding = "none" *)
  state_t         state_q;
  logic [127:0]   beat_q;
  logic [3:0]     opcode_q;
  logic [2:0]     tile_q;
  logic           all_q;
  logic [7:0]     address_q;
  logic [2:0]     element_q;
  logic [15:0]    count_q;
  logic           more_q;
  logic [2:0]     index_q;
  logic           half_q;
  logic [3:0]     reply_code_q;
  logic           done_pending_q;

  logic           ready_state;
  logic           accept;
  logic           busy;
  logic           known;
  logic [3:0]     header_opcode;
  logic [15:0]    header_count;

  logic           tx_free;
  logic           reply_ready;
  logic           done_due;
  logic           load_done;
  logic           load_reply;
  logic [127:0]   reply_beat;
  logic [127:0]   done_beat;

  logic [1:0]     config_element;
  logic           config_second;
  logic           config_last;
  logic [3:0]     config_select;
  logic [63:0]    config_data;
  logic [7:0]     tile_mask;
  logic [63:0]    returned_data;

  // ready stays low through both reset stages
  assign ready_state = (state_q == IDLE && !fab_tx_valid && !done_pending_q)
                    || state_q == LOAD_BEAT
                    || (state_q == LOAD_HIGH && more_q)
                    || (state_q == DISCARD && more_q);
  assign fab_rx_ready = ready_state && rst_early_n && rst_n;
  assign accept = fab_rx_valid && fab_rx_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_q <= fab_rx_data;
    end else if (state_q == READ_WAIT && readback_valid[tile_q]) begin
      if (half_q) begin
        beat_q[127:64] <= returned_data;
      end else begin
        beat_q[63:0] <= returned_data;
      end
    end
  end

  assign returned_data = readback_data[tile_q];

  // header decode
  assign header_opcode = beat_q[3:0];
  assign header_count = beat_q[31:16];
  assign known = header_opcode >= OP_UPROG && header_opcode <= OP_STATUS;
  assign busy = bist_active ? header_opcode != OP_STATUS : run_active && header_opcode != OP_ABORT && header_opcode != OP_STATUS;

  // configuration words
  assign config_element = element_q[2] ? index_q[2:1] : element_q[1:0];
  assign config_second = index_q[0];
  assign tile_mask = all_q ? 8'hFF : 8'd1 << tile_q;

  always_comb begin
    config_select = {1'b0, config_second, config_element};
    config_data = beat_q[95:32];
    config_last = element_q[2] ? index_q == 3'd7 : config_second;
    if (opcode_q == OP_COEF && config_second) begin
      config_data = {48'd0, beat_q[111:96]};
    end
    if (opcode_q == OP_BOUND) begin
      config_select = 4'd8;
      config_last = 1'b1;
    end
    if (opcode_q == OP_EDGE) begin
      config_select = config_second ? 4'd10 : 4'd9;
      config_data = config_second ? {31'd0, beat_q[97], beat_q[95:64]} : {31'd0, beat_q[96], beat_q[63:32]};
      config_last = config_second;
    end
  end

  // parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      uprog_write <= 1'b0;
      run_start <= 1'b0;
      abort_request <= 1'b0;
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      bus_word <= 1'b0;
    end else begin
      uprog_write <= 1'b0;
      run_start <= 1'b0;
      abort_request <= 1'b0;
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      bus_word <= 1'b0;
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= DECODE;
          end
        end

        DECODE: begin
          state_q <= REPLY;
          if (busy) begin
            if (header_opcode == OP_LOAD && header_count != 16'd0) begin
              state_q <= DISCARD;
            end
          end else if (known) begin
            case (header_opcode)
              OP_UPROG: begin
                uprog_write <= 1'b1;
              end
              OP_COEF, OP_BOUND, OP_EDGE: begin
                state_q <= CONFIG;
              end
              OP_LOAD: begin
                if (header_count != 16'd0) begin
                  state_q <= LOAD_BEAT;
                end
              end
              OP_READ: begin
                if (!beat_q[7]) begin
                  state_q <= READ_HEADER;
                end
              end
              OP_RUN: begin
                if (header_count != 16'd0) begin
                  run_start <= 1'b1;
                  state_q <= IDLE;
                end
              end
              OP_ABORT: begin
                abort_request <= run_active;
              end
              default: begin
              end
            endcase
          end
        end

        CONFIG: begin
          bus_word <= 1'b1;
          if (config_last) begin
            state_q <= REPLY;
          end
        end

        LOAD_BEAT: begin
          if (accept) begin
            state_q <= LOAD_LOW;
          end
        end

        LOAD_LOW: begin
          bus_write <= 1'b1;
          state_q <= LOAD_HIGH;
        end

        LOAD_HIGH: begin
          bus_write <= 1'b1;
          if (accept) begin
            state_q <= LOAD_LOW;
          end else if (more_q) begin
            state_q <= LOAD_BEAT;
          end else begin
            state_q <= REPLY;
          end
        end

        DISCARD: begin
          if (!more_q) begin
            state_q <= REPLY;
          end
        end

        REPLY: begin
          if (load_reply) begin
            state_q <= IDLE;
          end
        end

        READ_HEADER: begin
          if (load_reply) begin
            state_q <= more_q ? READ_LOW : IDLE;
          end
        end

        READ_LOW: begin
          bus_read <= 1'b1;
          state_q <= READ_HIGH;
        end

        READ_HIGH: begin
          bus_read <= 1'b1;
          state_q <= READ_WAIT;
        end

        READ_WAIT: begin
          if (readback_valid[tile_q] && half_q) begin
            state_q <= READ_SEND;
          end
        end

        READ_SEND: begin
          if (load_reply) begin
            state_q <= count_q != 16'd1 ? READ_LOW : IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // packet fields and counters
  always_ff @(posedge clk) begin
    if (state_q == DECODE) begin
      opcode_q <= header_opcode;
      tile_q <= beat_q[6:4];
      all_q <= beat_q[7];
      address_q <= beat_q[15:8];
      element_q <= beat_q[10:8];
      count_q <= header_count;
      more_q <= header_count != 16'd0;
      index_q <= '0;
      uprog_address <= beat_q[12:8];
      uprog_data <= beat_q[44:32];
      run_steps <= header_count;
      if (busy) begin
        reply_code_q <= ANSWER_BUSY;
      end else if (!known || (header_opcode == OP_READ && beat_q[7])) begin
        reply_code_q <= ANSWER_ERROR;
      end else if (header_opcode == OP_RUN) begin
        reply_code_q <= ANSWER_DONE;
      end else if (header_opcode == OP_STATUS) begin
        reply_code_q <= ANSWER_STATUS;
      end else begin
        reply_code_q <= ANSWER_ACK;
      end
    end

    if (accept && state_q != IDLE) begin
      count_q <= count_q - 16'd1;
      more_q <= count_q != 16'd1;
    end

    if (state_q == READ_SEND && load_reply) begin
      count_q <= count_q - 16'd1;
      more_q <= count_q != 16'd1;
    end

    if (state_q == CONFIG) begin
      index_q <= index_q + 3'd1;
    end

    if (state_q == LOAD_LOW || state_q == LOAD_HIGH || state_q == READ_LOW || state_q == READ_HIGH) begin
      address_q <= address_q + 8'd1;
    end

    // a BIST that starts during a load overrides its macro writes
    if ((state_q == LOAD_BEAT || state_q == LOAD_LOW || state_q == LOAD_HIGH) && bist_active) begin
      reply_code_q <= ANSWER_BUSY;
    end

    if (state_q == READ_HIGH) begin
      half_q <= 1'b0;
    end else if (state_q == READ_WAIT && readback_valid[tile_q]) begin
      half_q <= 1'b1;
    end
  end

  // bus to the banks
  always_ff @(posedge clk) begin
    bus_tiles <= tile_mask;
    bus_address <= address_q;
    if (state_q == CONFIG) begin
      bus_select <= config_select;
      bus_data <= config_data;
    end else if (state_q == LOAD_LOW) begin
      bus_data <= beat_q[63:0];
    end else if (state_q == LOAD_HIGH) begin
      bus_data <= beat_q[127:64];
    end
  end

  // answer register, where a done answer goes ahead of a parser answer due at the same edge
  assign tx_free = !fab_tx_valid || fab_tx_ready;
  assign reply_ready = state_q == REPLY || state_q == READ_HEADER || state_q == READ_SEND;
  assign done_due = done_pending_q || run_done;
  assign load_done = tx_free && done_due;
  assign load_reply = tx_free && !done_due && reply_ready;

  always_comb begin
    done_beat = '0;
    done_beat[3:0] = ANSWER_DONE;
    done_beat[7:4] = OP_RUN;
    done_beat[31:16] = steps_done;
  end

  always_comb begin
    reply_beat = '0;
    reply_beat[3:0] = reply_code_q;
    reply_beat[7:4] = opcode_q;
    if (state_q == READ_SEND) begin
      reply_beat = beat_q;
    end else if (state_q == READ_HEADER) begin
      reply_beat[3:0] = ANSWER_DATA;
      reply_beat[31:16] = count_q;
    end else if (reply_code_q == ANSWER_STATUS) begin
      reply_beat[31:16] = steps_done;
      reply_beat[32] = run_active;
      reply_beat[33] = bist_active;
      reply_beat[34] = waiting_south;
      reply_beat[35] = waiting_north;
      reply_beat[36] = current_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_tx_valid <= 1'b0;
      done_pending_q <= 1'b0;
    end else begin
      fab_tx_valid <= load_done || load_reply || (fab_tx_valid && !fab_tx_ready);
      done_pending_q <= done_due && !load_done;
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      fab_tx_data <= done_beat;
    end else if (load_reply) begin
      fab_tx_data <= reply_beat;
    end
  end

endmodule
