// Lookup partition with its key builder, lookup engine, three table macros and one write-bus stage.
module pcl_lookup #(
  parameter int WINDOW_BYTES = 96
) (
  input  logic         clk,
  input  logic         rst_n,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // HEADER STREAM
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,
  input  logic         hdr_first,
  input  logic         hdr_last,
  input  logic [2:0]   hdr_tenant,
  input  logic [7:0]   hdr_l3_offset,
  input  logic [7:0]   hdr_l4_offset,
  input  logic [7:0]   hdr_tag,

  // FRAME AND TABLE WRITES
  input  logic         frame_start,
  input  logic [7:0]   bank_sel,
  input  logic         wr_valid,
  input  logic [1:0]   wr_macro,
  input  logic [10:0]  wr_addr,
  input  logic [63:0]  wr_data,

  // LOOKUP RESULT
  output logic         lk_valid,
  output logic [3:0]   lk_id_a,
  output logic [3:0]   lk_id_b,
  output logic [2:0]   lk_tenant,
  output logic         lk_bank,
  output logic [7:0]   lk_tag,
  output logic         lk_error,

  // PACKET-BUFFER WRITE BUS
  input  logic [255:0] pbw_in_data,
  input  logic [31:0]  pbw_in_ctrl,
  output logic [255:0] pbw_out_data,
  output logic [31:0]  pbw_out_ctrl
);

  logic test_enable;
  logic lookup_rst_n;

  assign test_enable = scan_en | test_mode;

  // Chains are stitched in the flow.
  assign scan_out = '0;

  // RESET
  pcl_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (lookup_rst_n)
  );

  // KEY BUILDER
  logic         launch;
  logic         launch_ahead;
  logic         key_valid;
  logic [103:0] key_chunks;
  logic [2:0]   key_tenant;
  logic [7:0]   key_tag;
  logic         key_error;

  pcl_key_builder #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_key_builder (
    .clk           (clk),
    .rst_n         (lookup_rst_n),
    .test_enable   (test_enable),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_first     (hdr_first),
    .hdr_last      (hdr_last),
    .hdr_tenant    (hdr_tenant),
    .hdr_l3_offset (hdr_l3_offset),
    .hdr_l4_offset (hdr_l4_offset),
    .hdr_tag       (hdr_tag),
    .launch_ahead  (launch_ahead),
    .launch        (launch),
    .key_valid     (key_valid),
    .key_chunks    (key_chunks),
    .key_tenant    (key_tenant),
    .key_tag       (key_tag),
    .key_error     (key_error)
  );

  // LOOKUP ENGINE
  logic [2:0]       sram_enable;
  logic [2:0]       sram_write;
  logic [2:0][10:0] sram_addr;
  logic [63:0]      sram_wdata;
  logic [2:0][63:0] sram_rdata;

  pcl_lookup_engine u_lookup_engine (
    .clk          (clk),
    .rst_n        (lookup_rst_n),
    .test_enable  (test_enable),
    .frame_start  (frame_start),
    .bank_sel     (bank_sel),
    .wr_valid     (wr_valid),
    .wr_macro     (wr_macro),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .key_valid    (key_valid),
    .key_chunks   (key_chunks),
    .key_tenant   (key_tenant),
    .key_tag      (key_tag),
    .key_error    (key_error),
    .launch       (launch),
    .launch_ahead (launch_ahead),
    .sram_enable  (sram_enable),
    .sram_write   (sram_write),
    .sram_addr    (sram_addr),
    .sram_wdata   (sram_wdata),
    .sram_rdata   (sram_rdata),
    .lk_valid     (lk_valid),
    .lk_id_a      (lk_id_a),
    .lk_id_b      (lk_id_b),
    .lk_tenant    (lk_tenant),
    .lk_bank      (lk_bank),
    .lk_tag       (lk_tag),
    .lk_error     (lk_error)
  );

  // TABLE MACROS
  pcl_sram_2048x64 u_sram_a (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata[0])
  );

  pcl_sram_2048x64 u_sram_b (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata[1])
  );

  pcl_sram_2048x64 u_sram_c (
    .clk    (clk),
    .enable (sram_enable[2]),
    .write  (sram_write[2]),
    .addr   (sram_addr[2]),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata[2])
  );

  // WRITE BUS STAGE
  pcl_bus_stage u_bus_stage (
    .clk         (clk),
    .test_enable (test_enable),
    .in_data     (pbw_in_data),
    .in_ctrl     (pbw_in_ctrl),
    .out_data    (pbw_out_data),
    .out_ctrl    (pbw_out_ctrl)
  );

endmodule
