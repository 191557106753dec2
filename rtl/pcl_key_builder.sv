// Collects header beats into a byte window and extracts the five-tuple key.
module pcl_key_builder #(
  parameter int WINDOW_BYTES = 96
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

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

  // LAUNCH HANDSHAKE
  input  logic         launch_ahead,   // next cycle is a launch slot
  input  logic         launch,
  output logic         key_valid,
  output logic [103:0] key_chunks,     // chunk j (Fj) in bits [8j+7:8j]
  output logic [2:0]   key_tenant,
  output logic [7:0]   key_tag,
  output logic         key_error
);

  localparam int BEATS = (WINDOW_BYTES + 15) / 16;
  localparam int LANE = 9;                         // valid bit and byte

  // BEAT ACCEPTANCE
  logic       hdr_ready_q;
  logic       in_header_q;
  logic [2:0] beat_count_q;
  logic       accept;
  logic       first_accept;
  logic       beat_accept;
  logic       key_end;

  assign hdr_ready = hdr_ready_q;
  assign accept = hdr_valid & hdr_ready_q;
  assign first_accept = accept & hdr_first;
  assign beat_accept = accept & (hdr_first | in_header_q);
  assign key_end = beat_accept & hdr_last;

  // WINDOW GROUPS
  logic [BEATS-1:0]             group_write;
  logic [BEATS-1:0]             group_clk;
  logic [BEATS-1:0]             group_valid_q;
  logic [LANE*WINDOW_BYTES-1:0] window_lanes;

  for (genvar group = 0; group < BEATS; group++) begin : g_group
    localparam int BASE = 16 * group;
    localparam int BYTES = (WINDOW_BYTES - BASE < 16) ? WINDOW_BYTES - BASE : 16;

    logic [8*BYTES-1:0] bytes_q;

    assign group_write[group] = beat_accept & (hdr_first ? (group == 0) : (beat_count_q == 3'(group)));

    pcl_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write[group]),
      .test_enable (test_enable),
      .gclk        (group_clk[group])
    );

    always_ff @(posedge group_clk[group] or negedge rst_n) begin
      if (!rst_n) begin
        bytes_q <= '0;
      end else begin
        bytes_q <= hdr_data[8*BYTES-1:0];
      end
    end

    for (genvar index = 0; index < BYTES; index++) begin : g_lane
      assign window_lanes[LANE*(BASE+index) +: LANE] = {group_valid_q[group], bytes_q[8*index +: 8]};
    end
  end

  // HEADER FIELDS
  // These share the group 0 clock, which pulses exactly on an accepted first beat.
  logic [2:0] tenant_q;
  logic [8:0] l3_base_q;                           // l3_offset + 9, position of F8
  logic [7:0] l4_base_q;
  logic [7:0] tag_q;

  always_ff @(posedge group_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      tenant_q <= '0;
      l3_base_q <= '0;
      l4_base_q <= '0;
      tag_q <= '0;
    end else begin
      tenant_q <= hdr_tenant;
      l3_base_q <= {1'b0, hdr_l3_offset} + 9'd9;
      l4_base_q <= hdr_l4_offset;
      tag_q <= hdr_tag;
    end
  end

  // HEADER STATE
  logic extract_q;
  logic key_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_header_q <= 1'b0;
      beat_count_q <= '0;
      group_valid_q <= '0;
      extract_q <= 1'b0;
      key_valid_q <= 1'b0;
      hdr_ready_q <= 1'b0;
    end else begin
      if (beat_accept) begin
        in_header_q <= ~hdr_last;
      end

      // Beats past the window are still accepted but match no group.
      if (first_accept) begin
        beat_count_q <= 3'd1;
      end else if (beat_accept && beat_count_q != 3'(BEATS)) begin
        beat_count_q <= beat_count_q + 3'd1;
      end

      if (first_accept) begin
        group_valid_q <= BEATS'(1);
      end else begin
        group_valid_q <= group_valid_q | group_write;
      end

      extract_q <= key_end;
      key_valid_q <= key_valid & ~launch;

      // A waiting key holds hdr_ready low until the cycle in which it launches.
      hdr_ready_q <= ~(key_end | (key_valid & ~launch)) | launch_ahead;
    end
  end

  // FIELD EXTRACTION
  // Both shifters run from the most significant stage down, so synthesis keeps
  // only the lanes that can still reach the few output lanes. Bytes past the
  // window or in beats not received come out as zero with their valid bit low.
  logic [LANE*WINDOW_BYTES-1:0] l3_lanes;
  logic [LANE*WINDOW_BYTES-1:0] l4_lanes;

  always_comb begin
    l3_lanes = window_lanes;
    for (int stage = 6; stage >= 0; stage--) begin
      if (l3_base_q[stage]) begin
        l3_lanes = l3_lanes >> (LANE * (1 << stage));
      end
    end
    if (l3_base_q[8:7] != 2'b00) begin
      l3_lanes = '0;
    end
  end

  always_comb begin
    l4_lanes = window_lanes;
    for (int stage = 6; stage >= 0; stage--) begin
      if (l4_base_q[stage]) begin
        l4_lanes = l4_lanes >> (LANE * (1 << stage));
      end
    end
    if (l4_base_q[7]) begin
      l4_lanes = '0;
    end
  end

  // FIELD LANES
  logic [LANE*11-1:0] l3_fields;
  logic [LANE*4-1:0]  l4_fields;
  logic [103:0]       extracted_chunks;
  logic               extracted_error;

  assign l3_fields = l3_lanes[LANE*11-1:0];
  assign l4_fields = l4_lanes[LANE*4-1:0];

  for (genvar chunk = 0; chunk < 13; chunk++) begin : g_chunk
    logic [LANE-1:0] lane;

    if (chunk < 8) begin : g_address
      assign lane = l3_fields[LANE*(chunk+3) +: LANE];
    end else if (chunk == 8) begin : g_protocol
      assign lane = l3_fields[LANE-1:0];
    end else begin : g_port
      assign lane = l4_fields[LANE*(chunk-9) +: LANE];
    end

    assign extracted_chunks[8*chunk +: 8] = lane[7:0] & {8{lane[8]}};
  end

  // The valid bytes form a prefix of the window, so a field fits exactly when its last byte is valid.
  assign extracted_error = ~l3_fields[LANE*10+8] | ~l4_fields[LANE*3+8];

  // KEY REGISTER
  logic         key_clk;
  logic [103:0] key_chunks_q;
  logic [2:0]   key_tenant_q;
  logic [7:0]   key_tag_q;
  logic         key_error_q;

  pcl_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (extract_q),
    .test_enable (test_enable),
    .gclk        (key_clk)
  );

  always_ff @(posedge key_clk or negedge rst_n) begin
    if (!rst_n) begin
      key_chunks_q <= '0;
      key_tenant_q <= '0;
      key_tag_q <= '0;
      key_error_q <= 1'b0;
    end else begin
      key_chunks_q <= extracted_chunks;
      key_tenant_q <= tenant_q;
      key_tag_q <= tag_q;
      key_error_q <= extracted_error;
    end
  end

  // KEY TO ENGINE
  // In cycle 1 the extraction output is offered directly, for the case that cycle 1 is a launch slot.
  assign key_valid = key_valid_q | extract_q;
  assign key_chunks = extract_q ? extracted_chunks : key_chunks_q;
  assign key_tenant = extract_q ? tenant_q : key_tenant_q;
  assign key_tag = extract_q ? tag_q : key_tag_q;
  assign key_error = extract_q ? extracted_error : key_error_q;

endmodule
