// Four-entry command FIFO from the APB clock into the core clock.
module pcl_cmd_fifo (
  input  logic        test_enable,

  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        rst_n_pin,       // core reset pin, before its synchronizer
  input  logic        push,
  input  logic [80:0] push_data,
  output logic        full,
  output logic        empty,
  output logic        core_reset_seen,

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        presetn_pin,     // APB reset pin, before its synchronizer
  input  logic        engine_busy,
  input  logic        pop,
  output logic        head_valid,
  output logic [80:0] head_data,
  output logic        flush,
  output logic        both_reset,
  output logic [7:0]  lost_gray
);

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] gray_increment(input logic [2:0] gray);
    logic [2:0] binary;
    binary = gray_to_binary(gray) + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [7:0] gray8_increment(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    binary = binary + 8'd1;
    return binary ^ (binary >> 1);
  endfunction

  logic [2:0]  write_gray;
  logic [2:0]  write_gray_sync;
  logic [1:0]  write_index;
  logic [2:0]  read_gray;
  logic [2:0]  read_gray_sync;
  logic [1:0]  read_index;
  logic [80:0] entry [4];

  logic        core_pin_sync;
  logic        apb_pin_sync;
  logic        apb_reset_seen;
  logic        not_empty;
  logic [2:0]  flush_target;   // write pointer as seen during the last APB reset
  logic [2:0]  discard_target;
  logic        flush_armed;
  logic        discard;
  logic        advance;

  // WRITE SIDE
  pcl_sync u_core_reset_sync (
    .clk (pclk),
    .d   (rst_n_pin),
    .q   (core_pin_sync)
  );

  pcl_sync #(.WIDTH(3)) u_read_pointer_sync (
    .clk (pclk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign core_reset_seen = ~core_pin_sync;
  assign write_index = 2'(gray_to_binary(write_gray));
  assign full = (write_gray == {~read_gray_sync[2:1], read_gray_sync[0]});
  assign empty = (write_gray == read_gray_sync);

  // The write pointer has no reset of its own. It is cleared only while this
  // side sees both resets, so a core reset alone never moves it under the
  // read side.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n && core_reset_seen) begin
      write_gray <= 3'd0;
    end else if (push) begin
      write_gray <= gray_increment(write_gray);
    end
  end

  // ENTRY STORAGE
  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [80:0] stored;

    assign entry_enable = push & (write_index == 2'(slot));

    pcl_clock_gate u_gate (
      .clk         (pclk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[slot] = stored;
  end

  // READ SIDE
  pcl_sync u_apb_reset_sync (
    .clk (clk),
    .d   (presetn_pin),
    .q   (apb_pin_sync)
  );

  pcl_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign apb_reset_seen = ~apb_pin_sync;
  assign both_reset = ~core_rst_n & apb_reset_seen;
  assign read_index = 2'(gray_to_binary(read_gray));
  assign not_empty = (read_gray != write_gray_sync);

  // Entries are read in the core clock. An entry is stable from the time
  // its write pointer arrives here until the read pointer passes it.
  assign head_data = entry[read_index];
  assign head_valid = core_rst_n & not_empty & ~flush;

  // APB RESET FLUSH
  // While the APB reset is seen here the target follows the write pointer.
  // The engine completes a command that it has started, and the entries up
  // to the target are discarded after it. Entries pushed after the release
  // arrive later than the release itself, so they are kept.
  always_ff @(posedge clk) begin
    if (apb_reset_seen) begin
      flush_target <= write_gray_sync;
    end
  end

  // The register lags by one cycle, so the first cycle of a reset takes the
  // synchronized pointer itself. A stale target would discard a full turn.
  assign discard_target = apb_reset_seen ? write_gray_sync : flush_target;
  assign flush = apb_reset_seen | (flush_armed & (read_gray != discard_target));

  always_ff @(posedge clk) begin
    flush_armed <= flush;
  end

  // DISCARD
  // A core reset alone discards every entry, including one that the engine
  // had started. With the core running, the flush waits for the engine.
  always_comb begin
    if (!core_rst_n) begin
      discard = ~apb_reset_seen & not_empty;
    end else begin
      discard = flush & ~engine_busy & (read_gray != discard_target);
    end
  end

  assign advance = pop | discard;

  // READ POINTER AND LOST COUNTER
  // Hazard: each side takes the other reset pin through its own synchronizer,
  // so a reset of one domain that begins within about 40 ns of the other's
  // release can be taken as a reset of both by one side only. If that is the
  // core side, bank_sel is cleared as well. The pointers disagree until the
  // discards have caught up, and LOST can count up to seven entries that did
  // not exist.
  always_ff @(posedge clk) begin
    if (both_reset) begin
      read_gray <= 3'd0;
    end else if (advance) begin
      read_gray <= gray_increment(read_gray);
    end
  end

  always_ff @(posedge clk) begin
    if (both_reset) begin
      lost_gray <= 8'd0;
    end else if (discard) begin
      lost_gray <= gray8_increment(lost_gray);
    end
  end

endmodule
