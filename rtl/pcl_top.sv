// Top level of the classifier with four lookup partitions, the shared tables, the command path and the bus edge stages.
module pcl_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  // header stream 0
  input  logic         hdr0_valid,
  output logic         hdr0_ready,
  input  logic [127:0] hdr0_data,
  input  logic         hdr0_first,
  input  logic         hdr0_last,
  input  logic [2:0]   hdr0_tenant,
  input  logic [7:0]   hdr0_l3_offset,
  input  logic [7:0]   hdr0_l4_offset,
  input  logic [7:0]   hdr0_tag,

  // header stream 1
  input  logic         hdr1_valid,
  output logic         hdr1_ready,
  input  logic [127:0] hdr1_data,
  input  logic         hdr1_first,
  input  logic         hdr1_last,
  input  logic [2:0]   hdr1_tenant,
  input  logic [7:0]   hdr1_l3_offset,
  input  logic [7:0]   hdr1_l4_offset,
  input  logic [7:0]   hdr1_tag,

  // header stream 2
  input  logic         hdr2_valid,
  output logic         hdr2_ready,
  input  logic [127:0] hdr2_data,
  input  logic         hdr2_first,
  input  logic         hdr2_last,
  input  logic [2:0]   hdr2_tenant,
  input  logic [7:0]   hdr2_l3_offset,
  input  logic [7:0]   hdr2_l4_offset,
  input  logic [7:0]   hdr2_tag,

  // header stream 3
  input  logic         hdr3_valid,
  output logic         hdr3_ready,
  input  logic [127:0] hdr3_data,
  input  logic         hdr3_first,
  input  logic         hdr3_last,
  input  logic [2:0]   hdr3_tenant,
  input  logic [7:0]   hdr3_l3_offset,
  input  logic [7:0]   hdr3_l4_offset,
  input  logic [7:0]   hdr3_tag,

  // result stream
  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic [9:0]   res_tag,

  // packet-buffer write bus
  input  logic [255:0] pbw_in_data,
  input  logic [31:0]  pbw_in_ctrl,
  output logic [255:0] pbw_out_data,
  output logic [31:0]  pbw_out_ctrl,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic                 core_rst_n;
  logic                 apb_rst_n;
  logic                 test_enable;

  logic [4:0][255:0]    bus_data;     // between the bus stages, west to east
  logic [4:0][31:0]     bus_ctrl;
  logic [4:0][3:0]      scan_chain;   // chains 0 to 3 through the instances

  logic [2:0]           phase;
  logic [3:0]           frame_start;
  logic [7:0]           bank_sel;
  logic                 wr_valid;
  logic [1:0]           wr_macro;
  logic [10:0]          wr_addr;
  logic [63:0]          wr_data;

  logic [3:0]           lk_valid;
  logic [3:0][3:0]      lk_id_a;
  logic [3:0][3:0]      lk_id_b;
  logic [3:0][2:0]      lk_tenant;
  logic [3:0]           lk_bank;
  logic [3:0][7:0]      lk_tag;
  logic [3:0]           lk_error;

  logic                 write_request;
  logic                 write_grant;
  logic                 top_write_final;
  logic                 top_write_action;
  logic                 top_write_bank;
  logic [2:0]           top_write_tenant;
  logic [5:0]           top_write_word;

  logic                 push;
  logic [80:0]          push_data;
  logic                 fifo_full;
  logic                 fifo_empty;
  logic                 core_reset_seen;
  logic                 head_valid;
  logic [80:0]          head_data;
  logic                 engine_busy;
  logic                 pop;
  logic                 flush;
  logic                 both_reset;
  logic [7:0]           lost_gray;

  // RESETS AND TEST
  pcl_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  pcl_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  assign test_enable = scan_en | test_mode;

  // Chains 4 (clk) and 5 (pclk) are stitched by the flow
  assign scan_chain[0] = scan_in[3:0];
  assign scan_out[3:0] = scan_chain[4];
  assign scan_out[5:4] = 2'b00;

  // WEST BUS STAGE
  pcl_bus_stage u_bus_west (
    .clk         (clk),
    .test_enable (test_enable),
    .in_data     (pbw_in_data),
    .in_ctrl     (pbw_in_ctrl),
    .out_data    (bus_data[0]),
    .out_ctrl    (bus_ctrl[0])
  );

  // LOOKUP INSTANCE 0
  pcl_lookup u_lookup0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1]),
    .hdr_valid     (hdr0_valid),
    .hdr_ready     (hdr0_ready),
    .hdr_data      (hdr0_data),
    .hdr_first     (hdr0_first),
    .hdr_last      (hdr0_last),
    .hdr_tenant    (hdr0_tenant),
    .hdr_l3_offset (hdr0_l3_offset),
    .hdr_l4_offset (hdr0_l4_offset),
    .hdr_tag       (hdr0_tag),
    .frame_start   (frame_start[0]),
    .bank_sel      (bank_sel),
    .wr_valid      (wr_valid),
    .wr_macro      (wr_macro),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .lk_valid      (lk_valid[0]),
    .lk_id_a       (lk_id_a[0]),
    .lk_id_b       (lk_id_b[0]),
    .lk_tenant     (lk_tenant[0]),
    .lk_bank       (lk_bank[0]),
    .lk_tag        (lk_tag[0]),
    .lk_error      (lk_error[0]),
    .pbw_in_data   (bus_data[0]),
    .pbw_in_ctrl   (bus_ctrl[0]),
    .pbw_out_data  (bus_data[1]),
    .pbw_out_ctrl  (bus_ctrl[1])
  );

  // LOOKUP INSTANCE 1
  pcl_lookup u_lookup1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2]),
    .hdr_valid     (hdr1_valid),
    .hdr_ready     (hdr1_ready),
    .hdr_data      (hdr1_data),
    .hdr_first     (hdr1_first),
    .hdr_last      (hdr1_last),
    .hdr_tenant    (hdr1_tenant),
    .hdr_l3_offset (hdr1_l3_offset),
    .hdr_l4_offset (hdr1_l4_offset),
    .hdr_tag       (hdr1_tag),
    .frame_start   (frame_start[1]),
    .bank_sel      (bank_sel),
    .wr_valid      (wr_valid),
    .wr_macro      (wr_macro),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .lk_valid      (lk_valid[1]),
    .lk_id_a       (lk_id_a[1]),
    .lk_id_b       (lk_id_b[1]),
    .lk_tenant     (lk_tenant[1]),
    .lk_bank       (lk_bank[1]),
    .lk_tag        (lk_tag[1]),
    .lk_error      (lk_error[1]),
    .pbw_in_data   (bus_data[1]),
    .pbw_in_ctrl   (bus_ctrl[1]),
    .pbw_out_data  (bus_data[2]),
    .pbw_out_ctrl  (bus_ctrl[2])
  );

  // LOOKUP INSTANCE 2
  pcl_lookup u_lookup2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3]),
    .hdr_valid     (hdr2_valid),
    .hdr_ready     (hdr2_ready),
    .hdr_data      (hdr2_data),
    .hdr_first     (hdr2_first),
    .hdr_last      (hdr2_last),
    .hdr_tenant    (hdr2_tenant),
    .hdr_l3_offset (hdr2_l3_offset),
    .hdr_l4_offset (hdr2_l4_offset),
    .hdr_tag       (hdr2_tag),
    .frame_start   (frame_start[2]),
    .bank_sel      (bank_sel),
    .wr_valid      (wr_valid),
    .wr_macro      (wr_macro),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .lk_valid      (lk_valid[2]),
    .lk_id_a       (lk_id_a[2]),
    .lk_id_b       (lk_id_b[2]),
    .lk_tenant     (lk_tenant[2]),
    .lk_bank       (lk_bank[2]),
    .lk_tag        (lk_tag[2]),
    .lk_error      (lk_error[2]),
    .pbw_in_data   (bus_data[2]),
    .pbw_in_ctrl   (bus_ctrl[2]),
    .pbw_out_data  (bus_data[3]),
    .pbw_out_ctrl  (bus_ctrl[3])
  );

  // LOOKUP INSTANCE 3
  pcl_lookup u_lookup3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4]),
    .hdr_valid     (hdr3_valid),
    .hdr_ready     (hdr3_ready),
    .hdr_data      (hdr3_data),
    .hdr_first     (hdr3_first),
    .hdr_last      (hdr3_last),
    .hdr_tenant    (hdr3_tenant),
    .hdr_l3_offset (hdr3_l3_offset),
    .hdr_l4_offset (hdr3_l4_offset),
    .hdr_tag       (hdr3_tag),
    .frame_start   (frame_start[3]),
    .bank_sel      (bank_sel),
    .wr_valid      (wr_valid),
    .wr_macro      (wr_macro),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .lk_valid      (lk_valid[3]),
    .lk_id_a       (lk_id_a[3]),
    .lk_id_b       (lk_id_b[3]),
    .lk_tenant     (lk_tenant[3]),
    .lk_bank       (lk_bank[3]),
    .lk_tag        (lk_tag[3]),
    .lk_error      (lk_error[3]),
    .pbw_in_data   (bus_data[3]),
    .pbw_in_ctrl   (bus_ctrl[3]),
    .pbw_out_data  (bus_data[4]),
    .pbw_out_ctrl  (bus_ctrl[4])
  );

  // EAST BUS STAGE
  pcl_bus_stage u_bus_east (
    .clk         (clk),
    .test_enable (test_enable),
    .in_data     (bus_data[4]),
    .in_ctrl     (bus_ctrl[4]),
    .out_data    (pbw_out_data),
    .out_ctrl    (pbw_out_ctrl)
  );

  // FRAME COUNTER
  pcl_frame u_frame (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .write_request (write_request),
    .phase         (phase),
    .frame_start   (frame_start),
    .write_grant   (write_grant)
  );

  // FINAL AND ACTION TABLES
  pcl_resolve u_resolve (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .phase        (phase),
    .lk_valid     (lk_valid),
    .lk_id_a      (lk_id_a),
    .lk_id_b      (lk_id_b),
    .lk_tenant    (lk_tenant),
    .lk_bank      (lk_bank),
    .lk_tag       (lk_tag),
    .lk_error     (lk_error),
    .write_final  (top_write_final),
    .write_action (top_write_action),
    .write_bank   (top_write_bank),
    .write_tenant (top_write_tenant),
    .write_word   (top_write_word),
    .write_data   (wr_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_tag      (res_tag)
  );

  // WRITE ENGINE
  pcl_write_engine u_write_engine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .both_reset       (both_reset),
    .phase            (phase),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .flush            (flush),
    .busy             (engine_busy),
    .pop              (pop),
    .write_request    (write_request),
    .write_grant      (write_grant),
    .wr_valid         (wr_valid),
    .wr_macro         (wr_macro),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .top_write_final  (top_write_final),
    .top_write_action (top_write_action),
    .top_write_bank   (top_write_bank),
    .top_write_tenant (top_write_tenant),
    .top_write_word   (top_write_word),
    .bank_sel         (bank_sel)
  );

  // COMMAND FIFO
  pcl_cmd_fifo u_cmd_fifo (
    .test_enable     (test_enable),
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .rst_n_pin       (rst_n),
    .push            (push),
    .push_data       (push_data),
    .full            (fifo_full),
    .empty           (fifo_empty),
    .core_reset_seen (core_reset_seen),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .presetn_pin     (presetn),
    .engine_busy     (engine_busy),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .flush           (flush),
    .both_reset      (both_reset),
    .lost_gray       (lost_gray)
  );

  // APB REGISTERS
  pcl_apb_regs u_apb_regs (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .test_enable     (test_enable),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .push            (push),
    .push_data       (push_data),
    .fifo_full       (fifo_full),
    .fifo_empty      (fifo_empty),
    .core_reset_seen (core_reset_seen),
    .lost_gray       (lost_gray),
    .bank_sel        (bank_sel)
  );

endmodule
