package pcl_model_pkg;

  // SIZES AND CODES
  localparam int WINDOW_BYTES = 96;     // must follow the key builder's default
  localparam int CHUNKS = 13;
  localparam int PART_TABLES = 24;
  localparam int TABLE_FINAL = 24;
  localparam int TABLE_ACTION = 25;
  localparam int STREAMS = 4;
  localparam int TENANTS = 8;

  localparam bit [1:0] OP_WRITE = 2'b01;
  localparam bit [1:0] OP_SWAP = 2'b10;

  localparam bit [7:0] ADDR_DATA0 = 8'h00;
  localparam bit [7:0] ADDR_DATA1 = 8'h04;
  localparam bit [7:0] ADDR_CMD = 8'h08;
  localparam bit [7:0] ADDR_STATUS = 8'h0C;
  localparam bit [7:0] ADDR_LOST = 8'h10;
  localparam bit [7:0] ADDR_ACTIVE = 8'h14;

  // PIPELINE TIMING
  localparam int RESULT_AFTER_LAUNCH = 19;
  localparam int FRAME = 8;
  localparam int LATENCY_LIMIT = 28;
  localparam int BUS_STAGES = 6;

  // TABLE PLACEMENT
  function automatic int table_macro(input int index);
    case (index)
      0, 1, 3, 5, 10, 13, 14, 17: return 0;
      2, 4, 6, 7, 11, 15, 18, 19: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int table_offset(input int index);
    case (index)
      0: return 0;
      1, 2: return 1;
      3, 4: return 2;
      5, 6: return 3;
      7, 9, 13: return 4;
      10, 11, 12: return 5;
      14, 15, 16: return 6;
      8, 17, 18: return 7;
      19, 20: return 8;
      21: return 9;
      22: return 10;
      default: return 11;
    endcase
  endfunction

  function automatic int table_slot(input int index);
    return table_offset(index) % 8;
  endfunction

  // Crossproduct inputs, table index of id_a and id_b.
  function automatic int pair_a(input int index);
    case (index)
      13: return 0;
      14: return 2;
      15: return 4;
      16: return 6;
      17: return 9;
      18: return 11;
      19: return 13;
      20: return 15;
      21: return 17;
      22: return 19;
      default: return 21;
    endcase
  endfunction

  function automatic int pair_b(input int index);
    case (index)
      13: return 1;
      14: return 3;
      15: return 5;
      16: return 7;
      17: return 10;
      18: return 12;
      19: return 14;
      20: return 16;
      21: return 18;
      22: return 20;
      default: return 8;
    endcase
  endfunction

  // Header byte of chunk j, relative to the L3 or L4 offset.
  function automatic int chunk_position(input int index, input int l3_offset, input int l4_offset);
    if (index < 8) begin
      return l3_offset + 12 + index;
    end
    if (index == 8) begin
      return l3_offset + 9;
    end
    return l4_offset + index - 9;
  endfunction

  function automatic bit [31:0] command_word(input bit [1:0] op, input int bank, input int tenant,
                                             input int table_index, input int word);
    bit [31:0] cmd;
    cmd = '0;
    cmd[31:30] = op;
    cmd[28] = bank[0];
    cmd[26:24] = tenant[2:0];
    cmd[20:16] = table_index[4:0];
    cmd[5:0] = word[5:0];
    return cmd;
  endfunction

  // RANDOM NUMBERS
  class pcl_random;
    bit [63:0] state;

    function new(input bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function bit [63:0] next64();
      bit [63:0] value;
      value[63:32] = next();
      value[31:0] = next();
      return value;
    endfunction

    function bit [127:0] next128();
      bit [127:0] value;
      value[127:64] = next64();
      value[63:0] = next64();
      return value;
    endfunction

    function int range(input int low, input int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(input int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // KEYS
  class pcl_key;
    int stream;
    int tag;
    int tenant;
    bit error;
    int beats;
    int l3_offset;
    int l4_offset;
    byte unsigned chunk [CHUNKS];

    function new();
      l3_offset = 0;
      l4_offset = 0;
      stream = 0;
      tag = 0;
      tenant = 0;
      error = 1'b0;
      beats = 0;
      foreach (chunk[j]) begin
        chunk[j] = 8'd0;
      end
    endfunction
  endclass

  // Field extraction as the key builder does it. Chunks that fall outside
  // the usable bytes read 0 here, and the rule of such a key is not checked.
  function automatic void extract_key(input byte unsigned bytes [128], input int beats, input int l3_offset,
                                      input int l4_offset, pcl_key key);
    int usable;
    int position;
    usable = 16 * beats;
    if (usable > WINDOW_BYTES) begin
      usable = WINDOW_BYTES;
    end
    key.beats = beats;
    key.l3_offset = l3_offset;
    key.l4_offset = l4_offset;
    key.error = (l3_offset + 20 > usable) || (l4_offset + 4 > usable);
    for (int j = 0; j < CHUNKS; j++) begin
      position = chunk_position(j, l3_offset, l4_offset);
      key.chunk[j] = (position < usable) ? bytes[position] : 8'd0;
    end
  endfunction

  // KEY BUILDER FRAMING
  class pcl_framer;
    bit in_header;
    int beats;
    int tenant;
    int l3_offset;
    int l4_offset;
    int tag;
    byte unsigned bytes [128];

    function new();
      clear();
    endfunction

    function void clear();
      in_header = 1'b0;
      beats = 0;
      tenant = 0;
      l3_offset = 0;
      l4_offset = 0;
      tag = 0;
      foreach (bytes[n]) begin
        bytes[n] = 8'd0;
      end
    endfunction

    // Returns a key when an accepted beat completes a header, else null.
    function pcl_key accept(input bit [127:0] data, input bit first, input bit last, input int beat_tenant,
                            input int beat_l3, input int beat_l4, input int beat_tag);
      pcl_key key;
      if (first) begin
        clear();
        in_header = 1'b1;
        tenant = beat_tenant;
        l3_offset = beat_l3;
        l4_offset = beat_l4;
        tag = beat_tag;
      end
      if (!in_header) begin
        return null;
      end
      if (beats < 8) begin
        for (int lane = 0; lane < 16; lane++) begin
          bytes[16 * beats + lane] = data[8 * lane +: 8];
        end
      end
      beats++;
      if (!last) begin
        return null;
      end
      key = new();
      key.tenant = tenant;
      key.tag = tag;
      extract_key(bytes, beats, l3_offset, l4_offset, key);
      in_header = 1'b0;
      return key;
    endfunction
  endclass

  typedef int int_queue [$];

  // TABLE CONTENTS
  // What is loaded into one bank of a tenant: the reachable class IDs of
  // every table, the rules and the commands that write them.
  class pcl_profile;
    int tenant;
    int high [CHUNKS][$];
    int ids [PART_TABLES][$];
    int rules [$];
    bit [31:0] cmd [$];
    bit [63:0] data [$];

    function new(input int tenant_in);
      tenant = tenant_in;
    endfunction

    function int pick(pcl_random rng, input int values [$]);
      return values[rng.range(0, values.size() - 1)];
    endfunction

    function int_queue distinct(pcl_random rng, input int count, input int limit);
      int values [$];
      int candidate;
      bit seen;
      while (values.size() < count) begin
        candidate = rng.range(0, limit - 1);
        seen = 1'b0;
        foreach (values[k]) begin
          if (values[k] == candidate) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          values.push_back(candidate);
        end
      end
      return values;
    endfunction

    // High nibbles are shared by both banks of a tenant, so one key set fits both.
    function void make_high(pcl_random rng);
      for (int j = 0; j < CHUNKS; j++) begin
        high[j] = distinct(rng, rng.chance(25) ? 2 : 1, 16);
      end
    endfunction

    function void copy_high(pcl_profile other);
      for (int j = 0; j < CHUNKS; j++) begin
        high[j] = other.high[j];
      end
    endfunction

    function void add(input bit [31:0] word_cmd, input bit [63:0] word_data);
      cmd.push_back(word_cmd);
      data.push_back(word_data);
    endfunction

    function void make_tables(pcl_random rng);
      bit [63:0] word;
      bit [5:0] groups [$];
      bit seen;
      int a_index;
      int b_index;
      cmd.delete();
      data.delete();
      for (int t = 0; t < PART_TABLES; t++) begin
        ids[t] = distinct(rng, 2, 16);
      end
      rules = distinct(rng, 3, 256);

      // field tables
      for (int j = 0; j < CHUNKS; j++) begin
        foreach (high[j][h]) begin
          for (int e = 0; e < 16; e++) begin
            word[4 * e +: 4] = 4'(pick(rng, ids[j]));
          end
          add(command_word(OP_WRITE, 0, tenant, j, high[j][h]), word);
        end
      end

      // crossproduct tables
      for (int t = CHUNKS; t < PART_TABLES; t++) begin
        a_index = pair_a(t);
        b_index = pair_b(t);
        foreach (ids[a_index][a]) begin
          word = rng.next64();
          foreach (ids[b_index][b]) begin
            word[4 * ids[b_index][b] +: 4] = 4'(pick(rng, ids[t]));
          end
          add(command_word(OP_WRITE, 0, tenant, t, ids[a_index][a]), word);
        end
      end

      // final table, one word per id_a and id_b[3]
      foreach (ids[22][a]) begin
        for (int upper = 0; upper < 2; upper++) begin
          seen = 1'b0;
          word = rng.next64();
          foreach (ids[23][b]) begin
            if (ids[23][b] / 8 == upper) begin
              seen = 1'b1;
              word[8 * (ids[23][b] % 8) +: 8] = 8'(pick(rng, rules));
            end
          end
          if (seen) begin
            add(command_word(OP_WRITE, 0, tenant, TABLE_FINAL, 2 * ids[22][a] + upper), word);
          end
        end
      end

      // action table, one word per rule group of four
      foreach (rules[r]) begin
        seen = 1'b0;
        foreach (groups[g]) begin
          if (groups[g] == 6'(rules[r] / 4)) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          groups.push_back(6'(rules[r] / 4));
        end
      end
      foreach (groups[g]) begin
        for (int e = 0; e < 4; e++) begin
          word[16 * e +: 16] = 16'(rng.range(1, 65535));
        end
        add(command_word(OP_WRITE, 0, tenant, TABLE_ACTION, int'(groups[g])), word);
      end
    endfunction

    function void make_chunks(pcl_random rng, pcl_key key);
      for (int j = 0; j < CHUNKS; j++) begin
        key.chunk[j] = 8'(16 * pick(rng, high[j]) + rng.range(0, 15));
      end
    endfunction
  endclass

  // Header of a given length with the key's chunks placed at the offsets.
  function automatic void place_chunks(pcl_key key, input int l3_offset, input int l4_offset,
                                       ref bit [127:0] beat_data [16]);
    int position;
    for (int j = 0; j < CHUNKS; j++) begin
      position = chunk_position(j, l3_offset, l4_offset);
      if (position < 128) begin
        beat_data[position / 16][8 * (position % 16) +: 8] = key.chunk[j];
      end
    end
  endfunction

  function automatic bit fields_overlap(input int l3_offset, input int l4_offset);
    for (int n = l4_offset; n < l4_offset + 4; n++) begin
      if (n == l3_offset + 9 || (n >= l3_offset + 12 && n < l3_offset + 20)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // BENCH RECORDS
  // One header as the driver presents it: beats, flags and idle cycles before each beat.
  class pcl_job;
    int beats;
    bit [127:0] data [16];
    bit first [16];
    bit last [16];
    int gap [16];
    int tenant;
    int l3_offset;
    int l4_offset;
    int tag;
    int group;           // 1 for headers that must launch one per frame

    function new();
      beats = 0;
      tenant = 0;
      l3_offset = 0;
      l4_offset = 0;
      tag = 0;
      group = 0;
      for (int b = 0; b < 16; b++) begin
        data[b] = '0;
        first[b] = 1'b0;
        last[b] = 1'b0;
        gap[b] = 0;
      end
    endfunction
  endclass

  class pcl_expect;
    pcl_key key;
    int accept_cycle;
    int launch;          // nominal launch cycle, -1 while the frame phase is unknown
    bit late_allowed;    // a write frame may take the launch slot
    int group;

    function new();
      key = null;
      accept_cycle = 0;
      launch = -1;
      late_allowed = 1'b0;
      group = 0;
    endfunction

    function int latest();
      int last_cycle;
      if (launch >= 0) begin
        last_cycle = launch + RESULT_AFTER_LAUNCH;
      end
      else begin
        last_cycle = accept_cycle + FRAME + RESULT_AFTER_LAUNCH;
      end
      if (late_allowed) begin
        last_cycle += FRAME;
      end
      return last_cycle;
    endfunction
  endclass

  // A swap seen from outside: bank_sel may change anywhere between the
  // command write and the read of ACTIVE that shows the new value.
  class pcl_transition;
    int from_cycle;
    int confirm_cycle;
    int old_bank;
    int new_bank;
    int last_old;
    int first_new;

    function new(input int from_in, input int old_in, input int new_in);
      from_cycle = from_in;
      confirm_cycle = 32'h7FFF_FFFF;
      old_bank = old_in;
      new_bank = new_in;
      last_old = -1;
      first_new = 32'h7FFF_FFFF;
    endfunction
  endclass

  // FRAME TIMING
  function automatic int frame_phase(input int cycle_number, input int origin);
    return ((cycle_number - origin) % FRAME + FRAME) % FRAME;
  endfunction

  // First launch slot of an instance after a key's last beat (cycle 0).
  function automatic int first_launch(input int accept_cycle, input int stream, input int origin);
    int launch;
    launch = accept_cycle + 1;
    while (frame_phase(launch, origin) != 2 * stream) begin
      launch++;
    end
    return launch;
  endfunction

  // REFERENCE TABLES AND LOOKUP
  class pcl_model;
    bit [63:0] part_mem [int];
    bit [63:0] final_mem [int];
    bit [63:0] action_mem [int];
    bit bank_sel [TENANTS];
    string missing;

    function new();
      reset_banks();
      missing = "";
    endfunction

    function void reset_banks();
      foreach (bank_sel[t]) begin
        bank_sel[t] = 1'b0;
      end
    endfunction

    function int part_address(input int table_index, input int bank, input int tenant, input int word);
      return 2048 * table_macro(table_index) + 256 * table_slot(table_index) + 128 * bank + 16 * tenant
             + (word % 16);
    endfunction

    // Commands in queue order. A write goes to the bank that is shadow
    // after every earlier command.
    function void apply(input bit [31:0] cmd, input bit [63:0] data);
      int tenant;
      int table_index;
      int bank;
      int word;
      tenant = int'(cmd[26:24]);
      table_index = int'(cmd[20:16]);
      word = int'(cmd[5:0]);
      if (cmd[31:30] == OP_SWAP) begin
        bank_sel[tenant] = cmd[28];
        return;
      end
      bank = bank_sel[tenant] ? 0 : 1;
      if (table_index < PART_TABLES) begin
        part_mem[part_address(table_index, bank, tenant, word)] = data;
      end
      else if (table_index == TABLE_FINAL) begin
        final_mem[256 * bank + 32 * tenant + (word % 32)] = data;
      end
      else if (table_index == TABLE_ACTION) begin
        action_mem[512 * bank + 64 * tenant + word] = data;
      end
    endfunction

    function bit [3:0] read_part(input int table_index, input int bank, input int tenant, input int word,
                                 input int entry, inout bit known);
      int address;
      address = part_address(table_index, bank, tenant, word);
      if (!part_mem.exists(address)) begin
        if (known) begin
          missing = $sformatf("table %0d bank %0d tenant %0d word %0d", table_index, bank, tenant, word);
        end
        known = 1'b0;
        return 4'd0;
      end
      return part_mem[address][4 * entry +: 4];
    endfunction

    // Returns 0 when the key reaches a word that was never loaded.
    function bit lookup(pcl_key key, input int bank, output int rule, output int action);
      int id [PART_TABLES];
      int address;
      bit known;
      known = 1'b1;
      rule = 0;
      action = 0;
      for (int j = 0; j < CHUNKS; j++) begin
        id[j] = read_part(j, bank, key.tenant, key.chunk[j] / 16, key.chunk[j] % 16, known);
      end
      for (int t = CHUNKS; t < PART_TABLES; t++) begin
        id[t] = read_part(t, bank, key.tenant, id[pair_a(t)], id[pair_b(t)], known);
      end
      address = 256 * bank + 32 * key.tenant + 2 * id[22] + id[23] / 8;
      if (!final_mem.exists(address)) begin
        if (known) begin
          missing = $sformatf("final word %0d", address);
        end
        return 1'b0;
      end
      rule = int'(final_mem[address][8 * (id[23] % 8) +: 8]);
      address = 512 * bank + 64 * key.tenant + rule / 4;
      if (!action_mem.exists(address)) begin
        if (known) begin
          missing = $sformatf("action word %0d", address);
        end
        return 1'b0;
      end
      action = int'(action_mem[address][16 * (rule % 4) +: 16]);
      return known;
    endfunction
  endclass

endpackage
