// Final and action table lookups shared by the four instances, and the result register.
module pcl_resolve (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [2:0]      phase,

  // lookup results, one set per instance
  input  logic [3:0]      lk_valid,
  input  logic [3:0][3:0] lk_id_a,
  input  logic [3:0][3:0] lk_id_b,
  input  logic [3:0][2:0] lk_tenant,
  input  logic [3:0]      lk_bank,
  input  logic [3:0][7:0] lk_tag,
  input  logic [3:0]      lk_error,

  // table writes, odd phases only
  input  logic            write_final,
  input  logic            write_action,
  input  logic            write_bank,
  input  logic [2:0]      write_tenant,
  input  logic [5:0]      write_word,
  input  logic [63:0]     write_data,

  output logic            res_valid,
  output logic [31:0]     res_data,
  output logic [9:0]      res_tag
);

  typedef struct packed {
    logic [1:0] lookup;
    logic [2:0] tenant;
    logic       bank;
    logic [7:0] tag;
    logic       error;
  } key_info_t;

  logic [3:0]  read_select;    // instance whose final read falls in this cycle
  logic        final_enable;
  logic [8:0]  final_address;
  logic [63:0] final_rdata;
  logic        action_enable;
  logic [9:0]  action_address;
  logic [63:0] action_rdata;

  logic [3:0][8:0] lookup_address;
  logic [3:0]      lookup_valid;
  key_info_t [3:0] lookup_info;
  logic [3:0][2:0] lookup_entry;
  logic        read_valid;
  key_info_t   read_info;
  logic [2:0]  read_entry;

  logic        key_valid;
  key_info_t   key_info;
  logic [2:0]  key_entry;

  logic        word_valid;
  key_info_t   word_info;
  logic [2:0]  word_entry;
  logic [63:0] final_word;
  logic [7:0]  word_rule;
  logic        word_clk;

  logic        rule_valid;
  key_info_t   rule_info;
  logic [7:0]  rule;

  logic        action_valid;
  key_info_t   action_info;
  logic [7:0]  action_rule;
  logic [63:0] action_word;
  logic [15:0] action;
  logic        action_clk;

  logic        result_clk;

  // READ SELECT
  // Instance i reads the final table in phase 2i+6. The selects are
  // registered one cycle ahead so that only an AND-OR lies between the
  // lk_ ports, which come from up to 2.9 mm away, and the macro pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 4'b0000;
    end else begin
      read_select[0] <= (phase == 3'd5);
      read_select[1] <= (phase == 3'd7);
      read_select[2] <= (phase == 3'd1);
      read_select[3] <= (phase == 3'd3);
    end
  end

  // FINAL TABLE READ
  for (genvar lookup = 0; lookup < 4; lookup++) begin : g_read
    assign lookup_address[lookup] = {9{read_select[lookup]}} & {lk_bank[lookup], lk_tenant[lookup], lk_id_a[lookup], lk_id_b[lookup][3]};
    assign lookup_valid[lookup] = read_select[lookup] & lk_valid[lookup];
    assign lookup_info[lookup] = {15{read_select[lookup]}} & {2'(lookup), lk_tenant[lookup], lk_bank[lookup], lk_tag[lookup], lk_error[lookup]};
    assign lookup_entry[lookup] = {3{read_select[lookup]}} & lk_id_b[lookup][2:0];
  end

  assign final_address = ({9{write_final}} & {write_bank, write_tenant, write_word[4:0]}) | lookup_address[0] | lookup_address[1] | lookup_address[2] | lookup_address[3];
  assign read_valid = |lookup_valid;
  assign read_info = lookup_info[0] | lookup_info[1] | lookup_info[2] | lookup_info[3];
  assign read_entry = lookup_entry[0] | lookup_entry[1] | lookup_entry[2] | lookup_entry[3];

  assign final_enable = write_final | read_valid;

  pcl_sram_512x64 u_final_ram (
    .clk    (clk),
    .enable (final_enable),
    .write  (write_final),
    .addr   (final_address),
    .wdata  (write_data),
    .rdata  (final_rdata)
  );

  always_ff @(posedge clk) begin
    key_info <= read_info;
    key_entry <= read_entry;
  end

  // FINAL WORD REGISTER
  pcl_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    final_word <= final_rdata;
  end

  always_ff @(posedge clk) begin
    word_info <= key_info;
    word_entry <= key_entry;
  end

  // ACTION TABLE READ
  assign word_rule = final_word[8 * word_entry +: 8];
  assign action_enable = write_action | word_valid;
  assign action_address = write_action ? {write_bank, write_tenant, write_word} : {word_info.bank, word_info.tenant, word_rule[7:2]};

  pcl_sram_1024x64 u_action_ram (
    .clk    (clk),
    .enable (action_enable),
    .write  (write_action),
    .addr   (action_address),
    .wdata  (write_data),
    .rdata  (action_rdata)
  );

  always_ff @(posedge clk) begin
    rule_info <= word_info;
    rule <= word_rule;
  end

  // ACTION WORD REGISTER
  pcl_clock_gate u_action_gate (
    .clk         (clk),
    .enable      (rule_valid),
    .test_enable (test_enable),
    .gclk        (action_clk)
  );

  always_ff @(posedge action_clk) begin
    action_word <= action_rdata;
  end

  always_ff @(posedge clk) begin
    action_info <= rule_info;
    action_rule <= rule;
  end

  // RESULT
  // An error key is looked up like any other but returns the default action.
  assign action = action_info.error ? 16'h0000 : action_word[16 * action_rule[1:0] +: 16];

  pcl_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (action_valid),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 32'd0;
      res_tag <= 10'd0;
    end else begin
      res_data <= {3'd0, action_info.tenant, action_info.bank, action_info.error, action_rule, action};
      res_tag <= {action_info.lookup, action_info.tag};
    end
  end

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      word_valid <= 1'b0;
      rule_valid <= 1'b0;
      action_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      key_valid <= read_valid;
      word_valid <= key_valid;
      rule_valid <= word_valid;
      action_valid <= rule_valid;
      res_valid <= action_valid;
    end
  end

endmodule
