// Reset synchronizer that delays both assertion and release to clock edges.
module pcl_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assertion is sampled too, so every register that this reset clears
  // changes at a clock edge and never inside a macro's setup window.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
