// Runs the fixed modulo read schedule of the 24 partition tables over the three macros.
module pcl_lookup_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // FRAME AND TABLE WRITES
  input  logic             frame_start,
  input  logic [7:0]       bank_sel,
  input  logic             wr_valid,
  input  logic [1:0]       wr_macro,
  input  logic [10:0]      wr_addr,
  input  logic [63:0]      wr_data,

  // KEY BUILDER
  input  logic             key_valid,
  input  logic [103:0]     key_chunks,
  input  logic [2:0]       key_tenant,
  input  logic [7:0]       key_tag,
  input  logic             key_error,
  output logic             launch,
  output logic             launch_ahead,

  // TABLE MACROS
  output logic [2:0]       sram_enable,
  output logic [2:0]       sram_write,
  output logic [2:0][10:0] sram_addr,
  output logic [63:0]      sram_wdata,
  input  logic [2:0][63:0] sram_rdata,

  // LOOKUP RESULT
  output logic             lk_valid,
  output logic [3:0]       lk_id_a,
  output logic [3:0]       lk_id_b,
  output logic [2:0]       lk_tenant,
  output logic             lk_bank,
  output logic [7:0]       lk_tag,
  output logic             lk_error
);

  localparam int A = 0;
  localparam int B = 1;
  localparam int C = 2;

  function automatic logic [3:0] chunk_high(input logic [103:0] chunks, input int index);
    return chunks[8*index+4 +: 4];
  endfunction

  function automatic logic [3:0] chunk_low(input logic [103:0] chunks, input int index);
    return chunks[8*index +: 4];
  endfunction

  // FRAME PHASE
  logic [2:0] phase_q;
  logic       launch_slot_q;
  logic       write_frame_q;

  assign launch_ahead = frame_start & ~wr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      launch_slot_q <= 1'b0;
      write_frame_q <= 1'b0;
    end else begin
      phase_q <= frame_start ? 3'd0 : phase_q + 3'd1;
      launch_slot_q <= launch_ahead;
      if (frame_start) begin
        write_frame_q <= wr_valid;
      end
    end
  end

  // WRITE CAPTURE
  logic        write_capture;
  logic        write_clk;
  logic [1:0]  wr_macro_q;
  logic [10:0] wr_addr_q;
  logic [63:0] wr_data_q;

  assign write_capture = frame_start & wr_valid;

  pcl_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_capture),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_macro_q <= '0;
      wr_addr_q <= '0;
      wr_data_q <= '0;
    end else begin
      wr_macro_q <= wr_macro;
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
    end
  end

  assign sram_wdata = wr_data_q;

  // KEYS IN FLIGHT
  // at_offset[k] is set while a key is k cycles past its launch. Launches are
  // at least 8 cycles apart, so a macro never sees two set bits among the
  // offsets that it serves.
  logic [13:1] offset_q;
  logic [13:0] at_offset;

  assign launch = launch_slot_q & key_valid;
  assign at_offset = {offset_q, launch};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q <= '0;
    end else begin
      offset_q <= at_offset[12:0];
    end
  end

  // LAUNCHED KEY
  // The current key is reloaded at the next launch, which is offset 8 of the
  // key before it. Its tenant, bank, tag and error move to previous_* at the
  // end of offset 7 and serve offsets 8 to 13 from there.
  logic         bank_now;
  logic         current_clk;
  logic [103:0] current_chunks;
  logic [2:0]   current_tenant;
  logic         current_bank;
  logic [7:0]   current_tag;
  logic         current_error;
  logic [2:0]   previous_tenant;
  logic         previous_bank;
  logic [7:0]   previous_tag;
  logic         previous_error;

  assign bank_now = bank_sel[key_tenant];

  pcl_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (test_enable),
    .gclk        (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_chunks <= '0;
      current_tenant <= '0;
      current_bank <= 1'b0;
      current_tag <= '0;
      current_error <= 1'b0;
    end else begin
      current_chunks <= key_chunks;
      current_tenant <= key_tenant;
      current_bank <= bank_now;
      current_tag <= key_tag;
      current_error <= key_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_tenant <= '0;
      previous_bank <= 1'b0;
      previous_tag <= '0;
      previous_error <= 1'b0;
    end else if (at_offset[7]) begin
      previous_tenant <= current_tenant;
      previous_bank <= current_bank;
      previous_tag <= current_tag;
      previous_error <= current_error;
    end
  end

  // MACRO OUTPUT REGISTERS
  // dout_q takes A_DOUT with no logic in front, one cycle after every read.
  logic [2:0]       read_q;
  logic [2:0][63:0] dout_q;
  logic [2:0][3:0]  select_q;
  logic [2:0][3:0]  entry;

  for (genvar macro = 0; macro < 3; macro++) begin : g_dout
    logic dout_clk;

    pcl_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_q[macro]),
      .test_enable (test_enable),
      .gclk        (dout_clk)
    );

    always_ff @(posedge dout_clk or negedge rst_n) begin
      if (!rst_n) begin
        dout_q[macro] <= '0;
      end else begin
        dout_q[macro] <= sram_rdata[macro];
      end
    end

    assign entry[macro] = dout_q[macro][4*select_q[macro] +: 4];
  end

  // ID REGISTERS
  logic [3:0] id_f0;
  logic [3:0] id_f1;
  logic [3:0] id_f2;
  logic [3:0] id_f3;
  logic [3:0] id_f4;
  logic [3:0] id_f5;
  logic [3:0] id_f7;
  logic [3:0] id_f8;
  logic [3:0] id_f10;
  logic [3:0] id_f12;
  logic [3:0] id_x1_0;
  logic [3:0] id_x1_1;
  logic [3:0] id_x1_3;
  logic [3:0] id_x1_5;
  logic [3:0] id_x2_1;
  logic [3:0] id_x3_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_f0 <= '0;
      id_f1 <= '0;
      id_f2 <= '0;
      id_f3 <= '0;
      id_f4 <= '0;
      id_f5 <= '0;
      id_f7 <= '0;
      id_f8 <= '0;
      id_f10 <= '0;
      id_f12 <= '0;
      id_x1_0 <= '0;
      id_x1_1 <= '0;
      id_x1_3 <= '0;
      id_x1_5 <= '0;
      id_x2_1 <= '0;
      id_x3_0 <= '0;
    end else begin
      if (at_offset[2]) begin
        id_f0 <= entry[A];
      end
      if (at_offset[3]) begin
        id_f1 <= entry[A];
        id_f2 <= entry[B];
      end
      if (at_offset[4]) begin
        id_f3 <= entry[A];
        id_f4 <= entry[B];
      end
      if (at_offset[5]) begin
        id_f5 <= entry[A];
      end
      if (at_offset[6]) begin
        id_f7 <= entry[B];
        id_x1_0 <= entry[A];
      end
      if (at_offset[7]) begin
        id_f10 <= entry[A];
        id_f12 <= entry[C];
      end
      if (at_offset[8]) begin
        id_x1_1 <= entry[A];
        id_x1_3 <= entry[C];
      end
      if (at_offset[9]) begin
        id_f8 <= entry[C];
        id_x1_5 <= entry[B];
      end
      if (at_offset[10]) begin
        id_x2_1 <= entry[C];
      end
      if (at_offset[12]) begin
        id_x3_0 <= entry[C];
      end
    end
  end

  // NEXT CYCLE ACCESS
  // Everything a macro needs in the next cycle is prepared here and registered.
  // Reads at offset k are set up in cycle k-1, the entry select for a read at k
  // in cycle k+1. The word address is {slot, bank, tenant, word}.
  logic [10:0] next_addr_a;
  logic [10:0] next_addr_b;
  logic [10:0] next_addr_c;
  logic        next_enable_a;
  logic        next_enable_b;
  logic        next_enable_c;
  logic        next_write_a;
  logic        next_write_b;
  logic        next_write_c;
  logic [3:0]  next_select_a;
  logic [3:0]  next_select_b;
  logic [3:0]  next_select_c;
  logic        next_direct_b;
  logic [1:0]  next_source_c;                 // 0 registered word, else entry of A, B or C

  // Macro A
  always_comb begin
    next_enable_a = 1'b1;
    next_write_a = 1'b0;
    next_addr_a = '0;
    if (write_capture && wr_macro == 2'd0) begin
      next_write_a = 1'b1;
      next_addr_a = wr_addr;
    end else if (at_offset[0]) begin
      next_addr_a = {3'd1, bank_now, key_tenant, chunk_high(key_chunks, 1)};  // F1
    end else if (at_offset[1]) begin
      next_addr_a = {3'd2, current_bank, current_tenant, chunk_high(current_chunks, 3)};  // F3
    end else if (at_offset[2]) begin
      next_addr_a = {3'd3, current_bank, current_tenant, chunk_high(current_chunks, 5)};  // F5
    end else if (at_offset[3]) begin
      next_addr_a = {3'd4, current_bank, current_tenant, id_f0};  // X1_0
    end else if (at_offset[4]) begin
      next_addr_a = {3'd5, current_bank, current_tenant, chunk_high(current_chunks, 10)};  // F10
    end else if (at_offset[5]) begin
      next_addr_a = {3'd6, current_bank, current_tenant, id_f2};  // X1_1
    end else if (at_offset[6]) begin
      next_addr_a = {3'd7, current_bank, current_tenant, entry[C]};  // X1_4
    end else begin
      next_enable_a = 1'b0;
    end
  end

  // Entry selects follow the same tables two cycles later.
  always_comb begin
    next_select_a = '0;
    if (at_offset[1]) begin
      next_select_a = chunk_low(current_chunks, 0);
    end else if (at_offset[2]) begin
      next_select_a = chunk_low(current_chunks, 1);
    end else if (at_offset[3]) begin
      next_select_a = chunk_low(current_chunks, 3);
    end else if (at_offset[4]) begin
      next_select_a = chunk_low(current_chunks, 5);
    end else if (at_offset[5]) begin
      next_select_a = id_f1;
    end else if (at_offset[6]) begin
      next_select_a = chunk_low(current_chunks, 10);
    end else if (at_offset[7]) begin
      next_select_a = id_f3;
    end else if (at_offset[8]) begin
      next_select_a = id_f10;
    end
  end

  // Macro B
  always_comb begin
    next_enable_b = 1'b1;
    next_write_b = 1'b0;
    next_addr_b = '0;
    next_direct_b = 1'b0;
    if (write_frame_q && phase_q == 3'd0 && wr_macro_q == 2'd1) begin
      next_write_b = 1'b1;
      next_addr_b = wr_addr_q;
    end else if (at_offset[0]) begin
      next_addr_b = {3'd1, bank_now, key_tenant, chunk_high(key_chunks, 2)};  // F2
    end else if (at_offset[1]) begin
      next_addr_b = {3'd2, current_bank, current_tenant, chunk_high(current_chunks, 4)};  // F4
    end else if (at_offset[2]) begin
      next_addr_b = {3'd3, current_bank, current_tenant, chunk_high(current_chunks, 6)};  // F6
    end else if (at_offset[3]) begin
      next_addr_b = {3'd4, current_bank, current_tenant, chunk_high(current_chunks, 7)};  // F7
    end else if (at_offset[4]) begin
      next_addr_b = {3'd5, current_bank, current_tenant, chunk_high(current_chunks, 11)};  // F11
    end else if (at_offset[5]) begin
      next_addr_b = {3'd6, current_bank, current_tenant, id_f4};  // X1_2
    end else if (at_offset[6]) begin
      next_addr_b = {3'd7, current_bank, current_tenant, 4'd0};  // X1_5
      next_direct_b = 1'b1;
    end else if (at_offset[7]) begin
      next_addr_b = {3'd0, current_bank, current_tenant, id_x1_0};  // X2_0
    end else begin
      next_enable_b = 1'b0;
    end
  end

  always_comb begin
    next_select_b = '0;
    if (at_offset[2]) begin
      next_select_b = chunk_low(current_chunks, 2);
    end else if (at_offset[3]) begin
      next_select_b = chunk_low(current_chunks, 4);
    end else if (at_offset[4]) begin
      next_select_b = chunk_low(current_chunks, 6);
    end else if (at_offset[5]) begin
      next_select_b = chunk_low(current_chunks, 7);
    end else if (at_offset[6]) begin
      next_select_b = chunk_low(current_chunks, 11);
    end else if (at_offset[7]) begin
      next_select_b = id_f5;
    end else if (at_offset[8]) begin
      next_select_b = id_f12;
    end else if (at_offset[9]) begin
      next_select_b = id_x1_1;
    end
  end

  // Macro C
  always_comb begin
    next_enable_c = 1'b1;
    next_write_c = 1'b0;
    next_addr_c = '0;
    next_source_c = 2'd0;
    if (write_frame_q && phase_q == 3'd3 && wr_macro_q == 2'd2) begin
      next_write_c = 1'b1;
      next_addr_c = wr_addr_q;
    end else if (at_offset[3]) begin
      next_addr_c = {3'd4, current_bank, current_tenant, chunk_high(current_chunks, 9)};  // F9
    end else if (at_offset[4]) begin
      next_addr_c = {3'd5, current_bank, current_tenant, chunk_high(current_chunks, 12)};  // F12
    end else if (at_offset[5]) begin
      next_addr_c = {3'd6, current_bank, current_tenant, entry[B]};  // X1_3
    end else if (at_offset[6]) begin
      next_addr_c = {3'd7, current_bank, current_tenant, chunk_high(current_chunks, 8)};  // F8
    end else if (at_offset[7]) begin
      next_addr_c = {3'd0, current_bank, current_tenant, 4'd0};  // X2_1
      next_source_c = 2'd2;
    end else if (at_offset[8]) begin
      next_addr_c = {3'd1, previous_bank, previous_tenant, 4'd0};  // X2_2
      next_source_c = 2'd1;
    end else if (at_offset[9]) begin
      next_addr_c = {3'd2, previous_bank, previous_tenant, 4'd0};  // X3_0
      next_source_c = 2'd2;
    end else if (at_offset[10]) begin
      next_addr_c = {3'd3, previous_bank, previous_tenant, 4'd0};  // X3_1
      next_source_c = 2'd3;
    end else begin
      next_enable_c = 1'b0;
    end
  end

  always_comb begin
    next_select_c = '0;
    if (at_offset[5]) begin
      next_select_c = chunk_low(current_chunks, 9);
    end else if (at_offset[6]) begin
      next_select_c = chunk_low(current_chunks, 12);
    end else if (at_offset[7]) begin
      next_select_c = id_f7;
    end else if (at_offset[8]) begin
      next_select_c = chunk_low(current_chunks, 8);
    end else if (at_offset[9]) begin
      next_select_c = id_x1_3;
    end else if (at_offset[10]) begin
      next_select_c = id_x1_5;
    end else if (at_offset[11]) begin
      next_select_c = id_x2_1;
    end else if (at_offset[12]) begin
      next_select_c = id_f8;
    end
  end

  // ACCESS REGISTERS
  logic [2:0][10:0] addr_q;
  logic [2:0]       enable_q;
  logic [2:0]       write_q;
  logic             direct_b_q;
  logic [1:0]       source_c_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
      enable_q <= '0;
      write_q <= '0;
      direct_b_q <= 1'b0;
      source_c_q <= '0;
      select_q <= '0;
      read_q <= '0;
    end else begin
      addr_q <= {next_addr_c, next_addr_b, next_addr_a};
      enable_q <= {next_enable_c, next_enable_b, next_enable_a};
      write_q <= {next_write_c, next_write_b, next_write_a};
      direct_b_q <= next_direct_b;
      source_c_q <= next_source_c;
      select_q <= {next_select_c, next_select_b, next_select_a};
      read_q <= sram_enable & ~sram_write;
    end
  end

  // MACRO PINS
  // F0 is read in the launch cycle itself, from the key builder and the bank
  // select port. The other words that are not registered come from a dout_q
  // entry because the schedule uses that ID two cycles after its read.
  logic [3:0] word_c;

  always_comb begin
    case (source_c_q)
      2'd1:    word_c = entry[A];
      2'd2:    word_c = entry[B];
      2'd3:    word_c = entry[C];
      default: word_c = addr_q[C][3:0];
    endcase
  end

  assign sram_enable = {enable_q[C], enable_q[B], enable_q[A] | launch};
  assign sram_write = write_q;
  assign sram_addr[A] = launch_slot_q ? {3'd0, bank_now, key_tenant, chunk_high(key_chunks, 0)} : addr_q[A];
  assign sram_addr[B] = {addr_q[B][10:4], direct_b_q ? entry[B] : addr_q[B][3:0]};
  assign sram_addr[C] = {addr_q[C][10:4], word_c};

  // LOOKUP RESULT
  logic lk_clk;

  pcl_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (at_offset[13]),
    .test_enable (test_enable),
    .gclk        (lk_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= at_offset[13];
    end
  end

  always_ff @(posedge lk_clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_id_a <= '0;
      lk_id_b <= '0;
      lk_tenant <= '0;
      lk_bank <= 1'b0;
      lk_tag <= '0;
      lk_error <= 1'b0;
    end else begin
      lk_id_a <= id_x3_0;
      lk_id_b <= entry[C];                  // X3_1
      lk_tenant <= previous_tenant;
      lk_bank <= previous_bank;
      lk_tag <= previous_tag;
      lk_error <= previous_error;
    end
  end

endmodule
