// In-order executor of table writes and bank swaps taken from the command FIFO.
module pcl_write_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        both_reset,
  input  logic [2:0]  phase,

  // command FIFO
  input  logic        head_valid,
  input  logic [80:0] head_data,
  input  logic        flush,
  output logic        busy,
  output logic        pop,

  // frame counter
  output logic        write_request,
  input  logic        write_grant,

  // partition write broadcast
  output logic        wr_valid,
  output logic [1:0]  wr_macro,
  output logic [10:0] wr_addr,
  output logic [63:0] wr_data,

  // final and action table writes
  output logic        top_write_final,
  output logic        top_write_action,
  output logic        top_write_bank,
  output logic [2:0]  top_write_tenant,
  output logic [5:0]  top_write_word,

  output logic [7:0]  bank_sel
);

  typedef enum logic [2:0] {
    IDLE,
    FRAME_WAIT,     // partition write, waiting for its write frame
    FRAME_WRITE,    // partition write broadcast
    PHASE_WAIT,     // top write, waiting for an odd phase
    TABLE_WRITE,    // top write strobe
    SWAP,
    SWAP_HOLD
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic        load;
  logic        data_clk;

  logic        head_swap;
  logic        head_bank;
  logic [2:0]  head_tenant;
  logic [4:0]  head_table;
  logic [5:0]  head_word;
  logic [4:0]  head_target;  // {macro, slot} of a partition table

  logic        command_bank;
  logic [2:0]  command_tenant;
  logic [5:0]  command_word;
  logic [2:0]  command_slot;
  logic        command_action;

  // COMMAND DECODE
  // Entry layout: op, bank, tenant, table, word, data.
  assign head_swap = (head_data[80:79] == 2'b10);
  assign head_bank = head_data[78];
  assign head_tenant = head_data[77:75];
  assign head_table = head_data[74:70];
  assign head_word = head_data[69:64];

  // Table to macro and slot, from the partition read schedule
  always_comb begin
    case (head_table)
      5'd0:    head_target = {2'd0, 3'd0};  // F0
      5'd1:    head_target = {2'd0, 3'd1};  // F1
      5'd2:    head_target = {2'd1, 3'd1};  // F2
      5'd3:    head_target = {2'd0, 3'd2};  // F3
      5'd4:    head_target = {2'd1, 3'd2};  // F4
      5'd5:    head_target = {2'd0, 3'd3};  // F5
      5'd6:    head_target = {2'd1, 3'd3};  // F6
      5'd7:    head_target = {2'd1, 3'd4};  // F7
      5'd8:    head_target = {2'd2, 3'd7};  // F8
      5'd9:    head_target = {2'd2, 3'd4};  // F9
      5'd10:   head_target = {2'd0, 3'd5};  // F10
      5'd11:   head_target = {2'd1, 3'd5};  // F11
      5'd12:   head_target = {2'd2, 3'd5};  // F12
      5'd13:   head_target = {2'd0, 3'd4};  // X1_0
      5'd14:   head_target = {2'd0, 3'd6};  // X1_1
      5'd15:   head_target = {2'd1, 3'd6};  // X1_2
      5'd16:   head_target = {2'd2, 3'd6};  // X1_3
      5'd17:   head_target = {2'd0, 3'd7};  // X1_4
      5'd18:   head_target = {2'd1, 3'd7};  // X1_5
      5'd19:   head_target = {2'd1, 3'd0};  // X2_0
      5'd20:   head_target = {2'd2, 3'd0};  // X2_1
      5'd21:   head_target = {2'd2, 3'd1};  // X2_2
      5'd22:   head_target = {2'd2, 3'd2};  // X3_0
      default: head_target = {2'd2, 3'd3};  // X3_1
    endcase
  end

  // COMMAND REGISTERS
  // The head entry is taken over in one cycle. From then on the engine
  // drives every port from its own registers.
  assign load = (state == IDLE) & head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_bank <= 1'b0;
      command_tenant <= 3'd0;
      command_word <= 6'd0;
      command_slot <= 3'd0;
      command_action <= 1'b0;
      wr_macro <= 2'd0;
    end else if (load) begin
      command_bank <= head_swap ? head_bank : ~bank_sel[head_tenant];
      command_tenant <= head_tenant;
      command_word <= head_word;
      command_slot <= head_target[2:0];
      command_action <= head_table[0];
      wr_macro <= head_target[4:3];
    end
  end

  pcl_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load & ~head_swap),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_data <= head_data[63:0];
  end

  assign wr_addr = {command_slot, command_bank, command_tenant, command_word[3:0]};
  assign top_write_bank = command_bank;
  assign top_write_tenant = command_tenant;
  assign top_write_word = command_word;

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 5'd0;
      wr_valid <= 1'b0;
      top_write_final <= 1'b0;
      top_write_action <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid) begin
            if (head_swap) begin
              state <= SWAP;
            end else if (head_table[4] && head_table[3]) begin
              state <= PHASE_WAIT;
            end else begin
              state <= FRAME_WAIT;
            end
          end
        end

        // The grant comes in phase 6. wr_valid covers phases 7 to 5, and the
        // command completes 16 cycles after phase 0 of the write frame,
        // when instance 3 has written macro C.
        FRAME_WAIT: begin
          if (flush) begin
            state <= IDLE;
          end else if (write_grant) begin
            state <= FRAME_WRITE;
            count <= 5'd17;
            wr_valid <= 1'b1;
          end
        end

        FRAME_WRITE: begin
          count <= count - 5'd1;
          if (phase == 3'd5) begin
            wr_valid <= 1'b0;
          end
          if (count == 5'd0) begin
            state <= IDLE;
          end
        end

        PHASE_WAIT: begin
          if (flush) begin
            state <= IDLE;
          end else if (!phase[0]) begin
            state <= TABLE_WRITE;
            top_write_final <= ~command_action;
            top_write_action <= command_action;
          end
        end

        TABLE_WRITE: begin
          state <= IDLE;
          top_write_final <= 1'b0;
          top_write_action <= 1'b0;
        end

        // Keys launched before the swap finish their last read within the
        // hold, so the next write cannot reach a bank that they still read.
        SWAP: begin
          state <= SWAP_HOLD;
          count <= 5'd23;
        end

        SWAP_HOLD: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign write_request = (state == FRAME_WAIT) & ~flush;
  assign busy = (state != IDLE) & (state != SWAP_HOLD);
  assign pop = ((state == FRAME_WRITE) & (count == 5'd0)) | (state == TABLE_WRITE) | (state == SWAP);

  // BANK SELECT
  // Kept through a core reset alone and cleared only while both domains are
  // in reset, because the tables themselves survive a core reset.
  always_ff @(posedge clk) begin
    if (both_reset) begin
      bank_sel <= 8'd0;
    end else if (state == SWAP) begin
      bank_sel[command_tenant] <= command_bank;
    end
  end

endmodule
