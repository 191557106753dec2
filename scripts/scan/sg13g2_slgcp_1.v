module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  // GCLK follows CLK in the active region, so the flops behind the gate sample in the same time step as the flops
  // on CLK itself and before any of them updates.
  assign GCLK = CLK & enable_latch;
endmodule
