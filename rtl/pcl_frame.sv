// Global frame counter with per-instance frame starts and the write-frame grant.
module pcl_frame (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_request,
  output logic [2:0] phase,
  output logic [3:0] frame_start,
  output logic       write_grant
);

  logic [2:0] spacing;  // frames to wait before the next grant

  // PHASE COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // FRAME STARTS
  // Instance i sees frame_start in global phase 2i-1 and launches in phase 2i.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 4'b0000;
    end else begin
      frame_start[0] <= (phase == 3'd6);
      frame_start[1] <= (phase == 3'd0);
      frame_start[2] <= (phase == 3'd2);
      frame_start[3] <= (phase == 3'd4);
    end
  end

  // WRITE FRAMES
  // The grant is given in phase 6 so that the engine can register wr_valid
  // for phase 7, where instance 0 samples it. The write frame itself starts
  // at phase 0, and the next one at least eight frames later.
  assign write_grant = write_request & (phase == 3'd6) & (spacing == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 3'd0;
    end else if (write_grant) begin
      spacing <= 3'd7;
    end else if (phase == 3'd6 && spacing != 3'd0) begin
      spacing <= spacing - 3'd1;
    end
  end

endmodule
