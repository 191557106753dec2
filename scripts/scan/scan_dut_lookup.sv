module scan_dut (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [5:0] scan_in,
  output logic [5:0] scan_out
);

  assign scan_out[5:4] = 2'b00;

  pcl_lookup u_lookup (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .hdr_valid     (1'b0),
    .hdr_ready     (),
    .hdr_data      (128'd0),
    .hdr_first     (1'b0),
    .hdr_last      (1'b0),
    .hdr_tenant    (3'd0),
    .hdr_l3_offset (8'd0),
    .hdr_l4_offset (8'd0),
    .hdr_tag       (8'd0),
    .frame_start   (1'b0),
    .bank_sel      (8'd0),
    .wr_valid      (1'b0),
    .wr_macro      (2'd0),
    .wr_addr       (11'd0),
    .wr_data       (64'd0),
    .lk_valid      (),
    .lk_id_a       (),
    .lk_id_b       (),
    .lk_tenant     (),
    .lk_bank       (),
    .lk_tag        (),
    .lk_error      (),
    .pbw_in_data   (256'd0),
    .pbw_in_ctrl   (32'd0),
    .pbw_out_data  (),
    .pbw_out_ctrl  ()
  );

endmodule
