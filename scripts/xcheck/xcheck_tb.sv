`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 11.428;
  localparam real PCLK_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // IDLE INPUTS
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [7:0]   apb_paddr = 8'd0;
  logic [3:0]   hdr_ready;
  logic         res_valid;
  logic [31:0]  res_data;
  logic [9:0]   res_tag;
  logic [255:0] pbw_out_data;
  logic [31:0]  pbw_out_ctrl;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [5:0]   scan_out;

  pcl_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (6'd0),
    .scan_out       (scan_out),
    .hdr0_valid     (1'b0),
    .hdr0_ready     (hdr_ready[0]),
    .hdr0_data      (128'd0),
    .hdr0_first     (1'b0),
    .hdr0_last      (1'b0),
    .hdr0_tenant    (3'd0),
    .hdr0_l3_offset (8'd0),
    .hdr0_l4_offset (8'd0),
    .hdr0_tag       (8'd0),
    .hdr1_valid     (1'b0),
    .hdr1_ready     (hdr_ready[1]),
    .hdr1_data      (128'd0),
    .hdr1_first     (1'b0),
    .hdr1_last      (1'b0),
    .hdr1_tenant    (3'd0),
    .hdr1_l3_offset (8'd0),
    .hdr1_l4_offset (8'd0),
    .hdr1_tag       (8'd0),
    .hdr2_valid     (1'b0),
    .hdr2_ready     (hdr_ready[2]),
    .hdr2_data      (128'd0),
    .hdr2_first     (1'b0),
    .hdr2_last      (1'b0),
    .hdr2_tenant    (3'd0),
    .hdr2_l3_offset (8'd0),
    .hdr2_l4_offset (8'd0),
    .hdr2_tag       (8'd0),
    .hdr3_valid     (1'b0),
    .hdr3_ready     (hdr_ready[3]),
    .hdr3_data      (128'd0),
    .hdr3_first     (1'b0),
    .hdr3_last      (1'b0),
    .hdr3_tenant    (3'd0),
    .hdr3_l3_offset (8'd0),
    .hdr3_l4_offset (8'd0),
    .hdr3_tag       (8'd0),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_tag        (res_tag),
    .pbw_in_data    (256'd0),
    .pbw_in_ctrl    (32'd0),
    .pbw_out_data   (pbw_out_data),
    .pbw_out_ctrl   (pbw_out_ctrl),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // RESET SEQUENCE
  // Both resets start together at time zero. presetn is released after rst_n, so the two are low together for the
  // full core minimum, which is longer than the APB minimum.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    wait (rst_n);
    @(negedge pclk);
    presetn = 1'b1;
  end

  // CHECKS
  int errors = 0;
  int core_cycles = 0;
  int apb_cycles = 0;
  int reads = 0;
  bit started_unknown = 1'b0;

  task automatic report(input string name, input logic [31:0] value);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FAIL  %s is %b at %0t ps", name, value, $time);
    end
  endtask

  // The outputs must be unknown early in the reset, or the run did not start from an unknown state.
  always @(negedge clk) begin
    if (!rst_n && $isunknown(hdr_ready)) begin
      started_unknown = 1'b1;
    end
    if (rst_n) begin
      core_cycles++;
      for (int stream = 0; stream < 4; stream++) begin
        if ($isunknown(hdr_ready[stream])) begin
          report($sformatf("hdr%0d_ready", stream), hdr_ready[stream]);
        end
      end
      if ($isunknown(res_valid)) begin
        report("res_valid", res_valid);
      end
      // The bus valid flops have no reset. pbw_in_ctrl[0] has been low since time zero, so the six stages have
      // flushed within the reset.
      if ($isunknown(pbw_out_ctrl[0])) begin
        report("pbw_out_ctrl[0]", pbw_out_ctrl[0]);
      end
    end
  end

  always @(negedge pclk) begin
    if (presetn) begin
      apb_cycles++;
      if ($isunknown(apb_pready)) begin
        report("apb_pready", apb_pready);
      end
      if ($isunknown(apb_pslverr)) begin
        report("apb_pslverr", apb_pslverr);
      end
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        report($sformatf("apb_prdata (address 0x%02h)", apb_paddr), apb_prdata);
      end
    end
  end

  // APB READS
  // Every register is read once, and one unmapped address.
  logic [7:0] addresses [7] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h40};

  task automatic apb_read(input logic [7:0] address);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    reads++;
  endtask

  initial begin
    wait (presetn);
    repeat (4) @(posedge pclk);
    foreach (addresses[index]) begin
      apb_read(addresses[index]);
    end
  end

  // RESULT
  initial begin
    wait (rst_n);
    repeat (CHECK_CYCLES) @(posedge clk);
    if (!started_unknown) begin
      errors++;
      $display("FAIL  hdr_ready was never unknown in reset");
    end
    if (reads != $size(addresses)) begin
      errors++;
      $display("FAIL  %0d of %0d APB reads completed", reads, $size(addresses));
    end
    if (errors > 0) begin
      $fatal(1, "xcheck: %0d failures", errors);
    end
    $display("xcheck: PASS, %0d clk and %0d pclk cycles after release, %0d APB reads, no unknown control output",
             core_cycles, apb_cycles, reads);
    $finish;
  end

endmodule
