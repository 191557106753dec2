// One register stage of the packet-buffer write bus.
module pcl_bus_stage (
  input  logic         clk,
  input  logic         test_enable,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_ctrl,
  output logic [255:0] out_data,
  output logic [31:0]  out_ctrl
);

  logic        gated_clk;
  logic        valid_q;
  logic [31:1] ctrl_q;

  pcl_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_ctrl[0]),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  // The valid flop stays ungated and without reset: behind the gate it
  // would keep its 1 after a single word and repeat that word.
  always_ff @(posedge clk) begin
    valid_q <= in_ctrl[0];
  end

  always_ff @(posedge gated_clk) begin
    ctrl_q <= in_ctrl[31:1];
    out_data <= in_data;
  end

  assign out_ctrl = {ctrl_q, valid_q};

endmodule
