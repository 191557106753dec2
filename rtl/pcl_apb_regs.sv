// APB registers for command staging, FIFO status, lost commands and active banks.
module pcl_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [7:0]  paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // command FIFO
  output logic        push,
  output logic [80:0] push_data,
  input  logic        fifo_full,
  input  logic        fifo_empty,
  input  logic        core_reset_seen,

  // core domain state
  input  logic [7:0]  lost_gray,
  input  logic [7:0]  bank_sel
);

  localparam logic [7:0] ADDR_CMD_DATA0 = 8'h00;
  localparam logic [7:0] ADDR_CMD_DATA1 = 8'h04;
  localparam logic [7:0] ADDR_CMD       = 8'h08;
  localparam logic [7:0] ADDR_STATUS    = 8'h0C;
  localparam logic [7:0] ADDR_LOST      = 8'h10;
  localparam logic [7:0] ADDR_ACTIVE    = 8'h14;

  logic        access;
  logic        alive;
  logic        decide;
  logic        mapped;
  logic        command_valid;
  logic        command_refused;
  logic [31:0] read_value;

  logic [31:0] cmd_data0;
  logic [31:0] cmd_data1;
  logic        data0_clk;
  logic        data1_clk;

  logic [7:0]  lost_sync;
  logic [7:0]  lost_count;
  logic [7:0]  active;

  // CORE STATE SYNCHRONIZERS
  pcl_sync #(.WIDTH(8)) u_lost_sync (
    .clk (pclk),
    .d   (lost_gray),
    .q   (lost_sync)
  );

  pcl_sync #(.WIDTH(8)) u_active_sync (
    .clk (pclk),
    .d   (bank_sel),
    .q   (active)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_lost_decode
    assign lost_count[bit_index] = ^lost_sync[7:bit_index];
  end

  // DECODE
  // Every transfer is decided in its first access cycle and ends in the next
  // one, with pready, prdata and pslverr from flops. pready stays low while
  // the block is in reset and in the cycle after, so a transfer that meets
  // the reset waits instead of being lost.
  assign access = psel & penable;
  assign decide = access & alive & ~pready;

  assign mapped = (paddr == ADDR_CMD_DATA0) | (paddr == ADDR_CMD_DATA1) | (paddr == ADDR_CMD) | (paddr == ADDR_STATUS) | (paddr == ADDR_LOST) | (paddr == ADDR_ACTIVE);
  assign command_valid = (pwdata[31:30] == 2'b10) | ((pwdata[31:30] == 2'b01) & (pwdata[20:16] <= 5'd25));
  assign command_refused = fifo_full | core_reset_seen | ~command_valid;

  always_comb begin
    case (paddr)
      ADDR_CMD_DATA0: read_value = cmd_data0;
      ADDR_CMD_DATA1: read_value = cmd_data1;
      ADDR_STATUS:    read_value = {29'd0, fifo_empty, fifo_full, core_reset_seen};
      ADDR_LOST:      read_value = {24'd0, lost_count};
      ADDR_ACTIVE:    read_value = {24'd0, active};
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
      pready <= 1'b0;
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else begin
      alive <= 1'b1;
      pready <= decide;
      prdata <= (decide && !pwrite) ? read_value : 32'd0;
      pslverr <= decide & (~mapped | (pwrite & (paddr == ADDR_CMD) & command_refused));
    end
  end

  // COMMAND DATA
  pcl_clock_gate u_data0_gate (
    .clk         (pclk),
    .enable      (decide & pwrite & (paddr == ADDR_CMD_DATA0)),
    .test_enable (test_enable),
    .gclk        (data0_clk)
  );

  pcl_clock_gate u_data1_gate (
    .clk         (pclk),
    .enable      (decide & pwrite & (paddr == ADDR_CMD_DATA1)),
    .test_enable (test_enable),
    .gclk        (data1_clk)
  );

  always_ff @(posedge data0_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_data0 <= 32'd0;
    end else begin
      cmd_data0 <= pwdata;
    end
  end

  always_ff @(posedge data1_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_data1 <= 32'd0;
    end else begin
      cmd_data1 <= pwdata;
    end
  end

  // COMMAND PUSH
  // Entry layout: op, bank, tenant, table, word, data.
  assign push = decide & pwrite & (paddr == ADDR_CMD) & ~command_refused;
  assign push_data = {pwdata[31:30], pwdata[28], pwdata[26:24], pwdata[20:16], pwdata[5:0], cmd_data1, cmd_data0};

endmodule
